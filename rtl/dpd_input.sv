// ----------------------------------------------------------------------------
// dpd_input.sv : west sample register with valid gating
// ----------------------------------------------------------------------------

module dpd_input (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] in_data,
  input  logic        in_valid,
  input  logic        in_frame,
  output logic [15:0] x_i,
  output logic [15:0] x_q,
  output logic        frame
);

  // Zeros enter whenever there is no valid sample, and during reset, so
  // that the pipeline and the filter history flush to zero.
  logic accept;

  assign accept = in_valid & ~rst;

  always_ff @(posedge clk) begin
    x_i <= accept ? in_data[31:16] : 16'd0;
    x_q <= accept ? in_data[15:0] : 16'd0;
    frame <= accept & in_frame;
  end

endmodule
