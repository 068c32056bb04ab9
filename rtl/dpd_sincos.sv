// ----------------------------------------------------------------------------
// dpd_sincos.sv : quarter-wave sine and cosine lookup
// ----------------------------------------------------------------------------

module dpd_sincos (
  input  logic        clk,
  input  logic [17:0] phase,
  output logic [17:0] cos,
  output logic [17:0] sin
);

  // ---------------------------------------------------------------------------
  // Stage 1: rounded 10-bit phase index and table index of each output
  // ---------------------------------------------------------------------------
  logic [9:0] index;

  assign index = phase[17:8] + 10'(phase[7]);

  logic [7:0] mirror;

  assign mirror = 8'd0 - index[7:0];

  // The quadrant picks the table index of each output here, so that stage 2
  // reads the tables straight from registers. k and 256 - k share bit 0.
  // Each half of a table's output reads its own copy of the index, which
  // halves the load on the index registers.
  logic [1:0]      quadrant_q;
  logic [1:0][7:0] sin_index_q;
  logic [1:0][7:0] cos_index_q;
  logic            sin_at_axis_q;
  logic            cos_at_axis_q;

  always_ff @(posedge clk) begin
    quadrant_q <= index[9:8];
    for (int half = 0; half < 2; half++) begin
      sin_index_q[half] <= index[8] ? {mirror[7:1], index[0]} : index[7:0];
      cos_index_q[half] <= index[8] ? index[7:0] : {mirror[7:1], index[0]};
    end
    sin_at_axis_q <= index[8] & (index[7:0] == 8'd0);
    cos_at_axis_q <= ~index[8] & (index[7:0] == 8'd0);
  end

  // ---------------------------------------------------------------------------
  // Stage 2: table lookups
  // ---------------------------------------------------------------------------
  logic [1:0][15:0] sin_value;
  logic [1:0][15:0] cos_value;

  for (genvar half = 0; half < 2; half++) begin : g_half
    dpd_sine_rom u_rom_sin (
      .index (sin_index_q[half]),
      .value (sin_value[half])
    );

    dpd_sine_rom u_rom_cos (
      .index (cos_index_q[half]),
      .value (cos_value[half])
    );
  end

  // T[256] is one exactly, which the table cannot hold. At the axis the
  // index is 0 and T[0] is 0, so one is made by bit 16 alone.
  logic [16:0] sin_magnitude_q;
  logic [16:0] cos_magnitude_q;
  logic        sin_negative_q;
  logic        cos_negative_q;

  always_ff @(posedge clk) begin
    sin_magnitude_q <= {sin_at_axis_q, sin_value[1][15:8], sin_value[0][7:0]};
    cos_magnitude_q <= {cos_at_axis_q, cos_value[1][15:8], cos_value[0][7:0]};
    sin_negative_q <= quadrant_q[1];
    cos_negative_q <= quadrant_q[1] ^ quadrant_q[0];
  end

  // ---------------------------------------------------------------------------
  // Stage 3: signs
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    sin <= sin_negative_q ? 18'd0 - 18'(sin_magnitude_q) : 18'(sin_magnitude_q);
    cos <= cos_negative_q ? 18'd0 - 18'(cos_magnitude_q) : 18'(cos_magnitude_q);
  end

endmodule
