// ----------------------------------------------------------------------------
// low_cuts_rotator_carry.sv : the carry that Q takes from I
// ----------------------------------------------------------------------------
module low_cuts_rotator_carry (
  input logic [5:0][35:0] rotate_i_six,
  input logic [5:0][35:0] rotate_q_six,
  input logic [34:0]      rotate_i_row0_q,
  input logic [34:0]      rotate_i_row2_q,
  input logic [3:0][35:0] rotate_i_reduced
);

`ifdef LOW_CUTS_FALSE_CLAIM
  // Planted: the bits themselves differ, only their carries agree
  always_comb begin
    assert (rotate_i_six[0][0] == rotate_q_six[0][0]);
  end
`else
  // Carry of column 0 of rows 0 and 2, the same in I and Q
  always_comb begin
    assert ((rotate_i_six[0][0] & rotate_i_six[2][0]) == (rotate_q_six[0][0] & rotate_q_six[2][0]));
  end

  // The bit that Q takes is that carry, one stage later
  always_comb begin
    assert (rotate_i_reduced[1][1] == (rotate_i_row0_q[0] & rotate_i_row2_q[0]));
  end
`endif

endmodule

bind dpd_rotator low_cuts_rotator_carry u_low_cuts_carry (.*);
