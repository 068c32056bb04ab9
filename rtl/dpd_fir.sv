// ----------------------------------------------------------------------------
// dpd_fir.sv : complex direct-form memory filter
// ----------------------------------------------------------------------------

module dpd_fir #(
  parameter int FIR_TAPS = 5
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [17:0]      z_i,
  input  logic [17:0]      z_q,
  input  logic             frame,
  input  logic             marker,
  input  logic [5:0][17:0] h_i,
  input  logic [5:0][17:0] h_q,
  input  logic [5:0][18:0] h_sum,
  output logic [23:0]      y_i,
  output logic [23:0]      y_q,
  output logic             frame_o,
  output logic             marker_o
);

  localparam int PRODUCT_WIDTH = 37;
  localparam int SUM_WIDTH     = 39;
  localparam int ROWS          = 5 * FIR_TAPS + 1;
  localparam int ROWS_MID      = rows_after(ROWS, 3);

  // Booth sign corrections of all products with rounding at bit 14. Each
  // output takes one 10-digit product of an 18-bit sample and one 9-digit
  // product of a 19-bit sample sum or difference per tap.
  localparam longint unsigned SIGNS_PER_TAP   = (64'd349525 << 18) + (64'd87381 << 19);
  localparam longint unsigned CORRECTION_FULL = (64'd1 << 14) - 64'(FIR_TAPS) * SIGNS_PER_TAP;
  localparam logic [SUM_WIDTH-1:0] CORRECTION = CORRECTION_FULL[SUM_WIDTH-1:0];

  // ---------------------------------------------------------------------------
  // Active taps, held as Booth digits
  // ---------------------------------------------------------------------------
  // All taps load on the edge that moves the marker sample into the first
  // delay register, so every product of that output uses the new set.
  logic clk_taps;

  dpd_clock_gate u_gate_taps (
    .clk       (clk),
    .enable    (rst | marker),
    .scan_en   (scan_en),
    .clk_gated (clk_taps)
  );

  logic [FIR_TAPS-1:0][8:0] tap_i_negative_q;
  logic [FIR_TAPS-1:0][8:0] tap_i_one_q;
  logic [FIR_TAPS-1:0][8:0] tap_i_two_q;
  logic [FIR_TAPS-1:0][8:0] tap_q_negative_q;
  logic [FIR_TAPS-1:0][8:0] tap_q_one_q;
  logic [FIR_TAPS-1:0][8:0] tap_q_two_q;
  logic [FIR_TAPS-1:0][9:0] tap_sum_negative_q;
  logic [FIR_TAPS-1:0][9:0] tap_sum_one_q;
  logic [FIR_TAPS-1:0][8:0] tap_sum_two_q;

  for (genvar k = 0; k < FIR_TAPS; k++) begin : g_tap
    localparam logic [17:0] PASS_I = (k == 0) ? 18'd32768 : 18'd0;

    logic [17:0] load_i;
    logic [17:0] load_q;
    logic [18:0] load_sum;
    logic [8:0]  load_i_negative;
    logic [8:0]  load_i_one;
    logic [8:0]  load_i_two;
    logic [8:0]  load_q_negative;
    logic [8:0]  load_q_one;
    logic [8:0]  load_q_two;
    logic [9:0]  load_sum_negative;
    logic [9:0]  load_sum_one;
    logic [9:0]  load_sum_two;

    // Pass-through set after reset
    assign load_i = rst ? PASS_I : h_i[k];
    assign load_q = rst ? 18'd0 : h_q[k];

    assign load_sum = rst ? 19'(PASS_I) : h_sum[k];

    dpd_booth_encode #(
      .WIDTH (18)
    ) u_encode_i (
      .value    (load_i),
      .negative (load_i_negative),
      .one      (load_i_one),
      .two      (load_i_two)
    );

    dpd_booth_encode #(
      .WIDTH (18)
    ) u_encode_q (
      .value    (load_q),
      .negative (load_q_negative),
      .one      (load_q_one),
      .two      (load_q_two)
    );

    dpd_booth_encode #(
      .WIDTH (20)
    ) u_encode_sum (
      .value    ({load_sum[18], load_sum}),
      .negative (load_sum_negative),
      .one      (load_sum_one),
      .two      (load_sum_two)
    );

    // hQ enters only y_i, with a minus, so its digits are held negated. The
    // top digit of a sign-extended sum is -1, 0 or +1, so its two flag is
    // always low and is not registered.
    always_ff @(posedge clk_taps) begin
      tap_i_negative_q[k] <= load_i_negative;
      tap_i_one_q[k] <= load_i_one;
      tap_i_two_q[k] <= load_i_two;
      tap_q_negative_q[k] <= ~load_q_negative;
      tap_q_one_q[k] <= load_q_one;
      tap_q_two_q[k] <= load_q_two;
      tap_sum_negative_q[k] <= load_sum_negative;
      tap_sum_one_q[k] <= load_sum_one;
      tap_sum_two_q[k] <= load_sum_two[8:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: delay line of the sample, its sum and its difference
  // ---------------------------------------------------------------------------
  logic [18:0] z_sum;
  logic [18:0] z_difference;

  assign z_sum = {z_i[17], z_i} + {z_q[17], z_q};
  assign z_difference = {z_q[17], z_q} - {z_i[17], z_i};

  // The sum and the difference have the same lowest bit, which is stored
  // once with the difference.
  logic [FIR_TAPS-1:0][17:0] z_i_q;
  logic [FIR_TAPS-1:0][18:1] z_sum_q;
  logic [FIR_TAPS-1:0][18:0] z_difference_q;

  always_ff @(posedge clk) begin
    z_i_q[0] <= z_i;
    z_sum_q[0] <= z_sum[18:1];
    z_difference_q[0] <= z_difference;
    for (int k = 1; k < FIR_TAPS; k++) begin
      z_i_q[k] <= z_i_q[k-1];
      z_sum_q[k] <= z_sum_q[k-1];
      z_difference_q[k] <= z_difference_q[k-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: three products per tap, one adder level short of seven rows
  // ---------------------------------------------------------------------------
  // The complex product takes three real products:
  //   shared = zI * (hI + hQ)
  //   term_i = -hQ * (zI + zQ)
  //   term_q = hI * (zQ - zI)
  // with y_i = shared + term_i and y_q = shared + term_q. The shared product
  // goes to four rows, with its top-digit +1 as an eleventh row at bit 18,
  // and each term to three rows. Stage 3 takes them to three and two rows.
  // The top-digit +1 of a term has no free place in its own rows, so it is
  // registered beside them and added in stage 3.
  // Only the columns that a row can set and that stage 3 reads are
  // registered. The rows after the first are zero one column above their
  // lowest, so that bit is held apart.
  logic [FIR_TAPS-1:0][34:0]  shared_row0_q;
  logic [FIR_TAPS-1:0][29:5]  shared_row1_q;
  logic [FIR_TAPS-1:0]        shared_row1_bit3_q;
  logic [FIR_TAPS-1:0][35:13] shared_row2_q;
  logic [FIR_TAPS-1:0]        shared_row2_bit11_q;
  logic [FIR_TAPS-1:0][35:19] shared_row3_q;
  logic [FIR_TAPS-1:0]        shared_row3_bit17_q;
  logic [FIR_TAPS-1:0][35:0]  term_i_row0_q;
  logic [FIR_TAPS-1:0][30:5]  term_i_row1_q;
  logic [FIR_TAPS-1:0]        term_i_row1_bit3_q;
  logic [FIR_TAPS-1:0][35:13] term_i_row2_q;
  logic [FIR_TAPS-1:0]        term_i_row2_bit11_q;
  logic [FIR_TAPS-1:0]        term_i_top_q;
  logic [FIR_TAPS-1:0][35:0]  term_q_row0_q;
  logic [FIR_TAPS-1:0][30:5]  term_q_row1_q;
  logic [FIR_TAPS-1:0]        term_q_row1_bit3_q;
  logic [FIR_TAPS-1:0][35:13] term_q_row2_q;
  logic [FIR_TAPS-1:0]        term_q_row2_bit11_q;
  logic [FIR_TAPS-1:0]        term_q_top_q;

  for (genvar k = 0; k < FIR_TAPS; k++) begin : g_product
    logic [9:0][PRODUCT_WIDTH-1:0]  shared_digit_rows;
    logic [10:0][PRODUCT_WIDTH-1:0] shared_rows;
    logic [8:0][PRODUCT_WIDTH-1:0]  term_i_rows;
    logic [8:0][PRODUCT_WIDTH-1:0]  term_q_rows;
    logic [3:0][PRODUCT_WIDTH-1:0]  shared_four;
    logic [2:0][PRODUCT_WIDTH-1:0]  term_i_three;
    logic [2:0][PRODUCT_WIDTH-1:0]  term_q_three;

    dpd_booth_rows #(
      .M_WIDTH (18),
      .DIGITS  (10),
      .WIDTH   (PRODUCT_WIDTH)
    ) u_rows_shared (
      .multiplicand (z_i_q[k]),
      .negative     (tap_sum_negative_q[k]),
      .one          (tap_sum_one_q[k]),
      .two          ({1'b0, tap_sum_two_q[k]}),
      .rows         (shared_digit_rows)
    );

    dpd_booth_rows #(
      .M_WIDTH (19),
      .DIGITS  (9),
      .WIDTH   (PRODUCT_WIDTH)
    ) u_rows_term_i (
      .multiplicand ({z_sum_q[k], z_difference_q[k][0]}),
      .negative     (tap_q_negative_q[k]),
      .one          (tap_q_one_q[k]),
      .two          (tap_q_two_q[k]),
      .rows         (term_i_rows)
    );

    dpd_booth_rows #(
      .M_WIDTH (19),
      .DIGITS  (9),
      .WIDTH   (PRODUCT_WIDTH)
    ) u_rows_term_q (
      .multiplicand (z_difference_q[k]),
      .negative     (tap_i_negative_q[k]),
      .one          (tap_i_one_q[k]),
      .two          (tap_i_two_q[k]),
      .rows         (term_q_rows)
    );

    assign shared_rows = {PRODUCT_WIDTH'(tap_sum_negative_q[k][9]) << 18, shared_digit_rows};

    dpd_csa_tree #(
      .WIDTH    (PRODUCT_WIDTH),
      .ROWS     (11),
      .ROWS_OUT (4)
    ) u_tree_shared (
      .rows_in  (shared_rows),
      .rows_out (shared_four)
    );

    dpd_csa_tree #(
      .WIDTH    (PRODUCT_WIDTH),
      .ROWS     (9),
      .ROWS_OUT (3)
    ) u_tree_term_i (
      .rows_in  (term_i_rows),
      .rows_out (term_i_three)
    );

    dpd_csa_tree #(
      .WIDTH    (PRODUCT_WIDTH),
      .ROWS     (9),
      .ROWS_OUT (3)
    ) u_tree_term_q (
      .rows_in  (term_q_rows),
      .rows_out (term_q_three)
    );

    always_ff @(posedge clk) begin
      shared_row0_q[k] <= shared_four[0][34:0];
      shared_row1_q[k] <= shared_four[1][29:5];
      shared_row1_bit3_q[k] <= shared_four[1][3];
      shared_row2_q[k] <= shared_four[2][35:13];
      shared_row2_bit11_q[k] <= shared_four[2][11];
      shared_row3_q[k] <= shared_four[3][35:19];
      shared_row3_bit17_q[k] <= shared_four[3][17];
      term_i_row0_q[k] <= term_i_three[0][35:0];
      term_i_row1_q[k] <= term_i_three[1][30:5];
      term_i_row1_bit3_q[k] <= term_i_three[1][3];
      term_i_row2_q[k] <= term_i_three[2][35:13];
      term_i_row2_bit11_q[k] <= term_i_three[2][11];
      term_i_top_q[k] <= tap_q_negative_q[k][8];
      term_q_row0_q[k] <= term_q_three[0][35:0];
      term_q_row1_q[k] <= term_q_three[1][30:5];
      term_q_row1_bit3_q[k] <= term_q_three[1][3];
      term_q_row2_q[k] <= term_q_three[2][35:13];
      term_q_row2_bit11_q[k] <= term_q_three[2][11];
      term_q_top_q[k] <= tap_i_negative_q[k][8];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: last level of the products, first three levels of the adder tree
  // ---------------------------------------------------------------------------
  // The rows' lowest columns are constant zero, and no reduced row reaches
  // bit 37. Bit 36 of the first shared row is the complement of bit 35. The
  // carry rows are zero one column above their lowest. A term's top-digit +1
  // sits at bit 16, below the lowest column of the third shared row.
  logic [FIR_TAPS-1:0][2:0][PRODUCT_WIDTH-1:0] shared_reduced;
  logic [FIR_TAPS-1:0][1:0][PRODUCT_WIDTH-1:0] term_i_reduced;
  logic [FIR_TAPS-1:0][1:0][PRODUCT_WIDTH-1:0] term_q_reduced;

  for (genvar k = 0; k < FIR_TAPS; k++) begin : g_finish
    logic [3:0][PRODUCT_WIDTH-1:0] shared_four_rows;
    logic [2:0][PRODUCT_WIDTH-1:0] term_i_three_rows;
    logic [2:0][PRODUCT_WIDTH-1:0] term_q_three_rows;

    assign shared_four_rows[0] = PRODUCT_WIDTH'(shared_row0_q[k]);
    assign shared_four_rows[1] = PRODUCT_WIDTH'({shared_row1_q[k], 1'b0, shared_row1_bit3_q[k]}) << 3;
    assign shared_four_rows[2] = PRODUCT_WIDTH'({shared_row2_q[k], 1'b0, shared_row2_bit11_q[k]}) << 11;
    assign shared_four_rows[3] = PRODUCT_WIDTH'({shared_row3_q[k], 1'b0, shared_row3_bit17_q[k]}) << 17;
    assign term_i_three_rows[0] = PRODUCT_WIDTH'(term_i_row0_q[k]);
    assign term_i_three_rows[1] = PRODUCT_WIDTH'({term_i_row1_q[k], 1'b0, term_i_row1_bit3_q[k]}) << 3;
    assign term_i_three_rows[2] = PRODUCT_WIDTH'({term_i_row2_q[k], 1'b0, term_i_row2_bit11_q[k]}) << 11;
    assign term_q_three_rows[0] = PRODUCT_WIDTH'(term_q_row0_q[k]);
    assign term_q_three_rows[1] = PRODUCT_WIDTH'({term_q_row1_q[k], 1'b0, term_q_row1_bit3_q[k]}) << 3;
    assign term_q_three_rows[2] = PRODUCT_WIDTH'({term_q_row2_q[k], 1'b0, term_q_row2_bit11_q[k]}) << 11;

    dpd_csa_tree #(
      .WIDTH    (PRODUCT_WIDTH),
      .ROWS     (4),
      .ROWS_OUT (3)
    ) u_tree_shared (
      .rows_in  (shared_four_rows),
      .rows_out (shared_reduced[k])
    );

    dpd_csa_tree #(
      .WIDTH    (PRODUCT_WIDTH),
      .ROWS     (3),
      .ROWS_OUT (2)
    ) u_tree_term_i (
      .rows_in  (term_i_three_rows),
      .rows_out (term_i_reduced[k])
    );

    dpd_csa_tree #(
      .WIDTH    (PRODUCT_WIDTH),
      .ROWS     (3),
      .ROWS_OUT (2)
    ) u_tree_term_q (
      .rows_in  (term_q_three_rows),
      .rows_out (term_q_reduced[k])
    );
  end

  logic [ROWS-1:0][SUM_WIDTH-1:0]     tree_i_rows;
  logic [ROWS-1:0][SUM_WIDTH-1:0]     tree_q_rows;
  logic [ROWS_MID-1:0][SUM_WIDTH-1:0] tree_i_mid;
  logic [ROWS_MID-1:0][SUM_WIDTH-1:0] tree_q_mid;
  logic [36:0]                        shared_row0;
  logic [35:4]                        shared_row1;
  logic [35:17]                       shared_row2;

  always_comb begin
    tree_i_rows[0] = CORRECTION;
    tree_q_rows[0] = CORRECTION;
    for (int k = 0; k < FIR_TAPS; k++) begin
      shared_row0 = {~shared_reduced[k][0][35], shared_reduced[k][0][35:0]};
      shared_row1 = {shared_reduced[k][1][35:6], 1'b0, shared_reduced[k][1][4]};
      shared_row2 = {shared_reduced[k][2][35:19], 1'b0, shared_reduced[k][2][17]};
      tree_i_rows[5*k+1] = SUM_WIDTH'(shared_row0);
      tree_i_rows[5*k+2] = SUM_WIDTH'(shared_row1) << 4;
      tree_i_rows[5*k+3] = SUM_WIDTH'({shared_row2, term_i_top_q[k]}) << 16;
      tree_i_rows[5*k+4] = SUM_WIDTH'(term_i_reduced[k][0][35:0]);
      tree_i_rows[5*k+5] = SUM_WIDTH'({term_i_reduced[k][1][36:6], 1'b0, term_i_reduced[k][1][4]}) << 4;
      tree_q_rows[5*k+1] = SUM_WIDTH'(shared_row0);
      tree_q_rows[5*k+2] = SUM_WIDTH'(shared_row1) << 4;
      tree_q_rows[5*k+3] = SUM_WIDTH'({shared_row2, term_q_top_q[k]}) << 16;
      tree_q_rows[5*k+4] = SUM_WIDTH'(term_q_reduced[k][0][35:0]);
      tree_q_rows[5*k+5] = SUM_WIDTH'({term_q_reduced[k][1][36:6], 1'b0, term_q_reduced[k][1][4]}) << 4;
    end
  end

  dpd_csa_tree #(
    .WIDTH    (SUM_WIDTH),
    .ROWS     (ROWS),
    .ROWS_OUT (ROWS_MID)
  ) u_tree_mid_i (
    .rows_in  (tree_i_rows),
    .rows_out (tree_i_mid)
  );

  dpd_csa_tree #(
    .WIDTH    (SUM_WIDTH),
    .ROWS     (ROWS),
    .ROWS_OUT (ROWS_MID)
  ) u_tree_mid_q (
    .rows_in  (tree_q_rows),
    .rows_out (tree_q_mid)
  );

  // Columns that the tree leaves constant are not registered. They are found
  // from the rows' set columns above by the tree's own grouping.
  localparam logic [ROWS_MID-1:0][SUM_WIDTH-1:0] MID_CONSTANT = mid_columns(1'b0);
  localparam logic [ROWS_MID-1:0][SUM_WIDTH-1:0] MID_VALUE    = mid_columns(1'b1);
  localparam int MID_BITS = ROWS_MID * SUM_WIDTH - ones_in(MID_CONSTANT);

  logic [MID_BITS-1:0]                mid_i_q;
  logic [MID_BITS-1:0]                mid_q_q;
  logic [ROWS_MID-1:0][SUM_WIDTH-1:0] mid_i;
  logic [ROWS_MID-1:0][SUM_WIDTH-1:0] mid_q;

  always_ff @(posedge clk) begin
    mid_i_q <= mid_pack(tree_i_mid);
    mid_q_q <= mid_pack(tree_q_mid);
  end

  assign mid_i = mid_unpack(mid_i_q);
  assign mid_q = mid_unpack(mid_q_q);

  // ---------------------------------------------------------------------------
  // Stage 4: adder tree to three rows
  // ---------------------------------------------------------------------------
  logic [2:0][SUM_WIDTH-1:0] tree_i_three;
  logic [2:0][SUM_WIDTH-1:0] tree_q_three;

  dpd_csa_tree #(
    .WIDTH    (SUM_WIDTH),
    .ROWS     (ROWS_MID),
    .ROWS_OUT (3)
  ) u_tree_last_i (
    .rows_in  (mid_i),
    .rows_out (tree_i_three)
  );

  dpd_csa_tree #(
    .WIDTH    (SUM_WIDTH),
    .ROWS     (ROWS_MID),
    .ROWS_OUT (3)
  ) u_tree_last_q (
    .rows_in  (mid_q),
    .rows_out (tree_q_three)
  );

  logic [2:0][SUM_WIDTH-1:0] last_i_q;
  logic [2:0][SUM_WIDTH-1:0] last_q_q;

  always_ff @(posedge clk) begin
    last_i_q <= tree_i_three;
    last_q_q <= tree_q_three;
  end

  // ---------------------------------------------------------------------------
  // Stage 5: last adder level
  // ---------------------------------------------------------------------------
  logic [1:0][SUM_WIDTH-1:0] tree_i_pair;
  logic [1:0][SUM_WIDTH-1:0] tree_q_pair;

  dpd_csa_tree #(
    .WIDTH    (SUM_WIDTH),
    .ROWS     (3),
    .ROWS_OUT (2)
  ) u_tree_pair_i (
    .rows_in  (last_i_q),
    .rows_out (tree_i_pair)
  );

  dpd_csa_tree #(
    .WIDTH    (SUM_WIDTH),
    .ROWS     (3),
    .ROWS_OUT (2)
  ) u_tree_pair_q (
    .rows_in  (last_q_q),
    .rows_out (tree_q_pair)
  );

  // Below LOW_COLUMN at most one row of the pair can be set, so those columns
  // carry nothing. The columns from there to bit 14 only carry into bit 15,
  // so the pair is added there and its carry alone is registered.
  localparam int LOW_COLUMN = pair_low_column();

  logic [15:LOW_COLUMN] low_i;
  logic [15:LOW_COLUMN] low_q;

  assign low_i = {1'b0, tree_i_pair[0][14:LOW_COLUMN]} + {1'b0, tree_i_pair[1][14:LOW_COLUMN]};
  assign low_q = {1'b0, tree_q_pair[0][14:LOW_COLUMN]} + {1'b0, tree_q_pair[1][14:LOW_COLUMN]};

  logic [1:0][SUM_WIDTH-1:15] pair_i_q;
  logic [1:0][SUM_WIDTH-1:15] pair_q_q;
  logic                       low_carry_i_q;
  logic                       low_carry_q_q;

  always_ff @(posedge clk) begin
    for (int row = 0; row < 2; row++) begin
      pair_i_q[row] <= tree_i_pair[row][SUM_WIDTH-1:15];
      pair_q_q[row] <= tree_q_pair[row][SUM_WIDTH-1:15];
    end
    low_carry_i_q <= low_i[15];
    low_carry_q_q <= low_q[15];
  end

  // ---------------------------------------------------------------------------
  // Stage 6: carry-propagate add, rounded sum
  // ---------------------------------------------------------------------------
  logic [23:0] sum_i_q;
  logic [23:0] sum_q_q;

  always_ff @(posedge clk) begin
    sum_i_q <= pair_i_q[0] + pair_i_q[1] + 24'(low_carry_i_q);
    sum_q_q <= pair_q_q[0] + pair_q_q[1] + 24'(low_carry_q_q);
  end

  assign y_i = sum_i_q;
  assign y_q = sum_q_q;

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
  // Constant columns of the adder tree
  // ---------------------------------------------------------------------------
  function automatic logic [SUM_WIDTH-1:0] columns(input int low, input int high);
    logic [SUM_WIDTH-1:0] mask;
    mask = '0;
    for (int column = low; column <= high; column++) begin
      mask[column] = 1'b1;
    end
    return mask;
  endfunction

  function automatic logic [SUM_WIDTH-1:0] majority(input logic [SUM_WIDTH-1:0] a,
                                                    input logic [SUM_WIDTH-1:0] b,
                                                    input logic [SUM_WIDTH-1:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // Constant mask, or the constant values, of the rows after some levels.
  // The set columns of each tap's five rows follow tree_i_rows above. A sum
  // column is constant where its three inputs are, and a carry column where
  // two of its inputs are equal constants.
  function automatic logic [ROWS-1:0][SUM_WIDTH-1:0] tree_columns(input int levels, input logic values);
    logic [ROWS-1:0][SUM_WIDTH-1:0] constant;
    logic [ROWS-1:0][SUM_WIDTH-1:0] value;
    logic [ROWS-1:0][SUM_WIDTH-1:0] constant_next;
    logic [ROWS-1:0][SUM_WIDTH-1:0] value_next;
    logic [SUM_WIDTH-1:0]           zeros;
    logic [SUM_WIDTH-1:0]           ones;
    int                             count;
    int                             groups;

    constant = '0;
    value = '0;
    constant[0] = '1;
    value[0] = CORRECTION;
    for (int k = 0; k < FIR_TAPS; k++) begin
      constant[5*k+1] = ~columns(0, 36);
      constant[5*k+2] = ~(columns(4, 4) | columns(6, 35));
      constant[5*k+3] = ~(columns(16, 17) | columns(19, 35));
      constant[5*k+4] = ~columns(0, 35);
      constant[5*k+5] = ~(columns(4, 4) | columns(6, 36));
    end

    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      if (count > 2) begin
        groups = count / 3;
        constant_next = '0;
        value_next = '0;
        for (int g = 0; g < groups; g++) begin
          constant_next[2*g] = constant[3*g] & constant[3*g+1] & constant[3*g+2];
          value_next[2*g] = (value[3*g] ^ value[3*g+1] ^ value[3*g+2]) & constant_next[2*g];
          zeros = majority(constant[3*g] & ~value[3*g], constant[3*g+1] & ~value[3*g+1],
                           constant[3*g+2] & ~value[3*g+2]);
          ones = majority(constant[3*g] & value[3*g], constant[3*g+1] & value[3*g+1],
                          constant[3*g+2] & value[3*g+2]);
          constant_next[2*g+1] = {zeros[SUM_WIDTH-2:0] | ones[SUM_WIDTH-2:0], 1'b1};
          value_next[2*g+1] = {ones[SUM_WIDTH-2:0], 1'b0};
        end
        for (int r = 3 * groups; r < count; r++) begin
          constant_next[r-groups] = constant[r];
          value_next[r-groups] = value[r];
        end
        count = 2 * groups + count % 3;
        constant = constant_next;
        value = value_next;
      end
    end

    return values ? value : constant;
  endfunction

  function automatic logic [ROWS_MID-1:0][SUM_WIDTH-1:0] mid_columns(input logic values);
    logic [ROWS-1:0][SUM_WIDTH-1:0] rows;
    rows = tree_columns(3, values);
    return rows[ROWS_MID-1:0];
  endfunction

  // Lowest column at which both rows of the last pair can be set, or bit 14
  // where there is none below it. Stages 4 and 5 go on with the same
  // grouping, so the pair is reached within ROWS levels.
  function automatic int pair_low_column();
    logic [ROWS-1:0][SUM_WIDTH-1:0] constant;
    logic [ROWS-1:0][SUM_WIDTH-1:0] value;
    logic [SUM_WIDTH-1:0]           both;
    int                             low;
    constant = tree_columns(ROWS, 1'b0);
    value = tree_columns(ROWS, 1'b1);
    both = (~constant[0] | value[0]) & (~constant[1] | value[1]);
    low = 14;
    for (int column = 13; column >= 0; column--) begin
      if (both[column]) begin
        low = column;
      end
    end
    return low;
  endfunction

  function automatic int ones_in(input logic [ROWS_MID-1:0][SUM_WIDTH-1:0] mask);
    int count;
    count = 0;
    for (int r = 0; r < ROWS_MID; r++) begin
      for (int column = 0; column < SUM_WIDTH; column++) begin
        count += int'(mask[r][column]);
      end
    end
    return count;
  endfunction

  function automatic logic [MID_BITS-1:0] mid_pack(input logic [ROWS_MID-1:0][SUM_WIDTH-1:0] rows);
    logic [MID_BITS-1:0] packed_bits;
    int                  index;
    packed_bits = '0;
    index = 0;
    for (int r = 0; r < ROWS_MID; r++) begin
      for (int column = 0; column < SUM_WIDTH; column++) begin
        if (!MID_CONSTANT[r][column]) begin
          packed_bits[index] = rows[r][column];
          index++;
        end
      end
    end
    return packed_bits;
  endfunction

  function automatic logic [ROWS_MID-1:0][SUM_WIDTH-1:0] mid_unpack(input logic [MID_BITS-1:0] packed_bits);
    logic [ROWS_MID-1:0][SUM_WIDTH-1:0] rows;
    int                                 index;
    rows = MID_VALUE;
    index = 0;
    for (int r = 0; r < ROWS_MID; r++) begin
      for (int column = 0; column < SUM_WIDTH; column++) begin
        if (!MID_CONSTANT[r][column]) begin
          rows[r][column] = packed_bits[index];
          index++;
        end
      end
    end
    return rows;
  endfunction

  // ---------------------------------------------------------------------------
  // Rows left after some levels of 3:2 compression
  // ---------------------------------------------------------------------------
  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      if (count > 2) begin
        count = 2 * (count / 3) + count % 3;
      end
    end
    return count;
  endfunction

endmodule
