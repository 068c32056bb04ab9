// ----------------------------------------------------------------------------
// dpd_mac_array.sv : unsigned 9-bit by signed partial products, to three rows
// ----------------------------------------------------------------------------

module dpd_mac_array #(
  parameter int T_WIDTH = 22
) (
  input  logic [8:0]              multiplier,
  input  logic [T_WIDTH-1:0]      t,
  output logic [2:0][T_WIDTH+8:0] rows_out
);

  localparam int WIDTH = T_WIDTH + 9;

  logic [8:0][WIDTH-1:0] rows;

  // The sign bit of every row is inverted, and the caller adds
  // -(2^9 - 1) * 2^(T_WIDTH-1) once to cancel the inversions.
  for (genvar j = 0; j < 9; j++) begin : g_row
    logic [T_WIDTH-1:0] partial;

    assign partial = {~(multiplier[j] & t[T_WIDTH-1]), {(T_WIDTH-1){multiplier[j]}} & t[T_WIDTH-2:0]};
    assign rows[j] = WIDTH'(partial) << j;
  end

  dpd_csa_tree #(
    .WIDTH    (WIDTH),
    .ROWS     (9),
    .ROWS_OUT (3)
  ) u_tree (
    .rows_in  (rows),
    .rows_out (rows_out)
  );

endmodule
