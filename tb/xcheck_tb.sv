`timescale 1ns/1ps

module xcheck_tb;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic tck = 1'b0;

  initial begin
    #3.1;
    forever #4.0 core_clk = ~core_clk;
  end

  initial begin
    #7.7;
    forever #10.0 cfg_clk = ~cfg_clk;
  end

  initial begin
    #13.3;
    forever #25.0 tck = ~tck;
  end

  // every input is known, every register starts unknown
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic cin_valid = 1'b0;
  logic [63:0] cin_data = '0;
  logic [10:0] cin_row = '0;
  logic [10:0] cin_col = '0;
  logic mo_ready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire cin_ready;
  wire mo_valid;
  wire [63:0] mo_data;
  wire [1:0] mo_stripe;
  wire [10:0] mo_row;
  wire [10:0] mo_col;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire tdo;
  wire [39:0] scan_out;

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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(40'd0),
    .scan_out(scan_out)
  );

  int errors = 0;
  bit watch_core = 1'b0;
  bit watch_cfg = 1'b0;

  task automatic error(input string what);
    errors++;
    if (errors <= 10)
      $display("ERROR at %0.1f ns: %s", $realtime, what);
  endtask

  always @(posedge core_clk)
    if (watch_core && ($isunknown(cin_ready) || $isunknown(mo_valid)))
      error($sformatf("cin_ready %b, mo_valid %b", cin_ready, mo_valid));

  always @(posedge cfg_clk)
    if (watch_cfg && $isunknown(reg_ack))
      error($sformatf("reg_ack %b", reg_ack));

  task automatic tap_step(input bit tms_value, input bit tdi_value, input bit driven);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    if (driven && $isunknown(tdo))
      error($sformatf("tdo %b while shifting", tdo));
  endtask

  task automatic tap_shift(input bit ir, input int length);
    tap_step(1'b1, 1'b0, 1'b0);
    if (ir)
      tap_step(1'b1, 1'b0, 1'b0);
    tap_step(1'b0, 1'b0, 1'b0);
    tap_step(1'b0, 1'b0, 1'b0);
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, 1'b1, 1'b1);
    tap_step(1'b1, 1'b0, 1'b0);
    tap_step(1'b0, 1'b0, 1'b0);
  endtask

  task automatic reg_read(input logic [15:0] addr);
    int waited;
    @(posedge cfg_clk);
    #1.0;
    reg_addr = addr;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 200) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (waited == 200)
      error($sformatf("no acknowledge for 0x%04h", addr));
    if ($isunknown(reg_rdata))
      error($sformatf("register 0x%04h reads %h", addr, reg_rdata));
    #1.0;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited < 400) begin
      @(posedge cfg_clk);
      waited++;
    end
  endtask

  initial begin
    #100.0;

    // core reset alone
    @(posedge core_clk);
    #3.0;
    core_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    watch_core = 1'b1;
    #3.0;
    core_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);

    // cfg reset alone
    @(posedge cfg_clk);
    #5.0;
    cfg_rst_n = 1'b0;
    repeat (4) @(posedge cfg_clk);
    watch_cfg = 1'b1;
    #5.0;
    cfg_rst_n = 1'b1;
    repeat (10) @(posedge cfg_clk);
    reg_read(16'h0008);
    reg_read(16'h0004);

    // TAP reset alone
    @(posedge tck);
    #10.0;
    trst_n = 1'b0;
    #50.0;
    trst_n = 1'b1;
    repeat (3) tap_step(1'b0, 1'b0, 1'b0);
    tap_shift(1'b0, 32);
    tap_shift(1'b1, 4);
    tap_shift(1'b0, 1);

    // a few census words
    for (int col = 0; col < 40; col++) begin
      @(posedge core_clk);
      #1.0;
      cin_valid = 1'b1;
      cin_col = 11'(col);
      cin_data = {14'd0, 2'd0, 24'(col * 7919), 24'(col * 104729)};
      do
        @(posedge core_clk);
      while (cin_ready !== 1'b1 && !$isunknown(cin_ready));
      #1.0;
      cin_valid = 1'b0;
    end
    repeat (200) @(posedge core_clk);

    if (errors > 0) begin
      $display("BENCH FAIL xcheck: %0d unknown control outputs", errors);
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #200000.0;
    $display("BENCH FAIL xcheck: watchdog");
    $fatal(1);
  end

endmodule
