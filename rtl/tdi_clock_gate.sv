// Clock gate wrapper around the kit's integrated clock gating cell.
module tdi_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L gate (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (scan_en),
    .CLK  (clk)
  );

endmodule
