// ----------------------------------------------------------------------------
// capture_out_position_invariant.sv : output position of the capture mutant
// ----------------------------------------------------------------------------
module capture_out_position_invariant (
  input  logic [11:0] gold__out_position_q,
  input  logic [11:0] gate__out_position_q,
  input  logic [25:0] gold__line_enable_q,
  input  logic [11:0] gold__position_q,
  input  logic [1:0]  gold__state_q,
  input  logic        gold__pair_fill_q,
  output logic        holds
);

  logic [25:0] line;
  logic [11:0] differ;
  logic        stopped;
  logic        feeding;

  assign line    = gold__line_enable_q;
  assign differ  = gold__out_position_q ^ gate__out_position_q;
  assign stopped = (gold__state_q == 2'd0);
  assign feeding = (gold__state_q == 2'd1) | gold__pair_fill_q;

  // Samples on the line
  // The line holds one unbroken run of enabled samples. The input side
  // counts every sample of the run that has entered, and the output side
  // every one that has left.
  logic [26:0] lowest;
  logic        unbroken;
  logic [11:0] on_line;

  assign lowest   = {1'b0, line} & -{1'b0, line};
  assign unbroken = ((({1'b0, line} + lowest) & {1'b0, line}) == '0);

  always_comb begin
    on_line = '0;
    for (int stage = 0; stage < 26; stage++) begin
      on_line = on_line + 12'(line[stage]);
    end
  end

  // Gated edges since the start
  // Bit 6 of the mutant flips at every gated edge after the start. The run
  // starts one edge after it, so the edges so far are the samples that have
  // entered plus the empty stages below the newest one.
  logic gap_odd;
  logic found;

  always_comb begin
    gap_odd = 1'b0;
    found   = 1'b0;
    for (int stage = 0; stage < 26; stage++) begin
      if (!found && line[stage]) begin
        gap_odd = 1'(stage);
        found   = 1'b1;
      end
    end
  end

  logic active;
  logic flip_expected;

  assign active        = (line != '0) | feeding;
  assign flip_expected = ~(gold__position_q[0] ^ gap_odd);

  assign holds = ((differ & ~12'h040) == '0)
               & (~active | (differ[6] == flip_expected))
               & (gold__position_q == gold__out_position_q + on_line)
               & unbroken
               & (~feeding | (line == '0) | line[0])
               & (~stopped | ((line == '0) & ~gold__pair_fill_q))
               & (gold__state_q != 2'd3);

endmodule
