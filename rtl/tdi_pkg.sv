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
  // Bit b of way w's index is the parity of key & M xor two products, each of the parities of
  // key & P and key & Q, and of key & R and key & S. Over a range of consecutive IDs a single
  // product left the indices of the ways less even than for random keys. Way 0 bit 0 comes first,
  // eight masks to a way, in flat vectors because Icarus takes no array parameters.
  // generated by model/hash_masks.py --seed 900004 --format package
  localparam logic [WAYS*8*36-1:0] HASH_M = {
    36'h0d3e05d8c, 36'h39a2eddf1, 36'h8208c421e, 36'h3a7915cb0,
    36'h3462a2055, 36'h2d409b37f, 36'h160c21211, 36'h393a539b4,
    36'h43d6323cf, 36'h587fdcd8e, 36'hcde18af74, 36'h8d97fec55,
    36'h6edded207, 36'h75a925774, 36'habc6369c3, 36'h565cd4619,
    36'hf670c2907, 36'h58e97c8e8, 36'h5d4736822, 36'h330e40fa9,
    36'h32e92ba83, 36'hb874cb34e, 36'h847e9c5da, 36'h99cec7f98,
    36'h1c7fb63ab, 36'h39ffd0cbe, 36'h0a37938de, 36'hf5160614a,
    36'h39ee2a4f5, 36'hf3ee60f73, 36'h7a125006f, 36'haed3e58f3
  };

  localparam logic [WAYS*8*36-1:0] HASH_P = {
    36'hf927fef12, 36'h101ba8f5a, 36'h29f05a2b7, 36'h2d9a385c9,
    36'h4309bbcef, 36'h964850424, 36'hffeef4fd8, 36'h2e7dade54,
    36'h40a0ab352, 36'ha7838ca9c, 36'h54e8c138f, 36'h1bfc1a3b7,
    36'hbfc460eff, 36'ha30f2e4d5, 36'h7ac19067e, 36'h596c5e98d,
    36'h16163641c, 36'h050bd3cd5, 36'heefafcf3b, 36'he54045d9d,
    36'h733b04cd4, 36'h906d6f3bf, 36'h1bf439da3, 36'h68737cd70,
    36'h7e12f7a06, 36'h465eee45e, 36'h9051a3d1c, 36'h9d0f2e671,
    36'h498fb910a, 36'hc3396e720, 36'hc38a67f78, 36'h9836dedb1
  };

  localparam logic [WAYS*8*36-1:0] HASH_Q = {
    36'h408bfab34, 36'h74217d26f, 36'h8a2b06f92, 36'h048748fd5,
    36'hcd5b52bdc, 36'h0a5728d1c, 36'ha403fb389, 36'ha31f34936,
    36'haa8e3fe78, 36'hbdaea508c, 36'hc80b08a46, 36'hf1da42c94,
    36'h4fc26f8c5, 36'h9cdbf5a78, 36'heffa6e619, 36'h552d31905,
    36'hbf9a6c31a, 36'h021a9ef4b, 36'hc7032ff12, 36'h515bcf67f,
    36'hef1787ef2, 36'h490afd4ab, 36'h9ab488de1, 36'h8b62dd3f1,
    36'he21fd8930, 36'hfc65d0557, 36'hf35e2c048, 36'h62954f14f,
    36'h9a2bb3321, 36'h2a54658d4, 36'hee9da1de8, 36'h31f7122e8
  };

  localparam logic [WAYS*8*36-1:0] HASH_R = {
    36'h3adeac40f, 36'h6b110c021, 36'h64e192a73, 36'h1d142a745,
    36'h7dea791fe, 36'hfa2937f78, 36'hbb176f4e7, 36'h3088d40b3,
    36'hc8a0502dd, 36'hdf68e5dbb, 36'hd57f119f1, 36'hf222bace1,
    36'h35d2e79e5, 36'he4ae7c668, 36'h4aedd3f4d, 36'haf08fb959,
    36'hf42fa9817, 36'hce88c28bd, 36'h38b0c8869, 36'hcc5413098,
    36'h073f87a03, 36'hbd43fe698, 36'ha6e7c545e, 36'hceed33209,
    36'h982cc0952, 36'h858194ed7, 36'h6c17190da, 36'h85d9d51aa,
    36'hc4f3207d3, 36'h222206c33, 36'ha0457d760, 36'ha41c0874a
  };

  localparam logic [WAYS*8*36-1:0] HASH_S = {
    36'h9d6132b92, 36'h8d45dc626, 36'h0f9ba4694, 36'h7447d3761,
    36'h2a1df482e, 36'hd46ffeed8, 36'h33620decc, 36'hcbbd76c6d,
    36'hcdd2cde82, 36'ha8f72398d, 36'h30149c218, 36'h68602733c,
    36'hf983c71a7, 36'he54be9a39, 36'h5654357b2, 36'h9298da4e0,
    36'h111780eb9, 36'hd58c9b073, 36'h68aaab365, 36'h4c118e0bd,
    36'h6a8b1e8b2, 36'h4c7315276, 36'h652affceb, 36'hb5a43d579,
    36'haf53a25dd, 36'h1c2922420, 36'h8d03470c2, 36'hfe88a21d1,
    36'hd5c1ca1d0, 36'h33b21e3b1, 36'he2b0a026a, 36'hb239a6597
  };


  function automatic logic [35:0] hash_mask(input logic [WAYS*8*36-1:0] masks, input int way, input int bit_index);
    return masks[(WAYS * 8 - 1 - way * 8 - bit_index) * 36 +: 36];
  endfunction

endpackage
