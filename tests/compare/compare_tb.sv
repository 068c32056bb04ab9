// ----------------------------------------------------------------------------
// compare_tb.sv : retimed block against the reference, random traffic
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module compare_tb;

  localparam int CORE_HALF_PS      = 254;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int CFG_RESET_CYCLES  = 16;
  localparam int SETTLE_CYCLES     = 200;

  // ==========================================================================
  // Shared inputs
  // ==========================================================================
  logic        clk_core = 1'b0;
  logic        clk_cfg  = 1'b0;
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic [31:0] in_data;
  logic        in_valid;
  logic        in_frame;
  logic        scan_en;
  logic [15:0] scan_in;

  // ==========================================================================
  // Both copies, each with its own bus master
  // ==========================================================================
  // Both masters start every transfer in the same cycle. A copy's bus signals
  // are named by its prefix: reference_ and grade_.
  `define COMPARE_COPY(PREFIX, MODULE) \
    logic [15:0] PREFIX``_awaddr; \
    logic        PREFIX``_awvalid; \
    logic        PREFIX``_awready; \
    logic [31:0] PREFIX``_wdata; \
    logic [3:0]  PREFIX``_wstrb; \
    logic        PREFIX``_wvalid; \
    logic        PREFIX``_wready; \
    logic [1:0]  PREFIX``_bresp; \
    logic        PREFIX``_bvalid; \
    logic        PREFIX``_bready; \
    logic [15:0] PREFIX``_araddr; \
    logic        PREFIX``_arvalid; \
    logic        PREFIX``_arready; \
    logic [31:0] PREFIX``_rdata; \
    logic [1:0]  PREFIX``_rresp; \
    logic        PREFIX``_rvalid; \
    logic        PREFIX``_rready; \
    logic [31:0] PREFIX``_dac_data; \
    logic [3:0]  PREFIX``_dac_frame; \
    logic [3:0]  PREFIX``_fwd_clk; \
    logic [15:0] PREFIX``_scan_out; \
    MODULE u_``PREFIX ( \
      .clk_core (clk_core), .clk_cfg (clk_cfg), .core_rst_n (core_rst_n), .cfg_rst_n (cfg_rst_n), \
      .in_data (in_data), .in_valid (in_valid), .in_frame (in_frame), \
      .s_axi_awaddr (PREFIX``_awaddr), .s_axi_awvalid (PREFIX``_awvalid), .s_axi_awready (PREFIX``_awready), \
      .s_axi_wdata (PREFIX``_wdata), .s_axi_wstrb (PREFIX``_wstrb), .s_axi_wvalid (PREFIX``_wvalid), \
      .s_axi_wready (PREFIX``_wready), .s_axi_bresp (PREFIX``_bresp), .s_axi_bvalid (PREFIX``_bvalid), \
      .s_axi_bready (PREFIX``_bready), .s_axi_araddr (PREFIX``_araddr), .s_axi_arvalid (PREFIX``_arvalid), \
      .s_axi_arready (PREFIX``_arready), .s_axi_rdata (PREFIX``_rdata), .s_axi_rresp (PREFIX``_rresp), \
      .s_axi_rvalid (PREFIX``_rvalid), .s_axi_rready (PREFIX``_rready), \
      .dac_data (PREFIX``_dac_data), .dac_frame (PREFIX``_dac_frame), .fwd_clk (PREFIX``_fwd_clk), \
      .scan_en (scan_en), .scan_in (scan_in), .scan_out (PREFIX``_scan_out)); \
    compare_axi_master u_``PREFIX``_master ( \
      .clk_cfg (clk_cfg), \
      .s_axi_awaddr (PREFIX``_awaddr), .s_axi_awvalid (PREFIX``_awvalid), .s_axi_awready (PREFIX``_awready), \
      .s_axi_wdata (PREFIX``_wdata), .s_axi_wstrb (PREFIX``_wstrb), .s_axi_wvalid (PREFIX``_wvalid), \
      .s_axi_wready (PREFIX``_wready), .s_axi_bresp (PREFIX``_bresp), .s_axi_bvalid (PREFIX``_bvalid), \
      .s_axi_bready (PREFIX``_bready), .s_axi_araddr (PREFIX``_araddr), .s_axi_arvalid (PREFIX``_arvalid), \
      .s_axi_arready (PREFIX``_arready), .s_axi_rdata (PREFIX``_rdata), .s_axi_rresp (PREFIX``_rresp), \
      .s_axi_rvalid (PREFIX``_rvalid), .s_axi_rready (PREFIX``_rready));

  `COMPARE_COPY(reference, dpd_top)
  `COMPARE_COPY(grade, grade_dpd_top)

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
  // Output comparison
  // ==========================================================================
  // Every output is compared a quarter period after each clk_core edge, as
  // four-state values. The read channel, arready and bresp are left out
  // while a capture-buffer read is in flight in either copy, since the
  // retimed copy answers it up to one clk_cfg cycle later. bresp goes with
  // them because both responses come from one answer register. That read is
  // compared at its response instead.
  bit     comparing;
  bit     capture_read_open;
  longint compared;
  longint skipped;
  int     mismatches;

  function automatic void compare(string name, logic [31:0] reference, logic [31:0] grade);
    if (reference !== grade) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("compare: %0t ps: %s reference %h, grade %h", $time, name, reference, grade);
      end
    end
  endfunction

  task automatic compare_outputs();
    compared++;
    compare("dac_data",      reference_dac_data,  grade_dac_data);
    compare("dac_frame",     reference_dac_frame, grade_dac_frame);
    compare("fwd_clk",       reference_fwd_clk,   grade_fwd_clk);
    compare("scan_out",      reference_scan_out,  grade_scan_out);
    compare("s_axi_awready", reference_awready,   grade_awready);
    compare("s_axi_wready",  reference_wready,    grade_wready);
    compare("s_axi_bvalid",  reference_bvalid,    grade_bvalid);
    if (capture_read_open) begin
      skipped++;
    end else begin
      compare("s_axi_bresp",   reference_bresp,   grade_bresp);
      compare("s_axi_arready", reference_arready, grade_arready);
      compare("s_axi_rvalid",  reference_rvalid,  grade_rvalid);
      compare("s_axi_rresp",   reference_rresp,   grade_rresp);
      compare("s_axi_rdata",   reference_rdata,   grade_rdata);
    end
  endtask

  always @(posedge clk_core) begin
    #(CORE_HALF_PS / 2);
    if (comparing) begin
      compare_outputs();
    end
  end

  always @(negedge clk_core) begin
    #(CORE_HALF_PS / 2);
    if (comparing) begin
      compare_outputs();
    end
  end

  // ==========================================================================
  // Sample stream
  // ==========================================================================
  // Full-scale corners come often, since the magnitude squared and the
  // rotator saturate on them. Frame strobes come at random distances.
  int frame_countdown;

  function automatic logic [15:0] component();
    case ($urandom_range(9))
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'h8001;
      3: return 16'(int'($urandom_range(64)) - 32);
      default: return 16'($urandom);
    endcase
  endfunction

  always @(posedge clk_core) begin
    #1;
    in_data  <= ($urandom_range(7) == 0) ? 32'h80008000 : {component(), component()};
    in_valid <= $urandom_range(15) != 0;
    if (frame_countdown == 0) begin
      in_frame        <= 1'b1;
      frame_countdown <= $urandom_range(400, 8);
    end else begin
      in_frame        <= 1'b0;
      frame_countdown <= frame_countdown - 1;
    end
    scan_in <= 16'($urandom);
  end

  // ==========================================================================
  // Bus traffic
  // ==========================================================================
  localparam logic [15:0] ADDRESS_ID          = 16'h0000;
  localparam logic [15:0] ADDRESS_COEF_STATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_SWAP        = 16'h0008;
  localparam logic [15:0] ADDRESS_CANCEL      = 16'h000c;
  localparam logic [15:0] ADDRESS_CAP_CTRL    = 16'h0010;
  localparam logic [15:0] ADDRESS_CAP_POST    = 16'h0014;
  localparam logic [15:0] ADDRESS_CAP_STATUS  = 16'h0018;

  longint transfers;
  longint capture_reads;
  longint capture_reads_later;
  longint kinds [string];

  // One transfer on both copies, started in the same cycle
  task automatic both(string kind, bit write, logic [15:0] address, logic [31:0] data,
                      logic [3:0] strobe = 4'hf);
    int          address_delay;
    int          data_delay;
    int          ready_delay;
    logic [1:0]  reference_response;
    logic [1:0]  grade_response;
    logic [31:0] reference_read;
    logic [31:0] grade_read;
    int          reference_cycles;
    int          grade_cycles;
    bit          reference_hung;
    bit          grade_hung;
    bit          capture_read;

    address_delay = ($urandom_range(3) == 0) ? $urandom_range(3) : 0;
    data_delay    = ($urandom_range(3) == 0) ? $urandom_range(3) : 0;
    ready_delay   = ($urandom_range(3) == 0) ? $urandom_range(4) : 0;
    capture_read  = !write && (address[15:14] == 2'b01 || address[15:14] == 2'b10);
    capture_read_open = capture_read;

    fork
      u_reference_master.transfer(write, address, data, strobe, address_delay, data_delay, ready_delay,
                                  reference_response, reference_read, reference_cycles, reference_hung);
      u_grade_master.transfer(write, address, data, strobe, address_delay, data_delay, ready_delay,
                              grade_response, grade_read, grade_cycles, grade_hung);
    join
    capture_read_open = 1'b0;
    transfers++;
    kinds[kind]++;

    if (reference_hung || grade_hung) begin
      $error("compare: %s of %h hung (reference %0d, grade %0d)", kind, address, reference_hung, grade_hung);
      mismatches++;
      return;
    end
    if (reference_response !== grade_response || reference_read !== grade_read) begin
      mismatches++;
      $display("compare: %0t ps: %s of %h: reference %b %h, grade %b %h", $time, kind, address,
               reference_response, reference_read, grade_response, grade_read);
    end
    if (capture_read) begin
      capture_reads++;
      if (grade_cycles == reference_cycles + 1) begin
        capture_reads_later++;
      end else if (grade_cycles != reference_cycles) begin
        mismatches++;
        $display("compare: %0t ps: capture read of %h took %0d clk_cfg cycles, reference %0d",
                 $time, address, grade_cycles, reference_cycles);
      end
    end else if (grade_cycles != reference_cycles) begin
      mismatches++;
      $display("compare: %0t ps: %s of %h took %0d clk_cfg cycles, reference %0d", $time, kind,
               address, grade_cycles, reference_cycles);
    end
  endtask

  // Coefficient field: mostly small, sometimes any 18-bit value
  function automatic logic [17:0] field();
    case ($urandom_range(3))
      0: return 18'($urandom);
      1: return 18'(int'($urandom_range(8192)) - 4096);
      default: return 18'(int'($urandom_range(1024)) - 512);
    endcase
  endfunction

  task automatic write_coefficient_word(int set, int word);
    logic [63:0] value;
    value = {10'($urandom), field(), field(), field()};
    both("coefficient write", 1'b1, 16'h1000 + 16'(set * 64 + word * 8), value[31:0]);
    both("coefficient write", 1'b1, 16'h1000 + 16'(set * 64 + word * 8 + 4), value[63:32]);
  endtask

  task automatic random_transfer();
    int choice;
    int set;
    choice = $urandom_range(99);
    set    = $urandom_range(31);
    if (choice < 20) begin
      for (int word = 0; word < 7; word++) begin
        write_coefficient_word(set, word);
      end
    end else if (choice < 28) begin
      write_coefficient_word(set, $urandom_range(7));
    end else if (choice < 36) begin
      both("swap", 1'b1, ADDRESS_SWAP, 32'(set));
    end else if (choice < 39) begin
      both("cancel", 1'b1, ADDRESS_CANCEL, 32'($urandom));
    end else if (choice < 47) begin
      both("capture control", 1'b1, ADDRESS_CAP_CTRL, 32'($urandom_range(7)));
    end else if (choice < 51) begin
      both("post write", 1'b1, ADDRESS_CAP_POST, $urandom);
    end else if (choice < 75) begin
      both("capture read", 1'b0, 16'h4000 + 16'($urandom_range(4095) * 4), 32'd0);
    end else if (choice < 80) begin
      both("capture read", 1'b0, 16'h4000 + 16'($urandom), 32'd0);
    end else if (choice < 88) begin
      both("status read", 1'b0, ($urandom_range(1) == 0) ? ADDRESS_CAP_STATUS : ADDRESS_COEF_STATUS, 32'd0);
    end else if (choice < 91) begin
      both("register read", 1'b0, 16'($urandom_range(7) * 4), 32'd0);
    end else if (choice < 94) begin
      both("write, partial strobes", 1'b1, 16'($urandom), $urandom, 4'($urandom));
    end else if (choice < 97) begin
      both("read, any address", 1'b0, 16'($urandom), 32'd0);
    end else begin
      both("write, any address", 1'b1, 16'($urandom), $urandom);
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // A core reset comes in the middle of the sample stream and between bus
  // transfers, a cfg reset only between transfers. Both last at least the
  // specification's minimum.
  longint core_resets;
  longint cfg_resets;

  task automatic core_reset(int cycles);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #1 core_rst_n = 1'b1;
    core_resets++;
  endtask

  task automatic cfg_reset(int cycles);
    @(negedge clk_cfg);
    cfg_rst_n = 1'b0;
    repeat (cycles) @(posedge clk_cfg);
    #1 cfg_rst_n = 1'b1;
    cfg_resets++;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  longint cycles = 200000;
  longint core_cycles;
  int     seed = 1;

  always @(posedge clk_core) begin
    core_cycles++;
  end

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed);
    void'($urandom(seed));

    scan_en    = 1'b0;
    scan_in    = '0;
    in_data    = '0;
    in_valid   = 1'b0;
    in_frame   = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    repeat (2 * CORE_RESET_CYCLES) @(posedge clk_core);
    #1;
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;

    // Every set of both banks written once, so that no swap loads unknown
    // coefficients, then the comparison starts once the pipeline has filled
    // with known samples.
    for (int bank = 0; bank < 2; bank++) begin
      for (int set = 0; set < 32; set++) begin
        for (int word = 0; word < 7; word++) begin
          write_coefficient_word(set, word);
        end
      end
      both("swap", 1'b1, ADDRESS_SWAP, 32'd0);
      repeat (SETTLE_CYCLES) @(posedge clk_cfg);
    end
    comparing = 1'b1;

    while (core_cycles < cycles) begin
      repeat ($urandom_range(3) == 0 ? $urandom_range(40) : 0) @(negedge clk_cfg);
      case ($urandom_range(999))
        0: fork
             core_reset(CORE_RESET_CYCLES + $urandom_range(100));
             repeat ($urandom_range(20)) random_transfer();
           join
        1: cfg_reset(CFG_RESET_CYCLES + $urandom_range(20));
        default: random_transfer();
      endcase
    end

    repeat (4) @(posedge clk_cfg);
    $display("compare: %0d clk_core cycles, %0d output samples compared, %0d skipped in capture reads",
             core_cycles, compared, skipped);
    $display("compare: %0d transfers, %0d capture reads (%0d one clk_cfg cycle later), %0d core and %0d cfg resets",
             transfers, capture_reads, capture_reads_later, core_resets, cfg_resets);
    foreach (kinds[kind]) begin
      $display("compare:   %s: %0d", kind, kinds[kind]);
    end
    if (mismatches == 0 && compared > 0) begin
      $display("compare: PASS");
    end else begin
      $error("compare: FAIL, %0d mismatches", mismatches);
    end
    $finish;
  end

endmodule
