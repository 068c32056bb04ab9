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
  //
  // The pins are registered as they come, and the gate follows the
  // register. At 1966.08 MHz the 300 ps west budget leaves too little for
  // the accept net, which fans out to all 33 bits, ahead of the register.
  logic        accept_q;
  logic [31:0] data_q;
  logic        frame_q;

  always_ff @(posedge clk) begin
    accept_q <= in_valid & ~rst;
    data_q   <= in_data;
    frame_q  <= in_frame;
  end

  assign x_i   = accept_q ? data_q[31:16] : 16'd0;
  assign x_q   = accept_q ? data_q[15:0] : 16'd0;
  assign frame = accept_q & frame_q;

endmodule
