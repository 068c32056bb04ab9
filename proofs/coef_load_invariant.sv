// ----------------------------------------------------------------------------
// coef_load_invariant.sv : staging word 1 of the load valid mutant
// ----------------------------------------------------------------------------
module coef_load_invariant (
  input  logic        reset_active,
  input  logic [7:0]  reset_held,
  input  logic [1:0]  gold__u_coef__state_q,
  input  logic        gold__u_coef__active_bank_q,
  input  logic        gold__u_coef__reading_q,
  input  logic [2:0]  gold__u_coef__read_word_q,
  input  logic [3:0]  gold__u_coef__sample_count_q,
  input  logic        gold__u_coef__marker_sent_q,
  input  logic        gold__u_coef__marker_q,
  input  logic [1:0]  gold__u_coef__bank_ce_q,
  input  logic [1:0]  gold__u_coef__bank_we_q,
  input  logic [1:0]  gold__u_coef__bank_read_q,
  input  logic [1:0]  gold__u_coef__bank_loaded_q,
  input  logic [2:0]  gold__u_coef__issue_word_q,
  input  logic [2:0]  gold__u_coef__out_word_q,
  input  logic [2:0]  gold__u_coef__load_word_q,
  input  logic [2:0]  gold__u_magsq__marker_q,
  input  logic [8:0]  gold__u_horner__marker_q,
  input  logic [5:0]  gold__u_rotator__marker_q,
  input  logic [5:0]  gold__u_fir__marker_q,
  output logic        holds
);

  // Every register of the two copies is equal, which the miter asserts. The
  // mutant opens word 1 without load_valid, so the reference copy must show that
  // load_word_q reaches 1 only in the load cycle of that word.

  // Reference copy's reload against its marker
  logic facts_hold;

  coef_reload_facts u_facts (
    .reset_active (reset_active),
    .reset_held   (reset_held),
    .state        (gold__u_coef__state_q),
    .active_bank  (gold__u_coef__active_bank_q),
    .reading      (gold__u_coef__reading_q),
    .read_word    (gold__u_coef__read_word_q),
    .sample_count (gold__u_coef__sample_count_q),
    .marker_sent  (gold__u_coef__marker_sent_q),
    .bank_ce      (gold__u_coef__bank_ce_q),
    .bank_we      (gold__u_coef__bank_we_q),
    .bank_read    (gold__u_coef__bank_read_q),
    .bank_loaded  (gold__u_coef__bank_loaded_q),
    .issue_word   (gold__u_coef__issue_word_q),
    .out_word     (gold__u_coef__out_word_q),
    .load_word    (gold__u_coef__load_word_q),
    .marker_line  ({gold__u_fir__marker_q, gold__u_rotator__marker_q, gold__u_horner__marker_q,
                    gold__u_magsq__marker_q, gold__u_coef__marker_q}),
    .holds        (facts_hold)
  );

  // Outside a reset, where every word is open, word 1 of the staging set
  // opens only with a loaded read.
  assign holds = facts_hold
               & (reset_active | (gold__u_coef__load_word_q != 3'd1) | (gold__u_coef__bank_loaded_q != '0));

endmodule
