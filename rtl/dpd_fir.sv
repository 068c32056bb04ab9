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
  output logic [23:0]      y_i,
  output logic [23:0]      y_q,
  output logic             frame_o,
  output logic             marker_o
);

  localparam int PAIR_WIDTH = 36;
  localparam int SUM_WIDTH  = 39;
  localparam int ROWS       = 4 * FIR_TAPS + 1;
  localparam int ROWS_MID   = rows_after(ROWS, 4);

  // Booth sign corrections of all products with rounding at bit 14
  localparam longint unsigned CORRECTION_FULL = (64'd1 << 14)
                                              - ((64'd2 * FIR_TAPS * 64'd87381) << 18);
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

  for (genvar k = 0; k < FIR_TAPS; k++) begin : g_tap
    localparam logic [17:0] PASS_I = (k == 0) ? 18'd32768 : 18'd0;

    logic [17:0] load_i;
    logic [17:0] load_q;
    logic [8:0]  load_i_negative;
    logic [8:0]  load_i_one;
    logic [8:0]  load_i_two;
    logic [8:0]  load_q_negative;
    logic [8:0]  load_q_one;
    logic [8:0]  load_q_two;

    // Pass-through set after reset
    assign load_i = rst ? PASS_I : h_i[k];
    assign load_q = rst ? 18'd0 : h_q[k];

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

    always_ff @(posedge clk_taps) begin
      tap_i_negative_q[k] <= load_i_negative;
      tap_i_one_q[k] <= load_i_one;
      tap_i_two_q[k] <= load_i_two;
      tap_q_negative_q[k] <= load_q_negative;
      tap_q_one_q[k] <= load_q_one;
      tap_q_two_q[k] <= load_q_two;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: delay line
  // ---------------------------------------------------------------------------
  logic [FIR_TAPS-1:0][17:0] z_i_q;
  logic [FIR_TAPS-1:0][17:0] z_q_q;

  always_ff @(posedge clk) begin
    z_i_q[0] <= z_i;
    z_q_q[0] <= z_q;
    for (int k = 1; k < FIR_TAPS; k++) begin
      z_i_q[k] <= z_i_q[k-1];
      z_q_q[k] <= z_q_q[k-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: all products, two per output and tap, to four rows
  // ---------------------------------------------------------------------------
  // y_i takes hI*zI - hQ*zQ, the minus by inverting the negative flags of the
  // hQ digits. The two top-digit +1 terms of a pair add to a row at bit 16.
  // No reduced row of a pair reaches bit 36. The rows' lowest columns and
  // the top bit of the first row are constant zero and are not registered.
  logic [FIR_TAPS-1:0][34:0] pair_i_row0_q;
  logic [FIR_TAPS-1:0][35:1] pair_i_row1_q;
  logic [FIR_TAPS-1:0][35:3] pair_i_row2_q;
  logic [FIR_TAPS-1:0][35:8] pair_i_row3_q;
  logic [FIR_TAPS-1:0][34:0] pair_q_row0_q;
  logic [FIR_TAPS-1:0][35:1] pair_q_row1_q;
  logic [FIR_TAPS-1:0][35:3] pair_q_row2_q;
  logic [FIR_TAPS-1:0][35:8] pair_q_row3_q;

  for (genvar k = 0; k < FIR_TAPS; k++) begin : g_product
    logic [8:0][PAIR_WIDTH-1:0]  i_by_i_rows;
    logic [8:0][PAIR_WIDTH-1:0]  q_by_q_rows;
    logic [8:0][PAIR_WIDTH-1:0]  i_by_q_rows;
    logic [8:0][PAIR_WIDTH-1:0]  q_by_i_rows;
    logic [1:0]                  top_i;
    logic [1:0]                  top_q;
    logic [18:0][PAIR_WIDTH-1:0] rows_i;
    logic [18:0][PAIR_WIDTH-1:0] rows_q;
    logic [3:0][PAIR_WIDTH-1:0]  reduced_i;
    logic [3:0][PAIR_WIDTH-1:0]  reduced_q;

    dpd_booth_rows #(
      .M_WIDTH (18),
      .DIGITS  (9),
      .WIDTH   (PAIR_WIDTH)
    ) u_rows_i_by_i (
      .multiplicand (z_i_q[k]),
      .negative     (tap_i_negative_q[k]),
      .one          (tap_i_one_q[k]),
      .two          (tap_i_two_q[k]),
      .rows         (i_by_i_rows)
    );

    dpd_booth_rows #(
      .M_WIDTH (18),
      .DIGITS  (9),
      .WIDTH   (PAIR_WIDTH)
    ) u_rows_q_by_q (
      .multiplicand (z_q_q[k]),
      .negative     (~tap_q_negative_q[k]),
      .one          (tap_q_one_q[k]),
      .two          (tap_q_two_q[k]),
      .rows         (q_by_q_rows)
    );

    dpd_booth_rows #(
      .M_WIDTH (18),
      .DIGITS  (9),
      .WIDTH   (PAIR_WIDTH)
    ) u_rows_i_by_q (
      .multiplicand (z_q_q[k]),
      .negative     (tap_i_negative_q[k]),
      .one          (tap_i_one_q[k]),
      .two          (tap_i_two_q[k]),
      .rows         (i_by_q_rows)
    );

    dpd_booth_rows #(
      .M_WIDTH (18),
      .DIGITS  (9),
      .WIDTH   (PAIR_WIDTH)
    ) u_rows_q_by_i (
      .multiplicand (z_i_q[k]),
      .negative     (tap_q_negative_q[k]),
      .one          (tap_q_one_q[k]),
      .two          (tap_q_two_q[k]),
      .rows         (q_by_i_rows)
    );

    assign top_i = {1'b0, tap_i_negative_q[k][8]} + {1'b0, ~tap_q_negative_q[k][8]};
    assign top_q = {1'b0, tap_i_negative_q[k][8]} + {1'b0, tap_q_negative_q[k][8]};
    assign rows_i = {PAIR_WIDTH'(top_i) << 16, q_by_q_rows, i_by_i_rows};
    assign rows_q = {PAIR_WIDTH'(top_q) << 16, q_by_i_rows, i_by_q_rows};

    dpd_csa_tree #(
      .WIDTH    (PAIR_WIDTH),
      .ROWS     (19),
      .ROWS_OUT (4)
    ) u_tree_i (
      .rows_in  (rows_i),
      .rows_out (reduced_i)
    );

    dpd_csa_tree #(
      .WIDTH    (PAIR_WIDTH),
      .ROWS     (19),
      .ROWS_OUT (4)
    ) u_tree_q (
      .rows_in  (rows_q),
      .rows_out (reduced_q)
    );

    always_ff @(posedge clk) begin
      pair_i_row0_q[k] <= reduced_i[0][34:0];
      pair_i_row1_q[k] <= reduced_i[1][35:1];
      pair_i_row2_q[k] <= reduced_i[2][35:3];
      pair_i_row3_q[k] <= reduced_i[3][35:8];
      pair_q_row0_q[k] <= reduced_q[0][34:0];
      pair_q_row1_q[k] <= reduced_q[1][35:1];
      pair_q_row2_q[k] <= reduced_q[2][35:3];
      pair_q_row3_q[k] <= reduced_q[3][35:8];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: first four levels of the adder tree
  // ---------------------------------------------------------------------------
  logic [ROWS-1:0][SUM_WIDTH-1:0]     tree_i_rows;
  logic [ROWS-1:0][SUM_WIDTH-1:0]     tree_q_rows;
  logic [ROWS_MID-1:0][SUM_WIDTH-1:0] tree_i_mid;
  logic [ROWS_MID-1:0][SUM_WIDTH-1:0] tree_q_mid;

  always_comb begin
    tree_i_rows[0] = CORRECTION;
    tree_q_rows[0] = CORRECTION;
    for (int k = 0; k < FIR_TAPS; k++) begin
      tree_i_rows[4*k+1] = SUM_WIDTH'(pair_i_row0_q[k]);
      tree_i_rows[4*k+2] = SUM_WIDTH'(pair_i_row1_q[k]) << 1;
      tree_i_rows[4*k+3] = SUM_WIDTH'(pair_i_row2_q[k]) << 3;
      tree_i_rows[4*k+4] = SUM_WIDTH'(pair_i_row3_q[k]) << 8;
      tree_q_rows[4*k+1] = SUM_WIDTH'(pair_q_row0_q[k]);
      tree_q_rows[4*k+2] = SUM_WIDTH'(pair_q_row1_q[k]) << 1;
      tree_q_rows[4*k+3] = SUM_WIDTH'(pair_q_row2_q[k]) << 3;
      tree_q_rows[4*k+4] = SUM_WIDTH'(pair_q_row3_q[k]) << 8;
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

  logic [ROWS_MID-1:0][SUM_WIDTH-1:0] mid_i_q;
  logic [ROWS_MID-1:0][SUM_WIDTH-1:0] mid_q_q;

  always_ff @(posedge clk) begin
    mid_i_q <= tree_i_mid;
    mid_q_q <= tree_q_mid;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: rest of the adder tree
  // ---------------------------------------------------------------------------
  logic [1:0][SUM_WIDTH-1:0] tree_i_pair;
  logic [1:0][SUM_WIDTH-1:0] tree_q_pair;

  dpd_csa_tree #(
    .WIDTH    (SUM_WIDTH),
    .ROWS     (ROWS_MID),
    .ROWS_OUT (2)
  ) u_tree_last_i (
    .rows_in  (mid_i_q),
    .rows_out (tree_i_pair)
  );

  dpd_csa_tree #(
    .WIDTH    (SUM_WIDTH),
    .ROWS     (ROWS_MID),
    .ROWS_OUT (2)
  ) u_tree_last_q (
    .rows_in  (mid_q_q),
    .rows_out (tree_q_pair)
  );

  // The lowest three columns are settled and carry nothing into bit 15
  logic [1:0][SUM_WIDTH-1:3] last_i_q;
  logic [1:0][SUM_WIDTH-1:3] last_q_q;

  always_ff @(posedge clk) begin
    last_i_q[0] <= tree_i_pair[0][SUM_WIDTH-1:3];
    last_i_q[1] <= tree_i_pair[1][SUM_WIDTH-1:3];
    last_q_q[0] <= tree_q_pair[0][SUM_WIDTH-1:3];
    last_q_q[1] <= tree_q_pair[1][SUM_WIDTH-1:3];
  end

  // ---------------------------------------------------------------------------
  // Stage 5: carry-propagate add, rounded sum
  // ---------------------------------------------------------------------------
  logic [SUM_WIDTH-1:3] total_i;
  logic [SUM_WIDTH-1:3] total_q;
  logic [23:0]          sum_i_q;
  logic [23:0]          sum_q_q;

  assign total_i = last_i_q[0] + last_i_q[1];
  assign total_q = last_q_q[0] + last_q_q[1];

  always_ff @(posedge clk) begin
    sum_i_q <= total_i[SUM_WIDTH-1:15];
    sum_q_q <= total_q[SUM_WIDTH-1:15];
  end

  // ---------------------------------------------------------------------------
  // Stage 6: output register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    y_i <= sum_i_q;
    y_q <= sum_q_q;
  end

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
