diff -ruN a/model/dpd_model.sv b/model/dpd_model.sv
--- a/model/dpd_model.sv
+++ b/model/dpd_model.sv
@@ -12,6 +12,17 @@
   localparam int LATENCY      = 27;
   localparam int SWITCH_DELAY = 16;
 
+  localparam real CORE_PERIOD_NS = 0.678168;
+
+  // Minimum reset lengths. The core reset covers its synchroniser, the
+  // pipeline and the FIR history.
+  localparam int CORE_RESET_CYCLES = 64;
+  localparam int CFG_RESET_CYCLES  = 16;
+
+  // ID register: code, release version, then the tap count in bits 3:0
+  localparam logic [23:0] ID_CODE    = 24'h445044;
+  localparam logic [3:0]  ID_VERSION = 4'd3;
+
   // The marker reaches the FIR output 24 samples after the input stage. The
   // swap state may return to idle within a few cycles of that, so the samples
   // from TAIL_FROM to TAIL_TO after the switch sample are ambiguous.
@@ -31,6 +42,10 @@
   // clk_core edges from the capture of the last input sample to STOPPED
   localparam int CAPTURE_DRAIN_EDGES = 29;
 
+  // A written sample sets its clip flag at the edge that launches it on
+  // dac_data.
+  localparam int CAPTURE_FLAG_EDGE   = LATENCY - 1;
+
   // The last sample of a run is the one captured at a clk_cfg edge, which
   // takes the odd position of its pair.
   function automatic longint capture_last_sample(longint stop_sample, bit at_cfg_edge);
@@ -253,17 +268,27 @@
     zq = int'(saturate((vi * sine + vq * cosine + 32768) >>> 16, 18));
   endfunction
 
+  function automatic longint round_only(longint y);
+    return (y + 16384) >>> 15;
+  endfunction
+
   // The negative clip is -32767, so that every output code has a positive
   // counterpart.
   function automatic int round_output(longint y);
     longint value;
-    value = saturate((y + 16384) >>> 15, 16);
+    value = saturate(round_only(y), 16);
     if (value == -32768) begin
       value = -32767;
     end
     return int'(value);
   endfunction
 
+  // A component is clipped where the clip changed the rounded value, so a
+  // computed -32768 counts and a computed -32767 or +32767 does not.
+  function automatic bit output_clipped(longint rounded);
+    return rounded > 32767 || rounded < -32767;
+  endfunction
+
   // --------------------------------------------------------------------------
   // Whole datapath with coefficient banks and swap protocol
   // --------------------------------------------------------------------------
@@ -285,6 +310,10 @@
     bit          known [2][256];
     int          history_i [TAPS_MAX];
     int          history_q [TAPS_MAX];
+    longint      rounded_i;
+    longint      rounded_q;
+    bit          clip_i;
+    bit          clip_q;
 
     function new(int taps);
       this.taps = taps;
@@ -315,6 +344,10 @@
         history_i[k] = 0;
         history_q[k] = 0;
       end
+      rounded_i = 0;
+      rounded_q = 0;
+      clip_i = 1'b0;
+      clip_q = 1'b0;
     endfunction
 
     function bit busy();
@@ -437,6 +470,10 @@
       end
       ri = round_output(yi);
       rq = round_output(yq);
+      rounded_i = round_only(yi);
+      rounded_q = round_only(yq);
+      clip_i = output_clipped(rounded_i);
+      clip_q = output_clipped(rounded_q);
       valid = (n - unknown_last) >= taps;
 
       if (state == SWAP_ARMED && frame) begin
diff -ruN a/rtl/dpd_capture.sv b/rtl/dpd_capture.sv
--- a/rtl/dpd_capture.sv
+++ b/rtl/dpd_capture.sv
@@ -13,6 +13,8 @@
   input  logic        in_frame,
   input  logic [15:0] out_i,
   input  logic [15:0] out_q,
+  input  logic        out_clip_i,
+  input  logic        out_clip_q,
 
   input  logic        control,
   input  logic        post_write,
@@ -28,6 +30,8 @@
   output logic        armed,
   output logic        triggered,
   output logic        wrapped,
+  output logic        clip_i,
+  output logic        clip_q,
   output logic [11:0] position,
   output logic [11:0] post
 );
@@ -241,6 +245,18 @@
     end
   end
 
+  // Clip flags of the run. A flag is set by a sample that the output side
+  // writes, taken with its enable one stage ahead of out_sample_q. The flags
+  // sit on spare flops of the release 2.0 layout, which are clocked by the
+  // ungated clock and have no reset pin.
+  logic clip_i_q;
+  logic clip_q_q;
+
+  always_ff @(posedge clk) begin
+    clip_i_q <= ~rst & ~start_accept & (clip_i_q | (out_clip_i & line_enable_q[OUTPUT_DELAY-1]));
+    clip_q_q <= ~rst & ~start_accept & (clip_q_q | (out_clip_q & line_enable_q[OUTPUT_DELAY-1]));
+  end
+
   always_ff @(posedge clk_gated) begin
     in_sample_q   <= {in_i, in_q};
     out_sample_q  <= {out_i, out_q};
@@ -467,6 +483,8 @@
   assign armed     = armed_q;
   assign triggered = triggered_q;
   assign wrapped   = wrapped_q;
+  assign clip_i    = clip_i_q;
+  assign clip_q    = clip_q_q;
   assign position  = position_q;
   assign post      = post_q;
 
diff -ruN a/rtl/dpd_ctrl.sv b/rtl/dpd_ctrl.sv
--- a/rtl/dpd_ctrl.sv
+++ b/rtl/dpd_ctrl.sv
@@ -41,6 +41,8 @@
   input  logic        capture_armed,
   input  logic        capture_triggered,
   input  logic        capture_wrapped,
+  input  logic        capture_clip_i,
+  input  logic        capture_clip_q,
   input  logic [11:0] capture_write_position,
   input  logic [11:0] capture_post
 );
@@ -50,7 +52,7 @@
   // ==========================================================================
 
   localparam logic [23:0] ID_CODE    = 24'h445044;
-  localparam logic [3:0]  ID_VERSION = 4'd2;
+  localparam logic [3:0]  ID_VERSION = 4'd3;
 
   localparam logic [2:0] REG_ID          = 3'd0;
   localparam logic [2:0] REG_COEF_STATUS = 3'd1;
@@ -140,6 +142,8 @@
         local_rdata[2]     = capture_armed;
         local_rdata[3]     = capture_triggered;
         local_rdata[4]     = capture_wrapped;
+        local_rdata[5]     = capture_clip_i;
+        local_rdata[6]     = capture_clip_q;
         local_rdata[27:16] = capture_write_position;
       end
       default: begin
diff -ruN a/rtl/dpd_round.sv b/rtl/dpd_round.sv
--- a/rtl/dpd_round.sv
+++ b/rtl/dpd_round.sv
@@ -11,11 +11,15 @@
   output logic [15:0] out_i,
   output logic [15:0] out_q,
   output logic        frame_o,
