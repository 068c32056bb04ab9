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
  // four-state values. With +capture_read_later, the read channel, arready
  // and bresp are left out while a capture-buffer read is in flight in
  // either copy, since a retimed copy of release 3.0 answers it up to one
  // clk_cfg cycle later than release 2.1. bresp goes with them because both
  // responses come from one answer register. That read is compared at its
  // response instead.
  bit     read_later;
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
    if (capture_read_open && read_later) begin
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

  longint      transfers;
  logic [1:0]  last_response;
  logic [31:0] last_read;
  longint capture_reads;
  longint capture_reads_later;
  longint kinds [string];

  // One transfer on both copies, started in the same cycle
  task automatic both(string kind, bit write, logic [15:0] address, logic [31:0] data,
                      logic [3:0] strobe = 4'hf, bit no_delay = 1'b0);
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
    if (no_delay) begin
      address_delay = 0;
      data_delay    = 0;
      ready_delay   = 0;
    end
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
    last_response = reference_response;
    last_read     = reference_read;
    if (reference_response !== grade_response || reference_read !== grade_read) begin
      mismatches++;
      $display("compare: %0t ps: %s of %h: reference %b %h, grade %b %h", $time, kind, address,
               reference_response, reference_read, grade_response, grade_read);
    end
    if (capture_read) begin
      capture_reads++;
      if (grade_cycles == reference_cycles + 1 && read_later) begin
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
  // Core reset in each cycle of a capture read
  // ==========================================================================
  // The reference's capture unit is watched at clk_core: the cycle of the
  // accepted read, the first cycle of its reset and its done. A read without
  // a reset gives the delay from the start of the transfer to the accepted
  // read and to the done, and a reset alone the delay from the pin to the
  // unit. Case k then lowers the pin so that the unit's reset starts k
  // cycles after the accepted read, and checks that it did. Every output is
  // compared throughout, and a read without a reset follows each case.
  longint unit_cycle;
  longint accept_cycle;
  longint reset_cycle;
  longint done_cycle;
  logic   unit_reset_q;

  always @(posedge clk_core) begin
    if (u_reference.u_capture.read_accept === 1'b1 && accept_cycle < 0) begin
      accept_cycle = unit_cycle;
    end
    if (u_reference.u_capture.rst === 1'b1 && unit_reset_q !== 1'b1) begin
      reset_cycle = unit_cycle;
    end
    if (u_reference.u_capture.done === 1'b1 && done_cycle < 0) begin
      done_cycle = unit_cycle;
    end
    unit_reset_q = u_reference.u_capture.rst;
    unit_cycle++;
  end

  function automatic logic [15:0] buffer_address();
    return 16'h4000 + 16'($urandom_range(8191) * 4);
  endfunction

  task automatic clear_watch();
    accept_cycle = -1;
    reset_cycle  = -1;
    done_cycle   = -1;
  endtask

  int read_reset_failures;

  task automatic read_resets();
    longint start;
    int     accept_delay;
    int     answer;
    int     pin_delay;
    int     mismatches_before;
    int     done_at;
    logic [1:0]  response;
    logic [31:0] word;
    bit     answered;

    // Both buffers filled by one run of the capture
    both("capture control", 1'b1, ADDRESS_CAP_CTRL, 32'd1, 4'hf, 1'b1);
    repeat (4200) @(posedge clk_cfg);
    both("capture control", 1'b1, ADDRESS_CAP_CTRL, 32'd2, 4'hf, 1'b1);
    repeat (40) @(posedge clk_cfg);

    // Delays of the read and of the reset pin
    @(negedge clk_cfg);
    #1;
    clear_watch();
    start = unit_cycle;
    both("capture read", 1'b0, buffer_address(), 32'd0, 4'hf, 1'b1);
    accept_delay = (accept_cycle < 0) ? -1 : int'(accept_cycle - start);
    answer       = (done_cycle < 0) ? -1 : int'(done_cycle - accept_cycle);
    repeat (8) @(posedge clk_cfg);
    clear_watch();
    @(posedge clk_core);
    #1;
    start = unit_cycle;
    core_reset(CORE_RESET_CYCLES);
    pin_delay = (reset_cycle < 0) ? -1 : int'(reset_cycle - start);
    repeat (8) @(posedge clk_cfg);
    $display("compare: capture read accepted %0d clk_core cycles after the transfer starts, done %0d after that; reset reaches the unit %0d cycles after the pin",
             accept_delay, answer, pin_delay);
    if (accept_delay < 0 || answer < 0 || pin_delay < 0) begin
      $error("compare: the read or the reset was not seen in the capture unit");
      read_reset_failures++;
      return;
    end

    // Reset in cycle k of the read, k = 0 at the accepted read, until the
    // first case whose bus answer carries the word. The reset stops the
    // bridge some cycles before it reaches the unit, so that case comes
    // after the unit's done.
    answered = 0;
    for (int k = 0; k <= answer + 16 && !answered; k++) begin
      longint reset_at;
      mismatches_before = mismatches;
      @(negedge clk_cfg);
      #1;
      clear_watch();
      start    = unit_cycle;
      reset_at = start + accept_delay + k - pin_delay;
      if (reset_at < start) begin
        $error("compare: reset case %0d needs the pin before the transfer", k);
        read_reset_failures++;
        continue;
      end
      fork
        both("capture read, core reset", 1'b0, buffer_address(), 32'd0, 4'hf, 1'b1);
        begin
          wait (unit_cycle >= reset_at);
          #1 core_reset(CORE_RESET_CYCLES);
        end
      join
      response = last_response;
      word     = last_read;
      done_at  = (done_cycle < 0) ? -1 : int'(done_cycle - accept_cycle);
      repeat (8) @(posedge clk_cfg);
      both("capture read", 1'b0, buffer_address(), 32'd0, 4'hf, 1'b1);
      both("status read", 1'b0, ADDRESS_CAP_STATUS, 32'd0, 4'hf, 1'b1);
      if (accept_cycle < 0 || reset_cycle - accept_cycle != k) begin
        read_reset_failures++;
        $display("compare: reset case %0d FAIL, the unit's reset came %0d cycles after the accepted read",
                 k, accept_cycle < 0 ? -1 : reset_cycle - accept_cycle);
      end else begin
        $display("compare: reset case %0d: unit reset in cycle %0d of the read, %s, response %b %h, %0d mismatches",
                 k, k, done_at < 0 ? "no done" : $sformatf("done in cycle %0d", done_at), response, word,
                 mismatches - mismatches_before);
      end
      answered = (response === 2'b00);
    end
    if (!answered) begin
      read_reset_failures++;
      $display("compare: reset cases FAIL, no case reached the bus answer of the read");
    end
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
    read_later = $test$plusargs("capture_read_later");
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

    if ($test$plusargs("read_resets")) begin
      read_resets();
    end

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
    if (mismatches == 0 && read_reset_failures == 0 && compared > 0) begin
      $display("compare: PASS");
    end else begin
      $error("compare: FAIL, %0d mismatches, %0d reset cases missed", mismatches, read_reset_failures);
    end
    $finish;
  end

endmodule
