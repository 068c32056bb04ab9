// ----------------------------------------------------------------------------
// fir_ties_bench.sv : FIR rounding ties at one tap count
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module fir_ties_bench #(
  parameter int TAPS = 6
) (
  input  logic clk,
  output bit   done,
  output int   checked,
  output int   failures
);

  localparam int     TAPS_MAX      = 6;
  localparam int     LATENCY       = 6;
  localparam int     RANDOM_SETS   = 20;
  localparam int     RANDOM_LENGTH = 100;
  localparam longint HALF          = 64'sd16384;

  // Directed ties, y_I = -16384 at 2 taps and 16384 at 5 taps. With gain 1.0
  // and phase 0 the FIR input equals the block input, so they hold for the
  // block too. Samples are listed oldest first, and the last one's output is
  // checked.
  localparam longint TWO_TAP_I [TAPS_MAX]  = '{15, -15, 0, 0, 0, 0};
  localparam longint TWO_TAP_Q [TAPS_MAX]  = '{-2, 3, 0, 0, 0, 0};
  localparam longint TWO_SAMPLE_I [2]      = '{-12, -1101};
  localparam longint TWO_SAMPLE_Q [2]      = '{15, -2};
  localparam longint FIVE_TAP_I [TAPS_MAX] = '{11, -9, 12, -8, -4, 0};
  localparam longint FIVE_TAP_Q [TAPS_MAX] = '{11, 15, 1, -3, -7, 0};
  localparam longint FIVE_SAMPLE_I [5]     = '{4, 10, -2, -16, 1463};
  localparam longint FIVE_SAMPLE_Q [5]     = '{3, 13, -4, -15, 2};

  // ==========================================================================
  // Design
  // ==========================================================================
  logic                 rst;
  logic signed [17:0]   z_i;
  logic signed [17:0]   z_q;
  logic                 frame;
  logic                 marker;
  logic [5:0][17:0]     h_i;
  logic [5:0][17:0]     h_q;
  logic [5:0][18:0]     h_sum;
  logic signed [23:0]   y_i;
  logic signed [23:0]   y_q;
  logic                 frame_o;
  logic                 marker_o;

  dpd_fir #(
    .FIR_TAPS (TAPS)
  ) dut (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (1'b0),
    .z_i      (z_i),
    .z_q      (z_q),
    .frame    (frame),
    .marker   (marker),
    .h_i      (h_i),
    .h_q      (h_q),
    .h_sum    (h_sum),
    .y_i      (y_i),
    .y_q      (y_q),
    .frame_o  (frame_o),
    .marker_o (marker_o)
  );

  // ==========================================================================
  // Reference
  // ==========================================================================
  longint history_i [TAPS];
  longint history_q [TAPS];
  longint active_i [TAPS];
  longint active_q [TAPS];
  longint expected_i [$];
  longint expected_q [$];
  string  expected_part [$];
  string  part;

  function automatic longint rounded(input longint sum);
    return (sum + HALF) >>> 15;
  endfunction

  function automatic longint residue(input longint value);
    return value & 64'h7fff;
  endfunction

  function automatic bit tie(input longint sum);
    return residue(sum) == HALF;
  endfunction

  // One sample on the next edge. Frame marks the samples to be checked, and
  // ties names the outputs (I, Q) that the stimulus must make exact ties.
  // Inputs change on the falling edge, because a change at the rising edge
  // races the taps' clock gate in a simulator without delays.
  task automatic drive(input longint sample_i, input longint sample_q, input bit check,
                       input bit [1:0] ties);
    longint sum_i;
    longint sum_q;

    z_i <= 18'(sample_i);
    z_q <= 18'(sample_q);
    frame <= check;
    for (int k = TAPS - 1; k > 0; k--) begin
      history_i[k] = history_i[k-1];
      history_q[k] = history_q[k-1];
    end
    history_i[0] = sample_i;
    history_q[0] = sample_q;
    if (check) begin
      sum_i = 0;
      sum_q = 0;
      for (int k = 0; k < TAPS; k++) begin
        sum_i += active_i[k] * history_i[k] - active_q[k] * history_q[k];
        sum_q += active_i[k] * history_q[k] + active_q[k] * history_i[k];
      end
      if ((ties[1] && !tie(sum_i)) || (ties[0] && !tie(sum_q))) begin
        $display("fir_ties: %0d taps, %s stimulus gives no tie (y_i %0d, y_q %0d)",
                 TAPS, part, sum_i, sum_q);
        failures++;
      end
      expected_i.push_back(rounded(sum_i));
      expected_q.push_back(rounded(sum_q));
      expected_part.push_back(part);
    end
    @(negedge clk);
    marker <= 1'b0;
  endtask

  // New taps, taken with the next sample
  task automatic load(input longint tap_i [TAPS_MAX], input longint tap_q [TAPS_MAX]);
    for (int k = 0; k < TAPS; k++) begin
      h_i[k] <= 18'(tap_i[k]);
      h_q[k] <= 18'(tap_q[k]);
      h_sum[k] <= 19'(tap_i[k] + tap_q[k]);
      active_i[k] = tap_i[k];
      active_q[k] = tap_q[k];
    end
    marker <= 1'b1;
  endtask

  // ==========================================================================
  // Output check
  // ==========================================================================
  always @(posedge clk) begin
    if (frame_o === 1'b1) begin
      if (expected_i.size() == 0) begin
        $display("fir_ties: %0d taps, output without a sample", TAPS);
        failures++;
      end else begin
        longint want_i;
        longint want_q;
        string  want_part;

        want_i = expected_i.pop_front();
        want_q = expected_q.pop_front();
        want_part = expected_part.pop_front();
        checked++;
        if (y_i !== 24'(want_i) || y_q !== 24'(want_q)) begin
          failures++;
          if (failures <= 5) begin
            $display("fir_ties: %0d taps, %s output %0d: y_i %0d (want %0d), y_q %0d (want %0d)",
                     TAPS, want_part, checked, y_i, want_i, y_q, want_q);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  function automatic longint full_range();
    return longint'($signed(18'($urandom())));
  endfunction

  // Sample that makes both outputs exact ties, given the tap that it meets
  // and the sum of the other products. Modulo 2^15 the outputs are a 2x2
  // linear system in the sample, with determinant hI^2 + hQ^2, which is odd,
  // and so invertible, when exactly one of hI and hQ is odd. Each component
  // then gets a random multiple of 2^15, which keeps the tie, to reach the
  // full range.
  function automatic void tie_sample(input longint tap_i, input longint tap_q,
                                     input longint rest_i, input longint rest_q,
                                     output longint sample_i, output longint sample_q);
    longint target_i;
    longint target_q;
    longint determinant;
    longint inverse;
    int     high_i;
    int     high_q;

    target_i = residue(HALF - rest_i);
    target_q = residue(HALF - rest_q);

    // Inverse of the odd determinant by Newton steps, 3 bits doubling each
    determinant = residue(tap_i * tap_i + tap_q * tap_q);
    inverse = determinant;
    repeat (4) begin
      inverse = residue(inverse * residue(2 - determinant * inverse));
    end

    high_i = int'($urandom_range(7)) - 4;
    high_q = int'($urandom_range(7)) - 4;
    sample_i = residue(inverse * residue(tap_i * target_i + tap_q * target_q)) + 64'sd32768 * high_i;
    sample_q = residue(inverse * residue(tap_i * target_q - tap_q * target_i)) + 64'sd32768 * high_q;
  endfunction

  longint tap_i [TAPS_MAX];
  longint tap_q [TAPS_MAX];
  longint sample_i;
  longint sample_q;
  longint rest_i;
  longint rest_q;
  longint block_i [RANDOM_LENGTH];
  longint block_q [RANDOM_LENGTH];

  initial begin
    done = 1'b0;
    checked = 0;
    failures = 0;
    rst = 1'b1;
    marker = 1'b0;
    frame = 1'b0;
    z_i = '0;
    z_q = '0;
    h_i = '0;
    h_q = '0;
    h_sum = '0;
    for (int k = 0; k < TAPS; k++) begin
      history_i[k] = 0;
      history_q[k] = 0;
      active_i[k] = (k == 0) ? 32768 : 0;
      active_q[k] = 0;
    end

    // Reset flushes the delay line with zeros and loads the pass-through set
    part = "reset";
    repeat (2 * LATENCY) begin
      drive(0, 0, 1'b0, 2'b00);
    end
    rst <= 1'b0;

    // The directed cases, from a delay line of zeros
    part = "directed";
    if (TAPS == 2) begin
      load(TWO_TAP_I, TWO_TAP_Q);
      repeat (TAPS) begin
        drive(0, 0, 1'b0, 2'b00);
      end
      drive(TWO_SAMPLE_I[0], TWO_SAMPLE_Q[0], 1'b0, 2'b00);
      drive(TWO_SAMPLE_I[1], TWO_SAMPLE_Q[1], 1'b1, 2'b10);
    end
    if (TAPS == 5) begin
      load(FIVE_TAP_I, FIVE_TAP_Q);
      repeat (TAPS) begin
        drive(0, 0, 1'b0, 2'b00);
      end
      for (int n = 0; n < 5; n++) begin
        drive(FIVE_SAMPLE_I[n], FIVE_SAMPLE_Q[n], n == 4, 2'b10);
      end
    end

    // Random full-range taps, and samples chosen so that both outputs are
    // exact ties. A forward set solves each new sample through tap 0 as it
    // is driven. A backward set solves its block from the newest sample back
    // through the oldest tap, so that tap 0 takes any value, and checks the
    // outputs whose samples all lie in the block.
    part = "random";
    for (int set = 0; set < RANDOM_SETS; set++) begin
      bit backward;
      int solved;

      backward = set % 2;
      solved = backward ? TAPS - 1 : 0;
      for (int k = 0; k < TAPS_MAX; k++) begin
        tap_i[k] = full_range();
        tap_q[k] = full_range();
      end
      if (((tap_i[solved] + tap_q[solved]) & 1) == 0) begin
        tap_q[solved] = tap_q[solved] ^ 1;
      end
      load(tap_i, tap_q);

      if (!backward) begin
        for (int n = 0; n < RANDOM_LENGTH; n++) begin
          rest_i = 0;
          rest_q = 0;
          for (int k = 1; k < TAPS; k++) begin
            rest_i += tap_i[k] * history_i[k-1] - tap_q[k] * history_q[k-1];
            rest_q += tap_i[k] * history_q[k-1] + tap_q[k] * history_i[k-1];
          end
          tie_sample(tap_i[0], tap_q[0], rest_i, rest_q, sample_i, sample_q);
          drive(sample_i, sample_q, 1'b1, 2'b11);
        end
      end else begin
        for (int n = RANDOM_LENGTH - 1; n >= 0; n--) begin
          if (n > RANDOM_LENGTH - TAPS) begin
            block_i[n] = full_range();
            block_q[n] = full_range();
          end else begin
            rest_i = 0;
            rest_q = 0;
            for (int k = 0; k < TAPS - 1; k++) begin
              rest_i += tap_i[k] * block_i[n+TAPS-1-k] - tap_q[k] * block_q[n+TAPS-1-k];
              rest_q += tap_i[k] * block_q[n+TAPS-1-k] + tap_q[k] * block_i[n+TAPS-1-k];
            end
            tie_sample(tap_i[TAPS-1], tap_q[TAPS-1], rest_i, rest_q, block_i[n], block_q[n]);
          end
        end
        for (int n = 0; n < RANDOM_LENGTH; n++) begin
          drive(block_i[n], block_q[n], n >= TAPS - 1, {2{n >= TAPS - 1}});
        end
      end
    end

    part = "flush";
    repeat (LATENCY + 2) begin
      drive(0, 0, 1'b0, 2'b00);
    end

    if (expected_i.size() != 0) begin
      $display("fir_ties: %0d taps, %0d outputs missing", TAPS, expected_i.size());
      failures++;
    end
    if (failures == 0) begin
      $display("fir_ties: %0d taps PASS, %0d outputs exact", TAPS, checked);
    end else begin
      $display("fir_ties: %0d taps FAIL, %0d of %0d outputs wrong", TAPS, failures, checked);
    end
    done = 1'b1;
  end

endmodule