-  output logic        marker_o
+  output logic        marker_o,
+  output logic        clip_i,
+  output logic        clip_q
 );
 
   logic [15:0] r_i;
   logic [15:0] r_q;
+  logic        saturated_i_q;
+  logic        saturated_q_q;
 
   // The filter has already added the rounding constant and dropped 15 bits
   always_ff @(posedge clk) begin
@@ -25,6 +29,17 @@
     marker_o <= marker;
   end
 
+  // Saturation travels with the rounded sample, on spare flops of the
+  // release 2.0 layout, for the clip flags of the output capture.
+  always_ff @(posedge clk) begin
+    saturated_i_q <= out_of_range(y_i);
+    saturated_q_q <= out_of_range(y_q);
+  end
+
+  function automatic logic out_of_range(input logic [23:0] value);
+    return value[23:15] != {9{value[23]}};
+  endfunction
+
   function automatic logic [15:0] saturate(input logic [23:0] value);
     if (value[23:15] != {9{value[23]}}) begin
       return {value[23], {15{~value[23]}}};
@@ -39,4 +54,8 @@
   assign out_i = {r_i[15:1], r_i[0] | (r_i[15] & ~|r_i[14:1])};
   assign out_q = {r_q[15:1], r_q[0] | (r_q[15] & ~|r_q[14:1])};
 
+  // The clip changed the sample: saturated, or an exact -32768
+  assign clip_i = saturated_i_q | (r_i == 16'h8000);
+  assign clip_q = saturated_q_q | (r_q == 16'h8000);
+
 endmodule
diff -ruN a/rtl/dpd_top.sv b/rtl/dpd_top.sv
--- a/rtl/dpd_top.sv
+++ b/rtl/dpd_top.sv
@@ -143,6 +143,8 @@
   logic        capture_armed;
   logic        capture_triggered;
   logic        capture_wrapped;
+  logic        capture_clip_i;
+  logic        capture_clip_q;
   logic [11:0] capture_write_position;
   logic [11:0] capture_post;
 
@@ -183,6 +185,8 @@
     .capture_armed          (capture_armed),
     .capture_triggered      (capture_triggered),
     .capture_wrapped        (capture_wrapped),
+    .capture_clip_i         (capture_clip_i),
+    .capture_clip_q         (capture_clip_q),
     .capture_write_position (capture_write_position),
     .capture_post           (capture_post)
   );
@@ -332,6 +336,8 @@
   logic [15:0] round_q;
   logic        round_frame;
   logic        round_marker;
+  logic        round_clip_i;
+  logic        round_clip_q;
 
   dpd_round u_round (
     .clk      (clk_core),
@@ -342,7 +348,9 @@
     .out_i    (round_i),
     .out_q    (round_q),
     .frame_o  (round_frame),
-    .marker_o (round_marker)
+    .marker_o (round_marker),
+    .clip_i   (round_clip_i),
+    .clip_q   (round_clip_q)
   );
 
   // DAC lanes, lane 0 carries Q[7:0]
@@ -410,6 +418,8 @@
     .in_frame      (input_frame),
     .out_i         (round_i),
     .out_q         (round_q),
+    .out_clip_i    (round_clip_i),
+    .out_clip_q    (round_clip_q),
     .control       (capture_control),
     .post_write    (capture_post_write),
     .read          (capture_read),
@@ -423,6 +433,8 @@
     .armed         (capture_armed),
     .triggered     (capture_triggered),
     .wrapped       (capture_wrapped),
+    .clip_i        (capture_clip_i),
+    .clip_q        (capture_clip_q),
     .position      (capture_write_position),
     .post          (capture_post)
   );
diff -ruN a/tb/dpd_tb.sv b/tb/dpd_tb.sv
--- a/tb/dpd_tb.sv
+++ b/tb/dpd_tb.sv
@@ -13,8 +13,8 @@
   localparam longint      MASK        = RING - 1;
   localparam longint      LAG         = 128;
   localparam longint      NEVER       = 64'sd1 <<< 60;
-  localparam logic [27:0] ID_CODE     = 28'h445_0442;
   localparam int          AXI_TIMEOUT = 400;
+  localparam longint      WATCHDOG    = 3_000_000;
 
   localparam int RESP_OKAY   = 0;
   localparam int RESP_SLVERR = 2;
@@ -56,10 +56,12 @@
   localparam int EV_COEF_HIGH  = 7;
   localparam int EV_STATUS     = 8;
   localparam int EV_FORGET     = 9;
+  localparam int EV_FLAGS      = 10;
 
   localparam int STREAM_ZERO   = 0;
   localparam int STREAM_RANDOM = 1;
   localparam int STREAM_CONST  = 2;
+  localparam int STREAM_QUIET  = 3;
 
   // ==========================================================================
   // Clocks
@@ -72,7 +74,7 @@
 
   initial begin
     if (!$value$plusargs("period_ns=%f", period_ns)) begin
-      period_ns = 0.678168;
+      period_ns = CORE_PERIOD_NS;
     end
     forever begin
       #(period_ns / 2.0);
@@ -206,9 +208,9 @@
     $finish;
   endtask
 
-  // Watchdog
+  // Watchdog, in clk_core cycles
   initial begin
-    #(2_000_000.0);
+    wait (cycle >= WATCHDOG);
     $display("watchdog: test %s did not finish", test_name);
     $display("BENCH FAIL");
     $finish;
@@ -386,6 +388,8 @@
   longint      next_random_frame = 0;
   longint      probe_at = -1;
   logic [31:0] probe_value = '0;
+  longint      inject_at [$];
+  logic [31:0] inject_word [$];
 
   logic [31:0] rec_data  [RING];
   bit          rec_valid [RING];
@@ -409,6 +413,15 @@
     return value;
   endfunction
 
+  // Half scale at most, so that no gain used here clips it
+  function automatic logic [31:0] quiet_sample();
+    logic [15:0] upper;
+    logic [15:0] lower;
+    upper = 16'(stream_between(-16384, 16383));
+    lower = 16'(stream_between(-16384, 16383));
+    return {upper, lower};
+  endfunction
+
   task automatic drive_sample(longint n);
     logic [31:0] data;
     bit          valid;
@@ -417,6 +430,7 @@
     case (stream_mode)
       STREAM_ZERO:   data = '0;
       STREAM_CONST:  data = const_data;
+      STREAM_QUIET:  data = quiet_sample();
       default:       data = random_sample();
     endcase
     frame = 1'b0;
@@ -440,6 +454,16 @@
       valid = 1'b1;
       frame = 1'b0;
     end
+    while (inject_at.size() > 0 && inject_at[0] < n) begin
+      fail($sformatf("bench: injected sample %0d missed", inject_at[0]));
+      void'(inject_at.pop_front());
+      void'(inject_word.pop_front());
+    end
+    if (inject_at.size() > 0 && inject_at[0] == n) begin
+      data = inject_word.pop_front();
+      valid = 1'b1;
+      void'(inject_at.pop_front());
+    end
     if (n >= zero_from && n <= zero_to) begin
       data = '0;
       frame = 1'b0;
