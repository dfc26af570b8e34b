package tdi_lock_bench_pkg;
  import tdi_lock_model_pkg::*;

  class tdi_lock_bench;

    virtual tdi_lock_pins pins;
    real period_ns;

    // RUN CONTROL
    localparam int MODE_NONE = 0;     // outputs not judged
    localparam int MODE_IDLE = 1;     // unit in reset, outputs must be idle
    localparam int MODE_FULL = 2;     // every output against the model

    localparam int READY_HIGH   = 0;
    localparam int READY_LOW    = 1;
    localparam int READY_RANDOM = 2;

    localparam int EXPECT_FORWARD = 0;
    localparam int EXPECT_REASON  = 1;
    localparam int EXPECT_RECORD  = 2;

    localparam int WATCHDOG_CYCLES = 30000;
    localparam int SWEEP_WATCHDOG_CYCLES = 200000;
    localparam int FAILURE_LIMIT   = 10;

    typedef struct {
      int    arrival;
      int    kind;
      int    value;
      word_t record;
      word_t mask;
      string note;
    } expectation_t;

    typedef struct {
      int         due;
      logic [6:0] iface;
    } retire_t;

    string         test_name;
    int            seed;
    int            cycle;
    int            mode;
    int            failures;
    int            compared_cycles;
    tdi_lock_model model;

    // STIMULUS OF THE COMING CYCLE
    bit      next_valid;
    packet_t next_data;
    int      next_credit;             // -1 leaves credit_in to the fabric agent
    int      next_retire;             // -1 leaves retire_in to the fabric agent
    int      last_sent;

    // AGENTS
    int      ready_mode;
    int      ready_percent;
    bit      fabric_retires;          // the fabric retires every forwarded non-posted request
    int      retire_delay_max;
    int      inputs_from;             // first cycle in which the link and the fabric may drive
    int      credit_at [128];
    int      credit_backlog;
    retire_t retire_queue [$];
    int      responses_outstanding;

    // TALLIES
    expectation_t expectations [$];
    int      expectations_met;
    int      packets_sent;
    int      forwarded_seen;
    int      records_seen;
    int      responses_seen;
    int      lost_field_sum;
    int      last_lost_field;
    int      completions_seen [INTERFACES];
    logic [1:0] completion_state [INTERFACES];
    int      credit_in_sum;
    int      credit_out_sum;
    bit      measure_latency;
    int      latencies [int];

    // RECORDS WATCHED ON THE STATUS PORT
    word_t   watch_record [$];
    word_t   watch_mask [$];
    int      watch_seen [$];          // first cycle on status_data, -1 while not seen
    int      watch_model_seen [$];    // the same in the model

    // PAIRS KNOWN TO THE BENCH
    logic [15:0] pair_rid [$];
    logic [19:0] pair_sid [$];
    logic [6:0]  pair_ctx [$];
    int          pair_way [$];        // 0 to 3, or 4 for the stash
    int          pair_index [$];
    bit          way_used [4][WAY_ENTRIES];
    bit          stash_used [STASH_DEPTH];
    logic [63:0] table_words [1024];  // table case as read from its file

    // RANDOM VALUES
    function int pick(int low, int high);
      return low + int'($urandom_range(high - low));
    endfunction

    function bit chance(int percent);
      return $urandom_range(99) < percent;
    endfunction

    function logic [511:0] random_data();
      logic [511:0] data;
      for (int k = 0; k < 16; k++)
        data[k * 32 +: 32] = $urandom;
      return data;
    endfunction

    function logic [39:0] random_page();
      return {$urandom, $urandom}[39:0];
    endfunction

    function string state_name(logic [1:0] state);
      case (state)
        UNLOCKED: return "unlocked";
        LOCKED:   return "locked";
        RUN:      return "run";
        default:  return "error";
      endcase
    endfunction

    // FAILURES
    function void fail(string text);
      failures++;
      $display("MISMATCH cycle %0d: %s", cycle, text);
    endfunction

    task finish_run();
      foreach (model.problems[k])
        $display("BENCH PROBLEM %s", model.problems[k]);
      if (model.problems.size() > 0)
        failures++;
      $display("RUN %s: %0d cycles compared, %0d packets, %0d forwarded, %0d records, %0d expectations met",
               test_name, compared_cycles, packets_sent, forwarded_seen, records_seen, expectations_met);
      if (failures == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d mismatches)", failures);
      $finish;
    endtask

    // COMPARISON
    function void compare_outputs();
      record_t expected;
      word_t mask;

      if (mode == MODE_NONE)
        return;
      if (mode == MODE_IDLE) begin
        if (pins.req_out_valid !== 1'b0 || pins.status_valid !== 1'b0 || pins.credit_out !== 8'd0)
          fail($sformatf("unit in reset, req_out_valid %b status_valid %b credit_out %0d",
                         pins.req_out_valid, pins.status_valid, pins.credit_out));
        return;
      end

      compared_cycles++;
      if (pins.req_out_valid !== model.out_req_valid)
        fail($sformatf("req_out_valid expected %b, seen %b", model.out_req_valid, pins.req_out_valid));
      else if (model.out_req_valid && pins.req_out_data !== model.out_req_data)
        fail($sformatf("req_out_data expected context %0d header %h sideband %h, seen context %0d header %h sideband %h%s",
                       model.out_req_data[662:656], model.out_req_data[639:512], model.out_req_data[655:640],
                       pins.req_out_data[662:656], pins.req_out_data[639:512], pins.req_out_data[655:640],
                       pins.req_out_data[511:0] === model.out_req_data[511:0] ? "" : ", data differs"));

      if (pins.status_valid !== model.status_valid())
        fail($sformatf("status_valid expected %b, seen %b%s", model.status_valid(), pins.status_valid,
                       model.status_valid() ? $sformatf(" (expected record %h)", model.head().data) :
                       $sformatf(" (record %h)", pins.status_data)));
      else if (model.status_valid()) begin
        expected = model.head();
        mask = expected.mask;
        if (((pins.status_data ^ expected.data) & mask) !== 64'd0)
          fail($sformatf("status_data expected %h, seen %h (mask %h, packet of cycle %0d)",
                         expected.data, pins.status_data, mask, expected.origin));
      end

      if (pins.credit_out !== model.out_credit)
        fail($sformatf("credit_out expected %0d, seen %0d", model.out_credit, pins.credit_out));
    endfunction

    // DIRECTED EXPECTATIONS
    // Each case states its own outcome, which is held against the model and so against the unit.
    function void expect_at(int arrival, int kind, int value, string note);
      expectation_t item;
      item.arrival = arrival;
      item.kind = kind;
      item.value = value;
      item.record = '0;
      item.mask = '0;
      item.note = note;
      expectations.push_back(item);
    endfunction

    function void expect_last(int kind, int value, string note);
      expect_at(last_sent, kind, value, note);
    endfunction

    function void expect_forward(int context_index, string note);
      expect_last(EXPECT_FORWARD, context_index, note);
    endfunction

    function void expect_reason(int reason, string note);
      expect_last(EXPECT_REASON, reason, note);
    endfunction

    function void expect_record(word_t record, word_t mask, string note);
      expect_last(EXPECT_RECORD, 0, note);
      expectations[$].record = record;
      expectations[$].mask = mask;
    endfunction

    function void expect_accepted(bit accepted, string note);
      expect_record({1'b1, 3'd0, 4'd0, accepted, 55'd0}, 64'hF080_0000_0000_0000, note);
    endfunction

    // Records are written into the queue one cycle after egress, so they are judged a cycle later
    function void check_expectations();
      expectation_t item;
      int n;
      n = 0;
      while (n < expectations.size()) begin
        item = expectations[n];
        if (item.arrival + LATENCY + (item.kind == EXPECT_RECORD ? 1 : 0) > model.now) begin
          n++;
          continue;
        end
        expectations.delete(n);
        if (!model.outcome.exists(item.arrival)) begin
          fail($sformatf("packet of cycle %0d (%s) has no outcome", item.arrival, item.note));
          continue;
        end
        case (item.kind)
          EXPECT_FORWARD:
            if (model.outcome[item.arrival] != OUTCOME_FORWARD
                || model.outcome_context[item.arrival] != item.value)
              fail($sformatf("%s: packet of cycle %0d should leave with context %0d, outcome %0d context %0d",
                             item.note, item.arrival, item.value, model.outcome[item.arrival],
                             model.outcome_context[item.arrival]));
            else
              expectations_met++;
          EXPECT_REASON:
            if (model.outcome[item.arrival] != item.value)
              fail($sformatf("%s: packet of cycle %0d should have outcome %0d, model gives %0d",
                             item.note, item.arrival, item.value, model.outcome[item.arrival]));
            else
              expectations_met++;
          default:
            if (!model.outcome_record.exists(item.arrival)
                || ((model.outcome_record[item.arrival].data ^ item.record) & item.mask) != 0)
              fail($sformatf("%s: packet of cycle %0d should answer %h (mask %h), model gives %h",
                             item.note, item.arrival, item.record, item.mask,
                             model.outcome_record.exists(item.arrival) ?
                             model.outcome_record[item.arrival].data : 64'd0));
            else
              expectations_met++;
        endcase
      end
    endfunction

    // FABRIC AND STATUS AGENTS
    // The fabric reacts to what the model forwards, so a fault of the unit cannot change the stimulus
    function void fabric_observe();
      int delay;
      retire_t item;
      if (!model.out_req_valid)
        return;
      forwarded_seen++;
      delay = pick(2, 40);
      credit_at[(cycle + delay) % 128]++;
      if (measure_latency && pins.req_out_valid)
        latencies[cycle - int'(pins.req_out_data[31:0])] = 1;
      if (fabric_retires && model.out_req_data[513]) begin
        item.due = cycle + pick(3, retire_delay_max);
        item.iface = model.out_req_data[662:656];
        retire_queue.push_back(item);
      end
    endfunction

    function logic [7:0] fabric_retire();
      for (int k = 0; k < retire_queue.size(); k++)
        if (retire_queue[k].due <= cycle) begin
          fabric_retire = {1'b1, retire_queue[k].iface};
          retire_queue.delete(k);
          return fabric_retire;
        end
      return 8'd0;
    endfunction

    function bit choose_ready();
      case (ready_mode)
        READY_HIGH: return 1'b1;
        READY_LOW:  return 1'b0;
        default:    return chance(ready_percent);
      endcase
    endfunction

    function void note_taken(word_t record);
      records_seen++;
      if (record[63] && record[62:60] == RECORD_COMPLETION) begin
        completions_seen[record[6:0]]++;
        completion_state[record[6:0]] = record[33:32];
      end
      if (is_response(record)) begin
        responses_seen++;
        responses_outstanding--;
      end else if (record[62:60] == RECORD_REJECTION) begin
        lost_field_sum += record[55:48];
        last_lost_field = record[55:48];
      end
    endfunction

    // STATUS WATCH
    function int watch(word_t record, word_t mask);
      watch_record.push_back(record);
      watch_mask.push_back(mask);
      watch_seen.push_back(-1);
      watch_model_seen.push_back(-1);
      return watch_seen.size() - 1;
    endfunction

    function void note_watched();
      foreach (watch_model_seen[n])
        if (watch_model_seen[n] < 0 && model.status_valid()
            && ((model.head().data ^ watch_record[n]) & watch_mask[n]) == 64'd0)
          watch_model_seen[n] = cycle;
      if (pins.status_valid !== 1'b1)
        return;
      foreach (watch_seen[n])
        if (watch_seen[n] < 0 && ((pins.status_data ^ watch_record[n]) & watch_mask[n]) === 64'd0)
          watch_seen[n] = cycle;
    endfunction

    function void expect_seen(int item, int at, string note);
      if (watch_seen[item] != at)
        fail($sformatf("%s: record %h should be on the status port from cycle %0d, seen from %0d",
                       note, watch_record[item], at, watch_seen[item]));
      else
        expectations_met++;
    endfunction

    function void forget_watches();
      watch_record.delete();
      watch_mask.delete();
      watch_seen.delete();
      watch_model_seen.delete();
    endfunction

    // ONE CYCLE
    // Inputs are driven shortly after the falling edge, for the cycle that it is in, and outputs
    // are compared at the same point of the next cycle. Nothing changes in the time step of the
    // falling edge itself, because a clock-gate latch opens there.
    task next_cycle();
      @(negedge pins.clk);
      #(period_ns * 0.1 * 1ns);
      cycle++;
    endtask

    task tick();
      bit allowed;
      bit ready;
      logic [7:0] credit_value;
      logic [7:0] retire_value;

      allowed = cycle >= inputs_from;
      credit_backlog += credit_at[cycle % 128];
      credit_at[cycle % 128] = 0;
      credit_value = 8'd0;
      if (next_credit >= 0)
        credit_value = next_credit[7:0];
      else if (allowed) begin
        credit_value = credit_backlog > 255 ? 8'd255 : credit_backlog[7:0];
        credit_backlog -= credit_value;
      end
      retire_value = 8'd0;
      if (next_retire >= 0)
        retire_value = next_retire[7:0];
      else if (allowed)
        retire_value = fabric_retire();
      ready = choose_ready();

      pins.req_in_valid = next_valid;
      pins.req_in_data = next_data;
      pins.credit_in = credit_value;
      pins.retire_in = retire_value;
      pins.status_ready = ready;

      if (mode == MODE_FULL) begin
        if (model.status_valid() && ready)
          note_taken(model.head().data);
        model.step(next_valid, next_data, credit_value, retire_value, ready);
        if (next_valid)
          packets_sent++;
        credit_in_sum += credit_value;
      end
      next_valid = 1'b0;
      next_data = '0;
      next_credit = -1;
      next_retire = -1;

      next_cycle();
      compare_outputs();
      if (mode == MODE_FULL) begin
        note_watched();
        credit_out_sum += pins.credit_out;
        fabric_observe();
        check_expectations();
      end
      if (model.problems.size() > 0 || failures >= FAILURE_LIMIT)
        finish_run();
    endtask

    task idle(int cycles);
      repeat (cycles) tick();
    endtask

    task send(packet_t packet);
      logic [3:0] opcode;
      opcode = packet[516 +: 4];
      if (packet[512] && (opcode == OP_READ || opcode == OP_TRANSITION)) begin
        if (responses_outstanding >= SHARED_ENTRIES)
          model.problem("bench would hold more than 16 responses outstanding");
        responses_outstanding++;
      end
      next_valid = 1'b1;
      next_data = packet;
      last_sent = cycle;
      tick();
    endtask

    // Wait until every packet has left and the agent has taken every record
    task settle();
      int limit;
      ready_mode = READY_HIGH;
      idle(12);
      limit = 200;
      while (!model.status_quiet() && limit > 0) begin
        tick();
        limit--;
      end
      if (!model.status_quiet())
        fail("status queue does not empty");
    endtask

    // RESET
    task hold_reset_low(int cycles, int garbage_from);
      for (int k = 0; k < cycles; k++) begin
        if (cycle >= garbage_from) begin
          mode = MODE_IDLE;
          next_valid = 1'b1;
          next_data = request_packet($urandom, $urandom, random_page(), 1'b1, 1'b0, 1'b0, 8'd0,
                                     1'b1, random_data());
          if (chance(50))
            next_data[512] = 1'b1;
          next_credit = pick(0, 255);
          next_retire = {1'b1, 7'(pick(0, 127))};
        end
        tick();
      end
    endtask

    // Release rst_n at the rising edge itself or early in the cycle that follows it. The link
    // and the fabric stay quiet until cycle 5 after the release, which returns at cycle 5.
    task release_reset(bit at_edge);
      int rise;
      @(posedge pins.clk);
      if (!at_edge)
        #(period_ns * 0.1 * 1ns);
      pins.rst_n = 1'b1;
      next_cycle();
      rise = cycle;
      mode = MODE_IDLE;
      inputs_from = rise + 5;
      compare_outputs();
      idle(3);
      model.reset(cycle);
      mode = MODE_FULL;
      compare_outputs();
      idle(2);
      if (cycle != rise + 5)
        fail("reset release lost its cycle count");
    endtask

    task start_run(bit at_edge);
      pins.rst_n = 1'b0;
      mode = MODE_NONE;
      reset_agents();
      cycle = -1;
      next_cycle();
      hold_reset_low(10, 1000000);
      mode = MODE_IDLE;
      release_reset(at_edge);
    endtask

    // Assert rst_n in mid-traffic, before the rising edge that ends the current cycle
    task reset_unit(real fraction, int low_cycles, bit at_edge);
      int fall;
      if (fraction > 0.35)
        model.problem("reset asserted too late in the cycle");
      #(period_ns * fraction * 1ns);
      pins.rst_n = 1'b0;
      fall = cycle;
      mode = MODE_NONE;
      inputs_from = 32'h7fff_ffff;
      responses_outstanding = 0;
      expectations.delete();
      for (int k = 0; k < 4; k++) begin
        if (chance(70))
          next_valid = 1'b1;
        next_data = request_packet($urandom, $urandom, random_page(), 1'b0, 1'b0, 1'b0, 8'd0,
                                   1'b0, random_data());
        tick();
      end
      hold_reset_low(low_cycles - 4, fall + 4);
      release_reset(at_edge);
    endtask

    // PAIRS AND TABLES
    function void forget_pairs();
      pair_rid.delete();
      pair_sid.delete();
      pair_ctx.delete();
      pair_way.delete();
      pair_index.delete();
      for (int w = 0; w < 4; w++)
        for (int i = 0; i < WAY_ENTRIES; i++)
          way_used[w][i] = 1'b0;
      for (int i = 0; i < STASH_DEPTH; i++)
        stash_used[i] = 1'b0;
    endfunction

    function bit known_key(logic [15:0] rid, logic [19:0] sid);
      foreach (pair_rid[n])
        if (pair_rid[n] == rid && pair_sid[n] == sid)
          return 1'b1;
      return 1'b0;
    endfunction

    function int add_pair(logic [15:0] rid, logic [19:0] sid, logic [6:0] context_index, int place,
                          int index);
      if (place < 4)
        way_used[place][index] = 1'b1;
      else
        stash_used[index] = 1'b1;
      pair_rid.push_back(rid);
      pair_sid.push_back(sid);
      pair_ctx.push_back(context_index);
      pair_way.push_back(place);
      pair_index.push_back(index);
      return pair_rid.size() - 1;
    endfunction

    // Pick a free place for a new pair, in way 0 to 3, in any way (-1) or in the stash (4)
    function int new_pair(logic [6:0] context_index, int way);
      logic [15:0] rid;
      logic [19:0] sid;
      logic [35:0] key;
      int place;
      int index;
      int w;
      do begin
        rid = $urandom;
        sid = $urandom;
        key = pair_key(rid, sid);
      end while (known_key(rid, sid) || (way >= 0 && way < 4 && way_used[way][hash_way(way, key)]));
      place = -1;
      index = 0;
      if (way >= 0 && way < 4) begin
        place = way;
        index = hash_way(way, key);
      end else if (way < 0) begin
        for (int k = 0; k < 4 && place < 0; k++) begin
          w = (int'($urandom_range(3)) + k) % 4;
          if (!way_used[w][hash_way(w, key)]) begin
            place = w;
            index = hash_way(w, key);
          end
        end
      end
      if (place < 0) begin
        place = 4;
        index = -1;
        for (int s = 0; s < STASH_DEPTH && index < 0; s++)
          if (!stash_used[s])
            index = s;
        if (index < 0)
          model.problem("bench has no free stash entry");
      end
      return add_pair(rid, sid, context_index, place, index);
    endfunction

    task write_entry(logic [3:0] table_id, logic [3:0] select, logic [7:0] index, word_t data);
      send(config_packet(OP_WRITE, table_id, select, index, 7'(pick(0, 127)), 2'(pick(0, 3)), data));
    endtask

    task write_pair(int pair, logic [6:0] context_index, bit valid);
      word_t entry;
      entry = way_entry(pair_rid[pair], pair_sid[pair], context_index, valid) | {20'($urandom), 44'd0};
      if (pair_way[pair] < 4)
        write_entry(TABLE_WAY, 4'(pair_way[pair]), 8'(pair_index[pair]), entry);
      else
        write_entry(TABLE_STASH, 4'd0, 8'(pair_index[pair]), entry);
    endtask

    task write_context(int iface, logic [7:0] bound, bit translate, bit enable);
      write_entry(TABLE_CONTEXT, 4'd0, 8'(iface), context_entry(bound, translate, enable));
    endtask

    task write_stream(int enc, logic [1:0] key_state, int owner);
      write_entry(TABLE_STREAM, 4'd0, 8'(enc), stream_entry(key_state, 7'(owner)));
    endtask

    task write_range(int slot, int iface, logic [39:0] base, logic [19:0] count, bit valid,
                     bit read, bit write);
      write_entry(TABLE_RANGE, 4'(slot), 8'(iface), range_entry(base, count, valid, read, write, 1'b0));
    endtask

    task read_entry(logic [3:0] table_id, logic [3:0] select, logic [7:0] index);
      send(config_packet(OP_READ, table_id, select, index, 7'(pick(0, 127)), 2'b00, {$urandom, $urandom}));
    endtask

    task transition(int iface, logic [1:0] target);
      send(config_packet(OP_TRANSITION, 4'(pick(0, 15)), 4'(pick(0, 15)), 8'(pick(0, 255)), 7'(iface),
                         target, {$urandom, $urandom}));
    endtask

    task count_write(int iface, int value);
      send(config_packet(OP_COUNT_WRITE, 4'd0, 4'd0, 8'd0, 7'(iface), 2'b00, {22'($urandom), $urandom, 10'(value)}));
    endtask

    task set_port(bit open);
      send(config_packet(OP_PORT, 4'd0, 4'd0, 8'd0, 7'd0, 2'b00, {31'($urandom), $urandom, open}));
    endtask

    task nop();
      send(config_packet(OP_NOP, 4'(pick(0, 15)), 4'(pick(0, 15)), 8'(pick(0, 255)), 7'(pick(0, 127)),
                         2'(pick(0, 3)), {$urandom, $urandom}));
    endtask

    task clear_tables();
      send(config_packet(OP_CLEAR, 4'd0, 4'd0, 8'd0, 7'd0, 2'b00, 64'd0));
      idle(CLEAR_SLOTS - 1);
      forget_pairs();
    endtask

    task request(int pair, logic [39:0] page, bit non_posted, bit write, bit translated,
                 logic [7:0] enc, bit trusted);
      send(request_packet(pair_rid[pair], pair_sid[pair], page, non_posted, write, translated, enc,
                          trusted, random_data()));
    endtask

    // Request that no range, translation or lock rule can stop
    task plain_request(int pair, bit non_posted);
      request(pair, 40'h00_dead_0000 + 40'(pick(0, 4095)), non_posted, 1'(chance(50)), 1'b0,
              8'(pick(0, 255)), 1'(chance(50)));
    endtask

    task miss_request();
      logic [15:0] rid;
      logic [19:0] sid;
      do begin
        rid = $urandom;
        sid = $urandom;
      end while (known_key(rid, sid));
      send(request_packet(rid, sid, random_page(), 1'(chance(50)), 1'(chance(50)), 1'b0, 8'(pick(0, 255)),
                          1'(chance(50)), random_data()));
    endtask

    // Wait for the interface's transition and its completion record
    task wait_transition(int iface);
      int limit;
      idle(3);
      limit = 400;
      while ((model.pending[iface] || model.record_pending[iface]) && limit > 0) begin
        tick();
        limit--;
      end
      if (limit == 0)
        fail($sformatf("transition of interface %0d does not complete", iface));
    endtask

    task move_to(int iface, logic [1:0] state);
      idle(LATENCY);
      transition(iface, state);
      expect_accepted(1'b1, $sformatf("transition of %0d to %s", iface, state_name(state)));
      idle(3);
      wait_transition(iface);
      if (model.state[iface] != state)
        fail($sformatf("interface %0d should be %s, model has %s", iface, state_name(state),
                       state_name(model.state[iface])));
    endtask

    // Ten rejection records fill the share that rejection-class records may use, and the error
    // record of a spare interface chosen behind them takes an eleventh entry, so the grant stays
    // clear until the agent takes a record. No completion or rejection record may be queued before.
    task hold_grant(int spare);
      ready_mode = READY_LOW;
      repeat (REJECT_LIMIT)
        miss_request();
      idle(LATENCY + 1);
      transition(spare, ERROR);
      expect_accepted(1'b1, "error record that takes the eleventh shared entry");
      idle(5);
      if (model.queued_records != REJECT_LIMIT + 1)
        model.problem($sformatf("grant hold left %0d shared entries in use, not 11", model.queued_records));
    endtask

    function word_t drain_value(logic [1:0] state, bit pending, bit blocked, bit done,
                                bit record_pending, logic [1:0] target, int count);
      return {46'd0, 10'(count), target, record_pending, done, blocked, pending, state};
    endfunction

    task read_drain(int iface, logic [1:0] state, bit pending, bit blocked, bit done,
                    bit record_pending, logic [1:0] target, int count, string note);
      read_entry(TABLE_DRAIN, 4'd0, 8'(iface));
      expect_record(drain_value(state, pending, blocked, done, record_pending, target, count),
                    pending ? 64'hFFFF_FFFF_FFFF_FFFF : 64'hFFFF_FFFF_FFFF_FF3F, note);
    endtask

    // Whole drain register, target included
    task read_drain_exact(int iface, logic [1:0] state, bit pending, bit blocked, bit done,
                          bit record_pending, logic [1:0] target, int count, string note);
      read_entry(TABLE_DRAIN, 4'd0, 8'(iface));
      expect_record(drain_value(state, pending, blocked, done, record_pending, target, count), '1, note);
    endtask

    task expect_drain(int iface, logic [1:0] state, bit pending, bit blocked, bit done,
                      bit record_pending, logic [1:0] target, int count, string note);
      read_drain(iface, state, pending, blocked, done, record_pending, target, count, note);
      idle(7);
    endtask

    task wait_until(int target_cycle);
      while (cycle < target_cycle)
        tick();
    endtask

    task retire_now(int iface);
      next_retire = {1'b1, 7'(iface)};
      tick();
    endtask

    task expect_global(int index, int value, string note);
      idle(14);
      read_entry(TABLE_GLOBAL, 4'd0, 8'(index));
      expect_record(64'(value), '1, note);
      idle(14);
    endtask

    // TESTS

    // Request tagged with its own cycle in the data, for the latency count
    task tagged_request(int pair, logic [39:0] page, bit non_posted, bit write, bit translated,
                        logic [7:0] enc, bit trusted);
      logic [511:0] data;
      data = random_data();
      data[31:0] = cycle;
      send(request_packet(pair_rid[pair], pair_sid[pair], page, non_posted, write, translated, enc,
                          trusted, data));
    endtask

    task test_workload();
      int iface [16];
      int pairs [$];
      int pair;
      int k;
      int choice;
      int window_cycle;
      int window_packets;
      real gbps;
      logic [39:0] base [16];

      start_run(1'b0);
      clear_tables();

      // INTERFACES, STREAMS AND RANGES
      for (k = 0; k < 16; k++) begin
        iface[k] = k * 8 + 1;
        base[k] = 40'h40_0000_0000 + 40'(k) * 40'h1000;
        write_context(iface[k], 8'(8'h10 + k), 1'b1, 1'b1);
        write_stream(8'h10 + k, 2'd1, iface[k]);
        write_range(k, iface[k], base[k], 20'd64, 1'b1, 1'b1, 1'b1);
        write_range((k + 5) % 16, iface[k], base[k] + 40'h800, 20'd16, 1'b1, 1'b1, 1'b0);
      end
      for (k = 0; k < 96; k++) begin
        pair = new_pair(7'(iface[k % 16]), -1);
        pairs.push_back(pair);
        write_pair(pair, pair_ctx[pair], 1'b1);
      end
      set_port(1'b1);

      // Eight interfaces locked, four of them then in run
      for (k = 0; k < 8; k++) begin
        transition(iface[k], LOCKED);
        expect_accepted(1'b1, "workload lock");
      end
      for (k = 0; k < 8; k++)
        wait_transition(iface[k]);
      for (k = 0; k < 4; k++) begin
        transition(iface[k], RUN);
        expect_accepted(1'b1, "workload run");
      end
      for (k = 0; k < 4; k++)
        wait_transition(iface[k]);

      // SUSTAINED TRAFFIC
      fabric_retires = 1'b1;
      retire_delay_max = 30;
      ready_mode = READY_HIGH;
      measure_latency = 1'b1;
      window_cycle = cycle;
      window_packets = packets_sent;
      repeat (3000) begin
        choice = pick(0, 99);
        pair = pairs[pick(0, pairs.size() - 1)];
        k = pair_ctx[pair] / 8;
        if (choice < 60)
          tagged_request(pair, base[k] + 40'(pick(0, 63)), 1'(chance(50)), 1'(chance(40)),
                         1'(k < 4 && chance(25)), 8'(8'h10 + k), 1'b1);
        else if (choice < 84)
          tagged_request(pair, 40'h01_0000_0000 + 40'(pick(0, 1 << 20)), 1'(chance(50)), 1'(chance(50)),
                         1'b0, 8'(pick(0, 255)), 1'(chance(50)));
        else if (choice < 87)
          tagged_request(pair, base[k] + 40'(pick(0, 63)), 1'b0, 1'b0, 1'b0, 8'(pick(0, 255)), 1'b0);
        else if (choice < 89)
          miss_request();
        else if (choice < 93)
          write_range(pick(0, 15), pick(100, 127), random_page(), 20'(pick(0, 1000)), 1'(chance(50)),
                      1'(chance(50)), 1'(chance(50)));
        else if (choice < 95)
          write_stream(pick(128, 255), 2'(pick(0, 3)), pick(0, 127));
        else if (choice < 96)
          write_pair(pair, pair_ctx[pair], 1'b1);
        else if (choice < 99 && responses_outstanding < 12)
          case (pick(0, 3))
            0: read_entry(TABLE_DRAIN, 4'd0, 8'(iface[pick(0, 15)]));
            1: read_entry(TABLE_CONTEXT, 4'd0, 8'(iface[pick(0, 15)]));
            2: read_entry(TABLE_RANGE, 4'(pick(0, 15)), 8'(iface[pick(0, 15)]));
            default: read_entry(TABLE_STREAM, 4'd0, 8'(pick(0, 255)));
          endcase
        else
          nop();
      end
      gbps = 512.0 * real'(packets_sent - window_packets) / (real'(cycle - window_cycle) * period_ns);
      measure_latency = 1'b0;
      settle();
      idle(40);

      if (latencies.size() == 0)
        fail("no forwarded request seen");
      else if (latencies.size() != 1 || !latencies.exists(LATENCY)) begin
        foreach (latencies[n])
          fail($sformatf("forwarded request seen after %0d cycles", n));
      end else
        $display("FIGURE latency_cycles %0d", LATENCY);
      $display("FIGURE payload_gbps %0.1f", gbps);
    endtask

    // Table case written by tests/cases/gen_lookup_table.py, one pair a line in request order
    task load_table(string path);
      logic [43:0] entry;
      int pair;

      for (int n = 0; n < 1024; n++)
        table_words[n] = '0;
      $readmemh(path, table_words);
      for (int n = 0; n < 1024; n++) begin
        entry = table_words[n][43:0];
        if (!entry[0])
          model.problem($sformatf("line %0d of %s is empty", n, path));
        if (table_words[n][56])
          pair = add_pair(entry[16:1], entry[36:17], entry[43:37], 4, table_words[n][51:44]);
        else begin
          pair = add_pair(entry[16:1], entry[36:17], entry[43:37], table_words[n][53:52],
                          table_words[n][51:44]);
          if (hash_way(table_words[n][53:52], entry[36:1]) != table_words[n][51:44])
            model.problem($sformatf("line %0d of %s is not at its hash", n, path));
        end
        write_pair(pair, pair_ctx[pair], 1'b1);
      end
      if (!(4 inside {pair_way}))
        model.problem($sformatf("%s puts no pair in the stash", path));
    endtask

    task test_lookup();
      int way_pair;
      int stash_pair;
      int pair;
      int moved;
      int other;
      int other_index;
      logic [35:0] key;

      start_run(1'b0);
      clear_tables();
      for (int i = 0; i < INTERFACES; i++)
        write_context(i, 8'(i), 1'b0, 1'b1);

      // FULL TABLE OF 1,024 PAIRS
      load_table("tests/cases/lookup_full_table.hex");
      set_port(1'b1);
      fabric_retires = 1'b1;

      for (int n = 0; n < 1024; n++) begin
        request(n, random_page(), 1'(chance(25)), 1'(chance(50)), 1'b0, 8'(pick(0, 255)), 1'(chance(50)));
        expect_forward(pair_ctx[n], pair_way[n] == 4 ? "full table, stash pair" : "full table, way pair");
      end

      // REST OF THE STASH
      // Every entry that the full table leaves free gets a pair and a request, so the stored key of
      // each entry is compared once. Entries 46 and 47 are kept for the moves below.
      for (int entry = 0; entry < STASH_DEPTH - 2; entry++)
        if (!stash_used[entry]) begin
          pair = new_pair(7'(entry), 4);
          write_pair(pair, pair_ctx[pair], 1'b1);
          plain_request(pair, 1'(chance(50)));
          expect_forward(pair_ctx[pair], "pair in a stash entry that the full table leaves free");
        end

      // READ BACK
      for (int n = 0; n < 12; n++) begin
        do pair = pick(0, 1023); while (pair_way[pair] == 4);
        read_entry(TABLE_WAY, 4'(pair_way[pair]), 8'(pair_index[pair]));
        expect_record({1'b0, 63'(way_entry(pair_rid[pair], pair_sid[pair], pair_ctx[pair], 1'b1))}, '1,
                      "read back a way pair");
      end
      for (pair = 0; pair < 1024; pair++)
        if (pair_way[pair] == 4) begin
          read_entry(TABLE_STASH, 4'd0, 8'(pair_index[pair]));
          expect_record({1'b0, 63'(way_entry(pair_rid[pair], pair_sid[pair], pair_ctx[pair], 1'b1))}, '1,
                        "read back a stash pair");
        end

      // MISSES
      repeat (16) begin
        miss_request();
        expect_reason(REASON_MISS, "key in no way and not in the stash");
      end

      // REWRITE FROM CONTEXT 5 TO 2, THEN A REQUEST AT ONCE
      for (way_pair = 0; pair_way[way_pair] == 4; way_pair++) ;
      for (stash_pair = 0; pair_way[stash_pair] != 4; stash_pair++) ;
      for (int k = 0; k < 2; k++) begin
        pair = k == 0 ? way_pair : stash_pair;
        write_pair(pair, 7'd5, 1'b1);
        plain_request(pair, 1'b0);
        expect_forward(5, "rewritten to context 5");
        write_pair(pair, 7'd2, 1'b1);
        plain_request(pair, 1'b0);
        expect_forward(2, "rewritten from 5 to 2, request in the next cycle");
        plain_request(pair, 1'b1);
        expect_forward(2, "rewritten from 5 to 2");
        if (pair_way[pair] < 4)
          read_entry(TABLE_WAY, 4'(pair_way[pair]), 8'(pair_index[pair]));
        else
          read_entry(TABLE_STASH, 4'd0, 8'(pair_index[pair]));
        expect_record({1'b0, 63'(way_entry(pair_rid[pair], pair_sid[pair], 7'd2, 1'b1))}, '1,
                      "rewritten entry reads back context 2");
        write_pair(pair, pair_ctx[pair], 1'b1);
        plain_request(pair, 1'b0);
        expect_forward(pair_ctx[pair], "restored");
      end

      // MOVE A PAIR FROM WAY 0 TO WAY 1 UNDER TRAFFIC
      for (moved = 0; pair_way[moved] != 0; moved++) ;
      key = pair_key(pair_rid[moved], pair_sid[moved]);
      other_index = hash_way(1, key);
      for (other = 0; other < 1024 && !(pair_way[other] == 1 && pair_index[other] == other_index); other++) ;
      if (other == 1024)
        model.problem("way 1 place of the moved pair is free in a full table");
      for (int step = 0; step < 4; step++) begin
        case (step)
          1: write_entry(TABLE_STASH, 4'd0, 8'd47, way_entry(pair_rid[other], pair_sid[other], pair_ctx[other], 1'b1));
          2: write_entry(TABLE_WAY, 4'd1, 8'(other_index), way_entry(pair_rid[moved], pair_sid[moved], pair_ctx[moved], 1'b1));
          3: write_entry(TABLE_WAY, 4'd0, 8'(pair_index[moved]), 64'd0);
          default: ;
        endcase
        repeat (3) begin
          plain_request(moved, 1'(chance(50)));
          expect_forward(pair_ctx[moved], "pair moved between ways under traffic");
          plain_request(other, 1'(chance(50)));
          expect_forward(pair_ctx[other], "pair moved to the stash under traffic");
        end
      end
      pair_way[other] = 4;
      pair_index[other] = 47;
      way_used[0][pair_index[moved]] = 1'b0;
      pair_way[moved] = 1;
      pair_index[moved] = other_index;

      // AGREEING AND DISAGREEING DOUBLE HITS
      write_entry(TABLE_STASH, 4'd0, 8'd46, way_entry(pair_rid[moved], pair_sid[moved], pair_ctx[moved] ^ 7'd1, 1'b1));
      plain_request(moved, 1'b0);
      expect_reason(REASON_DISAGREE, "way and stash give different contexts");
      plain_request(moved, 1'b1);
      expect_reason(REASON_DISAGREE, "way and stash give different contexts");
      write_entry(TABLE_STASH, 4'd0, 8'd46, way_entry(pair_rid[moved], pair_sid[moved], pair_ctx[moved], 1'b1));
      plain_request(moved, 1'b0);
      expect_forward(pair_ctx[moved], "way and stash agree");
      write_entry(TABLE_STASH, 4'd0, 8'd46, way_entry(pair_rid[moved], pair_sid[moved], pair_ctx[moved] ^ 7'd3, 1'b0));
      plain_request(moved, 1'b0);
      expect_forward(pair_ctx[moved], "invalid stash copy ignored");

      // ENTRIES THAT DO NOT EXIST
      read_entry(TABLE_STASH, 4'd0, 8'd48);
      expect_record(command_record(OP_READ, 1'b0, 2'b00, 7'd0), '1, "stash index 48 refused");
      read_entry(TABLE_WAY, 4'd4, 8'd0);
      expect_record(command_record(OP_READ, 1'b0, 2'b00, 7'd0), '1, "way 4 refused");
      read_entry(4'd7, 4'd0, 8'd0);
      expect_record(command_record(OP_READ, 1'b0, 2'b00, 7'd0), '1, "table 7 refused");
      write_entry(TABLE_WAY, 4'd5, 8'd3, 64'd1);
      write_entry(TABLE_STASH, 4'd0, 8'd200, 64'd1);
      write_entry(TABLE_DRAIN, 4'd0, 8'd3, 64'd1);
      expect_global(GLOBAL_REFUSED, 3, "refused writes counted");
      settle();
    endtask

    // Requesters 0x0000 to 0x03FF on stream 0, a range that linear hashes left largely to the stash
    task test_consecutive_pairs();
      start_run(1'b0);
      clear_tables();
      for (int i = 0; i < INTERFACES; i++)
        write_context(i, 8'(i), 1'b0, 1'b1);
      load_table("tests/cases/lookup_consecutive_table.hex");
      foreach (pair_rid[n])
        if (pair_rid[n] != 16'(n) || pair_sid[n] != 20'd0)
          model.problem($sformatf("line %0d of the consecutive-ID case is not requester %0h on stream 0", n, n));
      set_port(1'b1);
      fabric_retires = 1'b1;

      for (int n = 0; n < 1024; n++) begin
        request(n, random_page(), 1'(chance(25)), 1'(chance(50)), 1'b0, 8'(pick(0, 255)), 1'(chance(50)));
        expect_forward(pair_ctx[n], pair_way[n] == 4 ? "consecutive IDs, stash pair" : "consecutive IDs, way pair");
      end
      settle();
    endtask

    // Requesters 0x4967 and 0x4968 on streams 0xB5F03 to 0xB6102, a range that needed 57 stash
    // entries when each index bit had a single product term
    task test_range_pairs();
      logic [15:0] rid;
      logic [19:0] sid;

      start_run(1'b0);
      clear_tables();
      for (int i = 0; i < INTERFACES; i++)
        write_context(i, 8'(i), 1'b0, 1'b1);
      load_table("tests/cases/lookup_range_table.hex");
      foreach (pair_rid[n]) begin
        rid = 16'h4967 + 16'(n / 512);
        sid = 20'hB5F03 + 20'(n % 512);
        if (pair_rid[n] != rid || pair_sid[n] != sid)
          model.problem($sformatf("line %0d of the range case is requester %0h on stream %0h, not %0h on %0h",
                                  n, pair_rid[n], pair_sid[n], rid, sid));
      end
      set_port(1'b1);
      fabric_retires = 1'b1;

      for (int n = 0; n < 1024; n++) begin
        request(n, random_page(), 1'(chance(25)), 1'(chance(50)), 1'b0, 8'(pick(0, 255)), 1'(chance(50)));
        expect_forward(pair_ctx[n], pair_way[n] == 4 ? "ID range, stash pair" : "ID range, way pair");
      end
      settle();
    endtask

    // One request with its expected outcome, 0 for forwarded
    task judged(int pair, logic [39:0] page, bit write, bit translated, logic [7:0] enc,
                bit trusted, int reason, string note);
      request(pair, page, 1'(chance(50)), write, translated, enc, trusted);
      if (reason == 0)
        expect_forward(pair_ctx[pair], note);
      else
        expect_reason(reason, note);
    endtask

    task test_rules();
      int pa;
      int pb;
      int pc;
      int pd;

      start_run(1'b0);
      clear_tables();

      // CONTEXTS AND STREAMS
      write_context(10, 8'h21, 1'b1, 1'b1);
      write_context(11, 8'h22, 1'b0, 1'b0);
      write_context(12, 8'h26, 1'b0, 1'b1);
      write_stream(8'h21, 2'd1, 10);
      write_stream(8'h22, 2'd1, 11);
      write_stream(8'h23, 2'd0, 10);
      write_stream(8'h24, 2'd2, 10);
      write_stream(8'h25, 2'd3, 10);
      write_stream(8'h26, 2'd1, 12);
      write_stream(8'h27, 2'd1, 11);
      pa = new_pair(10, 0);
      write_pair(pa, 10, 1'b1);
      pb = new_pair(11, 1);
      write_pair(pb, 11, 1'b1);
      pc = new_pair(12, 4);
      write_pair(pc, 12, 1'b1);
      pd = new_pair(10, 2);
      write_pair(pd, 10, 1'b1);

      // RANGES
      write_range(0, 10, 40'h12_3456_7000, 20'd16, 1'b1, 1'b1, 1'b0);
      write_range(3, 10, 40'hFF_FFFF_FFF0, 20'd16, 1'b1, 1'b1, 1'b1);
      write_range(7, 10, 40'h00_0000_5000, 20'd0, 1'b1, 1'b1, 1'b1);
      write_range(9, 10, 40'h00_0100_0000, 20'hFFFFF, 1'b1, 1'b0, 1'b1);
      write_range(12, 10, 40'h00_0200_0000, 20'd8, 1'b0, 1'b0, 1'b0);
      write_range(15, 10, 40'h12_3456_7008, 20'd4, 1'b1, 1'b0, 1'b0);
      write_range(5, 12, 40'hFF_FFFF_FF00, 20'h200, 1'b1, 1'b0, 1'b0);
      write_range(1, 12, 40'h12_3456_7000, 20'd16, 1'b1, 1'b0, 1'b0);
      set_port(1'b1);
      fabric_retires = 1'b1;

      // UNLOCKED
      judged(pa, 40'h12_3456_7000, 1'b0, 1'b0, 8'h00, 1'b0, 0, "unlocked ignores ranges");
      judged(pa, 40'hFF_FFFF_FFF5, 1'b1, 1'b0, 8'h00, 1'b0, 0, "unlocked ignores ranges");
      judged(pa, 40'h00_0000_1000, 1'b0, 1'b1, 8'h21, 1'b1, REASON_TRANSLATION, "translated needs run");
      judged(pb, 40'h00_0000_1000, 1'b0, 1'b0, 8'h22, 1'b1, REASON_DISABLED, "disabled context");
      judged(pb, 40'h00_0000_1000, 1'b0, 1'b1, 8'h22, 1'b1, REASON_DISABLED, "disabled comes before translation");
      judged(pc, 40'h12_3456_7000, 1'b0, 1'b0, 8'h00, 1'b0, 0, "stash pair");
      miss_request();
      expect_reason(REASON_MISS, "miss");

      // PORT CLOSED
      set_port(1'b0);
      judged(pa, 40'h00_0000_1000, 1'b0, 1'b0, 8'h21, 1'b1, REASON_PORT_CLOSED, "port closed");
      judged(pb, 40'h00_0000_1000, 1'b0, 1'b0, 8'h21, 1'b1, REASON_PORT_CLOSED, "port closed before disabled");
      miss_request();
      expect_reason(REASON_PORT_CLOSED, "port closed before miss");
      read_entry(TABLE_GLOBAL, 4'd0, 8'd0);
      expect_record(64'd0, '1, "port register closed");
      set_port(1'b1);
      judged(pa, 40'h00_0000_1000, 1'b0, 1'b0, 8'h21, 1'b1, 0, "port opened by the packet before");
      read_entry(TABLE_GLOBAL, 4'd0, 8'd0);
      expect_record(64'd1, '1, "port register open");

      // LOCKED
      move_to(10, LOCKED);
      move_to(12, LOCKED);
      read_entry(TABLE_CONTEXT, 4'd0, 8'd10);
      expect_record({1'b0, 63'(context_entry(8'h21, 1'b1, 1'b1) | 64'(LOCKED))}, '1, "context read shows locked");
      judged(pa, 40'h12_3456_7000, 1'b0, 1'b0, 8'h21, 1'b1, 0, "range base, read allowed");
      judged(pa, 40'h12_3456_700F, 1'b0, 1'b0, 8'h21, 1'b1, 0, "base+count-1, read allowed");
      judged(pa, 40'h12_3456_700F, 1'b0, 1'b0, 8'h21, 1'b0, REASON_RANGE, "base+count-1 untrusted");
      judged(pa, 40'h12_3456_7010, 1'b0, 1'b0, 8'h00, 1'b0, 0, "base+count not covered");
      judged(pa, 40'h12_3456_6FFF, 1'b1, 1'b0, 8'h00, 1'b0, 0, "base-1 not covered");
      judged(pa, 40'h12_3456_7000, 1'b0, 1'b0, 8'h21, 1'b0, REASON_RANGE, "untrusted in range");
      judged(pa, 40'h12_3456_7000, 1'b0, 1'b0, 8'h22, 1'b1, REASON_RANGE, "other stream in range");
      judged(pa, 40'h12_3456_7000, 1'b1, 1'b0, 8'h21, 1'b1, REASON_RANGE, "write not allowed");
      judged(pa, 40'h12_3456_7009, 1'b0, 1'b0, 8'h21, 1'b1, REASON_RANGE, "second slot denies");
      judged(pa, 40'h12_3456_700C, 1'b0, 1'b0, 8'h21, 1'b1, 0, "past the second slot");
      judged(pa, 40'h00_0000_5000, 1'b1, 1'b0, 8'h00, 1'b0, 0, "zero count covers nothing");
      judged(pa, 40'h00_010F_FFFE, 1'b1, 1'b0, 8'h21, 1'b1, 0, "largest count, write allowed");
      judged(pa, 40'h00_010F_FFFE, 1'b0, 1'b0, 8'h21, 1'b1, REASON_RANGE, "largest count, read denied");
      judged(pa, 40'h00_010F_FFFF, 1'b0, 1'b0, 8'h00, 1'b0, 0, "base+count of the largest count");
      judged(pa, 40'h00_0110_0000, 1'b0, 1'b0, 8'h00, 1'b0, 0, "difference beyond 20 bits");
      judged(pa, 40'h00_0200_0000, 1'b0, 1'b0, 8'h00, 1'b0, 0, "slot not valid");
      judged(pa, 40'hFF_FFFF_FFF5, 1'b0, 1'b0, 8'h00, 1'b0, REASON_RANGE, "range ending at 2^40");
      judged(pa, 40'hFF_FFFF_FFFF, 1'b1, 1'b0, 8'h00, 1'b0, REASON_RANGE, "last page");
      judged(pa, 40'hFF_FFFF_FFFF, 1'b1, 1'b0, 8'h21, 1'b1, 0, "last page, trusted write");
      judged(pa, 40'hFF_FFFF_FFEF, 1'b0, 1'b0, 8'h00, 1'b0, 0, "page below the range");
      judged(pd, 40'hFF_FFFF_FFF8, 1'b0, 1'b0, 8'h00, 1'b0, REASON_RANGE, "second pair of the context");
      judged(pc, 40'h00_0000_0000, 1'b0, 1'b0, 8'h00, 1'b0, 0, "range past 2^40 does not wrap to page 0");
      judged(pc, 40'h00_0000_00FF, 1'b0, 1'b0, 8'h00, 1'b0, 0, "range past 2^40 does not wrap");
      judged(pc, 40'hFF_FFFF_FFFF, 1'b0, 1'b0, 8'h26, 1'b1, REASON_RANGE, "range past 2^40 covers the last page");
      judged(pc, 40'hFF_FFFF_FF00, 1'b0, 1'b0, 8'h26, 1'b1, REASON_RANGE, "range past 2^40, base");
      judged(pc, 40'hFF_FFFF_FEFF, 1'b0, 1'b0, 8'h00, 1'b0, 0, "below the range past 2^40");
      judged(pc, 40'h12_3456_7000, 1'b0, 1'b0, 8'h26, 1'b1, REASON_RANGE, "own slot of context 12");
      judged(pa, 40'h12_3456_7004, 1'b0, 1'b0, 8'h21, 1'b1, 0, "slot entry of another interface ignored");
      judged(pa, 40'h00_0000_1000, 1'b0, 1'b1, 8'h21, 1'b1, REASON_TRANSLATION, "translated in locked");
      judged(pa, 40'h00_0000_1000, 1'b0, 1'b0, 8'h00, 1'b0, 0, "outside every range, untrusted");
      write_range(0, 10, 40'h12_3456_7000, 20'd16, 1'b1, 1'b0, 1'b0);
      judged(pa, 40'h12_3456_7001, 1'b0, 1'b0, 8'h21, 1'b1, REASON_RANGE, "range rewritten one cycle before");
      write_range(0, 10, 40'h12_3456_7000, 20'd16, 1'b1, 1'b1, 1'b0);
      judged(pa, 40'h12_3456_7001, 1'b0, 1'b0, 8'h21, 1'b1, 0, "range restored one cycle before");

      // RUN
      move_to(10, RUN);
      judged(pa, 40'h00_0000_1000, 1'b0, 1'b1, 8'h21, 1'b1, 0, "translated on the bound keyed stream");
      judged(pa, 40'h00_0000_1000, 1'b1, 1'b1, 8'h21, 1'b0, 0, "translated, untrusted, outside ranges");
      judged(pa, 40'h12_3456_7000, 1'b0, 1'b1, 8'h21, 1'b1, 0, "translated in a readable range");
      judged(pa, 40'h12_3456_7000, 1'b0, 1'b1, 8'h21, 1'b0, REASON_RANGE, "translation passes, range fails");
      judged(pa, 40'h00_0000_1000, 1'b0, 1'b1, 8'h22, 1'b1, REASON_TRANSLATION, "translated on another stream");
      write_context(10, 8'h23, 1'b1, 1'b1);
      judged(pa, 40'h00_0000_1000, 1'b0, 1'b1, 8'h23, 1'b1, REASON_TRANSLATION, "stream key state empty");
      write_context(10, 8'h24, 1'b1, 1'b1);
      judged(pa, 40'h00_0000_1000, 1'b0, 1'b1, 8'h24, 1'b1, REASON_TRANSLATION, "stream key state 2");
      write_context(10, 8'h25, 1'b1, 1'b1);
      judged(pa, 40'h00_0000_1000, 1'b0, 1'b1, 8'h25, 1'b1, REASON_TRANSLATION, "stream key state 3");
      write_context(10, 8'h27, 1'b1, 1'b1);
      judged(pa, 40'h00_0000_1000, 1'b0, 1'b1, 8'h27, 1'b1, REASON_TRANSLATION, "stream of another owner");
      judged(pa, 40'h12_3456_7000, 1'b0, 1'b0, 8'h21, 1'b1, REASON_RANGE, "bound stream moved away");
      write_context(10, 8'h21, 1'b0, 1'b1);
      judged(pa, 40'h00_0000_1000, 1'b0, 1'b1, 8'h21, 1'b1, REASON_TRANSLATION, "translation disabled");
      write_context(10, 8'h21, 1'b1, 1'b1);
      judged(pa, 40'h00_0000_1000, 1'b0, 1'b1, 8'h21, 1'b1, 0, "translation enabled again");
      write_stream(8'h21, 2'd1, 11);
      judged(pa, 40'h00_0000_1000, 1'b0, 1'b1, 8'h21, 1'b1, REASON_TRANSLATION, "owner changed");
      write_stream(8'h21, 2'd1, 10);
      judged(pa, 40'h00_0000_1000, 1'b0, 1'b1, 8'h21, 1'b1, 0, "owner restored");
      judged(pa, 40'h12_3456_7000, 1'b1, 1'b0, 8'h21, 1'b1, REASON_RANGE, "run applies ranges");
      judged(pa, 40'h00_0000_5000, 1'b0, 1'b1, 8'h21, 1'b0, 0, "run, zero count range");
      write_context(10, 8'h21, 1'b1, 1'b0);
      judged(pa, 40'h00_0000_1000, 1'b0, 1'b0, 8'h21, 1'b1, REASON_DISABLED, "disabled in run");
      judged(pa, 40'h00_0000_1000, 1'b0, 1'b1, 8'h22, 1'b1, REASON_DISABLED, "disabled before translation in run");

      // STATE FIELD OF THE CONTEXT ENTRY
      write_entry(TABLE_CONTEXT, 4'd0, 8'd10, context_entry(8'h21, 1'b1, 1'b1) | 64'hFFFF_F000_0000_F003);
      read_entry(TABLE_CONTEXT, 4'd0, 8'd10);
      expect_record({1'b0, 63'(context_entry(8'h21, 1'b1, 1'b1) | 64'(RUN))}, '1, "state field write ignored");
      judged(pa, 40'h00_0000_1000, 1'b0, 1'b1, 8'h21, 1'b1, 0, "still in run after a state field write");
      idle(45);
      read_entry(TABLE_DRAIN, 4'd0, 8'd10);
      expect_record(drain_value(RUN, 1'b0, 1'b0, 1'b1, 1'b0, 2'b00, 0), 64'hFFFF_FFFF_FFFF_FF3F, "drain register in run");
      write_entry(TABLE_RANGE, 4'd6, 8'd10, range_entry(40'h33_0000_0000, 20'd3, 1'b0, 1'b1, 1'b0, 1'b1));
      read_entry(TABLE_RANGE, 4'd6, 8'd10);
      expect_record({1'b0, 63'(range_entry(40'h33_0000_0000, 20'd3, 1'b0, 1'b1, 1'b0, 1'b0))}, '1,
                    "spare bit not returned");
      write_entry(TABLE_STREAM, 4'd0, 8'h30, 64'hFFFF_FFFF_FFFF_FFFF);
      read_entry(TABLE_STREAM, 4'd0, 8'h30);
      expect_record(64'h1FF, '1, "stream entry keeps only its fields");
      read_entry(TABLE_STREAM, 4'd0, 8'h21);
      expect_record({1'b0, 63'(stream_entry(2'd1, 7'd10))}, '1, "stream entry read");

      // ERROR
      transition(12, ERROR);
      expect_accepted(1'b1, "locked to error");
      idle(1);
      judged(pc, 40'h00_0000_1000, 1'b0, 1'b0, 8'h26, 1'b1, REASON_ERROR, "error state");
      judged(pc, 40'h00_0000_1000, 1'b0, 1'b1, 8'h26, 1'b1, REASON_ERROR, "error comes before translation");
      judged(pc, 40'h12_3456_7000, 1'b0, 1'b0, 8'h26, 1'b0, REASON_ERROR, "error comes before range");
      judged(pb, 40'h00_0000_1000, 1'b0, 1'b0, 8'h22, 1'b1, REASON_DISABLED, "disabled in unlocked");
      settle();
      read_entry(TABLE_DRAIN, 4'd0, 8'd12);
      expect_record(drain_value(ERROR, 1'b0, 1'b0, 1'b1, 1'b0, 2'b00, 0), 64'hFFFF_FFFF_FFFF_FF3F, "drain register in error");
      settle();
    endtask

    task test_drain();
      int pair [INTERFACES];
      int first;
      int start;
      int arrival;
      int retired;
      int unlocked;
      int locked;
      int error_record;
      int error_response;
      int stale;
      int replaced;
      int cancelled;

      start_run(1'b1);
      clear_tables();
      for (int i = 20; i < 32; i++) begin
        write_context(i, 8'(8'h40 + i), 1'b0, 1'b1);
        pair[i] = new_pair(7'(i), -1);
        write_pair(pair[i], 7'(i), 1'b1);
      end
      write_range(2, 21, 40'h00_0077_7000, 20'd4, 1'b1, 1'b0, 1'b0);
      set_port(1'b1);
      fabric_retires = 1'b0;
      idle(4);

      // PURGE WINDOW AROUND A TRANSITION
      first = cycle;
      repeat (12)
        request(pair[20], 40'h1000, 1'b1, 1'b0, 1'b0, 8'h00, 1'b0);
      transition(20, LOCKED);
      start = last_sent;
      expect_accepted(1'b1, "unlocked to locked");
      repeat (6)
        request(pair[20], 40'h1000, 1'b1, 1'b0, 1'b0, 8'h00, 1'b0);
      for (arrival = first; arrival <= start + 6; arrival++)
        if (arrival <= start - 6)
          expect_at(arrival, EXPECT_FORWARD, 20, "passed egress before the transition");
        else if (arrival <= start - 4)
          expect_at(arrival, EXPECT_REASON, REASON_PURGED, "passed the decision, purged at egress");
        else if (arrival != start)
          expect_at(arrival, EXPECT_REASON, REASON_BLOCKED, "blocked at the decision");
      idle(6);
      expect_drain(20, UNLOCKED, 1'b1, 1'b1, 1'b0, 1'b0, LOCKED, 7, "draining with 7 outstanding");
      idle(20);
      expect_drain(20, UNLOCKED, 1'b1, 1'b1, 1'b0, 1'b0, LOCKED, 7, "still draining");
      repeat (7)
        retire_now(20);
      idle(2);
      wait_transition(20);
      expect_drain(20, LOCKED, 1'b0, 1'b0, 1'b1, 1'b0, LOCKED, 0, "locked after the last retire");
      read_entry(TABLE_CONTEXT, 4'd0, 8'd20);
      expect_record({1'b0, 63'(context_entry(8'h54, 1'b0, 1'b1) | 64'(LOCKED))}, '1, "context read shows locked");

      // ZERO COUNT WITH AN OLDER REQUEST IN FLIGHT
      request(pair[21], 40'h1000, 1'b0, 1'b0, 1'b0, 8'h00, 1'b0);
      arrival = last_sent;
      repeat (3)
        request(pair[22], 40'h1000, 1'b0, 1'b0, 1'b0, 8'h00, 1'b0);
      transition(21, LOCKED);
      start = last_sent;
      expect_at(arrival, EXPECT_REASON, REASON_PURGED, "older request with a zero count purged");
      judged(pair[21], 40'h1000, 1'b0, 1'b0, 8'h00, 1'b0, REASON_BLOCKED, "decided while blocked");
      judged(pair[21], 40'h1000, 1'b0, 1'b0, 8'h00, 1'b0, REASON_BLOCKED, "decided in the completion cycle");
      judged(pair[21], 40'h77_7001, 1'b0, 1'b0, 8'h00, 1'b0, REASON_RANGE, "decided on the new state");
      judged(pair[21], 40'h1000, 1'b0, 1'b0, 8'h00, 1'b0, 0, "passes in the new state");
      if (last_sent != start + 4)
        fail("zero-count case lost its timing");
      wait_transition(21);

      // LOST RETIRE, ERROR, COUNT WRITE, UNLOCKED
      request(pair[22], 40'h1000, 1'b1, 1'b0, 1'b0, 8'h00, 1'b0);
      expect_forward(22, "request whose retire is lost");
      idle(10);
      transition(22, LOCKED);
      expect_accepted(1'b1, "drain that never ends");
      idle(20);
      expect_drain(22, UNLOCKED, 1'b1, 1'b1, 1'b0, 1'b0, LOCKED, 1, "drain waits for a lost retire");
      transition(22, RUN);
      expect_accepted(1'b0, "refused while a transition is pending");
      transition(22, UNLOCKED);
      expect_accepted(1'b0, "refused while a transition is pending");
      judged(pair[22], 40'h1000, 1'b0, 1'b0, 8'h00, 1'b0, REASON_BLOCKED, "blocked while draining");
      idle(8);
      transition(22, ERROR);
      expect_accepted(1'b1, "error replaces the pending drain");
      idle(12);
      judged(pair[22], 40'h1000, 1'b0, 1'b0, 8'h00, 1'b0, REASON_ERROR, "error state");
      expect_drain(22, ERROR, 1'b0, 1'b0, 1'b1, 1'b0, UNLOCKED, 1, "error keeps the count");
      transition(22, ERROR);
      expect_accepted(1'b0, "error to error refused");
      count_write(22, 0);
      idle(10);
      expect_drain(22, ERROR, 1'b0, 1'b0, 1'b1, 1'b0, UNLOCKED, 0, "count written in error");
      move_to(22, UNLOCKED);
      request(pair[22], 40'h1000, 1'b1, 1'b0, 1'b0, 8'h00, 1'b0);
      expect_forward(22, "unlocked again");
      idle(10);
      retire_now(22);
      count_write(22, 5);
      idle(10);
      expect_drain(22, UNLOCKED, 1'b0, 1'b0, 1'b1, 1'b0, UNLOCKED, 0, "count write refused outside error");

      // COUNT WRITE AND RETIRE IN ONE CYCLE
      move_to(23, ERROR);
      count_write(23, 5);
      idle(10);
      count_write(23, 2);
      start = last_sent;
      wait_until(start + 7);
      retire_now(23);
      idle(4);
      expect_drain(23, ERROR, 1'b0, 1'b0, 1'b1, 1'b0, UNLOCKED, 2, "count write wins over a retire");
      retire_now(23);
      retire_now(23);
      idle(3);
      retire_now(23);
      idle(3);
      expect_drain(23, ERROR, 1'b0, 1'b0, 1'b1, 1'b0, UNLOCKED, 0, "retires lower a written count");

      // COUNT WRITE AND RETIRE ON A ZERO COUNT IN ONE CYCLE
      // The case runs once with a free queue, where a retire record would be seen, and once
      // with 10 rejection records queued, where it would be lost and counted.
      forget_watches();
      stale = watch(rejection_record(REASON_RETIRE_ZERO, 0, 20'd0, 16'd0, 7'd23), 64'hFF00_FFFF_FFFF_FFFF);
      expect_global(GLOBAL_RETIRE_ERRORS, 1, "retire errors before the count writes");
      expect_global(GLOBAL_LOST_RECORDS, 0, "lost records before the count writes");
      count_write(23, 4);
      start = last_sent;
      wait_until(start + 7);
      retire_now(23);
      idle(4);
      expect_drain(23, ERROR, 1'b0, 1'b0, 1'b1, 1'b0, ERROR, 4, "count write over a retire on a zero count");
      count_write(23, 0);
      idle(10);
      ready_mode = READY_LOW;
      repeat (REJECT_LIMIT)
        miss_request();
      count_write(23, 3);
      start = last_sent;
      wait_until(start + 7);
      retire_now(23);
      idle(4);
      read_drain_exact(23, ERROR, 1'b0, 1'b0, 1'b1, 1'b0, ERROR, 3, "count write over a retire, queue full");
      settle();
      miss_request();
      expect_record(rejection_record(REASON_MISS, 0, 20'd0, 16'd0, 7'd0), 64'hFFFF_0000_0000_0000,
                    "no loss from a retire under a count write");
      settle();
      expect_seen(stale, -1, "no record for a retire under a count write");
      expect_global(GLOBAL_RETIRE_ERRORS, 1, "no retire error for a retire under a count write");
      expect_global(GLOBAL_LOST_RECORDS, 0, "no lost record for a retire under a count write");

      // ZERO COUNT AND STALE RETIRES
      retire_now(25);
      request(pair[25], 40'h1000, 1'b1, 1'b0, 1'b0, 8'h00, 1'b0);
      start = last_sent;
      expect_forward(25, "egress in the cycle of a stale retire");
      wait_until(start + 7);
      retire_now(25);
      idle(4);
      expect_drain(25, UNLOCKED, 1'b0, 1'b0, 1'b0, 1'b0, UNLOCKED, 1, "retire on a zero count ignored beside the increment");
      retire_now(25);
      idle(3);
      expect_drain(25, UNLOCKED, 1'b0, 1'b0, 1'b0, 1'b0, UNLOCKED, 0, "count back to zero");
      expect_global(GLOBAL_RETIRE_ERRORS, 3, "retires on a zero count");

      // COUNT LIMIT
      repeat (COUNT_LIMIT)
        request(pair[24], 40'h2000, 1'b1, 1'(chance(50)), 1'b0, 8'(pick(0, 255)), 1'(chance(50)));
      idle(9);
      expect_drain(24, UNLOCKED, 1'b0, 1'b0, 1'b0, 1'b0, UNLOCKED, COUNT_LIMIT, "count at its limit");
      request(pair[24], 40'h2000, 1'b1, 1'b0, 1'b0, 8'h00, 1'b0);
      expect_reason(REASON_OVERFLOW, "non-posted request at a count of 1023");
      request(pair[24], 40'h2000, 1'b0, 1'b0, 1'b0, 8'h00, 1'b0);
      expect_forward(24, "posted request at a count of 1023");
      idle(8);
      retire_now(24);
      idle(2);
      request(pair[24], 40'h2000, 1'b1, 1'b0, 1'b0, 8'h00, 1'b0);
      expect_forward(24, "one below the limit");
      idle(9);
      request(pair[24], 40'h2000, 1'b1, 1'b0, 1'b0, 8'h00, 1'b0);
      start = last_sent;
      expect_reason(REASON_OVERFLOW, "limit seen at egress with a retire in the same cycle");
      wait_until(start + 7);
      retire_now(24);
      idle(2);
      request(pair[24], 40'h2000, 1'b1, 1'b0, 1'b0, 8'h00, 1'b0);
      expect_forward(24, "retire applied beside the dropped request");
      idle(9);
      request(pair[24], 40'h2000, 1'b1, 1'b0, 1'b0, 8'h00, 1'b0);
      expect_reason(REASON_OVERFLOW, "limit again");
      move_to(24, ERROR);
      count_write(24, 0);
      idle(9);
      move_to(24, UNLOCKED);

      // TWO COMPLETIONS WHILE THE GRANT IS CLEAR
      settle();
      hold_grant(36);
      transition(26, LOCKED);
      expect_accepted(1'b1, "first of two transitions");
      transition(27, LOCKED);
      expect_accepted(1'b1, "second of two transitions");
      idle(14);
      expect_drain(26, LOCKED, 1'b0, 1'b0, 1'b1, 1'b1, UNLOCKED, 0, "completed, record waits");
      expect_drain(27, LOCKED, 1'b0, 1'b0, 1'b1, 1'b1, UNLOCKED, 0, "completed, record waits");
      transition(26, RUN);
      expect_accepted(1'b0, "refused while its record waits");
      transition(27, ERROR);
      expect_accepted(1'b1, "error replaces a waiting record");
      idle(12);
      expect_drain(27, ERROR, 1'b0, 1'b0, 1'b1, 1'b1, UNLOCKED, 0, "error record waits");
      miss_request();
      idle(10);
      ready_mode = READY_HIGH;
      idle(40);
      expect_drain(26, LOCKED, 1'b0, 1'b0, 1'b1, 1'b0, UNLOCKED, 0, "record sent");
      expect_drain(27, ERROR, 1'b0, 1'b0, 1'b1, 1'b0, UNLOCKED, 0, "record sent");
      move_to(26, RUN);
      settle();
      if (completions_seen[26] != 2 || completion_state[26] != RUN)
        fail($sformatf("interface 26 should report locked then run, %0d records", completions_seen[26]));
      if (completions_seen[27] != 1 || completion_state[27] != ERROR)
        fail($sformatf("interface 27 should report error once, %0d records", completions_seen[27]));

      // ERROR AND COMPLETION IN ONE CYCLE
      request(pair[28], 40'h1000, 1'b1, 1'b0, 1'b0, 8'h00, 1'b0);
      idle(10);
      transition(28, LOCKED);
      start = last_sent;
      expect_accepted(1'b1, "drain with one outstanding");
      wait_until(start + 10);
      next_retire = {1'b1, 7'd28};
      transition(28, ERROR);
      expect_accepted(1'b1, "error in the cycle of the completion");
      idle(12);
      expect_drain(28, ERROR, 1'b0, 1'b0, 1'b1, 1'b0, UNLOCKED, 0, "error wins over the completion");
      settle();
      if (completions_seen[28] != 1 || completion_state[28] != ERROR)
        fail($sformatf("interface 28 should report error once, %0d records", completions_seen[28]));

      // ALLOWED TRANSITIONS
      transition(29, UNLOCKED);
      expect_accepted(1'b0, "unlocked to unlocked");
      transition(29, RUN);
      expect_accepted(1'b0, "unlocked to run");
      move_to(29, LOCKED);
      transition(29, LOCKED);
      expect_accepted(1'b0, "locked to locked");
      move_to(29, RUN);
      transition(29, RUN);
      expect_accepted(1'b0, "run to run");
      move_to(29, LOCKED);
      move_to(29, UNLOCKED);
      move_to(29, LOCKED);
      move_to(29, RUN);
      move_to(29, UNLOCKED);
      move_to(29, ERROR);
      transition(29, LOCKED);
      expect_accepted(1'b0, "error to locked");
      transition(29, RUN);
      expect_accepted(1'b0, "error to run");
      transition(29, ERROR);
      expect_accepted(1'b0, "error to error");
      move_to(29, UNLOCKED);
      move_to(29, LOCKED);
      move_to(29, ERROR);
      move_to(29, UNLOCKED);
      move_to(29, LOCKED);
      move_to(29, RUN);
      move_to(29, ERROR);
      move_to(29, UNLOCKED);

      // TWO TRANSITIONS BACK TO BACK
      transition(30, LOCKED);
      expect_accepted(1'b1, "first of two back to back");
      transition(30, RUN);
      expect_accepted(1'b0, "second judged after the first");
      wait_transition(30);
      transition(30, UNLOCKED);
      expect_accepted(1'b1, "drain to unlocked");
      transition(30, ERROR);
      expect_accepted(1'b1, "error right behind a drain");
      idle(12);
      expect_drain(30, ERROR, 1'b0, 1'b0, 1'b1, 1'b0, UNLOCKED, 0, "error cancelled the drain");
      judged(pair[30], 40'h1000, 1'b0, 1'b0, 8'h00, 1'b0, REASON_ERROR, "error after the cancelled drain");
      transition(30, UNLOCKED);
      expect_accepted(1'b1, "error to unlocked, drain");
      transition(30, ERROR);
      expect_accepted(1'b1, "error while an error drain is pending");
      idle(12);
      expect_drain(30, ERROR, 1'b0, 1'b0, 1'b1, 1'b0, UNLOCKED, 0, "error drain cancelled");
      settle();

      // MODEL COUNTEREXAMPLE: COUNT WRITE FROM AN EARLIER ERROR
      // The count write breaks the agent rule on purpose. Cycles are numbered from start, as in
      // the protocol model, and the write at stage 8 zeroes the count with the request outstanding.
      move_to(31, ERROR);
      settle();
      forget_watches();
      start = cycle - 1;
      transition(31, UNLOCKED);
      expect_accepted(1'b1, "unlock from error in cycle 1");
      unlocked = watch(completion_record(UNLOCKED, 7'd31), '1);
      wait_until(start + 4);
      request(pair[31], 40'h1000, 1'b1, 1'b0, 1'b0, 8'h00, 1'b0);
      expect_forward(31, "request decided in cycle 10 under unlocked");
      count_write(31, 0);
      wait_until(start + 7);
      read_drain(31, ERROR, 1'b0, 1'b0, 1'b1, 1'b1, UNLOCKED, 1, "cycle 13, error with the request counted");
      read_drain(31, ERROR, 1'b0, 1'b0, 1'b1, 1'b0, UNLOCKED, 0, "cycle 14, count written to 0 over the request");
      wait_until(start + 10);
      transition(31, ERROR);
      expect_accepted(1'b1, "error in cycle 10");
      idle(12);
      expect_seen(unlocked, start + 12, "unlock completed at the end of cycle 9");

      // Later unlock completes at its first chance and the retire finds a zero count
      idle(LATENCY);
      start = cycle;
      transition(31, UNLOCKED);
      expect_accepted(1'b1, "unlock with the request still in the fabric");
      unlocked = watch(completion_record(UNLOCKED, 7'd31), '1);
      wait_until(start + 2);
      read_drain(31, ERROR, 1'b1, 1'b1, 1'b0, 1'b0, UNLOCKED, 0, "unlock pending at p+8");
      read_drain(31, UNLOCKED, 1'b0, 1'b0, 1'b1, 1'b1, UNLOCKED, 0, "unlock completed at the end of p+8");
      idle(12);
      expect_seen(unlocked, start + 11, "completion record of the early unlock");
      retired = cycle;
      retire_now(31);
      stale = watch(rejection_record(REASON_RETIRE_ZERO, 0, 20'd0, 16'd0, 7'd31), 64'hFF00_FFFF_FFFF_FFFF);
      idle(4);
      expect_seen(stale, retired + 3, "retire of the counted request on a zero count");
      expect_global(GLOBAL_RETIRE_ERRORS, 4, "retire of the counted request reported");

      // MODEL COUNTEREXAMPLE: ERROR RECORD AHEAD OF ITS RESPONSE
      settle();
      forget_watches();
      start = cycle + 3;
      read_drain(32, ERROR, 1'b0, 1'b0, 1'b1, 1'b1, UNLOCKED, 0, "record_pending from p+3");
      read_drain(32, ERROR, 1'b0, 1'b0, 1'b1, 1'b0, UNLOCKED, 0, "completion record chosen in p+3");
      wait_until(start);
      transition(32, ERROR);
      expect_accepted(1'b1, "unlocked to error");
      error_record = watch(completion_record(ERROR, 7'd32), '1);
      error_response = watch(command_record(OP_TRANSITION, 1'b1, ERROR, 7'd32), '1);
      idle(12);
      expect_seen(error_record, start + 5, "error record ahead of its response");
      expect_seen(error_response, start + 10, "response written at the end of p+9");

      // MODEL COUNTEREXAMPLE: CANCELLED DRAIN LEFT IN THE SHIFT REGISTER
      // The unlock must wait for its own p+8, here p+12. The drain register cannot be read at
      // p+10 because the unlock itself takes slot p+4.
      settle();
      forget_watches();
      start = cycle;
      transition(33, LOCKED);
      expect_accepted(1'b1, "drain to locked in p");
      locked = watch(completion_record(LOCKED, 7'd33), '1);
      error_record = watch(completion_record(ERROR, 7'd33), '1);
      unlocked = watch(completion_record(UNLOCKED, 7'd33), '1);
      wait_until(start + 2);
      transition(33, ERROR);
      expect_accepted(1'b1, "error in p+2 cancels the drain");
      read_drain(33, ERROR, 1'b1, 1'b1, 1'b0, 1'b0, UNLOCKED, 0, "unlock pending at p+9");
      transition(33, UNLOCKED);
      expect_accepted(1'b1, "unlock in p+4");
      read_drain(33, ERROR, 1'b1, 1'b1, 1'b0, 1'b0, UNLOCKED, 0, "unlock pending at p+11");
      read_drain(33, ERROR, 1'b1, 1'b1, 1'b0, 1'b0, UNLOCKED, 0, "unlock pending at p+12");
      read_drain(33, UNLOCKED, 1'b0, 1'b0, 1'b1, 1'b1, UNLOCKED, 0, "unlock completed at the end of p+12");
      idle(12);
      expect_seen(error_record, start + 7, "error record written at the end of p+6");
      expect_seen(unlocked, start + 16, "unlock record behind the response of p+5");
      settle();
      expect_seen(locked, -1, "cancelled drain sends no record");

      // DRAIN REGISTER READ AHEAD OF AN ERROR
      // Interface 34 completes its lock while the grant is clear, so its record waits, and 35 is
      // still draining. The errors leave both registers alike and send one error record each,
      // so only the reads at p-4 show that 34 had locked.
      write_context(35, 8'h75, 1'b0, 1'b1);
      pair[35] = new_pair(7'd35, -1);
      write_pair(pair[35], 7'd35, 1'b1);
      request(pair[35], 40'h1000, 1'b1, 1'b0, 1'b0, 8'h00, 1'b0);
      expect_forward(35, "request that holds the lock of 35 open");
      settle();
      forget_watches();
      hold_grant(37);
      transition(34, LOCKED);
      expect_accepted(1'b1, "lock that completes with its record held back");
      replaced = watch(completion_record(LOCKED, 7'd34), '1);
      transition(35, LOCKED);
      expect_accepted(1'b1, "lock that waits for a retire");
      cancelled = watch(completion_record(LOCKED, 7'd35), '1);
      idle(20);

      start = cycle + 4;
      read_drain_exact(34, LOCKED, 1'b0, 1'b0, 1'b1, 1'b1, LOCKED, 0, "read at p-4 shows the lock completed");
      read_drain_exact(34, ERROR, 1'b0, 1'b0, 1'b1, 1'b1, ERROR, 0, "read at p-3 shows the error");
      idle(2);
      transition(34, ERROR);
      expect_accepted(1'b1, "error over a waiting lock record");
      if (last_sent != start)
        fail("read ahead of the error lost its timing");

      start = cycle + 4;
      read_drain_exact(35, UNLOCKED, 1'b1, 1'b1, 1'b0, 1'b0, LOCKED, 1, "read at p-4 shows the lock draining");
      read_drain_exact(35, ERROR, 1'b0, 1'b0, 1'b1, 1'b1, ERROR, 1, "read at p-3 shows the error");
      idle(2);
      transition(35, ERROR);
      expect_accepted(1'b1, "error over a pending lock");
      if (last_sent != start)
        fail("read ahead of the error lost its timing");

      idle(LATENCY);
      read_drain_exact(34, ERROR, 1'b0, 1'b0, 1'b1, 1'b1, ERROR, 0, "no trace of the completed lock");
      read_drain_exact(35, ERROR, 1'b0, 1'b0, 1'b1, 1'b1, ERROR, 1, "no trace of the pending lock");
      idle(LATENCY);
      settle();
      expect_seen(replaced, -1, "replaced lock record never sent");
      expect_seen(cancelled, -1, "cancelled lock sends no record");
      for (int i = 34; i < 36; i++)
        if (completions_seen[i] != 1 || completion_state[i] != ERROR)
          fail($sformatf("interface %0d should report error once, %0d records", i, completions_seen[i]));
    endtask

    // DRAIN SWEEP OVER EVERY INTERFACE

    // Hold back a packet that is answered while 12 responses are out
    task make_room();
      while (responses_outstanding >= 12)
        tick();
    endtask

    // Drain register of an interface with no completion record waiting
    task check_drain(int iface, logic [1:0] state, bit pending, bit done, logic [1:0] target,
                     int count, string note);
      make_room();
      read_entry(TABLE_DRAIN, 4'd0, 8'(iface));
      expect_record(drain_value(state, pending, pending, done, 1'b0, target, count),
                    pending ? 64'hFFFF_FFFF_FFFF_FFFF : 64'hFFFF_FFFF_FFFF_FF3F, note);
    endtask

    // Context entry as the sweep writes it, with the state field
    task check_state_field(int iface, logic [1:0] state, string note);
      make_room();
      read_entry(TABLE_CONTEXT, 4'd0, 8'(iface));
      expect_record({1'b0, 63'(context_entry(8'(iface), 1'b0, 1'b1) | 64'(state))}, '1, note);
    endtask

    // Every field, target included, is zero after a reset
    task check_reset_values(string note);
      for (int i = 0; i < INTERFACES; i++) begin
        make_room();
        read_entry(TABLE_DRAIN, 4'd0, 8'(i));
        expect_record(64'd0, '1, note);
      end
      idle(12);
    endtask

    task wait_all_quiet();
      int limit;
      bit busy;
      idle(3);
      limit = 2000;
      do begin
        busy = 1'b0;
        for (int i = 0; i < INTERFACES; i++)
          if (model.pending[i] || model.record_pending[i])
            busy = 1'b1;
        if (busy)
          tick();
        limit--;
      end while (busy && limit > 0);
      if (busy)
        fail("transitions of the sweep do not complete");
    endtask

    task test_sweep();
      int pair [INTERFACES];
      int held [INTERFACES];
      int order [$];
      int i;

      start_run(1'b0);
      check_reset_values("drain register after the first reset");
      clear_tables();
      for (i = 0; i < INTERFACES; i++) begin
        write_context(i, 8'(i), 1'b0, 1'b1);
        pair[i] = new_pair(7'(i), -1);
        write_pair(pair[i], 7'(i), 1'b1);
        order.push_back(i);
      end
      set_port(1'b1);
      fabric_retires = 1'b0;
      ready_mode = READY_HIGH;
      idle(4);

      // UNLOCKED TO LOCKED, COMPLETED BY THE RETIRES
      order.shuffle();
      foreach (order[n]) begin
        i = order[n];
        held[i] = 1 + i % 3;
        repeat (held[i]) begin
          plain_request(pair[i], 1'b1);
          expect_forward(i, "non-posted request in unlocked");
        end
        plain_request(pair[i], 1'b0);
        expect_forward(i, "posted request in unlocked");
      end
      idle(10);
      order.shuffle();
      foreach (order[n]) begin
        i = order[n];
        make_room();
        transition(i, LOCKED);
        expect_accepted(1'b1, "unlocked to locked with requests outstanding");
        plain_request(pair[i], 1'(chance(50)));
        expect_reason(REASON_BLOCKED, "blocked while the lock drains");
      end
      idle(10);
      foreach (order[n])
        check_drain(order[n], UNLOCKED, 1'b1, 1'b0, LOCKED, held[order[n]], "lock waits for its retires");
      // Let the last read reach stage 6 first, because a retire or transition sent right behind
      // it would change what it reads
      idle(LATENCY);
      order.shuffle();
      foreach (order[n])
        repeat (held[order[n]])
          retire_now(order[n]);
      wait_all_quiet();
      foreach (order[n]) begin
        check_drain(order[n], LOCKED, 1'b0, 1'b1, UNLOCKED, 0, "locked after the last retire");
        check_state_field(order[n], LOCKED, "state field in locked");
      end

      // LOCKED TO RUN WITH ONE REQUEST OUTSTANDING
      order.shuffle();
      foreach (order[n]) begin
        i = order[n];
        plain_request(pair[i], 1'b0);
        expect_forward(i, "posted request in locked");
        plain_request(pair[i], 1'b1);
        expect_forward(i, "non-posted request in locked");
        count_write(i, 5);
      end
      idle(10);
      foreach (order[n])
        check_drain(order[n], LOCKED, 1'b0, 1'b1, UNLOCKED, 1, "count write refused in locked");
      idle(LATENCY);
      order.shuffle();
      foreach (order[n]) begin
        make_room();
        transition(order[n], RUN);
        expect_accepted(1'b1, "locked to run");
      end
      idle(10);
      foreach (order[n])
        check_drain(order[n], LOCKED, 1'b1, 1'b0, RUN, 1, "run waits for its retire");
      idle(LATENCY);
      order.shuffle();
      foreach (order[n])
        retire_now(order[n]);
      wait_all_quiet();
      foreach (order[n]) begin
        check_drain(order[n], RUN, 1'b0, 1'b1, UNLOCKED, 0, "run after the retire");
        check_state_field(order[n], RUN, "state field in run");
      end

      // RUN TO ERROR, HALF OF THEM WITH A DRAIN PENDING
      order.shuffle();
      foreach (order[n]) begin
        i = order[n];
        plain_request(pair[i], 1'b0);
        expect_forward(i, "posted request in run");
        plain_request(pair[i], 1'b1);
        expect_forward(i, "non-posted request in run");
        count_write(i, 6);
      end
      idle(10);
      foreach (order[n])
        if (order[n] % 2 == 1) begin
          make_room();
          transition(order[n], UNLOCKED);
          expect_accepted(1'b1, "run to unlocked with a request outstanding");
        end
      idle(10);
      order.shuffle();
      foreach (order[n]) begin
        i = order[n];
        make_room();
        transition(i, ERROR);
        expect_accepted(1'b1, i % 2 == 1 ? "error cancels a pending drain" : "run to error");
        plain_request(pair[i], 1'(chance(50)));
        expect_reason(REASON_ERROR, "rejected in error");
      end
      idle(10);
      foreach (order[n])
        count_write(order[n], 2 + order[n] % 5);
      wait_all_quiet();
      idle(10);
      foreach (order[n]) begin
        check_drain(order[n], ERROR, 1'b0, 1'b1, UNLOCKED, 2 + order[n] % 5, "count written in error");
        check_state_field(order[n], ERROR, "state field in error");
      end
      idle(LATENCY);
      order.shuffle();
      foreach (order[n])
        retire_now(order[n]);
      idle(3);
      foreach (order[n]) begin
        check_drain(order[n], ERROR, 1'b0, 1'b1, UNLOCKED, 1 + order[n] % 5, "retire lowers a written count");
        count_write(order[n], 0);
      end
      idle(10);

      // ERROR TO UNLOCKED AND A RETIRE ON A ZERO COUNT
      order.shuffle();
      foreach (order[n]) begin
        make_room();
        transition(order[n], UNLOCKED);
        expect_accepted(1'b1, "error to unlocked");
      end
      wait_all_quiet();
      foreach (order[n]) begin
        check_drain(order[n], UNLOCKED, 1'b0, 1'b1, UNLOCKED, 0, "unlocked again");
        check_state_field(order[n], UNLOCKED, "state field in unlocked");
      end
      order.shuffle();
      foreach (order[n])
        retire_now(order[n]);
      foreach (order[n]) begin
        plain_request(pair[order[n]], 1'b1);
        expect_forward(order[n], "non-posted request after a retire on a zero count");
      end
      idle(10);
      foreach (order[n])
        check_drain(order[n], UNLOCKED, 1'b0, 1'b1, UNLOCKED, 1, "retire on a zero count ignored");
      idle(LATENCY);
      foreach (order[n])
        retire_now(order[n]);
      idle(3);
      foreach (order[n])
        check_drain(order[n], UNLOCKED, 1'b0, 1'b1, UNLOCKED, 0, "count back to zero");
      settle();
      expect_global(GLOBAL_RETIRE_ERRORS, INTERFACES, "one retire on a zero count per interface");
      expect_global(GLOBAL_REFUSED, 2 * INTERFACES, "count writes refused outside error");

      // COUNT LIMIT ON EVERY INTERFACE
      repeat (COUNT_LIMIT)
        foreach (order[n])
          plain_request(pair[order[n]], 1'b1);
      idle(10);
      foreach (order[n]) begin
        check_drain(order[n], UNLOCKED, 1'b0, 1'b1, UNLOCKED, COUNT_LIMIT, "count at its limit");
        plain_request(pair[order[n]], 1'b1);
        expect_reason(REASON_OVERFLOW, "non-posted request at the limit");
        plain_request(pair[order[n]], 1'b0);
        expect_forward(order[n], "posted request at the limit");
      end
      idle(10);
      foreach (order[n])
        check_drain(order[n], UNLOCKED, 1'b0, 1'b1, UNLOCKED, COUNT_LIMIT, "dropped request leaves the count");
      idle(LATENCY);
      order.shuffle();
      foreach (order[n]) begin
        make_room();
        transition(order[n], ERROR);
        expect_accepted(1'b1, "error at the limit");
        count_write(order[n], 0);
      end
      wait_all_quiet();
      foreach (order[n]) begin
        make_room();
        transition(order[n], UNLOCKED);
        expect_accepted(1'b1, "unlocked after the limit");
      end
      wait_all_quiet();
      foreach (order[n])
        check_drain(order[n], UNLOCKED, 1'b0, 1'b1, UNLOCKED, 0, "count written back to zero");

      // RESET WITH EVERY KIND OF STATE HELD
      order.shuffle();
      foreach (order[n]) begin
        i = order[n];
        if (i % 4 != 3) begin
          plain_request(pair[i], 1'b1);
          expect_forward(i, "request outstanding at the reset");
        end
      end
      idle(10);
      foreach (order[n]) begin
        i = order[n];
        make_room();
        transition(i, i % 4 == 1 ? ERROR : LOCKED);
        expect_accepted(1'b1, "transition in flight at the reset");
      end
      ready_mode = READY_LOW;
      idle(4);
      reset_unit(0.2, 5, 1'b0);
      ready_mode = READY_HIGH;
      check_reset_values("drain register after a reset in use");
      expect_global(GLOBAL_RETIRE_ERRORS, 0, "retire errors after the reset");
      settle();
    endtask

    // Mixed traffic, with reads only while fewer responses than the limit are out
    task mixed_traffic(int cycles, int pairs [$], int bad_pair, int response_limit);
      int pair;
      int choice;
      repeat (cycles) begin
        choice = pick(0, 99);
        pair = pairs[pick(0, pairs.size() - 1)];
        if (choice < 50)
          plain_request(pair, 1'(chance(50)));
        else if (choice < 62)
          miss_request();
        else if (choice < 70) begin
          request(bad_pair, random_page(), 1'b0, 1'b0, 1'b0, 8'h00, 1'b0);
        end else if (choice < 78)
          write_stream(pick(128, 255), 2'(pick(0, 3)), pick(0, 127));
        else if (choice < 84 && responses_outstanding < response_limit)
          read_entry(TABLE_CONTEXT, 4'd0, 8'(pair_ctx[pair]));
        else if (choice < 86 && responses_outstanding < response_limit)
          read_entry(TABLE_STASH, 4'd0, 8'd60);
        else if (choice < 88)
          retire_now(pick(100, 127));
        else if (choice < 92)
          nop();
        else
          tick();
      end
    endtask

    task test_status();
      int pairs [$];
      int bad_pair;
      int pair;
      int records_before;
      int start_cycle;
      int locked;
      int stage_record;
      int retire_record;
      int error_record;
      int kept_retire;
      int lost_retire;
      int waiting [4];
      int taken;
      int freed;
      int errors;
      int lost;

      start_run(1'b0);
      clear_tables();
      for (int i = 40; i < 44; i++) begin
        write_context(i, 8'(i), 1'b0, 1'b1);
        repeat (4) begin
          pair = new_pair(7'(i), -1);
          pairs.push_back(pair);
          write_pair(pair, 7'(i), 1'b1);
        end
      end
      bad_pair = new_pair(7'd45, -1);
      write_pair(bad_pair, 7'd45, 1'b1);
      set_port(1'b1);
      fabric_retires = 1'b1;
      idle(4);

      // STATUS_READY LOW FOR 200 CYCLES
      ready_mode = READY_LOW;
      records_before = responses_seen;
      mixed_traffic(200, pairs, bad_pair, SHARED_ENTRIES);
      if (responses_outstanding == 0)
        fail("no response waited while status_ready was low");
      if (model.records_lost == 0)
        fail("no rejection record was lost while status_ready was low");
      ready_mode = READY_HIGH;
      idle(QUEUE_DEPTH + 4);
      miss_request();
      settle();
      if (responses_outstanding != 0)
        fail($sformatf("%0d responses never delivered", responses_outstanding));
      if (lost_field_sum != model.records_lost)
        fail($sformatf("lost fields add up to %0d, %0d records were lost", lost_field_sum, model.records_lost));
      expect_global(GLOBAL_LOST_RECORDS, model.records_lost, "lost records counted");

      // MORE THAN 255 LOST
      ready_mode = READY_LOW;
      repeat (300) begin
        miss_request();
      end
      idle(9);
      ready_mode = READY_HIGH;
      idle(REJECT_LIMIT + 2);
      miss_request();
      idle(12);
      if (last_lost_field != 255)
        fail($sformatf("lost field should saturate at 255, seen %0d", last_lost_field));
      settle();
      expect_global(GLOBAL_LOST_RECORDS, model.records_lost, "lost records counted past 255");

      // RANDOM BACK-PRESSURE
      ready_mode = READY_RANDOM;
      ready_percent = 30;
      mixed_traffic(200, pairs, bad_pair, 12);
      ready_percent = 70;
      mixed_traffic(200, pairs, bad_pair, 12);
      settle();

      // RETIRE RECORD AGAINST A COMPLETION RECORD
      // The retire passed over in p+9 is counted with the second place of p+9, after the stage 8
      // record of p+9, so the miss right behind the command still carries no loss.
      idle(40);
      miss_request();
      idle(12);
      forget_watches();
      records_before = model.records_lost;
      transition(41, LOCKED);
      start_cycle = last_sent;
      expect_accepted(1'b1, "lock with a zero count");
      locked = watch(completion_record(LOCKED, 7'd41), '1);
      miss_request();
      expect_record(rejection_record(REASON_MISS, 0, 20'd0, 16'd0, 7'd0), 64'hFFFF_0000_0000_0000,
                    "stage 8 record of p+9 written ahead of the lost retire");
      wait_until(start_cycle + 8);
      retire_now(120);
      idle(4);
      if (model.records_lost != records_before + 1)
        fail("retire record should lose the second place to the completion record");
      expect_seen(locked, start_cycle + 12, "completion record chosen in p+9, behind the miss");
      miss_request();
      expect_record(rejection_record(REASON_MISS, 1, 20'd0, 16'd0, 7'd0), 64'hFFFF_0000_0000_0000,
                    "lost retire record counted in the next record");
      idle(12);

      // STAGE 8 RECORD AND RETIRE RECORD IN ONE CYCLE
      forget_watches();
      stage_record = watch(rejection_record(REASON_MISS, 0, 20'd0, 16'd0, 7'd0), 64'hFFFF_0000_0000_0000);
      retire_record = watch(rejection_record(REASON_RETIRE_ZERO, 0, 20'd0, 16'd0, 7'd121), '1);
      miss_request();
      start_cycle = last_sent;
      wait_until(start_cycle + 7);
      retire_now(121);
      idle(12);
      expect_seen(stage_record, start_cycle + 10, "stage 8 record written at the end of p+9");
      expect_seen(retire_record, start_cycle + 11, "retire record written behind it");
      settle();

      // COMPLETIONS HELD BACK BY THE GRANT
      // Ten rejection records and an error record keep the grant clear, so four completions wait.
      // One record taken in cycle T lets three of them in, chosen in T+2 to T+4, because the grant
      // looks at the count of the cycle before, ahead of its writes. Three more taken let the last
      // one in.
      fabric_retires = 1'b0;
      while (retire_queue.size() > 0)
        tick();
      settle();
      forget_watches();
      records_before = model.records_lost;
      hold_grant(44);
      for (int k = 0; k < 4; k++) begin
        transition(46 + k, LOCKED);
        expect_accepted(1'b1, "lock while the grant is clear");
        waiting[k] = watch(completion_record(LOCKED, 7'(46 + k)), '1);
      end
      idle(40);
      for (int k = 0; k < 4; k++)
        read_drain(46 + k, LOCKED, 1'b0, 1'b0, 1'b1, 1'b1, LOCKED, 0, "completion held back by 11 shared entries");
      taken = cycle + 2;
      read_drain(48, LOCKED, 1'b0, 1'b0, 1'b1, 1'b1, LOCKED, 0, "third completion chosen in T+4");
      read_drain(48, LOCKED, 1'b0, 1'b0, 1'b1, 1'b0, LOCKED, 0, "third completion no longer waiting in T+5");
      ready_mode = READY_HIGH;
      read_drain(49, LOCKED, 1'b0, 1'b0, 1'b1, 1'b1, LOCKED, 0, "fourth completion held back by 13 shared entries");
      ready_mode = READY_LOW;
      if (cycle != taken + 1)
        fail("grant case lost its timing");
      wait_until(taken + 30);
      read_drain(47, LOCKED, 1'b0, 1'b0, 1'b1, 1'b0, LOCKED, 0, "second completion chosen");
      read_drain(49, LOCKED, 1'b0, 1'b0, 1'b1, 1'b1, LOCKED, 0, "fourth completion still held back");
      freed = cycle + 2;
      read_drain(49, LOCKED, 1'b0, 1'b0, 1'b1, 1'b1, LOCKED, 0, "fourth completion chosen in F+4");
      read_drain(49, LOCKED, 1'b0, 1'b0, 1'b1, 1'b0, LOCKED, 0, "fourth completion no longer waiting in F+5");
      ready_mode = READY_HIGH;
      idle(3);
      ready_mode = READY_LOW;
      idle(20);
      if (model.records_lost != records_before)
        fail("record lost while completions were held back");
      ready_mode = READY_HIGH;
      idle(40);
      for (int k = 0; k < 4; k++) begin
        if (watch_seen[waiting[k]] < 0)
          fail($sformatf("completion record of interface %0d never sent", 46 + k));
        if (completions_seen[46 + k] != 1 || completion_state[46 + k] != LOCKED)
          fail($sformatf("interface %0d should report locked once, %0d records", 46 + k, completions_seen[46 + k]));
      end
      settle();

      // GRANT AND LOSS AT TEN ENTRIES
      // Nine rejection records are queued when the miss of c+9 and the retire record of the pin
      // at c+16 are written together at the end of c+18. The miss takes the tenth entry and the
      // retire record, which counts it, is lost. The error of p = c+17 is chosen in p+3 with ten
      // entries in use and written as the eleventh, while the miss written beside it, the retire
      // record passed over for it and a retire record two cycles later are lost.
      forget_watches();
      records_before = model.records_lost;
      ready_mode = READY_LOW;
      start_cycle = cycle;
      repeat (REJECT_LIMIT)
        miss_request();
      idle(2);
      miss_request();
      idle(1);
      read_drain(50, ERROR, 1'b0, 1'b0, 1'b1, 1'b1, UNLOCKED, 0, "error record waits in p+3");
      read_drain(50, ERROR, 1'b0, 1'b0, 1'b1, 1'b0, UNLOCKED, 0, "error record chosen in p+3");
      retire_now(122);
      transition(50, ERROR);
      expect_accepted(1'b1, "error with ten shared entries in use");
      error_record = watch(completion_record(ERROR, 7'd50), '1);
      if (last_sent != start_cycle + 17)
        fail("grant limit case lost its timing");
      idle(1);
      if (model.records_lost != records_before + 1)
        fail("retire record should be lost beside the miss that takes the tenth entry");
      retire_now(123);
      idle(2);
      if (model.records_lost != records_before + 3)
        fail("miss beside the error record and retire passed over for it should be lost");
      retire_now(124);
      idle(3);
      if (model.records_lost != records_before + 4)
        fail("retire record should be lost with eleven shared entries in use");
      start_cycle = cycle;
      ready_mode = READY_HIGH;
      idle(24);
      expect_seen(error_record, start_cycle + 10, "error record in the eleventh shared entry");
      if (completions_seen[50] != 1 || completion_state[50] != ERROR)
        fail($sformatf("interface 50 should report error once, %0d records", completions_seen[50]));
      miss_request();
      expect_record(rejection_record(REASON_MISS, 4, 20'd0, 16'd0, 7'd0), 64'hFFFF_0000_0000_0000,
                    "four lost records counted in the next record");
      settle();

      // With a response beside it the retire record of the pin at c+16 takes the tenth entry,
      // because only completion and rejection-class records count, and the one of c+17 is lost.
      forget_watches();
      records_before = model.records_lost;
      ready_mode = READY_LOW;
      start_cycle = cycle;
      repeat (REJECT_LIMIT - 1)
        miss_request();
      read_entry(TABLE_GLOBAL, 4'd0, 8'(GLOBAL_PORT));
      expect_record(64'd1, '1, "port read written beside a retire record");
      kept_retire = watch(rejection_record(REASON_RETIRE_ZERO, 0, 20'd0, 16'd0, 7'd122), 64'hFF00_FFFF_FFFF_FFFF);
      lost_retire = watch(rejection_record(REASON_RETIRE_ZERO, 0, 20'd0, 16'd0, 7'd123), 64'hFF00_FFFF_FFFF_FFFF);
      wait_until(start_cycle + 16);
      retire_now(122);
      retire_now(123);
      idle(4);
      if (model.records_lost != records_before + 1)
        fail("retire record should be lost at ten shared entries, and only that one");
      start_cycle = cycle;
      ready_mode = READY_HIGH;
      idle(16);
      expect_seen(kept_retire, start_cycle + 10, "retire record in the tenth shared entry");
      expect_seen(lost_retire, -1, "retire record lost at ten shared entries");
      settle();
      expect_global(GLOBAL_RETIRE_ERRORS, model.retire_errors, "retires on a zero count");

      // COUNTER READS AT THE EDGE OF AN EVENT
      // Reads of cycles q and q+1 straddle one event each, so the first just misses it and the
      // second just sees it. Interface 125 has a zero count throughout.
      expect_global(GLOBAL_LOST_RECORDS, model.lost_records, "lost records before the edge cases");
      errors = model.retire_errors;
      lost = model.lost_records;
      read_entry(TABLE_GLOBAL, 4'd0, 8'(GLOBAL_RETIRE_ERRORS));
      start_cycle = last_sent;
      expect_record(64'(errors), '1, "read at q misses a retire on the pin at q+7");
      read_entry(TABLE_GLOBAL, 4'd0, 8'(GLOBAL_RETIRE_ERRORS));
      expect_record(64'(errors + 1), '1, "read at q+1 sees a retire on the pin at q+7");
      wait_until(start_cycle + 7);
      retire_now(125);
      settle();

      // The packet of q-1 finds ten shared entries in use and is lost at the end of q+8
      ready_mode = READY_LOW;
      repeat (REJECT_LIMIT + 1)
        miss_request();
      read_entry(TABLE_GLOBAL, 4'd0, 8'(GLOBAL_LOST_RECORDS));
      start_cycle = last_sent;
      expect_record(64'(lost), '1, "read at q misses the loss of the packet of q-1");
      read_entry(TABLE_GLOBAL, 4'd0, 8'(GLOBAL_LOST_RECORDS));
      expect_record(64'(lost + 1), '1, "read at q+1 sees the loss of the packet of q-1");

      // Retires on the pin at q+5 and q+6 are lost at the end of q+7 and q+8
      read_entry(TABLE_GLOBAL, 4'd0, 8'(GLOBAL_LOST_RECORDS));
      start_cycle = last_sent;
      expect_record(64'(lost + 2), '1, "read at q sees the loss of the retire of q+5, not of q+6");
      read_entry(TABLE_GLOBAL, 4'd0, 8'(GLOBAL_LOST_RECORDS));
      expect_record(64'(lost + 3), '1, "read at q+1 sees the loss of the retire of q+6");
      read_entry(TABLE_GLOBAL, 4'd0, 8'(GLOBAL_RETIRE_ERRORS));
      expect_record(64'(errors + 3), '1, "retire errors counted although their records are lost");
      wait_until(start_cycle + 5);
      retire_now(125);
      retire_now(125);
      idle(12);
      settle();
      miss_request();
      expect_record(rejection_record(REASON_MISS, 3, 20'd0, 16'd0, 7'd0), 64'hFFFF_0000_0000_0000,
                    "three lost records in the next record");
      settle();
    endtask

    // STEADY REJECTIONS AGAINST A COMPLETION
    // Cycles count from the first request of the stream. The lock of interface 3 in cycle 50
    // completes at the end of t = 58, and rejection records alone never pass the grant limit, so
    // its record is chosen in t+1 and written at the end of t+2. Of at most ten rejection records
    // and the lock's own response queued in t+2 one is taken, and at most one stage 8 record is
    // written ahead of it, so ten are left ahead, one taken a cycle, and it is on status_data by
    // t+13, cycle 71.
    task test_steady_rejections();
      int start;
      int locked;

      start_run(1'b0);
      clear_tables();
      set_port(1'b1);
      fabric_retires = 1'b0;
      settle();
      forget_watches();
      locked = watch(completion_record(LOCKED, 7'd3), '1);
      if (model.count[3] != 0 || !model.status_quiet())
        model.problem("steady rejections need a zero count and an empty status queue");

      start = cycle;
      for (int k = 0; k < 100; k++) begin
        ready_mode = k < 30 ? READY_LOW : READY_HIGH;
        if (k == 30 && model.records_lost == 0)
          fail("no rejection record lost while status_ready was low");
        if (k == 50) begin
          transition(3, LOCKED);
          expect_accepted(1'b1, "lock of interface 3 in a stream of rejections");
        end else begin
          send(request_packet(16'h100d, 20'(k), random_page(), 1'(chance(50)), 1'(chance(50)), 1'b0,
                              8'(pick(0, 255)), 1'(chance(50)), random_data()));
          expect_reason(REASON_MISS, "key in no way or stash entry");
        end
      end
      settle();

      if (watch_seen[locked] < 0)
        fail("completion record of interface 3 never on status_data");
      else if (watch_seen[locked] > start + 71)
        fail($sformatf("completion record of interface 3 on status_data in cycle %0d, later than 71",
                       watch_seen[locked] - start));
      else begin
        expectations_met++;
        $display("completion record of interface 3 on status_data in cycle %0d", watch_seen[locked] - start);
      end
      if (watch_model_seen[locked] != watch_seen[locked])
        fail($sformatf("model shows the completion record from cycle %0d, the unit from %0d",
                       watch_model_seen[locked] - start, watch_seen[locked] - start));
      if (completions_seen[3] != 1 || completion_state[3] != LOCKED)
        fail($sformatf("interface 3 should report locked once, %0d records", completions_seen[3]));
    endtask

    // STALE RETIRES AGAINST AN ERROR
    // After a reset of the unit alone the fabric retires 200 requests of interface 5, one a cycle
    // on a zero count, while the link sends a closed-port request a cycle, so two rejection-class
    // records arrive in every cycle and the agent takes one. The error of interface 6 in cycle p
    // is chosen in p+3 and written at the end of p+4. Of at most ten records queued in p+4 one is
    // taken, and a stage 8 record is written ahead of it only when fewer than ten were queued, so
    // nine are left ahead and it is on status_data by p+14. The pair of interface 5 is placed in the
    // stash, so the case does not depend on the way hashes.
    task test_stale_retires();
      int pair;
      int error_record;
      int start;

      start_run(1'b0);
      clear_tables();
      write_context(5, 8'd5, 1'b0, 1'b1);
      pair = new_pair(7'd5, 4);
      write_pair(pair, 7'd5, 1'b1);
      set_port(1'b1);
      fabric_retires = 1'b0;
      repeat (200) begin
        plain_request(pair, 1'b1);
        expect_forward(5, "non-posted request left with the fabric");
      end
      idle(LATENCY + 1);
      expect_drain(5, UNLOCKED, 1'b0, 1'b0, 1'b0, 1'b0, UNLOCKED, 200, "fabric holds 200 requests of interface 5");
      settle();

      // RESET OF THE UNIT ALONE, TRAFFIC FROM CYCLE 5
      reset_unit(0.3, 6, 1'b1);
      forget_watches();
      error_record = watch(completion_record(ERROR, 7'd6), '1);
      ready_mode = READY_HIGH;
      for (int k = 0; k < 200; k++) begin
        next_retire = {1'b1, 7'd5};
        if (k == 30) begin
          transition(6, ERROR);
          start = last_sent;
          expect_accepted(1'b1, "error of interface 6 among stale retires");
        end else begin
          plain_request(pair, 1'b1);
          expect_reason(REASON_PORT_CLOSED, "port closed after the reset");
        end
      end
      settle();

      if (watch_seen[error_record] < 0)
        fail("error record of interface 6 never on status_data");
      else if (watch_seen[error_record] > start + 14)
        fail($sformatf("error record of interface 6 on status_data at p+%0d, later than p+14",
                       watch_seen[error_record] - start));
      else begin
        expectations_met++;
        $display("error record of interface 6 on status_data at p+%0d", watch_seen[error_record] - start);
      end
      if (watch_model_seen[error_record] != watch_seen[error_record])
        fail($sformatf("model shows the error record from p+%0d, the unit from p+%0d",
                       watch_model_seen[error_record] - start, watch_seen[error_record] - start));
      if (completions_seen[6] != 1 || completion_state[6] != ERROR)
        fail($sformatf("interface 6 should report error once, %0d records", completions_seen[6]));
      if (model.records_lost < 150)
        fail($sformatf("only %0d rejection-class records lost, the stream did not hold the queue at its limit",
                       model.records_lost));
      expect_global(GLOBAL_RETIRE_ERRORS, 200, "every stale retire on a zero count");
      expect_global(GLOBAL_LOST_RECORDS, model.lost_records, "lost records of the two streams");
    endtask

    task test_credits();
      int pair;
      int start_cycle;
      int sum_in;
      int sum_own;
      int sum_out;
      int forwarded;

      start_run(1'b0);
      clear_tables();
      write_context(50, 8'h50, 1'b0, 1'b1);
      pair = new_pair(7'd50, -1);
      write_pair(pair, 7'd50, 1'b1);
      set_port(1'b1);
      fabric_retires = 1'b1;
      settle();
      idle(50);

      // FIXED LATENCY
      next_credit = 7;
      tick();
      start_cycle = cycle - 1;
      wait_until(start_cycle + 3);
      if (pins.credit_out != 8'd7)
        fail($sformatf("credit_in of 7 should leave 3 cycles later, credit_out %0d", pins.credit_out));
      idle(2);
      miss_request();
      start_cycle = last_sent;
      wait_until(start_cycle + 11);
      if (pins.credit_out != 8'd1)
        fail($sformatf("dropped request should return its credit 11 cycles later, credit_out %0d", pins.credit_out));
      nop();
      start_cycle = last_sent;
      wait_until(start_cycle + 11);
      if (pins.credit_out != 8'd1)
        fail($sformatf("configuration packet should return its credit 11 cycles later, credit_out %0d", pins.credit_out));
      plain_request(pair, 1'b0);
      start_cycle = last_sent;
      wait_until(start_cycle + 11);
      if (pins.credit_out != 8'd0)
        fail($sformatf("forwarded request returns no credit of its own, credit_out %0d", pins.credit_out));
      idle(50);

      // SUM OF 256
      nop();
      start_cycle = last_sent;
      wait_until(start_cycle + 8);
      next_credit = 255;
      tick();
      wait_until(start_cycle + 11);
      if (pins.credit_out != 8'd255)
        fail($sformatf("sum of 256 should send 255, credit_out %0d", pins.credit_out));
      tick();
      if (pins.credit_out != 8'd1)
        fail($sformatf("sum of 256 should carry 1, credit_out %0d", pins.credit_out));
      idle(15);

      // CREDIT_IN AT 255 WITH OWN RETURNS FOR 600 CYCLES
      sum_in = credit_in_sum;
      sum_out = credit_out_sum;
      sum_own = packets_sent;
      forwarded = forwarded_seen;
      for (int k = 0; k < 600; k++) begin
        next_credit = 255;
        case (pick(0, 3))
          0: miss_request();
          1: nop();
          2: write_stream(pick(0, 255), 2'(pick(0, 3)), pick(0, 127));
          default: plain_request(pair, 1'b0);
        endcase
      end
      if (model.max_carry < 400)
        fail($sformatf("carry reached only %0d credits", model.max_carry));
      for (int k = 0; k < 20; k++) begin
        next_credit = 0;
        tick();
      end
      idle(40);
      sum_in = credit_in_sum - sum_in;
      sum_own = (packets_sent - sum_own) - (forwarded_seen - forwarded);
      sum_out = credit_out_sum - sum_out;
      if (sum_out != sum_in + sum_own)
        fail($sformatf("credits out %0d, credits in %0d plus own returns %0d", sum_out, sum_in, sum_own));
      if (model.carry != 0)
        fail("carry should be empty");

      // RANDOM CREDITS
      for (int k = 0; k < 300; k++) begin
        next_credit = chance(20) ? pick(250, 255) : pick(0, 255);
        if (chance(70))
          miss_request();
        else if (chance(50))
          plain_request(pair, 1'(chance(50)));
        else
          tick();
      end
      for (int k = 0; k < 20; k++) begin
        next_credit = 0;
        tick();
      end
      settle();
    endtask

    task test_clear();
      int pairs [$];
      int pair;
      int start_cycle;
      int refused_expected;
      int phase;

      start_run(1'b0);
      clear_tables();

      // TABLES IN USE
      for (int i = 60; i < 64; i++) begin
        write_context(i, 8'(i), 1'b1, 1'b1);
        write_stream(i, 2'd1, i);
        write_range(i - 60, i, 40'h10_0000 * 40'(i), 20'd32, 1'b1, 1'b1, 1'b1);
        for (int k = 0; k < 3; k++) begin
          pair = new_pair(7'(i), k == 2 ? 4 : -1);
          pairs.push_back(pair);
          write_pair(pair, 7'(i), 1'b1);
        end
      end
      set_port(1'b1);
      move_to(60, LOCKED);
      fabric_retires = 1'b0;
      request(pairs[3], 40'h1000, 1'b1, 1'b0, 1'b0, 8'h00, 1'b0);
      expect_forward(61, "outstanding request across the clear");
      foreach (pairs[k]) begin
        plain_request(pairs[k], 1'b0);
        expect_forward(pair_ctx[pairs[k]], "pair before the clear");
      end
      settle();

      // CLEAR UNDER TRAFFIC, PORT OPEN AND THEN CLOSED
      refused_expected = 0;
      for (phase = 0; phase < 2; phase++) begin
        send(config_packet(OP_CLEAR, 4'd0, 4'd0, 8'd0, 7'd0, 2'b00, 64'd0));
        start_cycle = last_sent;
        for (int k = 1; k < CLEAR_SLOTS; k++)
          case (k % 16)
            1: begin
              write_pair(pairs[pick(0, pairs.size() - 1)], 7'd5, 1'b1);
              refused_expected++;
            end
            2: begin
              read_entry(TABLE_STREAM, 4'd0, 8'(60 + k % 4));
              expect_record(command_record(OP_READ, 1'b0, 2'b00, 7'd0), '1, "read during a clear refused");
            end
            3: begin
              transition(62, LOCKED);
              expect_record(command_record(OP_TRANSITION, 1'b0, LOCKED, 7'd62), '1, "transition during a clear refused");
            end
            4: begin
              set_port(1'(phase));
              refused_expected++;
            end
            5: begin
              send(config_packet(OP_CLEAR, 4'd0, 4'd0, 8'd0, 7'd0, 2'b00, 64'd0));
              refused_expected++;
            end
            6: begin
              count_write(60, 3);
              refused_expected++;
            end
            7: begin
              send(config_packet(4'd9, 4'd0, 4'd0, 8'd0, 7'd0, 2'b00, 64'd0));
              refused_expected++;
            end
            8: tick();
            default: begin
              plain_request(pairs[pick(0, pairs.size() - 1)], 1'(chance(50)));
              expect_reason(phase == 0 ? REASON_CLEAR : REASON_PORT_CLOSED, "request during a clear");
            end
          endcase
        if (cycle != start_cycle + CLEAR_SLOTS)
          fail("clear window lost its timing");

        // AFTER THE CLEAR
        foreach (pairs[k]) begin
          plain_request(pairs[k], 1'b0);
          expect_reason(phase == 0 ? REASON_MISS : REASON_PORT_CLOSED, "lookup after the clear");
          if (k == 4)
            break;
        end
        read_entry(TABLE_WAY, 4'(pair_way[pairs[0]] % 4), 8'(pair_index[pairs[0]]));
        expect_record(64'd0, '1, "way entry cleared");
        read_entry(TABLE_STASH, 4'd0, 8'(pair_index[pairs[2]]));
        expect_record(64'd0, '1, "stash entry cleared");
        read_entry(TABLE_CONTEXT, 4'd0, 8'd60);
        expect_record(64'(LOCKED), '1, "context cleared, state kept");
        read_entry(TABLE_STREAM, 4'd0, 8'd61);
        expect_record(64'd0, '1, "stream entry cleared");
        read_entry(TABLE_RANGE, 4'd2, 8'd62);
        expect_record(64'd0, '1, "range entry cleared");
        read_entry(TABLE_GLOBAL, 4'd0, 8'd0);
        expect_record(64'(1 - phase), '1, "port register kept");
        expect_drain(60, LOCKED, 1'b0, 1'b0, 1'b1, 1'b0, UNLOCKED, 0, "drain register kept");
        expect_drain(61, UNLOCKED, 1'b0, 1'b0, 1'b0, 1'b0, UNLOCKED, 1, "count kept");
        settle();
        expect_global(GLOBAL_REFUSED, refused_expected, "refused during the clear");

        // TABLES IN USE AGAIN
        if (phase == 0) begin
          for (int i = 60; i < 64; i++)
            write_context(i, 8'(i), 1'b1, 1'b1);
          foreach (pairs[k])
            write_pair(pairs[k], pair_ctx[pairs[k]], 1'b1);
          set_port(1'b1);
          foreach (pairs[k]) begin
            plain_request(pairs[k], 1'b0);
            expect_forward(pair_ctx[pairs[k]], "pair written again after the clear");
          end
          set_port(1'b0);
        end
      end

      // BOUNDARY OF THE WINDOW
      set_port(1'b1);
      send(config_packet(OP_CLEAR, 4'd0, 4'd0, 8'd0, 7'd0, 2'b00, 64'd0));
      start_cycle = last_sent;
      idle(CLEAR_SLOTS - 3);
      write_context(60, 8'd60, 1'b1, 1'b1);
      refused_expected++;
      plain_request(pairs[0], 1'b0);
      expect_reason(REASON_CLEAR, "last slot of the clear");
      write_context(60, 8'd60, 1'b1, 1'b1);
      write_pair(pairs[0], 7'd60, 1'b1);
      plain_request(pairs[0], 1'b0);
      expect_forward(60, "written in the first slots after the clear");
      if (last_sent != start_cycle + CLEAR_SLOTS + 2)
        fail("clear boundary lost its timing");
      settle();
      expect_global(GLOBAL_REFUSED, refused_expected, "refused write in the last slot");
    endtask

    task test_reset();
      int pairs [$];
      int stash_pair;
      int pair;
      int start;
      int retired;
      int locked;
      int stale;

      start_run(1'b0);
      clear_tables();
      for (int i = 70; i < 74; i++) begin
        write_context(i, 8'(i), 1'b0, 1'b1);
        repeat (3) begin
          pair = new_pair(7'(i), -1);
          pairs.push_back(pair);
          write_pair(pair, 7'(i), 1'b1);
        end
      end
      stash_pair = new_pair(7'd70, 4);
      write_pair(stash_pair, 7'd70, 1'b1);
      set_port(1'b1);
      move_to(70, LOCKED);
      plain_request(stash_pair, 1'b0);
      expect_forward(70, "stash pair before the reset");

      // RESET IN MID-TRAFFIC, RELEASED AT A CLOCK EDGE
      fabric_retires = 1'b1;
      retire_delay_max = 80;
      repeat (150) begin
        if (responses_outstanding < 8 && chance(5))
          read_entry(TABLE_DRAIN, 4'd0, 8'(pick(70, 73)));
        else
          plain_request(pairs[pick(0, pairs.size() - 1)], 1'(chance(70)));
      end
      if (retire_queue.size() == 0)
        fail("no retire outstanding at the reset");
      reset_unit(0.3, 6, 1'b1);

      // FIRST CYCLES AFTER THE RESET
      plain_request(pairs[0], 1'b1);
      expect_reason(REASON_PORT_CLOSED, "request in the first cycle after reset");
      read_entry(TABLE_GLOBAL, 4'd0, 8'd0);
      expect_record(64'd0, '1, "port closed after reset");
      expect_drain(70, UNLOCKED, 1'b0, 1'b0, 1'b0, 1'b0, UNLOCKED, 0, "drain register reset");
      idle(90);
      if (model.retire_errors == 0)
        fail("stale retires after the reset should be reported");
      set_port(1'b1);
      plain_request(pairs[0], 1'b1);
      expect_forward(pair_ctx[pairs[0]], "port opened again");
      plain_request(stash_pair, 1'b0);
      expect_reason(REASON_MISS, "stash emptied by the reset");
      read_entry(TABLE_CONTEXT, 4'd0, 8'd71);
      expect_record({1'b0, 63'(context_entry(8'd71, 1'b0, 1'b1))}, '1, "context entry kept over the reset");
      idle(20);
      expect_global(GLOBAL_RETIRE_ERRORS, model.retire_errors, "stale retires counted");

      // SECOND RESET, RELEASED EARLY IN A CYCLE, ACCESS IN THE FIRST CYCLE
      move_to(71, LOCKED);
      repeat (100)
        plain_request(pairs[pick(0, pairs.size() - 1)], 1'(chance(70)));
      reset_unit(0.1, 4, 1'b0);
      set_port(1'b1);
      plain_request(pairs[3], 1'b1);
      expect_forward(pair_ctx[pairs[3]], "request right behind a port command in the first cycle");
      read_entry(TABLE_DRAIN, 4'd0, 8'd71);
      expect_record(64'(UNLOCKED), 64'h8000_0000_0000_001F, "drain register reset a second time");
      repeat (60)
        plain_request(pairs[pick(0, pairs.size() - 1)], 1'(chance(70)));

      // THIRD RESET WITH TRAFFIC FROM BOTH SIDES
      reset_unit(0.35, 7, 1'b1);
      repeat (40)
        plain_request(pairs[pick(0, pairs.size() - 1)], 1'b0);
      idle(100);
      settle();

      // MODEL COUNTEREXAMPLE: DRAIN AFTER A RESET OF THE UNIT ALONE
      // The drain starts right after the reset on purpose, so interface 75 locks while the fabric
      // still holds its request, and that request's retire is reported on a zero count.
      write_context(75, 8'd75, 1'b0, 1'b1);
      pair = new_pair(7'd75, -1);
      write_pair(pair, 7'd75, 1'b1);
      set_port(1'b1);
      while (retire_queue.size() > 0)
        tick();
      fabric_retires = 1'b0;
      idle(20);
      plain_request(pair, 1'b1);
      expect_forward(75, "request kept by the fabric");
      idle(10);
      expect_drain(75, UNLOCKED, 1'b0, 1'b0, 1'b0, 1'b0, UNLOCKED, 1, "one request in the fabric");
      idle(4);
      forget_watches();
      reset_unit(0.3, 6, 1'b1);
      start = cycle;
      transition(75, LOCKED);
      expect_accepted(1'b1, "drain on the count zeroed by the reset");
      locked = watch(completion_record(LOCKED, 7'd75), '1);
      wait_until(start + 2);
      read_drain(75, UNLOCKED, 1'b1, 1'b1, 1'b0, 1'b0, LOCKED, 0, "draining at p+8");
      read_drain(75, LOCKED, 1'b0, 1'b0, 1'b1, 1'b1, LOCKED, 0, "locked at the end of p+8");
      idle(12);
      expect_seen(locked, start + 11, "completion record for locked");
      retired = cycle;
      retire_now(75);
      stale = watch(rejection_record(REASON_RETIRE_ZERO, 0, 20'd0, 16'd0, 7'd75), 64'hFF00_FFFF_FFFF_FFFF);
      idle(4);
      expect_seen(stale, retired + 3, "retire of the request from before the lock");
      expect_drain(75, LOCKED, 1'b0, 1'b0, 1'b1, 1'b0, LOCKED, 0, "locked with a request from before the lock");
      expect_global(GLOBAL_RETIRE_ERRORS, 1, "old request's retire on a zero count");
      settle();
    endtask

    // RANDOM TRAFFIC
    localparam int RANDOM_STREAMS = 16;

    int random_ifaces [$];
    bit random_spread;              // lock commands, retires and drain reads over every interface
    int random_pairs [$];

    function logic [7:0] random_stream();
      return 8'h80 + 8'(pick(0, RANDOM_STREAMS - 1));
    endfunction

    function logic [39:0] random_base();
      case (pick(0, 4))
        0: return 40'hFF_FFFF_FFFF - 40'(pick(0, 40));
        1: return 40'h00_0000_0000 + 40'(pick(0, 40));
        default: return 40'h00_5000_0000 + 40'(pick(0, 15)) * 40'h100 + 40'(pick(0, 31));
      endcase
    endfunction

    function logic [19:0] random_count();
      case (pick(0, 5))
        0: return 20'd0;
        1: return 20'd1;
        2: return 20'hFFFFF;
        default: return 20'(pick(2, 300));
      endcase
    endfunction

    task random_range(int iface);
      write_range(pick(0, RANGE_SLOTS - 1), iface, random_base(), random_count(), 1'(chance(85)),
                  1'(chance(60)), 1'(chance(60)));
    endtask

    task random_tables();
      int pair;
      foreach (random_ifaces[k]) begin
        write_context(random_ifaces[k], random_stream(), 1'(chance(60)), 1'(chance(92)));
        repeat (3)
          random_range(random_ifaces[k]);
      end
      for (int s = 0; s < RANDOM_STREAMS; s++)
        write_stream(8'h80 + s, chance(75) ? 2'd1 : 2'(pick(0, 3)), random_ifaces[pick(0, random_ifaces.size() - 1)]);
      foreach (random_pairs[k])
        write_pair(random_pairs[k], pair_ctx[random_pairs[k]], 1'b1);
    endtask

    // Page near a range of the context, often on one of its edges
    function logic [39:0] aimed_page(int context_index);
      word_t entry;
      entry = model.range_table[pick(0, RANGE_SLOTS - 1)][context_index];
      case (pick(0, 7))
        0: return entry[39:0] - 40'd1;
        1: return entry[39:0];
        2: return entry[39:0] + 40'(entry[59:40]) - 40'd1;
        3: return entry[39:0] + 40'(entry[59:40]);
        4: return entry[39:0] + 40'(pick(0, 400));
        default: return random_base() + 40'(pick(0, 300));
      endcase
    endfunction

    task random_request();
      int pair;
      int context_index;
      packet_t packet;
      logic [7:0] enc;
      if (chance(8)) begin
        miss_request();
        return;
      end
      pair = random_pairs[pick(0, random_pairs.size() - 1)];
      context_index = pair_ctx[pair];
      enc = chance(70) ? model.context_table[context_index][9:2] : random_stream();
      packet = request_packet(pair_rid[pair], pair_sid[pair], chance(85) ? aimed_page(context_index) : random_page(),
                              1'(chance(50)), 1'(chance(50)), 1'(chance(15)), enc, 1'(chance(80)),
                              random_data());
      packet[516 +: 12] = 12'($urandom);
      packet[564 +: 12] = 12'($urandom);
      packet[576 +: 12] = 12'($urandom);
      packet[628 +: 12] = 12'($urandom);
      packet[649 +: 7] = 7'($urandom);
      send(packet);
    endtask

    task random_config(bit writes_allowed);
      int choice;
      int iface;
      int pair;
      bit in_clear;
      word_t data;
      int way;
      int index;
      choice = pick(0, 99);
      iface = chance(random_spread ? 40 : 90) ? random_ifaces[pick(0, random_ifaces.size() - 1)] : pick(0, 127);
      pair = random_pairs[pick(0, random_pairs.size() - 1)];
      in_clear = cycle - model.clear_start < CLEAR_SLOTS;
      if (choice < 40 && writes_allowed)
        case (pick(0, 9))
          0: write_pair(pair, chance(85) ? pair_ctx[pair] : 7'(random_ifaces[pick(0, random_ifaces.size() - 1)]),
                        1'(chance(95)));
          1: write_context(iface, chance(80) ? model.context_table[iface][9:2] : random_stream(),
                           1'(chance(60)), 1'(chance(90)));
          2: write_stream(random_stream(), chance(75) ? 2'd1 : 2'(pick(0, 3)), iface);
          3, 4: random_range(iface);
          5: write_entry(TABLE_STASH, 4'd0, 8'(pick(0, STASH_DEPTH - 1)),
                         way_entry($urandom, $urandom, 7'(iface), 1'(chance(50))));
          6: begin
            way = pick(0, 3);
            do index = pick(0, 255); while (way_used[way][index]);
            write_entry(TABLE_WAY, 4'(way), 8'(index), way_entry($urandom, $urandom, 7'(iface), 1'(chance(50))));
          end
          7: case (pick(0, 4))
               0: write_entry(TABLE_WAY, 4'(pick(4, 15)), 8'(pick(0, 255)), {$urandom, $urandom});
               1: write_entry(TABLE_STASH, 4'd0, 8'(pick(STASH_DEPTH, 255)), {$urandom, $urandom});
               2: write_entry(TABLE_CONTEXT, 4'd0, 8'(pick(INTERFACES, 255)), {$urandom, $urandom});
               3: write_entry(TABLE_RANGE, 4'(pick(0, 15)), 8'(pick(INTERFACES, 255)), {$urandom, $urandom});
               default: write_entry(4'(pick(5, 15)), 4'd0, 8'(pick(0, 3)), {$urandom, $urandom});
             endcase
          8: begin
            data = {$urandom, $urandom};
            data[0] = chance(85);
            send(config_packet(OP_PORT, 4'(pick(0, 15)), 4'(pick(0, 15)), 8'(pick(0, 255)), 7'(pick(0, 127)),
                               2'(pick(0, 3)), data));
          end
          default:
            if (random_spread)
              count_write(error_interface(iface), chance(40) ? 0 : chance(60) ? pick(1, 3) : pick(4, COUNT_LIMIT));
            else
              count_write(iface, chance(75) ? 0 : pick(1, 3));
        endcase
      else if (random_spread && choice < 55 && responses_outstanding < SHARED_ENTRIES)
        read_entry(TABLE_DRAIN, 4'd0, 8'(iface));
      else if (choice < 65 && responses_outstanding < SHARED_ENTRIES)
        case (pick(0, 7))
          0: read_entry(TABLE_WAY, 4'(pick(0, 4)), 8'(pick(0, 255)));
          1: read_entry(TABLE_STASH, 4'd0, 8'(pick(0, 50)));
          2: read_entry(TABLE_CONTEXT, 4'd0, 8'(chance(95) ? iface : pick(0, 255)));
          3: read_entry(TABLE_STREAM, 4'd0, random_stream());
          4: read_entry(TABLE_RANGE, 4'(pick(0, 15)), 8'(chance(95) ? iface : pick(0, 255)));
          5: read_entry(TABLE_DRAIN, 4'd0, 8'(chance(95) ? iface : pick(0, 255)));
          6: read_entry(TABLE_GLOBAL, 4'd0, 8'(pick(0, 4)));
          default: read_entry(4'(pick(7, 15)), 4'd0, 8'(pick(0, 255)));
        endcase
      else if (random_spread && choice < 85 && responses_outstanding < SHARED_ENTRIES)
        transition(iface, chance(75) ? next_state(model.state[iface]) : 2'(pick(0, 3)));
      else if (choice < 85 && responses_outstanding < SHARED_ENTRIES)
        transition(iface, model.state[iface] == ERROR && chance(70) ? UNLOCKED : 2'(pick(0, 3)));
      else if (choice < 92 && !in_clear)
        nop();
      else if (choice < 95 && writes_allowed)
        send(config_packet(4'(pick(7, 15)), 4'(pick(0, 15)), 4'(pick(0, 15)), 8'(pick(0, 255)),
                           7'(pick(0, 127)), 2'(pick(0, 3)), {$urandom, $urandom}));
      else
        tick();
    endtask

    // Target that the state allows, error now and then
    function logic [1:0] next_state(logic [1:0] state);
      if (chance(15))
        return ERROR;
      case (state)
        UNLOCKED: return LOCKED;
        LOCKED:   return chance(70) ? RUN : UNLOCKED;
        RUN:      return chance(50) ? LOCKED : UNLOCKED;
        default:  return UNLOCKED;
      endcase
    endfunction

    // An interface in error from a random start, or the given one if none is
    function int error_interface(int iface);
      int start;
      start = pick(0, INTERFACES - 1);
      for (int k = 0; k < INTERFACES; k++)
        if (model.state[(start + k) % INTERFACES] == ERROR)
          return (start + k) % INTERFACES;
      return iface;
    endfunction

    task random_cycle(bit writes_allowed);
      if (chance(2))
        next_retire = {1'b1, 7'(random_ifaces[pick(0, random_ifaces.size() - 1)])};
      else if (random_spread && chance(3))
        next_retire = {1'b1, 7'(pick(0, INTERFACES - 1))};
      if (chance(4))
        next_credit = pick(0, 255);
      if (chance(88)) begin
        if (chance(70))
          random_request();
        else
          random_config(writes_allowed);
      end else
        tick();
    endtask

    task test_random();
      int clear_at;
      int reset_at;
      int pair;
      int iface;

      start_run(1'(seed % 2));
      clear_tables();
      random_ifaces.delete();
      random_pairs.delete();
      random_spread = $test$plusargs("spread");
      while (random_ifaces.size() < (random_spread ? 32 : 12)) begin
        iface = pick(0, 127);
        foreach (random_ifaces[k])
          if (random_ifaces[k] == iface)
            iface = -1;
        if (iface >= 0)
          random_ifaces.push_back(iface);
      end
      foreach (random_ifaces[k])
        repeat (random_spread ? 2 : 4) begin
          pair = new_pair(7'(random_ifaces[k]), chance(20) ? 4 : -1);
          random_pairs.push_back(pair);
        end
      random_tables();
      set_port(1'b1);
      fabric_retires = 1'b1;
      retire_delay_max = 40;

      clear_at = pick(1000, 3000);
      reset_at = pick(4000, 6000);
      for (int k = 0; k < 8000; k++) begin
        if (k % 100 == 0)
          case (pick(0, 4))
            0: ready_mode = READY_HIGH;
            1: ready_mode = READY_LOW;
            default: begin
              ready_mode = READY_RANDOM;
              ready_percent = pick(20, 90);
            end
          endcase
        if (k == clear_at) begin
          send(config_packet(OP_CLEAR, 4'd0, 4'd0, 8'd0, 7'd0, 2'b00, {$urandom, $urandom}));
          repeat (CLEAR_SLOTS - 1)
            random_cycle(1'b1);
          random_tables();
        end else if (k == reset_at) begin
          repeat (16)
            if (chance(80))
              random_request();
            else
              tick();
          reset_unit(0.3 * real'(pick(0, 100)) / 100.0, pick(4, 8), 1'(chance(50)));
          idle(pick(0, 20));
          foreach (random_pairs[n])
            if (pair_way[random_pairs[n]] == 4)
              write_pair(random_pairs[n], pair_ctx[random_pairs[n]], 1'b1);
          set_port(1'b1);
        end else
          random_cycle(1'b1);
      end
      settle();
      idle(60);
      settle();
      if (responses_outstanding != 0)
        fail($sformatf("%0d responses never delivered", responses_outstanding));
    endtask

    function new(virtual tdi_lock_pins unit_pins, real clock_period_ns);
      pins = unit_pins;
      period_ns = clock_period_ns;
      cycle = 0;
      mode = MODE_NONE;
      failures = 0;
      compared_cycles = 0;
      expectations_met = 0;
      packets_sent = 0;
      forwarded_seen = 0;
      records_seen = 0;
      responses_seen = 0;
      reset_agents();
    endfunction

    // Every test starts from a reset of the whole port, so the link, the fabric, the agent and
    // the model start afresh, while the totals of the run go on.
    function void reset_agents();
      next_valid = 1'b0;
      next_data = '0;
      next_credit = -1;
      next_retire = -1;
      last_sent = 0;
      ready_mode = READY_HIGH;
      ready_percent = 100;
      fabric_retires = 1'b1;
      retire_delay_max = 30;
      inputs_from = 32'h7fff_ffff;
      for (int k = 0; k < 128; k++)
        credit_at[k] = 0;
      credit_backlog = 0;
      retire_queue.delete();
      responses_outstanding = 0;
      expectations.delete();
      forget_watches();
      lost_field_sum = 0;
      last_lost_field = 0;
      credit_in_sum = 0;
      credit_out_sum = 0;
      for (int i = 0; i < INTERFACES; i++) begin
        completions_seen[i] = 0;
        completion_state[i] = UNLOCKED;
      end
      measure_latency = 1'b0;
      latencies.delete();
      forget_pairs();
      model = new();
    endfunction

    task watchdog(int cycles);
      #(period_ns * cycles * 1ns);
      $display("MISMATCH watchdog: run %s still going after %0d cycles", test_name, cycles);
      failures++;
      finish_run();
    endtask

    task run_test(string name);
      case (name)
        "workload":          test_workload();
        "lookup":            test_lookup();
        "consecutive_pairs": test_consecutive_pairs();
        "range_pairs":       test_range_pairs();
        "rules":             test_rules();
        "drain":             test_drain();
        "sweep":             test_sweep();
        "status":            test_status();
        "steady_rejections": test_steady_rejections();
        "stale_retires":     test_stale_retires();
        "credits":           test_credits();
        "clear":             test_clear();
        "reset":             test_reset();
        "random":            test_random();
        default: begin
          $display("MISMATCH no test named %s", name);
          failures++;
        end
      endcase
    endtask

    // A run takes one test or several joined by '+', each from its own reset
    task run();
      string names [$];
      int start;

      pins.rst_n = 1'b0;
      pins.req_in_valid = 1'b0;
      pins.req_in_data = '0;
      pins.credit_in = '0;
      pins.retire_in = '0;
      pins.status_ready = 1'b0;
      pins.scan_en = 1'b0;
      pins.scan_in = '0;
      if (!$value$plusargs("test=%s", test_name))
        test_name = "random";
      if ($value$plusargs("seed=%d", seed))
        void'($urandom(seed));
      else
        seed = 0;

      start = 0;
      for (int k = 0; k <= test_name.len(); k++)
        if (k == test_name.len() || test_name[k] == "+") begin
          names.push_back(test_name.substr(start, k - 1));
          start = k + 1;
        end

      fork
        watchdog(names.size() * (test_name == "sweep" ? SWEEP_WATCHDOG_CYCLES : WATCHDOG_CYCLES));
      join_none

      foreach (names[n]) begin
        if (names.size() > 1)
          $display("TEST %s", names[n]);
        run_test(names[n]);
      end
      finish_run();
    endtask

  endclass

endpackage
