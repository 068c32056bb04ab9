// ----------------------------------------------------------------------------
// fir_product_tb.sv : FIR products against the four-product sum
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module fir_product_tb;

  localparam int TAPS          = 6;
  localparam int HALF_PS       = 339;
  localparam int LATENCY       = 6;
  localparam int CORNERS       = 9;
  localparam int RANDOM_SETS   = 40;
  localparam int RANDOM_LENGTH = 100;

  localparam logic signed [17:0] CORNER [CORNERS] = '{
    -18'sd131072, -18'sd131071, -18'sd32768, -18'sd1, 18'sd0,
    18'sd1, 18'sd32767, 18'sd32768, 18'sd131071
  };

  // ==========================================================================
  // Design
  // ==========================================================================
  logic                 clk = 1'b0;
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

  always #(HALF_PS) clk = ~clk;

  // ==========================================================================
  // Reference
  // ==========================================================================
  // Four real products per tap, summed at full precision, then the rounding
  // and the bit selection of the FIR output.
  longint history_i [TAPS];
  longint history_q [TAPS];
  longint active_i [TAPS];
  longint active_q [TAPS];
  longint expected_i [$];
  longint expected_q [$];
  int     checked;
  int     failures;

  function automatic longint rounded(input longint sum);
    return (sum + 64'sd16384) >>> 15;
  endfunction

  // One sample on the next edge. Frame marks the samples to be checked.
  task automatic drive(input longint sample_i, input longint sample_q, input bit check);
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
      expected_i.push_back(rounded(sum_i));
      expected_q.push_back(rounded(sum_q));
    end
    @(posedge clk);
    marker <= 1'b0;
  endtask

  // New taps, taken with the next sample
  task automatic load(input longint tap_i [TAPS], input longint tap_q [TAPS]);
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
        $error("fir_product: output without a sample");
        failures++;
      end else begin
        longint want_i;
        longint want_q;

        want_i = expected_i.pop_front();
        want_q = expected_q.pop_front();
        checked++;
        if (y_i !== 24'(want_i) || y_q !== 24'(want_q)) begin
          failures++;
          if (failures <= 10) begin
            $display("fir_product: mismatch at output %0d, y_i %0d (want %0d), y_q %0d (want %0d)",
                     checked, y_i, want_i, y_q, want_q);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  function automatic longint pick(input int chance_of_corner);
    if ($urandom_range(99) < chance_of_corner) begin
      return longint'(CORNER[$urandom_range(CORNERS - 1)]);
    end
    return longint'($signed(18'($urandom())));
  endfunction

  longint tap_i [TAPS];
  longint tap_q [TAPS];

  initial begin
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
    repeat (2 * LATENCY) begin
      drive(0, 0, 1'b0);
    end
    rst <= 1'b0;
    for (int n = 0; n < 2 * CORNERS * CORNERS; n++) begin
      drive(pick(50), pick(50), 1'b1);
    end

    // Every corner sample against every corner tap, one tap position at a time
    for (int c = 0; c < CORNERS; c++) begin
      for (int d = 0; d < CORNERS; d++) begin
        for (int k = 0; k < TAPS; k++) begin
          tap_i[k] = 0;
          tap_q[k] = 0;
        end
        tap_i[(c + d) % TAPS] = CORNER[c];
        tap_q[(c + d) % TAPS] = CORNER[d];
        load(tap_i, tap_q);
        for (int a = 0; a < CORNERS; a++) begin
          for (int b = 0; b < CORNERS; b++) begin
            drive(CORNER[a], CORNER[b], 1'b1);
          end
        end
      end
    end

    // Full-scale sums: every tap and every sample at a corner
    for (int set = 0; set < CORNERS * CORNERS; set++) begin
      for (int k = 0; k < TAPS; k++) begin
        tap_i[k] = CORNER[(set + k) % CORNERS];
        tap_q[k] = CORNER[(set / CORNERS + 2 * k) % CORNERS];
      end
      load(tap_i, tap_q);
      for (int n = 0; n < 2 * TAPS; n++) begin
        drive(CORNER[(set + n) % CORNERS], CORNER[(3 * set + n) % CORNERS], 1'b1);
      end
    end

    // Random taps and samples, with a new set every run
    for (int set = 0; set < RANDOM_SETS; set++) begin
      for (int k = 0; k < TAPS; k++) begin
        tap_i[k] = pick(20);
        tap_q[k] = pick(20);
      end
      load(tap_i, tap_q);
      for (int n = 0; n < RANDOM_LENGTH; n++) begin
        drive(pick(20), pick(20), 1'b1);
      end
    end

    repeat (LATENCY + 2) begin
      drive(0, 0, 1'b0);
    end

    if (expected_i.size() != 0) begin
      $error("fir_product: %0d outputs missing", expected_i.size());
      failures++;
    end
    if (failures == 0) begin
      $display("fir_product: PASS %0d outputs equal to the four-product sum", checked);
    end else begin
      $error("fir_product: FAIL %0d of %0d outputs differ", failures, checked);
    end
    $finish;
  end

endmodule
