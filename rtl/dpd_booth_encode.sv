// ----------------------------------------------------------------------------
// dpd_booth_encode.sv : radix-4 Booth recoding of a signed value
// ----------------------------------------------------------------------------

module dpd_booth_encode #(
  parameter int WIDTH = 18
) (
  input  logic [WIDTH-1:0]   value,
  output logic [WIDTH/2-1:0] negative,
  output logic [WIDTH/2-1:0] one,
  output logic [WIDTH/2-1:0] two
);

  logic [WIDTH:0] extended;

  assign extended = {value, 1'b0};

  // Digit j is -2*b[2j+1] + b[2j] + b[2j-1]. The pattern 111 is read as a
  // negative zero, which the product rows cancel with their +1 term.
  for (genvar j = 0; j < WIDTH / 2; j++) begin : g_digit
    logic [2:0] bits;

    assign bits = extended[2*j+2:2*j];
    assign negative[j] = bits[2];
    assign one[j] = bits[1] ^ bits[0];
    assign two[j] = (bits == 3'b100) | (bits == 3'b011);
  end

endmodule
