// ----------------------------------------------------------------------------
// capture_read_alignment.sv : capture read answered one cycle later
// ----------------------------------------------------------------------------
module capture_read_alignment (
  input  logic        in__clk,
  input  logic        in__control,
  input  logic        in__post_write,
  input  logic        in__read,
  input  logic        reset_active,
  input  logic        gold__done,
  input  logic        gate__done,
  input  logic        gate__error,
  input  logic [31:0] gold__rdata,
  input  logic [31:0] gate__rdata,
  input  logic        gold__select_valid_q,
  input  logic        gate__read_valid_q,
  input  logic        gate__group_valid_q,
  input  logic        gate__word_valid_q,
  input  logic        gate__select_valid_q,
  input  logic [1:0]  gold__state_q,
  input  logic [25:0] gold__line_enable_q,
  input  logic [11:0] gold__post_count_q,
  input  logic        gold__post_last_q,
  output logic        allowed,
  output logic        holds
);

  // Requests as the control unit gives them
  // One operation at a time, and the next only in the cycle after the done
  // of the retimed copy, which is the later of the two.
  logic request;
  logic outstanding_q;

  assign request = in__control | in__post_write | in__read;
  assign allowed = ($countones({in__control, in__post_write, in__read}) <= 1)
                 & ~(request & outstanding_q);

  always_ff @(posedge in__clk) begin
    outstanding_q <= ~reset_active & (request | (outstanding_q & ~gate__done));
  end

  // Reference's read return, one and two cycles on
  // A reset in between clears the done of the return in either copy.
  logic        return_q;
  logic        return_late_q;
  logic [31:0] rdata_before_q;

  always_ff @(posedge in__clk) begin
    return_q       <= gold__select_valid_q & ~reset_active;
    return_late_q  <= return_q & ~reset_active;
    rdata_before_q <= gold__rdata;
  end

  // Claim
  // The done of a read comes one cycle after the reference's, with the
  // reference's word. rdata is compared where the control unit answers a
  // read with it: at a read return and at a refused request, which reads 0.
  // At the done of a write the bus loads zero in place of rdata.
  logic done_ok;
  logic rdata_ok;
  logic read_ok;
  logic line_ok;

  assign done_ok  = gate__done == ((gold__done & ~return_q) | return_late_q);
  assign rdata_ok = ~(gate__done & (return_late_q | gate__error))
                  | (gate__rdata == (return_late_q ? rdata_before_q : gold__rdata));
  assign holds    = done_ok & rdata_ok & read_ok & line_ok;

  // Read in flight
  // One read at most is in flight, only while it is outstanding, and the
  // reference's stages run one ahead of the retimed copy's last two.
  logic [3:0] in_flight;

  assign in_flight = {gate__read_valid_q, gate__group_valid_q, gate__word_valid_q, gate__select_valid_q};
  assign read_ok   = ($countones(in_flight) <= 1)
                   & (~|in_flight | outstanding_q)
                   & (gold__select_valid_q == gate__word_valid_q)
                   & (return_q == gate__select_valid_q);

  // Idle while stopped
  // The retimed copy's gate stays open one cycle longer after a read, so the
  // sample line shifts and the post count steps once more. Neither changes
  // while stopped: a stop and a reset clear the count, and the drain ends
  // with the line empty.
  assign line_ok = (gold__state_q != 2'd3)
                 & ((gold__state_q == 2'd1) | ((gold__post_count_q == '0) & ~gold__post_last_q))
                 & ((gold__state_q != 2'd0) | (gold__line_enable_q == '0));

endmodule
