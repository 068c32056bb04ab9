// ----------------------------------------------------------------------------
// coef_reload_facts.sv : reload counters against the marker in flight
// ----------------------------------------------------------------------------
module coef_reload_facts (
  input  logic       reset_active,
  input  logic [7:0] reset_held,
  input  logic [1:0] state,
  input  logic       active_bank,
  input  logic       reading,
  input  logic [2:0] read_word,
  input  logic [3:0] sample_count,
  input  logic       marker_sent,
  input  logic [1:0] bank_ce,
  input  logic [1:0] bank_we,
  input  logic [1:0] bank_read,
  input  logic [1:0] bank_loaded,
  input  logic [2:0] issue_word,
  input  logic [2:0] out_word,
  input  logic [2:0] load_word,
  input  logic [24:0] marker_line,
  output logic       holds
);

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] ARMED  = 2'd1;
  localparam logic [1:0] RELOAD = 2'd2;

  // Edges since the strobe, while the marker is still to be sent
  logic [3:0] edges;
  logic [1:0] active;

  assign edges  = sample_count;
  assign active = active_bank ? 2'b10 : 2'b01;

  function automatic logic [2:0] word_after(input logic [3:0] count, input logic [3:0] lag, input logic [2:0] held);
    if (count < lag) begin
      return held;
    end else if (count - lag >= 4'd7) begin
      return 3'd7;
    end else begin
      return 3'(count - lag);
    end
  endfunction

  // A word that a write moved down the read pipeline before the strobe is
  // 0 after a reset or 7 after a reload.
  function automatic logic settled_word(input logic [2:0] word);
    return (word == 3'd0) | (word == 3'd7);
  endfunction

  logic idle;
  logic counting;
  logic in_flight;
  logic idle_ok;
  logic counting_ok;
  logic in_flight_ok;

  assign idle      = (state == IDLE) | (state == ARMED);
  assign counting  = (state == RELOAD) & ~marker_sent;
  assign in_flight = (state == RELOAD) & marker_sent;

  // Idle: the read pipeline holds one settled word and no marker is out
  assign idle_ok = ~reading
                 & settled_word(read_word)
                 & (issue_word == read_word)
                 & (out_word == read_word)
                 & (load_word == read_word)
                 & (bank_ce == bank_we)
                 & (bank_read == '0)
                 & (bank_loaded == '0)
                 & (marker_line == '0);

  // Reload, marker not yet sent: seven reads, each tag three edges behind
  // the one before
  assign counting_ok = (edges <= 4'd14)
                     & (read_word == word_after(edges, 4'd0, 3'd0))
                     & (reading == (edges <= 4'd6))
                     & (bank_ce == (((edges >= 4'd1) & (edges <= 4'd7)) ? active : 2'b00))
                     & (bank_we == '0)
                     & (bank_read == (((edges >= 4'd2) & (edges <= 4'd8)) ? active : 2'b00))
                     & (bank_loaded == (((edges >= 4'd3) & (edges <= 4'd9)) ? active : 2'b00))
                     & ((edges >= 4'd1) | settled_word(issue_word))
                     & ((edges >= 4'd2) | settled_word(out_word))
                     & ((edges >= 4'd3) | settled_word(load_word))
                     & (issue_word == word_after(edges, 4'd1, issue_word))
                     & (out_word == word_after(edges, 4'd2, (edges == 4'd0) ? issue_word : out_word))
                     & (load_word == word_after(edges, 4'd3, (edges <= 4'd1) ? out_word : load_word))
                     & ((edges != 4'd0) | ((out_word == issue_word) & (load_word == issue_word)))
                     & ((edges != 4'd1) | (load_word == out_word))
                     & (marker_line == '0);

  // Reload, marker sent: the reads are over and one marker is on its way
  assign in_flight_ok = (sample_count == 4'd15)
                      & ~reading
                      & (read_word == 3'd7)
                      & (issue_word == 3'd7)
                      & (out_word == 3'd7)
                      & (load_word == 3'd7)
                      & (bank_ce == '0)
                      & (bank_we == '0)
                      & (bank_read == '0)
                      & (bank_loaded == '0)
                      & (marker_line != '0)
                      & ((marker_line & (marker_line - 25'd1)) == '0);

  // In a reset, every reset register is cleared after one edge, the read
  // pipeline after four, and the marker line one stage an edge.
  logic [24:0] flushed;
  logic        reset_ok;

  assign flushed  = (reset_held >= 8'd25) ? '1 : 25'((25'd1 << reset_held) - 25'd1);
  assign reset_ok = (state == IDLE)
                  & ~reading
                  & (read_word == 3'd0)
                  & ~marker_sent
                  & (bank_ce == '0)
                  & (bank_we == '0)
                  & (bank_read == '0)
                  & (bank_loaded == '0)
                  & ((reset_held < 8'd2) | (issue_word == 3'd0))
                  & ((reset_held < 8'd3) | (out_word == 3'd0))
                  & ((reset_held < 8'd4) | (load_word == 3'd0))
                  & ((marker_line & flushed) == '0);

  assign holds = (reset_active & (reset_held != 8'd0))
               ? reset_ok
               : ((idle & idle_ok) | (counting & counting_ok) | (in_flight & in_flight_ok));

endmodule
