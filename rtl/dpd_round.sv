// ----------------------------------------------------------------------------
// dpd_round.sv : symmetric output saturation to 16 bits
// ----------------------------------------------------------------------------

module dpd_round (
  input  logic        clk,
  input  logic [23:0] y_i,
  input  logic [23:0] y_q,
  input  logic        frame,
  input  logic        marker,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        frame_o,
  output logic        marker_o,
  output logic        clip_i,
  output logic        clip_q
);

  logic [15:0] r_i;
  logic [15:0] r_q;
  logic        saturated_i_q;
  logic        saturated_q_q;

  // The filter has already added the rounding constant and dropped 15 bits
  always_ff @(posedge clk) begin
    r_i <= saturate(y_i);
    r_q <= saturate(y_q);
    frame_o <= frame;
    marker_o <= marker;
  end

  // Saturation travels with the rounded sample, on spare flops of the
  // release 2.0 layout, for the clip flags of the output capture.
  always_ff @(posedge clk) begin
    saturated_i_q <= out_of_range(y_i);
    saturated_q_q <= out_of_range(y_q);
  end

  function automatic logic out_of_range(input logic [23:0] value);
    return value[23:15] != {9{value[23]}};
  endfunction

  function automatic logic [15:0] saturate(input logic [23:0] value);
    if (value[23:15] != {9{value[23]}}) begin
      return {value[23], {15{~value[23]}}};
    end else begin
      return value[15:0];
    end
  endfunction

  // -32768 leaves as -32767. The clip follows the registers and feeds only the
  // lanes and the output capture, because the change is made in metal on the
  // routed layout, where the scan chain keeps the register outputs.
  assign out_i = {r_i[15:1], r_i[0] | (r_i[15] & ~|r_i[14:1])};
  assign out_q = {r_q[15:1], r_q[0] | (r_q[15] & ~|r_q[14:1])};

  // The clip changed the sample: saturated, or an exact -32768
  assign clip_i = saturated_i_q | (r_i == 16'h8000);
  assign clip_q = saturated_q_q | (r_q == 16'h8000);

endmodule
