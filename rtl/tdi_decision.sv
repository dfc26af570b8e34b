// Rule checker that converges the table results at stage 5 and decides at stage 6.
module tdi_decision
  import tdi_pkg::*;
(
  input  logic           clk,

  // stage 5
  input  control_t       control_5,
  input  logic           trusted_5,
  input  logic           stream_ok_5,
  input  logic           enable_5,
  input  logic           translate_5,
  input  logic           bound_match_5,
  input  logic           any_hit_5,
  input  logic           any_denied_5,
  output control_t       control_6_next,

  // stage 6
  input  control_t       control_6,
  input  config_header_t header_6,
  input  logic           translated_6,
  input  logic [63:0]    word_6,
  output logic [6:0]     dec_interface,
  input  logic [1:0]     dec_state,
  input  logic           dec_blocked,
  input  logic [17:0]    dec_drain_reg,
  output control_t       control_7_next,
  output logic           insert_6,
  output logic [63:0]    insert_word_6
);

  // CONVERGE
  logic translate_ok_6;
  logic range_fail_6;

  always_ff @(posedge clk) begin
    translate_ok_6 <= translate_5 && bound_match_5 && stream_ok_5;
    range_fail_6 <= any_denied_5 || (any_hit_5 && !(bound_match_5 && trusted_5));
  end

  always_comb begin
    control_6_next = control_5;
    if (control_5.request && control_5.reason == REASON_NONE && !enable_5)
      control_6_next.reason = REASON_DISABLED;
  end

  // LIVE STATE
  // State and blocked flag are used as the drain tracker drives them in this
  // cycle and must not be registered, because a transition judged at stage 2
  // rejects requests at stage 6 from the next cycle on. A command carries its
  // entry index in the context field, so a register read uses the same port.
  assign dec_interface = control_6.context_index;

  // RULES
  logic locked_or_run;

  assign locked_or_run = dec_state == STATE_LOCKED || dec_state == STATE_RUN;

  always_comb begin
    control_7_next = control_6;
    if (control_6.request && control_6.reason == REASON_NONE) begin
      if (dec_blocked)
        control_7_next.reason = REASON_BLOCKED;
      else if (dec_state == STATE_ERROR)
        control_7_next.reason = REASON_ERROR;
      else if (translated_6 && !(dec_state == STATE_RUN && translate_ok_6))
        control_7_next.reason = REASON_TRANSLATION;
      else if (locked_or_run && range_fail_6)
        control_7_next.reason = REASON_RANGE;
    end
  end

  // REGISTER READS
  logic register_read;

  assign register_read = control_6.read && (header_6.table_id == TABLE_CONTEXT || header_6.table_id == TABLE_DRAIN);
  assign insert_6 = register_read;
  assign insert_word_6 = (header_6.table_id == TABLE_CONTEXT) ? {word_6[63:2], dec_state} : {46'd0, dec_drain_reg};

endmodule
