// tdi_lock with one more register rank on req_out, which gives a 10-cycle latency.
module tdi_lock (
  input          clk,
  input          rst_n,
  input          req_in_valid,
  input  [655:0] req_in_data,
  output [7:0]   credit_out,
  output         status_valid,
  input          status_ready,
  output [63:0]  status_data,
  output reg     req_out_valid,
  output reg [662:0] req_out_data,
  input  [7:0]   credit_in,
  input  [7:0]   retire_in,
  input          scan_en,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  wire         core_valid;
  wire [662:0] core_data;

  tdi_lock_core core (
    .clk           (clk),
    .rst_n         (rst_n),
    .req_in_valid  (req_in_valid),
    .req_in_data   (req_in_data),
    .credit_out    (credit_out),
    .status_valid  (status_valid),
    .status_ready  (status_ready),
    .status_data   (status_data),
    .req_out_valid (core_valid),
    .req_out_data  (core_data),
    .credit_in     (credit_in),
    .retire_in     (retire_in),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always @(posedge clk) begin
    req_out_valid <= core_valid;
    req_out_data <= core_data;
  end

endmodule
