// ----------------------------------------------------------------------------
// capture_read_answer.sv : capture read compared at its answer
// ----------------------------------------------------------------------------
module capture_read_answer (
  input  logic        in__clk,
  input  logic        in__control,
  input  logic        in__post_write,
  input  logic        in__read,
  input  logic        reset_active,
  input  logic        gold__done,
  input  logic        gold__error,
  input  logic [31:0] gold__rdata,
  input  logic [31:0] gate__rdata,
  input  logic [1:0]  gold__state_q,
  input  logic        gold__pair_fill_q,
  input  logic [25:0] gold__line_enable_q,
  input  logic        gold__read_valid_q,
  input  logic        gold__group_valid_q,
  input  logic        gold__word_valid_q,
  input  logic        gold__select_valid_q,
  output logic        allowed,
  output logic        holds
);

  // Requests as the control unit gives them
  // One operation at a time, and the next only after the done of the last.
  logic request;
  logic outstanding_q;
  logic read_outstanding_q;

  assign request = in__control | in__post_write | in__read;
  assign allowed = ($countones({in__control, in__post_write, in__read}) <= 1)
                 & ~(request & outstanding_q);

  always_ff @(posedge in__clk) begin
    outstanding_q      <= ~reset_active & (request | (outstanding_q & ~gold__done));
    read_outstanding_q <= ~reset_active & (in__read | (read_outstanding_q & ~gold__done));
  end

  // Claim
  // rdata is compared where the control unit answers a read with it: at the
  // done of a read and at a refused request, which reads 0. The register
  // behind it may load in another cycle than the reference's.
  logic rdata_ok;
  logic read_ok;
  logic line_ok;

  assign rdata_ok = ~(gold__done & (read_outstanding_q | gold__error)) | (gate__rdata == gold__rdata);
  assign holds    = rdata_ok & read_ok & line_ok;

  // Read in flight
  // At most one read is in flight, and only while it is outstanding. An
  // outstanding read is in flight or answered, any other operation is
  // answered in the cycle after its request.
  logic [3:0] in_flight;

  assign in_flight = {gold__read_valid_q, gold__group_valid_q, gold__word_valid_q, gold__select_valid_q};
  assign read_ok   = ($countones(in_flight) <= 1)
                   & (~|in_flight | read_outstanding_q)
                   & (~read_outstanding_q | |in_flight | gold__done)
                   & (~outstanding_q | read_outstanding_q | gold__done)
                   & (~read_outstanding_q | outstanding_q);

  // Idle while stopped
  // No sample is left on the line and no pair is being filled while the
  // capture is stopped, so no macro is written while a read is in flight.
  assign line_ok = (gold__state_q != 2'd3)
                 & ((gold__state_q != 2'd0) | ((gold__line_enable_q == '0) & ~gold__pair_fill_q));

endmodule
