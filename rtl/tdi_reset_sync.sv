// Two-flop reset synchronizer with asynchronous assertion and synchronous release.
module tdi_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic [1:0] release_chain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      release_chain <= 2'b00;
    else
      release_chain <= {release_chain[0], 1'b1};
  end

  assign rst = !release_chain[1];

endmodule
