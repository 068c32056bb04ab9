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
  // Stage 1: both partial-product arrays to carry-save pairs
  // ---------------------------------------------------------------------------
  logic [ARRAY_WIDTH-1:0] low_sum;
  logic [ARRAY_WIDTH-1:0] low_carry;
  logic [ARRAY_WIDTH-1:0] high_sum;
  logic [ARRAY_WIDTH-1:0] high_carry;

  dpd_mac_array #(
    .T_WIDTH (T_WIDTH)
  ) u_low (
    .multiplier (u[8:0]),
    .t          (t),
    .sum        (low_sum),
    .carry      (low_carry)
  );

  dpd_mac_array #(
    .T_WIDTH (T_WIDTH)
  ) u_high (
    .multiplier (u[17:9]),
    .t          (t),
    .sum        (high_sum),
    .carry      (high_carry)
  );

  logic [ARRAY_WIDTH-1:ARRAY_SETTLED] low_sum_q;
  logic [ARRAY_WIDTH-1:ARRAY_SETTLED] low_carry_q;
  logic [HIGH_WIDTH-1:0]              high_sum_q;
  logic [HIGH_WIDTH-1:ARRAY_SETTLED]  high_carry_q;

  always_ff @(posedge clk) begin
    low_sum_q <= low_sum[ARRAY_WIDTH-1:ARRAY_SETTLED];
    low_carry_q <= low_carry[ARRAY_WIDTH-1:ARRAY_SETTLED];
    high_sum_q <= high_sum[HIGH_WIDTH-1:0];
    high_carry_q <= high_carry[HIGH_WIDTH-1:ARRAY_SETTLED];
  end

  // ---------------------------------------------------------------------------
  // Stage 2: four rows, addend and correction to two rows
  // ---------------------------------------------------------------------------
  logic [5:0][SUM_WIDTH-1:0] rows;
  logic [1:0][SUM_WIDTH-1:0] reduced;

  assign rows[0] = CORRECTION;
  assign rows[1] = SUM_WIDTH'({~addend[17], addend[16:0]}) << 17;
  assign rows[2] = SUM_WIDTH'(low_sum_q) << ARRAY_SETTLED;
  assign rows[3] = SUM_WIDTH'(low_carry_q) << ARRAY_SETTLED;
  assign rows[4] = SUM_WIDTH'(high_sum_q) << 9;
  assign rows[5] = SUM_WIDTH'(high_carry_q) << (ARRAY_SETTLED + 9);

  dpd_csa_tree #(
    .WIDTH    (SUM_WIDTH),
    .ROWS     (6),
    .ROWS_OUT (2)
  ) u_tree (
    .rows_in  (rows),
    .rows_out (reduced)
  );

  logic [SUM_WIDTH-1:SUM_SETTLED] sum_q;
  logic [SUM_WIDTH-1:SUM_SETTLED] carry_q;

  always_ff @(posedge clk) begin
    sum_q <= reduced[0][SUM_WIDTH-1:SUM_SETTLED];
    carry_q <= reduced[1][SUM_WIDTH-1:SUM_SETTLED];
  end

  // ---------------------------------------------------------------------------
  // Stage 3: carry-propagate add, then saturation or cut
  // ---------------------------------------------------------------------------
  logic [SUM_WIDTH-1:SUM_SETTLED] total;

  assign total = sum_q + carry_q;

  logic [SUM_WIDTH-18:0] quotient;

  assign quotient = total[SUM_WIDTH-1:17];

  if (SATURATE) begin : g_saturate
    logic overflow;

    assign overflow = (quotient[SUM_WIDTH-18:RESULT_WIDTH-1] != {(SUM_WIDTH-16-RESULT_WIDTH){quotient[SUM_WIDTH-18]}});

    always_ff @(posedge clk) begin
      result <= overflow ? {quotient[SUM_WIDTH-18], {(RESULT_WIDTH-1){~quotient[SUM_WIDTH-18]}}} : quotient[RESULT_WIDTH-1:0];
    end
  end else begin : g_cut
    logic [SUM_WIDTH-18:0] quotient_q;

    always_ff @(posedge clk) begin
      quotient_q <= quotient;
    end

    assign result = RESULT_WIDTH'(signed'(quotient_q));
  end

endmodule
