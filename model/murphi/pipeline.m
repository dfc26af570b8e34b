const
  INTERFACES: 2;
  REQUESTERS: 1;           -- interfaces that carry requests, the others only take commands
  LIMIT: 2;                -- count limit, 1023 in the unit
  SHIFT: 5;                -- accepted drains in flight from p+3 to p+7
  WRITE_RULE: true;        -- count write only in error with no transition pending or in flight

type
  interface_t: 0..INTERFACES-1;
  state_t: enum { UNLOCKED, LOCKED, RUN, IN_ERROR };
  count_t: 0..LIMIT;
  age_t: 1..7;             -- cycles since the last accepted command, 7 for more

  drain_t: record
    state: state_t;
    blocked: boolean;
    pending: boolean;
    target: state_t;
    done: boolean;
    record_pending: boolean;
    record_state: state_t;
    count: count_t;
    armed: boolean;
  end;

  slot_t: record
    valid: boolean;
    id: interface_t;
    stale: boolean;        -- its interface changed after the decision
  end;

  shift_t: record
    valid: boolean;
    id: interface_t;
  end;

  write_t: record
    stage: 0..8;           -- 0 when no count write is in flight
    value: count_t;
  end;

var
  unit: array [interface_t] of drain_t;
  shift: array [0..SHIFT-1] of shift_t;
  egress_in: slot_t;       -- stage 7
  egress: slot_t;          -- stage 8
  retire: shift_t;         -- retire_in registered at the pin
  write: array [interface_t] of write_t;

  held: array [interface_t] of count_t;
  age: array [interface_t] of age_t;
  disturbed: array [interface_t] of boolean;
  calm: boolean;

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

function judge(id: interface_t; target: state_t): boolean;
begin
  if target = IN_ERROR then
    return unit[id].state != IN_ERROR | unit[id].pending;
  end;
  return !unit[id].pending & !unit[id].record_pending & is_drain(unit[id].state, target);
end;

function outstanding(id: interface_t): 0..LIMIT + 1;
begin
  if retire.valid then
    if retire.id = id then
      return held[id] + 1;
    end;
  end;
  return held[id];
end;

function any_record(): boolean;
begin
  return exists id: interface_t do unit[id].record_pending end;
end;

function lowest_record(): interface_t;
begin
  for id: interface_t do
    if unit[id].record_pending then
      return id;
    end;
  end;
  error "no record pending";
end;

procedure clear_slot(var s: slot_t);
begin
  s.valid := false;
  undefine s.id;
  undefine s.stale;
end;

procedure clear_shift(var s: shift_t);
begin
  s.valid := false;
  undefine s.id;
end;

function command_interface(command: 1..INTERFACES * 4): interface_t;
begin
  return (command - 1) / 4;
end;

function command_target(command: 1..INTERFACES * 4): state_t;
begin
  switch (command - 1) % 4
  case 0: return UNLOCKED;
  case 1: return LOCKED;
  case 2: return RUN;
  else    return IN_ERROR;
  end;
end;

-- no count write right behind an unanswered command of its interface
function command_ok(command: 1..INTERFACES * 4): boolean;
begin
  if calm & command_target(command) = IN_ERROR then
    return false;
  end;
  return !WRITE_RULE | write[command_interface(command)].stage != 1;
end;

-- a count write is sent in error, with no transition pending or in flight
function write_ok(count_write: 1..INTERFACES; command: 0..INTERFACES * 4): boolean;
var id: interface_t;
begin
  id := count_write - 1;
  if write[id].stage != 0 | unit[id].state != IN_ERROR then
    return false;
  end;
  if !WRITE_RULE then
    return true;
  end;
  if unit[id].pending then
    return false;
  end;
  return command = 0 | command_interface(command) != id;
end;

function fabric_ok(fabric: 1..INTERFACES * 2): boolean;
begin
  return held[(fabric - 1) / 2] > 0 & (!calm | (fabric - 1) % 2 = 0);
end;

-- START

startstate
begin
  for id: interface_t do
    unit[id].state := UNLOCKED;
    unit[id].blocked := false;
    unit[id].pending := false;
    undefine unit[id].target;
    unit[id].done := false;
    unit[id].record_pending := false;
    undefine unit[id].record_state;
    unit[id].count := 0;
    unit[id].armed := false;
    write[id].stage := 0;
    undefine write[id].value;
    held[id] := 0;
    undefine age[id];
    disturbed[id] := false;
  end;
  for k: 0..SHIFT-1 do
    clear_shift(shift[k]);
  end;
  calm := false;
  clear_slot(egress_in);
  clear_slot(egress);
  clear_shift(retire);
