// ----------------------------------------------------------------------------
// fir_ties_tb.sv : FIR rounding ties at every tap count
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module fir_ties_tb;

  localparam int     HALF_PS    = 339;
  localparam int     FIRST_TAPS = 2;
  localparam int     COUNTS     = 5;
  localparam longint WATCHDOG   = 64'd20_000_000;

  logic clk = 1'b0;

  always #(HALF_PS) clk = ~clk;

  // One filter for each tap count, side by side
  bit done [COUNTS];
  int checked [COUNTS];
  int failures [COUNTS];

  for (genvar n = 0; n < COUNTS; n++) begin : g_taps
    fir_ties_bench #(
      .TAPS (FIRST_TAPS + n)
    ) u_bench (
      .clk      (clk),
      .done     (done[n]),
      .checked  (checked[n]),
      .failures (failures[n])
    );
  end

  initial begin
    string failed;
    int    total;

    for (int n = 0; n < COUNTS; n++) begin
      wait (done[n]);
    end
    failed = "";
    total = 0;
    for (int n = 0; n < COUNTS; n++) begin
      total += checked[n];
      if (failures[n] != 0 || checked[n] == 0) begin
        failed = {failed, $sformatf(" %0d", FIRST_TAPS + n)};
      end
    end
    if (failed == "") begin
      $display("fir_ties: PASS %0d outputs exact at %0d to %0d taps", total, FIRST_TAPS,
               FIRST_TAPS + COUNTS - 1);
    end else begin
      $error("fir_ties: FAIL at%s taps", failed);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $error("fir_ties: FAIL, no end after %0d ps", WATCHDOG);
    $finish;
  end

endmodule
