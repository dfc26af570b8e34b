// 48-entry register stash beside the lookup ways, compared and written at stage 1.
module tdi_stash
  import tdi_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // stage 1
  input  logic [15:0]   requester_id,
  input  logic [19:0]   stream_id,
  input  logic          write,
  input  logic [5:0]    index,
  input  lookup_entry_t write_entry,
  input  logic          empty,           // clear command in its own slot
  output lookup_entry_t read_entry,

  // stage 2
  output logic          hit,
  output logic [6:0]    context_or,      // OR and AND of the hit contexts
  output logic [6:0]    context_and
);

  // ENTRIES
  // Only the valid bits are reset. The key and context of each entry sit on
  // their own clock gate, opened by a write to that entry or by a clear.
  logic [STASH_ENTRIES-1:0] entry_valid;
  logic [15:0]              entry_requester [STASH_ENTRIES];
  logic [19:0]              entry_stream [STASH_ENTRIES];
  logic [6:0]               entry_context [STASH_ENTRIES];
  logic [STASH_ENTRIES-1:0] write_select;

  always_comb begin
    for (int number = 0; number < STASH_ENTRIES; number++) begin
      write_select[number] = write && int'(index) == number;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || empty)
      entry_valid <= '0;
    else
      for (int number = 0; number < STASH_ENTRIES; number++) begin
        if (write_select[number])
          entry_valid[number] <= write_entry.valid;
      end
  end

  for (genvar slot = 0; slot < STASH_ENTRIES; slot++) begin : gen_entry
    logic gated_clk;

    tdi_clock_gate gate (
      .clk,
      .enable (write_select[slot] || empty),
      .scan_en,
      .gated_clk
    );

    logic [15:0] requester;
    logic [19:0] stream;
    logic [6:0]  context_value;

    always_ff @(posedge gated_clk) begin
      if (empty) begin
        requester <= '0;
        stream <= '0;
        context_value <= '0;
      end
      else begin
        requester <= write_entry.requester_id;
        stream <= write_entry.stream_id;
        context_value <= write_entry.context_index;
      end
    end

    assign entry_requester[slot] = requester;
    assign entry_stream[slot] = stream;
    assign entry_context[slot] = context_value;
  end

  // READ
  assign read_entry = {entry_context[index], entry_stream[index], entry_requester[index], entry_valid[index]};

  // COMPARE
  logic [STASH_ENTRIES-1:0] match;
  logic [6:0]               hit_or;
  logic [6:0]               hit_and;

  always_comb begin
    hit_or = 7'd0;
    hit_and = 7'h7f;
    for (int number = 0; number < STASH_ENTRIES; number++) begin
      match[number] = entry_valid[number] && entry_requester[number] == requester_id && entry_stream[number] == stream_id;
      if (match[number]) begin
        hit_or = hit_or | entry_context[number];
        hit_and = hit_and & entry_context[number];
      end
    end
  end

  always_ff @(posedge clk) begin
    hit <= |match;
    context_or <= hit_or;
    context_and <= hit_and;
  end

endmodule
