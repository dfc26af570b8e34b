module tdi_lock_tb;
  import tdi_lock_bench_pkg::*;

  logic          clk;
  real           period_ns;
  tdi_lock_bench bench;

  tdi_lock_pins pins (.clk(clk));

  tdi_lock dut (
    .clk           (clk),
    .rst_n         (pins.rst_n),
    .req_in_valid  (pins.req_in_valid),
    .req_in_data   (pins.req_in_data),
    .credit_out    (pins.credit_out),
    .status_valid  (pins.status_valid),
    .status_ready  (pins.status_ready),
    .status_data   (pins.status_data),
    .req_out_valid (pins.req_out_valid),
    .req_out_data  (pins.req_out_data),
    .credit_in     (pins.credit_in),
    .retire_in     (pins.retire_in),
    .scan_en       (pins.scan_en),
    .scan_in       (pins.scan_in),
    .scan_out      (pins.scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clk = 1'b0;
    fork
      forever #(period_ns / 2.0 * 1ns) clk = ~clk;
    join_none
    bench = new(pins, period_ns);
    bench.run();
  end

endmodule
