// ----------------------------------------------------------------------------
// dpd_rotator.sv : complex gain applied to the aligned sample
// ----------------------------------------------------------------------------

module dpd_rotator (
  input  logic        clk,
  input  logic [17:0] gain,
  input  logic [17:0] cos,
  input  logic [17:0] sin,
  input  logic [15:0] x_i,
  input  logic [15:0] x_q,
  input  logic        frame,
  input  logic        marker,
  output logic [17:0] z_i,
  output logic [17:0] z_q,
  output logic        frame_o,
  output logic        marker_o
);

  // Booth sign corrections, with the rounding constant of the rotation
  localparam longint unsigned SCALE_BASE  = 64'd0 - (64'd21845 << 18);
  localparam longint unsigned ROTATE_BASE = (64'd1 << 15) - ((64'd2 * 64'd87381) << 18);

  localparam logic [33:0] SCALE_CORRECTION  = SCALE_BASE[33:0];
  localparam logic [35:0] ROTATE_CORRECTION = ROTATE_BASE[35:0];

  // ---------------------------------------------------------------------------
  // Stage 1: gain times sample to four rows, Booth digits of the sample
  // ---------------------------------------------------------------------------
  logic [7:0] x_i_negative;
  logic [7:0] x_i_one;
  logic [7:0] x_i_two;
  logic [7:0] x_q_negative;
  logic [7:0] x_q_one;
  logic [7:0] x_q_two;

  dpd_booth_encode #(
    .WIDTH (16)
  ) u_encode_i (
    .value    (x_i),
    .negative (x_i_negative),
    .one      (x_i_one),
    .two      (x_i_two)
  );

  dpd_booth_encode #(
    .WIDTH (16)
  ) u_encode_q (
    .value    (x_q),
    .negative (x_q_negative),
    .one      (x_q_one),
    .two      (x_q_two)
  );

  logic [7:0][33:0] scale_i_rows;
  logic [7:0][33:0] scale_q_rows;
  logic [3:0][33:0] scale_i_four;
  logic [3:0][33:0] scale_q_four;

  dpd_booth_rows #(
    .M_WIDTH (18),
    .DIGITS  (8),
    .WIDTH   (34)
  ) u_rows_i (
    .multiplicand (gain),
    .negative     (x_i_negative),
    .one          (x_i_one),
    .two          (x_i_two),
    .rows         (scale_i_rows)
  );

  dpd_booth_rows #(
    .M_WIDTH (18),
    .DIGITS  (8),
    .WIDTH   (34)
  ) u_rows_q (
    .multiplicand (gain),
    .negative     (x_q_negative),
    .one          (x_q_one),
    .two          (x_q_two),
    .rows         (scale_q_rows)
  );

  dpd_csa_tree #(
    .WIDTH    (34),
    .ROWS     (8),
    .ROWS_OUT (4)
  ) u_tree_scale_i (
    .rows_in  (scale_i_rows),
    .rows_out (scale_i_four)
  );

  dpd_csa_tree #(
    .WIDTH    (34),
    .ROWS     (8),
    .ROWS_OUT (4)
  ) u_tree_scale_q (
    .rows_in  (scale_q_rows),
    .rows_out (scale_q_four)
  );

  // Only the columns that a row can set and that stage 2 reads are
  // registered. The second, third and fourth rows are zero one column above
  // their lowest, so that bit is held apart.
  logic [28:2]  scale_i_row0_q;
  logic [23:4]  scale_i_row1_q;
  logic         scale_i_row1_bit2_q;
  logic [32:9]  scale_i_row2_q;
  logic         scale_i_row2_bit7_q;
  logic [31:13] scale_i_row3_q;
  logic         scale_i_row3_bit11_q;
  logic         scale_i_negative_q;
  logic [28:2]  scale_q_row0_q;
  logic [23:4]  scale_q_row1_q;
  logic         scale_q_row1_bit2_q;
  logic [32:9]  scale_q_row2_q;
  logic         scale_q_row2_bit7_q;
  logic [31:13] scale_q_row3_q;
  logic         scale_q_row3_bit11_q;
  logic         scale_q_negative_q;

  always_ff @(posedge clk) begin
    scale_i_row0_q <= scale_i_four[0][28:2];
    scale_i_row1_q <= scale_i_four[1][23:4];
    scale_i_row1_bit2_q <= scale_i_four[1][2];
    scale_i_row2_q <= scale_i_four[2][32:9];
    scale_i_row2_bit7_q <= scale_i_four[2][7];
    scale_i_row3_q <= scale_i_four[3][31:13];
    scale_i_row3_bit11_q <= scale_i_four[3][11];
    scale_i_negative_q <= x_i_negative[7];
    scale_q_row0_q <= scale_q_four[0][28:2];
    scale_q_row1_q <= scale_q_four[1][23:4];
    scale_q_row1_bit2_q <= scale_q_four[1][2];
    scale_q_row2_q <= scale_q_four[2][32:9];
    scale_q_row2_bit7_q <= scale_q_four[2][7];
    scale_q_row3_q <= scale_q_four[3][31:13];
    scale_q_row3_bit11_q <= scale_q_four[3][11];
    scale_q_negative_q <= x_q_negative[7];
  end

  // ---------------------------------------------------------------------------
  // Stage 2: last two levels of the products, correction and rounding at
  // bit 14
  // ---------------------------------------------------------------------------
  logic [3:0][33:0] scale_i_rows_1;
  logic [3:0][33:0] scale_q_rows_1;
  logic [1:0][33:0] scale_i_pair;
  logic [1:0][33:0] scale_q_pair;

  assign scale_i_rows_1[0] = 34'(scale_i_row0_q) << 2;
  assign scale_i_rows_1[1] = 34'({scale_i_row1_q, 1'b0, scale_i_row1_bit2_q}) << 2;
  assign scale_i_rows_1[2] = 34'({scale_i_row2_q, 1'b0, scale_i_row2_bit7_q}) << 7;
  assign scale_i_rows_1[3] = 34'({scale_i_row3_q, 1'b0, scale_i_row3_bit11_q}) << 11;
  assign scale_q_rows_1[0] = 34'(scale_q_row0_q) << 2;
  assign scale_q_rows_1[1] = 34'({scale_q_row1_q, 1'b0, scale_q_row1_bit2_q}) << 2;
  assign scale_q_rows_1[2] = 34'({scale_q_row2_q, 1'b0, scale_q_row2_bit7_q}) << 7;
  assign scale_q_rows_1[3] = 34'({scale_q_row3_q, 1'b0, scale_q_row3_bit11_q}) << 11;

  dpd_csa_tree #(
    .WIDTH    (34),
    .ROWS     (4),
    .ROWS_OUT (2)
  ) u_pair_scale_i (
    .rows_in  (scale_i_rows_1),
    .rows_out (scale_i_pair)
  );

  dpd_csa_tree #(
    .WIDTH    (34),
    .ROWS     (4),
    .ROWS_OUT (2)
  ) u_pair_scale_q (
    .rows_in  (scale_q_rows_1),
    .rows_out (scale_q_pair)
  );

  // Bit 33 of both rows and the lowest columns are constant zero or carry
  // nothing into bit 15. Bit 5 of the carry row is zero too.
  // The top digit's +1 and the rounding constant share bits 15 and 14 of the
  // correction row, as 1 + negative there.
  logic [2:0][33:0] scale_i_rows_2;
  logic [2:0][33:0] scale_q_rows_2;
  logic [1:0][33:0] scale_i_reduced;
  logic [1:0][33:0] scale_q_reduced;

  assign scale_i_rows_2[0] = SCALE_CORRECTION | (34'({scale_i_negative_q, ~scale_i_negative_q}) << 14);
  assign scale_i_rows_2[1] = 34'(scale_i_pair[0][32:4]) << 4;
  assign scale_i_rows_2[2] = 34'({scale_i_pair[1][32:6], 1'b0, scale_i_pair[1][4]}) << 4;
  assign scale_q_rows_2[0] = SCALE_CORRECTION | (34'({scale_q_negative_q, ~scale_q_negative_q}) << 14);
  assign scale_q_rows_2[1] = 34'(scale_q_pair[0][32:4]) << 4;
  assign scale_q_rows_2[2] = 34'({scale_q_pair[1][32:6], 1'b0, scale_q_pair[1][4]}) << 4;

  dpd_csa_tree #(
    .WIDTH    (34),
    .ROWS     (3),
    .ROWS_OUT (2)
  ) u_tree_round_i (
    .rows_in  (scale_i_rows_2),
    .rows_out (scale_i_reduced)
  );

  dpd_csa_tree #(
    .WIDTH    (34),
    .ROWS     (3),
    .ROWS_OUT (2)
  ) u_tree_round_q (
    .rows_in  (scale_q_rows_2),
    .rows_out (scale_q_reduced)
  );

  // The columns below bit 15 only carry into the scaled sample, so the pair
  // is added there and its carry alone is registered. Bit 33 of the sum row
  // is always set, so it is not registered.
  logic [15:5] scale_i_low;
  logic [15:5] scale_q_low;

  assign scale_i_low = {1'b0, scale_i_reduced[0][14:5]} + {1'b0, scale_i_reduced[1][14:5]};
  assign scale_q_low = {1'b0, scale_q_reduced[0][14:5]} + {1'b0, scale_q_reduced[1][14:5]};

  logic [32:15] scale_i_sum_2_q;
  logic [33:15] scale_i_carry_2_q;
  logic         scale_i_low_carry_q;
  logic [32:15] scale_q_sum_2_q;
  logic [33:15] scale_q_carry_2_q;
  logic         scale_q_low_carry_q;

  always_ff @(posedge clk) begin
    scale_i_sum_2_q <= scale_i_reduced[0][32:15];
    scale_i_carry_2_q <= scale_i_reduced[1][33:15];
    scale_i_low_carry_q <= scale_i_low[15];
    scale_q_sum_2_q <= scale_q_reduced[0][32:15];
    scale_q_carry_2_q <= scale_q_reduced[1][33:15];
    scale_q_low_carry_q <= scale_q_low[15];
  end

  // ---------------------------------------------------------------------------
  // Stage 3: scaled sample, saturated to 18 bits
  // ---------------------------------------------------------------------------
  logic [33:15] scale_i_total;
  logic [33:15] scale_q_total;

  assign scale_i_total = {1'b1, scale_i_sum_2_q} + scale_i_carry_2_q + 19'(scale_i_low_carry_q);
  assign scale_q_total = {1'b1, scale_q_sum_2_q} + scale_q_carry_2_q + 19'(scale_q_low_carry_q);

  // The scaled and the rotated sample are named as quotient registers, so
  // that synthesis bounds them with the other registers behind
  // carry-propagate adders.
  logic [17:0] scale_i_quotient_q;
  logic [17:0] scale_q_quotient_q;

  always_ff @(posedge clk) begin
    scale_i_quotient_q <= saturate_19(scale_i_total);
    scale_q_quotient_q <= saturate_19(scale_q_total);
  end

  // ---------------------------------------------------------------------------
  // Cosine and sine, delayed to meet the scaled sample
  // ---------------------------------------------------------------------------
  logic [1:0][17:0] cos_q;
  logic [1:0][17:0] sin_q;

  always_ff @(posedge clk) begin
    cos_q <= {cos_q[0], cos};
    sin_q <= {sin_q[0], sin};
  end

  logic [8:0] cos_negative;
  logic [8:0] cos_one;
  logic [8:0] cos_two;
  logic [8:0] sin_negative;
  logic [8:0] sin_one;
  logic [8:0] sin_two;

  dpd_booth_encode #(
    .WIDTH (18)
  ) u_encode_cos (
    .value    (cos_q[1]),
    .negative (cos_negative),
    .one      (cos_one),
    .two      (cos_two)
  );

  dpd_booth_encode #(
    .WIDTH (18)
  ) u_encode_sin (
    .value    (sin_q[1]),
    .negative (sin_negative),
    .one      (sin_one),
    .two      (sin_two)
  );

  logic [8:0] cos_negative_q;
  logic [8:0] cos_one_q;
  logic [8:0] cos_two_q;
  logic [8:0] sin_negative_q;
  logic [8:0] sin_one_q;
  logic [8:0] sin_two_q;

  always_ff @(posedge clk) begin
    cos_negative_q <= cos_negative;
    cos_one_q <= cos_one;
    cos_two_q <= cos_two;
    sin_negative_q <= sin_negative;
    sin_one_q <= sin_one;
    sin_two_q <= sin_two;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: the four rotation products, two per output
  // ---------------------------------------------------------------------------
  // -sin is taken by inverting the negative flags of the sine digits. The two
  // top-digit +1 terms of each output add to a two-bit row at bit 16.
  logic [8:0][35:0] rotate_i_cos_rows;
  logic [8:0][35:0] rotate_q_sin_rows;
  logic [8:0][35:0] rotate_i_sin_rows;
  logic [8:0][35:0] rotate_q_cos_rows;

  dpd_booth_rows #(
    .M_WIDTH (18),
    .DIGITS  (9),
    .WIDTH   (36)
  ) u_rows_i_cos (
    .multiplicand (scale_i_quotient_q),
    .negative     (cos_negative_q),
    .one          (cos_one_q),
    .two          (cos_two_q),
    .rows         (rotate_i_cos_rows)
  );

  dpd_booth_rows #(
    .M_WIDTH (18),
    .DIGITS  (9),
    .WIDTH   (36)
  ) u_rows_q_sin (
    .multiplicand (scale_q_quotient_q),
    .negative     (~sin_negative_q),
    .one          (sin_one_q),
    .two          (sin_two_q),
    .rows         (rotate_q_sin_rows)
  );

  dpd_booth_rows #(
    .M_WIDTH (18),
    .DIGITS  (9),
    .WIDTH   (36)
  ) u_rows_i_sin (
    .multiplicand (scale_i_quotient_q),
    .negative     (sin_negative_q),
    .one          (sin_one_q),
    .two          (sin_two_q),
    .rows         (rotate_i_sin_rows)
  );

  dpd_booth_rows #(
    .M_WIDTH (18),
    .DIGITS  (9),
    .WIDTH   (36)
  ) u_rows_q_cos (
    .multiplicand (scale_q_quotient_q),
    .negative     (cos_negative_q),
    .one          (cos_one_q),
    .two          (cos_two_q),
    .rows         (rotate_q_cos_rows)
  );

  logic [18:0][35:0] rotate_i_rows;
  logic [18:0][35:0] rotate_q_rows;
  logic [1:0]        top_i;
  logic [1:0]        top_q;

  assign top_i = {1'b0, cos_negative_q[8]} + {1'b0, ~sin_negative_q[8]};
  assign top_q = {1'b0, cos_negative_q[8]} + {1'b0, sin_negative_q[8]};
  assign rotate_i_rows = {36'(top_i) << 16, rotate_q_sin_rows, rotate_i_cos_rows};
  assign rotate_q_rows = {36'(top_q) << 16, rotate_q_cos_rows, rotate_i_sin_rows};

  logic [5:0][35:0] rotate_i_six;
  logic [5:0][35:0] rotate_q_six;

  dpd_csa_tree #(
    .WIDTH    (36),
    .ROWS     (19),
    .ROWS_OUT (6)
  ) u_tree_rotate_i (
    .rows_in  (rotate_i_rows),
    .rows_out (rotate_i_six)
  );

  dpd_csa_tree #(
    .WIDTH    (36),
    .ROWS     (19),
    .ROWS_OUT (6)
  ) u_tree_rotate_q (
    .rows_in  (rotate_q_rows),
    .rows_out (rotate_q_six)
  );

  // Only the columns that a row can set and that stage 5 reads are
  // registered. The odd rows are zero one column above their lowest, so
  // that bit is held apart. Q's lowest column is not read, because stage 5
  // takes bit 1 of its second reduced row from I.
  logic [34:0]   rotate_i_row0_q;
  logic [29:5]   rotate_i_row1_q;
  logic          rotate_i_row1_bit3_q;
  logic [34:0]   rotate_i_row2_q;
  logic [29:5]   rotate_i_row3_q;
  logic          rotate_i_row3_bit3_q;
  logic [34:9]   rotate_i_row4_q;
  logic          rotate_i_row4_bit7_q;
  logic [35:14]  rotate_i_row5_q;
  logic          rotate_i_row5_bit12_q;
  logic [34:1]   rotate_q_row0_q;
  logic [29:5]   rotate_q_row1_q;
  logic          rotate_q_row1_bit3_q;
  logic [34:1]   rotate_q_row2_q;
  logic [29:5]   rotate_q_row3_q;
  logic          rotate_q_row3_bit3_q;
  logic [34:9]   rotate_q_row4_q;
  logic          rotate_q_row4_bit7_q;
  logic [35:14]  rotate_q_row5_q;
  logic          rotate_q_row5_bit12_q;

  always_ff @(posedge clk) begin
    rotate_i_row0_q <= rotate_i_six[0][34:0];
    rotate_i_row1_q <= rotate_i_six[1][29:5];
    rotate_i_row1_bit3_q <= rotate_i_six[1][3];
    rotate_i_row2_q <= rotate_i_six[2][34:0];
    rotate_i_row3_q <= rotate_i_six[3][29:5];
    rotate_i_row3_bit3_q <= rotate_i_six[3][3];
    rotate_i_row4_q <= rotate_i_six[4][34:9];
    rotate_i_row4_bit7_q <= rotate_i_six[4][7];
    rotate_i_row5_q <= rotate_i_six[5][35:14];
    rotate_i_row5_bit12_q <= rotate_i_six[5][12];
    rotate_q_row0_q <= rotate_q_six[0][34:1];
    rotate_q_row1_q <= rotate_q_six[1][29:5];
    rotate_q_row1_bit3_q <= rotate_q_six[1][3];
    rotate_q_row2_q <= rotate_q_six[2][34:1];
    rotate_q_row3_q <= rotate_q_six[3][29:5];
    rotate_q_row3_bit3_q <= rotate_q_six[3][3];
    rotate_q_row4_q <= rotate_q_six[4][34:9];
    rotate_q_row4_bit7_q <= rotate_q_six[4][7];
    rotate_q_row5_q <= rotate_q_six[5][35:14];
    rotate_q_row5_bit12_q <= rotate_q_six[5][12];
  end

  // ---------------------------------------------------------------------------
  // Stage 5: last level of the products, then four rows and correction to
  // two rows
  // ---------------------------------------------------------------------------
  logic [5:0][35:0] rotate_i_rows_4;
  logic [5:0][35:0] rotate_q_rows_4;
  logic [3:0][35:0] rotate_i_reduced;
  logic [3:0][35:0] rotate_q_reduced;

  assign rotate_i_rows_4[0] = 36'(rotate_i_row0_q);
  assign rotate_i_rows_4[1] = 36'({rotate_i_row1_q, 1'b0, rotate_i_row1_bit3_q}) << 3;
  assign rotate_i_rows_4[2] = 36'(rotate_i_row2_q);
  assign rotate_i_rows_4[3] = 36'({rotate_i_row3_q, 1'b0, rotate_i_row3_bit3_q}) << 3;
  assign rotate_i_rows_4[4] = 36'({rotate_i_row4_q, 1'b0, rotate_i_row4_bit7_q}) << 7;
  assign rotate_i_rows_4[5] = 36'({rotate_i_row5_q, 1'b0, rotate_i_row5_bit12_q}) << 12;
  assign rotate_q_rows_4[0] = 36'(rotate_q_row0_q) << 1;
  assign rotate_q_rows_4[1] = 36'({rotate_q_row1_q, 1'b0, rotate_q_row1_bit3_q}) << 3;
  assign rotate_q_rows_4[2] = 36'(rotate_q_row2_q) << 1;
  assign rotate_q_rows_4[3] = 36'({rotate_q_row3_q, 1'b0, rotate_q_row3_bit3_q}) << 3;
  assign rotate_q_rows_4[4] = 36'({rotate_q_row4_q, 1'b0, rotate_q_row4_bit7_q}) << 7;
  assign rotate_q_rows_4[5] = 36'({rotate_q_row5_q, 1'b0, rotate_q_row5_bit12_q}) << 12;

  dpd_csa_tree #(
    .WIDTH    (36),
    .ROWS     (6),
    .ROWS_OUT (4)
  ) u_four_rotate_i (
    .rows_in  (rotate_i_rows_4),
    .rows_out (rotate_i_reduced)
  );

  dpd_csa_tree #(
    .WIDTH    (36),
    .ROWS     (6),
    .ROWS_OUT (4)
  ) u_four_rotate_q (
    .rows_in  (rotate_q_rows_4),
    .rows_out (rotate_q_reduced)
  );

  logic [4:0][35:0] rotate_i_rows_5;
  logic [4:0][35:0] rotate_q_rows_5;
  logic [1:0][35:0] rotate_i_pair;
  logic [1:0][35:0] rotate_q_pair;

  assign rotate_i_rows_5[0] = ROTATE_CORRECTION;
  assign rotate_i_rows_5[1] = 36'(rotate_i_reduced[0][34:1]) << 1;
  assign rotate_i_rows_5[2] = 36'(rotate_i_reduced[1][35:1]) << 1;
  assign rotate_i_rows_5[3] = 36'({rotate_i_reduced[2][35:5], 1'b0, rotate_i_reduced[2][3]}) << 3;
  assign rotate_i_rows_5[4] = 36'({rotate_i_reduced[3][35:10], 1'b0, rotate_i_reduced[3][8]}) << 8;
  assign rotate_q_rows_5[0] = ROTATE_CORRECTION;
  assign rotate_q_rows_5[1] = 36'(rotate_q_reduced[0][34:1]) << 1;
  assign rotate_q_rows_5[2] = 36'({rotate_q_reduced[1][35:2], rotate_i_reduced[1][1]}) << 1;
  assign rotate_q_rows_5[3] = 36'({rotate_q_reduced[2][35:5], 1'b0, rotate_q_reduced[2][3]}) << 3;
  assign rotate_q_rows_5[4] = 36'({rotate_q_reduced[3][35:10], 1'b0, rotate_q_reduced[3][8]}) << 8;

  dpd_csa_tree #(
    .WIDTH    (36),
    .ROWS     (5),
    .ROWS_OUT (2)
  ) u_tree_final_i (
    .rows_in  (rotate_i_rows_5),
    .rows_out (rotate_i_pair)
  );

  dpd_csa_tree #(
    .WIDTH    (36),
    .ROWS     (5),
    .ROWS_OUT (2)
  ) u_tree_final_q (
    .rows_in  (rotate_q_rows_5),
    .rows_out (rotate_q_pair)
  );

  logic [35:4] rotate_i_sum_q;
  logic [35:4] rotate_i_carry_q;
  logic [35:4] rotate_q_sum_q;
  logic [35:4] rotate_q_carry_q;

  always_ff @(posedge clk) begin
    rotate_i_sum_q <= rotate_i_pair[0][35:4];
    rotate_i_carry_q <= rotate_i_pair[1][35:4];
    rotate_q_sum_q <= rotate_q_pair[0][35:4];
    rotate_q_carry_q <= rotate_q_pair[1][35:4];
  end

  // ---------------------------------------------------------------------------
  // Stage 6: rotated sample, saturated to 18 bits
  // ---------------------------------------------------------------------------
  logic [35:4] rotate_i_total;
  logic [35:4] rotate_q_total;

  assign rotate_i_total = rotate_i_sum_q + rotate_i_carry_q;
  assign rotate_q_total = rotate_q_sum_q + rotate_q_carry_q;

  logic [17:0] rotate_i_quotient_q;
  logic [17:0] rotate_q_quotient_q;

  always_ff @(posedge clk) begin
    rotate_i_quotient_q <= saturate_20(rotate_i_total[35:16]);
    rotate_q_quotient_q <= saturate_20(rotate_q_total[35:16]);
  end

  assign z_i = rotate_i_quotient_q;
  assign z_q = rotate_q_quotient_q;

  // ---------------------------------------------------------------------------
  // Side bits
  // ---------------------------------------------------------------------------
  logic [5:0] frame_q;
  logic [5:0] marker_q;

  always_ff @(posedge clk) begin
    frame_q <= {frame_q[4:0], frame};
    marker_q <= {marker_q[4:0], marker};
  end

  assign frame_o = frame_q[5];
  assign marker_o = marker_q[5];

  // ---------------------------------------------------------------------------
  // Saturation to 18 bits
  // ---------------------------------------------------------------------------
  function automatic logic [17:0] saturate_19(input logic [18:0] value);
    if (value[18:17] == 2'b01) begin
      return 18'h1ffff;
    end else if (value[18:17] == 2'b10) begin
      return 18'h20000;
    end else begin
      return value[17:0];
    end
  endfunction

  function automatic logic [17:0] saturate_20(input logic [19:0] value);
    if (value[19:17] != {3{value[19]}}) begin
      return {value[19], {17{~value[19]}}};
    end else begin
      return value[17:0];
    end
  endfunction

endmodule
