// ----------------------------------------------------------------------------
// dpd_csa_tree.sv : carry-save reduction of rows modulo 2^WIDTH
// ----------------------------------------------------------------------------

module dpd_csa_tree #(
  parameter int WIDTH    = 8,
  parameter int ROWS     = 3,
  parameter int ROWS_OUT = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows_in,
  output logic [ROWS_OUT-1:0][WIDTH-1:0] rows_out
);

  localparam int GROUPS = ROWS / 3;
  localparam int LEFT   = ROWS % 3;
  localparam int NEXT   = 2 * GROUPS + LEFT;

  if (ROWS <= ROWS_OUT) begin : g_done
    for (genvar r = 0; r < ROWS_OUT; r++) begin : g_row
      if (r < ROWS) begin : g_pass
        assign rows_out[r] = rows_in[r];
      end else begin : g_zero
        assign rows_out[r] = '0;
      end
    end
  end else begin : g_level
    logic [NEXT-1:0][WIDTH-1:0] level;

    // One level of full adders
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      dpd_csa #(
        .WIDTH (WIDTH)
      ) u_csa (
        .a     (rows_in[3*g]),
        .b     (rows_in[3*g+1]),
        .c     (rows_in[3*g+2]),
        .sum   (level[2*g]),
        .carry (level[2*g+1])
      );
    end

    // Rows left over go on unchanged
    for (genvar r = 0; r < LEFT; r++) begin : g_left
      assign level[2*GROUPS+r] = rows_in[3*GROUPS+r];
    end

    dpd_csa_tree #(
      .WIDTH    (WIDTH),
      .ROWS     (NEXT),
      .ROWS_OUT (ROWS_OUT)
    ) u_next (
      .rows_in  (level),
      .rows_out (rows_out)
    );
  end

endmodule
