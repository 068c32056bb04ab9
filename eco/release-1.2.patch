# ----------------------------------------------------------------------------
# release-1.2.patch : symmetric output clip and ID version 2
# ----------------------------------------------------------------------------
diff -ruN a/model/dpd_model.sv b/model/dpd_model.sv
--- a/model/dpd_model.sv	2026-12-24 06:28:06.656467346 +0000
+++ b/model/dpd_model.sv	2026-12-24 06:28:06.924956234 +0000
@@ -253,8 +253,15 @@
     zq = int'(saturate((vi * sine + vq * cosine + 32768) >>> 16, 18));
   endfunction
 
+  // The negative clip is -32767, so that every output code has a positive
+  // counterpart.
   function automatic int round_output(longint y);
-    return int'(saturate((y + 16384) >>> 15, 16));
+    longint value;
+    value = saturate((y + 16384) >>> 15, 16);
+    if (value == -32768) begin
+      value = -32767;
+    end
+    return int'(value);
   endfunction
 
   // --------------------------------------------------------------------------
diff -ruN a/rtl/dpd_ctrl.sv b/rtl/dpd_ctrl.sv
--- a/rtl/dpd_ctrl.sv	2026-12-24 06:28:06.655579671 +0000
+++ b/rtl/dpd_ctrl.sv	2026-12-24 06:28:06.667470241 +0000
@@ -50,7 +50,7 @@
   // ==========================================================================
 
   localparam logic [23:0] ID_CODE    = 24'h445044;
-  localparam logic [3:0]  ID_VERSION = 4'd1;
+  localparam logic [3:0]  ID_VERSION = 4'd2;
 
   localparam logic [2:0] REG_ID          = 3'd0;
   localparam logic [2:0] REG_COEF_STATUS = 3'd1;
diff -ruN a/rtl/dpd_round.sv b/rtl/dpd_round.sv
--- a/rtl/dpd_round.sv	2026-12-24 06:28:06.656087894 +0000
+++ b/rtl/dpd_round.sv	2026-12-24 06:28:06.667798817 +0000
@@ -1,5 +1,5 @@
 // ----------------------------------------------------------------------------
-// dpd_round.sv : output saturation to 16 bits
+// dpd_round.sv : symmetric output saturation to 16 bits
 // ----------------------------------------------------------------------------
 
 module dpd_round (
@@ -8,12 +8,15 @@
   input  logic [23:0] y_q,
   input  logic        frame,
   input  logic        marker,
-  output logic [15:0] r_i,
-  output logic [15:0] r_q,
+  output logic [15:0] out_i,
+  output logic [15:0] out_q,
   output logic        frame_o,
   output logic        marker_o
 );
 
+  logic [15:0] r_i;
+  logic [15:0] r_q;
+
   // The filter has already added the rounding constant and dropped 15 bits
   always_ff @(posedge clk) begin
     r_i <= saturate(y_i);
@@ -30,4 +33,10 @@
     end
   endfunction
 
+  // -32768 leaves as -32767. The clip follows the registers and feeds only the
+  // lanes and the output capture, because the change is made in metal on the
+  // routed layout, where the scan chain keeps the register outputs.
+  assign out_i = {r_i[15:1], r_i[0] | (r_i[15] & ~|r_i[14:1])};
+  assign out_q = {r_q[15:1], r_q[0] | (r_q[15] & ~|r_q[14:1])};
+
 endmodule
diff -ruN a/rtl/dpd_top.sv b/rtl/dpd_top.sv
--- a/rtl/dpd_top.sv	2026-12-24 06:28:06.656315180 +0000
+++ b/rtl/dpd_top.sv	2026-12-24 06:28:06.668042965 +0000
@@ -337,8 +337,8 @@
     .y_q      (fir_q),
     .frame    (fir_frame),
     .marker   (fir_marker),
-    .r_i      (round_i),
-    .r_q      (round_q),
+    .out_i    (round_i),
+    .out_q    (round_q),
     .frame_o  (round_frame),
     .marker_o (round_marker)
   );
diff -ruN a/tb/dpd_tb.sv b/tb/dpd_tb.sv
--- a/tb/dpd_tb.sv	2026-12-24 06:28:06.656592200 +0000
+++ b/tb/dpd_tb.sv	2026-12-24 06:28:06.926353815 +0000
@@ -13,7 +13,7 @@
   localparam longint      MASK        = RING - 1;
   localparam longint      LAG         = 128;
   localparam longint      NEVER       = 64'sd1 <<< 60;
-  localparam logic [27:0] ID_CODE     = 28'h445_0441;
+  localparam logic [27:0] ID_CODE     = 28'h445_0442;
   localparam int          AXI_TIMEOUT = 400;
 
   localparam int RESP_OKAY   = 0;
@@ -625,6 +625,19 @@
     endcase
   endfunction
 
