// ----------------------------------------------------------------------------
// dpd_magsq.sv : magnitude squared, saturated to 18 bits
// ----------------------------------------------------------------------------

module dpd_magsq (
  input  logic        clk,
  input  logic [15:0] x_i,
  input  logic [15:0] x_q,
  input  logic        frame,
  input  logic        marker,
  output logic [17:0] u,
  output logic [15:0] x_i_o,
  output logic [15:0] x_q_o,
  output logic        frame_o,
  output logic        marker_o
);

  // Both squarers cancel -2 * (2^31 - 2^16), which is 2^17 modulo 2^31
  localparam logic [30:0] CORRECTION = 31'h0002_0000;

  // ---------------------------------------------------------------------------
  // Stage 1: squares to carry-save pairs
  // ---------------------------------------------------------------------------
  logic [31:0] square_i_sum;
  logic [31:0] square_i_carry;
  logic [31:0] square_q_sum;
  logic [31:0] square_q_carry;

  dpd_squarer u_square_i (
    .x     (x_i),
    .sum   (square_i_sum),
    .carry (square_i_carry)
  );

  dpd_squarer u_square_q (
    .x     (x_q),
    .sum   (square_q_sum),
    .carry (square_q_carry)
  );

  // A square is 0 or 1 modulo 4, so bit 1 is zero and bit 0 never reaches
  // bit 13. The carries' lowest columns and their bit 7 are constant zero.
  // I^2 + Q^2 reaches 2^31 for I = Q = -32768 alone, where its lower bits
  // are zero. That case is found from the sample, so bit 31 is not kept and
  // the saturation in stage 3 does not wait for the top of the sum.
  logic [30:2] square_i_sum_q;
  logic [30:8] square_i_carry_q;
  logic        square_i_carry_bit6_q;
  logic [30:2] square_q_sum_q;
  logic [30:8] square_q_carry_q;
  logic        square_q_carry_bit6_q;
  logic        full_scale_q;
  logic        full_scale_2_q;

  always_ff @(posedge clk) begin
    full_scale_q <= (x_i == 16'h8000) & (x_q == 16'h8000);
    square_i_sum_q <= square_i_sum[30:2];
    square_i_carry_q <= square_i_carry[30:8];
    square_i_carry_bit6_q <= square_i_carry[6];
    square_q_sum_q <= square_q_sum[30:2];
    square_q_carry_q <= square_q_carry[30:8];
    square_q_carry_bit6_q <= square_q_carry[6];
  end

  // ---------------------------------------------------------------------------
  // Stage 2: four rows and correction to two rows
  // ---------------------------------------------------------------------------
  logic [4:0][30:0] rows;
  logic [1:0][30:0] reduced;

  assign rows[0] = CORRECTION;
  assign rows[1] = {square_i_sum_q, 2'b0};
  assign rows[2] = {square_i_carry_q, 1'b0, square_i_carry_bit6_q, 6'b0};
  assign rows[3] = {square_q_sum_q, 2'b0};
  assign rows[4] = {square_q_carry_q, 1'b0, square_q_carry_bit6_q, 6'b0};

  dpd_csa_tree #(
    .WIDTH    (31),
    .ROWS     (5),
    .ROWS_OUT (2)
  ) u_tree (
    .rows_in  (rows),
    .rows_out (reduced)
  );

  // The lowest four columns are settled and carry nothing into bit 13. The
  // columns up to bit 12 only carry into bit 13, so the pair is added there
  // and its carry alone is registered.
  logic [13:4] low_total;

  assign low_total = {1'b0, reduced[0][12:4]} + {1'b0, reduced[1][12:4]};

  logic [30:13] sum_q;
  logic [30:13] carry_q;
  logic         low_carry_q;

  always_ff @(posedge clk) begin
    full_scale_2_q <= full_scale_q;
    sum_q <= reduced[0][30:13];
    carry_q <= reduced[1][30:13];
    low_carry_q <= low_total[13];
  end

  // ---------------------------------------------------------------------------
  // Stage 3: carry-propagate add and saturation
  // ---------------------------------------------------------------------------
  logic [30:13] total;

  assign total = sum_q + carry_q + 18'(low_carry_q);

  // Named as a quotient register, so that synthesis bounds it with the other
  // registers behind carry-propagate adders
  logic [17:0] quotient_q;

  always_ff @(posedge clk) begin
    quotient_q <= full_scale_2_q ? 18'h3ffff : total[30:13];
  end

  assign u = quotient_q;

  // ---------------------------------------------------------------------------
  // Sample and side bits
  // ---------------------------------------------------------------------------
  logic [2:0][15:0] x_i_q;
  logic [2:0][15:0] x_q_q;
  logic [2:0]       frame_q;
  logic [2:0]       marker_q;

  // Every stage of the sample line holds the complement of the one before,
  // so that it loads the inverted flop output without an inverter.
  always_ff @(posedge clk) begin
    x_i_q <= ~{x_i_q[1:0], x_i};
    x_q_q <= ~{x_q_q[1:0], x_q};
    frame_q <= {frame_q[1:0], frame};
    marker_q <= {marker_q[1:0], marker};
  end

  assign x_i_o = ~x_i_q[2];
  assign x_q_o = ~x_q_q[2];
  assign frame_o = frame_q[2];
  assign marker_o = marker_q[2];

endmodule
