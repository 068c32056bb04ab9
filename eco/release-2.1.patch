diff -ruN a/rtl/dpd_capture.sv b/rtl/dpd_capture.sv
--- a/rtl/dpd_capture.sv	2026-12-24 20:54:04.352743663 +0000
+++ b/rtl/dpd_capture.sv	2026-12-24 20:54:04.674907867 +0000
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
--- a/rtl/dpd_ctrl.sv	2026-12-24 20:54:04.353731526 +0000
+++ b/rtl/dpd_ctrl.sv	2026-12-24 20:54:04.676372804 +0000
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
--- a/rtl/dpd_round.sv	2026-12-24 20:54:04.355522655 +0000
+++ b/rtl/dpd_round.sv	2026-12-24 20:54:04.671703307 +0000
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
--- a/rtl/dpd_top.sv	2026-12-24 20:54:04.356353273 +0000
+++ b/rtl/dpd_top.sv	2026-12-24 20:54:04.681258297 +0000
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
