// MBIST start against a row's first census words
//
// The interface's rule (TAP, MBIST_START): a start that reaches the core in
// or after the cycle in which a census word is taken is refused, and after a
// start is taken no census word is taken until the test ends. Each trial
// resets the core, waits for STATUS.IDLE, requests a start through the TAP
// and offers a whole row of census words from an offset after the falling
// tck edge in Update-DR, half a tck period before the TAP raises its request.
// The offsets run from 2 to 8.75 core_clk cycles in quarter cycles, so the
// row's first words fall before, at and after the edge at which the core
// decides. A trial fails when a test runs although a word of the row was
// taken, when a word is taken during the test, when the start was neither
// run nor refused, when a test that ran did not pass, or when the row of a
// refused start does not come out whole. After a test the datapath stays
// stopped, so the trial ends with the next core reset. The sweep fails
// unless both outcomes occur.
module mbist_census_tb;

  localparam int W = 1920;
  localparam int S = 480;
  localparam int MAP_WORDS = 120;    // map words of a stripe's row
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam real SKEW = 1.0;
  localparam int FIRST_OFFSET = 8;   // quarter cycles
  localparam int LAST_OFFSET = 35;
  localparam int WINDOW = 200;       // core cycles from the request to the status read

  real core_period = 8.0;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic tck = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.0;
    #3.1;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #7.7;
    forever #10.0 cfg_clk = ~cfg_clk;
  end

  initial begin
    #13.3;
    forever #25.0 tck = ~tck;
  end

  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic cin_valid = 1'b0;
  logic cin_ready;
  logic [63:0] cin_data = '0;
  logic [10:0] cin_row = '0;
  logic [10:0] cin_col = '0;
  logic mo_valid;
  logic mo_ready = 1'b1;
  logic [63:0] mo_data;
  logic [1:0] mo_stripe;
  logic [10:0] mo_row;
  logic [10:0] mo_col;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  criffel_lrc dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .cin_valid(cin_valid),
    .cin_ready(cin_ready),
    .cin_data(cin_data),
    .cin_row(cin_row),
    .cin_col(cin_col),
    .mo_valid(mo_valid),
    .mo_ready(mo_ready),
    .mo_data(mo_data),
    .mo_stripe(mo_stripe),
    .mo_row(mo_row),
    .mo_col(mo_col),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int errors = 0;

  task automatic error(input string reason);
    errors++;
    $display("ERROR %s", reason);
  endtask

  // words taken and map words out, counted at the edges that move them
  int taken = 0;
  realtime first_take = -1.0;
  realtime update_at = 0.0;
  int map_words = 0;

  always @(posedge core_clk) begin
    if (cin_valid === 1'b1 && cin_ready === 1'b1) begin
      taken <= taken + 1;
      if (first_take < 0.0)
        first_take = $realtime;
    end
    if (mo_valid === 1'b1 && mo_ready === 1'b1)
      map_words <= map_words + 1;
  end

  // register master
  task automatic reg_read(input logic [15:0] addr, output logic [31:0] value);
    int waited = 0;
    @(posedge cfg_clk);
    #(SKEW);
    reg_we = 1'b0;
    reg_addr = addr;
    reg_req = 1'b1;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > 2000) begin
        error("no register acknowledge");
        break;
      end
    end while (reg_ack !== 1'b1);
    value = reg_rdata;
    #(SKEW);
    reg_req = 1'b0;
    do @(posedge cfg_clk); while (reg_ack !== 1'b0);
  endtask

  task automatic wait_idle(input int limit_cycles, output bit ok);
    logic [31:0] status;
    realtime start = $realtime;
    ok = 1'b0;
    do begin
      reg_read(ADDR_STATUS, status);
      if ($realtime - start > limit_cycles * core_period)
        return;
    end while (status[4] !== 1'b1);
    ok = 1'b1;
  endtask

  // TAP master; tdi and tms change on the falling edge
  task automatic tap_move(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // from Run-Test/Idle through one scan and back; a data scan triggers
  // updated at the falling edge of tck in Update-DR, half a tck period before
  // the rising edge at which this TAP raises its start request
  event updated;

  task automatic tap_shift(input bit ir, input int length, input logic [31:0] data_in,
                           output logic [31:0] data_out);
    bit out;
    tap_move(1'b1, 1'b0, out);
    if (ir)
      tap_move(1'b1, 1'b0, out);
    tap_move(1'b0, 1'b0, out);
    tap_move(1'b0, 1'b0, out);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_move(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_move(1'b1, 1'b0, out);
    @(negedge tck);
    if (!ir)
      -> updated;
    tms = 1'b0;
    tdi = 1'b0;
    @(posedge tck);
  endtask

  task automatic mbist_status(output logic [27:0] status);
    logic [31:0] out;
    tap_shift(1'b1, 4, {28'd0, IR_MBIST_STATUS}, out);
    tap_shift(1'b0, 28, 32'd0, out);
    status = out[27:0];
  endtask

  // the census words of one row, word by word over the stripes
  function automatic int first_col(input int k);
    return (S * k - 49 < 0) ? 0 : S * k - 49;
  endfunction

  function automatic int last_col(input int k);
    return (S * k + S + 48 > W - 1) ? W - 1 : S * k + S + 48;
  endfunction

  int row_words;
  bit abort_row = 1'b0;

  task automatic send_row(input realtime first_at, input logic [10:0] tag);
    int next [4];
    int left = 0;
    for (int k = 0; k < 4; k++) begin
      next[k] = first_col(k);
      left += last_col(k) - first_col(k) + 1;
    end
    row_words = left;
    #(first_at - $realtime);
    while (left > 0 && !abort_row) begin
      for (int k = 0; k < 4; k++) begin
        if (next[k] > last_col(k) || abort_row)
          continue;
        cin_valid = 1'b1;
        cin_data = {14'd0, 2'(k), 16'(next[k] * 40503), 16'(next[k] * 9973 + k), 16'(next[k] ^ 16'h5A5A)};
        cin_row = tag;
        cin_col = 11'(next[k]);
        do @(posedge core_clk); while (cin_ready !== 1'b1 && !abort_row);
        #(SKEW);
        next[k]++;
        left--;
      end
    end
    cin_valid = 1'b0;
  endtask

  int ran = 0;
  int refused = 0;

  task automatic core_reset();
    @(posedge core_clk);
    #(core_period * 0.37);
    core_rst_n = 1'b0;
    #(core_period * 4);
    core_rst_n = 1'b1;
  endtask

  task automatic trial(input int offset);
    logic [31:0] unused;
    logic [27:0] status;
    realtime first_at;
    bit ok;
    string at;
    int taken_before;

    // a quiet datapath after a core reset
    core_reset();
    wait_idle(5000, ok);
    if (!ok) begin
      error($sformatf("offset %0d/4: STATUS.IDLE never rose after the core reset", offset));
      return;
    end
    taken = 0;
    first_take = -1.0;
    map_words = 0;
    abort_row = 1'b0;

    tap_shift(1'b1, 4, {28'd0, IR_MBIST_START}, unused);
    fork
      begin
        tap_shift(1'b0, 1, 32'd1, unused);
        // a test lasts over 5,000 cycles, so one that ran is still running
        // when the status is read after the window
        repeat (WINDOW) @(posedge core_clk);
        mbist_status(status);
        taken_before = taken;
        at = $sformatf("offset %0d/4 (first word offered %.2f ns after Update-DR, %s)",
                       offset, offset * core_period / 4.0,
                       (first_take < 0.0) ? "none taken" : $sformatf("first taken %.2f ns after it", first_take - update_at));
        if (status[3] === 1'b1 && status[2] === 1'b0) begin
          ran++;
          if (taken_before != 0)
            error($sformatf("%s: the test runs although %0d census words were taken", at, taken_before));
          do mbist_status(status); while (status[0] !== 1'b1);
          if (status[1] !== 1'b1)
            error({at, ": the test ran and failed"});
          if (taken != taken_before)
            error($sformatf("%s: %0d census words taken during the test", at, taken - taken_before));
          // the offered word holds until a core reset ends the row
          @(posedge core_clk);
          #(core_period * 0.37);
          core_rst_n = 1'b0;
          abort_row = 1'b1;
          #(core_period * 4);
          core_rst_n = 1'b1;
        end else if (status[3] === 1'b0 && status[2] === 1'b1) begin
          refused++;
        end else begin
          error($sformatf("%s: MBIST_STATUS 0x%07h, neither running nor refused", at, status));
          @(posedge core_clk);
          #(core_period * 0.37);
          core_rst_n = 1'b0;
          abort_row = 1'b1;
          #(core_period * 4);
          core_rst_n = 1'b1;
        end
        $display("- %s: %s, %0d words taken before the status read", at,
                 (status[2] === 1'b1) ? "refused" : "ran", taken_before);
      end
      begin
        @(updated);
        update_at = $realtime;
        first_at = update_at + offset * core_period / 4.0;
        send_row(first_at, 11'd5);
      end
    join

    // a refused start leaves the row to go through whole
    if (!abort_row) begin
      wait_idle(20000, ok);
      if (!ok)
        error($sformatf("%s: STATUS.IDLE never rose after the row", at));
      repeat (100) @(posedge core_clk);
      if (taken != row_words)
        error($sformatf("%s: %0d of %0d census words taken", at, taken, row_words));
      if (map_words != 4 * MAP_WORDS)
        error($sformatf("%s: %0d of %0d map words out", at, map_words, 4 * MAP_WORDS));
    end
  endtask

  // a trial takes at most about 8,000 core cycles
  initial begin
    #(40_000_000.0);
    $display("BENCH FAIL mbist_census: time-out");
    $finish;
  end

  initial begin
    bit out;
    #1.0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    trst_n = 1'b0;
    #199;
    trst_n = 1'b1;
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (3) tap_move(1'b0, 1'b0, out);

    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
      trial(offset);

    $display("starts: %0d ran, %0d refused", ran, refused);
    if (ran == 0 || refused == 0)
      error("the sweep did not place words on both sides of the start");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL mbist_census: %0d errors", errors);
    $finish;
  end

endmodule
