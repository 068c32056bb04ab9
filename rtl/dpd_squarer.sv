// ----------------------------------------------------------------------------
// dpd_squarer.sv : signed 16-bit squarer to a carry-save pair
// ----------------------------------------------------------------------------

module dpd_squarer (
  input  logic [15:0] x,
  output logic [31:0] sum,
  output logic [31:0] carry
);

  logic [8:0][31:0] rows;
  logic [1:0][31:0] reduced;

  // Folded square: each cross product x[i]*x[j] (i < j) appears once at
  // weight 2^(i+j+1). Row i and row i+8 never overlap, so they share a row,
  // except the diagonal bit of x[8], which takes row 8 of its own. The cross
  // products with the sign bit are negative and enter inverted. The caller
  // adds -(2^31 - 2^16) once to cancel the inversions.
  always_comb begin
    rows = '0;
    for (int i = 0; i < 16; i++) begin
      if (i == 8) begin
        rows[8][16] = x[8];
      end else begin
        rows[i%8][2*i] = x[i];
      end
      for (int j = i + 1; j < 16; j++) begin
        if (j == 15) begin
          rows[i%8][i+j+1] = ~(x[i] & x[j]);
        end else begin
          rows[i%8][i+j+1] = x[i] & x[j];
        end
      end
    end
  end

  dpd_csa_tree #(
    .WIDTH    (32),
    .ROWS     (9),
    .ROWS_OUT (2)
  ) u_tree (
    .rows_in  (rows),
    .rows_out (reduced)
  );

  assign sum = reduced[0];
  assign carry = reduced[1];

endmodule
