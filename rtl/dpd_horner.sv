// ----------------------------------------------------------------------------
// dpd_horner.sv : gain and phase polynomial evaluation
// ----------------------------------------------------------------------------

module dpd_horner (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [17:0] u,
  input  logic [15:0] x_i,
  input  logic [15:0] x_q,
  input  logic        frame,
  input  logic        marker,
  input  logic [17:0] a0,
  input  logic [17:0] a1,
  input  logic [17:0] a2,
  input  logic [17:0] a3,
  input  logic [17:0] p0,
  input  logic [17:0] p1,
  input  logic [17:0] p2,
  output logic [17:0] gain,
  output logic [17:0] phase,
  output logic [15:0] x_i_o,
  output logic [15:0] x_q_o,
  output logic        frame_o,
  output logic        marker_o
);

  // ---------------------------------------------------------------------------
  // Sample, side bits and u delay lines
  // ---------------------------------------------------------------------------
  logic [8:0][15:0] x_i_q;
  logic [8:0][15:0] x_q_q;
  logic [8:0]       frame_q;
  logic [8:0]       marker_q;
  logic [5:0][17:0] u_q;

  // Every stage of the sample and u lines holds the complement of the one
  // before, so that it loads the inverted flop output without an inverter.
  // Even stages hold the complement of the input.
  always_ff @(posedge clk) begin
    x_i_q <= ~{x_i_q[7:0], x_i};
    x_q_q <= ~{x_q_q[7:0], x_q};
    frame_q <= {frame_q[7:0], frame};
    marker_q <= {marker_q[7:0], marker};
    u_q <= ~{u_q[4:0], u};
  end

  assign x_i_o = ~x_i_q[8];
  assign x_q_o = ~x_q_q[8];
  assign frame_o = frame_q[8];
  assign marker_o = marker_q[8];

  // ---------------------------------------------------------------------------
  // Active coefficients
  // ---------------------------------------------------------------------------
  // Each group loads from staging on the edge that moves the marker sample
  // into the stage that reads the group: the first multiply-adds read their
  // addends one cycle after the marker arrives, the second ones four cycles
  // after and the last gain step seven cycles after.
  logic clk_first;
  logic clk_second;
  logic clk_last;

  dpd_clock_gate u_gate_first (
    .clk       (clk),
    .enable    (rst | marker),
    .scan_en   (scan_en),
    .clk_gated (clk_first)
  );

  dpd_clock_gate u_gate_second (
    .clk       (clk),
    .enable    (rst | marker_q[2]),
    .scan_en   (scan_en),
    .clk_gated (clk_second)
  );

  dpd_clock_gate u_gate_last (
    .clk       (clk),
    .enable    (rst | marker_q[5]),
    .scan_en   (scan_en),
    .clk_gated (clk_last)
  );

  logic [17:0] a3_q;
  logic [17:0] a2_q;
  logic [17:0] p2_q;
  logic [17:0] p1_q;
  logic [17:0] a1_q;
  logic [17:0] p0_q;
  logic [17:0] a0_q;

  // Pass-through set after reset
  always_ff @(posedge clk_first) begin
    a3_q <= rst ? 18'd0 : a3;
    a2_q <= rst ? 18'd0 : a2;
    p2_q <= rst ? 18'd0 : p2;
    p1_q <= rst ? 18'd0 : p1;
  end

  always_ff @(posedge clk_second) begin
    a1_q <= rst ? 18'd0 : a1;
    p0_q <= rst ? 18'd0 : p0;
  end

  always_ff @(posedge clk_last) begin
    a0_q <= rst ? 18'd32768 : a0;
  end

  // The marker sample itself enters the first multipliers in the cycle
  // before a3 and p2 load, so it takes them straight from staging.
  logic [17:0] a3_used;
  logic [17:0] p2_used;

  assign a3_used = marker ? a3 : a3_q;
  assign p2_used = marker ? p2 : p2_q;

  // ---------------------------------------------------------------------------
  // Gain chain
  // ---------------------------------------------------------------------------
  // |t2| < 12 and |t1| < 28 for every coefficient set and u, so t2 fits in
  // 20 bits and t1 in 21, and only the final gain saturates.
  logic [19:0] t2;
  logic [20:0] t1;

  dpd_mac #(
    .T_WIDTH      (18),
    .RESULT_WIDTH (20),
    .SATURATE     (1'b0)
  ) u_gain_3 (
    .clk    (clk),
    .u      (u),
    .t      (a3_used),
    .addend (a2_q),
    .result (t2)
  );

  dpd_mac #(
    .T_WIDTH      (20),
    .RESULT_WIDTH (21),
    .SATURATE     (1'b0)
  ) u_gain_2 (
    .clk    (clk),
    .u      (~u_q[2]),
    .t      (t2),
    .addend (a1_q),
    .result (t1)
  );

  dpd_mac #(
    .T_WIDTH      (21),
    .RESULT_WIDTH (18),
    .SATURATE     (1'b1)
  ) u_gain_1 (
    .clk    (clk),
    .u      (u_q[5]),
    .t      (t1),
    .addend (a0_q),
    .result (gain)
  );

  // ---------------------------------------------------------------------------
  // Phase chain
  // ---------------------------------------------------------------------------
  // The inner sum keeps its full range (|s1| < 1.5 turn, 20 bits) and only
  // the outer step wraps.
  logic [19:0] s1;

  dpd_mac #(
    .T_WIDTH      (18),
    .RESULT_WIDTH (20),
    .SATURATE     (1'b0)
  ) u_phase_2 (
    .clk    (clk),
    .u      (u),
    .t      (p2_used),
    .addend (p1_q),
    .result (s1)
  );

  dpd_mac #(
    .T_WIDTH      (20),
    .RESULT_WIDTH (18),
    .SATURATE     (1'b0)
  ) u_phase_1 (
    .clk    (clk),
    .u      (~u_q[2]),
    .t      (s1),
    .addend (p0_q),
    .result (phase)
  );

endmodule
