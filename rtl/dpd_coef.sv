// ----------------------------------------------------------------------------
// dpd_coef.sv : coefficient banks, swap control and staging set
// ----------------------------------------------------------------------------
module dpd_coef (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             frame,
  output logic             marker_out,
  input  logic             marker_done,

  input  logic             write,
  input  logic             swap,
  input  logic             cancel,
  input  logic [10:2]      offset,
  input  logic [31:0]      data,
  output logic             done,
  output logic             error,

  output logic             active_bank,
  output logic             pending,
  output logic             reloading,
  output logic [4:0]       active_set,

  output logic [17:0]      a0,
  output logic [17:0]      a1,
  output logic [17:0]      a2,
  output logic [17:0]      a3,
  output logic [17:0]      p0,
  output logic [17:0]      p1,
  output logic [17:0]      p2,
  output logic [5:0][17:0] h_i,
  output logic [5:0][17:0] h_q,
  output logic [5:0][18:0] h_sum
);

  // ==========================================================================
  // Swap state machine
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE,
    ARMED,
    RELOAD
  } swap_state_t;

  localparam int MARKER_DISTANCE = 16;

  swap_state_t state_q;
  logic        active_bank_q;
  logic [4:0]  active_set_q;
  logic [4:0]  swap_set_q;
  logic        reading_q;
  logic [2:0]  read_word_q;
  logic [3:0]  sample_count_q;
  logic        marker_sent_q;
  logic        marker_q;
  logic        done_q;
  logic        error_q;

  logic [4:0]  write_set;
  logic [2:0]  write_word;
  logic        write_half;
  logic        strobe;
  logic        write_accept;
  logic        swap_accept;
  logic        cancel_accept;
  logic        upper_write;

  assign write_set  = offset[10:6];
  assign write_word = offset[5:3];
  assign write_half = offset[2];

  // A cancel decided in the cycle of the strobe loses to the strobe.
  assign strobe        = (state_q == ARMED) & frame;
  assign write_accept  = write & (state_q == IDLE);
  assign swap_accept   = swap & (state_q == IDLE);
  assign cancel_accept = cancel & (state_q == ARMED) & ~strobe;
  assign upper_write   = write_accept & write_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q        <= IDLE;
      active_bank_q  <= 1'b0;
      active_set_q   <= '0;
      swap_set_q     <= '0;
      reading_q      <= 1'b0;
      read_word_q    <= '0;
      sample_count_q <= '0;
      marker_sent_q  <= 1'b0;
      marker_q       <= 1'b0;
      done_q         <= 1'b0;
      error_q        <= 1'b0;
    end else begin
      // request answer
      done_q  <= write | swap | cancel;
      error_q <= (write & ~write_accept) | (swap & ~swap_accept) | (cancel & ~cancel_accept);

      // state
      case (state_q)
        IDLE: begin
          if (swap_accept) begin
            state_q    <= ARMED;
            swap_set_q <= data[4:0];
          end
        end
        ARMED: begin
          if (strobe) begin
            state_q        <= RELOAD;
            active_bank_q  <= ~active_bank_q;
            active_set_q   <= swap_set_q;
            reading_q      <= 1'b1;
            read_word_q    <= '0;
            sample_count_q <= '0;
            marker_sent_q  <= 1'b0;
          end else if (cancel_accept) begin
            state_q <= IDLE;
          end
        end
        RELOAD: begin
          if (marker_done) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase

      // reload reads, words 0 to 6 of the set
      if (reading_q) begin
        read_word_q <= read_word_q + 3'd1;
        if (read_word_q == 3'd6) begin
          reading_q <= 1'b0;
        end
      end

      // The marker rides on the sample MARKER_DISTANCE cycles after the
      // strobe sample, counted at the input stage output.
      marker_q <= 1'b0;
      if ((state_q == RELOAD) & ~marker_sent_q) begin
        sample_count_q <= sample_count_q + 4'd1;
        if (sample_count_q == 4'(MARKER_DISTANCE - 2)) begin
          marker_q      <= 1'b1;
          marker_sent_q <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Gated registers
  // ==========================================================================

  logic gate_enable;
  logic clk_gated;

  assign gate_enable = rst | (state_q == RELOAD) | write;

  dpd_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .clk_gated (clk_gated)
  );

  // Write data, shared by both banks
  // Only the idle bank is written, so one register pair drives the data pins
  // of both macros. The low half is taken at its own write and completes the
  // word when the upper half arrives.
  logic [63:0] wdata_q;

  always_ff @(posedge clk_gated) begin
    if (rst) begin
      wdata_q[31:0] <= '0;
    end else if (write_accept & ~write_half) begin
      wdata_q[31:0] <= data;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (upper_write) begin
      wdata_q[63:32] <= data;
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [1:0]       bank_ce_q;
  logic [1:0]       bank_we_q;
  logic [1:0][7:0]  bank_address_q;
  logic [1:0][63:0] bank_rdata;
  logic [1:0][53:0] bank_rdata_q;
  logic [1:0]       bank_read_q;
  logic [1:0]       bank_loaded_q;
  logic [2:0]       issue_word_q;
  logic [2:0]       out_word_q;
  logic [2:0]       load_word_q;

  // Enables and read tags run on the free clock so that they drop in the
  // cycle after a single access. A bank's read tag is set in the cycle its
  // rd_out is valid, and its loaded tag in the cycle after.
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce_q     <= '0;
      bank_we_q     <= '0;
      bank_read_q   <= '0;
      bank_loaded_q <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        bank_ce_q[bank] <= (upper_write & (bank != 32'(active_bank_q)))
                         | (reading_q & (bank == 32'(active_bank_q)));
        bank_we_q[bank] <= upper_write & (bank != 32'(active_bank_q));
      end
      bank_read_q   <= bank_ce_q & ~bank_we_q;
      bank_loaded_q <= bank_read_q;
    end
  end

  always_ff @(posedge clk_gated) begin
    issue_word_q <= read_word_q;
    out_word_q   <= issue_word_q;
    load_word_q  <= out_word_q;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic idle_bank;

    assign idle_bank = (bank != 32'(active_bank_q));

    always_ff @(posedge clk_gated) begin
      if (upper_write & idle_bank) begin
        bank_address_q[bank] <= {write_set, write_word};
      end else if (reading_q & ~idle_bank) begin
        bank_address_q[bank] <= {active_set_q, read_word_q};
      end
    end

    // Read data
    // Bits 63:54 of a word are stored but never loaded. The gate runs from
    // clk, because reads are issued only in RELOAD, when u_gate is open.
    logic clk_read;

    dpd_clock_gate u_gate_read (
      .clk       (clk),
      .enable    (bank_read_q[bank]),
      .scan_en   (scan_en),
      .clk_gated (clk_read)
    );

    always_ff @(posedge clk_read) begin
      bank_rdata_q[bank] <= bank_rdata[bank][53:0];
    end

    dpd_sram u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (bank_ce_q[bank]),
      .write_enable (bank_we_q[bank]),
      .address      (bank_address_q[bank]),
      .write_data   (wdata_q),
      .read_data    (bank_rdata[bank])
    );
  end

  // ==========================================================================
  // Staging set
  // ==========================================================================

  // Nineteen 18-bit fields in seven words, loaded in the order of the set
  // layout, reset to the pass-through set.
  localparam int FIELDS = 19;
  localparam int WORDS  = 7;

  // a0 and hI_0 are one (bit 15) in the pass-through set
  localparam logic [FIELDS-1:0] UNITY_FIELDS = FIELDS'(1) | (FIELDS'(1) << 7);

  logic [FIELDS-1:0][17:0] field;
  logic                    load_valid;
  logic [1:0]              load_select;
  logic [53:0]             load_data;

  // Bank data is masked during reset, so the reset loads zeros through the
  // load path and only the two unity bits need a term of their own.
  assign load_valid  = |bank_loaded_q;
  assign load_select = bank_loaded_q & {2{~rst}};
  assign load_data   = ({54{load_select[0]}} & bank_rdata_q[0])
                     | ({54{load_select[1]}} & bank_rdata_q[1]);

  // Each word has its own clock gate, open in its load cycle and in reset,
  // so the fields need no hold path.
  for (genvar word = 0; word < WORDS; word++) begin : g_word
    localparam int FIRST = 3 * word;
    localparam int SLOTS = (FIELDS - FIRST < 3) ? FIELDS - FIRST : 3;

    logic                   word_enable;
    logic                   clk_word;
    logic [SLOTS-1:0][17:0] field_q;

    assign word_enable = rst | (load_valid & (load_word_q == 3'(word)));

    dpd_clock_gate u_gate (
      .clk       (clk),
      .enable    (word_enable),
      .scan_en   (scan_en),
      .clk_gated (clk_word)
    );

    always_ff @(posedge clk_word) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        field_q[slot] <= load_data[18 * slot +: 18];
        if (UNITY_FIELDS[FIRST + slot]) begin
          field_q[slot][15] <= load_data[18 * slot + 15] | rst;
        end
      end
    end

    assign field[FIRST +: SLOTS] = field_q;
  end

  assign a0 = field[0];
  assign a1 = field[1];
  assign a2 = field[2];
  assign a3 = field[3];
  assign p0 = field[4];
  assign p1 = field[5];
  assign p2 = field[6];

  for (genvar tap = 0; tap < 6; tap++) begin : g_tap
    assign h_i[tap] = field[7 + 2 * tap];
    assign h_q[tap] = field[8 + 2 * tap];
  end

  // Tap sums hI + hQ for the FIR
  // Each sum follows its fields one cycle later, off the reload path. The
  // gate stays open for the rest of the reload, so the sums are complete long
  // before the marker loads the taps.
  logic [5:0][18:0] tap_sum_q;

  for (genvar tap = 0; tap < 6; tap++) begin : g_sum
    always_ff @(posedge clk_gated) begin
      if (rst) begin
        tap_sum_q[tap] <= (tap == 0) ? 19'd32768 : 19'd0;
      end else begin
        tap_sum_q[tap] <= {h_i[tap][17], h_i[tap]} + {h_q[tap][17], h_q[tap]};
      end
    end

    assign h_sum[tap] = tap_sum_q[tap];
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign marker_out  = marker_q;
  assign done        = done_q;
  assign error       = error_q;
  assign active_bank = active_bank_q;
  assign pending     = (state_q != IDLE);
  assign reloading   = (state_q == RELOAD);
  assign active_set  = active_set_q;

endmodule
