module lrc_front_end #(
  parameter D = 48
) (
  input         clk,
  input         rst_n,
  input  [1:0]  stripe_id,
  input         cs_valid,
  output        cs_ready,
  input  [47:0] cs_data,
  input  [10:0] cs_row,
  input  [10:0] cs_col,
  output        cl_we,
  output [8:0]  cl_addr,
  output [31:0] cl_wdata,
  output        cr_we,
  output [8:0]  cr_addr,
  output [31:0] cr_wdata,
  output        fe_bank,
  output        row_done,
  output [10:0] row_tag,
  input  [1:0]  bank_busy,
  output        fe_idle,
  input         scan_en
);

  localparam GROUPS = D / 16;

  localparam [31:0] TOP_GROUP   = GROUPS - 1;
  localparam [31:0] FILL_END    = D - 1;
  localparam [31:0] RIGHT_START = D + 3;
  localparam [31:0] COLUMN_END  = D + 482;

  localparam [1:0] LAST_GROUP  = TOP_GROUP[1:0];
  localparam [9:0] LAST_FILL   = FILL_END[9:0];
  localparam [9:0] FIRST_RIGHT = RIGHT_START[9:0];
  localparam [9:0] LAST_COLUMN = COLUMN_END[9:0];

  localparam [1:0] IDLE  = 2'd0;
  localparam [1:0] FILL  = 2'd1;
  localparam [1:0] RUN   = 2'd2;
  localparam [1:0] DRAIN = 2'd3;

  // columns count from four before the stripe's first left column
  reg  [1:0] phase;
  reg  [9:0] column;
  reg  [1:0] group;
  reg        waiting;
  reg        bank;
  reg [10:0] tag;

  wire        held;
  wire [10:0] held_row;

  wire first_stripe = stripe_id == 2'd0;
  wire last_stripe  = stripe_id == 2'd3;

  wire fill  = phase == FILL;
  wire run   = phase == RUN;
  wire issue = run & ~waiting;

  wire end_row     = issue & (column == LAST_COLUMN) & (group == LAST_GROUP);
  wire column_done = run & (waiting | (group == 2'd0));

  // columns outside the image are shifted in as zero without a census word
  wire shift_zero = fill ? first_stripe
                         : (first_stripe & (column == 10'd0)) | (last_stripe & (column >= 10'd481));

  wire source_ready = shift_zero | held;
  wire shift        = (fill | column_done) & source_ready;

  wire begin_row = (phase == IDLE) & held & ~bank_busy[bank];

  reg done_q;
  reg finish;

  // row state
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE:    if (begin_row) phase <= FILL;
        FILL:    if (shift & (column == LAST_FILL)) phase <= RUN;
        RUN:     if (end_row) phase <= DRAIN;
        default: if (done_q) phase <= IDLE;
      endcase
    end
  end

  // sequencing clock
  // Counters, tags and bank addresses change only in a row or at its start,
  // so their gate opens outside IDLE and when a held word finds its bank free.
  wire sequence_load = (phase != IDLE) | (held & ~bank_busy[bank]);
  wire sequence_clk;

  lrc_clock_gate u_sequence_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (sequence_load),
    .scan_en (scan_en),
    .gclk    (sequence_clk)
  );

  always @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      column  <= 10'd0;
      group   <= 2'd0;
      waiting <= 1'b0;
      bank    <= 1'b0;
      tag     <= 11'd0;
    end else begin
      case (phase)
        IDLE: begin
          if (begin_row) begin
            column <= 10'd0;
            tag    <= held_row;
          end
        end

        FILL: begin
          if (shift) begin
            if (column == LAST_FILL) begin
              column  <= 10'd0;
              group   <= LAST_GROUP;
              waiting <= 1'b0;
            end else begin
              column <= column + 10'd1;
            end
          end
        end

        RUN: begin
          if (!end_row) begin
            if (column_done) begin
              if (source_ready) begin
                column  <= column + 10'd1;
                group   <= LAST_GROUP;
                waiting <= 1'b0;
              end else begin
                waiting <= 1'b1;
              end
            end else begin
              group <= group - 2'd1;
            end
          end
        end

        default: begin
          if (done_q) begin
            bank <= ~bank;
          end
        end
      endcase
    end
  end

  // lanes with a candidate in this group
  wire [11:0] reach = {2'd0, column} - {6'd0, group, 4'd0} - 12'd3;

  reg [4:0] limit;

  always @(*) begin
    if (last_stripe & (column > 10'd483))
      limit = 5'd0;
    else if (~first_stripe | (~reach[11] & (reach[10:4] != 7'd0)))
      limit = 5'd16;
    else if (reach[11])
      limit = 5'd0;
    else
      limit = {1'b0, reach[3:0]};
  end

  wire left_column  = (group == 2'd0) & (column >= 10'd4) & (column <= 10'd483);
  wire right_column = (group == LAST_GROUP) & (column >= FIRST_RIGHT) & (column <= LAST_COLUMN);

  // pipeline tags
  reg       s1_valid;
  reg [1:0] s1_group;
  reg [4:0] s1_limit;
  reg       s1_left;
  reg       s1_right;
  reg       s1_last;

  reg       s2_valid;
  reg [1:0] s2_group;
  reg       s2_left;
  reg       s2_right;
  reg       s2_last;

  reg [1:0] s3_group;
  reg       s3_left;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_left  <= 1'b0;
      s1_right <= 1'b0;
      s1_last  <= 1'b0;
      s2_valid <= 1'b0;
      s2_left  <= 1'b0;
      s2_right <= 1'b0;
      s2_last  <= 1'b0;
      s3_left  <= 1'b0;
    end else begin
      s1_valid <= issue;
      s1_left  <= issue & left_column;
      s1_right <= issue & right_column;
      s1_last  <= end_row;
      s2_valid <= s1_valid;
      s2_left  <= s1_left;
      s2_right <= s1_right;
      s2_last  <= s1_last;
      s3_left  <= s2_left;
    end
  end

  always @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_group <= 2'd0;
      s1_limit <= 5'd0;
      s2_group <= 2'd0;
      s3_group <= 2'd0;
    end else begin
      s1_group <= group;
      s1_limit <= limit;
      s2_group <= s1_group;
      s3_group <= s2_group;
    end
  end

  // census window
  wire [23:0]      left_census;
  wire [16*24-1:0] right_census;

  lrc_census_window #(.D(D)) u_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (cs_valid),
    .in_ready   (cs_ready),
    .in_data    (cs_data),
    .in_row     (cs_row),
    .held       (held),
    .held_row   (held_row),
    .shift      (shift),
    .shift_zero (shift_zero),
    .group      (group),
    .left       (left_census),
    .lanes      (right_census)
  );

  // distance history clocks
  wire [GROUPS-1:0] history_pick;
  wire [GROUPS-1:0] history_clk;

  genvar g;
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : history
      localparam [1:0] GROUP = g;

      assign history_pick[g] = s1_group == GROUP;

      lrc_clock_gate u_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (s1_valid & history_pick[g]),
        .scan_en   (scan_en),
        .gclk      (history_clk[g])
      );
    end
  endgenerate

  // cost lanes
  wire [16*7-1:0] costs;

  genvar j;
  generate
    for (j = 0; j < 16; j = j + 1) begin : lane
      lrc_cost_lane #(.D(D), .LANE(j)) u_lane (
        .clk          (clk),
        .left         (left_census),
        .right        (right_census[24*j +: 24]),
        .history_clk  (history_clk),
        .history_pick (history_pick),
        .limit        (s1_limit),
        .cost         (costs[7*j +: 7])
      );
    end
  endgenerate

  // left winner
  wire [21:0] group_best;

  lrc_compare_tree u_tree (
    .clk   (clk),
    .costs (costs),
    .pair  (group_best)
  );

  lrc_left_wta u_left (
    .clk   (clk),
    .pair  (group_best),
    .group (s3_group),
    .first (s3_group == LAST_GROUP),
    .word  (cl_wdata)
  );

  // right minima
  wire [31:0] right_word;

  lrc_right_minima #(.D(D)) u_right (
    .clk       (clk),
    .scan_en   (scan_en),
    .valid     (s2_valid),
    .group     (s2_group),
    .costs     (costs),
    .done_word (right_word)
  );

  // right word register, clocked for the bank writes alone
  reg [25:0] right_q;
  wire right_load = s2_right;
  wire right_clk;

  lrc_clock_gate u_right_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (right_load),
    .scan_en (scan_en),
    .gclk    (right_clk)
  );

  always @(posedge right_clk)
    right_q <= right_word[25:0];

  // bank writes, then the row end one cycle after the last
  reg       left_we;
  reg [8:0] left_addr;
  reg       right_we;
  reg [8:0] right_addr;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_we  <= 1'b0;
      right_we <= 1'b0;
      finish   <= 1'b0;
      done_q   <= 1'b0;
    end else begin
      left_we  <= s3_left;
      right_we <= s2_right;
      finish   <= s2_last;
      done_q   <= finish;
    end
  end

  always @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      left_addr  <= 9'd0;
      right_addr <= 9'd0;
    end else begin
      if (done_q)
        left_addr <= 9'd0;
      else if (left_we)
        left_addr <= left_addr + 9'd1;
      if (done_q)
        right_addr <= 9'd0;
      else if (right_we)
        right_addr <= right_addr + 9'd1;
    end
  end

  wire unused_inputs = ^{cs_col, right_word[31:26]};

  assign cl_we    = left_we;
  assign cl_addr  = left_addr;
  assign cr_we    = right_we;
  assign cr_addr  = right_addr;
  assign cr_wdata = {6'd0, right_q};
  assign fe_bank  = bank;
  assign row_done = done_q;
  assign row_tag  = tag;
  assign fe_idle  = (phase == IDLE) & ~held;

  // checks start after reset
  reg checking;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  // reset_seen has an initial value instead of a reset, so that a random start
  // state cannot enable the checks before a reset has acted
  reg reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    else
      reset_seen <= reset_seen;
  end

  // between rows the front end has no work until a held word finds its bank free
  property sequence_shut_between_rows;
    @(posedge clk) disable iff (!reset_seen || !rst_n || !checking)
    (phase == IDLE && (!held || bank_busy[bank])) |-> !sequence_load;
  endproperty

  property right_shut_without_write;
    @(posedge clk) disable iff (!reset_seen || !rst_n || !checking)
    !s2_right |-> !right_load;
  endproperty

  sequence_gate_idle: assert property (sequence_shut_between_rows);
  right_gate_idle: assert property (right_shut_without_write);

endmodule
