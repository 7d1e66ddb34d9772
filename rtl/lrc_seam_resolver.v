module lrc_seam_resolver #(
  parameter D = 48
) (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              run,

  input      [1:0]   config_passes,
  input      [6:0]   config_margin,
  input              config_tolerance,
  output reg [1:0]   cfg_passes,
  output reg [6:0]   cfg_margin,
  output reg         cfg_tolerance,

  input      [3:0]   sm_row_ready,
  output reg         sm_cmd_valid,
  output reg [2:0]   sm_cmd,
  output reg [111:0] sm_bounds,
  input      [3:0]   sm_done,
  input      [103:0] sm_summary,

  output     [2:0]   west_valid,
  output     [2:0]   west_op,
  output     [26:0]  west_addr,
  output     [17:0]  west_e1,
  input      [2:0]   west_rvalid,
  input      [23:0]  west_rdata,

  output     [2:0]   east_valid,
  output     [2:0]   east_op,
  output     [26:0]  east_addr,
  output     [17:0]  east_cd,
  input      [2:0]   east_rvalid,
  input      [20:0]  east_rdata,

  output             idle,
  output reg [15:0]  row_count,
  output reg [15:0]  row_cycles,
  output             row_overrun
);

  localparam SPAN = D - 1;

  localparam [2:0] CMD_CLAIM   = 3'd1;
  localparam [2:0] CMD_CONFIRM = 3'd2;
  localparam [2:0] CMD_LABEL   = 3'd3;
  localparam [2:0] CMD_OUTPUT  = 3'd4;

  localparam [3:0] IDLE        = 4'd0;
  localparam [3:0] START       = 4'd1;
  localparam [3:0] WAIT_DONE   = 4'd2;
  localparam [3:0] SEAM_READ   = 4'd3;
  localparam [3:0] SEAM_ARRIVE = 4'd4;
  localparam [3:0] SEAM_CHECK  = 4'd5;
  localparam [3:0] SEAM_DRAIN  = 4'd6;
  localparam [3:0] SUMMARY     = 4'd7;
  localparam [3:0] BOUNDS      = 4'd8;
  localparam [3:0] ROW_GAP     = 4'd9;

  // lane stage 3 plus the five-cycle read latency, so that every seam
  // access has taken effect before the next command is given
  localparam [6:0] DRAIN_CYCLES = 7'd8;

  // the partitions' sm_row_ready runs through port registers, so it is not
  // looked at for a few cycles after a row
  localparam [6:0] GAP_CYCLES   = 7'd4;
  localparam [6:0] READ_LAST    = SPAN - 1;
  localparam [6:0] CHECK_LAST   = SPAN + 1;

  reg  [3:0]  state;
  reg  [6:0]  count;
  reg  [1:0]  pass_number;
  reg  [3:0]  done_seen;
  reg  [15:0] cycle_counter;
  wire [3:0]  done_all = done_seen | sm_done;
  wire [2:0]  lane_arrived;

  wire [1:0] passes     = (cfg_passes == 2'd3) ? 2'd3 : 2'd2;
  wire       last_pass  = (pass_number == passes);
  wire [2:0] next_pass  = (pass_number + 1'b1 == passes) ? CMD_CONFIRM : CMD_CLAIM;

  // configuration copy, frozen while a row is in flight
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_passes    <= 2'd3;
      cfg_margin    <= 7'd8;
      cfg_tolerance <= 1'b1;
    end else if (state == IDLE) begin
      cfg_passes    <= config_passes;
      cfg_margin    <= config_margin;
      cfg_tolerance <= config_tolerance;
    end
  end

  // command sequence
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      count        <= 7'd0;
      pass_number  <= 2'd0;
      done_seen    <= 4'b0000;
      sm_cmd_valid <= 1'b0;
      sm_cmd       <= 3'd0;
    end else begin
      sm_cmd_valid <= 1'b0;
      count        <= count + 1'b1;
      case (state)
        IDLE: begin
          if (run & (&sm_row_ready))
            state <= START;
        end

        START: begin
          sm_cmd_valid <= 1'b1;
          sm_cmd       <= CMD_CLAIM;
          pass_number  <= 2'd1;
          done_seen    <= 4'b0000;
          state        <= WAIT_DONE;
        end

        WAIT_DONE: begin
          done_seen <= done_all;
          count     <= 7'd0;
          if (&done_all) begin
            if (sm_cmd == CMD_LABEL)
              state <= SUMMARY;
            else if (sm_cmd == CMD_OUTPUT)
              state <= ROW_GAP;
            else
              state <= SEAM_READ;
          end
        end

        SEAM_READ: begin
          if (count == READ_LAST)
            state <= SEAM_ARRIVE;
        end

        SEAM_ARRIVE: begin
          count <= 7'd0;
          if (&lane_arrived)
            state <= SEAM_CHECK;
        end

        SEAM_CHECK: begin
          if (count == CHECK_LAST) begin
            count <= 7'd0;
            state <= SEAM_DRAIN;
          end
        end

        SEAM_DRAIN: begin
          if (count == DRAIN_CYCLES - 1'b1) begin
            sm_cmd_valid <= 1'b1;
            done_seen    <= 4'b0000;
            state        <= WAIT_DONE;
            if (last_pass) begin
              sm_cmd <= CMD_LABEL;
            end else begin
              sm_cmd      <= next_pass;
              pass_number <= pass_number + 1'b1;
            end
          end
        end

        SUMMARY: begin
          state <= BOUNDS;
        end

        BOUNDS: begin
          sm_cmd_valid <= 1'b1;
          sm_cmd       <= CMD_OUTPUT;
          done_seen    <= 4'b0000;
          state        <= WAIT_DONE;
        end

        ROW_GAP: begin
          if (count == GAP_CYCLES - 1'b1)
            state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // row statistics
  wire row_finished = (state == WAIT_DONE) & (sm_cmd == CMD_OUTPUT) & (&done_all);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cycle_counter <= 16'd0;
    else if (state == START)
      cycle_counter <= 16'd1;
    else if (~&cycle_counter)
      cycle_counter <= cycle_counter + 1'b1;
  end

  // open through the output pass, in which a row can finish
  wire statistics_enable = (state == WAIT_DONE) & (sm_cmd == CMD_OUTPUT);
  wire statistics_clk;

  lrc_clock_gate u_statistics_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (statistics_enable),
    .scan_en (scan_en),
    .gclk    (statistics_clk)
  );

  always @(posedge statistics_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_count  <= 16'd0;
      row_cycles <= 16'd0;
    end else if (row_finished) begin
      row_count  <= row_count + 1'b1;
      row_cycles <= cycle_counter;
    end
  end

  // a row over the 1080i line period, taken at its end so that the
  // saturated count of a very long row counts too
  assign row_overrun = row_finished & (cycle_counter > 16'd3700);

  // bounds from the labelling summaries
  reg  [6:0] left_west  [0:3];
  reg  [6:0] left_east  [0:3];
  reg  [6:0] right_west [0:3];
  reg  [6:0] right_east [0:3];
  wire [25:0] summary [0:3];

  genvar k;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_summary
      assign summary[k] = sm_summary[26*k +: 26];
    end
  endgenerate

  integer s;

  always @(*) begin
    left_west[0]  = 7'd0;
    right_west[0] = 7'd0;
    for (s = 1; s < 4; s = s + 1) begin
      left_west[s]  = summary[s-1][0]  ? {1'b1, summary[s-1][12:7]}  : left_west[s-1];
      right_west[s] = summary[s-1][13] ? {1'b1, summary[s-1][25:20]} : right_west[s-1];
    end
    left_east[3]  = 7'd0;
    right_east[3] = 7'd0;
    for (s = 2; s >= 0; s = s - 1) begin
      left_east[s]  = summary[s+1][0]  ? {1'b1, summary[s+1][6:1]}   : left_east[s+1];
      right_east[s] = summary[s+1][13] ? {1'b1, summary[s+1][19:14]} : right_east[s+1];
    end
  end

  // the gate is the bounds' only load enable
  wire bounds_enable = (state == SUMMARY);
  wire bounds_clk;

  lrc_clock_gate u_bounds_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (bounds_enable),
    .scan_en (scan_en),
    .gclk    (bounds_clk)
  );

  always @(posedge bounds_clk or negedge rst_n) begin
    if (!rst_n) begin
      sm_bounds <= 112'd0;
    end else begin
      for (s = 0; s < 4; s = s + 1)
        sm_bounds[28*s +: 28] <= {right_east[s], right_west[s], left_east[s], left_west[s]};
    end
  end

  // seam k lies between the east port of stripe k and the west port of stripe k + 1
  wire       lane_start       = (state == WAIT_DONE) & (&done_all);
  wire       read_issue       = (state == SEAM_READ);
  wire       check            = (state == SEAM_CHECK);
  wire       left_slot_valid  = (state == SEAM_CHECK) & (count < SPAN);
  wire       right_slot_valid = (state == SEAM_CHECK) & (count >= 7'd2);
  wire [5:0] left_slot        = count[5:0];
  wire [5:0] right_slot       = count[5:0] - 6'd2;

  generate
    for (k = 0; k < 3; k = k + 1) begin : g_lane
      lrc_top_seam_lane #(
        .D (D)
      ) u_lane (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .tolerance        (cfg_tolerance),
        .start            (lane_start),
        .read_issue       (read_issue),
        .check            (check),
        .read_index       (count[5:0]),
        .left_slot_valid  (left_slot_valid),
        .left_slot        (left_slot),
        .right_slot_valid (right_slot_valid),
        .right_slot       (right_slot),
        .arrived          (lane_arrived[k]),
        .smw_valid        (west_valid[k]),
        .smw_op           (west_op[k]),
        .smw_addr         (west_addr[9*k +: 9]),
        .smw_e1           (west_e1[6*k +: 6]),
        .smw_rvalid       (west_rvalid[k]),
        .smw_rdata        (west_rdata[8*k +: 8]),
        .sme_valid        (east_valid[k]),
        .sme_op           (east_op[k]),
        .sme_addr         (east_addr[9*k +: 9]),
        .sme_cd           (east_cd[6*k +: 6]),
        .sme_rvalid       (east_rvalid[k]),
        .sme_rdata        (east_rdata[7*k +: 7])
      );
    end
  endgenerate

  assign idle = (state == IDLE);

  // checks
  reg checking;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      checking <= 1'b0;
    else
      checking <= 1'b1;
  end

  reg reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    else
      reset_seen <= reset_seen;
  end

  property bounds_shut_outside_summary;
    @(posedge clk) disable iff (!reset_seen || !rst_n || !checking)
    (state != SUMMARY) |-> !bounds_enable;
  endproperty

  property statistics_shut_outside_output;
    @(posedge clk) disable iff (!reset_seen || !rst_n || !checking)
    !(state == WAIT_DONE && sm_cmd == CMD_OUTPUT) |-> !statistics_enable;
  endproperty

  seam_bounds_shut: assert property (bounds_shut_outside_summary);
  seam_statistics_shut: assert property (statistics_shut_outside_output);

endmodule
