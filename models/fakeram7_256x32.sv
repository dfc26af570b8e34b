// Plain-overwrite simulation model of fakeram7_256x32.
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] word [256];

  // A write replaces the word and rd_out returns the old one (read before
  // write). With ce_in low rd_out holds.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= word[addr_in];
      if (we_in)
        word[addr_in] <= wd_in;
    end
  end

endmodule
