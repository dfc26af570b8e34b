// Single-port SRAM wrapper around the kit macro fakeram7_128x64.
module tdi_sram_128x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeram7_128x64 memory (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
