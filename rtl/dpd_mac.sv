// ----------------------------------------------------------------------------
// dpd_mac.sv : three-stage carry-save multiply-add
// ----------------------------------------------------------------------------

module dpd_mac #(
  parameter int T_WIDTH      = 22,
  parameter int RESULT_WIDTH = 22,
  parameter bit SATURATE     = 1'b0
) (
  input  logic                    clk,
  input  logic [17:0]             u,
  input  logic [T_WIDTH-1:0]      t,
  input  logic [17:0]             addend,
  output logic [RESULT_WIDTH-1:0] result
);

  // The result is the 22-bit quotient, either saturated to RESULT_WIDTH bits
  // or cut to its low RESULT_WIDTH bits. A cut result is the full value where
  // the caller's bounds keep it in range, and a wrap where they do not.
  localparam int EXACT_WIDTH = (T_WIDTH + 19 < 39) ? T_WIDTH + 19 : 39;
  localparam int CUT_WIDTH   = (RESULT_WIDTH + 17 < EXACT_WIDTH) ? RESULT_WIDTH + 17 : EXACT_WIDTH;
  localparam int SUM_WIDTH   = SATURATE ? EXACT_WIDTH : CUT_WIDTH;
  localparam int ARRAY_WIDTH = T_WIDTH + 9;
  localparam int HIGH_WIDTH  = (ARRAY_WIDTH < SUM_WIDTH - 9) ? ARRAY_WIDTH : SUM_WIDTH - 9;

  // The lowest columns leave each tree as single bits below the rounding
  // point, so they carry nothing into the result and are not registered.
  localparam int ARRAY_SETTLED = 5;
  localparam int SUM_SETTLED   = 7;

  // Rounding at bit 16, less the sign inversions of both arrays and the addend
  localparam longint unsigned CORRECTION_FULL = (64'd1 << 16)
                                              - (64'd511 << (T_WIDTH - 1))
                                              - (64'd511 << (T_WIDTH + 8))
                                              - (64'd1 << 34);
  localparam logic [SUM_WIDTH-1:0] CORRECTION = CORRECTION_FULL[SUM_WIDTH-1:0];

  // ---------------------------------------------------------------------------
  // Stage 1: partial products, three adder levels
  // ---------------------------------------------------------------------------
  // Each 9-row array stops at three rows. Its last level, which takes them
  // to a pair, is the first of stage 2.
  logic [2:0][ARRAY_WIDTH-1:0] low_rows;
  logic [2:0][ARRAY_WIDTH-1:0] high_rows;

  dpd_mac_array #(
    .T_WIDTH (T_WIDTH)
  ) u_low (
    .multiplier (u[8:0]),
    .t          (t),
    .rows_out   (low_rows)
  );

  dpd_mac_array #(
    .T_WIDTH (T_WIDTH)
  ) u_high (
    .multiplier (u[17:9]),
    .t          (t),
    .rows_out   (high_rows)
  );

  // Only the columns that a row can set are registered. The first row ends
  // one column below the top and the second three below it, and the second
  // row starts at bit 4 and the third at bit 7. The low array's rows are read
  // from bit 4 only, since the low pair is cut at ARRAY_SETTLED.
  localparam int HIGH_TOP_0 = (HIGH_WIDTH - 1 < ARRAY_WIDTH - 2) ? HIGH_WIDTH - 1 : ARRAY_WIDTH - 2;
  localparam int HIGH_TOP_1 = (HIGH_WIDTH - 1 < ARRAY_WIDTH - 4) ? HIGH_WIDTH - 1 : ARRAY_WIDTH - 4;

  logic [ARRAY_WIDTH-2:4] low_row0_q;
  logic [ARRAY_WIDTH-4:4] low_row1_q;
  logic [ARRAY_WIDTH-1:7] low_row2_q;
  logic [HIGH_TOP_0:0]    high_row0_q;
  logic [HIGH_TOP_1:4]    high_row1_q;
  logic [HIGH_WIDTH-1:7]  high_row2_q;

  always_ff @(posedge clk) begin
    low_row0_q <= low_rows[0][ARRAY_WIDTH-2:4];
    low_row1_q <= low_rows[1][ARRAY_WIDTH-4:4];
    low_row2_q <= low_rows[2][ARRAY_WIDTH-1:7];
    high_row0_q <= high_rows[0][HIGH_TOP_0:0];
    high_row1_q <= high_rows[1][HIGH_TOP_1:4];
    high_row2_q <= high_rows[2][HIGH_WIDTH-1:7];
  end

  // ---------------------------------------------------------------------------
  // Stage 2: arrays to pairs, then six rows to two
  // ---------------------------------------------------------------------------
  logic [2:0][ARRAY_WIDTH-1:0] low_three;
  logic [2:0][HIGH_WIDTH-1:0]  high_three;
  logic [1:0][ARRAY_WIDTH-1:0] low_pair;
  logic [1:0][HIGH_WIDTH-1:0]  high_pair;

  assign low_three[0] = ARRAY_WIDTH'(low_row0_q) << 4;
  assign low_three[1] = ARRAY_WIDTH'(low_row1_q) << 4;
  assign low_three[2] = ARRAY_WIDTH'(low_row2_q) << 7;
  assign high_three[0] = HIGH_WIDTH'(high_row0_q);
  assign high_three[1] = HIGH_WIDTH'(high_row1_q) << 4;
  assign high_three[2] = HIGH_WIDTH'(high_row2_q) << 7;

  // Last level of each array
  dpd_csa_tree #(
    .WIDTH    (ARRAY_WIDTH),
    .ROWS     (3),
    .ROWS_OUT (2)
  ) u_low_pair (
    .rows_in  (low_three),
    .rows_out (low_pair)
  );

  dpd_csa_tree #(
    .WIDTH    (HIGH_WIDTH),
    .ROWS     (3),
    .ROWS_OUT (2)
  ) u_high_pair (
    .rows_in  (high_three),
    .rows_out (high_pair)
  );

  logic [5:0][SUM_WIDTH-1:0] rows;
  logic [1:0][SUM_WIDTH-1:0] reduced;

  assign rows[0] = CORRECTION;
  assign rows[1] = SUM_WIDTH'({~addend[17], addend[16:0]}) << 17;
  assign rows[2] = SUM_WIDTH'(low_pair[0][ARRAY_WIDTH-1:ARRAY_SETTLED]) << ARRAY_SETTLED;
  assign rows[3] = SUM_WIDTH'(low_pair[1][ARRAY_WIDTH-1:ARRAY_SETTLED]) << ARRAY_SETTLED;
  assign rows[4] = SUM_WIDTH'(high_pair[0]) << 9;
  assign rows[5] = SUM_WIDTH'(high_pair[1][HIGH_WIDTH-1:ARRAY_SETTLED]) << (ARRAY_SETTLED + 9);

  // Both pairs, the addend and the correction
  dpd_csa_tree #(
    .WIDTH    (SUM_WIDTH),
    .ROWS     (6),
    .ROWS_OUT (2)
  ) u_tree (
    .rows_in  (rows),
    .rows_out (reduced)
  );

  // The columns below the rounding point only carry into bit 17, so the
  // pair is added there and its carry alone is registered.
  logic [17:SUM_SETTLED] low_total;

  assign low_total = {1'b0, reduced[0][16:SUM_SETTLED]} + {1'b0, reduced[1][16:SUM_SETTLED]};

  logic [SUM_WIDTH-1:17] sum_q;
  logic [SUM_WIDTH-1:17] carry_q;
  logic                  low_carry_q;

  always_ff @(posedge clk) begin
    sum_q <= reduced[0][SUM_WIDTH-1:17];
    carry_q <= reduced[1][SUM_WIDTH-1:17];
    low_carry_q <= low_total[17];
  end

  // ---------------------------------------------------------------------------
  // Stage 3: carry-propagate add, then saturation or cut
  // ---------------------------------------------------------------------------
  logic [SUM_WIDTH-18:0] quotient;

  assign quotient = sum_q + carry_q + (SUM_WIDTH-17)'(low_carry_q);

  // The saturated result is held in quotient_q too, the name by which
  // synthesis bounds the registers behind carry-propagate adders. Without
  // the bound the add becomes a ripple chain.
  if (SATURATE) begin : g_saturate
    logic                    overflow;
    logic [RESULT_WIDTH-1:0] quotient_q;

    assign overflow = (quotient[SUM_WIDTH-18:RESULT_WIDTH-1] != {(SUM_WIDTH-16-RESULT_WIDTH){quotient[SUM_WIDTH-18]}});

    always_ff @(posedge clk) begin
      quotient_q <= overflow ? {quotient[SUM_WIDTH-18], {(RESULT_WIDTH-1){~quotient[SUM_WIDTH-18]}}} : quotient[RESULT_WIDTH-1:0];
    end

    assign result = quotient_q;
  end else begin : g_cut
    logic [SUM_WIDTH-18:0] quotient_q;

    always_ff @(posedge clk) begin
      quotient_q <= quotient;
    end

    assign result = RESULT_WIDTH'(signed'(quotient_q));
  end

endmodule
