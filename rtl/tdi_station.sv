// Payload station, one rank of the 656-bit packet with its control.
module tdi_station
  import tdi_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic [PACKET_WIDTH-1:0] in_data,
  input  control_t                in_control,
  input  logic                    insert,        // replace data[63:0] with insert_word
  input  logic [63:0]             insert_word,
  output logic                    out_valid,
  output logic [PACKET_WIDTH-1:0] out_data,
  output control_t                out_control
);

  // VALID
  // The valid bit reads low while the region is in reset, so a packet still
  // in the station in the first reset cycle has no effect.
  logic valid;

  always_ff @(posedge clk) begin
    if (rst)
      valid <= 1'b0;
    else
      valid <= in_valid;
  end

  assign out_valid = valid && !rst;

  // GATED DATA
  logic gated_clk;

  tdi_clock_gate gate (
    .clk,
    .enable (in_valid),
    .scan_en,
    .gated_clk
  );

  always_ff @(posedge gated_clk) begin
    out_data[PACKET_WIDTH-1:64] <= in_data[PACKET_WIDTH-1:64];
    out_data[63:0] <= insert ? insert_word : in_data[63:0];
    out_control <= in_control;
  end

endmodule
