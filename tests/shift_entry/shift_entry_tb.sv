// ----------------------------------------------------------------------------
// shift_entry_tb.sv : shift mode after a capture read, with assertions
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module shift_entry_tb;

  localparam realtime     CORE_HALF      = dpd_model::CORE_PERIOD_NS * 1000.0 / 2.0;
  localparam realtime     SHIFT_HALF     = 5000.0;
  localparam int          RUN_CYCLES     = 20;
  localparam int          STATUS_READS   = 64;
  localparam logic [15:0] ADDRESS_CTRL   = 16'h0010;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0018;
  localparam logic [15:0] ADDRESS_OUT    = 16'h800C;
  localparam logic [1:0]  OKAY           = 2'b00;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic        clk_core = 1'b0;
  logic        clk_cfg  = 1'b0;
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic [31:0] in_data;
  logic        in_valid;
  logic        in_frame;
  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] dac_data;
  logic [3:0]  dac_frame;
  logic [3:0]  fwd_clk;
  logic        scan_en = 1'b0;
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
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  compare_axi_master u_master (
    .clk_cfg       (clk_cfg),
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
    .s_axi_rready  (s_axi_rready)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // In func mode clk_cfg rises with every other clk_core rising edge. In
  // shift mode both pins carry the 100 MHz tester clock. The mode and
  // scan_en change together while both clocks are low.
  bit shift_mode;
  bit shift_request;
  int shift_edges;

  initial begin
    forever begin
      #(shift_mode ? SHIFT_HALF : CORE_HALF);
      clk_core = 1'b1;
      clk_cfg  = shift_mode ? 1'b1 : ~clk_cfg;
      if (shift_mode) begin
        shift_edges++;
      end
      #(shift_mode ? SHIFT_HALF : CORE_HALF);
      clk_core = 1'b0;
      if (shift_mode) begin
        clk_cfg = 1'b0;
      end
      if (clk_cfg == 1'b0) begin
        shift_mode = shift_request;
        scan_en    = shift_request;
      end
    end
  end

  // ==========================================================================
  // Samples
  // ==========================================================================
  initial begin
    in_valid = 1'b1;
    in_frame = 1'b0;
    forever begin
      in_data = $urandom;
      @(negedge clk_core);
    end
  end

  // ==========================================================================
  // Steps
  // ==========================================================================
  int errors;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] rdata);
    logic [1:0] response;
    int         cycles;
    bit         hung;
    u_master.transfer(write, address, data, 4'hf, 0, 0, 0, response, rdata, cycles, hung);
    if (hung || response !== OKAY) begin
      $display("shift_entry: %s of %h ends with response %b%s", write ? "write" : "read", address,
               response, hung ? " after the time-out" : "");
      errors++;
    end
  endtask

  // Both resets held for their minimum lengths, then released
  task automatic reset_both();
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    fork
      begin
        repeat (dpd_model::CORE_RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        core_rst_n = 1'b1;
      end
      begin
        repeat (dpd_model::CFG_RESET_CYCLES) @(posedge clk_cfg);
        @(negedge clk_cfg);
        cfg_rst_n = 1'b1;
      end
    join
    @(negedge clk_cfg);
  endtask

  // A capture run of about RUN_CYCLES clk_core cycles, stopped and drained
  task automatic capture_run();
    logic [31:0] status;
    logic [31:0] unused;
    int          reads;
    access(1'b1, ADDRESS_CTRL, 32'h1, unused);
    repeat (RUN_CYCLES) @(negedge clk_core);
    access(1'b1, ADDRESS_CTRL, 32'h2, unused);
    do begin
      access(1'b0, ADDRESS_STATUS, '0, status);
      reads++;
    end while (status[1:0] !== 2'd0 && reads < STATUS_READS);
    if (status[1:0] !== 2'd0) begin
      $display("shift_entry: capture state %0d after %0d status reads", status[1:0], reads);
      errors++;
    end
  endtask

  int          shift_cycles = 100;
  int          shift_delay  = 4;
  bit          skip_capture;
  bit          early_load;
  logic [31:0] first_word;
  logic [31:0] last_word;

  initial begin
    void'($value$plusargs("shift_cycles=%d", shift_cycles));
    void'($value$plusargs("shift_delay=%d", shift_delay));
    skip_capture = $test$plusargs("skip_capture");
    early_load   = $test$plusargs("early_load");

    // Power-up
    reset_both();

    if (!skip_capture) begin
      capture_run();
      access(1'b0, ADDRESS_OUT, '0, first_word);
      $display("shift_entry: CAP_OUT at %h read %h before shift", ADDRESS_OUT, first_word);
    end

    // Shift with both resets high
    repeat (shift_delay) @(negedge clk_core);
    shift_request = 1'b1;
    wait (shift_edges == shift_cycles);
    shift_request = 1'b0;
    @(negedge clk_core iff !shift_mode);
    $display("shift_entry: %0d shift cycles at 100 MHz", shift_edges);

    // Back to func mode through both resets
    reset_both();

    // The read register loaded one edge early, to see that the check is
    // armed again
    if (early_load) begin
      force dut.u_capture.select_load = dut.u_capture.group_valid_q;
      $display("shift_entry: select_load forced one edge early");
    end

    access(1'b0, ADDRESS_OUT, '0, last_word);
    $display("shift_entry: CAP_OUT at %h read %h after the return", ADDRESS_OUT, last_word);
    if (!skip_capture && last_word !== first_word) begin
      $display("shift_entry: CAP_OUT read %h after the return, %h before shift", last_word,
               first_word);
      errors++;
    end
    repeat (8) @(negedge clk_cfg);

    if (errors != 0) begin
      $error("shift_entry: FAIL (%0d errors)", errors);
    end else begin
      $display("shift_entry: PASS (%s, %0d shift cycles)",
               skip_capture ? "no capture run" : "capture read before shift", shift_edges);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(100_000_000);
    $error("shift_entry: FAIL (watchdog at %0t ps)", $time);
    $finish;
  end

endmodule
