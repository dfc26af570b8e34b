// Egress at stage 8: purge, own credit, status record register and the request output rank.
module tdi_egress
  import tdi_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // stage 8
  input  logic                    valid_8,
  input  control_t                control_8,
  input  logic [PACKET_WIDTH-1:0] data_8,
  output logic                    eg_valid,
  output logic [6:0]              eg_interface,
  output logic                    eg_non_posted,
  input  logic                    eg_purge,
  input  logic                    eg_overflow,
  input  logic [63:0]             response_record,
  output logic                    own,

  // stage 9
  output logic                    a_valid,
  output logic                    a_response,
  output logic [63:0]             a_data,
  output logic                    req_out_valid,
  output logic [PACKET_WIDTH+6:0] req_out_data
);

  // PURGE AND OVERFLOW
  request_header_t header;
  logic            overflow_drop;
  logic            purge_drop;
  logic            forward;

  assign header = request_header_t'(data_8[HEADER_LOW +: 128]);

  assign eg_valid = valid_8 && control_8.request && control_8.reason == REASON_NONE;
  assign eg_interface = control_8.context_index;
  assign eg_non_posted = header.non_posted;
  assign overflow_drop = eg_valid && header.non_posted && eg_overflow;
  assign purge_drop = eg_valid && eg_purge;
  assign forward = eg_valid && !overflow_drop && !purge_drop;
  assign own = valid_8 && !forward;

  // STATUS RECORD
  rejection_record_t rejection;

  always_comb begin
    rejection = '0;
    rejection.marker = 1'b1;
    rejection.kind = RECORD_REJECTION;
    rejection.stream_id = header.stream_id;
    rejection.requester_id = header.requester_id;
    rejection.context_index = control_8.context_index;
    if (control_8.reason != REASON_NONE)
      rejection.reason = control_8.reason;
    else if (overflow_drop)
      rejection.reason = REASON_OVERFLOW;
    else
      rejection.reason = REASON_PURGED;
  end

  logic record_valid;

  assign record_valid = valid_8 && (control_8.response || (control_8.request && !forward));

  // The record leaves from this register, so that the path across the die to the queue starts at a flop.
  always_ff @(posedge clk) begin
    if (rst)
      a_valid <= 1'b0;
    else
      a_valid <= record_valid;
  end

  always_ff @(posedge clk) begin
    if (record_valid) begin
      a_response <= control_8.response;
      a_data <= control_8.response ? response_record : rejection;
    end
  end

  // OUTPUT RANK
  always_ff @(posedge clk) begin
    if (rst)
      req_out_valid <= 1'b0;
    else
      req_out_valid <= forward;
  end

  logic gated_clk;

  tdi_clock_gate gate (
    .clk,
    .enable (forward),
    .scan_en,
    .gated_clk
  );

  always_ff @(posedge gated_clk) begin
    req_out_data <= {control_8.context_index, data_8};
  end

endmodule