@@ -461,6 +485,22 @@
     drive_sample(cycle + 1);
   end
 
+  // Replaces the data of sample n, which is then valid. Its frame bit is
+  // left as the stream and the strobe requests give it.
+  function automatic void inject_sample(longint n, logic [31:0] word);
+    int index;
+    if (n <= cycle + 1) begin
+      fail($sformatf("bench: sample %0d injected too late", n));
+      return;
+    end
+    index = inject_at.size();
+    while (index > 0 && inject_at[index - 1] > n) begin
+      index--;
+    end
+    inject_at.insert(index, n);
+    inject_word.insert(index, word);
+  endfunction
+
   task automatic request_strobe(longint n);
     if (n <= cycle + 1) begin
       fail("bench: strobe requested too late");
@@ -504,6 +544,100 @@
     model = new(TAPS_MAX);
   end
 
+  // --------------------------------------------------------------------------
+  // Clip flags in model time
+  // --------------------------------------------------------------------------
+  // A run is known by its first and last written sample. A mark at sample k
+  // clears both flags after edge k + CAPTURE_FLAG_EDGE and names the run whose
+  // samples set them from then on (none after a core reset). flag_ring[k]
+  // holds the flags after that edge, and flag_open_ring the bits that a
+  // sample of unknown output may have set.
+  typedef struct {
+    longint at;
+    int     run;
+  } clip_mark_t;
+
+  longint      run_first [$];
+  longint      run_last [$];
+  int          run_current = -1;
+  clip_mark_t  clip_marks [$];
+  int          flag_run = -1;
+  logic [1:0]  flag_sure = 2'b00;
+  logic [1:0]  flag_open = 2'b00;
+  logic [1:0]  clip_ring [RING];
+  bit          clip_known [RING];
+  longint      rounded_i_ring [RING];
+  longint      rounded_q_ring [RING];
+  logic [1:0]  flag_ring [RING];
+  logic [1:0]  flag_open_ring [RING];
+
+  function automatic void clip_mark(longint at, int run);
+    clip_mark_t item;
+    int         index;
+    if (model_time > 0 && at <= model_time) begin
+      fail($sformatf("bench: clip flag mark at %0d posted after the model passed it", at));
+      return;
+    end
+    item.at = at;
+    item.run = run;
+    index = clip_marks.size();
+    while (index > 0 && clip_marks[index - 1].at > at) begin
+      index--;
+    end
+    clip_marks.insert(index, item);
+  endfunction
+
+  function automatic void clip_run_started(longint first);
+    run_first.push_back(first);
+    run_last.push_back(NEVER);
+    run_current = run_first.size() - 1;
+    clip_mark(first - CAPTURE_FLAG_EDGE, run_current);
+  endfunction
+
+  function automatic void clip_run_ends(longint last);
+    if (run_current >= 0) begin
+      run_last[run_current] = last;
+    end
+  endfunction
+
+  // Reads that may meet the reset are not judged, so the exact edge of the
+  // clear does not matter.
+  function automatic void clip_core_reset(longint a);
+    run_current = -1;
+    clip_mark(a + 1 - CAPTURE_FLAG_EDGE, -1);
+  endfunction
+
+  function automatic void clip_advance(longint c, bit known);
+    while (clip_marks.size() > 0 && clip_marks[0].at <= c) begin
+      flag_run = clip_marks[0].run;
+      flag_sure = 2'b00;
+      flag_open = 2'b00;
+      void'(clip_marks.pop_front());
+    end
+    clip_ring[c & MASK] = {model.clip_q, model.clip_i};
+    clip_known[c & MASK] = known;
+    rounded_i_ring[c & MASK] = model.rounded_i;
+    rounded_q_ring[c & MASK] = model.rounded_q;
+    if (flag_run >= 0 && c >= run_first[flag_run] && c <= run_last[flag_run]) begin
+      if (known) begin
+        flag_sure = flag_sure | clip_ring[c & MASK];
+      end else begin
+        flag_open = 2'b11;
+      end
+    end
+    flag_ring[c & MASK] = flag_sure;
+    flag_open_ring[c & MASK] = flag_open & ~flag_sure;
+  endfunction
+
+  function automatic logic [1:0] clips_between(longint from, longint to);
+    logic [1:0] found;
+    found = 2'b00;
+    for (longint n = from; n <= to; n++) begin
+      found = found | clip_ring[n & MASK];
+    end
+    return found;
+  endfunction
+
   function automatic void post_event(model_event_t event_item);
     int index;
     if (event_item.at <= model_time) begin
@@ -541,7 +675,7 @@
 
   function automatic bit output_ignored(longint c);
     for (int k = core_low.size() - 1; k >= 0 && k >= core_low.size() - 4; k--) begin
-      if (c >= core_low[k] - 28 && c <= core_low[k] + (core_strict[k] ? 10 : 13)) begin
+      if (c >= core_low[k] - (LATENCY + 1) && c <= core_low[k] + (core_strict[k] ? 10 : 13)) begin
         return 1'b1;
       end
     end
@@ -620,6 +754,18 @@
       EV_FORGET: begin
         model.forget_word(e.set * SET_WORDS + e.word);
       end
