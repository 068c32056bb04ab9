// ----------------------------------------------------------------------------
// compare_axi_master.sv : AXI4-Lite master of one compared copy
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module compare_axi_master (
  input  logic        clk_cfg,
  output logic [15:0] s_axi_awaddr,
  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  input  logic [1:0]  s_axi_bresp,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  output logic [15:0] s_axi_araddr,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready
);

  localparam int TIMEOUT = 400;

  initial begin
    s_axi_awaddr  = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
  end

  // One transfer
  // Inputs change and readies are looked at on the falling edge of clk_cfg,
  // so a ready seen there completes its transfer on the next rising edge.
  // The delays count clk_cfg cycles: before the address, before the data and
  // before the response ready. cycles is the transfer's length from its first
  // valid to its response, and hung is set if it ran past TIMEOUT.
  task automatic transfer(input  bit          write,
                          input  logic [15:0] address,
                          input  logic [31:0] data,
                          input  logic [3:0]  strobe,
                          input  int          address_delay,
                          input  int          data_delay,
                          input  int          ready_delay,
                          output logic [1:0]  response,
                          output logic [31:0] rdata,
                          output int          cycles,
                          output bit          hung);
    bit address_taken;
    bit data_taken;
    int waited;

    cycles = 0;
    hung   = 1'b0;
    rdata  = '0;
    data_taken = !write;

    while (!(address_taken && data_taken)) begin
      if (!address_taken && cycles >= address_delay) begin
        if (write) begin
          s_axi_awaddr  = address;
          s_axi_awvalid = 1'b1;
        end else begin
          s_axi_araddr  = address;
          s_axi_arvalid = 1'b1;
        end
      end
      if (!data_taken && cycles >= data_delay) begin
        s_axi_wdata  = data;
        s_axi_wstrb  = strobe;
        s_axi_wvalid = 1'b1;
      end
      #1;
      address_taken |= write ? (s_axi_awvalid && s_axi_awready === 1'b1)
                             : (s_axi_arvalid && s_axi_arready === 1'b1);
      data_taken    |= s_axi_wvalid && s_axi_wready === 1'b1;
      @(negedge clk_cfg);
      cycles++;
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
      end
      if (cycles > TIMEOUT) begin
        hung = 1'b1;
        return;
      end
    end

    waited = 0;
    forever begin
      if (waited >= ready_delay) begin
        s_axi_bready = write;
        s_axi_rready = !write;
      end
      #1;
      if (s_axi_bready && s_axi_bvalid === 1'b1) begin
        response = s_axi_bresp;
        break;
      end
      if (s_axi_rready && s_axi_rvalid === 1'b1) begin
        response = s_axi_rresp;
        rdata    = s_axi_rdata;
        break;
      end
      if (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1) begin
        waited++;
      end
      @(negedge clk_cfg);
      cycles++;
      if (cycles > TIMEOUT) begin
        hung = 1'b1;
        return;
      end
    end
    @(negedge clk_cfg);
    cycles++;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

endmodule
