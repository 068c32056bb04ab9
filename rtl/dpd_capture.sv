// ----------------------------------------------------------------------------
// dpd_capture.sv : input and output capture buffers with readback
// ----------------------------------------------------------------------------
module dpd_capture #(
  parameter int OUTPUT_DELAY = 25
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        in_frame,
  input  logic [15:0] out_i,
  input  logic [15:0] out_q,
  input  logic        out_clip_i,
  input  logic        out_clip_q,

  input  logic        control,
  input  logic        post_write,
  input  logic        read,
  input  logic        read_buffer,
  input  logic [11:0] read_position,
  input  logic [31:0] data,
  output logic        done,
  output logic        error,
  output logic [31:0] rdata,

  output logic [1:0]  state,
  output logic        armed,
  output logic        triggered,
  output logic        wrapped,
  output logic        clip_i,
  output logic        clip_q,
  output logic [11:0] position,
  output logic [11:0] post
);

  // ==========================================================================
  // Capture state
  // ==========================================================================

  typedef enum logic [1:0] {
    STOPPED  = 2'd0,
    RUNNING  = 2'd1,
    DRAINING = 2'd2
  } capture_state_t;

  localparam int MACROS = 16;

  capture_state_t state_q;
  logic           pair_fill_q;
  logic           done_q;
  logic           error_q;

  logic [11:0]    position_q;
  logic           wrapped_q;
  logic           triggered_q;
  logic           armed_q;
  logic [11:0]    post_q;
  logic [11:0]    post_count_q;
  logic           post_last_q;

  logic           start_bit;
  logic           stop_bit;
  logic           arm_bit;
  logic           control_error;
  logic           start_accept;
  logic           arm_accept;
  logic           running;
  logic           capture_enable;
  logic           trigger;
  logic           stop_now;
  logic           drain_busy;
  logic           read_accept;
  logic           read_valid_q;
  logic           group_valid_q;
  logic           word_valid_q;
  logic           select_valid_q;

  assign start_bit     = data[0];
  assign stop_bit      = data[1];
  assign arm_bit       = data[2];
  assign running       = (state_q == RUNNING);
  assign control_error = (start_bit & stop_bit) | (start_bit & (state_q != STOPPED));
  assign start_accept  = control & ~control_error & start_bit;
  assign arm_accept    = control & ~control_error & arm_bit;
  assign read_accept   = read & (state_q == STOPPED);

  // Input side: the sample at the input stage output is written while
  // running, and one more after a stop that lands on an even position.
  assign capture_enable = running | pair_fill_q;

  // Trigger, once a run
  assign trigger = running & armed_q & ~triggered_q & in_frame;

  // A stop takes effect on the current sample and is rounded up to the end
  // of its word pair. post_last_q marks the last sample of the post count.
  assign stop_now = running
                  & ((control & ~control_error & stop_bit)
                  | (trigger & (post_q == '0))
                  | post_last_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q     <= STOPPED;
      pair_fill_q <= 1'b0;
      done_q      <= 1'b0;
      error_q     <= 1'b0;
    end else begin
      done_q  <= control | post_write | (read & ~read_accept) | select_valid_q;
      error_q <= (control & control_error) | (read & ~read_accept);

      pair_fill_q <= stop_now & ~position_q[0];

      case (state_q)
        STOPPED: begin
          if (start_accept) begin
            state_q <= RUNNING;
          end
        end
        RUNNING: begin
          if (stop_now) begin
            state_q <= DRAINING;
          end
        end
        DRAINING: begin
          if (~drain_busy) begin
            state_q <= STOPPED;
          end
        end
        default: begin
          state_q <= STOPPED;
        end
      endcase
    end
  end

  // ==========================================================================
  // Gated registers
  // ==========================================================================

  logic gate_enable;
  logic clk_gated;

  assign gate_enable = rst | (state_q != STOPPED) | control | post_write | read
                     | read_valid_q | group_valid_q | word_valid_q | select_valid_q;

  dpd_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .clk_gated (clk_gated)
  );

  // Position, trigger and post count
  always_ff @(posedge clk_gated) begin
    if (rst) begin
      position_q      <= '0;
      wrapped_q       <= 1'b0;
      triggered_q     <= 1'b0;
      armed_q         <= 1'b0;
      post_q          <= '0;
      post_count_q    <= '0;
      post_last_q     <= 1'b0;
    end else begin
      if (start_accept) begin
        position_q <= '0;
        wrapped_q  <= 1'b0;
      end else if (capture_enable) begin
        position_q <= position_q + 12'd1;
        if (position_q == 12'hFFF) begin
          wrapped_q <= 1'b1;
        end
      end

      if (start_accept) begin
        triggered_q <= 1'b0;
      end else if (trigger) begin
        triggered_q <= 1'b1;
      end

      // An arm in the cycle of a trigger arms again for the next run.
      if (arm_accept) begin
        armed_q <= 1'b1;
      end else if (trigger) begin
        armed_q <= 1'b0;
      end

      if (post_write) begin
        post_q <= data[11:0];
      end

      // samples still to come after the current one
      if (start_accept | stop_now) begin
        post_count_q <= '0;
      end else if (trigger) begin
        post_count_q <= post_q;
      end else if (post_count_q != '0) begin
        post_count_q <= post_count_q - 12'd1;
      end

      if (start_accept | stop_now) begin
        post_last_q <= 1'b0;
      end else if (trigger) begin
        post_last_q <= (post_q == 12'd1);
      end else begin
        post_last_q <= (post_count_q == 12'd2);
      end
    end
  end

  // ==========================================================================
  // Sample pipeline to the macros
  // ==========================================================================

  // The enable of each input sample travels down a delay line matched to the
  // datapath, so the output sample is written with the same pair phase as its
  // input. The output side counts its own positions instead of delaying them.
  // A start is accepted only with the line empty, and the output side then
  // sees the same run of enabled samples as the input side, so its count is
  // the position at which each sample was written on the input side.
  logic [31:0]           in_sample_q;
  logic [31:0]           out_sample_q;
  logic [OUTPUT_DELAY:0] line_enable_q;
  logic [11:0]           in_position_q;
  logic [11:0]           out_position_q;
  logic                  in_enable;
  logic                  out_enable;

  assign in_enable  = line_enable_q[0];
  assign out_enable = line_enable_q[OUTPUT_DELAY];

  always_ff @(posedge clk_gated) begin
    if (rst) begin
      line_enable_q  <= '0;
      out_position_q <= '0;
    end else begin
      line_enable_q <= {line_enable_q[OUTPUT_DELAY-1:0], capture_enable};

      if (start_accept) begin
        out_position_q <= '0;
      end else if (out_enable) begin
        out_position_q <= out_position_q + 12'd1;
      end
    end
  end

  // Clip flags of the run. A flag is set by a sample that the output side
  // writes, taken with its enable one stage ahead of out_sample_q. The flags
  // sit on spare flops of the release 2.0 layout, which are clocked by the
  // ungated clock and have no reset pin.
  logic clip_i_q;
  logic clip_q_q;

  always_ff @(posedge clk) begin
    clip_i_q <= ~rst & ~start_accept & (clip_i_q | (out_clip_i & line_enable_q[OUTPUT_DELAY-1]));
    clip_q_q <= ~rst & ~start_accept & (clip_q_q | (out_clip_q & line_enable_q[OUTPUT_DELAY-1]));
  end

  always_ff @(posedge clk_gated) begin
    in_sample_q   <= {in_i, in_q};
    out_sample_q  <= {out_i, out_q};
    in_position_q <= position_q;
  end

  // ==========================================================================
  // Write buses
  // ==========================================================================

  // Half h holds the macros 4h to 4h + 3, one buffer's half in one macro row,
  // and is also the readback group. Only one macro of a half is accessed at a
  // time, so the half has one register each for the address, write enable
  // and write data, fanned out to its four macros.
  localparam int HALVES = 4;

  logic [HALVES-1:0]       half_hold;
  logic [HALVES-1:0]       half_write;
  logic [HALVES-1:0]       half_read;
  logic [HALVES-1:0]       half_we_q;
  logic [HALVES-1:0][7:0]  half_address_q;
  logic [HALVES-1:0][63:0] half_wdata_q;

  for (genvar half = 0; half < HALVES; half++) begin : g_half
    localparam int BUFFER = half / 2;
    localparam int ROW    = half % 2;

    if (BUFFER == 0) begin : g_input
      assign half_hold[half]  = in_enable & ~in_position_q[0] & (in_position_q[11] == 1'(ROW));
      assign half_write[half] = in_enable & in_position_q[0] & (in_position_q[11] == 1'(ROW));
    end else begin : g_output
      assign half_hold[half]  = out_enable & ~out_position_q[0] & (out_position_q[11] == 1'(ROW));
      assign half_write[half] = out_enable & out_position_q[0] & (out_position_q[11] == 1'(ROW));
    end

    assign half_read[half] = read_accept & (read_buffer == 1'(BUFFER))
                           & (read_position[11] == 1'(ROW));

    always_ff @(posedge clk) begin
      if (rst) begin
        half_we_q[half] <= 1'b0;
      end else begin
        half_we_q[half] <= half_write[half];
      end
    end

    // The even sample of a pair is held in the low half of the bus, and the
    // odd one completes the word. The low half takes the next even sample at
    // the edge at which the macro writes, as the chip and write enables also
    // change there, so it relies on the macro's hold check like them.
    // Each half of the bus has its own gate in place of a hold multiplexer.
    // The gates run from clk, because a sample is on the line only while
    // capture is not stopped, when u_gate is open as well.
    logic clk_low;
    logic clk_high;

    dpd_clock_gate u_gate_low (
      .clk       (clk),
      .enable    (half_hold[half]),
      .scan_en   (scan_en),
      .clk_gated (clk_low)
    );

    dpd_clock_gate u_gate_high (
      .clk       (clk),
      .enable    (half_write[half]),
      .scan_en   (scan_en),
      .clk_gated (clk_high)
    );

    always_ff @(posedge clk_low) begin
      half_wdata_q[half][31:0] <= (BUFFER == 0) ? in_sample_q : out_sample_q;
    end

    always_ff @(posedge clk_high) begin
      half_wdata_q[half][63:32] <= (BUFFER == 0) ? in_sample_q : out_sample_q;
    end

    // A read is taken only while capture is STOPPED with no write left on the
    // line, so a read and a write never meet in one half.
    always_ff @(posedge clk_gated) begin
      if (half_write[half]) begin
        half_address_q[half] <= (BUFFER == 0) ? in_position_q[8:1] : out_position_q[8:1];
      end else if (half_read[half]) begin
        half_address_q[half] <= read_position[8:1];
      end
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  // Macro k holds buffer k / 8 (input, output) and ring block k % 8.
  logic [MACROS-1:0]       macro_ce_q;
  logic [MACROS-1:0][63:0] macro_rdata;
  logic [MACROS-1:0]       write_select;
  logic [MACROS-1:0]       read_select;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    localparam int BUFFER = macro / 8;
    localparam int HALF   = macro / 4;
    localparam int BLOCK  = macro % 8;

    if (BUFFER == 0) begin : g_input
      assign write_select[macro] = half_write[HALF] & (in_position_q[10:9] == 2'(BLOCK % 4));
    end else begin : g_output
      assign write_select[macro] = half_write[HALF] & (out_position_q[10:9] == 2'(BLOCK % 4));
    end

    assign read_select[macro] = half_read[HALF] & (read_position[10:9] == 2'(BLOCK % 4));

    always_ff @(posedge clk) begin
      if (rst) begin
        macro_ce_q[macro] <= 1'b0;
      end else begin
        macro_ce_q[macro] <= write_select[macro] | read_select[macro];
      end
    end

    // The macro takes the bus of its half only in cycles with its own chip
    // enable, in which the bus holds its access. The bus value in other
    // cycles belongs to another macro of the half and is not sampled.
    dpd_sram u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (macro_ce_q[macro]),
      .write_enable (half_we_q[HALF]),
      .address      (half_address_q[HALF]),
      .write_data   (half_wdata_q[HALF]),
      .read_data    (macro_rdata[macro])
    );
  end

  // ==========================================================================
  // Drain
  // ==========================================================================

  // Stopped only once no enabled sample is left on the line and the last
  // macro write has been made, so a read never meets a write.
  assign drain_busy = pair_fill_q | (|line_enable_q) | (|macro_ce_q);

  // ==========================================================================
  // Readback
  // ==========================================================================

  // rd_out reaches select_data_q through the half select and the 16-to-1
  // macro select as a two-cycle path, from the edge that clocks the macro to
  // the second edge after it. It holds because the macro keeps rd_out until
  // its next chip enable and the selects keep their value from the accepted
  // read to the next one (read_multicycle_check below). The valid chain
  // keeps done three edges after the access.
  logic                    read_half_q;
  logic [MACROS-1:0]       read_macro_q;
  logic [MACROS-1:0][31:0] half_word;
  logic [31:0]             select_word;
  logic                    select_load;
  logic [31:0]             select_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q   <= 1'b0;
      group_valid_q  <= 1'b0;
      word_valid_q   <= 1'b0;
      select_valid_q <= 1'b0;
    end else begin
      read_valid_q   <= read_accept;
      group_valid_q  <= read_valid_q;
      word_valid_q   <= group_valid_q;
      select_valid_q <= word_valid_q;
    end
  end

  // Selects, held until the next accepted read
  always_ff @(posedge clk_gated) begin
    if (read_accept) begin
      read_half_q  <= read_position[0];
      read_macro_q <= read_select;
    end
  end

  // Half and macro select
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_word
    assign half_word[macro] = read_half_q ? macro_rdata[macro][63:32] : macro_rdata[macro][31:0];
  end

  always_comb begin
    select_word = '0;
    for (int macro = 0; macro < MACROS; macro++) begin
      select_word = select_word | ({32{read_macro_q[macro]}} & half_word[macro]);
    end
  end

  // Load in the last cycle of the path
  // The load enable is a one-cycle path. It drives one clock gate, so that
  // the 32 registers, which the placer spreads towards the macros, need no
  // enable net of their own.
  logic clk_read;

  assign select_load = word_valid_q;

  dpd_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (select_load),
    .scan_en   (scan_en),
    .clk_gated (clk_read)
  );

  always_ff @(posedge clk_read) begin
    select_data_q <= select_word;
  end

`ifndef SYNTHESIS
  // ==========================================================================
  // Read path check
  // ==========================================================================

  // read_multicycle_check guards the two-cycle read path of the functional
  // constraints. It keeps its own copy of each read access, taken from the
  // macro pins (chip enable without write enable), and checks in every func
  // cycle after reset that no capture macro has a chip enable and no select
  // changes in the two cycles of the path, and that select_data_q loads at
  // the second edge after the access and at no other edge.
  // scan_en opens every clock gate, so in shift the read register and the
  // macros are clocked in every cycle and then hold shifted state. An edge
  // with scan_en at 1 therefore disarms the check, and only two consecutive
  // edges of core reset in func mode arm it again, which also clear its
  // history. It starts disarmed, because a random start state is no reset.
  logic              check_func_reset_q = 1'b0;
  logic              check_armed_q = 1'b0;
  logic              check_func;
  logic              check_access;
  logic [1:0]        check_path_q;
  logic              check_load_q;
  logic              check_half_q;
  logic [MACROS-1:0] check_macro_q;
  logic [31:0]       check_data_q;

  assign check_func = (scan_en === 1'b0);

  always_comb begin
    check_access = 1'b0;
    for (int macro = 0; macro < MACROS; macro++) begin
      check_access = check_access | (macro_ce_q[macro] & ~half_we_q[macro / 4]);
    end
  end

  always_ff @(posedge clk) begin : read_multicycle_check
    check_func_reset_q <= check_func && (rst === 1'b1);
    check_armed_q      <= check_func && (check_armed_q || ((rst === 1'b1) && check_func_reset_q));

    if ((rst === 1'b1) || !check_func) begin
      check_path_q <= '0;
    end else begin
      check_path_q <= {check_path_q[0], check_access};
    end
    check_load_q  <= check_path_q[1];
    check_half_q  <= read_half_q;
    check_macro_q <= read_macro_q;
    check_data_q  <= select_data_q;

    if ((check_armed_q === 1'b1) && check_func && (rst === 1'b0)) begin
      if (check_path_q != '0) begin
        path_quiet: assert ((macro_ce_q == '0) && (read_half_q === check_half_q)
                            && (read_macro_q === check_macro_q))
          else $error("read_multicycle_check: chip enable %h or a select change in the read path",
                      macro_ce_q);
      end
      load_cycle: assert (select_load === check_path_q[1])
        else $error("read_multicycle_check: select_data_q load %b, expected %b two edges after the access",
                    select_load, check_path_q[1]);
      load_only: assert ((select_data_q === check_data_q) || (check_load_q === 1'b1))
        else $error("read_multicycle_check: select_data_q changed off the second edge after an access");
    end
  end
`endif

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign done      = done_q;
  assign error     = error_q;
  assign rdata     = error_q ? '0 : select_data_q;
  assign state     = state_q;
  assign armed     = armed_q;
  assign triggered = triggered_q;
  assign wrapped   = wrapped_q;
  assign clip_i    = clip_i_q;
  assign clip_q    = clip_q_q;
  assign position  = position_q;
  assign post      = post_q;

endmodule
