// ----------------------------------------------------------------------------
// dpd_sram.sv : single-port 256 x 64 SRAM macro behind its own clock gate
// ----------------------------------------------------------------------------
module dpd_sram #(
  // Drive of the gate in front of the macro clock pin: the pin's 25 fF needs
  // ICGx4 or larger to stay inside the macro's maximum transition
  parameter int GATE_DRIVE = 4
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Every input comes straight from a register of the caller placed beside
  // the macro. read_data holds the word of the last access (a write returns
  // the old word) until the next edge with chip_enable high. The coefficient
  // reload takes it in the cycle after the read, and the capture read
  // samples it at the second edge after the access, a two-cycle path of the
  // functional constraints. A macro that drives its output for one cycle
  // only does not fit the capture read.

  // Macro clock gate
  // The macro is clocked only in its access cycles, which saves the clock
  // power of the idle macros. The gate's latch is open while clk is low, so
  // the macro sees exactly the rising edges with chip_enable high.
  logic clk_macro;

  dpd_clock_gate #(
    .DRIVE (GATE_DRIVE)
  ) u_gate (
    .clk       (clk),
    .enable    (chip_enable),
    .scan_en   (scan_en),
    .clk_gated (clk_macro)
  );

  fakeram_256x64 u_macro (
    .clk     (clk_macro),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
