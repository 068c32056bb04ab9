// ----------------------------------------------------------------------------
// proof_cells.sv : black boxes of the kit cells and SRAM wrapper
// ----------------------------------------------------------------------------
(* blackbox *)
module dpd_sram #(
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
endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
endmodule

(* blackbox *)
module ICGx2_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
endmodule

(* blackbox *)
module ICGx3_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
endmodule

(* blackbox *)
module ICGx4_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
endmodule

(* blackbox *)
module ICGx5_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
endmodule

(* blackbox *)
module INVx2_ASAP7_75t_L (input logic A, output logic Y);
endmodule
