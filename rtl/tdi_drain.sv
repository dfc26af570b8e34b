// Drain tracker with the lock state, flags, completion records and outstanding counts of the 128 interfaces.
module tdi_drain (
  input  logic        clk,
  input  logic        rst,

  input  logic        cmd_valid,
  input  logic [6:0]  cmd_interface,
  input  logic [1:0]  cmd_target,
  output logic        cmd_accept,

  input  logic [6:0]  dec_interface,
  output logic [1:0]  dec_state,
  output logic        dec_blocked,
  output logic [17:0] dec_drain_reg,

  input  logic        eg_valid,
  input  logic [6:0]  eg_interface,
  input  logic        eg_non_posted,
  output logic        eg_purge,
  output logic        eg_overflow,

  input  logic        cw_valid,
  input  logic [6:0]  cw_interface,
  input  logic [9:0]  cw_value,
  output logic        cw_accept,

  input  logic [7:0]  retire,
  output logic        retire_error,
  output logic [6:0]  retire_error_interface,
  output logic [15:0] retire_errors,

  output logic        rec_valid,
  output logic [6:0]  rec_interface,
  output logic [1:0]  rec_state,
  input  logic        rec_take
);

  localparam int INTERFACES = 128;
  localparam int SHIFT = 5;

  localparam logic [1:0] UNLOCKED = 2'd0;
  localparam logic [1:0] LOCKED = 2'd1;
  localparam logic [1:0] RUN = 2'd2;
  localparam logic [1:0] ERROR = 2'd3;

  localparam logic [9:0] COUNT_FULL = 10'd1023;

  // STATE PER INTERFACE

  // A transition sets and clears pending and blocked together, so one flop holds both.
  logic [INTERFACES-1:0] blocked;
  logic [INTERFACES-1:0] done;
  logic [INTERFACES-1:0] record_pending;
  logic [INTERFACES-1:0] armed;            // completion allowed, from p+8
  logic [1:0]            state [INTERFACES];
  logic [1:0]            target [INTERFACES];     // last accepted transition
  logic [9:0]            count [INTERFACES];

  logic                  shift_valid [SHIFT];     // accepted drains, p+3 to p+7
  logic [6:0]            shift_interface [SHIFT];
  logic [15:0]           retire_error_count;

  logic [INTERFACES-1:0] in_error;

  for (genvar i = 0; i < INTERFACES; i++) begin : g_error
    assign in_error[i] = state[i] == ERROR;
  end

  // TRANSITION JUDGE

  logic [1:0] judge_state;
  logic       judge_pending;
  logic       judge_record;
  logic       to_error;
  logic       drain_allowed;
  logic       error_accept;
  logic       drain_accept;

  assign judge_state = state[cmd_interface];
  assign judge_pending = blocked[cmd_interface];
  assign judge_record = record_pending[cmd_interface];
  assign to_error = cmd_target == ERROR;

  always_comb begin
    case (judge_state)
      UNLOCKED: drain_allowed = cmd_target == LOCKED;
      LOCKED:   drain_allowed = cmd_target == UNLOCKED || cmd_target == RUN;
      RUN:      drain_allowed = cmd_target == UNLOCKED || cmd_target == LOCKED;
      default:  drain_allowed = cmd_target == UNLOCKED;
    endcase
  end

  assign error_accept = to_error && (judge_state != ERROR || judge_pending);
  assign drain_accept = !to_error && !judge_pending && !judge_record && drain_allowed;
  assign cmd_accept = cmd_valid && (error_accept || drain_accept);

  // DECISION

  assign dec_state = state[dec_interface];
  assign dec_blocked = blocked[dec_interface];
  assign dec_drain_reg = {count[dec_interface],
                          target[dec_interface],
                          record_pending[dec_interface],
                          done[dec_interface],
                          blocked[dec_interface],
                          blocked[dec_interface],
                          state[dec_interface]};

  // EGRESS

  logic [9:0] egress_count;
  logic       up;

  assign egress_count = count[eg_interface];
  assign eg_purge = blocked[eg_interface] || in_error[eg_interface];
  assign eg_overflow = egress_count == COUNT_FULL;
  assign up = eg_valid && eg_non_posted && !eg_purge && !eg_overflow;

  // COUNT WRITE AND RETIRE

  logic       write;
  logic       retire_valid;
  logic [6:0] retire_interface;
  logic [9:0] retire_count;
  logic       retire_zero;
  logic       down;

  assign cw_accept = in_error[cw_interface];
  assign write = cw_valid && cw_accept;

  assign retire_valid = retire[7];
  assign retire_interface = retire[6:0];
  assign retire_count = count[retire_interface];
  assign retire_zero = retire_count == 10'd0;
  assign down = retire_valid && !retire_zero;

  // A count write overrides a retire of its interface in the same cycle, and that retire is not reported.
  assign retire_error = retire_valid && retire_zero && !(write && cw_interface == retire_interface);
  assign retire_error_interface = retire_interface;
  assign retire_errors = retire_error_count;

  logic [9:0] count_up;
  logic [9:0] count_down;

  assign count_up = egress_count + 10'd1;
  assign count_down = retire_count - 10'd1;

  // COMPLETION RECORDS, LOWEST INTERFACE FIRST

  logic       node_valid [2*INTERFACES-1];
  logic [6:0] node_interface [2*INTERFACES-1];

  for (genvar i = 0; i < INTERFACES; i++) begin : g_leaf
    assign node_valid[INTERFACES-1+i] = record_pending[i];
    assign node_interface[INTERFACES-1+i] = 7'(i);
  end

  for (genvar k = 0; k < INTERFACES-1; k++) begin : g_node
    assign node_valid[k] = node_valid[2*k+1] || node_valid[2*k+2];
    assign node_interface[k] = node_valid[2*k+1] ? node_interface[2*k+1] : node_interface[2*k+2];
  end

  // A waiting record always carries the present lock state, since only an error can change the
  // state meanwhile and an error replaces the record.
  assign rec_valid = node_valid[0];
  assign rec_interface = node_interface[0];
  assign rec_state = state[rec_interface];

  // EVENTS PER INTERFACE

  logic [INTERFACES-1:0] judged;
  logic [INTERFACES-1:0] errors;
  logic [INTERFACES-1:0] drains;
  logic [INTERFACES-1:0] completes;
  logic [INTERFACES-1:0] taken;
  logic [INTERFACES-1:0] arms;
  logic [INTERFACES-1:0] raised;
  logic [INTERFACES-1:0] lowered;
  logic [INTERFACES-1:0] written;

  for (genvar i = 0; i < INTERFACES; i++) begin : g_event
    assign judged[i] = cmd_accept && cmd_interface == 7'(i);
    assign errors[i] = judged[i] && to_error;
    assign drains[i] = judged[i] && !to_error;
    assign completes[i] = blocked[i] && armed[i] && count[i] == 10'd0 && !judged[i];
    assign taken[i] = rec_take && rec_valid && rec_interface == 7'(i);
    assign arms[i] = shift_valid[SHIFT-1] && shift_interface[SHIFT-1] == 7'(i);
    assign raised[i] = up && eg_interface == 7'(i);
    assign lowered[i] = down && retire_interface == 7'(i);
    assign written[i] = write && cw_interface == 7'(i);
  end

  // LOCK STATE AND FLAGS

  always_ff @(posedge clk) begin
    if (rst) begin
      blocked <= '0;
      done <= '0;
      record_pending <= '0;
      armed <= '0;
      for (int i = 0; i < INTERFACES; i++) begin
        state[i] <= UNLOCKED;
        target[i] <= UNLOCKED;
      end
    end else begin
      for (int i = 0; i < INTERFACES; i++) begin
        if (judged[i]) begin
          target[i] <= cmd_target;
        end

        if (errors[i]) begin
          state[i] <= ERROR;
          blocked[i] <= 1'b0;
          done[i] <= 1'b1;
          record_pending[i] <= 1'b1;
        end else if (drains[i]) begin
          blocked[i] <= 1'b1;
          done[i] <= 1'b0;
        end else if (completes[i]) begin
          state[i] <= target[i];
          blocked[i] <= 1'b0;
          done[i] <= 1'b1;
          record_pending[i] <= 1'b1;
        end else if (taken[i]) begin
          record_pending[i] <= 1'b0;
        end

        if (judged[i] || completes[i]) begin
          armed[i] <= 1'b0;
        end else if (arms[i]) begin
          armed[i] <= 1'b1;
        end
      end
    end
  end

  // A command accepted for an interface drops that interface's earlier entry, so that a drain
  // cancelled by error cannot arm a later drain before its own p+8.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < SHIFT; k++) begin
        shift_valid[k] <= 1'b0;
        shift_interface[k] <= '0;
      end
    end else begin
      shift_valid[0] <= cmd_accept && !to_error;
      shift_interface[0] <= cmd_interface;
      for (int k = 1; k < SHIFT; k++) begin
        shift_valid[k] <= shift_valid[k-1] && !(cmd_accept && cmd_interface == shift_interface[k-1]);
        shift_interface[k] <= shift_interface[k-1];
      end
    end
  end

  // OUTSTANDING COUNTS

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < INTERFACES; i++) begin
        count[i] <= '0;
      end
    end else begin
      for (int i = 0; i < INTERFACES; i++) begin
        if (written[i]) begin
          count[i] <= cw_value;
        end else if (raised[i] && !lowered[i]) begin
          count[i] <= count_up;
        end else if (lowered[i] && !raised[i]) begin
          count[i] <= count_down;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_error_count <= '0;
    end else if (retire_error && retire_error_count != 16'hffff) begin
      retire_error_count <= retire_error_count + 16'd1;
    end
  end

  // CHECKS

  assert property (@(posedge clk) disable iff (rst) (armed & ~blocked) == '0);
  assert property (@(posedge clk) disable iff (rst) (completes & record_pending) == '0);
  assert property (@(posedge clk) disable iff (rst) !(write && up && cw_interface == eg_interface));

endmodule
