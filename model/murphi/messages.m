const
  INTERFACES: 2;
  LIMIT: 2;                -- count limit, 1023 in the unit
  LINK_DEPTH: 1;           -- packets between the link and the unit
  RETIRE_DEPTH: 1;         -- retires between the fabric and the unit
  RECORDS: 1;              -- status entries open to completion records
  QUEUE_DEPTH: 2;          -- status records of one interface
  WAIT_AFTER_RESET: true;  -- no drain while the fabric holds requests from before a reset

type
  interface_t: scalarset(INTERFACES);
  state_t: enum { UNLOCKED, LOCKED, RUN, IN_ERROR };
  count_t: 0..LIMIT;

  kind_t: enum { REQUEST, TRANSITION, COUNT_WRITE, PORT_OPEN };
  packet_t: record
    kind: kind_t;
    id: interface_t;
    target: state_t;
    value: count_t;
  end;

  record_kind_t: enum { RESPONSE, COMPLETION };
  status_t: record
    kind: record_kind_t;
    accepted: boolean;
    state: state_t;        -- target of a response, state reached of a completion
  end;

  retire_t: record
    id: interface_t;
    stale: boolean;        -- request forwarded before the last reset
  end;

  drain_t: record
    state: state_t;
    blocked: boolean;
    pending: boolean;
    target: state_t;
    record_pending: boolean;
    record_state: state_t;
    count: count_t;
  end;

  agent_t: record
    sent: boolean;         -- transition command without a response
    sent_target: state_t;
    awaited: boolean;      -- accepted transition without a completion record
    awaited_state: state_t;
    count_sent: boolean;
  end;

var
  unit: array [interface_t] of drain_t;
  port_open: boolean;

  link: array [0..LINK_DEPTH-1] of packet_t;
  link_count: 0..LINK_DEPTH;
  status: array [interface_t] of array [0..QUEUE_DEPTH-1] of status_t;
  status_count: array [interface_t] of 0..QUEUE_DEPTH;
  retires: array [0..RETIRE_DEPTH-1] of retire_t;
  retire_count: 0..RETIRE_DEPTH;

  held: array [interface_t] of count_t;       -- requests in the fabric
  stale: array [interface_t] of count_t;      -- of those, forwarded before the last reset

  agent: array [interface_t] of agent_t;
  open_sent: boolean;

  disturbed: array [interface_t] of boolean;  -- count off after a lost retire or a late count write
  patient: array [interface_t] of boolean;    -- drain that nothing may cancel
  calm: boolean;                              -- no more resets or lost retires

-- HELPERS

function is_drain(current: state_t; target: state_t): boolean;
begin
  switch current
  case UNLOCKED: return target = LOCKED;
  case LOCKED:   return target = UNLOCKED | target = RUN;
  case RUN:      return target = UNLOCKED | target = LOCKED;
  case IN_ERROR: return target = UNLOCKED;
  end;
end;

function live_retires(id: interface_t): 0..RETIRE_DEPTH;
var n: 0..RETIRE_DEPTH;
begin
  n := 0;
  for k: 0..RETIRE_DEPTH-1 do
    if k < retire_count then
      if retires[k].id = id & !retires[k].stale then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function outstanding(id: interface_t): 0..LIMIT + RETIRE_DEPTH;
begin
  return held[id] - stale[id] + live_retires(id);
end;

function fabric_quiet(): boolean;
begin
  for k: 0..RETIRE_DEPTH-1 do
    if k < retire_count then
      if retires[k].stale then
        return false;
      end;
    end;
  end;
  return forall id: interface_t do stale[id] = 0 end;
end;

function records_queued(): 0..INTERFACES * QUEUE_DEPTH;
var n: 0..INTERFACES * QUEUE_DEPTH;
begin
  n := 0;
  for id: interface_t do
    for k: 0..QUEUE_DEPTH-1 do
      if k < status_count[id] then
        if status[id][k].kind = COMPLETION then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function error_queued(id: interface_t): boolean;
begin
  for k: 0..LINK_DEPTH-1 do
    if k < link_count then
      if link[k].kind = TRANSITION & link[k].id = id & link[k].target = IN_ERROR then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure send(p: packet_t);
begin
  link[link_count] := p;
  link_count := link_count + 1;
end;

procedure pop_link();
begin
  for k: 0..LINK_DEPTH-1 do
    if k + 1 < link_count then
      link[k] := link[k + 1];
    end;
  end;
  undefine link[link_count - 1];
  link_count := link_count - 1;
end;

procedure report(id: interface_t; r: status_t);
begin
  assert "status queue full" status_count[id] < QUEUE_DEPTH;
  status[id][status_count[id]] := r;
  status_count[id] := status_count[id] + 1;
end;

