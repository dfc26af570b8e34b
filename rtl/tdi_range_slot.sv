// One locked MMIO range slot, its macro and the page compare beside it.
module tdi_range_slot
  import tdi_pkg::*;
(
  input  logic        clk,

  // stage 3
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  input  logic        read_select,

  // stage 4
  input  logic [39:0] page,
  input  logic        write_access,    // direction of the request
  output logic [63:0] read_word_4,     // zero unless this slot is read

  // stage 5
  output logic        hit,
  output logic        denied
);

  // MACRO
  range_entry_t entry;

  tdi_sram_128x64 memory (
    .clk,
    .enable,
    .write,
    .address,
    .write_data,
    .read_data (entry)
  );

  logic read_select_4;

  always_ff @(posedge clk) begin
    read_select_4 <= read_select;
  end

  assign read_word_4 = read_select_4 ? entry : 64'd0;

  // PAGE COMPARE
  // The offset is taken with a borrow bit so that a range ending at the top
  // of the 40-bit page space never wraps to page zero.
  logic [40:0] offset;
  logic        covers;
  logic        allowed;

  assign offset = {1'b0, page} - {1'b0, entry.base};
  assign covers = entry.valid && !offset[40] && offset[39:20] == 20'd0 && offset[19:0] < entry.count;
  assign allowed = write_access ? entry.write : entry.read;

  always_ff @(posedge clk) begin
    hit <= covers;
    denied <= covers && !allowed;
  end

endmodule
