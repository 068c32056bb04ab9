// ----------------------------------------------------------------------------
// scope_coef_marker.sv : proof scope, coefficient unit and marker path
// ----------------------------------------------------------------------------
// The reload ends on the marker that returns from the filter, so the
// datapath units that carry it are part of the scope. The table values and
// the input stage are left out as free inputs.
module scope_coef_marker #(
  parameter int FIR_TAPS = 6
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [15:0] x_i,
  input  logic [15:0] x_q,
  input  logic        frame,
  input  logic [17:0] cos,
  input  logic [17:0] sin,

  input  logic        write,
  input  logic        swap,
  input  logic        cancel,
  input  logic [10:2] offset,
  input  logic [31:0] data,
  output logic        done,
  output logic        error,
  output logic        active_bank,
  output logic        pending,
  output logic        reloading,
  output logic [4:0]  active_set,

  output logic [17:0] phase,
  output logic [23:0] y_i,
  output logic [23:0] y_q,
  output logic        frame_o,
  output logic        marker_o
);

  // coefficient unit
  logic             marker;
  logic             marker_done;
  logic [17:0]      a0;
  logic [17:0]      a1;
  logic [17:0]      a2;
  logic [17:0]      a3;
  logic [17:0]      p0;
  logic [17:0]      p1;
  logic [17:0]      p2;
  logic [5:0][17:0] h_i;
  logic [5:0][17:0] h_q;
  logic [5:0][18:0] h_sum;

  dpd_coef u_coef (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .frame       (frame),
    .marker_out  (marker),
    .marker_done (marker_done),
    .write       (write),
    .swap        (swap),
    .cancel      (cancel),
    .offset      (offset),
    .data        (data),
    .done        (done),
    .error       (error),
    .active_bank (active_bank),
    .pending     (pending),
    .reloading   (reloading),
    .active_set  (active_set),
    .a0          (a0),
    .a1          (a1),
    .a2          (a2),
    .a3          (a3),
    .p0          (p0),
    .p1          (p1),
    .p2          (p2),
    .h_i         (h_i),
    .h_q         (h_q),
    .h_sum       (h_sum)
  );

  // magnitude squared
  logic [17:0] magsq_u;
  logic [15:0] magsq_i;
  logic [15:0] magsq_q;
  logic        magsq_frame;
  logic        magsq_marker;

  dpd_magsq u_magsq (
    .clk      (clk),
    .x_i      (x_i),
    .x_q      (x_q),
    .frame    (frame),
    .marker   (marker),
    .u        (magsq_u),
    .x_i_o    (magsq_i),
    .x_q_o    (magsq_q),
    .frame_o  (magsq_frame),
    .marker_o (magsq_marker)
  );

  // gain and phase
  logic [17:0] horner_gain;
  logic [15:0] horner_i;
  logic [15:0] horner_q;
  logic        horner_frame;
  logic        horner_marker;

  dpd_horner u_horner (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .u        (magsq_u),
    .x_i      (magsq_i),
    .x_q      (magsq_q),
    .frame    (magsq_frame),
    .marker   (magsq_marker),
    .a0       (a0),
    .a1       (a1),
    .a2       (a2),
    .a3       (a3),
    .p0       (p0),
    .p1       (p1),
    .p2       (p2),
    .gain     (horner_gain),
    .phase    (phase),
    .x_i_o    (horner_i),
    .x_q_o    (horner_q),
    .frame_o  (horner_frame),
    .marker_o (horner_marker)
  );

  // rotator
  logic [17:0] rotator_i;
  logic [17:0] rotator_q;
  logic        rotator_frame;
  logic        rotator_marker;

  dpd_rotator u_rotator (
    .clk      (clk),
    .gain     (horner_gain),
    .cos      (cos),
    .sin      (sin),
    .x_i      (horner_i),
    .x_q      (horner_q),
    .frame    (horner_frame),
    .marker   (horner_marker),
    .z_i      (rotator_i),
    .z_q      (rotator_q),
    .frame_o  (rotator_frame),
    .marker_o (rotator_marker)
  );

  // memory filter
  dpd_fir #(
    .FIR_TAPS (FIR_TAPS)
  ) u_fir (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .z_i      (rotator_i),
    .z_q      (rotator_q),
    .frame    (rotator_frame),
    .marker   (rotator_marker),
    .h_i      (h_i),
    .h_q      (h_q),
    .h_sum    (h_sum),
    .y_i      (y_i),
    .y_q      (y_q),
    .frame_o  (frame_o),
    .marker_o (marker_done)
  );

  assign marker_o = marker_done;

endmodule
