// Credit return path from credit_in to credit_out with carry.
module tdi_credit (
  input  logic       clk,
  input  logic       rst,
  input  logic [7:0] credit_in,
  input  logic       own,
  output logic [7:0] credit_out
);

  // RANK 1 AT THE EAST PINS
  logic [7:0] credit_captured;
  logic       own_captured;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_captured <= '0;
      own_captured <= 1'b0;
    end
    else begin
      credit_captured <= credit_in;
      own_captured <= own;
    end
  end

  // RANK 2 IN THE CENTRAL CHANNEL
  logic [9:0]  carry;
  logic [10:0] sum;
  logic [10:0] rest;
  logic [7:0]  sent;
  logic [7:0]  station_credit;

  assign sum = {3'd0, credit_captured} + {10'd0, own_captured} + {1'b0, carry};
  assign sent = (sum > 11'd255) ? 8'd255 : sum[7:0];
  assign rest = sum - {3'd0, sent};

  always_ff @(posedge clk) begin
    if (rst) begin
      carry <= '0;
      station_credit <= '0;
    end
    else begin
      carry <= (rest > 11'd1023) ? 10'd1023 : rest[9:0];
      station_credit <= sent;
    end
  end

  // RANK 3 AT THE WEST PINS
  always_ff @(posedge clk) begin
    if (rst)
      credit_out <= '0;
    else
      credit_out <= station_credit;
  end

endmodule
