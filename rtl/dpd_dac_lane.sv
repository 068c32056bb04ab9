// ----------------------------------------------------------------------------
// dpd_dac_lane.sv : DAC lane registers and forwarded clock
// ----------------------------------------------------------------------------

module dpd_dac_lane (
  input  logic       clk,
  input  logic [7:0] data,
  input  logic       frame,
  output logic [7:0] dac_data,
  output logic       dac_frame,
  output logic       fwd_clk
);

  always_ff @(posedge clk) begin
    dac_data <= data;
    dac_frame <= frame;
  end

  // Forwarded clock, the lane's clock leaf inverted by one kit cell that
  // the flow keeps and balances against the nine registers.
  INVx2_ASAP7_75t_L u_fwd_inverter (
    .A (clk),
    .Y (fwd_clk)
  );

endmodule
