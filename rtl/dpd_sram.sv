// ----------------------------------------------------------------------------
// dpd_sram.sv : single-port 256 x 64 SRAM macro
// ----------------------------------------------------------------------------
module dpd_sram (
  input  logic        clk,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Every input comes straight from a register of the caller placed beside
  // the macro. read_data is valid only in the cycle after a read with
  // chip_enable high, and is unknown in every other cycle.
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
