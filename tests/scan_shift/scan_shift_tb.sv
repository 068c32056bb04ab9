// ----------------------------------------------------------------------------
// scan_shift_tb.sv : pattern shift through every scan chain
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS        = 16;
  localparam int PATTERN_BITS  = 256;
  localparam int SCAN_HALF_NS  = 5;

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================
  // The tester clock drives both clock pins, and scan_en is held high.
  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [31:0]       dac_data;
  logic [3:0]        dac_frame;
  logic [3:0]        fwd_clk;
  logic              s_axi_awready;
  logic              s_axi_wready;
  logic [1:0]        s_axi_bresp;
  logic              s_axi_bvalid;
  logic              s_axi_arready;
  logic [31:0]       s_axi_rdata;
  logic [1:0]        s_axi_rresp;
  logic              s_axi_rvalid;

  dpd_top dut (
    .clk_core      (scan_clk),
    .clk_cfg       (scan_clk),
    .core_rst_n    (1'b1),
    .cfg_rst_n     (1'b1),
    .in_data       (32'd0),
    .in_valid      (1'b0),
    .in_frame      (1'b0),
    .s_axi_awaddr  (16'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (16'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .dac_data      (dac_data),
    .dac_frame     (dac_frame),
    .fwd_clk       (fwd_clk),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    forever begin
      #(SCAN_HALF_NS);
      scan_clk = ~scan_clk;
    end
  end

  // ==========================================================================
  // Chain lengths from the flow's chain file
  // ==========================================================================
  int chain_length [CHAINS];
  int longest;
  int chain_of    [string];
  int position_of [string];

  task automatic read_chains(string path);
    int    file;
    int    chain;
    int    position;
    string clock;
    string flop_name;
    string header;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: FAIL (cannot open %s)", path);
    end
    void'($fgets(header, file));
    while ($fscanf(file, "%d %s %d %s", chain, clock, position, flop_name) == 4) begin
      if (chain < 0 || chain >= CHAINS || position != chain_length[chain]) begin
        $fatal(1, "scan_shift: FAIL (%s: chain %0d position %0d out of order)", path, chain,
               position);
      end
      chain_of[flop_name]    = chain;
      position_of[flop_name] = position;
      chain_length[chain]++;
    end
    $fclose(file);
    for (int index = 0; index < CHAINS; index++) begin
      if (chain_length[index] == 0) begin
        $fatal(1, "scan_shift: FAIL (%s lists no flop on chain %0d)", path, index);
      end
      longest = chain_length[index] > longest ? chain_length[index] : longest;
    end
  endtask

  // ==========================================================================
  // Held state
  // ==========================================================================
  // A file of flop names and values sets the pattern bits so that, after
  // the edge at which every chain is first full, each named flop holds its
  // value. Flop p holds the bit that entered p + 1 edges before, inverted
  // once for each flop ahead of it.
  bit forced      [CHAINS][int];
  int held_flops;

  task automatic read_held(string path);
    int    file;
    int    value;
    string flop_name;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: FAIL (cannot open %s)", path);
    end
    while ($fscanf(file, "%s %d", flop_name, value) == 2) begin
      if (!chain_of.exists(flop_name)) begin
        $fatal(1, "scan_shift: FAIL (%s is on no chain)", flop_name);
      end
      forced[chain_of[flop_name]][longest - 1 - position_of[flop_name]] =
          value[0] ^ position_of[flop_name][0];
      held_flops++;
    end
    $fclose(file);
    if (held_flops == 0) begin
      $fatal(1, "scan_shift: FAIL (%s names no flop)", path);
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================
  // Bit n enters scan_in before clock edge n + 1 and must leave at scan_out
  // after edge n + length, unchanged.
  bit pattern [CHAINS][$];
  int compared   [CHAINS];
  int mismatches [CHAINS];
  int unknowns   [CHAINS];

  initial begin
    string path;
    int    cycles;
    int    failed;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_shift: FAIL (no +chains=FILE)");
    end
    read_chains(path);
    if ($value$plusargs("held=%s", path)) begin
      read_held(path);
      $display("scan_shift: %0d flops held after edge %0d", held_flops, longest);
    end
    cycles = longest + PATTERN_BITS;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      for (int index = 0; index < CHAINS; index++) begin
        if (cycle >= chain_length[index]) begin
          compared[index]++;
          if ($isunknown(scan_out[index])) begin
            unknowns[index]++;
          end else if (scan_out[index] !== pattern[index][cycle - chain_length[index]]) begin
            mismatches[index]++;
          end
        end
        if (forced[index].exists(cycle)) begin
          pattern[index].push_back(forced[index][cycle]);
        end else begin
          pattern[index].push_back($urandom_range(0, 1));
        end
        scan_in[index] = pattern[index][cycle];
      end
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------
    for (int index = 0; index < CHAINS; index++) begin
      $display("scan_shift: chain %2d  %4d flops  %4d bits compared  %4d wrong  %4d unknown",
               index, chain_length[index], compared[index], mismatches[index], unknowns[index]);
      if (compared[index] < PATTERN_BITS || mismatches[index] != 0 || unknowns[index] != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("scan_shift: FAIL (%0d of %0d chains)", failed, CHAINS);
    end else begin
      $display("scan_shift: PASS (%0d chains, %0d cycles at scan_clk)", CHAINS, cycles);
    end
    $finish;
  end

endmodule
