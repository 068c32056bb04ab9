// ----------------------------------------------------------------------------
// dpd_top.sv : Sankuru-DPD block top
// ----------------------------------------------------------------------------
module dpd_top #(
  parameter int FIR_TAPS = 6
) (
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,

  input  logic [31:0] in_data,
  input  logic        in_valid,
  input  logic        in_frame,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic [31:0] dac_data,
  output logic [3:0]  dac_frame,
  output logic [3:0]  fwd_clk,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Register stages from the input stage output to the rounding output
  localparam int CAPTURE_DELAY = 25;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_early;
  logic core_rst;
  logic cfg_rst;

  // The core logic enters reset three clk_core edges after the bridge has
  // stopped accepting transfers, which is more than one clk_cfg cycle, so no
  // transfer is accepted while the logic behind it is in reset.
  dpd_reset_sync #(
    .LATE_STAGES (3)
  ) u_core_reset (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .rst_early (core_rst_early),
    .rst       (core_rst)
  );

  dpd_reset_sync u_cfg_reset (
    .clk       (clk_cfg),
    .rst_n     (cfg_rst_n),
    .rst_early (),
    .rst       (cfg_rst)
  );

  // ==========================================================================
  // Configuration bridge
  // ==========================================================================

  logic        req;
  logic        req_write;
  logic [15:2] req_address;
  logic [31:0] req_wdata;
  logic        req_strobe_ok;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;

  dpd_axi u_axi (
    .clk           (clk_cfg),
    .rst           (cfg_rst),
    .core_rst      (core_rst_early | core_rst),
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
    .req           (req),
    .req_write     (req_write),
    .req_address   (req_address),
    .req_wdata     (req_wdata),
    .req_strobe_ok (req_strobe_ok),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .ack_error     (ack_error)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  logic        coef_write;
  logic        coef_swap;
  logic        coef_cancel;
  logic [10:2] coef_offset;
  logic [31:0] coef_data;
  logic        coef_done;
  logic        coef_error;
  logic        coef_active_bank;
  logic        coef_pending;
  logic        coef_reloading;
  logic [4:0]  coef_active_set;

  logic        capture_control;
  logic        capture_post_write;
  logic        capture_read;
  logic        capture_buffer;
  logic [11:0] capture_position;
  logic [31:0] capture_data;
  logic        capture_done;
  logic        capture_error;
  logic [31:0] capture_rdata;
  logic [1:0]  capture_state;
  logic        capture_armed;
  logic        capture_triggered;
  logic        capture_wrapped;
  logic        capture_clip_i;
  logic        capture_clip_q;
  logic [11:0] capture_write_position;
  logic [11:0] capture_post;

  dpd_ctrl #(
    .FIR_TAPS (FIR_TAPS)
  ) u_ctrl (
    .clk                    (clk_core),
    .rst                    (core_rst),
    .req                    (req),
    .req_write              (req_write),
    .req_address            (req_address),
    .req_wdata              (req_wdata),
    .req_strobe_ok          (req_strobe_ok),
    .ack                    (ack),
    .ack_rdata              (ack_rdata),
    .ack_error              (ack_error),
    .coef_write             (coef_write),
    .coef_swap              (coef_swap),
    .coef_cancel            (coef_cancel),
    .coef_offset            (coef_offset),
    .coef_data              (coef_data),
    .coef_done              (coef_done),
    .coef_error             (coef_error),
    .coef_active_bank       (coef_active_bank),
    .coef_pending           (coef_pending),
    .coef_reloading         (coef_reloading),
    .coef_active_set        (coef_active_set),
    .capture_control        (capture_control),
    .capture_post_write     (capture_post_write),
    .capture_read           (capture_read),
    .capture_buffer         (capture_buffer),
    .capture_position       (capture_position),
    .capture_data           (capture_data),
    .capture_done           (capture_done),
    .capture_error          (capture_error),
    .capture_rdata          (capture_rdata),
    .capture_state          (capture_state),
    .capture_armed          (capture_armed),
    .capture_triggered      (capture_triggered),
    .capture_wrapped        (capture_wrapped),
    .capture_clip_i         (capture_clip_i),
    .capture_clip_q         (capture_clip_q),
    .capture_write_position (capture_write_position),
    .capture_post           (capture_post)
  );

  // ==========================================================================
  // Datapath
  // ==========================================================================

  // input stage
  logic [15:0] input_i;
  logic [15:0] input_q;
  logic        input_frame;
  logic        input_marker;

  dpd_input u_input (
    .clk      (clk_core),
    .rst      (core_rst),
    .in_data  (in_data),
    .in_valid (in_valid),
    .in_frame (in_frame),
    .x_i      (input_i),
    .x_q      (input_q),
    .frame    (input_frame)
  );

  // magnitude squared
  logic [17:0] magsq_u;
  logic [15:0] magsq_i;
  logic [15:0] magsq_q;
  logic        magsq_frame;
  logic        magsq_marker;

  dpd_magsq u_magsq (
    .clk      (clk_core),
    .x_i      (input_i),
    .x_q      (input_q),
    .frame    (input_frame),
    .marker   (input_marker),
    .u        (magsq_u),
    .x_i_o    (magsq_i),
    .x_q_o    (magsq_q),
    .frame_o  (magsq_frame),
    .marker_o (magsq_marker)
  );

  // gain and phase
  logic [17:0]      stage_a0;
  logic [17:0]      stage_a1;
  logic [17:0]      stage_a2;
  logic [17:0]      stage_a3;
  logic [17:0]      stage_p0;
  logic [17:0]      stage_p1;
  logic [17:0]      stage_p2;
  logic [5:0][17:0] stage_h_i;
  logic [5:0][17:0] stage_h_q;
  logic [5:0][18:0] stage_h_sum;
  logic [17:0]      horner_gain;
  logic [17:0]      horner_phase;
  logic [15:0]      horner_i;
  logic [15:0]      horner_q;
  logic             horner_frame;
  logic             horner_marker;

  dpd_horner u_horner (
    .clk      (clk_core),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .u        (magsq_u),
    .x_i      (magsq_i),
    .x_q      (magsq_q),
    .frame    (magsq_frame),
    .marker   (magsq_marker),
    .a0       (stage_a0),
    .a1       (stage_a1),
    .a2       (stage_a2),
    .a3       (stage_a3),
    .p0       (stage_p0),
    .p1       (stage_p1),
    .p2       (stage_p2),
    .gain     (horner_gain),
    .phase    (horner_phase),
    .x_i_o    (horner_i),
    .x_q_o    (horner_q),
    .frame_o  (horner_frame),
    .marker_o (horner_marker)
  );

  // sine and cosine
  logic [17:0] table_cos;
  logic [17:0] table_sin;

  dpd_sincos u_sincos (
    .clk   (clk_core),
    .phase (horner_phase),
    .cos   (table_cos),
    .sin   (table_sin)
  );

  // rotator
  logic [17:0] rotator_i;
  logic [17:0] rotator_q;
  logic        rotator_frame;
  logic        rotator_marker;

  dpd_rotator u_rotator (
    .clk      (clk_core),
    .gain     (horner_gain),
    .cos      (table_cos),
    .sin      (table_sin),
    .x_i      (horner_i),
    .x_q      (horner_q),
    .frame    (horner_frame),
    .marker   (horner_marker),
    .z_i      (rotator_i),
    .z_q      (rotator_q),
    .frame_o  (rotator_frame),
    .marker_o (rotator_marker)
  );

  // memory filter
  logic [23:0] fir_i;
  logic [23:0] fir_q;
  logic        fir_frame;
  logic        fir_marker;

  dpd_fir #(
    .FIR_TAPS (FIR_TAPS)
  ) u_fir (
    .clk      (clk_core),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .z_i      (rotator_i),
    .z_q      (rotator_q),
    .frame    (rotator_frame),
    .marker   (rotator_marker),
    .h_i      (stage_h_i),
    .h_q      (stage_h_q),
    .h_sum    (stage_h_sum),
    .y_i      (fir_i),
    .y_q      (fir_q),
    .frame_o  (fir_frame),
    .marker_o (fir_marker)
  );

  // output rounding
  logic [15:0] round_i;
  logic [15:0] round_q;
  logic        round_frame;
  logic        round_marker;
  logic        round_clip_i;
  logic        round_clip_q;

  dpd_round u_round (
    .clk      (clk_core),
    .y_i      (fir_i),
    .y_q      (fir_q),
    .frame    (fir_frame),
    .marker   (fir_marker),
    .out_i    (round_i),
    .out_q    (round_q),
    .frame_o  (round_frame),
    .marker_o (round_marker),
    .clip_i   (round_clip_i),
    .clip_q   (round_clip_q)
  );

  // DAC lanes, lane 0 carries Q[7:0]
  logic [31:0] output_word;

  assign output_word = {round_i, round_q};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    dpd_dac_lane u_lane (
      .clk       (clk_core),
      .data      (output_word[8 * lane +: 8]),
      .frame     (round_frame),
      .dac_data  (dac_data[8 * lane +: 8]),
      .dac_frame (dac_frame[lane]),
      .fwd_clk   (fwd_clk[lane])
    );
  end

  // ==========================================================================
  // Coefficient banks
  // ==========================================================================

  dpd_coef u_coef (
    .clk         (clk_core),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .frame       (input_frame),
    .marker_out  (input_marker),
    .marker_done (fir_marker),
    .write       (coef_write),
    .swap        (coef_swap),
    .cancel      (coef_cancel),
    .offset      (coef_offset),
    .data        (coef_data),
    .done        (coef_done),
    .error       (coef_error),
    .active_bank (coef_active_bank),
    .pending     (coef_pending),
    .reloading   (coef_reloading),
    .active_set  (coef_active_set),
    .a0          (stage_a0),
    .a1          (stage_a1),
    .a2          (stage_a2),
    .a3          (stage_a3),
    .p0          (stage_p0),
    .p1          (stage_p1),
    .p2          (stage_p2),
    .h_i         (stage_h_i),
    .h_q         (stage_h_q),
    .h_sum       (stage_h_sum)
  );

  // ==========================================================================
  // Capture buffers
  // ==========================================================================

  dpd_capture #(
    .OUTPUT_DELAY (CAPTURE_DELAY)
  ) u_capture (
    .clk           (clk_core),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .in_i          (input_i),
    .in_q          (input_q),
    .in_frame      (input_frame),
    .out_i         (round_i),
    .out_q         (round_q),
    .out_clip_i    (round_clip_i),
    .out_clip_q    (round_clip_q),
    .control       (capture_control),
    .post_write    (capture_post_write),
    .read          (capture_read),
    .read_buffer   (capture_buffer),
    .read_position (capture_position),
    .data          (capture_data),
    .done          (capture_done),
    .error         (capture_error),
    .rdata         (capture_rdata),
    .state         (capture_state),
    .armed         (capture_armed),
    .triggered     (capture_triggered),
    .wrapped       (capture_wrapped),
    .clip_i        (capture_clip_i),
    .clip_q        (capture_clip_q),
    .position      (capture_write_position),
    .post          (capture_post)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after placement, which also drives the outputs.
  assign scan_out = '0;

endmodule
