// Ingress rank at the west pins and the four way hashes of stage 1.
module tdi_ingress
  import tdi_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    req_in_valid,
  input  logic [PACKET_WIDTH-1:0] req_in_data,
  output logic                    valid,
  output logic [PACKET_WIDTH-1:0] data,
  output logic [WAYS-1:0][7:0]    way_hash
);

  // CAPTURE AT THE PINS
  logic captured;

  always_ff @(posedge clk) begin
    if (rst)
      captured <= 1'b0;
    else
      captured <= req_in_valid;
  end

  assign valid = captured && !rst;

  logic gated_clk;

  tdi_clock_gate gate (
    .clk,
    .enable (req_in_valid),
    .scan_en,
    .gated_clk
  );

  always_ff @(posedge gated_clk) begin
    data <= req_in_data;
  end

  // WAY HASHES
  request_header_t header;
  logic [35:0]     key;

  assign header = request_header_t'(data[HEADER_LOW +: 128]);
  assign key = {header.stream_id, header.requester_id};

  for (genvar way = 0; way < WAYS; way++) begin : gen_way
    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : gen_bit
      logic linear;
      logic first_product;
      logic second_product;

      assign linear = ^(key & hash_mask(HASH_M, way, bit_index));
      assign first_product = ^(key & hash_mask(HASH_P, way, bit_index)) & ^(key & hash_mask(HASH_Q, way, bit_index));
      assign second_product = ^(key & hash_mask(HASH_R, way, bit_index)) & ^(key & hash_mask(HASH_S, way, bit_index));
      assign way_hash[way][bit_index] = linear ^ first_product ^ second_product;
    end
  end

endmodule
