module lrc_reg_port (
  input             clk,
  input             rst_n,

  input             reg_req,
  output reg        reg_ack,
  input             reg_we,
  input      [15:0] reg_addr,
  input      [31:0] reg_wdata,
  output reg [31:0] reg_rdata,

  output reg        xfer_req,
  output reg        xfer_we,
  output reg [15:0] xfer_addr,
  output reg [31:0] xfer_wdata,
  input             xfer_ack,
  input      [31:0] xfer_rdata
);

  localparam [1:0] SETTLE   = 2'd0;
  localparam [1:0] IDLE     = 2'd1;
  localparam [1:0] WAIT_ACK = 2'd2;
  localparam [1:0] ACKED    = 2'd3;

  wire ack_sync;

  lrc_sync #(
    .W (1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xfer_ack),
    .q     (ack_sync)
  );

  reg [1:0] state;
  reg [1:0] settle_count;

  // after a reset, wait until the acknowledge of a cut-off access can show
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= SETTLE;
      settle_count <= 2'd0;
      xfer_req     <= 1'b0;
      reg_ack      <= 1'b0;
      reg_rdata    <= 32'd0;
    end else begin
      case (state)
        SETTLE: begin
          settle_count <= settle_count + 1'b1;
          if (&settle_count)
            state <= IDLE;
        end

        IDLE: begin
          if (reg_req & ~ack_sync) begin
            xfer_req <= 1'b1;
            state    <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (ack_sync) begin
            xfer_req  <= 1'b0;
            reg_ack   <= 1'b1;
            reg_rdata <= xfer_rdata;
            state     <= ACKED;
          end
        end

        default: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            state   <= IDLE;
          end
        end
      endcase
    end
  end

  // held for the core domain, so these registers have no reset
  always @(posedge clk) begin
    if ((state == IDLE) & reg_req & ~ack_sync) begin
      xfer_we    <= reg_we;
      xfer_addr  <= reg_addr;
      xfer_wdata <= reg_wdata;
    end
  end

endmodule
