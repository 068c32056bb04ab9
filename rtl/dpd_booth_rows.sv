// ----------------------------------------------------------------------------
// dpd_booth_rows.sv : Booth partial-product rows of a signed product
// ----------------------------------------------------------------------------

module dpd_booth_rows #(
  parameter int M_WIDTH = 18,
  parameter int DIGITS  = 9,
  parameter int WIDTH   = 36
) (
  input  logic [M_WIDTH-1:0]            multiplicand,
  input  logic [DIGITS-1:0]             negative,
  input  logic [DIGITS-1:0]             one,
  input  logic [DIGITS-1:0]             two,
  output logic [DIGITS-1:0][WIDTH-1:0]  rows
);

  logic [M_WIDTH:0] single;
  logic [M_WIDTH:0] double;

  assign single = {multiplicand[M_WIDTH-1], multiplicand};
  assign double = {multiplicand, 1'b0};

  // Row j holds digit j times the multiplicand at weight 4^j, inverted when
  // the digit is negative, with its sign bit inverted. The +1 of a negative
  // digit is placed in the free low bits of row j+1. The caller adds the +1
  // of the top digit and -2^M_WIDTH * (4^DIGITS - 1) / 3 for the signs.
  for (genvar j = 0; j < DIGITS; j++) begin : g_row
    logic [M_WIDTH:0] select;
    logic [M_WIDTH:0] partial;
    logic [WIDTH-1:0] shifted;

    assign select = ({(M_WIDTH+1){one[j]}} & single) | ({(M_WIDTH+1){two[j]}} & double);
    assign partial = {~(select[M_WIDTH] ^ negative[j]), select[M_WIDTH-1:0] ^ {M_WIDTH{negative[j]}}};
    assign shifted = WIDTH'(partial) << (2 * j);

    if (j == 0) begin : g_first
      assign rows[j] = shifted;
    end else begin : g_next
      assign rows[j] = shifted | (WIDTH'(negative[j-1]) << (2 * j - 2));
    end
  end

endmodule
