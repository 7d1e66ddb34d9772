module lrc_mbist_ctrl (
  input             clk,
  input             rst_n,

  input             start_req,
  output reg        start_ack,
  input             idle,
  output reg        stop,
  output            stopping,

  output reg        bist_en,
  output reg        bist_men,
  output reg        bist_wen,
  output reg        bist_ren,
  output reg [8:0]  bist_addr,
  output reg        bist_data,
  output reg        bist_clear,
  input      [23:0] bist_fail,

  output reg        running,
  output reg        done,
  output reg        refused,
  output reg [23:0] fail_flags
);

  localparam [2:0] IDLE     = 3'd0;
  localparam [2:0] ENTRY    = 3'd1;
  localparam [2:0] RUN      = 3'd2;
  localparam [2:0] DRAIN    = 3'd3;
  localparam [2:0] EXIT     = 3'd4;
  localparam [2:0] HOLD     = 3'd5;
  localparam [2:0] FINISHED = 3'd6;

  // the collar keeps the enables low for two cycles after BIST_EN moves
  localparam [4:0] ENTRY_CYCLES = 5'd4;
  // fail flags reach bist_fail four cycles after the last read enters the port
  localparam [4:0] DRAIN_CYCLES = 5'd8;
  localparam [4:0] EXIT_CYCLES  = 5'd4;
  // the fail flags settle in the tck domain before done rises there, so the gap
  // exceeds one tck period
  localparam [4:0] HOLD_CYCLES  = 5'd16;

  localparam [2:0] LAST_ELEMENT = 3'd5;

  // start request from the TAP
  wire req_sync;

  lrc_sync #(
    .W (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_req),
    .q     (req_sync)
  );

  // a request still up when the core leaves reset is acknowledged but not acted on
  reg [2:0] settle;
  reg       armed;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle    <= 3'b000;
      armed     <= 1'b0;
      start_ack <= 1'b0;
    end else begin
      settle    <= {settle[1:0], 1'b1};
      armed     <= armed | (settle[2] & ~req_sync);
      start_ack <= req_sync;
    end
  end

  wire start = armed & req_sync & ~start_ack;

  // march c- position
  reg [2:0] state;
  reg [4:0] wait_count;
  reg [2:0] element;
  reg [8:0] word;
  reg       second;

  wire two_ops      = (element != 3'd0) & (element != LAST_ELEMENT);
  wire read_op      = (element == LAST_ELEMENT) | (two_ops & ~second);
  wire descending   = (element == 3'd3) | (element == 3'd4);
  wire read_value   = (element == 3'd2) | (element == 3'd4);
  wire write_value  = (element == 3'd1) | (element == 3'd3);
  wire element_end  = (&word) & (~two_ops | second);

  // stop as it is after this edge, so that the census port closes at the
  // edge at which a start is taken. It takes the start as the state machine
  // below does, so that an unknown request before the TAP's reset leaves it
  // as it leaves stop.
  reg stopping_now;

  always @(*) begin
    stopping_now = stop;
    if ((state == IDLE) && start && idle)
      stopping_now = 1'b1;
  end

  assign stopping = stopping_now;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= 5'd0;
      element    <= 3'd0;
      word       <= 9'd0;
      second     <= 1'b0;
      stop       <= 1'b0;
      running    <= 1'b0;
      done       <= 1'b0;
      refused    <= 1'b0;
      fail_flags <= 24'd0;
      bist_en    <= 1'b0;
      bist_men   <= 1'b0;
      bist_wen   <= 1'b0;
      bist_ren   <= 1'b0;
      bist_addr  <= 9'd0;
      bist_data  <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_men   <= 1'b0;
      bist_wen   <= 1'b0;
      bist_ren   <= 1'b0;
      bist_clear <= 1'b0;
      wait_count <= wait_count + 1'b1;

      case (state)
        IDLE: begin
          wait_count <= 5'd0;
          if (start) begin
            if (idle) begin
              stop       <= 1'b1;
              running    <= 1'b1;
              refused    <= 1'b0;
              bist_en    <= 1'b1;
              bist_clear <= 1'b1;
              state      <= ENTRY;
            end else begin
              refused <= 1'b1;
            end
          end
        end

        ENTRY: begin
          if (wait_count == ENTRY_CYCLES - 1'b1) begin
            element <= 3'd0;
            word    <= 9'd0;
            second  <= 1'b0;
            state   <= RUN;
          end
        end

        RUN: begin
          bist_men   <= 1'b1;
          bist_wen   <= ~read_op;
          bist_ren   <= read_op;
          bist_addr  <= descending ? ~word : word;
          bist_data  <= read_op ? read_value : write_value;
          fail_flags <= fail_flags | bist_fail;
          second     <= two_ops & ~second;
          if (~two_ops | second)
            word <= word + 1'b1;
          wait_count <= 5'd0;
          if (element_end) begin
            element <= element + 1'b1;
            if (element == LAST_ELEMENT)
              state <= DRAIN;
          end
        end

        DRAIN: begin
          fail_flags <= fail_flags | bist_fail;
          if (wait_count == DRAIN_CYCLES - 1'b1) begin
            wait_count <= 5'd0;
            bist_en    <= 1'b0;
            state      <= EXIT;
          end
        end

        EXIT: begin
          if (wait_count == EXIT_CYCLES - 1'b1) begin
            wait_count <= 5'd0;
            state      <= HOLD;
          end
        end

        HOLD: begin
          if (wait_count == HOLD_CYCLES - 1'b1) begin
            running <= 1'b0;
            done    <= 1'b1;
            state   <= FINISHED;
          end
        end

        default: begin
          state <= FINISHED;
        end
      endcase
    end
  end

endmodule