+      EV_FLAGS: begin
+        logic [1:0] seen;
+        logic [1:0] expect_flags;
+        logic [1:0] open;
+        seen = e.data[6:5];
+        expect_flags = flag_ring[e.at & MASK];
+        open = flag_open_ring[e.at & MASK];
+        if (((seen ^ expect_flags) & ~open) != 2'b00) begin
+          fail($sformatf("CAP_STATUS clip_q clip_i %b after edge %0d, model %b (open %b, read %0d..%0d)",
+                         seen, e.at + CAPTURE_FLAG_EDGE, expect_flags, open, e.h, e.p));
+        end
+      end
       default: begin
       end
     endcase
@@ -668,6 +814,7 @@
     r_ring[c & MASK] = expect_data;
     care = !output_ignored(c);
     r_known[c & MASK] = valid && care;
+    clip_advance(c, valid && care);
     code_ring[c & MASK] = model.swap_code(c);
     status_ring[c & MASK] = model.status(1'b0);
     status_alt[c & MASK] = model.status(1'b1);
@@ -732,7 +879,7 @@
     if (probe_at > 0 && latency_measured < 0 && cycle >= probe_at) begin
       if (dac_data === probe_value) begin
         latency_measured = cycle - probe_at + 1;
-      end else if (cycle - probe_at > 60) begin
+      end else if (cycle - probe_at > 2 * LATENCY + 6) begin
         fail("latency probe never reached dac_data");
         latency_measured = 0;
       end
@@ -1243,6 +1390,7 @@
     add_change(TRACK_STATE, a + 1, a + 6, CAP_STOPPED);
     add_change(TRACK_ARMED, a + 1, a + 6, 0);
     add_change(TRACK_TRIG, a + 1, a + 6, 0);
+    clip_core_reset(a);
     episode_open = 1'b0;
     episode_stopping = 1'b0;
     episode_checked = 1'b1;
@@ -1260,6 +1408,7 @@
     effect = h + CAPTURE_EFFECT_EDGE;
     add_change(TRACK_STATE, effect, effect, CAP_RUNNING);
     add_change(TRACK_TRIG, h + 1, p, 0);
+    clip_run_started(effect);
     episode_open = 1'b1;
     episode_stopping = 1'b0;
     episode_checked = 1'b0;
@@ -1286,6 +1435,7 @@
     stop_sample = s;
     last_lo = last;
     last_hi = last;
+    clip_run_ends(last);
     episode_stopping = 1'b1;
     add_change(TRACK_STATE, s + 1, s + 1, CAP_DRAINING);
     add_change(TRACK_STATE, stopped, stopped, CAP_STOPPED);
@@ -1347,11 +1497,17 @@
     bit wrapped;
     longint seen_at;
     longint count;
+    model_event_t e;
 
     if ($isunknown(value)) begin
       fail($sformatf("CAP_STATUS %08h has unknown bits", value));
       return;
     end
+
+    // clip flags, judged once the model has formed the samples
+    e = make_event(EV_FLAGS, h + CAPTURE_STATUS_EDGE - CAPTURE_FLAG_EDGE, h, p, RESP_OKAY);
+    e.data = value;
+    post_event(e);
     state = value[1:0];
     position = value[27:16];
     wrapped = value[4];
@@ -1359,7 +1515,7 @@
     state_mask = cap_state_after(seen_at);
     armed_mask = possible(TRACK_ARMED, h, p);
     trig_mask = possible(TRACK_TRIG, h, p);
-    if (value[31:28] != 0 || value[15:5] != 0) begin
+    if (value[31:28] != 0 || value[15:7] != 0) begin
       fail($sformatf("CAP_STATUS %08h has reserved bits set", value));
     end
     if (!((state_mask >> state) & 1)) begin
@@ -1859,7 +2015,7 @@
       repeat (between(0, 3)) begin
         next_cfg_edge();
       end
-      cfg_reset_pulse(16);
+      cfg_reset_pulse(CFG_RESET_CYCLES);
       call_resp = RESP_LOST;
       call_rdata = '0;
       call_h = 0;
@@ -1870,7 +2026,7 @@
     // access held through the reset
     fork
       begin
-        cfg_reset_pulse(16);
+        cfg_reset_pulse(CFG_RESET_CYCLES);
       end
       begin
         wait (cfg_rst_n == 1'b0);
@@ -2341,7 +2497,9 @@
     capture_core_reset(0);
     stream_mode = STREAM_RANDOM;
     valid_percent = 100;
-    outputs_checked_from = 45;
+    // The datapath has no reset, so unknowns leave it after the late reset
+    // copy, the pipeline and the FIR history.
+    outputs_checked_from = LATENCY + TAPS_MAX + 12;
     repeat (20) @(posedge clk_core);
     monitor_on = 1'b1;
     repeat (50) @(posedge clk_core);
@@ -2360,7 +2518,7 @@
   bit taps_known = 1'b0;
 
   function automatic logic [31:0] id_value(logic [31:0] data);
-    return {ID_CODE, taps_known ? 4'(model.taps) : data[3:0]};
+    return {ID_CODE, ID_VERSION, taps_known ? 4'(model.taps) : data[3:0]};
   endfunction
 
   // The model takes the tap count from ID. A wrong count shows in the
@@ -2371,7 +2529,7 @@
     longint      h;
     longint      p;
     axi_call(CALL_READ, A_ID, 32'h0, 4'h0, 16'h0, resp, value, h, p);
-    if (resp != RESP_OKAY || value[31:4] !== ID_CODE || value[3:0] < 2 || value[3:0] > 6) begin
+    if (resp != RESP_OKAY || value[31:4] !== {ID_CODE, ID_VERSION} || value[3:0] < 2 || value[3:0] > TAPS_MAX) begin
       fail($sformatf("ID reads %08h with response %0d", value, resp));
     end else begin
       model.taps = value[3:0];
@@ -2395,10 +2553,10 @@
 
   task automatic measure_latency();
     stream_mode = STREAM_ZERO;
-    repeat (40) @(posedge clk_core);
+    repeat (LATENCY + TAPS_MAX + 7) @(posedge clk_core);
     probe_value = 32'h5A3C_C3A5;
     probe_at = cycle + 4;
-    repeat (80) @(posedge clk_core);
+    repeat (2 * LATENCY + 26) @(posedge clk_core);
     stream_mode = STREAM_RANDOM;
     $display("FIGURE latency_cycles %0d", latency_measured);
     if (latency_measured != LATENCY) begin
@@ -2467,26 +2625,26 @@
   // kind 0 core alone, 1 cfg alone, 2 both in a random order
   task automatic reset_pulse(int kind);
     if (kind == 0) begin
-      core_reset_pulse(64);
+      core_reset_pulse(CORE_RESET_CYCLES);
     end else if (kind == 1) begin
-      cfg_reset_pulse(16);
+      cfg_reset_pulse(CFG_RESET_CYCLES);
     end else begin
       int gap;
       gap = between(0, 12);
       if (between(0, 1)) begin
         fork
-          core_reset_pulse(64);
+          core_reset_pulse(CORE_RESET_CYCLES);
           begin
             repeat (gap) @(posedge clk_core);
-            cfg_reset_pulse(16);
+            cfg_reset_pulse(CFG_RESET_CYCLES);
           end
         join
       end else begin
         fork
-          cfg_reset_pulse(16);
+          cfg_reset_pulse(CFG_RESET_CYCLES);
           begin
             repeat (gap) @(posedge clk_core);
-            core_reset_pulse(64);
+            core_reset_pulse(CORE_RESET_CYCLES);
           end
         join
       end
@@ -2660,6 +2818,309 @@
   endtask
 
   // ==========================================================================
+  // Clip flags of directed capture runs
+  // ==========================================================================
+  localparam int STOP_CPU  = 0;
+  localparam int STOP_ODD  = 1;
+  localparam int STOP_EVEN = 2;
+  localparam int FLAG_POST = 5;
+
+  // What the model must find for a placed word: each clipped component
+  // saturated, away from zero on the side of its input, or rounded to exactly
+  // -32768, or both components at +32767 or -32767 without a clip
+  localparam int WORD_SATURATED = 0;
+  localparam int WORD_EXACT     = 1;
+  localparam int WORD_FULL      = 2;
+
+  bit          plan_tail [$];
+  int          plan_offset [$];
+  logic [31:0] plan_word [$];
+  logic [1:0]  plan_clips [$];
+  int          plan_kind [$];
+  longint      plan_sample [$];
+  longint      flag_run_first = 0;
+  longint      flag_run_last = 0;
+
+  // A word at an offset from the first written sample (head) or from the last
+  // one (tail) of the next clip_run
+  function automatic void plan(bit tail, int offset, logic [31:0] word, logic [1:0] clips, int kind);
+    plan_tail.push_back(tail);
+    plan_offset.push_back(offset);
+    plan_word.push_back(word);
+    plan_clips.push_back(clips);
+    plan_kind.push_back(kind);
+  endfunction
+
+  function automatic void place_words(bit tail, longint base);
+    foreach (plan_word[k]) begin
+      if (plan_tail[k] == tail) begin
+        plan_sample[k] = base + plan_offset[k];
+        inject_sample(plan_sample[k], plan_word[k]);
+      end
+    end
+  endfunction
+
+  // The idle slave accepts a transfer presented at a clk_cfg edge four
+  // clk_core edges later.
+  task automatic present_for(longint target);
+    at_cfg_edge();
+    while (cycle < target - 4) begin
+      @(posedge clk_cfg);
+    end
+    if (cycle != target - 4) begin
+      fail($sformatf("bench: transfer for edge %0d presented late, at %0d", target, cycle));
+    end
+  endtask
+
+  task automatic write_at(longint target, logic [15:0] addr, logic [31:0] data);
+    int     resp;
+    longint h;
+    longint p;
+    int     saved_order;
+    present_for(target);
+    saved_order = axi_order;
+    axi_order = 0;
+    reg_write_timed(addr, data, resp, h, p);
+    axi_order = saved_order;
+    if (h != target || resp != RESP_OKAY) begin
+      fail($sformatf("bench: write %04h aimed at edge %0d, accepted at %0d with response %0d",
+                     addr, target, h, resp));
+    end
+  endtask
+
+  task automatic status_at(longint target, output logic [31:0] value);
+    int     resp;
+    longint h;
+    longint p;
+    present_for(target);
+    reg_read_timed(A_CAP_STATUS, value, resp, h, p);
+    if (h != target || resp != RESP_OKAY) begin
+      fail($sformatf("bench: CAP_STATUS read aimed at edge %0d, accepted at %0d with response %0d",
+                     target, h, resp));
+    end
+  endtask
+
+  // Checks that each placed word did what the case says, in the model
+  function automatic void check_plan(string what);
+    foreach (plan_word[k]) begin
+      longint     n;
+      logic [1:0] clips;
+      longint     rounded [2];
+      n = plan_sample[k];
+      clips = clip_ring[n & MASK];
+      rounded[0] = rounded_i_ring[n & MASK];
+      rounded[1] = rounded_q_ring[n & MASK];
+      if (!clip_known[n & MASK] || clips !== plan_clips[k]) begin
+        fail($sformatf("bench: %s: word %08h at sample %0d clips as %b, the case expects %b",
+                       what, plan_word[k], n, clips, plan_clips[k]));
+      end
+      for (int part = 0; part < 2; part++) begin
+        bit good;
+        bit negative;
+        negative = part ? plan_word[k][15] : plan_word[k][31];
+        case (plan_kind[k])
+          WORD_SATURATED: good = !clips[part] || (negative ? rounded[part] < -32768 : rounded[part] > 32767);
+          WORD_EXACT:     good = !clips[part] || rounded[part] == -32768;
+          default:        good = rounded[part] == 32767 || rounded[part] == -32767;
+        endcase
+        if (!good) begin
+          fail($sformatf("bench: %s: word %08h rounds to %0d in %s", what, plan_word[k],
+                         rounded[part], part ? "Q" : "I"));
+        end
+      end
+    end
+  endfunction
+
+  // One capture run of quiet samples with the planned words placed. A CPU
+  // stop ends it at an odd position; a trigger ends it at an odd position or
+  // at an even one, whose pair is then filled with one more sample. The flags
+  // read in STOPPED must equal expected, and so must the clips of the written
+  // samples in the model.
+  task automatic clip_run(string what, int length, int stop_kind, logic [1:0] expected);
+    logic [31:0] value;
+    longint      start_edge;
+    longint      first;
+    longint      stop_edge;
+    longint      stop;
+    longint      last;
+    bit          held;
+    int          saved_mode;
+    logic [1:0]  found;
+
+    wait_capture_stopped(value);
+    saved_mode = stream_mode;
+    held = strobe_hold;
+    strobe_hold = 1'b1;
+    stream_mode = STREAM_QUIET;
+    if (stop_kind != STOP_CPU) begin
+      reg_write(A_CAP_POST, 32'(FLAG_POST));
+    end
+    repeat (40) @(posedge clk_core);
+    plan_sample.delete();
+    foreach (plan_word[k]) begin
+      plan_sample.push_back(0);
+    end
+
+    // start, and the words around the first written sample
+    @(posedge clk_cfg);
+    start_edge = cycle + 4;
+    first = start_edge + CAPTURE_EFFECT_EDGE;
+    place_words(1'b0, first);
+    write_at(start_edge, A_CAP_CTRL, stop_kind == STOP_CPU ? 32'h1 : 32'h5);
+
+    // stop, and the words around the last written sample
+    if (stop_kind == STOP_CPU) begin
+      stop_edge = first + length;
+      if (!cfg_edge(stop_edge)) begin
+        stop_edge++;
+      end
+      last = stop_edge + CAPTURE_JUDGE_EDGE;
+      place_words(1'b1, last);
+      write_at(stop_edge, A_CAP_CTRL, 32'h2);
+    end else begin
+      stop = first + length;
+      if (cfg_edge(stop) != (stop_kind == STOP_ODD)) begin
+        stop++;
+      end
+      last = capture_last_sample(stop, cfg_edge(stop));
+      place_words(1'b1, last);
+      request_strobe(stop - FLAG_POST);
+    end
+    flag_run_first = first;
+    flag_run_last = last;
+
+    wait_capture_stopped(value);
+    if (value[6:5] !== expected) begin
+      fail($sformatf("%s: CAP_STATUS clip_q clip_i %b after the run, expected %b", what, value[6:5], expected));
+    end
+    strobe_hold = held;
+    stream_mode = saved_mode;
+
+    wait_model(last + 4);
+    check_plan(what);
+    found = clips_between(first, last);
+    if (found !== expected) begin
+      fail($sformatf("bench: %s: the written samples clip as %b in the model, the case expects %b",
+                     what, found, expected));
+    end
+    plan_tail.delete();
+    plan_offset.delete();
+    plan_word.delete();
+    plan_clips.delete();
+    plan_kind.delete();
+    capture_verify(1'b0);
+  endtask
+
+  // A new run with two lone clips, each in one component. The first read is
+  // decided in the cycle of the edge that sets the flag of the hidden word, so
+  // it returns 00 from the start's clear. The second is decided in the cycle
+  // after the edge that sets the flag of the shown word and returns both.
+  task automatic flag_read_edges(logic [31:0] hidden_word, logic [1:0] hidden_clips,
+                                 logic [31:0] shown_word, logic [1:0] shown_clips);
+    logic [31:0] value;
+    longint      first;
+    longint      target;
+    longint      hidden;
+    longint      shown;
+
+    wait_capture_stopped(value);
+    stream_mode = STREAM_QUIET;
+    strobe_hold = 1'b1;
+    @(posedge clk_cfg);
+    target = cycle + 4;
+    first = target + CAPTURE_EFFECT_EDGE;
+    write_at(target, A_CAP_CTRL, 32'h1);
+
+    target = cycle + CAPTURE_FLAG_EDGE + 15;
+    if (!cfg_edge(target)) begin
+      target++;
+    end
+    hidden = target + CAPTURE_STATUS_EDGE + 1 - CAPTURE_FLAG_EDGE;
+    inject_sample(hidden, hidden_word);
+    status_at(target, value);
+    if (value[6:5] !== 2'b00) begin
+      fail($sformatf("clip flags %b in a new run, read in the cycle of the edge that sets %b, expected 00",
+                     value[6:5], hidden_clips));
+    end
+
+    target = cycle + CAPTURE_FLAG_EDGE + 15;
+    if (!cfg_edge(target)) begin
+      target++;
+    end
+    shown = target + CAPTURE_STATUS_EDGE - CAPTURE_FLAG_EDGE;
+    inject_sample(shown, shown_word);
+    status_at(target, value);
+    if (value[6:5] !== (hidden_clips | shown_clips)) begin
+      fail($sformatf("clip flags %b read in the cycle after the edge that sets %b, expected %b",
+                     value[6:5], shown_clips, hidden_clips | shown_clips));
+    end
+
+    reg_write(A_CAP_CTRL, 32'h2);
+    wait_capture_stopped(value);
+    strobe_hold = 1'b0;
+    stream_mode = STREAM_RANDOM;
+    wait_model(shown + 2);
+    if (hidden < first || clips_between(first, hidden - 1) !== 2'b00 ||
+        clip_ring[hidden & MASK] !== hidden_clips || clips_between(hidden + 1, shown - 1) !== 2'b00 ||
+        clip_ring[shown & MASK] !== shown_clips) begin
+      fail("bench: the read-edge case does not clip where it should");
+    end
+    capture_verify(1'b0);
+  endtask
+
+  // Lone -32768 words with the pass-through set, at each place of a run
+  task automatic flag_places();
+    logic [31:0] value;
+
+    plan(1'b0, 0, 32'h8000_1234, 2'b01, WORD_EXACT);
+    clip_run("clip at position 0, I only", 40, STOP_CPU, 2'b01);
+    plan(1'b0, 6, 32'h1234_8000, 2'b10, WORD_EXACT);
+    clip_run("clip at an even position, Q only", 40, STOP_CPU, 2'b10);
+    plan(1'b0, 9, 32'h8000_8000, 2'b11, WORD_EXACT);
+    clip_run("clip at an odd position, both", 40, STOP_CPU, 2'b11);
+    plan(1'b0, -1, 32'h8000_8000, 2'b11, WORD_EXACT);
+    clip_run("clip just before the first written sample", 40, STOP_CPU, 2'b00);
+    plan(1'b1, 0, 32'h8000_0100, 2'b01, WORD_EXACT);
+    clip_run("clip on the last written sample, CPU stop", 40, STOP_CPU, 2'b01);
+    plan(1'b1, 1, 32'h8000_8000, 2'b11, WORD_EXACT);
+    clip_run("clip just after the last written sample, CPU stop", 40, STOP_CPU, 2'b00);
+    plan(1'b1, -1, 32'h8000_0000, 2'b01, WORD_EXACT);
+    clip_run("clip on the stop sample at an even position", 40, STOP_EVEN, 2'b01);
+    plan(1'b1, 0, 32'h0000_8000, 2'b10, WORD_EXACT);
+    clip_run("clip on the pair fill after a stop at an even position", 40, STOP_EVEN, 2'b10);
+    plan(1'b1, 1, 32'h8000_8000, 2'b11, WORD_EXACT);
+    clip_run("clip just after the pair fill", 40, STOP_EVEN, 2'b00);
+    plan(1'b1, 0, 32'h8000_8000, 2'b11, WORD_EXACT);
+    clip_run("clip on the last written sample, trigger at an odd position", 40, STOP_ODD, 2'b11);
+    plan(1'b1, 1, 32'h8000_8000, 2'b11, WORD_EXACT);
+    clip_run("clip just after the last written sample, trigger at an odd position", 40, STOP_ODD, 2'b00);
+    plan(1'b0, -2, 32'h8000_8000, 2'b11, WORD_EXACT);
+    plan(1'b0, -1, 32'h8000_8000, 2'b11, WORD_EXACT);
+    plan(1'b1, 1, 32'h8000_8000, 2'b11, WORD_EXACT);
+    plan(1'b1, 2, 32'h8000_8000, 2'b11, WORD_EXACT);
+    clip_run("clips on both sides of a run", 40, STOP_CPU, 2'b00);
+    plan(1'b0, 3, 32'h7fff_8001, 2'b00, WORD_FULL);
+    plan(1'b0, 4, 32'h8001_7fff, 2'b00, WORD_FULL);
+    plan(1'b1, 0, 32'h7fff_7fff, 2'b00, WORD_FULL);
+    clip_run("full-scale codes that are not clipped", 40, STOP_CPU, 2'b00);
+
+    // An early clip is overwritten in a run that wraps, and the flag stays.
+    plan(1'b0, 10, 32'h8000_8000, 2'b11, WORD_EXACT);
+    clip_run("early clip in a run that wraps", 4096 + 300, STOP_CPU, 2'b11);
+    reg_read(A_CAP_STATUS, value);
+    if (!value[4] || clips_between(flag_run_last - 4095, flag_run_last) !== 2'b00) begin
+      fail($sformatf("bench: wrapping run %0d..%0d holds a clipped sample or did not wrap",
+                     flag_run_first, flag_run_last));
+    end
+    read_capture(1'b1, 10, value);
+
+    // A start clears both flags, and each flag is read on both sides of the
+    // edge that sets it.
+    flag_read_edges(32'h8000_2222, 2'b01, 32'h2222_8000, 2'b10);
+    flag_read_edges(32'h3333_8000, 2'b10, 32'h8000_3333, 2'b01);
+  endtask
+
+  // ==========================================================================
   // Reset, stream with no swap, in_valid gaps
   // ==========================================================================
   task automatic test_passthrough();
@@ -2690,6 +3151,7 @@
                   32'h8000_8001, 32'h7fff_8000, 32'h8000_7fff, 32'h7fff_7fff, 32'h8002_8002},
                  {32'h8001_8001, 32'h8001_1234, 32'h1234_8001, 32'h8001_8001, 32'h8001_8001,
                   32'h8001_8001, 32'h7fff_8001, 32'h8001_7fff, 32'h7fff_7fff, 32'h8002_8002});
+    flag_places();
     repeat (400) @(posedge clk_core);
     reg_read(A_COEF_STATUS, value);
     reg_read(A_CAP_STATUS, value);
@@ -2765,6 +3227,20 @@
     strict_release = 1'b1;
     power_up();
     first_access(A_ID, 1'b0, 0);
+
+    // clip flags kept by a cfg reset alone and cleared by a core reset
+    plan(1'b0, 4, 32'h8000_8000, 2'b11, WORD_EXACT);
+    clip_run("clip before the resets", 40, STOP_CPU, 2'b11);
+    cfg_reset_pulse(CFG_RESET_CYCLES);
+    first_access(A_CAP_STATUS, 1'b0, 0);
+    reg_read(A_CAP_STATUS, value);
+    if (value[6:5] !== 2'b11) begin
+      fail($sformatf("clip flags %b after a cfg reset alone, expected 11", value[6:5]));
+    end
+    core_reset_pulse(CORE_RESET_CYCLES);
+    first_access(A_CAP_STATUS, 1'b0, 0);
+    check_registers_after_core_reset();
+
     frame_gap_min = 50;
     frame_gap_max = 150;
     load_and_swap(3, random_set(0), 0);
@@ -3012,10 +3488,10 @@
   // Capture state seen by an access accepted at edge a, for a stop decided
   // on sample s with last sample m
   function automatic int drain_state(longint a, longint s, longint m);
-    if (a >= m + 28) begin
+    if (a >= m + CAPTURE_DRAIN_EDGES - 1) begin
       return CAP_STOPPED;
     end
-    if (a >= s && a <= m + 26) begin
+    if (a >= s && a <= m + CAPTURE_DRAIN_EDGES - 3) begin
       return CAP_DRAINING;
     end
     if (a < s) begin
@@ -3096,9 +3572,9 @@
         reg_write(A_CAP_CTRL, 32'h1);
         repeat (between(20, 60)) @(posedge clk_core);
         reg_write_timed(A_CAP_CTRL, 32'h2, resp, h, p);
-        stop = h + 2;
-        last = h + 2;
-        drain_probe(kind, last + 26 + 2 * side, stop, last);
+        stop = h + CAPTURE_JUDGE_EDGE;
+        last = stop;
+        drain_probe(kind, last + CAPTURE_DRAIN_EDGES - 3 + 2 * side, stop, last);
         if (kind == PROBE_START && side == 1) begin
           reg_write(A_CAP_CTRL, 32'h2);
         end
@@ -3119,12 +3595,12 @@
             end
             request_strobe(n);
             stop = n + post;
-            last = cfg_edge(stop) ? stop : stop + 1;
+            last = capture_last_sample(stop, cfg_edge(stop));
 
             // the clk_cfg edges on both sides of the stop, then of the end
             edge_after = cfg_edge(stop) ? stop : stop + 1;
             drain_probe(PROBE_STATUS, side ? edge_after : edge_after - 2, stop, last);
-            drain_probe(kind, last + 26 + 2 * side, stop, last);
+            drain_probe(kind, last + CAPTURE_DRAIN_EDGES - 3 + 2 * side, stop, last);
           end
         end
       end
@@ -3179,6 +3655,51 @@
     capture_verify(1'b0);
 
     drain_edges();
+    refused_window_reads();
+  endtask
+
+  // A window read refused while capture runs has no effect. The bus then
+  // stays idle until the trigger has ended the run and the drain is over,
+  // so the run must stop on time and the row must hold its own samples. The
+  // read names the first block of a row, which the run writes before the
+  // rest of that row, in each buffer and row.
+  task automatic refused_window_reads();
+    logic [31:0] value;
+    int          resp;
+    int          position;
+    longint      trigger;
+    longint      last;
+    logic [15:0] base;
+
+    for (int half = 0; half < 4; half++) begin
+      wait_capture_stopped(value);
+      strobe_hold = 1'b1;
+      reg_write(A_CAP_POST, 32'd0);
+      reg_write(A_CAP_CTRL, 32'h5);
+      base = (half / 2) ? A_CAP_OUT : A_CAP_IN;
+      position = (half % 2) * 2048 + between(0, 511);
+      reg_read_resp(base + 16'(position * 4), value, resp);
+      if (resp != RESP_SLVERR) begin
+        fail($sformatf("window read %04h while running got response %0d", base + 16'(position * 4), resp));
+      end
+
+      trigger = cycle + 2600;
+      request_strobe(trigger);
+      last = capture_last_sample(trigger, cfg_edge(trigger));
+      while (cycle < last + CAPTURE_DRAIN_EDGES + 4) begin
+        @(posedge clk_core);
+      end
+      reg_read(A_CAP_STATUS, value);
+      if (value[1:0] != CAP_STOPPED) begin
+        fail($sformatf("capture state %0d after the drain of a run with a refused read of %04h",
+                       value[1:0], base + 16'(position * 4)));
+      end
+      strobe_hold = 1'b0;
+      capture_verify(1'b0);
+      for (int k = 0; k < 64; k++) begin
+        read_capture(half / 2, (half % 2) * 2048 + k, value);
+      end
+    end
   endtask
 
   // ==========================================================================
@@ -3273,7 +3794,7 @@
     write_set(8, random_set(0));
     strobe_hold = 1'b1;
     request_swap(8, resp, p);
-    core_reset_pulse(64);
+    core_reset_pulse(CORE_RESET_CYCLES);
     first_access(A_COEF_STATUS, 1'b0, 0);
     check_registers_after_core_reset();
     request_strobe(cycle + 4);
@@ -3287,7 +3808,7 @@
     while (cycle < strobe + 9) begin
       @(posedge clk_core);
     end
-    core_reset_pulse(64);
+    core_reset_pulse(CORE_RESET_CYCLES);
     first_access(A_COEF_STATUS, 1'b0, 0);
     check_registers_after_core_reset();
     request_strobe(cycle + 4);
@@ -3297,7 +3818,7 @@
     // cfg reset with the swap armed, then while reloading
     write_set(11, random_set(0));
     request_swap(11, resp, p);
-    cfg_reset_pulse(16);
+    cfg_reset_pulse(CFG_RESET_CYCLES);
     first_access(A_COEF_STATUS, 1'b0, 0);
     request_strobe(cycle + 5);
     repeat (80) @(posedge clk_core);
@@ -3311,7 +3832,7 @@
     while (cycle < strobe + 5) begin
       @(posedge clk_core);
     end
-    cfg_reset_pulse(16);
+    cfg_reset_pulse(CFG_RESET_CYCLES);
     first_access(A_COEF_STATUS, 1'b0, 0);
     wait_swap_idle();
     strobe_hold = 1'b0;
@@ -3323,7 +3844,7 @@
     write_half_set(20, set);
     strobe_hold = 1'b1;
     request_strobe(cycle + 8);
-    cfg_reset_pulse(16);
+    cfg_reset_pulse(CFG_RESET_CYCLES);
     first_access(A_COEF_STATUS, 1'b0, 0);
     request_strobe(cycle + 8);
     repeat (80) @(posedge clk_core);
@@ -3342,7 +3863,7 @@
     reg_read(A_COEF_STATUS, value);
     write_half_set(21, random_set(0));
     request_strobe(cycle + 8);
-    core_reset_pulse(64);
+    core_reset_pulse(CORE_RESET_CYCLES);
     first_access(A_COEF_STATUS, 1'b0, 0);
     check_registers_after_core_reset();
     request_strobe(cycle + 8);
@@ -3361,6 +3882,115 @@
     repeat (10) @(posedge clk_cfg);
     wait_swap_idle();
     strobe_hold = 1'b0;
+
+    set_index_lines();
+    marker_sample(1'b0);
+    marker_sample(1'b1);
+  endtask
+
+  // Two sets whose indices differ in one bit are written to the idle bank,
+  // and the first is swapped in. Five swaps for the five bits leave the other
+  // bank idle, so two rounds take each bit in each bank.
+  task automatic set_index_lines();
+    int     resp;
+    longint p;
+    int     first;
+
+    for (int round = 0; round < 2; round++) begin
+      for (int bit_index = 0; bit_index < 5; bit_index++) begin
+        first = between(0, 31);
+        wait_swap_idle();
+        write_set(first, random_set(0));
+        write_set(first ^ (1 << bit_index), random_set(0));
+        request_swap(first, resp, p);
+        if (resp != RESP_OKAY) begin
+          fail("swap request refused");
+        end
+        request_strobe(cycle + 8);
+        repeat (10) @(posedge clk_cfg);
+        wait_swap_idle();
+        repeat (100) @(posedge clk_core);
+      end
+    end
+  endtask
+
+  // Output of one sample formed with set alone, after zero samples
+  function automatic logic [31:0] lone_output(coef_set_t set, logic [31:0] word);
+    int     xi;
+    int     xq;
+    int     u;
+    int     cosine;
+    int     sine;
+    int     zi;
+    int     zq;
+    longint hi;
+    longint hq;
+    xi = sample_i(word);
+    xq = sample_q(word);
+    u = magnitude(xi, xq);
+    sincos(phase(u, set), cosine, sine);
+    rotate(xi, xq, gain(u, set), cosine, sine, zi, zq);
+    hi = field(set, field_hi(0));
+    hq = field(set, field_hq(0));
+    return sample_pack(round_output(hi * zi - hq * zq), round_output(hi * zq + hq * zi));
+  endfunction
+
+  // Sample n0 + SWITCH_DELAY, for a strobe on sample n0, is the first formed
+  // with the new set, and is placed after zero samples at a large input. p0
+  // is chosen so that its phase lies next to a step of the sine table, where
+  // the low bit of p2 changes the output.
+  task automatic marker_sample(bit p2_low);
+    coef_set_t   set;
+    coef_set_t   other;
+    logic [31:0] word;
+    int          resp;
+    longint      p;
+    longint      strobe;
+    int          set_index;
+    bit          found;
+
+    found = 1'b0;
+    for (int attempt = 0; attempt < 50 && !found; attempt++) begin
+      set = random_set(0);
+      set[F_P2][0] = p2_low;
+      word = {16'(between(20000, 32767)), 16'(between(20000, 32767))};
+      word[31] = 1'(between(0, 1));
+      word[15] = 1'(between(0, 1));
+      for (int step = 0; step < 300 && !found; step++) begin
+        set[F_P0] = 18'(field(set, F_P0) + 1);
+        other = set;
+        other[F_P2][0] = ~p2_low;
+        found = lone_output(set, word) != lone_output(other, word);
+      end
+    end
+    if (!found) begin
+      fail("bench: no phase found at which the low bit of p2 shows");
+      return;
+    end
+
+    set_index = between(0, 31);
+    wait_swap_idle();
+    write_set(set_index, set);
+    strobe_hold = 1'b1;
+    request_swap(set_index, resp, p);
+    if (resp != RESP_OKAY) begin
+      fail("swap request refused");
+    end
+    strobe = cycle + 40;
+    request_strobe(strobe);
+    for (int k = 1; k < TAPS_MAX; k++) begin
+      inject_sample(strobe + SWITCH_DELAY - k, 32'h0);
+    end
+    inject_sample(strobe + SWITCH_DELAY, word);
+    repeat (10) @(posedge clk_cfg);
+    wait_swap_idle();
+    strobe_hold = 1'b0;
+
+    wait_model(strobe + SWITCH_DELAY);
+    if (obs_data[(strobe + SWITCH_DELAY + LATENCY - 1) & MASK] !== lone_output(set, word)) begin
+      fail($sformatf("first sample of a new set with p2 bit 0 at %0d: dac_data %08h, expected %08h",
+                     p2_low, obs_data[(strobe + SWITCH_DELAY + LATENCY - 1) & MASK], lone_output(set, word)));
+    end
   endtask
 
   // ==========================================================================
@@ -3423,6 +4053,18 @@
                   32'h7fff_8000, 32'h8000_8000},
                  {32'h8001_0000, 32'h0000_8001, 32'h7fff_0000, 32'h0000_7fff, 32'h8001_7fff,
                   32'h7fff_8001, 32'h8001_8001});
+
+    // saturation sets the clip flags
+    plan(1'b0, 7, 32'h7fff_0000, 2'b01, WORD_SATURATED);
+    clip_run("positive saturation, I only", 40, STOP_CPU, 2'b01);
+    plan(1'b0, 8, 32'h0000_7fff, 2'b10, WORD_SATURATED);
+    clip_run("positive saturation, Q only", 40, STOP_CPU, 2'b10);
+    plan(1'b0, 5, 32'h8000_0000, 2'b01, WORD_SATURATED);
+    clip_run("negative saturation, I only", 40, STOP_CPU, 2'b01);
+    plan(1'b1, 0, 32'h0000_8000, 2'b10, WORD_SATURATED);
+    clip_run("negative saturation, Q only, on the pair fill", 40, STOP_EVEN, 2'b10);
+    plan(1'b0, 0, 32'h7fff_8000, 2'b11, WORD_SATURATED);
+    clip_run("saturation on both at position 0", 40, STOP_CPU, 2'b11);
     repeat (600) @(posedge clk_core);
 
     // inner phase sum above half a turn
@@ -3467,6 +4109,21 @@
       small_percent = 30;
       repeat (800) @(posedge clk_core);
     end
+
+    // Every tap field over its whole range, with small samples, so that most
+    // outputs stay below the clip and each digit of a tap shows in them
+    small_percent = 100;
+    for (int k = 0; k < 16; k++) begin
+      set = random_set(0);
+      for (int tap = 0; tap < TAPS_MAX; tap++) begin
+        set[field_hi(tap)] = 18'(rnd());
+        set[field_hq(tap)] = 18'(rnd());
+      end
+      load_and_swap(8 + k, set, 8);
+      wait_swap_idle();
+      repeat (300) @(posedge clk_core);
+    end
+    small_percent = 20;
   endtask
 
   // ==========================================================================
