// ----------------------------------------------------------------------------
// kit_cells.sv : kit cells that the RTL instantiates, for simulation
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module icg_latch (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module ICGx1_ASAP7_75t_L (input logic CLK, ENA, SE, output logic GCLK);
  icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx2_ASAP7_75t_L (input logic CLK, ENA, SE, output logic GCLK);
  icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx3_ASAP7_75t_L (input logic CLK, ENA, SE, output logic GCLK);
  icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx4_ASAP7_75t_L (input logic CLK, ENA, SE, output logic GCLK);
  icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx5_ASAP7_75t_L (input logic CLK, ENA, SE, output logic GCLK);
  icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module INVx2_ASAP7_75t_L (input logic A, output logic Y);
  assign Y = ~A;
endmodule