+  // With the pass-through set an input component of -32768 leaves as -32767.
+  function automatic logic [31:0] pass_through_output(logic [31:0] data);
+    logic [31:0] value;
+    value = data;
+    if (value[31:16] == 16'h8000) begin
+      value[31:16] = 16'h8001;
+    end
+    if (value[15:0] == 16'h8000) begin
+      value[15:0] = 16'h8001;
+    end
+    return value;
+  endfunction
+
   function automatic void model_advance(longint c);
     int          xi;
     int          xq;
@@ -669,9 +682,9 @@
       if (seen_frame !== {4{frame}}) begin
         fail($sformatf("sample %0d: dac_frame %b, model %b", c, seen_frame, frame));
       end
-      if (direct_check && seen_data !== x_ring[c & MASK]) begin
-        fail($sformatf("sample %0d: pass-through output %08h differs from input %08h",
-                       c, seen_data, x_ring[c & MASK]));
+      if (direct_check && seen_data !== pass_through_output(x_ring[c & MASK])) begin
+        fail($sformatf("sample %0d: pass-through output %08h, expected %08h from input %08h",
+                       c, seen_data, pass_through_output(x_ring[c & MASK]), x_ring[c & MASK]));
       end
       if (valid) begin
         checked_samples++;
@@ -1140,6 +1153,7 @@
   longint      trigger_from = NEVER;
   int          cap_post = 0;
   bit          cap_post_known = 1'b1;
+  longint      capture_first = 0;
   logic [31:0] in_buffer  [4096];
   logic [31:0] out_buffer [4096];
   bit          in_known   [4096];
@@ -2232,6 +2246,7 @@
     if (((found_last - found_first) & 1) == 0) begin
       fail($sformatf("capture ended at an even position (%0d)", found_last - found_first));
     end
+    capture_first = found_first;
 
     for (longint s = found_last; s >= found_first && s > found_last - 4096; s--) begin
       int position;
@@ -2608,6 +2623,43 @@
   endtask
 
   // ==========================================================================
+  // Directed samples at the clip codes
+  // ==========================================================================
+  // Each input word is held for 100 samples while the capture records. The
+  // last word on dac_data and the output capture word of a sample in the
+  // middle must both equal the expected word.
+  task automatic clip_samples(string what, logic [31:0] words [$], logic [31:0] expected [$]);
+    logic [31:0] data;
+    longint      samples [$];
+
+    wait_capture_stopped(data);
+    reg_write(A_CAP_CTRL, 32'h1);
+    repeat (20) @(posedge clk_core);
+    stream_mode = STREAM_CONST;
+    foreach (words[k]) begin
+      const_data = words[k];
+      repeat (100) @(posedge clk_core);
+      samples.push_back(cycle - 50);
+      data = obs_data[(cycle - 2) & MASK];
+      if (data !== expected[k]) begin
+        fail($sformatf("%s: input %08h gives dac_data %08h, expected %08h",
+                       what, words[k], data, expected[k]));
+      end
+    end
+    stream_mode = STREAM_RANDOM;
+    reg_write(A_CAP_CTRL, 32'h2);
+    capture_verify(1'b0);
+
+    foreach (samples[k]) begin
+      read_capture(1'b1, int'((samples[k] - capture_first) & 4095), data);
+      if (data !== expected[k]) begin
+        fail($sformatf("%s: input %08h gives output capture %08h, expected %08h",
+                       what, words[k], data, expected[k]));
+      end
+    end
+  endtask
+
+  // ==========================================================================
   // Reset, stream with no swap, in_valid gaps
   // ==========================================================================
   task automatic test_passthrough();
@@ -2632,12 +2684,12 @@
     valid_percent = 100;
     invalid_frame_percent = 0;
 
-    stream_mode = STREAM_CONST;
-    const_data = {16'h8000, 16'h8000};
-    repeat (100) @(posedge clk_core);
-    const_data = {16'h7fff, 16'h8000};
-    repeat (100) @(posedge clk_core);
-    stream_mode = STREAM_RANDOM;
+    // -32768 without saturation, -32767 and the positive clip
+    clip_samples("pass-through",
+                 {32'h8000_8000, 32'h8000_1234, 32'h1234_8000, 32'h8001_8001, 32'h8001_8000,
+                  32'h8000_8001, 32'h7fff_8000, 32'h8000_7fff, 32'h7fff_7fff, 32'h8002_8002},
+                 {32'h8001_8001, 32'h8001_1234, 32'h1234_8001, 32'h8001_8001, 32'h8001_8001,
+                  32'h8001_8001, 32'h7fff_8001, 32'h8001_7fff, 32'h7fff_7fff, 32'h8002_8002});
     repeat (400) @(posedge clk_core);
     reg_read(A_COEF_STATUS, value);
     reg_read(A_CAP_STATUS, value);
@@ -3339,7 +3391,7 @@
     stream_mode = STREAM_CONST;
     const_data = {16'h8000, 16'h8000};
     repeat (200) @(posedge clk_core);
-    check_constant_output("pass-through of -1, -1", -32768.0, -32768.0, 0.5);
+    check_constant_output("pass-through of -1, -1", -32767.0, -32767.0, 0.5);
     stream_mode = STREAM_RANDOM;
     small_percent = 0;
     repeat (300) @(posedge clk_core);
@@ -3362,8 +3414,15 @@
     check_constant_output("gain 0.883", 21982.0 * 0.883, 21982.0 * 0.883, 25.0);
     const_data = {16'h8000, 16'h8000};
     repeat (200) @(posedge clk_core);
-    check_constant_output("gain at full scale", -32768.0, -32768.0, 0.5);
-    stream_mode = STREAM_RANDOM;
+    check_constant_output("gain at full scale", -32767.0, -32767.0, 0.5);
+
+    // Gain is 1.5 at one full-scale component and near 4 at two, so each
+    // component saturates alone and with the other.
+    clip_samples("gain above 1",
+                 {32'h8000_0000, 32'h0000_8000, 32'h7fff_0000, 32'h0000_7fff, 32'h8000_7fff,
+                  32'h7fff_8000, 32'h8000_8000},
+                 {32'h8001_0000, 32'h0000_8001, 32'h7fff_0000, 32'h0000_7fff, 32'h8001_7fff,
+                  32'h7fff_8001, 32'h8001_8001});
     repeat (600) @(posedge clk_core);
 
     // inner phase sum above half a turn
