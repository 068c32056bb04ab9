// ----------------------------------------------------------------------------
// dpd_tb.sv : self-checking top-level testbench of dpd_top
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module dpd_tb;
  import dpd_model::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int          RING        = 65536;
  localparam longint      MASK        = RING - 1;
  localparam longint      LAG         = 128;
  localparam longint      NEVER       = 64'sd1 <<< 60;
  localparam int          AXI_TIMEOUT = 400;
  localparam longint      WATCHDOG    = 3_000_000;

  localparam int RESP_OKAY   = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_LOST   = -1;

  localparam logic [15:0] A_ID          = 16'h0000;
  localparam logic [15:0] A_COEF_STATUS = 16'h0004;
  localparam logic [15:0] A_COEF_SWAP   = 16'h0008;
  localparam logic [15:0] A_COEF_CANCEL = 16'h000C;
  localparam logic [15:0] A_CAP_CTRL    = 16'h0010;
  localparam logic [15:0] A_CAP_POST    = 16'h0014;
  localparam logic [15:0] A_CAP_STATUS  = 16'h0018;
  localparam logic [15:0] A_COEF        = 16'h1000;
  localparam logic [15:0] A_CAP_IN      = 16'h4000;
  localparam logic [15:0] A_CAP_OUT     = 16'h8000;

  localparam int R_ID          = 0;
  localparam int R_COEF_STATUS = 1;
  localparam int R_COEF_SWAP   = 2;
  localparam int R_COEF_CANCEL = 3;
  localparam int R_CAP_CTRL    = 4;
  localparam int R_CAP_POST    = 5;
  localparam int R_CAP_STATUS  = 6;
  localparam int R_COEF        = 7;
  localparam int R_CAP_IN      = 8;
  localparam int R_CAP_OUT     = 9;
  localparam int R_UNMAPPED    = 10;

  localparam int CAP_STOPPED  = 0;
  localparam int CAP_RUNNING  = 1;
  localparam int CAP_DRAINING = 2;

  localparam int EV_SWAP       = 1;
  localparam int EV_ARM        = 2;
  localparam int EV_CANCEL_OK  = 3;
  localparam int EV_CANCEL_ERR = 4;
  localparam int EV_COEF       = 5;
  localparam int EV_COEF_LOW   = 6;
  localparam int EV_COEF_HIGH  = 7;
  localparam int EV_STATUS     = 8;
  localparam int EV_FORGET     = 9;
  localparam int EV_FLAGS      = 10;

  localparam int STREAM_ZERO   = 0;
  localparam int STREAM_RANDOM = 1;
  localparam int STREAM_CONST  = 2;
  localparam int STREAM_QUIET  = 3;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real    period_ns;
  logic   clk_core = 1'b0;
  logic   clk_cfg  = 1'b0;
  longint cycle    = 0;
  realtime cfg_edge_time = -1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = CORE_PERIOD_NS;
    end
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      if (clk_cfg) begin
        cfg_edge_time = $realtime;
      end
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n  = 1'b0;
  logic [31:0] in_data    = '0;
  logic        in_valid   = 1'b0;
  logic        in_frame   = 1'b0;

  logic [15:0] s_axi_awaddr  = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready  = 1'b0;
  logic [15:0] s_axi_araddr  = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready  = 1'b0;

  logic [31:0] dac_data;
  logic [3:0]  dac_frame;
  logic [3:0]  fwd_clk;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  dpd_top dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .in_frame      (in_frame),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .dac_data      (dac_data),
    .dac_frame     (dac_frame),
    .fwd_clk       (fwd_clk),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Random numbers and failures
  // ==========================================================================
  longint unsigned test_seed;
  longint unsigned random_state;
  longint unsigned stream_state;
  string           test_name;
  int              errors = 0;

  function automatic int unsigned next_random(ref longint unsigned state);
    longint unsigned value;
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    value = state * 64'h2545_F491_4F6C_DD1D;
    return value[63:32];
  endfunction

  function automatic int unsigned rnd();
    return next_random(random_state);
  endfunction

  function automatic int between(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic int stream_between(int low, int high);
    return low + int'(next_random(stream_state) % (high - low + 1));
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (errors == 40) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors: %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog, in clk_core cycles
  initial begin
    wait (cycle >= WATCHDOG);
    $display("watchdog: test %s did not finish", test_name);
    $display("BENCH FAIL");
    $finish;
  end

  bit trace = 1'b0;

  initial begin
    trace = $test$plusargs("trace");
  end

  // ==========================================================================
  // Reset pins
  // ==========================================================================
  // Each interval holds the edge count after which the pin fell and rose.
  longint core_low [$];
  longint core_high [$];
  longint cfg_low [$];
  longint cfg_high [$];
  bit     master_reset = 1'b1;
  longint zero_from = -1;
  longint zero_to = -1;
  bit     core_strict [$];
  bit     strict_release = 1'b0;

  function automatic longint last_core_release();
    if (core_high.size() == 0) begin
      return NEVER;
    end
    return core_high[core_high.size() - 1];
  endfunction

  // 0 clear of every core reset, 1 may meet one, 2 decided inside one
  function automatic int core_reset_class(longint h, longint p);
    int verdict;
    verdict = 0;
    for (int k = core_low.size() - 1; k >= 0; k--) begin
      longint a;
      longint r;
      a = core_low[k];
      r = core_high[k];
      if (r != NEVER && r + 3 < h - 2) begin
        break;
      end
      if (h + 1 >= a + 6 && p - 1 <= r + 2) begin
        return 2;
      end
      if (p + 1 >= a && h + 1 <= r + 3) begin
        verdict = 1;
      end
    end
    return verdict;
  endfunction

  // Edges at which the bridge sees a synchronised reset. Outside the reset
  // runs one more clk_cfg cycle is allowed after the fall.
  function automatic bit handshake_forbidden(longint t);
    for (int k = core_low.size() - 1; k >= 0 && k >= core_low.size() - 4; k--) begin
      if (t >= core_low[k] + (strict_release ? 5 : 7) && t <= core_high[k] + 2) begin
        return 1'b1;
      end
    end
    return cfg_sync_reset(t);
  endfunction

  function automatic bit cfg_sync_reset(longint t);
    for (int k = cfg_low.size() - 1; k >= 0 && k >= cfg_low.size() - 4; k--) begin
      if (t >= cfg_low[k] + (strict_release ? 6 : 8) && t <= cfg_high[k] + 4) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit cfg_reset_window(longint t);
    for (int k = cfg_low.size() - 1; k >= 0 && k >= cfg_low.size() - 4; k--) begin
      if (t >= cfg_low[k] && t <= cfg_high[k] + 6) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Pins change between clock edges, at a random point of the cycle.
  task automatic core_reset_assert();
    #(period_ns * (0.1 + 0.8 * (rnd() % 1000) / 1000.0));
    core_rst_n = 1'b0;
    if (trace) begin
      $display("core reset falls after %0d", cycle);
    end
    core_low.push_back(cycle);
    core_high.push_back(NEVER);
    core_strict.push_back(strict_release);
    capture_core_reset(cycle);
  endtask

  // With two synchroniser stages the samples captured up to two edges after
  // the pin rises may be taken as zero, so the stream is zero there. The
  // strict form checks every later sample; the other leaves a wider margin.
  task automatic core_reset_release();
    zero_from = cycle + 1;
    zero_to = strict_release ? cycle + 5 : cycle + 12;
    repeat (3) @(posedge clk_core);
    #(period_ns * (0.1 + 0.8 * (rnd() % 1000) / 1000.0));
    core_rst_n = 1'b1;
    if (trace) begin
      $display("core reset rises after %0d", cycle);
    end
    core_high[core_high.size() - 1] = cycle;
  endtask

  task automatic core_reset_pulse(int length);
    core_reset_assert();
    repeat (length - 3) @(posedge clk_core);
    core_reset_release();
  endtask

  task automatic cfg_reset_assert();
    @(posedge clk_cfg);
    #(period_ns * (0.1 + 1.8 * (rnd() % 1000) / 1000.0));
    cfg_rst_n = 1'b0;
    if (trace) begin
      $display("cfg reset falls after %0d", cycle);
    end
    master_reset = 1'b1;
    cfg_low.push_back(cycle[0] ? cycle : cycle - 1);
    cfg_high.push_back(NEVER);
  endtask

  task automatic cfg_reset_release();
    @(posedge clk_cfg);
    #(period_ns * (0.1 + 1.8 * (rnd() % 1000) / 1000.0));
    cfg_rst_n = 1'b1;
    if (trace) begin
      $display("cfg reset rises after %0d", cycle);
    end
    cfg_high[cfg_high.size() - 1] = cycle[0] ? cycle : cycle - 1;
    master_reset = 1'b0;
  endtask

  task automatic cfg_reset_pulse(int length);
    cfg_reset_assert();
    repeat (length - 1) @(posedge clk_cfg);
    cfg_reset_release();
  endtask

  // First clk_cfg edge at which both synchronised resets have released
  task automatic wait_reset_done();
    longint ready_at;
    ready_at = 0;
    if (core_high.size() > 0) begin
      ready_at = core_high[core_high.size() - 1] + 2;
    end
    if (cfg_high.size() > 0 && cfg_high[cfg_high.size() - 1] + 4 > ready_at) begin
      ready_at = cfg_high[cfg_high.size() - 1] + 4;
    end
    @(posedge clk_cfg);
    while (cycle < ready_at) begin
      @(posedge clk_cfg);
    end
  endtask

  // ==========================================================================
  // Sample stream
  // ==========================================================================
  int          stream_mode = STREAM_RANDOM;
  int          valid_percent = 100;
  int          invalid_frame_percent = 0;
  int          frame_gap_min = 0;
  int          frame_gap_max = 0;
  int          small_percent = 20;
  bit          strobe_hold = 1'b0;
  logic [31:0] const_data = '0;
  longint      frame_requests [$];
  longint      next_random_frame = 0;
  longint      probe_at = -1;
  logic [31:0] probe_value = '0;
  longint      inject_at [$];
  logic [31:0] inject_word [$];

  logic [31:0] rec_data  [RING];
  bit          rec_valid [RING];
  bit          rec_frame [RING];
  logic [31:0] obs_data  [RING];
  logic [3:0]  obs_frame [RING];

  function automatic logic [31:0] random_sample();
    int          style;
    logic [31:0] value;
    style = stream_between(0, 99);
    value = next_random(stream_state);
    if (style < small_percent) begin
      value[31:16] = 16'(stream_between(-2048, 2047));
      value[15:0] = 16'(stream_between(-2048, 2047));
    end else if (style < small_percent + 3) begin
      value = {16'h8000, 16'h8000};
    end else if (style < small_percent + 6) begin
      value[31:16] = stream_between(0, 1) ? 16'h7fff : 16'h8000;
    end
    return value;
  endfunction

  // Half scale at most, so that no gain used here clips it
  function automatic logic [31:0] quiet_sample();
    logic [15:0] upper;
    logic [15:0] lower;
    upper = 16'(stream_between(-16384, 16383));
    lower = 16'(stream_between(-16384, 16383));
    return {upper, lower};
  endfunction

  task automatic drive_sample(longint n);
    logic [31:0] data;
    bit          valid;
    bit          frame;
    valid = stream_between(0, 99) < valid_percent;
    case (stream_mode)
      STREAM_ZERO:   data = '0;
      STREAM_CONST:  data = const_data;
      STREAM_QUIET:  data = quiet_sample();
      default:       data = random_sample();
    endcase
    frame = 1'b0;
    while (frame_requests.size() > 0 && frame_requests[0] < n) begin
      fail($sformatf("bench: strobe request for sample %0d missed", frame_requests[0]));
      void'(frame_requests.pop_front());
    end
    if (frame_requests.size() > 0 && frame_requests[0] == n) begin
      void'(frame_requests.pop_front());
      frame = 1'b1;
      valid = 1'b1;
    end else if (!strobe_hold && frame_gap_max > 0 && n >= next_random_frame) begin
      frame = 1'b1;
      valid = 1'b1;
      next_random_frame = n + stream_between(frame_gap_min, frame_gap_max);
    end else if (!valid && stream_between(0, 99) < invalid_frame_percent) begin
      frame = 1'b1;
    end
    if (n == probe_at) begin
      data = probe_value;
      valid = 1'b1;
      frame = 1'b0;
    end
    while (inject_at.size() > 0 && inject_at[0] < n) begin
      fail($sformatf("bench: injected sample %0d missed", inject_at[0]));
      void'(inject_at.pop_front());
      void'(inject_word.pop_front());
    end
    if (inject_at.size() > 0 && inject_at[0] == n) begin
      data = inject_word.pop_front();
      valid = 1'b1;
      void'(inject_at.pop_front());
    end
    if (n >= zero_from && n <= zero_to) begin
      data = '0;
      frame = 1'b0;
    end
    in_data = data;
    in_valid = valid;
    in_frame = frame;
  endtask

  // Pins are sampled and driven at the clk_core fall, half a cycle away from
  // the edges that the design uses.
  always @(negedge clk_core) begin
    rec_data[cycle & MASK] = in_data;
    rec_valid[cycle & MASK] = in_valid;
    rec_frame[cycle & MASK] = in_frame;
    obs_data[cycle & MASK] = dac_data;
    obs_frame[cycle & MASK] = dac_frame;
    capture_watch_trigger(cycle);
    drive_sample(cycle + 1);
  end

  // Replaces the data of sample n, which is then valid. Its frame bit is
  // left as the stream and the strobe requests give it.
  function automatic void inject_sample(longint n, logic [31:0] word);
    int index;
    if (n <= cycle + 1) begin
      fail($sformatf("bench: sample %0d injected too late", n));
      return;
    end
    index = inject_at.size();
    while (index > 0 && inject_at[index - 1] > n) begin
      index--;
    end
    inject_at.insert(index, n);
    inject_word.insert(index, word);
  endfunction

  task automatic request_strobe(longint n);
    if (n <= cycle + 1) begin
      fail("bench: strobe requested too late");
    end
    frame_requests.push_back(n);
    frame_requests.sort();
  endtask

  // ==========================================================================
  // Reference model, lagging the pins by LAG cycles
  // ==========================================================================
  typedef struct {
    longint      at;
    int          kind;
    longint      h;
    longint      p;
    int          resp;
    logic [31:0] data;
    int          set;
    int          word;
  } model_event_t;

  dpd_reference model;
  longint       model_time = 0;
  model_event_t events [$];

  logic [31:0]  x_ring      [RING];
  logic [31:0]  r_ring      [RING];
  bit           r_known     [RING];
  int           code_ring   [RING];
  logic [31:0]  status_ring [RING];
  logic [31:0]  status_alt  [RING];

  bit           direct_check = 1'b0;
  longint       window_from = NEVER;
  longint       window_to = NEVER;
  longint       window_samples = 0;
  longint       checked_samples = 0;

  initial begin
    model = new(TAPS_MAX);
  end

  // --------------------------------------------------------------------------
  // Clip flags in model time
  // --------------------------------------------------------------------------
  // A run is known by its first and last written sample. A mark at sample k
  // clears both flags after edge k + CAPTURE_FLAG_EDGE and names the run whose
  // samples set them from then on (none after a core reset). flag_ring[k]
  // holds the flags after that edge, and flag_open_ring the bits that a
  // sample of unknown output may have set.
  typedef struct {
    longint at;
    int     run;
  } clip_mark_t;

  longint      run_first [$];
  longint      run_last [$];
  int          run_current = -1;
  clip_mark_t  clip_marks [$];
  int          flag_run = -1;
  logic [1:0]  flag_sure = 2'b00;
  logic [1:0]  flag_open = 2'b00;
  logic [1:0]  clip_ring [RING];
  bit          clip_known [RING];
  longint      rounded_i_ring [RING];
  longint      rounded_q_ring [RING];
  logic [1:0]  flag_ring [RING];
  logic [1:0]  flag_open_ring [RING];

  function automatic void clip_mark(longint at, int run);
    clip_mark_t item;
    int         index;
    if (model_time > 0 && at <= model_time) begin
      fail($sformatf("bench: clip flag mark at %0d posted after the model passed it", at));
      return;
    end
    item.at = at;
    item.run = run;
    index = clip_marks.size();
    while (index > 0 && clip_marks[index - 1].at > at) begin
      index--;
    end
    clip_marks.insert(index, item);
  endfunction

  function automatic void clip_run_started(longint first);
    run_first.push_back(first);
    run_last.push_back(NEVER);
    run_current = run_first.size() - 1;
    clip_mark(first - CAPTURE_FLAG_EDGE, run_current);
  endfunction

  function automatic void clip_run_ends(longint last);
    if (run_current >= 0) begin
      run_last[run_current] = last;
    end
  endfunction

  // Reads that may meet the reset are not judged, so the exact edge of the
  // clear does not matter.
  function automatic void clip_core_reset(longint a);
    run_current = -1;
    clip_mark(a + 1 - CAPTURE_FLAG_EDGE, -1);
  endfunction

  function automatic void clip_advance(longint c, bit known);
    while (clip_marks.size() > 0 && clip_marks[0].at <= c) begin
      flag_run = clip_marks[0].run;
      flag_sure = 2'b00;
      flag_open = 2'b00;
      void'(clip_marks.pop_front());
    end
    clip_ring[c & MASK] = {model.clip_q, model.clip_i};
    clip_known[c & MASK] = known;
    rounded_i_ring[c & MASK] = model.rounded_i;
    rounded_q_ring[c & MASK] = model.rounded_q;
    if (flag_run >= 0 && c >= run_first[flag_run] && c <= run_last[flag_run]) begin
      if (known) begin
        flag_sure = flag_sure | clip_ring[c & MASK];
      end else begin
        flag_open = 2'b11;
      end
    end
    flag_ring[c & MASK] = flag_sure;
    flag_open_ring[c & MASK] = flag_open & ~flag_sure;
  endfunction

  function automatic logic [1:0] clips_between(longint from, longint to);
    logic [1:0] found;
    found = 2'b00;
    for (longint n = from; n <= to; n++) begin
      found = found | clip_ring[n & MASK];
    end
    return found;
  endfunction

  function automatic void post_event(model_event_t event_item);
    int index;
    if (event_item.at <= model_time) begin
      fail($sformatf("bench: model event at %0d posted after the model passed it", event_item.at));
      return;
    end
    index = events.size();
    while (index > 0 && events[index - 1].at > event_item.at) begin
      index--;
    end
    events.insert(index, event_item);
  endfunction

  function automatic bit core_zeroes(longint c);
    for (int k = core_low.size() - 1; k >= 0; k--) begin
      if (core_high[k] != NEVER && core_high[k] + 4 < c - 100) begin
        break;
      end
      if (c >= core_low[k] + 1 &&
          (core_high[k] == NEVER || c <= core_high[k] + (core_strict[k] ? 2 : 4))) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit core_reset_starts(longint c);
    for (int k = core_low.size() - 1; k >= 0 && k >= core_low.size() - 4; k--) begin
      if (core_low[k] + 1 == c) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit output_ignored(longint c);
    for (int k = core_low.size() - 1; k >= 0 && k >= core_low.size() - 4; k--) begin
      if (c >= core_low[k] - (LATENCY + 1) && c <= core_low[k] + (core_strict[k] ? 10 : 13)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int code_at(longint t);
    if (t > model_time) begin
      return code_ring[model_time & MASK];
    end
    return code_ring[t & MASK];
  endfunction

  function automatic bit code_seen(longint from, longint to, int code_mask);
    for (longint t = from; t <= to; t++) begin
      if ((code_mask >> code_at(t)) & 1) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void run_event(model_event_t e);
    case (e.kind)
      EV_SWAP: begin
        if (e.resp == RESP_OKAY && !code_seen(e.h - 1, e.p - 1, 4'b1001)) begin
          fail($sformatf("COEF_SWAP got OKAY while a swap was pending (window %0d..%0d)", e.h, e.p));
        end
        if (e.resp != RESP_OKAY && !code_seen(e.h - 1, e.p - 1, 4'b1110)) begin
          fail($sformatf("COEF_SWAP got SLVERR with no swap pending (window %0d..%0d)", e.h, e.p));
        end
      end
      EV_ARM: begin
        model.arm(e.set);
      end
      EV_CANCEL_OK: begin
        if (model.state != SWAP_ARMED) begin
          fail($sformatf("COEF_CANCEL got OKAY but the swap was not armed (window %0d..%0d)", e.h, e.p));
        end else begin
          model.cancel();
        end
      end
      EV_CANCEL_ERR: begin
        if (!code_seen(e.h, e.p - 1, 4'b1101)) begin
          fail($sformatf("COEF_CANCEL got SLVERR while the swap was armed (window %0d..%0d)", e.h, e.p));
        end
      end
      EV_COEF: begin
        if (e.resp == RESP_OKAY && !code_seen(e.h - 1, e.p - 1, 4'b1001)) begin
          fail($sformatf("coefficient write got OKAY while a swap was pending (window %0d..%0d)", e.h, e.p));
        end
        if (e.resp != RESP_OKAY && !code_seen(e.h - 1, e.p - 1, 4'b1110)) begin
          fail($sformatf("coefficient write got SLVERR with no swap pending (window %0d..%0d)", e.h, e.p));
        end
      end
      EV_COEF_LOW: begin
        model.write_low(e.data);
      end
      EV_COEF_HIGH: begin
        model.write_high(e.set, e.word, e.data);
      end
      EV_STATUS: begin
        bit seen;
        seen = 1'b0;
        for (longint t = e.h - 1; t <= e.p - 1; t++) begin
          if (e.data == status_ring[t & MASK] ||
              (code_ring[t & MASK] == 3 && e.data == status_alt[t & MASK])) begin
            seen = 1'b1;
          end
        end
        if (!seen) begin
          fail($sformatf("COEF_STATUS read %08h, model %08h (window %0d..%0d)",
                         e.data, status_ring[(e.p - 1) & MASK], e.h, e.p));
        end
      end
      EV_FORGET: begin
        model.forget_word(e.set * SET_WORDS + e.word);
      end
      EV_FLAGS: begin
        logic [1:0] seen;
        logic [1:0] expect_flags;
        logic [1:0] open;
        seen = e.data[6:5];
        expect_flags = flag_ring[e.at & MASK];
        open = flag_open_ring[e.at & MASK];
        if (((seen ^ expect_flags) & ~open) != 2'b00) begin
          fail($sformatf("CAP_STATUS clip_q clip_i %b after edge %0d, model %b (open %b, read %0d..%0d)",
                         seen, e.at + CAPTURE_FLAG_EDGE, expect_flags, open, e.h, e.p));
        end
      end
      default: begin
      end
    endcase
  endfunction

  // With the pass-through set an input component of -32768 leaves as -32767.
  function automatic logic [31:0] pass_through_output(logic [31:0] data);
    logic [31:0] value;
    value = data;
    if (value[31:16] == 16'h8000) begin
      value[31:16] = 16'h8001;
    end
    if (value[15:0] == 16'h8000) begin
      value[15:0] = 16'h8001;
    end
    return value;
  endfunction

  function automatic void model_advance(longint c);
    int          xi;
    int          xq;
    bit          frame;
    int          ri;
    int          rq;
    bit          valid;
    logic [31:0] expect_data;
    logic [31:0] seen_data;
    logic [3:0]  seen_frame;
    bit          care;

    if (core_reset_starts(c)) begin
      model.reset();
    end
    if (core_zeroes(c) || !rec_valid[c & MASK]) begin
      xi = 0;
      xq = 0;
      frame = 1'b0;
    end else begin
      xi = sample_i(rec_data[c & MASK]);
      xq = sample_q(rec_data[c & MASK]);
      frame = rec_frame[c & MASK];
    end
    model.step(c, xi, xq, frame, ri, rq, valid);
    expect_data = sample_pack(ri, rq);
    x_ring[c & MASK] = sample_pack(xi, xq);
    r_ring[c & MASK] = expect_data;
    care = !output_ignored(c);
    r_known[c & MASK] = valid && care;
    clip_advance(c, valid && care);
    code_ring[c & MASK] = model.swap_code(c);
    status_ring[c & MASK] = model.status(1'b0);
    status_alt[c & MASK] = model.status(1'b1);

    seen_data = obs_data[(c + LATENCY - 1) & MASK];
    seen_frame = obs_frame[(c + LATENCY - 1) & MASK];
    if (care && c > 0) begin
      if (valid && seen_data !== expect_data) begin
        fail($sformatf("sample %0d: dac_data %08h, model %08h (input %08h)",
                       c, seen_data, expect_data, x_ring[c & MASK]));
      end
      if (seen_frame !== {4{frame}}) begin
        fail($sformatf("sample %0d: dac_frame %b, model %b", c, seen_frame, frame));
      end
      if (direct_check && seen_data !== pass_through_output(x_ring[c & MASK])) begin
        fail($sformatf("sample %0d: pass-through output %08h, expected %08h from input %08h",
                       c, seen_data, pass_through_output(x_ring[c & MASK]), x_ring[c & MASK]));
      end
      if (valid) begin
        checked_samples++;
      end
    end
    if (c >= window_from && c <= window_to && rec_valid[c & MASK] && care && valid &&
        seen_data === expect_data) begin
      window_samples++;
    end

    if (trace) begin
      for (int k = core_low.size() - 1; k >= 0 && k >= core_low.size() - 2; k--) begin
        if ((c >= core_low[k] - 1 && c <= core_low[k] + 6) || (c >= core_high[k] - 1 && c <= core_high[k] + 14)) begin
          $display("reset edge sample %0d: input %08h valid %0d output %08h", c, rec_data[c & MASK],
                   rec_valid[c & MASK], seen_data);
        end
      end
    end
    model_time = c;
    while (events.size() > 0 && events[0].at <= c) begin
      run_event(events.pop_front());
    end
  endfunction

  always @(posedge clk_core) begin
    if (cycle > LAG) begin
      model_advance(cycle - LAG);
    end
  end

  task automatic wait_model(longint t);
    while (model_time < t) begin
      @(posedge clk_core);
    end
  endtask

  // ==========================================================================
  // Pin checks: latency probe, forwarded clocks, unknowns
  // ==========================================================================
  longint latency_measured = -1;
  longint outputs_checked_from = NEVER;

  // dac_data at the fall after edge n is the sample launched by edge n.
  always @(negedge clk_core) begin
    if (probe_at > 0 && latency_measured < 0 && cycle >= probe_at) begin
      if (dac_data === probe_value) begin
        latency_measured = cycle - probe_at + 1;
      end else if (cycle - probe_at > 2 * LATENCY + 6) begin
        fail("latency probe never reached dac_data");
        latency_measured = 0;
      end
    end
    if (cycle >= outputs_checked_from) begin
      if ($isunknown(dac_data) || $isunknown(dac_frame)) begin
        fail($sformatf("unknown on the DAC port: %h %b", dac_data, dac_frame));
      end
      if (scan_out !== 16'h0000) begin
        fail($sformatf("scan_out is %h in functional mode", scan_out));
      end
    end
  end

  always @(posedge clk_core) begin
    if (cycle >= 4) begin
      #(period_ns / 4.0);
      if (fwd_clk !== 4'b0000) begin
        fail($sformatf("fwd_clk %b a quarter cycle after a clk_core rise", fwd_clk));
      end
    end
  end

  always @(negedge clk_core) begin
    if (cycle >= 4) begin
      #(period_ns / 4.0);
      if (fwd_clk !== 4'b1111) begin
        fail($sformatf("fwd_clk %b a quarter cycle after a clk_core fall", fwd_clk));
      end
    end
  end

  // ==========================================================================
  // AXI protocol monitor
  // ==========================================================================
  bit          monitor_on = 1'b0;
  bit          aw_taken = 1'b0;
  bit          w_taken = 1'b0;
  bit          ar_taken = 1'b0;
  bit          previous_bvalid = 1'b0;
  bit          previous_bready = 1'b0;
  logic [1:0]  previous_bresp = '0;
  bit          previous_rvalid = 1'b0;
  bit          previous_rready = 1'b0;
  logic [1:0]  previous_rresp = '0;
  logic [31:0] previous_rdata = '0;

  // The master samples the port at the clk_core fall before each clk_cfg rise
  // and drives it a quarter cycle after the rise. A process resumed by an
  // edge may already see the values that the edge produced.
  logic        seen_awready;
  logic        seen_wready;
  logic        seen_arready;
  logic        seen_bvalid;
  logic        seen_bready;
  logic [1:0]  seen_bresp;
  logic        seen_rvalid;
  logic        seen_rready;
  logic [1:0]  seen_rresp;
  logic [31:0] seen_rdata;

  always @(negedge clk_core) begin
    longint edge_at;
    edge_at = cycle + 1;
    seen_awready = s_axi_awready;
    seen_wready = s_axi_wready;
    seen_arready = s_axi_arready;
    seen_bvalid = s_axi_bvalid;
    seen_bready = s_axi_bready;
    seen_bresp = s_axi_bresp;
    seen_rvalid = s_axi_rvalid;
    seen_rready = s_axi_rready;
    seen_rresp = s_axi_rresp;
    seen_rdata = s_axi_rdata;
    if (edge_at[0] && trace) begin
      $display("axi %0d aw %b%b w %b%b b %b%b %0d ar %b%b r %b%b %0d %08h", edge_at,
               s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready,
               s_axi_bresp, s_axi_arvalid, s_axi_arready, s_axi_rvalid, s_axi_rready, s_axi_rresp, s_axi_rdata);
    end
    if (edge_at[0] && monitor_on) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
        fail("unknown on an AXI ready or valid output");
      end
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) begin
        fail("unknown bresp");
      end
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp)) begin
        fail("unknown rresp");
      end

      if (cfg_sync_reset(edge_at) && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
        fail("BVALID or RVALID high during a cfg reset");
      end
      // The ready outputs stay low in every cycle of a synchronised reset,
      // with or without a valid, so no channel is accepted there, also inside
      // a cfg reset, where open transfers are otherwise forgotten.
      if (handshake_forbidden(edge_at) &&
          (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)) begin
        fail($sformatf("AWREADY %b WREADY %b ARREADY %b while a reset is asserted",
                       s_axi_awready, s_axi_wready, s_axi_arready));
      end
      if (cfg_reset_window(edge_at)) begin
        aw_taken = 1'b0;
        w_taken = 1'b0;
        ar_taken = 1'b0;
      end else begin
        if (previous_bvalid && !previous_bready &&
            (s_axi_bvalid !== 1'b1 || s_axi_bresp !== previous_bresp)) begin
          fail("write response dropped or changed before bready");
        end
        if (previous_rvalid && !previous_rready &&
            (s_axi_rvalid !== 1'b1 || s_axi_rresp !== previous_rresp || s_axi_rdata !== previous_rdata)) begin
          fail("read response dropped or changed before rready");
        end
        if (s_axi_bvalid === 1'b1 && !(aw_taken && w_taken)) begin
          fail("write response with no write open");
        end
        if (s_axi_rvalid === 1'b1 && !ar_taken) begin
          fail("read response with no read open");
        end
        if (s_axi_bvalid && s_axi_bready) begin
          aw_taken = 1'b0;
          w_taken = 1'b0;
        end
        if (s_axi_rvalid && s_axi_rready) begin
          ar_taken = 1'b0;
        end
        if (s_axi_arvalid && s_axi_arready && (aw_taken || w_taken || ar_taken)) begin
          fail("read accepted while another transfer is open");
        end
        if (((s_axi_awvalid && s_axi_awready) && (aw_taken || ar_taken)) ||
            ((s_axi_wvalid && s_axi_wready) && (w_taken || ar_taken))) begin
          fail("write accepted while another transfer is open");
        end
        if (s_axi_awvalid && s_axi_awready) begin
          aw_taken = 1'b1;
        end
        if (s_axi_wvalid && s_axi_wready) begin
          w_taken = 1'b1;
        end
        if (s_axi_arvalid && s_axi_arready) begin
          ar_taken = 1'b1;
        end
      end
      previous_bvalid = s_axi_bvalid;
      previous_bready = s_axi_bready;
      previous_bresp = s_axi_bresp;
      previous_rvalid = s_axi_rvalid;
      previous_rready = s_axi_rready;
      previous_rresp = s_axi_rresp;
      previous_rdata = s_axi_rdata;
    end
  end

  // ==========================================================================
  // AXI master
  // ==========================================================================

  bit axi_busy = 1'b0;
  int axi_order = -1;
  int ready_delay_max = 2;

  task automatic at_cfg_edge();
    if ($realtime > cfg_edge_time + period_ns * 0.3) begin
      @(posedge clk_cfg);
    end
  endtask

  task automatic drive_point();
    if ($realtime < cfg_edge_time + period_ns / 4.0) begin
      #(cfg_edge_time + period_ns / 4.0 - $realtime);
    end
  endtask

  task automatic next_cfg_edge();
    @(posedge clk_cfg);
    drive_point();
  endtask

  task automatic axi_lock();
    at_cfg_edge();
    while (axi_busy || master_reset) begin
      @(posedge clk_cfg);
    end
    axi_busy = 1'b1;
  endtask

  task automatic axi_unlock();
    axi_busy = 1'b0;
  endtask

  task automatic axi_drop();
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_arvalid <= 1'b0;
    s_axi_bready <= 1'b0;
    s_axi_rready <= 1'b0;
  endtask

  // Called at a clk_cfg edge. h is the edge that completed the request, p the
  // edge of the response.
  task automatic axi_write_raw(input logic [15:0] addr, input logic [31:0] data,
                               input logic [3:0] strobe, output int resp,
                               output longint h, output longint p, output bit accepted);
    int order;
    int stagger;
    bit aw_on;
    bit w_on;
    bit aw_done;
    bit w_done;
    int guard;
    int delay;
    int waited;

    resp = RESP_LOST;
    h = 0;
    p = 0;
    accepted = 1'b0;
    aw_on = 1'b0;
    w_on = 1'b0;
    aw_done = 1'b0;
    w_done = 1'b0;
    drive_point();
    order = axi_order >= 0 ? axi_order : between(0, 2);
    stagger = between(1, 2);
    if (order != 2) begin
      s_axi_awaddr <= addr;
      s_axi_awvalid <= 1'b1;
      aw_on = 1'b1;
    end
    if (order != 1) begin
      s_axi_wdata <= data;
      s_axi_wstrb <= strobe;
      s_axi_wvalid <= 1'b1;
      w_on = 1'b1;
    end
    guard = 0;
    while (!(aw_done && w_done)) begin
      next_cfg_edge();
      if (aw_on && seen_awready) begin
        aw_done = 1'b1;
        aw_on = 1'b0;
        s_axi_awvalid <= 1'b0;
        h = cycle;
      end
      if (w_on && seen_wready) begin
        w_done = 1'b1;
        w_on = 1'b0;
        s_axi_wvalid <= 1'b0;
        h = cycle;
      end
      if (master_reset) begin
        accepted = aw_done && w_done;
        axi_drop();
        return;
      end
      if (stagger > 0) begin
        stagger--;
      end
      if (stagger == 0 && !aw_on && !aw_done) begin
        s_axi_awaddr <= addr;
        s_axi_awvalid <= 1'b1;
        aw_on = 1'b1;
      end
      if (stagger == 0 && !w_on && !w_done) begin
        s_axi_wdata <= data;
        s_axi_wstrb <= strobe;
        s_axi_wvalid <= 1'b1;
        w_on = 1'b1;
      end
      guard++;
      if (guard > AXI_TIMEOUT) begin
        fail($sformatf("write to %04h never accepted", addr));
        axi_drop();
        return;
      end
    end
    accepted = 1'b1;

    delay = between(0, ready_delay_max);
    s_axi_bready <= (delay == 0);
    guard = 0;
    waited = 0;
    forever begin
      next_cfg_edge();
      if (master_reset) begin
        axi_drop();
        return;
      end
      if (seen_bvalid && seen_bready) begin
        resp = seen_bresp;
        p = cycle;
        s_axi_bready <= 1'b0;
        break;
      end
      if (!seen_bvalid) begin
        waited++;
        if (waited == 65) begin
          fail($sformatf("write to %04h not answered within 64 clk_cfg cycles", addr));
        end
      end
      if (delay > 0) begin
        delay--;
        if (delay == 0) begin
          s_axi_bready <= 1'b1;
        end
      end
      guard++;
      if (guard > AXI_TIMEOUT) begin
        fail($sformatf("write to %04h never answered", addr));
        axi_drop();
        return;
      end
    end
  endtask

  task automatic axi_read_raw(input logic [15:0] addr, output logic [31:0] data,
                              output int resp, output longint h, output longint p,
                              output bit accepted);
    int guard;
    int delay;
    int waited;

    resp = RESP_LOST;
    data = '0;
    h = 0;
    p = 0;
    accepted = 1'b0;
    drive_point();
    s_axi_araddr <= addr;
    s_axi_arvalid <= 1'b1;
    guard = 0;
    forever begin
      next_cfg_edge();
      if (master_reset) begin
        axi_drop();
        return;
      end
      if (seen_arready) begin
        s_axi_arvalid <= 1'b0;
        h = cycle;
        break;
      end
      guard++;
      if (guard > AXI_TIMEOUT) begin
        fail($sformatf("read of %04h never accepted", addr));
        axi_drop();
        return;
      end
    end
    accepted = 1'b1;

    delay = between(0, ready_delay_max);
    s_axi_rready <= (delay == 0);
    guard = 0;
    waited = 0;
    forever begin
      next_cfg_edge();
      if (master_reset) begin
        axi_drop();
        return;
      end
      if (seen_rvalid && seen_rready) begin
        resp = seen_rresp;
        data = seen_rdata;
        p = cycle;
        s_axi_rready <= 1'b0;
        break;
      end
      if (!seen_rvalid) begin
        waited++;
        if (waited == 65) begin
          fail($sformatf("read of %04h not answered within 64 clk_cfg cycles", addr));
        end
      end
      if (delay > 0) begin
        delay--;
        if (delay == 0) begin
          s_axi_rready <= 1'b1;
        end
      end
      guard++;
      if (guard > AXI_TIMEOUT) begin
        fail($sformatf("read of %04h never answered", addr));
        axi_drop();
        return;
      end
    end
  endtask

  // ==========================================================================
  // Capture tracking
  // ==========================================================================
  typedef struct {
    longint lo;
    longint hi;
    int     value;
  } change_t;

  localparam int TRACK_STATE = 0;
  localparam int TRACK_ARMED = 1;
  localparam int TRACK_TRIG  = 2;

  change_t     state_track [$];
  change_t     armed_track [$];
  change_t     trig_track [$];
  bit          episode_open = 1'b0;
  bit          episode_stopping = 1'b0;
  bit          episode_checked = 1'b1;
  longint      first_lo = 0;
  longint      first_hi = 0;
  longint      last_lo = NEVER;
  longint      last_hi = NEVER;
  longint      stop_sample = NEVER;
  longint      trigger_sample = NEVER;
  bit          position_zero = 1'b1;
  bit          trigger_armed = 1'b0;
  longint      trigger_from = NEVER;
  int          cap_post = 0;
  bit          cap_post_known = 1'b1;
  longint      capture_first = 0;
  logic [31:0] in_buffer  [4096];
  logic [31:0] out_buffer [4096];
  bit          in_known   [4096];
  bit          out_known  [4096];

  initial begin
    for (int k = 0; k < 4096; k++) begin
      in_known[k] = 1'b0;
      out_known[k] = 1'b0;
    end
    add_change(TRACK_STATE, 0, 0, CAP_STOPPED);
    add_change(TRACK_ARMED, 0, 0, 0);
    add_change(TRACK_TRIG, 0, 0, 0);
  end

  function automatic void add_change(int track, longint lo, longint hi, int value);
    change_t item;
    item.lo = lo;
    item.hi = hi;
    item.value = value;
    case (track)
      TRACK_STATE: begin
        state_track.push_back(item);
        if (state_track.size() > 12) begin
          void'(state_track.pop_front());
        end
      end
      TRACK_ARMED: begin
        armed_track.push_back(item);
        if (armed_track.size() > 12) begin
          void'(armed_track.pop_front());
        end
      end
      default: begin
        trig_track.push_back(item);
        if (trig_track.size() > 12) begin
          void'(trig_track.pop_front());
        end
      end
    endcase
  endfunction

  function automatic int possible(int track, longint h, longint p);
    int      mask;
    change_t items [$];
    case (track)
      TRACK_STATE: items = state_track;
      TRACK_ARMED: items = armed_track;
      default:     items = trig_track;
    endcase
    mask = 0;
    foreach (items[k]) begin
      if (items[k].hi < h) begin
        mask = 1 << items[k].value;
      end else if (items[k].lo <= p) begin
        mask = mask | (1 << items[k].value);
      end
    end
    return mask;
  endfunction

  function automatic int cap_state_mask(longint h, longint p);
    return possible(TRACK_STATE, h, p);
  endfunction

  // State held after clk_core edge t
  function automatic int cap_state_after(longint t);
    return possible(TRACK_STATE, t + 1, t);
  endfunction

  // clk_cfg rises at the odd clk_core edges of this bench.
  function automatic bit cfg_edge(longint t);
    return t[0];
  endfunction

  function automatic void forget_buffers();
    for (int k = 0; k < 4096; k++) begin
      in_known[k] = 1'b0;
      out_known[k] = 1'b0;
    end
  endfunction

  function automatic void capture_core_reset(longint a);
    if (cap_state_mask(a, NEVER) != (1 << CAP_STOPPED) || !episode_checked) begin
      forget_buffers();
    end
    add_change(TRACK_STATE, a + 1, a + 6, CAP_STOPPED);
    add_change(TRACK_ARMED, a + 1, a + 6, 0);
    add_change(TRACK_TRIG, a + 1, a + 6, 0);
    clip_core_reset(a);
    episode_open = 1'b0;
    episode_stopping = 1'b0;
    episode_checked = 1'b1;
    position_zero = 1'b1;
    trigger_armed = 1'b0;
    cap_post = 0;
    cap_post_known = 1'b1;
  endfunction

  function automatic void capture_started(longint h, longint p);
    longint effect;
    if (!episode_checked) begin
      forget_buffers();
    end
    effect = h + CAPTURE_EFFECT_EDGE;
    add_change(TRACK_STATE, effect, effect, CAP_RUNNING);
    add_change(TRACK_TRIG, h + 1, p, 0);
    clip_run_started(effect);
    episode_open = 1'b1;
    episode_stopping = 1'b0;
    episode_checked = 1'b0;
    position_zero = 1'b0;
    first_lo = effect;
    first_hi = effect;
    last_lo = NEVER;
    last_hi = NEVER;
    stop_sample = NEVER;
    trigger_sample = NEVER;
  endfunction

  // Stop decided on sample s. An earlier stop replaces the drain of a later
  // one, whose two state changes are the last in the track.
  function automatic void capture_ends(longint s);
    longint last;
    longint stopped;
    if (episode_stopping) begin
      void'(state_track.pop_back());
      void'(state_track.pop_back());
    end
    last = capture_last_sample(s, cfg_edge(s));
    stopped = capture_stopped_edge(s, cfg_edge(s));
    stop_sample = s;
    last_lo = last;
    last_hi = last;
    clip_run_ends(last);
    episode_stopping = 1'b1;
    add_change(TRACK_STATE, s + 1, s + 1, CAP_DRAINING);
    add_change(TRACK_STATE, stopped, stopped, CAP_STOPPED);
    if (trace) begin
      $display("capture stop on sample %0d, last sample %0d, stopped from edge %0d", s, last, stopped);
    end
  endfunction

  function automatic void capture_watch_trigger(longint c);
    bit frame;
    frame = rec_valid[c & MASK] && rec_frame[c & MASK] && !core_zeroes(c);
    if (!frame || !trigger_armed || c <= trigger_from || !episode_open || episode_stopping) begin
      return;
    end
    if (c < first_hi) begin
      fail("bench: frame strobe inside the capture start window while armed");
      return;
    end
    if (!cap_post_known) begin
      fail("bench: trigger with CAP_POST unknown");
    end
    trigger_armed = 1'b0;
    add_change(TRACK_ARMED, c, c + 2, 0);
    add_change(TRACK_TRIG, c, c + 2, 1);
    capture_ends(c + cap_post);
    trigger_sample = c;
  endfunction

  // A read that saw the state narrows the last change.
  function automatic void capture_state_seen(int value, longint h, longint p);
    int last;
    last = state_track.size() - 1;
    if (state_track[last].value == value && state_track[last].hi > p) begin
      state_track[last].hi = p;
    end
    if (state_track[last].value != value && state_track[last].lo < h) begin
      state_track[last].lo = h;
    end
  endfunction

  function automatic bit count_fits(longint low, longint high, int position, bit wrapped, bit even);
    if (low < 0) begin
      low = 0;
    end
    for (longint count = low; count <= high && count <= low + 8200; count++) begin
      if ((count & 4095) == position && ((count >= 4096) == wrapped) && (!even || count[0] == 1'b0)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_cap_status(logic [31:0] value, longint h, longint p);
    int state_mask;
    int armed_mask;
    int trig_mask;
    int state;
    int position;
    bit wrapped;
    longint seen_at;
    longint count;
    model_event_t e;

    if ($isunknown(value)) begin
      fail($sformatf("CAP_STATUS %08h has unknown bits", value));
      return;
    end

    // clip flags, judged once the model has formed the samples
    e = make_event(EV_FLAGS, h + CAPTURE_STATUS_EDGE - CAPTURE_FLAG_EDGE, h, p, RESP_OKAY);
    e.data = value;
    post_event(e);
    state = value[1:0];
    position = value[27:16];
    wrapped = value[4];
    seen_at = h + CAPTURE_STATUS_EDGE;
    state_mask = cap_state_after(seen_at);
    armed_mask = possible(TRACK_ARMED, h, p);
    trig_mask = possible(TRACK_TRIG, h, p);
    if (value[31:28] != 0 || value[15:7] != 0) begin
      fail($sformatf("CAP_STATUS %08h has reserved bits set", value));
    end
    if (!((state_mask >> state) & 1)) begin
      fail($sformatf("CAP_STATUS state %0d after edge %0d, expected mask %b (read %0d..%0d)",
                     state, seen_at, state_mask, h, p));
      for (int k = 0; k < state_track.size(); k++) begin
        $display("  state change to %0d at %0d..%0d", state_track[k].value,
                 state_track[k].lo, state_track[k].hi);
      end
      return;
    end
    if (!((armed_mask >> value[2]) & 1)) begin
      fail($sformatf("CAP_STATUS armed %0d, expected mask %b", value[2], armed_mask));
    end
    if (!((trig_mask >> value[3]) & 1)) begin
      fail($sformatf("CAP_STATUS triggered %0d, expected mask %b", value[3], trig_mask));
    end
    if (state_mask != (1 << state)) begin
      return;
    end
    capture_state_seen(state, seen_at + 1, seen_at);
    // Samples written by edge t: one a cycle from the first, up to the last.
    count = seen_at;
    if (episode_stopping && count > last_hi + 1) begin
      count = last_hi + 1;
    end
    count = count - first_lo;
    if (state == CAP_RUNNING && episode_open) begin
      if (!count_fits(count, count, position, wrapped, 1'b0)) begin
        fail($sformatf("CAP_STATUS position %0d wrapped %0d after edge %0d while running, expected %0d (start %0d)",
                       position, wrapped, seen_at, count & 4095, first_lo));
      end
    end else if (state != CAP_RUNNING && episode_open && episode_stopping) begin
      if (!count_fits(count, count, position, wrapped, state == CAP_STOPPED)) begin
        fail($sformatf("CAP_STATUS position %0d wrapped %0d after edge %0d, expected %0d (start %0d, last %0d)",
                       position, wrapped, seen_at, count & 4095, first_lo, last_hi));
      end
    end else if (state == CAP_STOPPED && position_zero) begin
      if (position != 0 || wrapped) begin
        fail($sformatf("CAP_STATUS position %0d wrapped %0d after reset", position, wrapped));
      end
    end
  endfunction

  // ==========================================================================
  // Register access with expected responses
  // ==========================================================================
  int slverr_seen = 0;

  function automatic int region(logic [15:0] addr);
    logic [15:0] word;
    word = {addr[15:2], 2'b00};
    case (word)
      A_ID:          return R_ID;
      A_COEF_STATUS: return R_COEF_STATUS;
      A_COEF_SWAP:   return R_COEF_SWAP;
      A_COEF_CANCEL: return R_COEF_CANCEL;
      A_CAP_CTRL:    return R_CAP_CTRL;
      A_CAP_POST:    return R_CAP_POST;
      A_CAP_STATUS:  return R_CAP_STATUS;
      default: begin
      end
    endcase
    if (word >= 16'h1000 && word <= 16'h17FC) begin
      return R_COEF;
    end
    if (word >= 16'h4000 && word <= 16'h7FFC) begin
      return R_CAP_IN;
    end
    if (word >= 16'h8000 && word <= 16'hBFFC) begin
      return R_CAP_OUT;
    end
    return R_UNMAPPED;
  endfunction

  function automatic void expect_resp(string what, int resp, int expected);
    if (resp != expected) begin
      fail($sformatf("%s: response %0d, expected %0d", what, resp, expected));
    end
  endfunction

  function automatic model_event_t make_event(int kind, longint at, longint h, longint p, int resp);
    model_event_t e;
    e.kind = kind;
    e.at = at;
    e.h = h;
    e.p = p;
    e.resp = resp;
    e.data = '0;
    e.set = 0;
    e.word = 0;
    return e;
  endfunction

  // Checks a finished write against the register map and updates the models.
  function automatic void judge_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strobe,
                                      int resp, longint h, longint p);
    int           kind;
    int           reset_class;
    int           mask;
    string        what;
    model_event_t e;

    what = $sformatf("write %04h = %08h strobe %b", addr, data, strobe);
    kind = region(addr);
    reset_class = core_reset_class(h, p);
    if (resp != RESP_OKAY) begin
      slverr_seen++;
    end
    if (resp != RESP_OKAY && resp != RESP_SLVERR) begin
      fail($sformatf("%s: response %0d is neither OKAY nor SLVERR", what, resp));
      return;
    end
    // A coefficient word answered in a core reset may still have reached the bank.
    if (reset_class != 0 && kind == R_COEF && addr[2]) begin
      e = make_event(EV_FORGET, p, h, p, resp);
      e.set = addr[10:6];
      e.word = addr[5:3];
      post_event(e);
    end
    if (reset_class == 2) begin
      expect_resp({what, " in core reset"}, resp, RESP_SLVERR);
      return;
    end
    if (reset_class == 1) begin
      return;
    end
    if (strobe != 4'b1111) begin
      expect_resp(what, resp, RESP_SLVERR);
      return;
    end

    case (kind)
      R_CAP_POST: begin
        expect_resp(what, resp, RESP_OKAY);
        cap_post = data[11:0];
        cap_post_known = 1'b1;
      end
      R_COEF_SWAP: begin
        e = make_event(EV_SWAP, p - 1, h, p, resp);
        post_event(e);
        if (resp == RESP_OKAY) begin
          e = make_event(EV_ARM, p, h, p, resp);
          e.set = data[4:0];
          post_event(e);
        end
      end
      R_COEF_CANCEL: begin
        if (resp == RESP_OKAY) begin
          post_event(make_event(EV_CANCEL_OK, h, h, p, resp));
        end else begin
          post_event(make_event(EV_CANCEL_ERR, p - 1, h, p, resp));
        end
      end
      R_COEF: begin
        post_event(make_event(EV_COEF, p - 1, h, p, resp));
        if (resp == RESP_OKAY) begin
          e = make_event(addr[2] ? EV_COEF_HIGH : EV_COEF_LOW, p, h, p, resp);
          e.data = data;
          e.set = addr[10:6];
          e.word = addr[5:3];
          post_event(e);
        end
      end
      R_CAP_CTRL: begin
        if (data[0] && data[1]) begin
          expect_resp(what, resp, RESP_SLVERR);
        end else if (data[0]) begin
          mask = cap_state_after(h + CAPTURE_JUDGE_EDGE);
          if (mask == (1 << CAP_STOPPED)) begin
            expect_resp({what, " (start while stopped)"}, resp, RESP_OKAY);
          end else if (!mask[CAP_STOPPED]) begin
            expect_resp({what, " (start while capturing)"}, resp, RESP_SLVERR);
          end
          if (resp == RESP_OKAY) begin
            capture_started(h, p);
            if (data[2]) begin
              add_change(TRACK_ARMED, h + 1, p, 1);
              trigger_armed = 1'b1;
              trigger_from = p;
            end
          end
        end else begin
          expect_resp(what, resp, RESP_OKAY);
          if (data[1]) begin
            mask = cap_state_after(h + CAPTURE_JUDGE_EDGE);
            if (mask == (1 << CAP_RUNNING) && !episode_stopping) begin
              capture_ends(h + CAPTURE_JUDGE_EDGE);
            end else if (mask[CAP_RUNNING] && !episode_stopping) begin
              fail("bench: stop issued while the capture state is uncertain");
            end else if (episode_stopping && mask == (1 << CAP_RUNNING)) begin
              // The end of a trigger is already tracked. A stop decided before
              // it replaces it, and a trigger sample after the stop was never
              // taken, which the track cannot undo.
              if (trigger_sample > h + CAPTURE_JUDGE_EDGE) begin
                fail("bench: frame strobe after a stop was decided but before it was answered");
              end else if (h + CAPTURE_JUDGE_EDGE < stop_sample) begin
                capture_ends(h + CAPTURE_JUDGE_EDGE);
              end
            end else if (mask[CAP_RUNNING]) begin
              fail("bench: stop issued while the capture state is uncertain");
            end
          end
          if (data[2]) begin
            add_change(TRACK_ARMED, h + 1, p, 1);
            trigger_armed = 1'b1;
            trigger_from = p;
          end
        end
      end
      default: begin
        expect_resp({what, " (not writable)"}, resp, RESP_SLVERR);
      end
    endcase
  endfunction

  function automatic void judge_read(logic [15:0] addr, logic [31:0] data, int resp,
                                     longint h, longint p);
    int           kind;
    int           reset_class;
    int           mask;
    string        what;
    model_event_t e;
    int           position;

    what = $sformatf("read %04h = %08h", addr, data);
    kind = region(addr);
    position = addr[13:2];

    // Capture words never written since power-up read as unknown.
    if ($isunknown(data) && !(resp == RESP_OKAY && (kind == R_CAP_IN && !in_known[position] ||
                                                   kind == R_CAP_OUT && !out_known[position]))) begin
      fail({what, ": unknown read data"});
    end
    reset_class = core_reset_class(h, p);
    if (resp != RESP_OKAY) begin
      slverr_seen++;
    end
    if (resp != RESP_OKAY && resp != RESP_SLVERR) begin
      fail($sformatf("%s: response %0d is neither OKAY nor SLVERR", what, resp));
      return;
    end
    if (resp == RESP_SLVERR && data !== 0) begin
      fail($sformatf("%s: SLVERR with rdata not 0", what));
    end
    if (reset_class == 2) begin
      expect_resp({what, " in core reset"}, resp, RESP_SLVERR);
      return;
    end
    if (reset_class == 1) begin
      if (resp == RESP_OKAY && kind == R_ID && data !== id_value(data)) begin
        fail($sformatf("ID reads %08h, expected %08h", data, id_value(data)));
      end
      return;
    end

    case (kind)
      R_ID: begin
        expect_resp(what, resp, RESP_OKAY);
        if (data !== id_value(data)) begin
          fail($sformatf("ID reads %08h, expected %08h", data, id_value(data)));
        end
      end
      R_COEF_STATUS: begin
        expect_resp(what, resp, RESP_OKAY);
        if (reset_class == 0) begin
          e = make_event(EV_STATUS, p - 1, h, p, resp);
          e.data = data;
          post_event(e);
        end
      end
      R_CAP_POST: begin
        expect_resp(what, resp, RESP_OKAY);
        if (cap_post_known && data !== cap_post) begin
          fail($sformatf("CAP_POST reads %08h, expected %08h", data, cap_post));
        end
      end
      R_CAP_STATUS: begin
        expect_resp(what, resp, RESP_OKAY);
        if (reset_class == 0) begin
          check_cap_status(data, h, p);
        end
      end
      R_CAP_IN, R_CAP_OUT: begin
        mask = cap_state_after(h + CAPTURE_JUDGE_EDGE);
        if (mask == (1 << CAP_STOPPED)) begin
          expect_resp({what, " (capture stopped)"}, resp, RESP_OKAY);
        end else if (!mask[CAP_STOPPED]) begin
          expect_resp({what, " (capture running or draining)"}, resp, RESP_SLVERR);
        end
        if (resp == RESP_OKAY && episode_checked) begin
          if (kind == R_CAP_IN && in_known[position] && data !== in_buffer[position]) begin
            fail($sformatf("input capture %0d reads %08h, expected %08h", position, data, in_buffer[position]));
          end
          if (kind == R_CAP_OUT && out_known[position] && data !== out_buffer[position]) begin
            fail($sformatf("output capture %0d reads %08h, expected %08h", position, data, out_buffer[position]));
          end
        end
      end
      default: begin
        expect_resp({what, " (not readable)"}, resp, RESP_SLVERR);
      end
    endcase
  endfunction

  function automatic bit holds_strobes(logic [15:0] addr);
    int kind;
    kind = region(addr);
    return kind == R_COEF_SWAP || kind == R_COEF_CANCEL || kind == R_CAP_CTRL;
  endfunction

  // A write that the master abandoned in its own reset may or may not have
  // reached clk_core.
  function automatic void abandoned_write(logic [15:0] addr, logic [31:0] data, bit accepted);
    int kind;
    kind = region(addr);
    if (!accepted) begin
      return;
    end
    case (kind)
      R_CAP_POST: begin
        cap_post_known = 1'b0;
      end
      R_COEF: begin
        model_event_t e;
        if (addr[2]) begin
          e = make_event(EV_FORGET, cycle + 40, 0, 0, 0);
          e.set = addr[10:6];
          e.word = addr[5:3];
          post_event(e);
        end else begin
          fail("bench: coefficient low half abandoned");
        end
      end
      R_COEF_SWAP, R_COEF_CANCEL, R_CAP_CTRL: begin
        fail("bench: swap or capture control abandoned");
      end
      default: begin
      end
    endcase
  endfunction

  // Every transfer runs in this one process, so the master and the judges
  // exist once in the compiled bench; callers pass requests through it.
  localparam int CALL_READ  = 0;
  localparam int CALL_WRITE = 1;
  localparam int CALL_PAIR  = 2;
  localparam int CALL_HELD  = 3;

  int          call_kind;
  logic [15:0] call_addr;
  logic [31:0] call_data;
  logic [3:0]  call_strobe;
  logic [15:0] call_read_addr;
  int          call_mode;
  int          call_lead;
  longint      call_start = 0;
  bit          call_valid = 1'b0;
  bit          call_done = 1'b0;
  int          call_resp;
  logic [31:0] call_rdata;
  longint      call_h;
  longint      call_p;

  task automatic pair_raw(input logic [15:0] write_addr, input logic [31:0] write_data,
                          input logic [15:0] read_addr);
    longint      write_h;
    longint      write_p;
    longint      read_h;
    longint      read_p;
    int          write_resp;
    int          read_resp;
    logic [31:0] read_data;
    bit          aw_done;
    bit          w_done;
    bit          ar_done;
    bit          b_done;
    bit          r_done;
    int          guard;
    drive_point();
    s_axi_awaddr <= write_addr;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= write_data;
    s_axi_wstrb <= 4'b1111;
    s_axi_wvalid <= 1'b1;
    s_axi_araddr <= read_addr;
    s_axi_arvalid <= 1'b1;
    s_axi_bready <= 1'b1;
    s_axi_rready <= 1'b1;
    {aw_done, w_done, ar_done, b_done, r_done} = '0;
    write_h = 0;
    write_p = 0;
    read_h = 0;
    read_p = 0;
    write_resp = RESP_LOST;
    read_resp = RESP_LOST;
    read_data = '0;
    guard = 0;
    while (!(b_done && r_done) && guard < AXI_TIMEOUT) begin
      next_cfg_edge();
      guard++;
      if (!aw_done && seen_awready) begin
        aw_done = 1'b1;
        s_axi_awvalid <= 1'b0;
        write_h = cycle;
      end
      if (!w_done && seen_wready) begin
        w_done = 1'b1;
        s_axi_wvalid <= 1'b0;
        write_h = cycle;
      end
      if (!ar_done && seen_arready) begin
        ar_done = 1'b1;
        s_axi_arvalid <= 1'b0;
        read_h = cycle;
      end
      if (!b_done && seen_bvalid) begin
        b_done = 1'b1;
        s_axi_bready <= 1'b0;
        write_resp = seen_bresp;
        write_p = cycle;
      end
      if (!r_done && seen_rvalid) begin
        r_done = 1'b1;
        s_axi_rready <= 1'b0;
        read_resp = seen_rresp;
        read_data = seen_rdata;
        read_p = cycle;
      end
    end
    axi_drop();
    if (!(b_done && r_done)) begin
      fail("read and write presented together never both answered");
      return;
    end
    if (read_h < write_h || read_p < write_p) begin
      fail($sformatf("read presented with a write was served first (write %0d..%0d, read %0d..%0d)",
                     write_h, write_p, read_h, read_p));
    end
    judge_write(write_addr, write_data, 4'b1111, write_resp, write_h, write_p);
    judge_read(read_addr, read_data, read_resp, read_h, read_p);
    call_resp = read_resp;
    call_rdata = read_data;
    call_h = read_h;
    call_p = read_p;
  endtask

  // Accesses across a cfg reset
  localparam int HELD_READ    = 0;
  localparam int HELD_WRITE   = 1;
  localparam int HALF_AW_ONLY = 2;
  localparam int HALF_W_ONLY  = 3;

  // The master here is outside the slave's reset and keeps its channels
  // presented while cfg_rst_n is low. A held access is presented in the
  // clk_cfg cycle lead + 1 after the pin falls and is taken only after the
  // release. A half write has one channel taken before the reset and the
  // other never sent, so it ends with no effect and no response.
  task automatic held_raw(input int mode, input logic [15:0] addr, input logic [31:0] data,
                          input int lead);
    bit          aw_on;
    bit          w_on;
    bit          ar_on;
    bit          answered;
    longint      h;
    longint      p;
    longint      limit;
    int          resp;
    logic [31:0] rdata;
    int          guard;

    h = 0;
    p = 0;
    resp = RESP_LOST;
    rdata = '0;
    drive_point();

    // half write, then the reset
    if (mode == HALF_AW_ONLY || mode == HALF_W_ONLY) begin
      aw_on = (mode == HALF_AW_ONLY);
      w_on = (mode == HALF_W_ONLY);
      s_axi_awaddr <= addr;
      s_axi_awvalid <= aw_on;
      s_axi_wdata <= data;
      s_axi_wstrb <= 4'b1111;
      s_axi_wvalid <= w_on;
      guard = 0;
      while (!((aw_on && seen_awready) || (w_on && seen_wready)) && guard < AXI_TIMEOUT) begin
        next_cfg_edge();
        guard++;
      end
      axi_drop();
      if (guard == AXI_TIMEOUT) begin
        fail($sformatf("half write to %04h never accepted", addr));
        return;
      end
      repeat (between(0, 3)) begin
        next_cfg_edge();
      end
      cfg_reset_pulse(CFG_RESET_CYCLES);
      call_resp = RESP_LOST;
      call_rdata = '0;
      call_h = 0;
      call_p = 0;
      return;
    end

    // access held through the reset
    fork
      begin
        cfg_reset_pulse(CFG_RESET_CYCLES);
      end
      begin
        wait (cfg_rst_n == 1'b0);
        next_cfg_edge();
        repeat (lead) begin
          next_cfg_edge();
        end
        ar_on = (mode == HELD_READ);
        aw_on = (mode == HELD_WRITE);
        w_on = (mode == HELD_WRITE);
        s_axi_araddr <= addr;
        s_axi_arvalid <= ar_on;
        s_axi_awaddr <= addr;
        s_axi_awvalid <= aw_on;
        s_axi_wdata <= data;
        s_axi_wstrb <= 4'b1111;
        s_axi_wvalid <= w_on;
        s_axi_bready <= 1'b1;
        s_axi_rready <= 1'b1;
        answered = 1'b0;
        guard = 0;
        while (!answered && guard < AXI_TIMEOUT) begin
          next_cfg_edge();
          guard++;
          if (ar_on && seen_arready) begin
            ar_on = 1'b0;
            s_axi_arvalid <= 1'b0;
            h = cycle;
          end
          if (aw_on && seen_awready) begin
            aw_on = 1'b0;
            s_axi_awvalid <= 1'b0;
            h = cycle;
          end
          if (w_on && seen_wready) begin
            w_on = 1'b0;
            s_axi_wvalid <= 1'b0;
            h = cycle;
          end
          if ((mode == HELD_READ && seen_rvalid) || (mode == HELD_WRITE && seen_bvalid)) begin
            answered = 1'b1;
            resp = mode == HELD_READ ? seen_rresp : seen_bresp;
            rdata = seen_rdata;
            p = cycle;
          end
        end
        axi_drop();
      end
    join

    if (!answered) begin
      fail($sformatf("access to %04h held across a cfg reset never answered", addr));
      return;
    end
    limit = cfg_high[cfg_high.size() - 1] + 8;
    if (h > limit) begin
      fail($sformatf("access to %04h held across a cfg reset accepted at %0d, limit %0d",
                     addr, h, limit));
    end
    if (mode == HELD_READ) begin
      judge_read(addr, rdata, resp, h, p);
    end else begin
      judge_write(addr, data, 4'b1111, resp, h, p);
    end
    call_resp = resp;
    call_rdata = rdata;
    call_h = h;
    call_p = p;
  endtask

  initial begin
    bit held;
    bit accepted;
    forever begin
      wait (call_valid);
      if (call_kind == CALL_WRITE) begin
        held = strobe_hold;
        if (holds_strobes(call_addr)) begin
          strobe_hold = 1'b1;
        end
        axi_write_raw(call_addr, call_data, call_strobe, call_resp, call_h, call_p, accepted);
        strobe_hold = held;
        if (call_resp == RESP_LOST) begin
          abandoned_write(call_addr, call_data, accepted);
        end else begin
          judge_write(call_addr, call_data, call_strobe, call_resp, call_h, call_p);
        end
      end else if (call_kind == CALL_READ) begin
        axi_read_raw(call_addr, call_rdata, call_resp, call_h, call_p, accepted);
        if (call_resp != RESP_LOST) begin
          judge_read(call_addr, call_rdata, call_resp, call_h, call_p);
        end
      end else if (call_kind == CALL_PAIR) begin
        pair_raw(call_addr, call_data, call_read_addr);
      end else begin
        held_raw(call_mode, call_addr, call_data, call_lead);
      end
      if (trace) begin
        $display("access %0d %04h %08h strobe %b -> %0d %08h, %0d..%0d", call_kind, call_addr, call_data,
                 call_strobe, call_resp, call_rdata, call_h, call_p);
      end
      call_valid = 1'b0;
      call_done = 1'b1;
    end
  end

  task automatic axi_call(input int kind, input logic [15:0] addr, input logic [31:0] data,
                          input logic [3:0] strobe, input logic [15:0] read_addr,
                          output int resp, output logic [31:0] rdata,
                          output longint h, output longint p);
    axi_lock();
    call_start = cycle;
    call_kind = kind;
    call_addr = addr;
    call_data = data;
    call_strobe = strobe;
    call_read_addr = read_addr;
    call_done = 1'b0;
    call_valid = 1'b1;
    wait (call_done);
    call_done = 1'b0;
    resp = call_resp;
    rdata = call_rdata;
    h = call_h;
    p = call_p;
    axi_unlock();
  endtask

  task automatic reg_write_resp(input logic [15:0] addr, input logic [31:0] data,
                                input logic [3:0] strobe, output int resp);
    logic [31:0] rdata;
    longint      h;
    longint      p;
    axi_call(CALL_WRITE, addr, data, strobe, 16'h0, resp, rdata, h, p);
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    int resp;
    reg_write_resp(addr, data, 4'b1111, resp);
  endtask

  task automatic reg_read_resp(input logic [15:0] addr, output logic [31:0] data, output int resp);
    longint h;
    longint p;
    axi_call(CALL_READ, addr, 32'h0, 4'h0, 16'h0, resp, data, h, p);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    int resp;
    reg_read_resp(addr, data, resp);
  endtask

  task automatic reg_read_timed(input logic [15:0] addr, output logic [31:0] data, output int resp,
                                output longint h, output longint p);
    axi_call(CALL_READ, addr, 32'h0, 4'h0, 16'h0, resp, data, h, p);
  endtask

  task automatic reg_write_timed(input logic [15:0] addr, input logic [31:0] data, output int resp,
                                 output longint h, output longint p);
    logic [31:0] rdata;
    axi_call(CALL_WRITE, addr, data, 4'b1111, 16'h0, resp, rdata, h, p);
  endtask

  task automatic held_access(int mode, logic [15:0] addr, logic [31:0] data, int lead);
    int          resp;
    logic [31:0] rdata;
    longint      h;
    longint      p;
    call_mode = mode;
    call_lead = lead;
    axi_call(CALL_HELD, addr, data, 4'b1111, 16'h0, resp, rdata, h, p);
  endtask

  task automatic same_cycle(logic [15:0] write_addr, logic [31:0] write_data, logic [15:0] read_addr);
    int          resp;
    logic [31:0] rdata;
    longint      h;
    longint      p;
    axi_call(CALL_PAIR, write_addr, write_data, 4'b1111, read_addr, resp, rdata, h, p);
  endtask

  // ==========================================================================
  // Coefficient sets
  // ==========================================================================
  function automatic int signed_random(int magnitude_limit);
    return between(-magnitude_limit, magnitude_limit);
  endfunction

  function automatic coef_set_t random_set(int style);
    coef_set_t set;
    set = '0;
    if (style == 1) begin
      for (int index = 0; index < FIELD_COUNT; index++) begin
        set[index] = 18'(rnd());
      end
      return set;
    end
    set[F_A0] = 18'(32768 + signed_random(6000));
    set[F_A1] = 18'(signed_random(8000));
    set[F_A2] = 18'(signed_random(4000));
    set[F_A3] = 18'(signed_random(2000));
    set[F_P0] = 18'(signed_random(26000));
    set[F_P1] = 18'(signed_random(13000));
    set[F_P2] = 18'(signed_random(6500));
    set[field_hi(0)] = 18'(between(24000, 32767));
    set[field_hq(0)] = 18'(signed_random(4000));
    for (int tap = 1; tap < TAPS_MAX; tap++) begin
      set[field_hi(tap)] = 18'(signed_random(5000));
      set[field_hq(tap)] = 18'(signed_random(5000));
    end
    return set;
  endfunction

  // Writes the seven used words, each low half then upper half, in a random order.
  task automatic write_set_body(int set_index, coef_set_t set);
    int          order [8];
    logic [63:0] word;
    logic [15:0] base;
    for (int w = 0; w < 8; w++) begin
      order[w] = w;
    end
    for (int w = 7; w > 0; w--) begin
      int other;
      int keep;
      other = between(0, w);
      keep = order[w];
      order[w] = order[other];
      order[other] = keep;
    end
    for (int k = 0; k < 8; k++) begin
      int w;
      w = order[k];
      word = set_word(set, w);
      word[63:54] = 10'(rnd());
      if (w == 7) begin
        word = {rnd(), rnd()};
      end
      base = A_COEF + 16'(set_index * 64 + w * 8);
      reg_write(base, word[31:0]);
      reg_write(base + 16'd4, word[63:32]);
    end
  endtask

  task automatic read_coef_status(output logic [31:0] value);
    reg_read(A_COEF_STATUS, value);
  endtask

  task automatic wait_swap_idle();
    logic [31:0] value;
    int          guard;
    guard = 0;
    forever begin
      read_coef_status(value);
      if (!value[1]) begin
        break;
      end
      repeat (4) @(posedge clk_cfg);
      guard++;
      if (guard > 200) begin
        fail("swap never completed");
        break;
      end
    end
  endtask

  // Requests a swap to set_index and returns the response.
  task automatic request_swap(input int set_index, output int resp, output longint p);
    longint h;
    reg_write_timed(A_COEF_SWAP, 32'(set_index), resp, h, p);
  endtask

  // ==========================================================================
  // Capture readback
  // ==========================================================================
  task automatic wait_capture_stopped(output logic [31:0] status);
    int     resp;
    longint h;
    longint p;
    int     guard;
    guard = 0;
    forever begin
      reg_read_timed(A_CAP_STATUS, status, resp, h, p);
      if (resp == RESP_OKAY && status[1:0] == CAP_STOPPED) begin
        break;
      end
      guard++;
      if (guard > 400) begin
        fail("capture never stopped");
        break;
      end
    end
  endtask

  task automatic read_capture(input bit output_side, input int position, output logic [31:0] data);
    reg_read((output_side ? A_CAP_OUT : A_CAP_IN) + 16'(position * 4), data);
  endtask

  // Finds which samples the stopped capture holds, checks them against the
  // model, and reads back all or part of both buffers.
  task automatic capture_verify_body(bit full);
    logic [31:0] status;
    int          position_end;
    bit          wrapped;
    logic [31:0] tail [4];
    logic [31:0] head [4];
    longint      found_last;
    longint      found_first;
    int          match_count;
    logic [31:0] data;

    wait_capture_stopped(status);
    position_end = status[27:16];
    wrapped = status[4];
    if (!episode_open || !episode_stopping) begin
      fail("bench: capture_verify with no finished capture");
      return;
    end
    wait_model(last_hi + 8);

    for (int k = 0; k < 4; k++) begin
      read_capture(1'b0, (position_end - 1 - k) & 4095, tail[k]);
      read_capture(1'b0, k, head[k]);
    end

    match_count = 0;
    found_last = -1;
    found_first = -1;
    for (longint last = last_lo - 2; last <= last_hi + 2; last++) begin
      longint count;
      longint first;
      bit     good;
      count = position_end;
      if (wrapped) begin
        count = count + 4096;
        while (last + 1 - count > first_hi + 4096) begin
          count = count + 4096;
        end
      end
      first = last + 1 - count;
      if (first < first_lo - 2 || first > first_hi + 2) begin
        continue;
      end
      good = 1'b1;
      for (int k = 0; k < 4; k++) begin
        if (tail[k] !== x_ring[(last - k) & MASK]) begin
          good = 1'b0;
        end
        if (!wrapped && head[k] !== x_ring[(first + k) & MASK]) begin
          good = 1'b0;
        end
      end
      if (good) begin
        match_count++;
        if (found_last < 0) begin
          found_last = last;
          found_first = first;
        end
      end
    end
    if (match_count == 0) begin
      fail($sformatf("capture holds no window of the input stream (end %0d, wrapped %0d, start %0d..%0d, last %0d..%0d)",
                     position_end, wrapped, first_lo, first_hi, last_lo, last_hi));
      episode_checked = 1'b1;
      forget_buffers();
      return;
    end
    if (found_last < last_lo || found_last > last_hi) begin
      fail($sformatf("capture ended at sample %0d, expected %0d..%0d", found_last, last_lo, last_hi));
    end
    if (found_first < first_lo || found_first > first_hi) begin
      fail($sformatf("capture started at sample %0d, expected %0d..%0d", found_first, first_lo, first_hi));
    end
    if (((found_last - found_first) & 1) == 0) begin
      fail($sformatf("capture ended at an even position (%0d)", found_last - found_first));
    end
    capture_first = found_first;

    for (longint s = found_last; s >= found_first && s > found_last - 4096; s--) begin
      int position;
      position = int'((s - found_first) & 4095);
      in_buffer[position] = x_ring[s & MASK];
      in_known[position] = 1'b1;
      out_buffer[position] = r_ring[s & MASK];
      out_known[position] = r_known[s & MASK];
    end
    episode_checked = 1'b1;

    if (full) begin
      for (int position = 0; position < 4096; position++) begin
        read_capture(1'b0, position, data);
        read_capture(1'b1, position, data);
      end
    end else begin
      for (int k = -6; k < 6; k++) begin
        read_capture(1'b0, (position_end + k) & 4095, data);
        read_capture(1'b1, (position_end + k) & 4095, data);
      end
      for (int k = 0; k < 6; k++) begin
        read_capture(1'b1, k, data);
      end
      for (int k = 0; k < 10; k++) begin
        int position;
        position = between(0, 4095);
        read_capture(1'b0, position, data);
        read_capture(1'b1, position, data);
      end
    end
  endtask

  // ==========================================================================
  // Long procedures, run in one process each
  // ==========================================================================
  localparam int JOB_WRITE_SET = 0;
  localparam int JOB_VERIFY    = 1;

  int        job_kind;
  int        job_number;
  coef_set_t job_set;
  bit        job_valid = 1'b0;
  bit        job_done = 1'b0;

  initial begin
    forever begin
      wait (job_valid);
      if (job_kind == JOB_WRITE_SET) begin
        write_set_body(job_number, job_set);
      end else begin
        capture_verify_body(job_number[0]);
      end
      job_valid = 1'b0;
      job_done = 1'b1;
    end
  end

  task automatic run_job(int kind, int number, coef_set_t set);
    while (job_valid) begin
      @(posedge clk_cfg);
    end
    job_kind = kind;
    job_number = number;
    job_set = set;
    job_done = 1'b0;
    job_valid = 1'b1;
    wait (job_done);
    job_done = 1'b0;
  endtask

  task automatic write_set(int set_index, coef_set_t set);
    run_job(JOB_WRITE_SET, set_index, set);
  endtask

  task automatic capture_verify(bit full);
    run_job(JOB_VERIFY, int'(full), '0);
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================
  task automatic power_up();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    master_reset = 1'b1;
    core_low.push_back(0);
    core_high.push_back(NEVER);
    core_strict.push_back(strict_release);
    cfg_low.push_back(0);
    cfg_high.push_back(NEVER);
    capture_core_reset(0);
    stream_mode = STREAM_RANDOM;
    valid_percent = 100;
    // The datapath has no reset, so unknowns leave it after the late reset
    // copy, the pipeline and the FIR history.
    outputs_checked_from = LATENCY + TAPS_MAX + 12;
    repeat (20) @(posedge clk_core);
    monitor_on = 1'b1;
    repeat (50) @(posedge clk_core);
    fork
      begin
        cfg_reset_release();
      end
      begin
        core_reset_release();
      end
    join
    wait_reset_done();
    read_taps();
  endtask

  bit taps_known = 1'b0;

  function automatic logic [31:0] id_value(logic [31:0] data);
    return {ID_CODE, ID_VERSION, taps_known ? 4'(model.taps) : data[3:0]};
  endfunction

  // The model takes the tap count from ID. A wrong count shows in the
  // output as soon as a set with a non-zero tap above it is active.
  task automatic read_taps();
    int          resp;
    logic [31:0] value;
    longint      h;
    longint      p;
    axi_call(CALL_READ, A_ID, 32'h0, 4'h0, 16'h0, resp, value, h, p);
    if (resp != RESP_OKAY || value[31:4] !== {ID_CODE, ID_VERSION} || value[3:0] < 2 || value[3:0] > TAPS_MAX) begin
      fail($sformatf("ID reads %08h with response %0d", value, resp));
    end else begin
      model.taps = value[3:0];
      taps_known = 1'b1;
      $display("FIR_TAPS %0d", model.taps);
    end
  endtask

  task automatic check_registers_after_core_reset();
    logic [31:0] value;
    reg_read(A_COEF_STATUS, value);
    if (value !== 32'h0) begin
      fail($sformatf("COEF_STATUS %08h after core reset", value));
    end
    reg_read(A_CAP_STATUS, value);
    if (value !== 32'h0) begin
      fail($sformatf("CAP_STATUS %08h after core reset", value));
    end
    reg_read(A_CAP_POST, value);
  endtask

  task automatic measure_latency();
    stream_mode = STREAM_ZERO;
    repeat (LATENCY + TAPS_MAX + 7) @(posedge clk_core);
    probe_value = 32'h5A3C_C3A5;
    probe_at = cycle + 4;
    repeat (2 * LATENCY + 26) @(posedge clk_core);
    stream_mode = STREAM_RANDOM;
    $display("FIGURE latency_cycles %0d", latency_measured);
    if (latency_measured != LATENCY) begin
      fail($sformatf("latency at the pins is %0d cycles, specified %0d", latency_measured, LATENCY));
    end
  endtask

  // Loads set s into the idle bank and swaps to it at the next strobe.
  task automatic load_and_swap(int set_index, coef_set_t set, int strobe_delay);
    int     resp;
    longint p;
    wait_swap_idle();
    write_set(set_index, set);
    request_swap(set_index, resp, p);
    if (resp != RESP_OKAY) begin
      fail("swap request refused");
    end
    if (strobe_delay > 0) begin
      request_strobe(cycle + strobe_delay);
    end
  endtask

  // ==========================================================================
  // Background register traffic
  // ==========================================================================
  bit traffic_on = 1'b0;

  task automatic traffic_loop();
    logic [31:0] value;
    while (traffic_on) begin
      if (master_reset) begin
        @(posedge clk_cfg);
        continue;
      end
      case (between(0, 6))
        0: reg_read(A_ID, value);
        1: reg_read(A_COEF_STATUS, value);
        2: reg_read(A_CAP_STATUS, value);
        3: reg_write(A_CAP_POST, 32'(between(0, 4095)));
        4: reg_read(A_CAP_POST, value);
        5: reg_read(A_CAP_IN + 16'(between(0, 4095) * 4), value);
        default: reg_read(16'h0020, value);
      endcase
      repeat (between(0, 3)) @(posedge clk_cfg);
    end
  endtask

  task automatic traffic_start();
    traffic_on = 1'b1;
    fork
      traffic_loop();
    join_none
  endtask

  task automatic traffic_stop();
    traffic_on = 1'b0;
    at_cfg_edge();
    while (axi_busy) begin
      @(posedge clk_cfg);
    end
  endtask

  // ==========================================================================
  // Reset steps
  // ==========================================================================
  // kind 0 core alone, 1 cfg alone, 2 both in a random order
  task automatic reset_pulse(int kind);
    if (kind == 0) begin
      core_reset_pulse(CORE_RESET_CYCLES);
    end else if (kind == 1) begin
      cfg_reset_pulse(CFG_RESET_CYCLES);
    end else begin
      int gap;
      gap = between(0, 12);
      if (between(0, 1)) begin
        fork
          core_reset_pulse(CORE_RESET_CYCLES);
          begin
            repeat (gap) @(posedge clk_core);
            cfg_reset_pulse(CFG_RESET_CYCLES);
          end
        join
      end else begin
        fork
          cfg_reset_pulse(CFG_RESET_CYCLES);
          begin
            repeat (gap) @(posedge clk_core);
            core_reset_pulse(CORE_RESET_CYCLES);
          end
        join
      end
    end
  endtask

  // Presents a read in the first clk_cfg cycle after the synchronised
  // resets release and checks that it is accepted at once.
  task automatic first_access(logic [15:0] addr, bit write, logic [31:0] data);
    longint      presented;
    int          order;
    longint      limit;
    longint      ready;
    longint      released;
    longint      h;
    longint      p;
    int          resp;
    logic [31:0] value;
    wait_reset_done();
    presented = cycle;
    if (write) begin
      order = axi_order;
      axi_order = 0;
      reg_write_timed(addr, data, resp, h, p);
      axi_order = order;
    end else begin
      reg_read_timed(addr, value, resp, h, p);
    end
    limit = presented + 8;
    if (strict_release) begin
      released = core_high[core_high.size() - 1];
      if (cfg_high[cfg_high.size() - 1] + 1 > released) begin
        released = cfg_high[cfg_high.size() - 1] + 1;
      end
      limit = (released[0] ? released + 2 : released + 1) + 6;
    end
    // An access presented later than the release, behind an interrupted
    // transfer, gets four clk_cfg rises from its own start.
    ready = core_high[core_high.size() - 1] + 2;
    if (cfg_high[cfg_high.size() - 1] + 4 > ready) begin
      ready = cfg_high[cfg_high.size() - 1] + 4;
    end
    if (call_start > ready + 2) begin
      limit = call_start + 8;
    end
    if (resp == RESP_LOST || h > limit) begin
      fail($sformatf("first access after reset presented at %0d, accepted at %0d, limit %0d",
                     presented, h, limit));
    end
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================
  task automatic capture_episode(bit use_trigger, int run_length, bit full);
    logic [31:0] value;
    wait_capture_stopped(value);
    if (use_trigger) begin
      reg_write(A_CAP_POST, 32'(between(0, 600)));
    end
    reg_write(A_CAP_CTRL, 32'h1);
    repeat (run_length) @(posedge clk_core);
    reg_read(A_CAP_STATUS, value);
    if (use_trigger) begin
      reg_write(A_CAP_CTRL, 32'h4);
    end else begin
      reg_write(A_CAP_CTRL, 32'h2);
    end
    reg_read(A_CAP_OUT, value);
    capture_verify(full);
  endtask

  task automatic test_workload();
    int          set_index;
    int          resp;
    longint      p;
    longint      end_at;
    logic [31:0] value;
    real         rate;

    power_up();
    reg_read(A_ID, value);
    measure_latency();

    frame_gap_min = 40;
    frame_gap_max = 160;
    ready_delay_max = 3;
    small_percent = 25;
    load_and_swap(1, random_set(0), 0);
    wait_swap_idle();
    window_from = cycle;
    end_at = cycle + 36000;

    while (cycle < end_at) begin
      case (between(0, 9))
        0, 1, 2: begin
          set_index = between(0, 31);
          load_and_swap(set_index, random_set(between(0, 5) == 0 ? 1 : 0), 0);
        end
        3, 4: begin
          capture_episode(between(0, 1), between(200, 5000), 1'b0);
        end
        5: begin
          wait_swap_idle();
          write_set(between(0, 31), random_set(0));
          strobe_hold = 1'b1;
          request_swap(between(0, 31), resp, p);
          repeat (between(2, 30)) @(posedge clk_cfg);
          reg_write(A_COEF_CANCEL, 32'h0);
          strobe_hold = 1'b0;
        end
        default: begin
          repeat (between(1, 4)) begin
            case (between(0, 3))
              0: reg_read(A_COEF_STATUS, value);
              1: reg_read(A_CAP_STATUS, value);
              2: reg_read(A_ID, value);
              default: reg_read(A_CAP_POST, value);
            endcase
          end
          repeat (between(10, 200)) @(posedge clk_core);
        end
      endcase
    end

    window_to = cycle - 4;
    wait_model(window_to + 2);
    rate = real'(window_samples) / real'(window_to - window_from + 1);
    $display("window %0d..%0d, %0d output samples matched", window_from, window_to, window_samples);
    $display("FIGURE samples_per_cycle %0.4f", rate);
    if (rate < 1.0) begin
      fail($sformatf("sustained rate %0.4f samples per cycle", rate));
    end
  endtask

  // ==========================================================================
  // Directed samples at the clip codes
  // ==========================================================================
  // Each input word is held for 100 samples while the capture records. The
  // last word on dac_data and the output capture word of a sample in the
  // middle must both equal the expected word.
  task automatic clip_samples(string what, logic [31:0] words [$], logic [31:0] expected [$]);
    logic [31:0] data;
    longint      samples [$];

    wait_capture_stopped(data);
    reg_write(A_CAP_CTRL, 32'h1);
    repeat (20) @(posedge clk_core);
    stream_mode = STREAM_CONST;
    foreach (words[k]) begin
      const_data = words[k];
      repeat (100) @(posedge clk_core);
      samples.push_back(cycle - 50);
      data = obs_data[(cycle - 2) & MASK];
      if (data !== expected[k]) begin
        fail($sformatf("%s: input %08h gives dac_data %08h, expected %08h",
                       what, words[k], data, expected[k]));
      end
    end
    stream_mode = STREAM_RANDOM;
    reg_write(A_CAP_CTRL, 32'h2);
    capture_verify(1'b0);

    foreach (samples[k]) begin
      read_capture(1'b1, int'((samples[k] - capture_first) & 4095), data);
      if (data !== expected[k]) begin
        fail($sformatf("%s: input %08h gives output capture %08h, expected %08h",
                       what, words[k], data, expected[k]));
      end
    end
  endtask

  // ==========================================================================
  // Clip flags of directed capture runs
  // ==========================================================================
  localparam int STOP_CPU  = 0;
  localparam int STOP_ODD  = 1;
  localparam int STOP_EVEN = 2;
  localparam int FLAG_POST = 5;

  // What the model must find for a placed word: each clipped component
  // saturated, away from zero on the side of its input, or rounded to exactly
  // -32768, or both components at +32767 or -32767 without a clip
  localparam int WORD_SATURATED = 0;
  localparam int WORD_EXACT     = 1;
  localparam int WORD_FULL      = 2;

  bit          plan_tail [$];
  int          plan_offset [$];
  logic [31:0] plan_word [$];
  logic [1:0]  plan_clips [$];
  int          plan_kind [$];
  longint      plan_sample [$];
  longint      flag_run_first = 0;
  longint      flag_run_last = 0;

  // A word at an offset from the first written sample (head) or from the last
  // one (tail) of the next clip_run
  function automatic void plan(bit tail, int offset, logic [31:0] word, logic [1:0] clips, int kind);
    plan_tail.push_back(tail);
    plan_offset.push_back(offset);
    plan_word.push_back(word);
    plan_clips.push_back(clips);
    plan_kind.push_back(kind);
  endfunction

  function automatic void place_words(bit tail, longint base);
    foreach (plan_word[k]) begin
      if (plan_tail[k] == tail) begin
        plan_sample[k] = base + plan_offset[k];
        inject_sample(plan_sample[k], plan_word[k]);
      end
    end
  endfunction

  // The idle slave accepts a transfer presented at a clk_cfg edge four
  // clk_core edges later.
  task automatic present_for(longint target);
    at_cfg_edge();
    while (cycle < target - 4) begin
      @(posedge clk_cfg);
    end
    if (cycle != target - 4) begin
      fail($sformatf("bench: transfer for edge %0d presented late, at %0d", target, cycle));
    end
  endtask

  task automatic write_at(longint target, logic [15:0] addr, logic [31:0] data);
    int     resp;
    longint h;
    longint p;
    int     saved_order;
    present_for(target);
    saved_order = axi_order;
    axi_order = 0;
    reg_write_timed(addr, data, resp, h, p);
    axi_order = saved_order;
    if (h != target || resp != RESP_OKAY) begin
      fail($sformatf("bench: write %04h aimed at edge %0d, accepted at %0d with response %0d",
                     addr, target, h, resp));
    end
  endtask

  task automatic status_at(longint target, output logic [31:0] value);
    int     resp;
    longint h;
    longint p;
    present_for(target);
    reg_read_timed(A_CAP_STATUS, value, resp, h, p);
    if (h != target || resp != RESP_OKAY) begin
      fail($sformatf("bench: CAP_STATUS read aimed at edge %0d, accepted at %0d with response %0d",
                     target, h, resp));
    end
  endtask

  // Checks that each placed word did what the case says, in the model
  function automatic void check_plan(string what);
    foreach (plan_word[k]) begin
      longint     n;
      logic [1:0] clips;
      longint     rounded [2];
      n = plan_sample[k];
      clips = clip_ring[n & MASK];
      rounded[0] = rounded_i_ring[n & MASK];
      rounded[1] = rounded_q_ring[n & MASK];
      if (!clip_known[n & MASK] || clips !== plan_clips[k]) begin
        fail($sformatf("bench: %s: word %08h at sample %0d clips as %b, the case expects %b",
                       what, plan_word[k], n, clips, plan_clips[k]));
      end
      for (int part = 0; part < 2; part++) begin
        bit good;
        bit negative;
        negative = part ? plan_word[k][15] : plan_word[k][31];
        case (plan_kind[k])
          WORD_SATURATED: good = !clips[part] || (negative ? rounded[part] < -32768 : rounded[part] > 32767);
          WORD_EXACT:     good = !clips[part] || rounded[part] == -32768;
          default:        good = rounded[part] == 32767 || rounded[part] == -32767;
        endcase
        if (!good) begin
          fail($sformatf("bench: %s: word %08h rounds to %0d in %s", what, plan_word[k],
                         rounded[part], part ? "Q" : "I"));
        end
      end
    end
  endfunction

  // One capture run of quiet samples with the planned words placed. A CPU
  // stop ends it at an odd position; a trigger ends it at an odd position or
  // at an even one, whose pair is then filled with one more sample. The flags
  // read in STOPPED must equal expected, and so must the clips of the written
  // samples in the model.
  task automatic clip_run(string what, int length, int stop_kind, logic [1:0] expected);
    logic [31:0] value;
    longint      start_edge;
    longint      first;
    longint      stop_edge;
    longint      stop;
    longint      last;
    bit          held;
    int          saved_mode;
    logic [1:0]  found;

    wait_capture_stopped(value);
    saved_mode = stream_mode;
    held = strobe_hold;
    strobe_hold = 1'b1;
    stream_mode = STREAM_QUIET;
    if (stop_kind != STOP_CPU) begin
      reg_write(A_CAP_POST, 32'(FLAG_POST));
    end
    repeat (40) @(posedge clk_core);
    plan_sample.delete();
    foreach (plan_word[k]) begin
      plan_sample.push_back(0);
    end

    // start, and the words around the first written sample
    @(posedge clk_cfg);
    start_edge = cycle + 4;
    first = start_edge + CAPTURE_EFFECT_EDGE;
    place_words(1'b0, first);
    write_at(start_edge, A_CAP_CTRL, stop_kind == STOP_CPU ? 32'h1 : 32'h5);

    // stop, and the words around the last written sample
    if (stop_kind == STOP_CPU) begin
      stop_edge = first + length;
      if (!cfg_edge(stop_edge)) begin
        stop_edge++;
      end
      last = stop_edge + CAPTURE_JUDGE_EDGE;
      place_words(1'b1, last);
      write_at(stop_edge, A_CAP_CTRL, 32'h2);
    end else begin
      stop = first + length;
      if (cfg_edge(stop) != (stop_kind == STOP_ODD)) begin
        stop++;
      end
      last = capture_last_sample(stop, cfg_edge(stop));
      place_words(1'b1, last);
      request_strobe(stop - FLAG_POST);
    end
    flag_run_first = first;
    flag_run_last = last;

    wait_capture_stopped(value);
    if (value[6:5] !== expected) begin
      fail($sformatf("%s: CAP_STATUS clip_q clip_i %b after the run, expected %b", what, value[6:5], expected));
    end
    strobe_hold = held;
    stream_mode = saved_mode;

    wait_model(last + 4);
    check_plan(what);
    found = clips_between(first, last);
    if (found !== expected) begin
      fail($sformatf("bench: %s: the written samples clip as %b in the model, the case expects %b",
                     what, found, expected));
    end
    plan_tail.delete();
    plan_offset.delete();
    plan_word.delete();
    plan_clips.delete();
    plan_kind.delete();
    capture_verify(1'b0);
  endtask

  // A new run with two lone clips, each in one component. The first read is
  // decided in the cycle of the edge that sets the flag of the hidden word, so
  // it returns 00 from the start's clear. The second is decided in the cycle
  // after the edge that sets the flag of the shown word and returns both.
  task automatic flag_read_edges(logic [31:0] hidden_word, logic [1:0] hidden_clips,
                                 logic [31:0] shown_word, logic [1:0] shown_clips);
    logic [31:0] value;
    longint      first;
    longint      target;
    longint      hidden;
    longint      shown;

    wait_capture_stopped(value);
    stream_mode = STREAM_QUIET;
    strobe_hold = 1'b1;
    @(posedge clk_cfg);
    target = cycle + 4;
    first = target + CAPTURE_EFFECT_EDGE;
    write_at(target, A_CAP_CTRL, 32'h1);

    target = cycle + CAPTURE_FLAG_EDGE + 15;
    if (!cfg_edge(target)) begin
      target++;
    end
    hidden = target + CAPTURE_STATUS_EDGE + 1 - CAPTURE_FLAG_EDGE;
    inject_sample(hidden, hidden_word);
    status_at(target, value);
    if (value[6:5] !== 2'b00) begin
      fail($sformatf("clip flags %b in a new run, read in the cycle of the edge that sets %b, expected 00",
                     value[6:5], hidden_clips));
    end

    target = cycle + CAPTURE_FLAG_EDGE + 15;
    if (!cfg_edge(target)) begin
      target++;
    end
    shown = target + CAPTURE_STATUS_EDGE - CAPTURE_FLAG_EDGE;
    inject_sample(shown, shown_word);
    status_at(target, value);
    if (value[6:5] !== (hidden_clips | shown_clips)) begin
      fail($sformatf("clip flags %b read in the cycle after the edge that sets %b, expected %b",
                     value[6:5], shown_clips, hidden_clips | shown_clips));
    end

    reg_write(A_CAP_CTRL, 32'h2);
    wait_capture_stopped(value);
    strobe_hold = 1'b0;
    stream_mode = STREAM_RANDOM;
    wait_model(shown + 2);
    if (hidden < first || clips_between(first, hidden - 1) !== 2'b00 ||
        clip_ring[hidden & MASK] !== hidden_clips || clips_between(hidden + 1, shown - 1) !== 2'b00 ||
        clip_ring[shown & MASK] !== shown_clips) begin
      fail("bench: the read-edge case does not clip where it should");
    end
    capture_verify(1'b0);
  endtask

  // Lone -32768 words with the pass-through set, at each place of a run
  task automatic flag_places();
    logic [31:0] value;

    plan(1'b0, 0, 32'h8000_1234, 2'b01, WORD_EXACT);
    clip_run("clip at position 0, I only", 40, STOP_CPU, 2'b01);
    plan(1'b0, 6, 32'h1234_8000, 2'b10, WORD_EXACT);
    clip_run("clip at an even position, Q only", 40, STOP_CPU, 2'b10);
    plan(1'b0, 9, 32'h8000_8000, 2'b11, WORD_EXACT);
    clip_run("clip at an odd position, both", 40, STOP_CPU, 2'b11);
    plan(1'b0, -1, 32'h8000_8000, 2'b11, WORD_EXACT);
    clip_run("clip just before the first written sample", 40, STOP_CPU, 2'b00);
    plan(1'b1, 0, 32'h8000_0100, 2'b01, WORD_EXACT);
    clip_run("clip on the last written sample, CPU stop", 40, STOP_CPU, 2'b01);
    plan(1'b1, 1, 32'h8000_8000, 2'b11, WORD_EXACT);
    clip_run("clip just after the last written sample, CPU stop", 40, STOP_CPU, 2'b00);
    plan(1'b1, -1, 32'h8000_0000, 2'b01, WORD_EXACT);
    clip_run("clip on the stop sample at an even position", 40, STOP_EVEN, 2'b01);
    plan(1'b1, 0, 32'h0000_8000, 2'b10, WORD_EXACT);
    clip_run("clip on the pair fill after a stop at an even position", 40, STOP_EVEN, 2'b10);
    plan(1'b1, 1, 32'h8000_8000, 2'b11, WORD_EXACT);
    clip_run("clip just after the pair fill", 40, STOP_EVEN, 2'b00);
    plan(1'b1, 0, 32'h8000_8000, 2'b11, WORD_EXACT);
    clip_run("clip on the last written sample, trigger at an odd position", 40, STOP_ODD, 2'b11);
    plan(1'b1, 1, 32'h8000_8000, 2'b11, WORD_EXACT);
    clip_run("clip just after the last written sample, trigger at an odd position", 40, STOP_ODD, 2'b00);
    plan(1'b0, -2, 32'h8000_8000, 2'b11, WORD_EXACT);
    plan(1'b0, -1, 32'h8000_8000, 2'b11, WORD_EXACT);
    plan(1'b1, 1, 32'h8000_8000, 2'b11, WORD_EXACT);
    plan(1'b1, 2, 32'h8000_8000, 2'b11, WORD_EXACT);
    clip_run("clips on both sides of a run", 40, STOP_CPU, 2'b00);
    plan(1'b0, 3, 32'h7fff_8001, 2'b00, WORD_FULL);
    plan(1'b0, 4, 32'h8001_7fff, 2'b00, WORD_FULL);
    plan(1'b1, 0, 32'h7fff_7fff, 2'b00, WORD_FULL);
    clip_run("full-scale codes that are not clipped", 40, STOP_CPU, 2'b00);

    // An early clip is overwritten in a run that wraps, and the flag stays.
    plan(1'b0, 10, 32'h8000_8000, 2'b11, WORD_EXACT);
    clip_run("early clip in a run that wraps", 4096 + 300, STOP_CPU, 2'b11);
    reg_read(A_CAP_STATUS, value);
    if (!value[4] || clips_between(flag_run_last - 4095, flag_run_last) !== 2'b00) begin
      fail($sformatf("bench: wrapping run %0d..%0d holds a clipped sample or did not wrap",
                     flag_run_first, flag_run_last));
    end
    read_capture(1'b1, 10, value);

    // A start clears both flags, and each flag is read on both sides of the
    // edge that sets it.
    flag_read_edges(32'h8000_2222, 2'b01, 32'h2222_8000, 2'b10);
    flag_read_edges(32'h3333_8000, 2'b10, 32'h8000_3333, 2'b01);
  endtask

  // ==========================================================================
  // Reset, stream with no swap, in_valid gaps
  // ==========================================================================
  task automatic test_passthrough();
    logic [31:0] value;
    direct_check = 1'b1;
    frame_gap_min = 30;
    frame_gap_max = 90;
    power_up();
    first_access(A_ID, 1'b0, 0);
    check_registers_after_core_reset();
    repeat (1500) @(posedge clk_core);

    valid_percent = 60;
    invalid_frame_percent = 50;
    repeat (1500) @(posedge clk_core);
    valid_percent = 0;
    repeat (80) @(posedge clk_core);
    valid_percent = 100;
    repeat (300) @(posedge clk_core);
    valid_percent = 90;
    repeat (600) @(posedge clk_core);
    valid_percent = 100;
    invalid_frame_percent = 0;

    // -32768 without saturation, -32767 and the positive clip
    clip_samples("pass-through",
                 {32'h8000_8000, 32'h8000_1234, 32'h1234_8000, 32'h8001_8001, 32'h8001_8000,
                  32'h8000_8001, 32'h7fff_8000, 32'h8000_7fff, 32'h7fff_7fff, 32'h8002_8002},
                 {32'h8001_8001, 32'h8001_1234, 32'h1234_8001, 32'h8001_8001, 32'h8001_8001,
                  32'h8001_8001, 32'h7fff_8001, 32'h8001_7fff, 32'h7fff_7fff, 32'h8002_8002});
    flag_places();
    repeat (400) @(posedge clk_core);
    reg_read(A_COEF_STATUS, value);
    reg_read(A_CAP_STATUS, value);
  endtask

  // ==========================================================================
  // Each reset alone and both, in mid-traffic
  // ==========================================================================
  task automatic transfer_and_reset(int kind, int offset, bit write);
    logic [31:0] value;
    fork
      begin
        if (write) begin
          reg_write(A_CAP_POST, 32'(between(1, 4095)));
        end else begin
          reg_read(A_CAP_STATUS, value);
        end
      end
      begin
        at_cfg_edge();
        repeat (offset) @(posedge clk_core);
        reset_pulse(kind);
      end
    join
  endtask

  // Pin falls at a clk_cfg edge while a request is presented there, so the
  // bridge takes it before the core reset reaches the logic.
  int accepted_in_reset [2];

  task automatic accepted_then_core_reset(bit write, int offset);
    logic [31:0] value;
    int          resp;
    longint      h;
    longint      p;
    longint      fall;
    fork
      begin
        if (write) begin
          reg_write_timed(A_CAP_POST, 32'(between(1, 4095)), resp, h, p);
        end else begin
          reg_read_timed(A_CAP_POST, value, resp, h, p);
        end
      end
      begin
        at_cfg_edge();
        repeat (offset) @(posedge clk_core);
        #(period_ns / 4.0);
        core_rst_n = 1'b0;
        fall = cycle;
        if (trace) begin
          $display("core reset falls after %0d", cycle);
        end
        core_low.push_back(cycle);
        core_high.push_back(NEVER);
        core_strict.push_back(strict_release);
        capture_core_reset(cycle);
        repeat (61) @(posedge clk_core);
        core_reset_release();
      end
    join
    if (resp == RESP_SLVERR && h < fall + 6) begin
      accepted_in_reset[write]++;
    end
  endtask

  // A CAP_STATUS read of a running capture, with the core pin falling at a
  // clk_cfg edge plus offset. The clk_core logic enters reset on the late
  // copy, five edges after the pin falls, so a read answered OKAY whose fields
  // are taken by then must still see the run.
  int status_before_reset;

  task automatic status_then_core_reset(int offset);
    logic [31:0] value;
    int          resp;
    longint      h;
    longint      p;
    longint      fall;
    longint      seen_at;
    reg_write(A_CAP_CTRL, 32'h1);
    repeat (between(8, 24)) @(posedge clk_cfg);
    fork
      begin
        reg_read_timed(A_CAP_STATUS, value, resp, h, p);
      end
      begin
        at_cfg_edge();
        repeat (offset) @(posedge clk_core);
        #(period_ns / 4.0);
        core_rst_n = 1'b0;
        fall = cycle;
        if (trace) begin
          $display("core reset falls after %0d", cycle);
        end
        core_low.push_back(cycle);
        core_high.push_back(NEVER);
        core_strict.push_back(strict_release);
        capture_core_reset(cycle);
        repeat (61) @(posedge clk_core);
        core_reset_release();
      end
    join
    seen_at = h + CAPTURE_STATUS_EDGE;
    if (resp == RESP_OKAY && seen_at <= fall + 5) begin
      status_before_reset++;
      if (value[1:0] != CAP_RUNNING || value[27:16] != 12'(seen_at - first_lo)) begin
        fail($sformatf("CAP_STATUS %08h after edge %0d, before the core reset of %0d reached the logic, expected RUNNING at position %0d",
                       value, seen_at, fall, 12'(seen_at - first_lo)));
      end
    end
  endtask

  task automatic test_resets();
    coef_set_t   set;
    int          resp;
    longint      p;
    logic [31:0] value;

    strict_release = 1'b1;
    power_up();
    first_access(A_ID, 1'b0, 0);

    // clip flags kept by a cfg reset alone and cleared by a core reset
    plan(1'b0, 4, 32'h8000_8000, 2'b11, WORD_EXACT);
    clip_run("clip before the resets", 40, STOP_CPU, 2'b11);
    cfg_reset_pulse(CFG_RESET_CYCLES);
    first_access(A_CAP_STATUS, 1'b0, 0);
    reg_read(A_CAP_STATUS, value);
    if (value[6:5] !== 2'b11) begin
      fail($sformatf("clip flags %b after a cfg reset alone, expected 11", value[6:5]));
    end
    core_reset_pulse(CORE_RESET_CYCLES);
    first_access(A_CAP_STATUS, 1'b0, 0);
    check_registers_after_core_reset();

    frame_gap_min = 50;
    frame_gap_max = 150;
    load_and_swap(3, random_set(0), 0);
    wait_swap_idle();
    reg_write(A_CAP_POST, 32'd100);
    reg_write(A_CAP_CTRL, 32'h1);

    for (int round = 0; round < 2; round++) begin
      // cfg reset alone with a swap pending and capture running
      write_set(5 + round, random_set(0));
      strobe_hold = 1'b1;
      request_swap(5 + round, resp, p);
      traffic_start();
      repeat (between(20, 60)) @(posedge clk_cfg);
      traffic_stop();
      transfer_and_reset(1, between(0, 8), round[0]);
      first_access(A_COEF_STATUS, 1'b0, 0);
      reg_read(A_CAP_STATUS, value);
      if (value[1:0] != CAP_RUNNING) begin
        fail("capture stopped by a cfg reset");
      end
      reg_read(A_CAP_POST, value);
      strobe_hold = 1'b0;
      wait_swap_idle();

      // core reset alone with a swap pending and capture running
      write_set(9, random_set(0));
      strobe_hold = 1'b1;
      request_swap(9, resp, p);
      traffic_start();
      repeat (between(20, 60)) @(posedge clk_cfg);
      traffic_stop();
      transfer_and_reset(0, between(0, 8), round[0]);
      first_access(A_CAP_POST, 1'b1, 32'd77);
      reg_read(A_CAP_POST, value);
      reg_write(A_CAP_POST, 32'd0);
      check_registers_after_core_reset();
      request_strobe(cycle + 6);
      repeat (60) @(posedge clk_core);
      strobe_hold = 1'b0;
      reg_read(A_COEF_STATUS, value);
      if (value !== 0) begin
        fail("a swap pending at core reset took place afterwards");
      end

      // both together, in either order
      load_and_swap(12, random_set(0), 0);
      wait_swap_idle();
      reg_write(A_CAP_CTRL, 32'h1);
      traffic_start();
      repeat (between(20, 60)) @(posedge clk_cfg);
      traffic_stop();
      transfer_and_reset(2, between(0, 8), !round[0]);
      first_access(A_ID, 1'b0, 0);
      check_registers_after_core_reset();
      reg_write(A_CAP_CTRL, 32'h1);
    end

    // core reset reaching a transfer that was already accepted
    accepted_in_reset[0] = 0;
    accepted_in_reset[1] = 0;
    for (int offset = 0; offset < 6; offset++) begin
      accepted_then_core_reset(1'b0, offset);
      first_access(A_CAP_POST, 1'b0, 0);
      accepted_then_core_reset(1'b1, offset);
      first_access(A_CAP_POST, 1'b0, 0);
    end
    $display("accepted transfers answered SLVERR by a core reset: read %0d, write %0d",
             accepted_in_reset[0], accepted_in_reset[1]);
    if (accepted_in_reset[0] == 0 || accepted_in_reset[1] == 0) begin
      fail("no accepted transfer met a core reset");
    end
    reg_read(A_ID, value);

    // status of a running capture read as a core reset falls
    status_before_reset = 0;
    for (int offset = 0; offset < 8; offset++) begin
      status_then_core_reset(offset);
      first_access(A_CAP_STATUS, 1'b0, 0);
    end
    $display("CAP_STATUS reads answered before a core reset reached the logic: %0d", status_before_reset);
    if (status_before_reset == 0) begin
      fail("no CAP_STATUS read was answered in the window of a core reset");
    end

    // accesses presented in each clk_cfg cycle of a cfg reset and held
    for (int lead = 0; lead < 16; lead++) begin
      held_access(HELD_READ, A_CAP_POST, 32'h0, lead);
      held_access(HELD_WRITE, A_CAP_POST, 32'(between(0, 4095)), lead);
    end

    // a write with one channel taken when a cfg reset falls
    held_access(HALF_AW_ONLY, A_CAP_POST, 32'(between(0, 4095)), 0);
    first_access(A_CAP_POST, 1'b0, 0);
    held_access(HALF_W_ONLY, A_CAP_POST, 32'(between(0, 4095)), 0);
    first_access(A_CAP_POST, 1'b0, 0);
  endtask

  // ==========================================================================
  // Minimum-length resets in every cycle of a transfer
  // ==========================================================================
  task automatic random_start_state(output bit swap_armed, output bit capturing);
    logic [31:0] value;
    int          resp;
    longint      p;
    wait_swap_idle();
    reg_write(A_CAP_POST, 32'(between(0, 4095)));
    reg_write(A_COEF + 16'(between(0, 255) * 8), rnd());
    swap_armed = between(0, 1);
    if (swap_armed) begin
      strobe_hold = 1'b1;
      request_swap(between(0, 31), resp, p);
    end
    reg_read(A_CAP_STATUS, value);
    capturing = 1'b0;
    if (value[1:0] == CAP_STOPPED && between(0, 1)) begin
      reg_write(A_CAP_CTRL, 32'h1);
      capturing = 1'b1;
    end else if (value[1:0] == CAP_RUNNING) begin
      capturing = 1'b1;
    end
  endtask

  task automatic test_reset_sweep();
    logic [31:0] value;
    int          resp;
    longint      h;
    longint      p;
    int          span;
    bit          swap_armed;
    bit          capturing;

    strict_release = 1'b1;
    power_up();
    first_access(A_ID, 1'b0, 0);
    reg_read_timed(A_CAP_POST, value, resp, h, p);
    span = int'(p - h) + 6;
    $display("register read takes %0d clk_core cycles from request to response", p - h);

    for (int kind = 0; kind < 3; kind++) begin
      for (int write = 0; write < 2; write++) begin
        for (int offset = 0; offset <= span; offset++) begin
          random_start_state(swap_armed, capturing);
          transfer_and_reset(kind, offset, write[0]);
          first_access(kind == 1 ? A_COEF_STATUS : A_CAP_POST, 1'b0, 0);
          if (kind != 1) begin
            check_registers_after_core_reset();
            strobe_hold = 1'b0;
          end else begin
            reg_read(A_CAP_STATUS, value);
            if (capturing && value[1:0] == CAP_STOPPED) begin
              fail("capture stopped by a cfg reset");
            end
            if (swap_armed) begin
              reg_write(A_COEF_CANCEL, 0);
            end
            strobe_hold = 1'b0;
            if (capturing) begin
              reg_write(A_CAP_CTRL, 32'h2);
              if (offset % 4 == 0) begin
                capture_verify(1'b0);
              end
            end
          end
        end
      end
    end
  endtask

  // ==========================================================================
  // Strobes on both clk_core phases relative to clk_cfg
  // ==========================================================================
  task automatic strobe_at_phase(int phase, int delay);
    longint n;
    n = cycle + 2 + delay;
    if (n[0] != phase[0]) begin
      n++;
    end
    request_strobe(n);
  endtask

  task automatic test_strobe_phase();
    int          resp;
    longint      h;
    longint      p;
    logic [31:0] value;
    int          outcome [2];
    int          set_index;

    power_up();
    first_access(A_ID, 1'b0, 0);

    // swaps
    for (int phase = 0; phase < 2; phase++) begin
      for (int delay = 0; delay < 24; delay += 5) begin
        set_index = between(0, 31);
        wait_swap_idle();
        write_set(set_index, random_set(0));
        request_swap(set_index, resp, p);
        strobe_at_phase(phase, delay);
        repeat (50) @(posedge clk_core);
        reg_read(A_COEF_STATUS, value);
      end
    end

    // cancel meeting a strobe
    outcome[0] = 0;
    outcome[1] = 0;
    for (int offset = 0; offset < 20; offset++) begin
      set_index = between(0, 31);
      wait_swap_idle();
      write_set(set_index, random_set(0));
      strobe_hold = 1'b1;
      request_swap(set_index, resp, p);
      repeat (between(0, 3)) @(posedge clk_cfg);
      request_strobe(cycle + 2 + offset);
      reg_write_resp(A_COEF_CANCEL, 32'h0, 4'b1111, resp);
      outcome[resp == RESP_OKAY]++;
      repeat (30) @(posedge clk_core);
      strobe_hold = 1'b0;
      reg_read(A_COEF_STATUS, value);
    end
    $display("cancel against strobe: %0d cancelled, %0d swapped", outcome[1], outcome[0]);
    if (outcome[0] == 0 || outcome[1] == 0) begin
      fail("the cancel sweep never met the strobe from both sides");
    end

    // capture trigger and stop
    for (int phase = 0; phase < 2; phase++) begin
      for (int post = 0; post < 4; post++) begin
        reg_write(A_CAP_POST, 32'(post == 3 ? 6 : post));
        reg_write(A_CAP_CTRL, 32'h1);
        repeat (between(30, 80)) @(posedge clk_core);
        reg_write(A_CAP_CTRL, 32'h4);
        strobe_at_phase(phase, between(0, 20));
        repeat (60) @(posedge clk_core);
        reg_read(A_CAP_STATUS, value);
        capture_verify(1'b0);
      end
      reg_write(A_CAP_CTRL, 32'h1);
      repeat (between(30, 80)) @(posedge clk_core);
      strobe_at_phase(phase, 2);
      reg_write(A_CAP_CTRL, 32'h2);
      strobe_at_phase(phase, 1);
      capture_verify(1'b0);
    end
  endtask

  // ==========================================================================
  // Capture readback against the drain
  // ==========================================================================
  localparam int PROBE_STATUS = 0;
  localparam int PROBE_WINDOW = 1;
  localparam int PROBE_START  = 2;

  // Capture state seen by an access accepted at edge a, for a stop decided
  // on sample s with last sample m
  function automatic int drain_state(longint a, longint s, longint m);
    if (a >= m + CAPTURE_DRAIN_EDGES - 1) begin
      return CAP_STOPPED;
    end
    if (a >= s && a <= m + CAPTURE_DRAIN_EDGES - 3) begin
      return CAP_DRAINING;
    end
    if (a < s) begin
      return CAP_RUNNING;
    end
    fail($sformatf("bench: edge %0d is between the two drain rules (last sample %0d)", a, m));
    return CAP_DRAINING;
  endfunction

  // An access presented at a clk_cfg edge is accepted by the idle slave four
  // clk_core edges later, so the probe is presented at target - 4.
  task automatic drain_probe(int kind, longint target, longint s, longint m);
    logic [31:0] value;
    int          resp;
    longint      h;
    longint      p;
    int          expected;
    int          saved_order;
    string       what;

    while (cycle < target - 4) begin
      @(posedge clk_cfg);
    end
    if (cycle != target - 4) begin
      fail($sformatf("bench: drain probe for edge %0d presented late, at %0d", target, cycle));
      return;
    end
    saved_order = axi_order;
    axi_order = 0;
    case (kind)
      PROBE_STATUS: begin
        reg_read_timed(A_CAP_STATUS, value, resp, h, p);
        what = "CAP_STATUS read";
      end
      PROBE_WINDOW: begin
        reg_read_timed(A_CAP_IN + 16'(between(0, 4095) * 4), value, resp, h, p);
        what = "capture window read";
      end
      default: begin
        reg_write_timed(A_CAP_CTRL, 32'h1, resp, h, p);
        what = "capture start";
      end
    endcase
    axi_order = saved_order;
    if (h != target) begin
      fail($sformatf("bench: drain probe aimed at edge %0d, accepted at %0d", target, h));
      return;
    end

    expected = drain_state(h, s, m);
    if (kind == PROBE_STATUS) begin
      if (resp != RESP_OKAY || value[1:0] != expected) begin
        fail($sformatf("%s accepted at edge %0d, stop sample %0d, last sample %0d: state %0d, expected %0d",
                       what, h, s, m, value[1:0], expected));
      end
    end else if (resp != (expected == CAP_STOPPED ? RESP_OKAY : RESP_SLVERR)) begin
      fail($sformatf("%s accepted at edge %0d, stop sample %0d, last sample %0d: response %0d, expected state %0d",
                     what, h, s, m, resp, expected));
    end
  endtask

  // Accesses on both sides of the end of the drain, after a CPU stop and
  // after triggers on both clk_core phases
  task automatic drain_edges();
    int          resp;
    longint      h;
    longint      p;
    longint      n;
    longint      stop;
    longint      last;
    longint      edge_after;
    logic [31:0] value;

    // CPU stop, decided on sample h + 2, which is captured at a clk_cfg edge
    for (int kind = 0; kind < 3; kind++) begin
      for (int side = 0; side < 2; side++) begin
        wait_capture_stopped(value);
        reg_write(A_CAP_CTRL, 32'h1);
        repeat (between(20, 60)) @(posedge clk_core);
        reg_write_timed(A_CAP_CTRL, 32'h2, resp, h, p);
        stop = h + CAPTURE_JUDGE_EDGE;
        last = stop;
        drain_probe(kind, last + CAPTURE_DRAIN_EDGES - 3 + 2 * side, stop, last);
        if (kind == PROBE_START && side == 1) begin
          reg_write(A_CAP_CTRL, 32'h2);
        end
      end
    end

    // trigger sample and stop sample on either phase
    for (int phase = 0; phase < 2; phase++) begin
      for (int post = 0; post < 2; post++) begin
        for (int kind = 0; kind < 2; kind++) begin
          for (int side = 0; side < 2; side++) begin
            wait_capture_stopped(value);
            reg_write(A_CAP_POST, 32'(post));
            reg_write(A_CAP_CTRL, 32'h5);
            n = cycle + between(12, 30);
            if (n[0] != phase[0]) begin
              n++;
            end
            request_strobe(n);
            stop = n + post;
            last = capture_last_sample(stop, cfg_edge(stop));

            // the clk_cfg edges on both sides of the stop, then of the end
            edge_after = cfg_edge(stop) ? stop : stop + 1;
            drain_probe(PROBE_STATUS, side ? edge_after : edge_after - 2, stop, last);
            drain_probe(kind, last + CAPTURE_DRAIN_EDGES - 3 + 2 * side, stop, last);
          end
        end
      end
    end
    wait_capture_stopped(value);
  endtask

  task automatic test_capture();
    logic [31:0] value;
    int          resp;

    power_up();
    first_access(A_ID, 1'b0, 0);
    load_and_swap(4, random_set(0), 10);
    wait_swap_idle();

    // longer than the buffer, stopped by the CPU
    reg_write(A_CAP_CTRL, 32'h1);
    reg_read(A_CAP_IN, value);
    reg_write_resp(A_CAP_CTRL, 32'h1, 4'b1111, resp);
    reg_write_resp(A_CAP_CTRL, 32'h3, 4'b1111, resp);
    reg_write_resp(A_CAP_IN + 16'd8, 32'h1234, 4'b1111, resp);
    repeat (5000) @(posedge clk_core);
    reg_read(A_CAP_STATUS, value);
    reg_write(A_CAP_CTRL, 32'h2);
    reg_read(A_CAP_OUT + 16'd4, value);
    reg_read(A_CAP_IN, value);
    reg_read(A_CAP_STATUS, value);
    reg_write(A_CAP_CTRL, 32'h2);
    capture_verify(1'b1);
    reg_write(A_CAP_CTRL, 32'h2);
    reg_write_resp(A_CAP_OUT, 32'h1234, 4'b1111, resp);

    // short capture ended by the trigger, old contents beyond it
    for (int post = 2; post < 4; post++) begin
      reg_write(A_CAP_POST, 32'(post));
      reg_write(A_CAP_CTRL, 32'h5);
      repeat (300) @(posedge clk_core);
      strobe_at_phase(post % 2, 3);
      repeat (2) @(posedge clk_cfg);
      reg_read(A_CAP_OUT, value);
      capture_verify(1'b0);
    end

    // output differs from input here, so a pairing slip shows
    load_and_swap(6, random_set(0), 10);
    wait_swap_idle();
    reg_write(A_CAP_CTRL, 32'h1);
    repeat (700) @(posedge clk_core);
    reg_write(A_CAP_CTRL, 32'h2);
    reg_read(A_CAP_OUT + 16'd12, value);
    capture_verify(1'b0);

    drain_edges();
    refused_window_reads();
  endtask

  // A window read refused while capture runs has no effect. The bus then
  // stays idle until the trigger has ended the run and the drain is over,
  // so the run must stop on time and the row must hold its own samples. The
  // read names the first block of a row, which the run writes before the
  // rest of that row, in each buffer and row.
  task automatic refused_window_reads();
    logic [31:0] value;
    int          resp;
    int          position;
    longint      trigger;
    longint      last;
    logic [15:0] base;

    for (int half = 0; half < 4; half++) begin
      wait_capture_stopped(value);
      strobe_hold = 1'b1;
      reg_write(A_CAP_POST, 32'd0);
      reg_write(A_CAP_CTRL, 32'h5);
      base = (half / 2) ? A_CAP_OUT : A_CAP_IN;
      position = (half % 2) * 2048 + between(0, 511);
      reg_read_resp(base + 16'(position * 4), value, resp);
      if (resp != RESP_SLVERR) begin
        fail($sformatf("window read %04h while running got response %0d", base + 16'(position * 4), resp));
      end

      trigger = cycle + 2600;
      request_strobe(trigger);
      last = capture_last_sample(trigger, cfg_edge(trigger));
      while (cycle < last + CAPTURE_DRAIN_EDGES + 4) begin
        @(posedge clk_core);
      end
      reg_read(A_CAP_STATUS, value);
      if (value[1:0] != CAP_STOPPED) begin
        fail($sformatf("capture state %0d after the drain of a run with a refused read of %04h",
                       value[1:0], base + 16'(position * 4)));
      end
      strobe_hold = 1'b0;
      capture_verify(1'b0);
      for (int k = 0; k < 64; k++) begin
        read_capture(half / 2, (half % 2) * 2048 + k, value);
      end
    end
  endtask

  // ==========================================================================
  // Swap pending, close strobes, resets with a swap pending
  // ==========================================================================
  task automatic swaps_to_odd_count(int count);
    for (int k = 0; k < count; k++) begin
      load_and_swap(between(0, 31), random_set(0), between(2, 40));
      wait_swap_idle();
    end
  endtask

  task automatic write_half_set(int set_index, coef_set_t set);
    logic [63:0] word;
    for (int w = 0; w < 4; w++) begin
      word = set_word(set, w);
      reg_write(A_COEF + 16'(set_index * 64 + w * 8), word[31:0]);
      reg_write(A_COEF + 16'(set_index * 64 + w * 8 + 4), word[63:32]);
    end
    word = set_word(set, 4);
    reg_write(A_COEF + 16'(set_index * 64 + 4 * 8), word[31:0]);
  endtask

  task automatic finish_half_set(int set_index, coef_set_t set);
    logic [63:0] word;
    word = set_word(set, 4);
    reg_write(A_COEF + 16'(set_index * 64 + 4 * 8 + 4), word[63:32]);
    for (int w = 5; w < 7; w++) begin
      word = set_word(set, w);
      reg_write(A_COEF + 16'(set_index * 64 + w * 8), word[31:0]);
      reg_write(A_COEF + 16'(set_index * 64 + w * 8 + 4), word[63:32]);
    end
  endtask

  task automatic test_swap();
    int          resp;
    longint      h;
    longint      p;
    longint      strobe;
    logic [31:0] value;
    coef_set_t   set;

    power_up();
    first_access(A_ID, 1'b0, 0);

    // swap with no strobe, then cancel
    write_set(2, random_set(0));
    strobe_hold = 1'b1;
    request_swap(2, resp, p);
    valid_percent = 80;
    invalid_frame_percent = 40;
    repeat (1500) @(posedge clk_core);
    valid_percent = 100;
    invalid_frame_percent = 0;
    reg_read(A_COEF_STATUS, value);
    reg_write_resp(A_COEF + 16'd8, 32'h1, 4'b1111, resp);
    reg_write_resp(A_COEF + 16'd12, 32'h1, 4'b1111, resp);
    request_swap(3, resp, p);
    reg_write(A_COEF_CANCEL, 32'h0);
    reg_read(A_COEF_STATUS, value);
    request_strobe(cycle + 4);
    repeat (60) @(posedge clk_core);
    reg_write_resp(A_COEF_CANCEL, 32'h0, 4'b1111, resp);
    strobe_hold = 1'b0;

    // two swaps with strobes closer than the pipeline
    for (int round = 0; round < 3; round++) begin
      write_set(4, random_set(0));
      strobe_hold = 1'b1;
      request_swap(4, resp, p);
      strobe = cycle + 3 + round;
      request_strobe(strobe);
      request_strobe(strobe + 5);
      request_strobe(strobe + 11);
      request_strobe(strobe + 17 + round);
      request_strobe(strobe + 26);
      request_swap(5, resp, p);
      reg_write_resp(A_COEF + 16'd16, 32'h5, 4'b1111, resp);
      reg_write_resp(A_COEF_CANCEL, 32'h0, 4'b1111, resp);
      reg_read(A_COEF_STATUS, value);
      wait_swap_idle();
      write_set(6, random_set(round == 2 ? 1 : 0));
      request_swap(6, resp, p);
      request_strobe(cycle + 2 + round);
      request_strobe(cycle + 12);
      repeat (10) @(posedge clk_cfg);
      wait_swap_idle();
      strobe_hold = 1'b0;
    end

    // core reset with the swap armed, then while reloading
    write_set(8, random_set(0));
    strobe_hold = 1'b1;
    request_swap(8, resp, p);
    core_reset_pulse(CORE_RESET_CYCLES);
    first_access(A_COEF_STATUS, 1'b0, 0);
    check_registers_after_core_reset();
    request_strobe(cycle + 4);
    repeat (80) @(posedge clk_core);
    reg_read(A_COEF_STATUS, value);

    write_set(10, random_set(0));
    request_swap(10, resp, p);
    strobe = cycle + 4;
    request_strobe(strobe);
    while (cycle < strobe + 9) begin
      @(posedge clk_core);
    end
    core_reset_pulse(CORE_RESET_CYCLES);
    first_access(A_COEF_STATUS, 1'b0, 0);
    check_registers_after_core_reset();
    request_strobe(cycle + 4);
    repeat (80) @(posedge clk_core);
    reg_read(A_COEF_STATUS, value);

    // cfg reset with the swap armed, then while reloading
    write_set(11, random_set(0));
    request_swap(11, resp, p);
    cfg_reset_pulse(CFG_RESET_CYCLES);
    first_access(A_COEF_STATUS, 1'b0, 0);
    request_strobe(cycle + 5);
    repeat (80) @(posedge clk_core);
    reg_read(A_COEF_STATUS, value);
    wait_swap_idle();

    write_set(13, random_set(0));
    request_swap(13, resp, p);
    strobe = cycle + 3;
    request_strobe(strobe);
    while (cycle < strobe + 5) begin
      @(posedge clk_core);
    end
    cfg_reset_pulse(CFG_RESET_CYCLES);
    first_access(A_COEF_STATUS, 1'b0, 0);
    wait_swap_idle();
    strobe_hold = 1'b0;

    // odd number of swaps, idle bank half rewritten, then a cfg reset alone
    reg_read(A_COEF_STATUS, value);
    swaps_to_odd_count(value[0] ? 2 : 3);
    set = random_set(0);
    write_half_set(20, set);
    strobe_hold = 1'b1;
    request_strobe(cycle + 8);
    cfg_reset_pulse(CFG_RESET_CYCLES);
    first_access(A_COEF_STATUS, 1'b0, 0);
    request_strobe(cycle + 8);
    repeat (80) @(posedge clk_core);
    reg_read(A_COEF_STATUS, value);
    if (!value[0] || value[1]) begin
      fail($sformatf("COEF_STATUS %08h after a cfg reset with bank 1 active", value));
    end
    finish_half_set(20, set);
    request_swap(20, resp, p);
    request_strobe(cycle + 4);
    repeat (10) @(posedge clk_cfg);
    wait_swap_idle();

    // odd number of swaps, idle bank half rewritten, then a core reset alone
    swaps_to_odd_count(3);
    reg_read(A_COEF_STATUS, value);
    write_half_set(21, random_set(0));
    request_strobe(cycle + 8);
    core_reset_pulse(CORE_RESET_CYCLES);
    first_access(A_COEF_STATUS, 1'b0, 0);
    check_registers_after_core_reset();
    request_strobe(cycle + 8);
    repeat (80) @(posedge clk_core);
    reg_read(A_COEF_STATUS, value);
    set = random_set(0);
    reg_write(A_COEF + 16'(22 * 64 + 4), set_word(set, 0) >> 32);
    for (int w = 1; w < 7; w++) begin
      logic [63:0] word;
      word = set_word(set, w);
      reg_write(A_COEF + 16'(22 * 64 + w * 8), word[31:0]);
      reg_write(A_COEF + 16'(22 * 64 + w * 8 + 4), word[63:32]);
    end
    request_swap(22, resp, p);
    request_strobe(cycle + 4);
    repeat (10) @(posedge clk_cfg);
    wait_swap_idle();
    strobe_hold = 1'b0;

    set_index_lines();
    marker_sample(1'b0);
    marker_sample(1'b1);
  endtask

  // Two sets whose indices differ in one bit are written to the idle bank,
  // and the first is swapped in. Five swaps for the five bits leave the other
  // bank idle, so two rounds take each bit in each bank.
  task automatic set_index_lines();
    int     resp;
    longint p;
    int     first;

    for (int round = 0; round < 2; round++) begin
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        first = between(0, 31);
        wait_swap_idle();
        write_set(first, random_set(0));
        write_set(first ^ (1 << bit_index), random_set(0));
        request_swap(first, resp, p);
        if (resp != RESP_OKAY) begin
          fail("swap request refused");
        end
        request_strobe(cycle + 8);
        repeat (10) @(posedge clk_cfg);
        wait_swap_idle();
        repeat (100) @(posedge clk_core);
      end
    end
  endtask

  // Output of one sample formed with set alone, after zero samples
  function automatic logic [31:0] lone_output(coef_set_t set, logic [31:0] word);
    int     xi;
    int     xq;
    int     u;
    int     cosine;
    int     sine;
    int     zi;
    int     zq;
    longint hi;
    longint hq;
    xi = sample_i(word);
    xq = sample_q(word);
    u = magnitude(xi, xq);
    sincos(phase(u, set), cosine, sine);
    rotate(xi, xq, gain(u, set), cosine, sine, zi, zq);
    hi = field(set, field_hi(0));
    hq = field(set, field_hq(0));
    return sample_pack(round_output(hi * zi - hq * zq), round_output(hi * zq + hq * zi));
  endfunction

  // Sample n0 + SWITCH_DELAY, for a strobe on sample n0, is the first formed
  // with the new set, and is placed after zero samples at a large input. p0
  // is chosen so that its phase lies next to a step of the sine table, where
  // the low bit of p2 changes the output.
  task automatic marker_sample(bit p2_low);
    coef_set_t   set;
    coef_set_t   other;
    logic [31:0] word;
    int          resp;
    longint      p;
    longint      strobe;
    int          set_index;
    bit          found;

    found = 1'b0;
    for (int attempt = 0; attempt < 50 && !found; attempt++) begin
      set = random_set(0);
      set[F_P2][0] = p2_low;
      word = {16'(between(20000, 32767)), 16'(between(20000, 32767))};
      word[31] = 1'(between(0, 1));
      word[15] = 1'(between(0, 1));
      for (int step = 0; step < 300 && !found; step++) begin
        set[F_P0] = 18'(field(set, F_P0) + 1);
        other = set;
        other[F_P2][0] = ~p2_low;
        found = lone_output(set, word) != lone_output(other, word);
      end
    end
    if (!found) begin
      fail("bench: no phase found at which the low bit of p2 shows");
      return;
    end

    set_index = between(0, 31);
    wait_swap_idle();
    write_set(set_index, set);
    strobe_hold = 1'b1;
    request_swap(set_index, resp, p);
    if (resp != RESP_OKAY) begin
      fail("swap request refused");
    end
    strobe = cycle + 40;
    request_strobe(strobe);
    for (int k = 1; k < TAPS_MAX; k++) begin
      inject_sample(strobe + SWITCH_DELAY - k, 32'h0);
    end
    inject_sample(strobe + SWITCH_DELAY, word);
    repeat (10) @(posedge clk_cfg);
    wait_swap_idle();
    strobe_hold = 1'b0;

    wait_model(strobe + SWITCH_DELAY);
    if (obs_data[(strobe + SWITCH_DELAY + LATENCY - 1) & MASK] !== lone_output(set, word)) begin
      fail($sformatf("first sample of a new set with p2 bit 0 at %0d: dac_data %08h, expected %08h",
                     p2_low, obs_data[(strobe + SWITCH_DELAY + LATENCY - 1) & MASK], lone_output(set, word)));
    end
  endtask

  // ==========================================================================
  // Full-scale input and wide coefficient sets
  // ==========================================================================
  task automatic expect_near(string what, real value, real target, real tolerance);
    if (value < target - tolerance || value > target + tolerance) begin
      fail($sformatf("%s is %f, expected %f", what, value, target));
    end
  endtask

  task automatic check_constant_output(string what, real target_i, real target_q, real tolerance);
    logic [31:0] value;
    value = obs_data[(cycle - 2) & MASK];
    expect_near({what, " I"}, real'(sample_i(value)), target_i, tolerance);
    expect_near({what, " Q"}, real'(sample_q(value)), target_q, tolerance);
  endtask

  task automatic test_overflow();
    coef_set_t set;
    real       angle;
    int        u;

    power_up();
    first_access(A_ID, 1'b0, 0);

    // full-scale input with the pass-through set
    stream_mode = STREAM_CONST;
    const_data = {16'h8000, 16'h8000};
    repeat (200) @(posedge clk_core);
    check_constant_output("pass-through of -1, -1", -32767.0, -32767.0, 0.5);
    stream_mode = STREAM_RANDOM;
    small_percent = 0;
    repeat (300) @(posedge clk_core);

    // gain set with an intermediate above 4, at u near 0.9
    set = '0;
    set[F_A3] = 18'd65536;
    set[F_A2] = 18'd81920;
    set[F_A1] = 18'h20000;
    set[F_A0] = 18'd32768;
    set[field_hi(0)] = 18'd32768;
    u = magnitude(21982, 21982);
    expect_near("model gain at u 0.9", real'(gain(u, set)) / 32768.0, 0.883, 0.002);
    expect_near("model gain at full scale", real'(gain(magnitude(-32768, -32768), set)), 131071.0, 0.5);
    load_and_swap(1, set, 8);
    wait_swap_idle();
    stream_mode = STREAM_CONST;
    const_data = {16'd21982, 16'd21982};
    repeat (200) @(posedge clk_core);
    check_constant_output("gain 0.883", 21982.0 * 0.883, 21982.0 * 0.883, 25.0);
    const_data = {16'h8000, 16'h8000};
    repeat (200) @(posedge clk_core);
    check_constant_output("gain at full scale", -32767.0, -32767.0, 0.5);

    // Gain is 1.5 at one full-scale component and near 4 at two, so each
    // component saturates alone and with the other.
    clip_samples("gain above 1",
                 {32'h8000_0000, 32'h0000_8000, 32'h7fff_0000, 32'h0000_7fff, 32'h8000_7fff,
                  32'h7fff_8000, 32'h8000_8000},
                 {32'h8001_0000, 32'h0000_8001, 32'h7fff_0000, 32'h0000_7fff, 32'h8001_7fff,
                  32'h7fff_8001, 32'h8001_8001});

    // saturation sets the clip flags
    plan(1'b0, 7, 32'h7fff_0000, 2'b01, WORD_SATURATED);
    clip_run("positive saturation, I only", 40, STOP_CPU, 2'b01);
    plan(1'b0, 8, 32'h0000_7fff, 2'b10, WORD_SATURATED);
    clip_run("positive saturation, Q only", 40, STOP_CPU, 2'b10);
    plan(1'b0, 5, 32'h8000_0000, 2'b01, WORD_SATURATED);
    clip_run("negative saturation, I only", 40, STOP_CPU, 2'b01);
    plan(1'b1, 0, 32'h0000_8000, 2'b10, WORD_SATURATED);
    clip_run("negative saturation, Q only, on the pair fill", 40, STOP_EVEN, 2'b10);
    plan(1'b0, 0, 32'h7fff_8000, 2'b11, WORD_SATURATED);
    clip_run("saturation on both at position 0", 40, STOP_CPU, 2'b11);
    repeat (600) @(posedge clk_core);

    // inner phase sum above half a turn
    set = '0;
    set[F_A0] = 18'd32768;
    set[F_P1] = 18'd98304;
    set[F_P2] = 18'd98304;
    set[field_hi(0)] = 18'd32768;
    expect_near("model phase at u 0.5", real'(phase(magnitude(16384, 16384), set)) / 262144.0, 0.28125, 1e-9);
    load_and_swap(2, set, 8);
    wait_swap_idle();
    stream_mode = STREAM_CONST;
    const_data = {16'd16384, 16'd16384};
    repeat (200) @(posedge clk_core);
    angle = 2.0 * PI * 0.28125;
    check_constant_output("phase 0.28125 turn", 16384.0 * ($cos(angle) - $sin(angle)),
                          16384.0 * ($sin(angle) + $cos(angle)), 8.0);
    stream_mode = STREAM_RANDOM;
    repeat (600) @(posedge clk_core);

    // final phase sum across half a turn wraps
    set = '0;
    set[F_A0] = 18'd32768;
    set[F_P0] = 18'd128451;
    set[F_P1] = 18'd5243;
    set[field_hi(0)] = 18'd32768;
    load_and_swap(3, set, 8);
    wait_swap_idle();
    stream_mode = STREAM_CONST;
    const_data = {16'd23170, 16'd23171};
    repeat (200) @(posedge clk_core);
    angle = 2.0 * PI * 0.51;
    check_constant_output("phase 0.51 turn", 23170.0 * $cos(angle) - 23171.0 * $sin(angle),
                          23170.0 * $sin(angle) + 23171.0 * $cos(angle), 80.0);
    stream_mode = STREAM_RANDOM;
    repeat (600) @(posedge clk_core);

    // every field at random over its whole range
    for (int k = 0; k < 4; k++) begin
      load_and_swap(4 + k, random_set(1), 8);
      wait_swap_idle();
      small_percent = 30;
      repeat (800) @(posedge clk_core);
    end

    // Every tap field over its whole range, with small samples, so that most
    // outputs stay below the clip and each digit of a tap shows in them
    small_percent = 100;
    for (int k = 0; k < 16; k++) begin
      set = random_set(0);
      for (int tap = 0; tap < TAPS_MAX; tap++) begin
        set[field_hi(tap)] = 18'(rnd());
        set[field_hq(tap)] = 18'(rnd());
      end
      load_and_swap(8 + k, set, 8);
      wait_swap_idle();
      repeat (300) @(posedge clk_core);
    end
    small_percent = 20;
  endtask

  // ==========================================================================
  // Register map errors and a read meeting a write
  // ==========================================================================
  task automatic test_axi_errors();
    logic [31:0] value;
    int          resp;
    longint      p;
    logic [15:0] unmapped [10];
    logic [15:0] write_only [5];
    logic [15:0] read_only [7];
    coef_set_t   set;

    unmapped = '{16'h001C, 16'h0020, 16'h0100, 16'h0FFC, 16'h1800, 16'h2000, 16'h3FFC, 16'hC000, 16'hE004, 16'hFFFC};
    write_only = '{A_COEF_SWAP, A_COEF_CANCEL, A_CAP_CTRL, 16'h1000, 16'h17FC};
    read_only = '{A_ID, A_COEF_STATUS, A_CAP_STATUS, 16'h4000, 16'h7FFC, 16'h8000, 16'hBFFC};
    ready_delay_max = 6;

    power_up();
    first_access(A_CAP_POST, 1'b1, 32'h123);
    for (int order = 0; order < 3; order++) begin
      axi_order = order;
      foreach (unmapped[k]) begin
        reg_read(unmapped[k], value);
        reg_write_resp(unmapped[k], rnd(), 4'b1111, resp);
      end
      foreach (write_only[k]) begin
        reg_read(write_only[k] | 16'(between(0, 3)), value);
      end
      foreach (read_only[k]) begin
        reg_write_resp(read_only[k], rnd(), 4'b1111, resp);
      end
      reg_read(A_ID | 16'(order + 1), value);
      reg_write(A_CAP_POST | 16'(order + 1), rnd());
      reg_read(A_CAP_POST | 16'(3 - order), value);
    end
    axi_order = -1;
    reg_write(A_CAP_POST, 32'hFFFF_FFFF);
    reg_read(A_CAP_POST, value);

    // partial strobes
    for (int strobe = 0; strobe < 15; strobe++) begin
      reg_write_resp(A_CAP_POST, rnd(), 4'(strobe), resp);
      reg_write_resp(A_COEF_SWAP, 32'h3, 4'(strobe), resp);
      reg_write_resp(A_CAP_CTRL, 32'h1, 4'(strobe), resp);
      reg_write_resp(A_COEF + 16'(between(0, 31) * 64), rnd(), 4'(strobe), resp);
    end
    reg_read(A_CAP_POST, value);
    reg_read(A_COEF_STATUS, value);
    reg_read(A_CAP_STATUS, value);

    // holding register survives a refused low half
    set = random_set(0);
    write_set(7, set);
    reg_write(A_COEF + 16'(7 * 64 + 8), 32'h0000_1111);
    reg_write_resp(A_COEF + 16'(7 * 64 + 16), 32'h0000_2222, 4'b0011, resp);
    reg_write(A_COEF + 16'(7 * 64 + 20), 32'h0000_0033);
    reg_write(A_COEF + 16'(7 * 64 + 28), 32'h0000_0044);
    reg_write(A_COEF + 16'(7 * 64 + 12), set_word(set, 1) >> 32);
    reg_write(A_COEF_SWAP, 32'hFFFF_FFE7);
    request_strobe(cycle + 4);
    repeat (20) @(posedge clk_core);
    reg_read(A_COEF_STATUS, value);
    wait_swap_idle();
    reg_read(A_COEF_STATUS, value);
    if (value[12:8] != 7) begin
      fail($sformatf("COEF_SWAP reserved bits were not ignored: status %08h", value));
    end

    // writes while a swap is pending
    write_set(9, random_set(0));
    strobe_hold = 1'b1;
    request_swap(9, resp, p);
    write_set(9, random_set(1));
    write_set(10, random_set(1));
    request_swap(10, resp, p);
    reg_read(A_COEF_STATUS, value);
    request_strobe(cycle + 4);
    repeat (8) @(posedge clk_core);
    write_set(9, random_set(1));
    wait_swap_idle();
    reg_write(A_COEF_CANCEL, 0);
    strobe_hold = 1'b0;

    // a read and a write presented in the same cycle
    for (int k = 0; k < 4; k++) begin
      same_cycle(A_CAP_POST, 32'(between(0, 4095)), A_CAP_POST);
    end
    write_set(12, random_set(0));
    strobe_hold = 1'b1;
    same_cycle(A_COEF_SWAP, 32'd12, A_COEF_STATUS);
    same_cycle(A_COEF_CANCEL, 32'd0, A_COEF_STATUS);
    same_cycle(A_CAP_CTRL, 32'h1, A_CAP_STATUS);
    same_cycle(A_CAP_CTRL, 32'h2, A_CAP_IN);
    strobe_hold = 1'b0;
    capture_verify(1'b0);
    same_cycle(A_COEF + 16'd8, 32'h55, A_COEF + 16'd8);
    same_cycle(A_ID, 32'h55, A_ID);
  endtask

  // ==========================================================================
  // Test selection
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", test_seed)) begin
      test_seed = 1;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (test_seed * 64'h1000_0001);
    stream_state = 64'hD1B5_4A32_D192_ED03 ^ (test_seed * 64'h0100_0193);
    for (int k = 0; k < 8; k++) begin
      void'(rnd());
    end
    $display("test %s seed %0d period %0.6f ns", test_name, test_seed, period_ns);
    case (test_name)
      "workload":     test_workload();
      "passthrough":  test_passthrough();
      "resets":       test_resets();
      "reset_sweep":  test_reset_sweep();
      "strobe_phase": test_strobe_phase();
      "capture":      test_capture();
      "swap":         test_swap();
      "overflow":     test_overflow();
      "axi_errors":   test_axi_errors();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    repeat (LAG + 40) @(posedge clk_core);
    $display("samples checked %0d, SLVERR responses %0d", checked_samples, slverr_seen);
    finish_run();
  end

endmodule