procedure pop_status(id: interface_t);
begin
  for k: 0..QUEUE_DEPTH-1 do
    if k + 1 < status_count[id] then
      status[id][k] := status[id][k + 1];
    end;
  end;
  undefine status[id][status_count[id] - 1];
  status_count[id] := status_count[id] - 1;
end;

procedure pop_retire();
begin
  for k: 0..RETIRE_DEPTH-1 do
    if k + 1 < retire_count then
      retires[k] := retires[k + 1];
    end;
  end;
  undefine retires[retire_count - 1];
  retire_count := retire_count - 1;
end;

procedure reset_interface(id: interface_t);
begin
  unit[id].state := UNLOCKED;
  unit[id].blocked := false;
  unit[id].pending := false;
  undefine unit[id].target;
  unit[id].record_pending := false;
  undefine unit[id].record_state;
  unit[id].count := 0;
end;

procedure reset_agent(id: interface_t);
begin
  agent[id].sent := false;
  undefine agent[id].sent_target;
  agent[id].awaited := false;
  undefine agent[id].awaited_state;
  agent[id].count_sent := false;
end;

procedure finish(id: interface_t; reached: state_t);
begin
  unit[id].state := reached;
  unit[id].blocked := false;
  unit[id].pending := false;
  undefine unit[id].target;
  unit[id].record_pending := true;
  unit[id].record_state := reached;
end;

-- START

startstate
begin
  for id: interface_t do
    reset_interface(id);
    reset_agent(id);
    held[id] := 0;
    stale[id] := 0;
    disturbed[id] := false;
    patient[id] := false;
    status_count[id] := 0;
  end;
  port_open := false;
  undefine link;
  link_count := 0;
  undefine status;
  undefine retires;
  retire_count := 0;
  open_sent := false;
  calm := false;
end;

-- AGENT

ruleset id: interface_t; target: state_t do
  rule "agent sends transition"
    link_count < LINK_DEPTH & !agent[id].sent
    & (target = IN_ERROR | is_drain(unit[id].state, target))
    & (target != IN_ERROR | !patient[id])
    & (target = IN_ERROR | !WAIT_AFTER_RESET | fabric_quiet())
  ==>
  var p: packet_t;
  begin
    p.kind := TRANSITION;
    p.id := id;
    p.target := target;
    undefine p.value;
    send(p);
    agent[id].sent := true;
    agent[id].sent_target := target;
  end;
end;

-- the agent writes what the fabric holds plus retires not yet applied
ruleset id: interface_t do
  rule "agent writes count"
    link_count < LINK_DEPTH & unit[id].state = IN_ERROR
    & !agent[id].sent & !agent[id].awaited & !agent[id].count_sent
  ==>
  var p: packet_t;
  begin
    p.kind := COUNT_WRITE;
    p.id := id;
    undefine p.target;
    p.value := outstanding(id);
    send(p);
    agent[id].count_sent := true;
  end;
end;

rule "agent opens port"
  link_count < LINK_DEPTH & !open_sent & fabric_quiet()
==>
var p: packet_t;
begin
  p.kind := PORT_OPEN;
  undefine p.id;
  undefine p.target;
  undefine p.value;
  send(p);
  open_sent := true;
end;

ruleset id: interface_t do
  rule "agent takes status record"
    status_count[id] > 0
  ==>
  var r: status_t;
  begin
    r := status[id][0];
    pop_status(id);

    if r.kind = RESPONSE then
      assert "response without a command" agent[id].sent;
      assert "response for another command" agent[id].sent_target = r.state;
      agent[id].sent := false;
      undefine agent[id].sent_target;
      if r.accepted then
        if r.state != IN_ERROR then
          assert "drain accepted while a record is due" !agent[id].awaited;
        end;
        agent[id].awaited := true;
        agent[id].awaited_state := r.state;
      end;
    else
      assert "completion record not expected" agent[id].awaited;
      assert "completion record with another state" agent[id].awaited_state = r.state;
      agent[id].awaited := false;
      undefine agent[id].awaited_state;
    end;
  end;
end;

-- LINK AND FABRIC

ruleset id: interface_t do
  rule "link sends request"
    link_count < LINK_DEPTH
  ==>
  var p: packet_t;
  begin
    p.kind := REQUEST;
    p.id := id;
    undefine p.target;
    undefine p.value;
    send(p);
  end;

  rule "fabric retires"
    held[id] > stale[id] & retire_count < RETIRE_DEPTH
  ==>
  begin
    held[id] := held[id] - 1;
    retires[retire_count].id := id;
    retires[retire_count].stale := false;
    retire_count := retire_count + 1;
  end;

  rule "fabric retires request from before reset"
    stale[id] > 0 & retire_count < RETIRE_DEPTH
  ==>
  begin
    held[id] := held[id] - 1;
    stale[id] := stale[id] - 1;
    retires[retire_count].id := id;
    retires[retire_count].stale := true;
    retire_count := retire_count + 1;
  end;

  rule "retire lost"
    held[id] > stale[id] & !calm
  ==>
  begin
    held[id] := held[id] - 1;
    disturbed[id] := true;
  end;
