// ----------------------------------------------------------------------------
// dpd_clock_gate.sv : integrated clock gate of the kit
// ----------------------------------------------------------------------------
// DRIVE selects the gate's size. The register gates keep the smallest one;
// a gate that drives a macro clock pin is sized for that pin's load (see the
// specification, section on clock gates).
module dpd_clock_gate #(
  parameter int DRIVE = 1
) (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic clk_gated
);

  if (DRIVE == 1) begin : g_x1
    ICGx1_ASAP7_75t_L u_icg (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(clk_gated));
  end else if (DRIVE == 2) begin : g_x2
    ICGx2_ASAP7_75t_L u_icg (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(clk_gated));
  end else if (DRIVE == 3) begin : g_x3
    ICGx3_ASAP7_75t_L u_icg (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(clk_gated));
  end else if (DRIVE == 4) begin : g_x4
    ICGx4_ASAP7_75t_L u_icg (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(clk_gated));
  end else if (DRIVE == 5) begin : g_x5
    ICGx5_ASAP7_75t_L u_icg (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(clk_gated));
  end else begin : g_bad
    $error("dpd_clock_gate: DRIVE must be 1 to 5");
  end

endmodule
