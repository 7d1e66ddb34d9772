`timescale 1ns/1ps

module lrc_front_end_tb;

  parameter int D    = 48;
  parameter int ROWS = 12;

  localparam int W      = 1920;
  localparam int GROUPS = D / 16;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // census images and expected candidate words of every row
  logic [23:0] left_image  [ROWS][W];
  logic [23:0] right_image [ROWS][W];
  logic [31:0] left_expect  [ROWS][W];
  logic [31:0] right_expect [ROWS][W];
  int          window_cost  [W][D];

  int errors = 0;
  int words_checked = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $time, message);
  endtask

  function automatic logic [23:0] left_at(int row, int column);
    if (column < 0 || column >= W)
      return 24'd0;
    return left_image[row][column];
  endfunction

  function automatic logic [23:0] right_at(int row, int column);
    if (column < 0 || column >= W)
      return 24'd0;
    return right_image[row][column];
  endfunction

  function automatic logic [31:0] pack(int first, int first_cost, int second, int second_cost);
    return {6'd0, 7'(second_cost), 6'(second), 7'(first_cost), 6'(first)};
  endfunction

  // scenes, several of them rich in equal costs
  function automatic logic [23:0] scene(int row, int column, logic [23:0] other);
    logic [23:0] value;
    case (row % 12)
      0:       value = 24'd0;
      2:       value = 24'h5A5A5A;
      3:       value = 24'($urandom & $urandom & $urandom & $urandom);
      4:       case ($urandom % 4)
                 0: value = 24'h000000;
                 1: value = 24'hFFFFFF;
                 2: value = 24'h000FFF;
                 default: value = 24'hFFF000;
               endcase
      8:       value = ($urandom % 2 == 1) ? 24'h000001 : 24'h000003;
      10:      value = ($urandom % 3 == 0) ? other : 24'(1 << ($urandom % 24));
      default: value = 24'($urandom);
    endcase
    return value;
  endfunction

  task automatic build_row(int row);
    int truth;
    for (int x = 0; x < W; x++) begin
      left_image[row][x]  = scene(row, x, 24'd0);
      right_image[row][x] = scene(row, x, left_image[row][x]);
    end
    // a matching pair with a slowly varying disparity
    if (row % 12 == 5 || row % 12 == 9) begin
      for (int x = 0; x < W; x++) begin
        truth = (x / 97) % D;
        if (x + truth < W)
          right_image[row][x] = left_image[row][x + truth] ^ ((($urandom % 8) == 0) ? 24'(1 << ($urandom % 24)) : 24'd0);
      end
    end
    if (row % 12 == 6) begin
      for (int x = 0; x < W; x++) begin
        left_image[row][x]  = 24'hFFFFFF;
        right_image[row][x] = 24'd0;
      end
    end
  endtask

  task automatic expect_row(int row);
    int best;
    int best_cost;
    int second;
    int second_cost;
    int cost;

    for (int x = 0; x < W; x++)
      for (int d = 0; d < D; d++) begin
        cost = 0;
        for (int offset = -2; offset <= 2; offset++)
          cost += $countones(left_at(row, x + offset) ^ right_at(row, x - d + offset));
        window_cost[x][d] = cost;
      end

    for (int x = 0; x < W; x++) begin
      best = -1;
      best_cost = 1000;
      second = -1;
      second_cost = 1000;
      for (int d = 0; d < D && x - d >= 0; d++) begin
        cost = window_cost[x][d];
        if (cost < best_cost) begin
          second = best;
          second_cost = best_cost;
          best = d;
          best_cost = cost;
        end else if (cost < second_cost) begin
          second = d;
          second_cost = cost;
        end
      end
      if (second < 0) begin
        second = best;
        second_cost = 127;
      end
      left_expect[row][x] = pack(best, best_cost, second, second_cost);
    end

    for (int r = 0; r < W; r++) begin
      best = -1;
      best_cost = 1000;
      second = -1;
      second_cost = 1000;
      for (int e = 0; e < D && r + e < W; e++) begin
        cost = window_cost[r + e][e];
        if (cost < best_cost) begin
          second = best;
          second_cost = best_cost;
          best = e;
          best_cost = cost;
        end else if (cost < second_cost) begin
          second = e;
          second_cost = cost;
        end
      end
      if (second < 0) begin
        second = best;
        second_cost = 127;
      end
      right_expect[row][r] = pack(best, best_cost, second, second_cost);
    end
  endtask

  // every third row is streamed at full rate, the others with gaps
  function automatic int gap_percent(int row);
    case (row % 3)
      1:       return 0;
      2:       return 70;
      default: return 25;
    endcase
  endfunction

  // the solver's hold on a full bank, sometimes long enough to stall the next row
  function automatic int hold_cycles();
    case ($urandom % 4)
      0:       return 0;
      1:       return 4 * D * 30 + $urandom % 2000;
      default: return $urandom % 1200;
    endcase
  endfunction

  genvar k;
  generate
    for (k = 0; k < 4; k++) begin : stripe
      localparam int FIRST = (480 * k - D - 1 < 0) ? 0 : 480 * k - D - 1;
      localparam int LAST  = (480 * k + 480 + D > W - 1) ? W - 1 : 480 * k + 480 + D;

      logic        cs_valid;
      logic        cs_ready;
      logic [47:0] cs_data;
      logic [10:0] cs_row;
      logic [10:0] cs_col;
      logic        cl_we;
      logic [8:0]  cl_addr;
      logic [31:0] cl_wdata;
      logic        cr_we;
      logic [8:0]  cr_addr;
      logic [31:0] cr_wdata;
      logic        fe_bank;
      logic        row_done;
      logic [10:0] row_tag;
      logic [1:0]  bank_busy;
      logic        fe_idle;

      lrc_front_end #(.D(D)) u_dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .stripe_id (2'(k)),
        .cs_valid  (cs_valid),
        .cs_ready  (cs_ready),
        .cs_data   (cs_data),
        .cs_row    (cs_row),
        .cs_col    (cs_col),
        .cl_we     (cl_we),
        .cl_addr   (cl_addr),
        .cl_wdata  (cl_wdata),
        .cr_we     (cr_we),
        .cr_addr   (cr_addr),
        .cr_wdata  (cr_wdata),
        .fe_bank   (fe_bank),
        .row_done  (row_done),
        .row_tag   (row_tag),
        .bank_busy (bank_busy),
        .fe_idle   (fe_idle),
        .scan_en   (1'b0)
      );

      // census stream
      int send_row    = 0;
      int send_column = FIRST;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          cs_valid    <= 1'b0;
          cs_data     <= 48'd0;
          cs_row      <= 11'd0;
          cs_col      <= 11'd0;
          send_row    = 0;
          send_column = FIRST;
        end else begin
          if (cs_valid && cs_ready) begin
            send_column++;
            if (send_column > LAST) begin
              send_column = FIRST;
              send_row++;
            end
          end
          if (!(cs_valid && !cs_ready)) begin
            if (send_row < ROWS && ($urandom % 100) >= gap_percent(send_row)) begin
              cs_valid <= 1'b1;
              cs_data  <= {right_image[send_row][send_column], left_image[send_row][send_column]};
              cs_row   <= 11'(send_row);
              cs_col   <= 11'(send_column);
            end else begin
              cs_valid <= 1'b0;
            end
          end
        end
      end

      // candidate banks and the solver's hold on them
      logic [31:0] left_bank  [2][480];
      logic [31:0] right_bank [2][480];
      bit          left_seen  [2][480];
      bit          right_seen [2][480];
      int          release_at [2];
      int          next_row  = 0;
      bit          next_bank = 1'b0;
      int          last_done = 0;
      int          held_cycles = 0;
      int          stalled = 0;
      int          fastest = 0;
      int          slowest = 0;
      int          rows_finished = 0;

      always @(posedge clk) begin
        if (!rst_n) begin
          bank_busy <= 2'b00;
        end else begin
          if (bank_busy[fe_bank]) begin
            held_cycles++;
            stalled++;
          end

          if (cl_we) begin
            if (bank_busy[fe_bank])
              fail($sformatf("stripe %0d left write to busy bank %0d", k, fe_bank));
            if (cl_addr >= 480)
              fail($sformatf("stripe %0d left address %0d", k, cl_addr));
            else if (left_seen[fe_bank][cl_addr])
              fail($sformatf("stripe %0d left address %0d written twice", k, cl_addr));
            else begin
              left_seen[fe_bank][cl_addr] = 1'b1;
              left_bank[fe_bank][cl_addr] = cl_wdata;
            end
          end

          if (cr_we) begin
            if (bank_busy[fe_bank])
              fail($sformatf("stripe %0d right write to busy bank %0d", k, fe_bank));
            if (cr_addr >= 480)
              fail($sformatf("stripe %0d right address %0d", k, cr_addr));
            else if (right_seen[fe_bank][cr_addr])
              fail($sformatf("stripe %0d right address %0d written twice", k, cr_addr));
            else begin
              right_seen[fe_bank][cr_addr] = 1'b1;
              right_bank[fe_bank][cr_addr] = cr_wdata;
            end
          end

          if (row_done) begin
            if (cl_we || cr_we)
              fail($sformatf("stripe %0d write in the row end cycle", k));
            if (int'(row_tag) != next_row)
              fail($sformatf("stripe %0d row tag %0d, expected %0d", k, row_tag, next_row));
            if (fe_bank != next_bank)
              fail($sformatf("stripe %0d bank %0d, expected %0d", k, fe_bank, next_bank));
            for (int i = 0; i < 480; i++) begin
              if (!left_seen[fe_bank][i])
                fail($sformatf("stripe %0d row %0d left %0d not written", k, row_tag, i));
              else if (left_bank[fe_bank][i] !== left_expect[int'(row_tag)][480 * k + i])
                fail($sformatf("stripe %0d row %0d left %0d: %h, expected %h", k, row_tag, i,
                               left_bank[fe_bank][i], left_expect[int'(row_tag)][480 * k + i]));
              if (!right_seen[fe_bank][i])
                fail($sformatf("stripe %0d row %0d right %0d not written", k, row_tag, i));
              else if (right_bank[fe_bank][i] !== right_expect[int'(row_tag)][480 * k + i])
                fail($sformatf("stripe %0d row %0d right %0d: %h, expected %h", k, row_tag, i,
                               right_bank[fe_bank][i], right_expect[int'(row_tag)][480 * k + i]));
              left_seen[fe_bank][i]  = 1'b0;
              right_seen[fe_bank][i] = 1'b0;
            end
            words_checked += 960;

            // row period at full rate, less the cycles spent waiting for a bank
            if (next_row > 0 && gap_percent(next_row) == 0) begin
              if (fastest == 0 || cycle - last_done - held_cycles < fastest)
                fastest = cycle - last_done - held_cycles;
              if (cycle - last_done - held_cycles > slowest)
                slowest = cycle - last_done - held_cycles;
            end
            last_done   = cycle;
            held_cycles = 0;

            bank_busy[fe_bank] <= 1'b1;
            release_at[fe_bank] = cycle + hold_cycles();
            next_row++;
            next_bank = ~next_bank;
            rows_finished++;
          end

          for (int b = 0; b < 2; b++)
            if (bank_busy[b] && cycle >= release_at[b] && !(row_done && int'(fe_bank) == b))
              bank_busy[b] <= 1'b0;
        end
      end
    end
  endgenerate

  int limit;

  initial begin
    for (int row = 0; row < ROWS; row++) begin
      build_row(row);
      expect_row(row);
    end
    if ($test$plusargs("inject_error")) begin
      left_expect[5][480 * 2 + 100] ^= 32'h40;
      $display("injected a wrong expected word: row 5, stripe 2, left 100");
    end

    repeat (10) @(posedge clk);
    rst_n = 1'b1;

    limit = ROWS * (D + (D + 484) * GROUPS + 4 * D * 30 + 4000);
    while ((stripe[0].rows_finished < ROWS || stripe[1].rows_finished < ROWS || stripe[2].rows_finished < ROWS || stripe[3].rows_finished < ROWS)
           && cycle < limit)
      @(posedge clk);
    repeat (20) @(posedge clk);

    if (stripe[0].rows_finished < ROWS || stripe[1].rows_finished < ROWS || stripe[2].rows_finished < ROWS || stripe[3].rows_finished < ROWS)
      fail($sformatf("timeout with rows done %0d %0d %0d %0d", stripe[0].rows_finished, stripe[1].rows_finished, stripe[2].rows_finished, stripe[3].rows_finished));
    if (!(stripe[0].fe_idle && stripe[1].fe_idle && stripe[2].fe_idle && stripe[3].fe_idle))
      fail("front end not idle after the last row");

    // D/16 cycles a column, the fill and the pipeline
    if (stripe[1].slowest > D + (D + 483) * GROUPS + 8 || stripe[3].slowest > D + (D + 483) * GROUPS + 8)
      fail($sformatf("row period %0d at full rate", stripe[1].slowest));

    $display("D %0d, rows %0d, candidate words checked %0d", D, ROWS, words_checked);
    $display("full-rate row period: stripe 0 %0d, 1 %0d, 2 %0d, 3 %0d cycles",
             stripe[0].fastest, stripe[1].fastest, stripe[2].fastest, stripe[3].fastest);
    $display("cycles with the next bank busy: stripe 0 %0d, 1 %0d, 2 %0d, 3 %0d",
             stripe[0].stalled, stripe[1].stalled, stripe[2].stalled, stripe[3].stalled);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "candidate check failed");
    end
  end

endmodule
