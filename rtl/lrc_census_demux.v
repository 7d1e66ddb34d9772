module lrc_census_demux #(
  parameter D = 48
) (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              run,

  input              cin_valid,
  output             cin_ready,
  input      [49:0]  cin_data,
  input      [10:0]  cin_row,
  input      [10:0]  cin_col,

  output     [3:0]   cs_valid,
  input      [3:0]   cs_ready,
  output     [191:0] cs_data,
  output     [43:0]  cs_row,
  output     [43:0]  cs_col,

  output reg         order_error,
  output reg [1:0]   order_error_stripe,
  output             empty,
  output             active
);

  localparam STRIPE      = 480;
  localparam LAST_COLUMN = 4 * STRIPE - 1;
  localparam WORD        = 72;

  // stream window of each stripe
  wire [10:0] first_column [0:3];
  wire [10:0] last_column  [0:3];

  assign first_column[0] = 11'd0;
  assign first_column[1] = 1 * STRIPE - (D + 1);
  assign first_column[2] = 2 * STRIPE - (D + 1);
  assign first_column[3] = 3 * STRIPE - (D + 1);
  assign last_column[0]  = 1 * STRIPE + D;
  assign last_column[1]  = 2 * STRIPE + D;
  assign last_column[2]  = 3 * STRIPE + D;
  assign last_column[3]  = LAST_COLUMN;

  // input register with skid
  reg [WORD-1:0] main_word;
  reg            main_valid;
  reg [WORD-1:0] skid_word;
  reg            skid_valid;
  reg            ready_q;

  wire [WORD-1:0] in_word   = {cin_data, cin_row, cin_col};
  wire            accept_in = cin_valid & ready_q;
  wire            take;

  wire skid_valid_next = skid_valid ? ~take : (accept_in & main_valid & ~take);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      if (skid_valid) begin
        if (take)
          skid_valid <= 1'b0;
      end else if (accept_in) begin
        if (!main_valid || take)
          main_valid <= 1'b1;
        else
          skid_valid <= 1'b1;
      end else if (take) begin
        main_valid <= 1'b0;
      end
      ready_q <= run & ~skid_valid_next;
    end
  end

  // the input word's gate takes cin_valid from the port, since a word is
  // taken in the cycle in which it arrives
  wire input_enable = accept_in | skid_valid;
  wire input_clk;

  lrc_clock_gate u_input_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (input_enable),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  always @(posedge input_clk) begin
    if (skid_valid) begin
      if (take)
        main_word <= skid_word;
    end else if (accept_in) begin
      if (!main_valid || take)
        main_word <= in_word;
      else
        skid_word <= in_word;
    end
  end

  assign cin_ready = ready_q;

  // order check
  wire [1:0]  stripe = main_word[71:70];
  wire [10:0] row    = main_word[21:11];
  wire [10:0] column = main_word[10:0];

  reg         started;
  reg         row_open;
  reg  [10:0] current_row;
  reg  [3:0]  stripe_done;
  reg  [10:0] next_column [0:3];
  wire [3:0]  fifo_full;

  wire row_tag_ok   = ~started | (row == current_row + 1'b1) | (row == 11'd0);
  wire opens_row    = ~row_open & (column == first_column[stripe]) & row_tag_ok;
  wire continues    = row_open & (row == current_row) & ~stripe_done[stripe] & (column == next_column[stripe]);
  wire in_order     = opens_row | continues;
  wire push         = main_valid & in_order & ~fifo_full[stripe];
  wire drop         = main_valid & ~in_order;
  wire ends_stripe  = (column == last_column[stripe]);

  assign take = push | drop;

  reg [3:0] stripe_select;

  always @(*) begin
    stripe_select = 4'b0000;
    stripe_select[stripe] = 1'b1;
  end

  wire [3:0] done_next = (row_open ? stripe_done : 4'b0000) | (ends_stripe ? stripe_select : 4'b0000);

  integer s;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      order_error <= 1'b0;
    else
      order_error <= drop;
  end

  // the order state changes only with a word in the input register
  wire order_enable = main_valid;
  wire order_clk;

  lrc_clock_gate u_order_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (order_enable),
    .scan_en (scan_en),
    .gclk    (order_clk)
  );

  always @(posedge order_clk or negedge rst_n) begin
    if (!rst_n) begin
      started            <= 1'b0;
      row_open           <= 1'b0;
      current_row        <= 11'd0;
      stripe_done        <= 4'b0000;
      order_error_stripe <= 2'd0;
      for (s = 0; s < 4; s = s + 1)
        next_column[s] <= 11'd0;
    end else begin
      if (drop)
        order_error_stripe <= stripe;
      if (push) begin
        started     <= 1'b1;
        current_row <= row;
        stripe_done <= done_next;
        row_open    <= ~&done_next;
        for (s = 0; s < 4; s = s + 1) begin
          if (stripe_select[s])
            next_column[s] <= column + 1'b1;
          else if (!row_open)
            next_column[s] <= first_column[s];
        end
      end
    end
  end

  // stripe queues and partition boundary
  genvar k;
  wire [3:0] fifo_empty;
  reg  [3:0] boundary_valid;
  wire [3:0] boundary_pop;
  wire [3:0] boundary_enable;

  // the queues hold census and a row start flag only, because accepted words
  // of a stripe ascend by one column, and a queue of eight can never hold the
  // starts of two rows
  wire opens_stripe_row = (column == first_column[stripe]);

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_stripe
      wire [48:0] head;
      wire        pop = ~fifo_empty[k] & (~boundary_valid[k] | cs_ready[k]);
      wire        push_hint = main_valid & stripe_select[k];
      wire        boundary_clk;
      reg  [10:0] next_row;
      reg  [47:0] boundary_data;
      reg  [10:0] boundary_row;
      reg  [10:0] boundary_column;

      lrc_fifo #(
        .WIDTH      (49),
        .ADDR_WIDTH (3)
      ) u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push_hint (push_hint),
        .push      (push & stripe_select[k]),
        .push_data ({opens_stripe_row, main_word[69:22]}),
        .full      (fifo_full[k]),
        .pop       (pop),
        .pop_data  (head),
        .empty     (fifo_empty[k])
      );

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          boundary_valid[k] <= 1'b0;
        else if (~boundary_valid[k] | cs_ready[k])
          boundary_valid[k] <= ~fifo_empty[k];
      end

      assign boundary_pop[k]    = pop;
      assign boundary_enable[k] = pop | push_hint;

      lrc_clock_gate u_boundary_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .enable  (boundary_enable[k]),
        .scan_en (scan_en),
        .gclk    (boundary_clk)
      );

      always @(posedge boundary_clk) begin
        if (push & stripe_select[k] & opens_stripe_row)
          next_row <= row;
        if (pop) begin
          boundary_data <= head[47:0];
          if (head[48]) begin
            boundary_row    <= next_row;
            boundary_column <= first_column[k];
          end else begin
            boundary_column <= boundary_column + 1'b1;
          end
        end
      end

      assign cs_data[48*k +: 48] = boundary_data;
      assign cs_row[11*k +: 11]  = boundary_row;
      assign cs_col[11*k +: 11]  = boundary_column;
    end
  endgenerate

  assign cs_valid = boundary_valid;
  assign empty    = ~main_valid & ~skid_valid & (&fifo_empty) & ~|boundary_valid;
  assign active   = |(boundary_valid & cs_ready);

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

  property input_shut_without_word;
    @(posedge clk) disable iff (!reset_seen || !rst_n || !checking)
    !(cin_valid && ready_q) && !skid_valid |-> !input_enable;
  endproperty

  property order_shut_without_word;
    @(posedge clk) disable iff (!reset_seen || !rst_n || !checking)
    !main_valid |-> !order_enable;
  endproperty

  property boundary_shut_without_move;
    @(posedge clk) disable iff (!reset_seen || !rst_n || !checking)
    (boundary_enable & ~boundary_pop & ~({4{main_valid}} & stripe_select)) == 4'b0000;
  endproperty

  census_input_shut: assert property (input_shut_without_word);
  census_order_shut: assert property (order_shut_without_word);
  census_boundary_shut: assert property (boundary_shut_without_move);

endmodule
