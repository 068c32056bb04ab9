// ----------------------------------------------------------------------------
// fakeram_256x64.sv : behavioural model of the 256 x 64 SRAM macro
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // A write replaces the word and returns the old one. An unknown address or
  // write enable in an enabled cycle spoils the whole array, as in silicon.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown(addr_in) || $isunknown(we_in)) begin
        for (int word = 0; word < 256; word++) begin
          memory[word] <= 'x;
        end
        rd_out <= 'x;
      end else begin
        rd_out <= memory[addr_in];
        if (we_in) begin
          memory[addr_in] <= wd_in;
        end
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
