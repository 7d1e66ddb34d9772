module lrc_reg_file (
  input             clk,
  input             rst_n,

  input             xfer_req,
  input             xfer_we,
  input      [15:0] xfer_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input      [31:0] xfer_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg        xfer_ack,
  output reg [31:0] xfer_rdata,

  input             order_error,
  input      [1:0]  order_error_stripe,
  input             idle,
  input             mbist_running,
  input             mbist_done,
  input      [23:0] mbist_fail,
  input      [15:0] row_count,
  input      [15:0] row_cycles,
  input             row_overrun,
  input      [7:0]  id_release,

  output reg [1:0]  config_passes,
  output reg [6:0]  config_margin,
  output reg        config_tolerance
);

  localparam [15:0] ADDR_ID         = 16'h0000;
  localparam [15:0] ADDR_CONFIG     = 16'h0004;
  localparam [15:0] ADDR_STATUS     = 16'h0008;
  localparam [15:0] ADDR_ROW_COUNT  = 16'h000c;
  localparam [15:0] ADDR_ROW_CYCLES = 16'h0010;
  localparam [23:0] ID_VALUE        = 24'h4c5243;

  wire req_sync;

  lrc_sync #(
    .W (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xfer_req),
    .q     (req_sync)
  );

  // request capture
  reg [2:0]  settle;
  reg        pending;
  reg        access_we;
  reg [15:0] access_addr;
  reg [9:0]  access_wdata;

  wire capture = req_sync & ~xfer_ack & ~pending & settle[2];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle       <= 3'b000;
      pending      <= 1'b0;
      xfer_ack     <= 1'b0;
      access_we    <= 1'b0;
      access_addr  <= 16'd0;
      access_wdata <= 10'd0;
    end else begin
      settle <= {settle[1:0], 1'b1};
      if (capture) begin
        pending      <= 1'b1;
        access_we    <= xfer_we;
        access_addr  <= xfer_addr;
        access_wdata <= {xfer_wdata[16], xfer_wdata[14:8], xfer_wdata[1:0]};
      end
      if (pending) begin
        pending  <= 1'b0;
        xfer_ack <= 1'b1;
      end else if (!req_sync) begin
        xfer_ack <= 1'b0;
      end
    end
  end

  wire write        = pending & access_we;
  wire write_config = write & (access_addr == ADDR_CONFIG);
  wire clear_error  = write & (access_addr == ADDR_STATUS) & access_wdata[0];
  wire clear_overrun = write & (access_addr == ADDR_STATUS) & access_wdata[5];

  // registers
  reg       error_flag;
  reg [1:0] error_stripe;
  reg       overrun_flag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_passes    <= 2'd3;
      config_margin    <= 7'd8;
      config_tolerance <= 1'b1;
      error_flag       <= 1'b0;
      error_stripe     <= 2'd0;
      overrun_flag     <= 1'b0;
    end else begin
      if (write_config) begin
        config_passes    <= access_wdata[1:0];
        config_margin    <= access_wdata[8:2];
        config_tolerance <= access_wdata[9];
      end
      if (order_error & ~error_flag)
        error_stripe <= order_error_stripe;
      error_flag <= order_error | (error_flag & ~clear_error);
      overrun_flag <= row_overrun | (overrun_flag & ~clear_overrun);
    end
  end

  // read data
  reg [31:0] read_value;

  always @(*) begin
    case (access_addr)
      ADDR_ID:         read_value = {ID_VALUE, id_release};
      ADDR_CONFIG:     read_value = {15'd0, config_tolerance, 1'b0, config_margin, 6'd0, config_passes};
      ADDR_STATUS:     read_value = {20'd0, overrun_flag, |mbist_fail, mbist_done, mbist_running, 3'd0, idle, error_stripe, 1'b0, error_flag};
      ADDR_ROW_COUNT:  read_value = {16'd0, row_count};
      ADDR_ROW_CYCLES: read_value = {16'd0, row_cycles};
      default:         read_value = 32'd0;
    endcase
  end

  // held for the cfg domain, so a core reset must not change it under a capture
  always @(posedge clk) begin
    if (pending)
      xfer_rdata <= access_we ? 32'd0 : read_value;
  end

endmodule
