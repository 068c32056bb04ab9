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
  // Stage 1: rounded 10-bit phase index and mirrored table index
  // ---------------------------------------------------------------------------
  logic [9:0] index;

  assign index = phase[17:8] + 10'(phase[7]);

  logic [7:0] mirror;
  logic [1:0] quadrant_q;
  logic [7:0] forward_q;
  logic [7:1] mirror_q;
  logic       at_axis_q;

  assign mirror = 8'd0 - index[7:0];

  // k and 256 - k share bit 0
  always_ff @(posedge clk) begin
    quadrant_q <= index[9:8];
    forward_q <= index[7:0];
    mirror_q <= mirror[7:1];
    at_axis_q <= (index[7:0] == 8'd0);
  end

  // ---------------------------------------------------------------------------
  // Stage 2: table lookups and quadrant selection of magnitudes
  // ---------------------------------------------------------------------------
  logic [15:0] forward_value;
  logic [15:0] mirror_value;
  logic [16:0] forward_magnitude;
  logic [16:0] mirror_magnitude;

  dpd_sine_rom u_rom_forward (
    .index (forward_q),
    .value (forward_value)
  );

  dpd_sine_rom u_rom_mirror (
    .index ({mirror_q, forward_q[0]}),
    .value (mirror_value)
  );

  // T[256] is one exactly, which the table cannot hold
  assign forward_magnitude = {1'b0, forward_value};
  assign mirror_magnitude = at_axis_q ? 17'h10000 : {1'b0, mirror_value};

  logic [16:0] sin_magnitude_q;
  logic [16:0] cos_magnitude_q;
  logic        sin_negative_q;
  logic        cos_negative_q;

  always_ff @(posedge clk) begin
    sin_magnitude_q <= quadrant_q[0] ? mirror_magnitude : forward_magnitude;
    cos_magnitude_q <= quadrant_q[0] ? forward_magnitude : mirror_magnitude;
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
