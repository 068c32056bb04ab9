// ----------------------------------------------------------------------------
// dpd_reset_sync.sv : two-stage reset synchronizer with a late copy
// ----------------------------------------------------------------------------
module dpd_reset_sync #(
  parameter int LATE_STAGES = 0
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst_early,
  output logic rst
);

  logic first_stage;

  // The pin is sampled by the first stage and has no asynchronous path,
  // because the ASAP7 scan flops have no reset pin. Assertion therefore
  // reaches rst_early two edges after the pin falls.
  always_ff @(posedge clk) begin
    first_stage <= ~rst_n;
    rst_early   <= first_stage;
  end

  // Late copy
  // The logic of the domain enters reset on rst, LATE_STAGES edges after
  // rst_early, so that a port can stop accepting transfers before the logic
  // behind it enters reset. Both copies release together.
  if (LATE_STAGES == 0) begin : g_no_delay
    assign rst = rst_early;
  end else begin : g_delay
    logic [LATE_STAGES-1:0] late_q;

    always_ff @(posedge clk) begin
      late_q <= {late_q[LATE_STAGES-2:0], rst_early};
    end

    assign rst = rst_early & late_q[LATE_STAGES-1];
  end

endmodule
