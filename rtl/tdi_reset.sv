// Reset synchronizer and its equal-depth distribution to the five regions.
module tdi_reset (
  input  logic clk,
  input  logic rst_n,
  output logic rst_west,
  output logic rst_lookup,
  output logic rst_slots,
  output logic rst_decision,
  output logic rst_east
);

  localparam int REGIONS = 5;

  logic synchronized;

  tdi_reset_sync synchronizer (
    .clk,
    .rst_n,
    .rst (synchronized)
  );

  // DISTRIBUTION RANKS
  // Every region gets its own two ranks so that each can sit beside the logic
  // it resets. The keep attribute stops synthesis from merging the copies.
  logic [REGIONS-1:0] first_rank;
  logic [REGIONS-1:0] second_rank;

  for (genvar region = 0; region < REGIONS; region++) begin : gen_region
    (* keep *)
    always_ff @(posedge clk) begin
      first_rank[region] <= synchronized;
      second_rank[region] <= first_rank[region];
    end
  end

  assign rst_west = second_rank[0];
  assign rst_lookup = second_rank[1];
  assign rst_slots = second_rank[2];
  assign rst_decision = second_rank[3];
  assign rst_east = second_rank[4];

endmodule
