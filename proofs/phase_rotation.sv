// ----------------------------------------------------------------------------
// phase_rotation.sv : sine table and rotator as the block joins them
// ----------------------------------------------------------------------------
module phase_rotation (
  input  logic        clk,
  input  logic [17:0] phase,
  input  logic [17:0] gain,
  input  logic [15:0] x_i,
  input  logic [15:0] x_q,
  input  logic        frame,
  input  logic        marker,
  output logic [17:0] z_i,
  output logic [17:0] z_q,
  output logic        frame_o,
  output logic        marker_o
);

  logic [17:0] table_cos;
  logic [17:0] table_sin;

  dpd_sincos u_sincos (
    .clk   (clk),
    .phase (phase),
    .cos   (table_cos),
    .sin   (table_sin)
  );

  dpd_rotator u_rotator (
    .clk      (clk),
    .gain     (gain),
    .cos      (table_cos),
    .sin      (table_sin),
    .x_i      (x_i),
    .x_q      (x_q),
    .frame    (frame),
    .marker   (marker),
    .z_i      (z_i),
    .z_q      (z_q),
    .frame_o  (frame_o),
    .marker_o (marker_o)
  );

endmodule
