// Stream table, read at edge 2, and context table, read at edge 4.
module tdi_tables
  import tdi_pkg::*;
(
  input  logic           clk,

  // stage 1
  input  logic           lookup_1,
  input  control_t       command_1,
  input  config_header_t header_1,
  input  logic           translated_1,
  input  logic [7:0]     enc_stream_1,
  input  logic [63:0]    word_1,
  input  logic           clear_slot_1,
  input  logic [7:0]     clear_index_1,

  // stage 2
  input  control_t       control_2,
  input  config_header_t header_2,
  output logic [63:0]    read_word_2,    // zero unless the stream table is read

  // stage 3
  input  logic           valid_3,
  input  control_t       control_3,
  input  config_header_t header_3,
  input  logic [63:0]    word_3,
  input  logic           clear_slot_3,
  input  logic [7:0]     clear_index_3,

  // stage 4
  input  control_t       control_4,
  input  config_header_t header_4,
  input  logic [7:0]     enc_stream_4,
  output logic [63:0]    read_word_4,    // zero unless the context table is read

  // stage 5
  output logic           stream_ok_5,    // keyed and owned by the context
  output logic           enable_5,
  output logic           translate_5,
  output logic           bound_match_5   // enc_stream equals bound_stream
);

  // STREAM TABLE ACCESS
  logic          stream_access;
  logic          stream_enable;
  logic          stream_write;
  logic [7:0]    stream_address;
  stream_entry_t stream_write_entry;
  stream_entry_t stream_entry;

  assign stream_access = (command_1.read || command_1.write) && header_1.table_id == TABLE_STREAM;
  assign stream_enable = (lookup_1 && translated_1) || stream_access || clear_slot_1;
  assign stream_write = (stream_access && command_1.write) || clear_slot_1;

  always_comb begin
    if (clear_slot_1)
      stream_address = clear_index_1;
    else if (stream_access)
      stream_address = header_1.index;
    else
      stream_address = enc_stream_1;
  end

  always_comb begin
    stream_write_entry = '0;
    if (!clear_slot_1) begin
      stream_write_entry.key_state = word_1[1:0];
      stream_write_entry.owner = word_1[8:2];
    end
  end

  tdi_sram_256x32 stream_memory (
    .clk,
    .enable     (stream_enable),
    .write      (stream_write),
    .address    (stream_address),
    .write_data (stream_write_entry),
    .read_data  (stream_entry)
  );

  assign read_word_2 = (control_2.read && header_2.table_id == TABLE_STREAM) ? {55'd0, stream_entry.owner, stream_entry.key_state} : 64'd0;

  // STREAM CHECK
  // Key state and owner are kept until stage 3, where the owner is compared
  // with the context that the lookup found.
  logic       keyed_3;
  logic [6:0] owner_3;
  logic       stream_ok_4;

  always_ff @(posedge clk) begin
    keyed_3 <= stream_entry.key_state == KEY_KEYED;
    owner_3 <= stream_entry.owner;
    stream_ok_4 <= keyed_3 && owner_3 == control_3.context_index;
    stream_ok_5 <= stream_ok_4;
  end

  // CONTEXT TABLE ACCESS
  logic           context_lookup;
  logic           context_access;
  logic           context_clear;
  logic           context_enable;
  logic           context_write;
  logic [6:0]     context_address;
  context_entry_t context_write_entry;
  context_entry_t context_entry;

  assign context_lookup = valid_3 && control_3.request && control_3.reason == REASON_NONE;
  assign context_access = valid_3 && (control_3.read || control_3.write) && header_3.table_id == TABLE_CONTEXT;
  assign context_clear = clear_slot_3 && !clear_index_3[7];
  assign context_enable = context_lookup || context_access || context_clear;
  assign context_write = (context_access && control_3.write) || context_clear;

  assign context_address = clear_slot_3 ? clear_index_3[6:0] : control_3.context_index;

  // The state field is held by the drain tracker, so it is stored as zero.
  always_comb begin
    context_write_entry = '0;
    if (!clear_slot_3) begin
      context_write_entry.bound_stream = word_3[9:2];
      context_write_entry.translate = word_3[10];
      context_write_entry.enable = word_3[11];
    end
  end

  tdi_sram_128x64 context_memory (
    .clk,
    .enable     (context_enable),
    .write      (context_write),
    .address    (context_address),
    .write_data (context_write_entry),
    .read_data  (context_entry)
  );

  // CONTEXT READ
  context_entry_t context_read_entry;

  always_comb begin
    context_read_entry = '0;
    context_read_entry.bound_stream = context_entry.bound_stream;
    context_read_entry.translate = context_entry.translate;
    context_read_entry.enable = context_entry.enable;
  end

  assign read_word_4 = (control_4.read && header_4.table_id == TABLE_CONTEXT) ? context_read_entry : 64'd0;

  // CONTEXT FIELDS
  always_ff @(posedge clk) begin
    enable_5 <= context_entry.enable;
    translate_5 <= context_entry.translate;
    bound_match_5 <= context_entry.bound_stream == enc_stream_4;
  end

endmodule
