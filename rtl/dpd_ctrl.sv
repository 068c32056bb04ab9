// ----------------------------------------------------------------------------
// dpd_ctrl.sv : register decode and clk_core end of the handshake
// ----------------------------------------------------------------------------
module dpd_ctrl #(
  parameter int FIR_TAPS = 5
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        req,
  input  logic        req_write,
  input  logic [15:2] req_address,
  input  logic [31:0] req_wdata,
  input  logic        req_strobe_ok,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_error,

  output logic        coef_write,
  output logic        coef_swap,
  output logic        coef_cancel,
  output logic [10:2] coef_offset,
  output logic [31:0] coef_data,
  input  logic        coef_done,
  input  logic        coef_error,
  input  logic        coef_active_bank,
  input  logic        coef_pending,
  input  logic        coef_reloading,
  input  logic [4:0]  coef_active_set,

  output logic        capture_control,
  output logic        capture_post_write,
  output logic        capture_read,
  output logic        capture_buffer,
  output logic [11:0] capture_position,
  output logic [31:0] capture_data,
  input  logic        capture_done,
  input  logic        capture_error,
  input  logic [31:0] capture_rdata,
  input  logic [1:0]  capture_state,
  input  logic        capture_armed,
  input  logic        capture_triggered,
  input  logic        capture_wrapped,
  input  logic        capture_clip_i,
  input  logic        capture_clip_q,
  input  logic [11:0] capture_write_position,
  input  logic [11:0] capture_post
);

  // ==========================================================================
  // Address decode
  // ==========================================================================

  localparam logic [23:0] ID_CODE    = 24'h445044;
  localparam logic [3:0]  ID_VERSION = 4'd4;

  localparam logic [2:0] REG_ID          = 3'd0;
  localparam logic [2:0] REG_COEF_STATUS = 3'd1;
  localparam logic [2:0] REG_COEF_SWAP   = 3'd2;
  localparam logic [2:0] REG_COEF_CANCEL = 3'd3;
  localparam logic [2:0] REG_CAP_CTRL    = 3'd4;
  localparam logic [2:0] REG_CAP_POST    = 3'd5;
  localparam logic [2:0] REG_CAP_STATUS  = 3'd6;

  logic        busy_q;
  logic        ack_q;
  logic        start;
  logic        req_q;
  logic        write_q;
  logic [15:2] address_q;
  logic [31:0] wdata_q;
  logic        strobe_ok_q;
  logic        register_space;
  logic        coef_space;
  logic        capture_space;
  logic [2:0]  index;
  logic        write_ok;
  logic        read_ok;

  logic        do_coef_write;
  logic        do_swap;
  logic        do_cancel;
  logic        do_capture_control;
  logic        do_post_write;
  logic        do_capture_read;
  logic        do_local_read;
  logic        do_error;
  logic [31:0] local_rdata;

  // The request is taken into clk_core registers before it is decoded, so
  // the paths from clk_cfg end on plain registers. The payload is stable
  // while req is high.
  always_ff @(posedge clk) begin
    req_q       <= req;
    write_q     <= req_write;
    address_q   <= req_address;
    wdata_q     <= req_wdata;
    strobe_ok_q <= req_strobe_ok;
  end

  assign start          = req_q & ~ack_q & ~busy_q;
  assign index          = address_q[4:2];
  assign register_space = (address_q[15:5] == '0);
  assign coef_space     = (address_q[15:11] == 5'b00010);
  assign capture_space  = (address_q[15:14] == 2'b01) | (address_q[15:14] == 2'b10);
  assign write_ok       = write_q & strobe_ok_q;
  assign read_ok        = ~write_q;

  assign do_coef_write      = write_ok & coef_space;
  assign do_swap            = write_ok & register_space & (index == REG_COEF_SWAP);
  assign do_cancel          = write_ok & register_space & (index == REG_COEF_CANCEL);
  assign do_capture_control = write_ok & register_space & (index == REG_CAP_CTRL);
  assign do_post_write      = write_ok & register_space & (index == REG_CAP_POST);
  assign do_capture_read    = read_ok & capture_space;

  assign do_local_read = read_ok & register_space
                       & ((index == REG_ID) | (index == REG_COEF_STATUS)
                       | (index == REG_CAP_POST) | (index == REG_CAP_STATUS));

  assign do_error = ~(do_coef_write | do_swap | do_cancel | do_capture_control
                    | do_post_write | do_capture_read | do_local_read);

  // Status registers are read as levels, so a read always follows every
  // earlier answered write.
  always_comb begin
    local_rdata = '0;
    case (index)
      REG_ID: begin
        local_rdata = {ID_CODE, ID_VERSION, 4'(FIR_TAPS)};
      end
      REG_COEF_STATUS: begin
        local_rdata[0]    = coef_active_bank;
        local_rdata[1]    = coef_pending;
        local_rdata[2]    = coef_reloading;
        local_rdata[12:8] = coef_active_set;
      end
      REG_CAP_POST: begin
        local_rdata[11:0] = capture_post;
      end
      REG_CAP_STATUS: begin
        local_rdata[1:0]   = capture_state;
        local_rdata[2]     = capture_armed;
        local_rdata[3]     = capture_triggered;
        local_rdata[4]     = capture_wrapped;
        local_rdata[5]     = capture_clip_i;
        local_rdata[6]     = capture_clip_q;
        local_rdata[27:16] = capture_write_position;
      end
      default: begin
        local_rdata = '0;
      end
    endcase
  end

  // ==========================================================================
  // Operation issue and answer
  // ==========================================================================

  logic        coef_write_q;
  logic        coef_swap_q;
  logic        coef_cancel_q;
  logic        capture_control_q;
  logic        post_write_q;
  logic        capture_read_q;
  logic        local_done_q;
  logic        local_error_q;
  logic [31:0] local_rdata_q;
  logic [13:2] offset_q;
  logic [31:0] data_q;
  logic        buffer_q;
  logic [31:0] ack_rdata_q;
  logic        ack_error_q;
  logic        answer;
  logic        answer_error;
  logic [31:0] answer_rdata;

  assign answer = local_done_q | coef_done | capture_done;

  always_comb begin
    answer_error = local_error_q;
    answer_rdata = local_rdata_q;
    if (coef_done) begin
      answer_error = coef_error;
      answer_rdata = '0;
    end else if (capture_done) begin
      answer_error = capture_error;
      answer_rdata = capture_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_write_q      <= 1'b0;
      coef_swap_q       <= 1'b0;
      coef_cancel_q     <= 1'b0;
      capture_control_q <= 1'b0;
      post_write_q      <= 1'b0;
      capture_read_q    <= 1'b0;
      local_done_q      <= 1'b0;
      local_error_q     <= 1'b0;
      local_rdata_q     <= '0;
      busy_q            <= 1'b0;
      // In reset the answer follows the request at once and is an error,
      // so the handshake can close while clk_core is held.
      ack_q             <= req_q;
      ack_error_q       <= 1'b1;
      ack_rdata_q       <= '0;
    end else begin
      // one-cycle operation strobes
      coef_write_q      <= start & do_coef_write;
      coef_swap_q       <= start & do_swap;
      coef_cancel_q     <= start & do_cancel;
      capture_control_q <= start & do_capture_control;
      post_write_q      <= start & do_post_write;
      capture_read_q    <= start & do_capture_read;
      local_done_q      <= start & (do_local_read | do_error);
      local_error_q     <= do_error;
      local_rdata_q     <= local_rdata;

      if (start) begin
        busy_q <= 1'b1;
      end else if (answer) begin
        busy_q <= 1'b0;
      end

      if (answer) begin
        ack_q       <= 1'b1;
        ack_error_q <= answer_error;
        ack_rdata_q <= answer_error ? '0 : answer_rdata;
      end else if (~req_q) begin
        ack_q <= 1'b0;
      end
    end
  end

  // Operation payload
  always_ff @(posedge clk) begin
    if (start) begin
      offset_q <= address_q[13:2];
      data_q   <= wdata_q;
      buffer_q <= address_q[15];
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign ack       = ack_q;
  assign ack_rdata = ack_rdata_q;
  assign ack_error = ack_error_q;

  assign coef_write  = coef_write_q;
  assign coef_swap   = coef_swap_q;
  assign coef_cancel = coef_cancel_q;
  assign coef_offset = offset_q[10:2];
  assign coef_data   = data_q;

  assign capture_control    = capture_control_q;
  assign capture_post_write = post_write_q;
  assign capture_read       = capture_read_q;
  assign capture_buffer     = buffer_q;
  assign capture_position   = offset_q[13:2];
  assign capture_data       = data_q;

endmodule
