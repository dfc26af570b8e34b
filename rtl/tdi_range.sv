// Bank of range slots with the page copies of each macro band.
module tdi_range
  import tdi_pkg::*;
#(
  parameter int RANGE_SLOTS = 16
) (
  input  logic           clk,
  input  logic           scan_en,

  // stage 3
  input  logic           valid_3,
  input  control_t       control_3,
  input  config_header_t header_3,
  input  logic [39:0]    page_3,
  input  logic           write_access_3,
  input  logic [63:0]    word_3,
  input  logic           clear_slot_3,
  input  logic [7:0]     clear_index_3,

  // stage 4
  output logic [63:0]    read_word_4,    // zero unless a slot is read

  // stage 5
  output logic           any_hit_5,
  output logic           any_denied_5
);

  localparam int NORTH_SLOTS = (RANGE_SLOTS + 1) / 2;

  // SHARED SLOT ACCESS
  logic        lookup;
  logic        access;
  logic        clear_write;
  logic [6:0]  address;
  logic [63:0] write_data;

  assign lookup = valid_3 && control_3.request && control_3.reason == REASON_NONE;
  assign access = valid_3 && (control_3.read || control_3.write) && header_3.table_id == TABLE_RANGE;
  assign clear_write = clear_slot_3 && !clear_index_3[7];

  assign address = clear_slot_3 ? clear_index_3[6:0] : control_3.context_index;

  assign write_data = clear_slot_3 ? 64'd0 : word_3;

  // PAGE COPIES
  // One copy of the page and direction per macro band, registered at edge 4
  // in the band. The keep attribute stops synthesis from merging them.
  logic        north_clk;
  logic        south_clk;
  logic [39:0] north_page;
  logic [39:0] south_page;
  logic        north_write;
  logic        south_write;

  tdi_clock_gate north_gate (
    .clk,
    .enable    (lookup),
    .scan_en,
    .gated_clk (north_clk)
  );

  tdi_clock_gate south_gate (
    .clk,
    .enable    (lookup),
    .scan_en,
    .gated_clk (south_clk)
  );

  (* keep *)
  always_ff @(posedge north_clk) begin
    north_page <= page_3;
    north_write <= write_access_3;
  end

  (* keep *)
  always_ff @(posedge south_clk) begin
    south_page <= page_3;
    south_write <= write_access_3;
  end

  // SLOTS
  logic [63:0]            slot_word [RANGE_SLOTS];
  logic [RANGE_SLOTS-1:0] slot_hit;
  logic [RANGE_SLOTS-1:0] slot_denied;

  for (genvar slot = 0; slot < RANGE_SLOTS; slot++) begin : gen_slot
    logic        selected;
    logic        enable;
    logic        write;
    logic        read_select;
    logic [39:0] page;
    logic        write_access;
    logic [63:0] word;
    logic        hit;
    logic        denied;

    assign selected = access && int'(header_3.select) == slot;
    assign enable = lookup || selected || clear_write;
    assign write = (selected && control_3.write) || clear_write;
    assign read_select = selected && control_3.read;
    assign page = (slot < NORTH_SLOTS) ? north_page : south_page;
    assign write_access = (slot < NORTH_SLOTS) ? north_write : south_write;

    tdi_range_slot range_slot (
      .clk,
      .enable,
      .write,
      .address,
      .write_data,
      .read_select,
      .page,
      .write_access,
      .read_word_4 (word),
      .hit,
      .denied
    );

    assign slot_word[slot] = word;
    assign slot_hit[slot] = hit;
    assign slot_denied[slot] = denied;
  end

  // CONVERGE
  always_comb begin
    read_word_4 = 64'd0;
    for (int number = 0; number < RANGE_SLOTS; number++) begin
      read_word_4 = read_word_4 | slot_word[number];
    end
  end

  assign any_hit_5 = |slot_hit;
  assign any_denied_5 = |slot_denied;

endmodule
