// Field positions, encodings and hash masks shared by the tdi_lock units.
package tdi_pkg;

  // PACKET
  localparam int PACKET_WIDTH = 656;
  localparam int HEADER_LOW = 512;
  localparam int SIDEBAND_LOW = 640;

  typedef struct packed {
    logic [63:0] address;                // page is address[51:12]
    logic [11:0] unused_high;
    logic [19:0] stream_id;
    logic [15:0] requester_id;
    logic [11:0] unused_low;
    logic        translated;
    logic        write;
    logic        non_posted;
    logic        kind;
  } request_header_t;

  typedef struct packed {
    logic [93:0] unused_high;
    logic [1:0]  target;
    logic        unused_middle;
    logic [6:0]  interface_id;
    logic [7:0]  index;
    logic [3:0]  select;
    logic [3:0]  table_id;
    logic [3:0]  opcode;
    logic [2:0]  unused_low;
    logic        kind;
  } config_header_t;

  typedef struct packed {
    logic [6:0] unused;
    logic       trusted;
    logic [7:0] enc_stream;
  } sideband_t;

  // OPCODES
  localparam logic [3:0] OPCODE_NOP = 4'd0;
  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_READ = 4'd2;
  localparam logic [3:0] OPCODE_TRANSITION = 4'd3;
  localparam logic [3:0] OPCODE_CLEAR = 4'd4;
  localparam logic [3:0] OPCODE_PORT = 4'd5;
  localparam logic [3:0] OPCODE_COUNT_WRITE = 4'd6;

  // TABLES
  localparam logic [3:0] TABLE_WAY = 4'd0;
  localparam logic [3:0] TABLE_STASH = 4'd1;
  localparam logic [3:0] TABLE_CONTEXT = 4'd2;
  localparam logic [3:0] TABLE_STREAM = 4'd3;
  localparam logic [3:0] TABLE_RANGE = 4'd4;
  localparam logic [3:0] TABLE_DRAIN = 4'd5;
  localparam logic [3:0] TABLE_GLOBAL = 4'd6;

  localparam int WAYS = 4;
  localparam int STASH_ENTRIES = 48;
  localparam int INTERFACES = 128;
  localparam int GLOBAL_REGISTERS = 4;

  // TABLE ENTRIES
  typedef struct packed {
    logic [6:0]  context_index;
    logic [19:0] stream_id;
    logic [15:0] requester_id;
    logic        valid;
  } lookup_entry_t;                      // low 44 bits of a way entry

  typedef struct packed {
    logic [51:0] zero;
    logic        enable;
    logic        translate;
    logic [7:0]  bound_stream;
    logic [1:0]  state;
  } context_entry_t;

  typedef struct packed {
    logic [22:0] zero;
    logic [6:0]  owner;
    logic [1:0]  key_state;
  } stream_entry_t;

  typedef struct packed {
    logic        spare;
    logic        write;
    logic        read;
    logic        valid;
    logic [19:0] count;
    logic [39:0] base;
  } range_entry_t;

  localparam logic [1:0] KEY_KEYED = 2'd1;

  // LOCK STATES
  localparam logic [1:0] STATE_UNLOCKED = 2'd0;
  localparam logic [1:0] STATE_LOCKED = 2'd1;
  localparam logic [1:0] STATE_RUN = 2'd2;
  localparam logic [1:0] STATE_ERROR = 2'd3;

  // REJECTION REASONS
  localparam logic [3:0] REASON_NONE = 4'd0;
  localparam logic [3:0] REASON_PORT_CLOSED = 4'd1;
  localparam logic [3:0] REASON_CLEAR = 4'd2;
  localparam logic [3:0] REASON_MISS = 4'd3;
  localparam logic [3:0] REASON_DISAGREE = 4'd4;
  localparam logic [3:0] REASON_DISABLED = 4'd5;
  localparam logic [3:0] REASON_BLOCKED = 4'd6;
  localparam logic [3:0] REASON_ERROR = 4'd7;
  localparam logic [3:0] REASON_TRANSLATION = 4'd8;
  localparam logic [3:0] REASON_RANGE = 4'd9;
  localparam logic [3:0] REASON_OVERFLOW = 4'd10;
  localparam logic [3:0] REASON_RETIRE_ZERO = 4'd11;
  localparam logic [3:0] REASON_PURGED = 4'd12;

  // STATUS RECORDS
  localparam logic [2:0] RECORD_COMMAND = 3'd0;
  localparam logic [2:0] RECORD_COMPLETION = 3'd1;
  localparam logic [2:0] RECORD_REJECTION = 3'd2;

  typedef struct packed {
    logic        marker;
    logic [2:0]  kind;
    logic [3:0]  reason;
    logic [7:0]  lost;                   // filled in by the status queue
    logic [19:0] stream_id;
    logic [15:0] requester_id;
    logic [4:0]  zero;
    logic [6:0]  context_index;
  } rejection_record_t;

  typedef struct packed {
    logic        marker;
    logic [2:0]  kind;
    logic [3:0]  opcode;
    logic        accepted;
    logic [20:0] zero_high;
    logic [1:0]  target;
    logic [24:0] zero_low;
    logic [6:0]  interface_id;
  } command_record_t;

  typedef struct packed {
    logic        marker;
    logic [2:0]  kind;
    logic [25:0] zero_high;
    logic [1:0]  state;
    logic [24:0] zero_low;
    logic [6:0]  interface_id;
  } completion_record_t;

  // PACKET CONTROL
  // Decoded once at stage 1 and carried with the packet in every station.
  typedef struct packed {
    logic       request;
    logic       write;                   // accepted table write
    logic       read;                    // accepted read, its word rides in data[63:0]
    logic       response;                // a response record leaves at stage 8
    logic       transition;              // transition judged at stage 2
    logic       accepted;
    logic       count_write;
    logic       refused;                 // posted command refused at stage 1
    logic [3:0] reason;
    logic [6:0] context_index;           // lookup result, or the entry index of a command
  } control_t;

  // HASH MASKS
  // Way 0 bit 0 comes first, eight masks to a way. The masks are kept in one
  // flat vector because Icarus takes no array parameters.
  localparam logic [WAYS*8*36-1:0] HASH_MASKS = {
    36'h10d7d616d, 36'h9a6b145c1, 36'hcf350f315, 36'he91a3f056,
    36'h09ebe125b, 36'h6a4494c6d, 36'h2edc80f2e, 36'hda9347392,
    36'h66032ba3a, 36'h678b91f8a, 36'h0b5770516, 36'h79f1ca4d2,
    36'he22cbd02a, 36'h3cb1ea24a, 36'h8d595515e, 36'h8f05e8e45,
    36'h7cd16bc1e, 36'hea8885ff4, 36'hc50777ea1, 36'h0b04cf2fd,
    36'h6062cbb17, 36'h254a53796, 36'hdd29be464, 36'hafbe30a9a,
    36'haba114f29, 36'h6f0783e82, 36'he9ed63462, 36'hfcf416564,
    36'h15a69bec9, 36'h07ec9a455, 36'h4457764d9, 36'h8bc8f42e8
  };

  function automatic logic [35:0] hash_mask(input int way, input int bit_index);
    return HASH_MASKS[(WAYS * 8 - 1 - way * 8 - bit_index) * 36 +: 36];
  endfunction

endpackage
