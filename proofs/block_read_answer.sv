// ----------------------------------------------------------------------------
// block_read_answer.sv : facts of the block for the proof's induction
// ----------------------------------------------------------------------------
module block_read_answer (
  input  logic         in__clk_core,
  input  logic [7:0]   held__core_rst_n,
  input  logic [7:0]   held__cfg_rst_n,
  input  logic         first__core_rst_n,
  input  logic         first__cfg_rst_n,
  input  logic         gold__core_rst_early,
  input  logic         gold__core_rst,
  input  logic         gold__cfg_rst,
  input  logic [1:0]   gold__u_capture__state_q,
  input  logic         gold__u_capture__pair_fill_q,
  input  logic [25:0]  gold__u_capture__line_enable_q,
  input  logic [15:0]  gold__u_capture__macro_ce_q,
  input  logic         gold__u_capture__read_valid_q,
  input  logic         gold__u_capture__group_valid_q,
  input  logic         gold__u_capture__word_valid_q,
  input  logic         gold__u_capture__select_valid_q,
  input  logic         gold__u_capture__read,
  input  logic         gold__u_capture__done,
  input  logic         gold__u_capture__error,
  input  logic [31:0]  gold__u_capture__rdata,
  input  logic [31:0]  gate__u_capture__rdata,
  input  logic         gold__u_ctrl__busy_q,
  input  logic         gold__u_ctrl__answer,
  input  logic         gold__u_ctrl__coef_done,
  input  logic         gold__u_ctrl__req_q,
  input  logic         gold__u_ctrl__ack_q,
  input  logic         gold__u_ctrl__ack_error_q,
  input  logic [31:0]  gold__u_ctrl__ack_rdata_q,
  input  logic [31:0]  gate__u_ctrl__ack_rdata_q,
  input  logic         gold__u_axi__write_q,
  input  logic [2:0]   gold__u_axi__state_q,
  input  logic         gold__u_axi__req_q,
  input  logic [31:0]  gold__u_axi__rdata_q,
  input  logic [31:0]  gate__u_axi__rdata_q,
  output logic         holds_always,
  output logic         holds
);

  // Resets reach the logic
  // A reset pin held for some cycles has passed the synchronizers: two
  // clk_core stages and three late ones, and two clk_cfg stages, which
  // take every other clk_core edge.
  logic reset_ok;

  assign reset_ok = ((held__core_rst_n < 8'd2) | gold__core_rst_early)
                  & ((held__core_rst_n < 8'd5) | gold__core_rst)
                  & ((held__cfg_rst_n < 8'd4) | gold__cfg_rst);

  // The facts below hold once the core logic has been reset, from the first
  // reset's sixth cycle on, and the bridge's read data once the first
  // configuration reset has run as well.
  logic core_clean;
  logic bridge_clean;

  assign core_clean   = first__core_rst_n | (held__core_rst_n >= 8'd6);
  assign bridge_clean = core_clean & first__cfg_rst_n;

  // Capture idle while stopped
  logic line_ok;

  assign line_ok = (gold__u_capture__state_q != 2'd3)
                 & ((gold__u_capture__state_q != 2'd0)
                    | ((gold__u_capture__line_enable_q == '0) & ~gold__u_capture__pair_fill_q));

  // Kind of the capture's operation
  // read_outstanding_q marks a capture read from its request to its done,
  // stale_q an answer of the control unit that carries the read register's
  // word after a capture write.
  logic read_outstanding_q;
  logic stale_q;

  always_ff @(posedge in__clk_core) begin
    read_outstanding_q <= ~gold__core_rst
                        & (gold__u_capture__read | (read_outstanding_q & ~gold__u_capture__done));
    if (gold__core_rst) begin
      stale_q <= 1'b0;
    end else if (gold__u_ctrl__answer) begin
      stale_q <= ~gold__u_ctrl__coef_done & gold__u_capture__done & ~gold__u_capture__error
               & ~read_outstanding_q;
    end
  end

  // Read in flight
  // At most one read is in flight, while the capture is stopped and the
  // control unit is busy with it, and an outstanding read is in flight or
  // answered. No macro is accessed between the read
  // access and the load of the read register.
  logic [3:0] in_flight;
  logic       read_ok;

  assign in_flight = {gold__u_capture__read_valid_q, gold__u_capture__group_valid_q,
                      gold__u_capture__word_valid_q, gold__u_capture__select_valid_q};
  assign read_ok   = ($countones(in_flight) <= 1)
                   & (~|in_flight | ((gold__u_capture__state_q == 2'd0) & gold__u_ctrl__busy_q
                                     & read_outstanding_q))
                   & (~read_outstanding_q | |in_flight | gold__u_capture__done)
                   & (~(gold__u_capture__group_valid_q | gold__u_capture__word_valid_q)
                      | (gold__u_capture__macro_ce_q == '0));

  // Answers of reads
  // A capture done of a read carries the same word in both copies, and so
  // do the control unit's answers other than those of capture writes, which
  // may carry a stale word. The bridge takes no such answer as read data.
  logic answer_ok;
  logic bridge_ok;

  assign answer_ok = (~(gold__u_capture__done & read_outstanding_q)
                      | (gold__u_capture__rdata == gate__u_capture__rdata))
                   & (stale_q | (gold__u_ctrl__ack_rdata_q == gate__u_ctrl__ack_rdata_q))
                   & ~(((gold__u_axi__state_q == 3'd2) | (gold__u_axi__state_q == 3'd3))
                       & ~gold__u_axi__write_q & gold__u_ctrl__ack_q & stale_q);

  // Handshake of the bridge
  // The bridge requests only in state 3 and keeps the kind of the transfer
  // from its accept states on. The control unit sees the request one
  // clk_core cycle later, when the bridge is still waiting, answered, or
  // reset.
  logic handshake_ok;

  assign handshake_ok = (gold__u_axi__state_q <= 3'd4)
                      & (gold__u_axi__req_q == (gold__u_axi__state_q == 3'd3))
                      & ((gold__u_axi__state_q != 3'd1) | gold__u_axi__write_q)
                      & ((gold__u_axi__state_q != 3'd2) | ~gold__u_axi__write_q)
                      & (~gold__u_ctrl__req_q | (gold__u_axi__state_q == 3'd0)
                         | (gold__u_axi__state_q == 3'd3) | (gold__u_axi__state_q == 3'd4));
  assign bridge_ok = gold__u_axi__rdata_q == gate__u_axi__rdata_q;

  assign holds_always = reset_ok
                      & (~core_clean | (line_ok & read_ok & answer_ok))
                      & (~bridge_clean | handshake_ok)
                      & (~bridge_clean | bridge_ok);
  assign holds        = 1'b1;

endmodule
