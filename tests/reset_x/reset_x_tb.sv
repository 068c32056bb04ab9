// ----------------------------------------------------------------------------
// reset_x_tb.sv : no output unknown after the minimum resets
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module reset_x_tb;

  localparam int          CORE_HALF_PS   = 339;
  localparam int          STREAM_CYCLES  = 200;
  localparam int          AXI_TIMEOUT    = 200;
  localparam logic [15:0] ADDRESS_ID     = 16'h0000;
  localparam logic [15:0] ADDRESS_POST   = 16'h0014;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0018;
  localparam logic [23:0] ID_CODE        = 24'h445044;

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
  logic        scan_en;
  logic [15:0] scan_in;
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
  // Clocks
  // ==========================================================================
  // clk_cfg rises with every other clk_core rising edge.
  initial begin
    forever begin
      #(CORE_HALF_PS);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #(CORE_HALF_PS);
    forever begin
      clk_cfg = ~clk_cfg;
      #(2 * CORE_HALF_PS);
    end
  end

  // ==========================================================================
  // Output monitor
  // ==========================================================================
  bit    check_axi;
  bit    check_all;
  int    checks;
  int    unknown_count [string];
  time   first_unknown [string];

  function automatic void note(string name, bit known);
    if (!known) begin
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        first_unknown[name] = $time;
      end
      unknown_count[name]++;
    end
  endfunction

  always @(negedge clk_core) begin
    if (check_axi || check_all) begin
      checks++;
    end
    if (check_axi) begin
      note("s_axi_awready", !$isunknown(s_axi_awready));
      note("s_axi_wready",  !$isunknown(s_axi_wready));
      note("s_axi_bresp",   !$isunknown(s_axi_bresp));
      note("s_axi_bvalid",  !$isunknown(s_axi_bvalid));
      note("s_axi_arready", !$isunknown(s_axi_arready));
      note("s_axi_rdata",   !$isunknown(s_axi_rdata));
      note("s_axi_rresp",   !$isunknown(s_axi_rresp));
      note("s_axi_rvalid",  !$isunknown(s_axi_rvalid));
    end
    if (check_all) begin
      note("dac_data",  !$isunknown(dac_data));
      note("dac_frame", !$isunknown(dac_frame));
      note("fwd_clk",   !$isunknown(fwd_clk));
      note("scan_out",  !$isunknown(scan_out));
    end
  end

  // ==========================================================================
  // AXI accesses
  // ==========================================================================
  // Inputs change and readies are looked at on the falling edge of clk_cfg,
  // so a ready seen there completes its transfer on the next rising edge.
  int axi_errors;

  task automatic axi_write(logic [15:0] address, logic [31:0] data);
    bit address_taken;
    bit data_taken;
    int wait_cycles;
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hf;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    while (!(address_taken && data_taken) && wait_cycles < AXI_TIMEOUT) begin
      address_taken |= s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken    |= s_axi_wvalid && s_axi_wready === 1'b1;
      @(negedge clk_cfg);
      wait_cycles++;
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr  = 'x;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata  = 'x;
      end
    end
    while (s_axi_bvalid !== 1'b1 && wait_cycles < AXI_TIMEOUT) begin
      @(negedge clk_cfg);
      wait_cycles++;
    end
    if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== 2'b00) begin
      $display("reset_x: write of %h to %h ends with bvalid %b bresp %b", data, address,
               s_axi_bvalid, s_axi_bresp);
      axi_errors++;
    end
    @(negedge clk_cfg);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [15:0] address, output logic [31:0] data);
    bit address_taken;
    int wait_cycles;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    while (!address_taken && wait_cycles < AXI_TIMEOUT) begin
      address_taken = s_axi_arready === 1'b1;
      @(negedge clk_cfg);
      wait_cycles++;
    end
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 'x;
    while (s_axi_rvalid !== 1'b1 && wait_cycles < AXI_TIMEOUT) begin
      @(negedge clk_cfg);
      wait_cycles++;
    end
    data = s_axi_rdata;
    if (s_axi_rvalid !== 1'b1 || s_axi_rresp !== 2'b00) begin
      $display("reset_x: read of %h ends with rvalid %b rresp %b", address, s_axi_rvalid,
               s_axi_rresp);
      axi_errors++;
    end
    @(negedge clk_cfg);
    s_axi_rready = 1'b0;
  endtask

  // ==========================================================================
  // Resets from an unknown start
  // ==========================================================================
  // A reset length of 0 leaves that reset out.
  int  core_reset_cycles = 64;
  int  cfg_reset_cycles  = 16;
  bit  core_released;
  bit  cfg_released;

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("cfg_reset_cycles=%d", cfg_reset_cycles));

    // Only the valids of AXI and scan_en are known while in reset.
    core_rst_n    = core_reset_cycles == 0;
    cfg_rst_n     = cfg_reset_cycles == 0;
    in_data       = 'x;
    in_valid      = 'x;
    in_frame      = 'x;
    s_axi_awaddr  = 'x;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = 'x;
    s_axi_wstrb   = 'x;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 'x;
    s_axi_araddr  = 'x;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 'x;
    scan_en       = 1'b0;
    scan_in       = 'x;
  end

  initial begin
    repeat (core_reset_cycles) @(posedge clk_core);
    @(negedge clk_core);
    core_rst_n    = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (cfg_reset_cycles) @(posedge clk_cfg);
    @(negedge clk_cfg);
    cfg_rst_n    = 1'b1;
    cfg_released = 1'b1;
  end

  initial begin
    wait (cfg_released);
    check_axi    = 1'b1;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  end

  initial begin
    wait (core_released);
    check_all = 1'b1;
  end

  // ==========================================================================
  // Traffic after release
  // ==========================================================================
  initial begin
    wait (core_released);
    repeat (STREAM_CYCLES) begin
      in_valid = ($urandom_range(0, 7) != 0);
      in_frame = ($urandom_range(0, 15) == 0);
      in_data  = $urandom;
      @(negedge clk_core);
    end
  end

  logic [31:0] id_value;
  logic [31:0] post_value;
  logic [31:0] status_value;
  int          id_version = 4;

  // ID version read back (+id_version=N)
  initial begin
    void'($value$plusargs("id_version=%d", id_version));
    wait (core_released && cfg_released);
    @(negedge clk_cfg);
    axi_read(ADDRESS_ID, id_value);
    axi_read(ADDRESS_STATUS, status_value);
    axi_write(ADDRESS_POST, 32'h0000_0123);
    axi_read(ADDRESS_POST, post_value);
    repeat (STREAM_CYCLES) @(negedge clk_core);

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------
    $display("reset_x: core reset %0d clk_core cycles, cfg reset %0d clk_cfg cycles",
             core_reset_cycles, cfg_reset_cycles);
    $display("reset_x: %0d output samples after release, ID %h, CAP_POST %h, CAP_STATUS %h", checks,
             id_value, post_value, status_value);
    // Capture is STOPPED at position 0 with every flag clear after a core
    // reset, clip flags included.
    if (id_value[31:4] !== {ID_CODE, 4'(id_version)} || post_value !== 32'h0000_0123
        || status_value !== 32'h0000_0000) begin
      $display("reset_x: register reads do not match (ID %h, CAP_POST %h, CAP_STATUS %h)", id_value,
               post_value, status_value);
      axi_errors++;
    end
    foreach (unknown_count[name]) begin
      $display("reset_x: %s unknown in %0d samples, first at %0t ps", name,
               unknown_count[name], first_unknown[name]);
    end
    if (checks == 0 || unknown_count.size() != 0 || axi_errors != 0) begin
      $error("reset_x: FAIL (%0d outputs seen unknown, %0d access errors)", unknown_count.size(),
             axi_errors);
    end else begin
      $display("reset_x: PASS (every output known after release)");
    end
    $finish;
  end

endmodule
