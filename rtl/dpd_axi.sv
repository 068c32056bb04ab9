// ----------------------------------------------------------------------------
// dpd_axi.sv : AXI4-Lite slave, clk_cfg end of the handshake
// ----------------------------------------------------------------------------
module dpd_axi (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst,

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

  output logic        req,
  output logic        req_write,
  output logic [15:2] req_address,
  output logic [31:0] req_wdata,
  output logic        req_strobe_ok,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  // ==========================================================================
  // Transfer state
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    REQUEST,
    RESPOND
  } bridge_state_t;

  bridge_state_t state_q;
  bridge_state_t state_d;

  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        aw_taken_q;
  logic        w_taken_q;
  logic        write_q;
  logic        req_q;
  logic [15:2] address_q;
  logic [31:0] wdata_q;
  logic        strobe_ok_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic        error_q;
  logic [31:0] rdata_q;

  logic        aw_handshake;
  logic        w_handshake;
  logic        ar_handshake;
  logic        aw_have;
  logic        w_have;
  logic        free;

  assign aw_handshake = s_axi_awvalid & awready_q;
  assign w_handshake  = s_axi_wvalid & wready_q;
  assign ar_handshake = s_axi_arvalid & arready_q;
  assign aw_have      = aw_taken_q | aw_handshake;
  assign w_have       = w_taken_q | w_handshake;

  // A new transfer is chosen only once the previous handshake has closed on
  // both sides and clk_core is out of reset.
  assign free = ~req_q & ~ack & ~core_rst;

  always_comb begin
    state_d = state_q;
    case (state_q)
      IDLE: begin
        if (free & (s_axi_awvalid | s_axi_wvalid)) begin
          state_d = WRITE_ACCEPT;
        end else if (free & s_axi_arvalid) begin
          state_d = READ_ACCEPT;
        end
      end
      WRITE_ACCEPT: begin
        if (aw_have & w_have) begin
          state_d = REQUEST;
        end
      end
      READ_ACCEPT: begin
        if (ar_handshake) begin
          state_d = REQUEST;
        end
      end
      REQUEST: begin
        if (ack) begin
          state_d = RESPOND;
        end
      end
      RESPOND: begin
        if ((bvalid_q & s_axi_bready) | (rvalid_q & s_axi_rready)) begin
          state_d = IDLE;
        end
      end
      default: begin
        state_d = IDLE;
      end
    endcase
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q    <= IDLE;
      awready_q  <= 1'b0;
      wready_q   <= 1'b0;
      arready_q  <= 1'b0;
      aw_taken_q <= 1'b0;
      w_taken_q  <= 1'b0;
      req_q      <= 1'b0;
      bvalid_q   <= 1'b0;
      rvalid_q   <= 1'b0;
      error_q    <= 1'b0;
      rdata_q    <= '0;
    end else begin
      state_q <= state_d;

      // address and data channels
      awready_q <= (state_d == WRITE_ACCEPT) & ~aw_have & ~core_rst;
      wready_q  <= (state_d == WRITE_ACCEPT) & ~w_have & ~core_rst;
      arready_q <= (state_d == READ_ACCEPT) & ~ar_handshake & ~core_rst;

      if (state_q == WRITE_ACCEPT) begin
        aw_taken_q <= aw_have & ~w_have;
        w_taken_q  <= w_have & ~aw_have;
      end

      // request to clk_core
      if (state_d == REQUEST) begin
        req_q <= 1'b1;
      end else if (state_q == REQUEST) begin
        req_q <= 1'b0;
      end

      // response
      if ((state_q == REQUEST) & ack) begin
        bvalid_q <= write_q;
        rvalid_q <= ~write_q;
        error_q  <= ack_error;
        // A write answer carries no read data, and the capture unit's read
        // register is unknown until its first read, so writes load zero.
        if (write_q) begin
          rdata_q <= '0;
        end else begin
          rdata_q <= ack_rdata;
        end
      end else if (state_q == RESPOND) begin
        if (s_axi_bready) begin
          bvalid_q <= 1'b0;
        end
        if (s_axi_rready) begin
          rvalid_q <= 1'b0;
        end
      end
    end
  end

  // Request payload, held while req is high
  always_ff @(posedge clk) begin
    if ((state_q == IDLE) & (state_d == READ_ACCEPT)) begin
      write_q <= 1'b0;
    end else if ((state_q == IDLE) & (state_d == WRITE_ACCEPT)) begin
      write_q <= 1'b1;
    end

    if (aw_handshake) begin
      address_q <= s_axi_awaddr[15:2];
    end else if (ar_handshake) begin
      address_q <= s_axi_araddr[15:2];
    end

    if (w_handshake) begin
      wdata_q     <= s_axi_wdata;
      strobe_ok_q <= &s_axi_wstrb;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // The own reset masks the handshake outputs at once, so no transfer is
  // offered or answered in the cycle that the reset reaches the registers.
  assign s_axi_awready = awready_q & ~rst;
  assign s_axi_wready  = wready_q & ~rst;
  assign s_axi_arready = arready_q & ~rst;
  assign s_axi_bvalid  = bvalid_q & ~rst;
  assign s_axi_rvalid  = rvalid_q & ~rst;
  assign s_axi_bresp   = {error_q, 1'b0};
  assign s_axi_rresp   = {error_q, 1'b0};
  assign s_axi_rdata   = rdata_q;

  assign req           = req_q;
  assign req_write     = write_q;
  assign req_address   = address_q;
  assign req_wdata     = wdata_q;
  assign req_strobe_ok = strobe_ok_q;

endmodule
