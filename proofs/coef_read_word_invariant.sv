// ----------------------------------------------------------------------------
// coef_read_word_invariant.sv : read word pipeline of the read word mutant
// ----------------------------------------------------------------------------
module coef_read_word_invariant (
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
  input  logic [2:0]  gate__u_coef__read_word_q,
  input  logic [2:0]  gate__u_coef__issue_word_q,
  input  logic [2:0]  gate__u_coef__out_word_q,
  input  logic [2:0]  gate__u_coef__load_word_q,
  output logic        holds
);

  // The mutant clears bit 0 of read_word_q while ARMED, and writes can move
  // that word down the pipeline. The words of the two copies differ in bit 0
  // at most, and only where the reference copy does not use them: before the
  // strobe, and in the first edges of a reload, before a word reaches its stage.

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

  logic       reload;
  logic [3:0] edges;
  logic [3:0] bit_differs;
  logic [3:0] word_live;

  assign reload = (gold__u_coef__state_q == 2'd2);
  assign edges  = gold__u_coef__marker_sent_q ? 4'd15 : gold__u_coef__sample_count_q;

  assign bit_differs = {(gold__u_coef__load_word_q != gate__u_coef__load_word_q),
                        (gold__u_coef__out_word_q != gate__u_coef__out_word_q),
                        (gold__u_coef__issue_word_q != gate__u_coef__issue_word_q),
                        (gold__u_coef__read_word_q != gate__u_coef__read_word_q)};

  assign word_live = {reload & (edges >= 4'd3), reload & (edges >= 4'd2), reload & (edges >= 4'd1), reload};

  assign holds = facts_hold
               & (gold__u_coef__read_word_q[2:1] == gate__u_coef__read_word_q[2:1])
               & (gold__u_coef__issue_word_q[2:1] == gate__u_coef__issue_word_q[2:1])
               & (gold__u_coef__out_word_q[2:1] == gate__u_coef__out_word_q[2:1])
               & (gold__u_coef__load_word_q[2:1] == gate__u_coef__load_word_q[2:1])
               & ((bit_differs & word_live) == '0);

endmodule