end;

-- ONE CLOCK CYCLE

ruleset
  command: 0..INTERFACES * 4;       -- 0 none, else interface and target at stage 2
  request: 0..REQUESTERS;           -- 0 none, else interface of a request at stage 6
  non_posted: boolean;              -- request at stage 8
  count_write: 0..REQUESTERS;       -- 0 none, else interface of a count write on the pins
  fabric: 0..REQUESTERS * 2;        -- 0 idle, else a retire on the pins or a lost one
  take: boolean                     -- the status queue takes the completion record
do
rule "cycle"
  (!non_posted | egress.valid) & (!take | any_record())
  & (fabric = 0 | fabric_ok(fabric))
  & (count_write = 0 | write_ok(count_write, command))
  & (command = 0 | command_ok(command))
==>
var command_id: interface_t;
var target: state_t;
var write_id: interface_t;
var fabric_id: interface_t;
var lose: boolean;
var accept: array [interface_t] of boolean;
var complete: array [interface_t] of boolean;
var up: array [interface_t] of boolean;
var down: array [interface_t] of boolean;
var written: array [interface_t] of boolean;
var value: array [interface_t] of count_t;
var pass: boolean;
var decided: slot_t;
var record_id: interface_t;
var next: shift_t;
begin
  -- INPUTS
  if command > 0 then
    command_id := command_interface(command);
    target := command_target(command);
  end;
  if count_write > 0 then
    write_id := count_write - 1;
  end;
  if fabric > 0 then
    fabric_id := (fabric - 1) / 2;
    lose := (fabric - 1) % 2 = 1;
  end;

  -- JUDGE AT STAGE 2
  for id: interface_t do
    accept[id] := false;
  end;
  if command > 0 then
    accept[command_id] := judge(command_id, target);
  end;

  -- COMPLETION
  for id: interface_t do
    assert "arming differs from p+8" !unit[id].pending | unit[id].armed = (age[id] >= 6);
    complete[id] := unit[id].pending & unit[id].armed & unit[id].count = 0 & !accept[id];
    if complete[id] then
      assert "completion over a waiting record" !unit[id].record_pending;
      assert "drain completed while the fabric holds requests" outstanding(id) = 0;
      cover "drain completes at p+8" age[id] = 6;
      cover "drain completes after p+8" age[id] = 7;
    end;
    if accept[id] & unit[id].pending & unit[id].armed & unit[id].count = 0 then
      cover "error wins over a completion" true;
    end;
  end;

  -- DECISION AT STAGE 6
  clear_slot(decided);
  if request > 0 then
    if !unit[request - 1].blocked & unit[request - 1].state != IN_ERROR then
      decided.valid := true;
      decided.id := request - 1;
      decided.stale := false;
    end;
  end;

  -- EGRESS AT STAGE 8
  for id: interface_t do
    up[id] := false;
  end;
  if egress.valid then
    pass := !unit[egress.id].blocked & unit[egress.id].state != IN_ERROR
            & !(non_posted & unit[egress.id].count = LIMIT);
    if pass then
      assert "request passed egress outside the state it was decided in" !egress.stale;
      assert "request passed egress while a transition is pending" !unit[egress.id].pending;
      up[egress.id] := non_posted;
    else
      cover "request decided on the old state purged" egress.stale;
      cover "request dropped on overflow" non_posted & unit[egress.id].count = LIMIT;
    end;
  end;

  -- RETIRE, ONE CYCLE AFTER THE PIN
  for id: interface_t do
    down[id] := false;
  end;
  if retire.valid then
    assert "retire on a zero count" unit[retire.id].count > 0;
    down[retire.id] := true;
  end;

  -- COUNT WRITE AT STAGE 8
  for id: interface_t do
    written[id] := write[id].stage = 8 & unit[id].state = IN_ERROR;
    if written[id] then
      value[id] := write[id].value;
      assert "count write with an egress increment" !up[id];
      cover "count write overrides a retire" down[id];
    end;
  end;

  -- COMPLETION RECORD, LOWEST INTERFACE FIRST
  if take then
    record_id := lowest_record();
    assert "record carries another state" unit[record_id].record_state = unit[record_id].state;
    if !isundefined(age[record_id]) then
      if unit[record_id].record_state = IN_ERROR then
        cover "error record ahead of its response" age[record_id] < 6;
      else
        assert "drain record ahead of its response" age[record_id] >= 6;
      end;
    end;
  end;

  -- FABRIC
  for id: interface_t do
    if up[id] then
      held[id] := held[id] + 1;
    end;
  end;
  if fabric > 0 then
    held[fabric_id] := held[fabric_id] - 1;
    if lose then
      disturbed[fabric_id] := true;
    end;
  end;

  -- COUNT WRITES IN FLIGHT
  for id: interface_t do
    if write[id].stage = 8 then
      write[id].stage := 0;
      undefine write[id].value;
    elsif write[id].stage > 0 then
      write[id].stage := write[id].stage + 1;
    end;
  end;
  if count_write > 0 then
    write[write_id].stage := 1;
    write[write_id].value := outstanding(write_id);
  end;

  -- DRAIN REGISTERS
  for id: interface_t do
    if accept[id] & target = IN_ERROR then
      unit[id].state := IN_ERROR;
      unit[id].blocked := false;
      unit[id].pending := false;
      undefine unit[id].target;
      unit[id].done := true;
      unit[id].record_pending := true;
      unit[id].record_state := IN_ERROR;
      unit[id].armed := false;
    elsif accept[id] then
      unit[id].blocked := true;
      unit[id].pending := true;
      unit[id].target := target;
      unit[id].done := false;
    elsif complete[id] then
      unit[id].state := unit[id].target;
      unit[id].blocked := false;
      unit[id].pending := false;
      unit[id].record_pending := true;
      unit[id].record_state := unit[id].target;
      undefine unit[id].target;
      unit[id].done := true;
      unit[id].armed := false;
    else
      if take & record_id = id then
        unit[id].record_pending := false;
        undefine unit[id].record_state;
      end;
      if shift[SHIFT-1].valid & shift[SHIFT-1].id = id then
        unit[id].armed := true;
      end;
    end;

    if written[id] then
      unit[id].count := value[id];
    elsif up[id] & !down[id] then
      unit[id].count := unit[id].count + 1;
    elsif down[id] & !up[id] then
      unit[id].count := unit[id].count - 1;
    end;

    -- age is kept only while it can still matter
    if accept[id] then
      age[id] := 1;
    elsif !unit[id].pending & (isundefined(age[id]) | !unit[id].record_pending | age[id] >= 6) then
      undefine age[id];
    elsif age[id] < 7 then
      age[id] := age[id] + 1;
    end;
  end;

  -- ACCEPTED DRAINS, p+3 TO p+7
  -- a command to error drops its interface's entry, accepted or not
  for k := SHIFT-1 to 1 by -1 do
    next := shift[k - 1];
    if next.valid & command > 0 then
      if command_id = next.id & target = IN_ERROR then
        clear_shift(next);
      end;
    end;
    shift[k] := next;
  end;
  clear_shift(shift[0]);
  if command > 0 then
    if accept[command_id] & target != IN_ERROR then
      shift[0].valid := true;
      shift[0].id := command_id;
    end;
  end;

  -- STAGES 7 AND 8
  egress := egress_in;
  if egress.valid then
    if accept[egress.id] | complete[egress.id] then
      egress.stale := true;
    end;
  end;
  egress_in := decided;
  if egress_in.valid then
    if accept[egress_in.id] | complete[egress_in.id] then
      egress_in.stale := true;
    end;
  end;

  -- RETIRE PIN
  clear_shift(retire);
  if fabric > 0 then
    if !lose then
      retire.valid := true;
      retire.id := fabric_id;
    end;
  end;

  for id: interface_t do
    if written[id] then
      disturbed[id] := unit[id].count != outstanding(id);
    end;
  end;
end;
end;

-- from here on the drains must finish without help from a transition to error
rule "no more errors or lost retires"
  !calm
==>
begin
  calm := true;
end;

-- PROPERTIES

ruleset id: interface_t do
  invariant "blocked exactly while pending"
    unit[id].blocked = unit[id].pending;

  invariant "done clear while pending"
    unit[id].pending -> !unit[id].done;

  invariant "record carries the state reached"
    unit[id].record_pending -> unit[id].record_state = unit[id].state;

  invariant "count never below the requests outstanding"
    unit[id].count >= outstanding(id);

  invariant "count equals forwarded minus retired"
    !disturbed[id] -> unit[id].count = outstanding(id);
end;

liveness "drains complete unless a retire was lost"
  calm & forall id: interface_t do !unit[id].pending | disturbed[id] end;