end;

-- UNIT

ruleset keep: boolean do
  rule "unit takes packet"
    link_count > 0 & (!keep | link[0].kind = TRANSITION)
  ==>
  var p: packet_t;
  var id: interface_t;
  var r: status_t;
  var accept: boolean;
  begin
    p := link[0];
    pop_link();

    switch p.kind
    case PORT_OPEN:
      port_open := true;

    case REQUEST:
      id := p.id;
      if port_open & !unit[id].blocked & unit[id].state != IN_ERROR & unit[id].count < LIMIT then
        unit[id].count := unit[id].count + 1;
        held[id] := held[id] + 1;
      end;

    case COUNT_WRITE:
      id := p.id;
      assert "count write outside error" unit[id].state = IN_ERROR;
      cover "count write repairs a lost retire" disturbed[id] & p.value = outstanding(id);
      unit[id].count := p.value;
      disturbed[id] := p.value != outstanding(id);
      agent[id].count_sent := false;

    case TRANSITION:
      id := p.id;
      if p.target = IN_ERROR then
        accept := unit[id].state != IN_ERROR | unit[id].pending;
      else
        accept := !unit[id].pending & !unit[id].record_pending & is_drain(unit[id].state, p.target);
        cover "drain refused while one is pending" unit[id].pending;
        cover "drain refused while a record waits" unit[id].record_pending;
      end;

      -- only a kept drain counts for the liveness check below
      if keep then
        assume calm & accept & p.target != IN_ERROR & !disturbed[id] & fabric_quiet() & !error_queued(id);
        patient[id] := true;
      end;

      if accept & p.target = IN_ERROR then
        cover "error cancels a drain" unit[id].pending;
        cover "error replaces a waiting record" unit[id].record_pending;
        finish(id, IN_ERROR);
      elsif accept then
        unit[id].blocked := true;
        unit[id].pending := true;
        unit[id].target := p.target;
      end;

      r.kind := RESPONSE;
      r.accepted := accept;
      r.state := p.target;
      report(id, r);
    end;
  end;
end;

ruleset id: interface_t do
  rule "unit completes drain"
    unit[id].pending & unit[id].count = 0
  ==>
  begin
    assert "drain completed while the fabric holds requests" held[id] = 0;
    assert "completion over a waiting record" !unit[id].record_pending;
    cover "drain completes with the port closed" !port_open;
    finish(id, unit[id].target);
    patient[id] := false;
  end;

  rule "unit sends completion record"
    unit[id].record_pending & records_queued() < RECORDS
  ==>
  var r: status_t;
  begin
    r.kind := COMPLETION;
    undefine r.accepted;
    r.state := unit[id].record_state;
    report(id, r);
    unit[id].record_pending := false;
    undefine unit[id].record_state;
  end;
end;

rule "unit applies retire"
  retire_count > 0
==>
var r: retire_t;
begin
  r := retires[0];
  pop_retire();
  if unit[r.id].count > 0 then
    assert "stale retire lowered a live count" !r.stale;
    unit[r.id].count := unit[r.id].count - 1;
  else
    assert "retire on a zero count for a live request" r.stale;
    cover "stale retire reported" true;
  end;
end;

-- packets in the pipeline and status records are lost, the fabric keeps its requests
rule "unit reset alone"
  !calm
==>
begin
  for id: interface_t do
    reset_interface(id);
    reset_agent(id);
    stale[id] := held[id];
    disturbed[id] := false;
    status_count[id] := 0;
  end;
  for k: 0..RETIRE_DEPTH-1 do
    if k < retire_count then
      retires[k].stale := true;
    end;
  end;
  port_open := false;
  undefine link;
  link_count := 0;
  undefine status;
  open_sent := false;
end;

rule "no more resets or lost retires"
  !calm
==>
begin
  calm := true;
end;

-- PROPERTIES

ruleset id: interface_t do
  invariant "blocked exactly while pending"
    unit[id].blocked = unit[id].pending;

  invariant "record carries the state reached"
    unit[id].record_pending -> unit[id].record_state = unit[id].state;

  invariant "count never below the requests outstanding"
    unit[id].count >= outstanding(id);

  invariant "count equals forwarded minus retired"
    !disturbed[id] -> unit[id].count = outstanding(id);

  invariant "no forwarding before the fabric is quiet"
    held[id] > stale[id] -> fabric_quiet();
end;

liveness "kept drains complete"
  forall id: interface_t do !patient[id] end;

liveness "error reachable"
  calm & forall id: interface_t do unit[id].state = IN_ERROR end;

liveness "recovery to unlocked with true counts"
  calm & port_open & forall id: interface_t do
    unit[id].state = UNLOCKED & !unit[id].pending & !disturbed[id]
  end;
