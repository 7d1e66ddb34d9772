// scan shift: every chain must return its own pattern after its own length
// define SCAN_TOP_CRIFFEL for the top level, otherwise the partition is tested
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP_CRIFFEL
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 8;
`endif
  localparam int PERIOD = 40;
  localparam int MAX_CYCLES = 8192;
  localparam int MIN_WINDOW = 256;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP_CRIFFEL
  criffel_lrc dut (
    .cfg_clk(clk), .core_clk(clk), .tck(1'b0),
    .cfg_rst_n(1'b1), .core_rst_n(1'b1), .trst_n(1'b1),
    .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .cin_valid(1'b0), .cin_col('0), .cin_row('0), .cin_data('0), .cin_ready(),
    .mo_ready(1'b0), .mo_valid(), .mo_col(), .mo_row(), .mo_data(), .mo_stripe(),
    .reg_req(1'b0), .reg_we(1'b0), .reg_addr('0), .reg_wdata('0), .reg_ack(), .reg_rdata(),
    .tms(1'b1), .tdi(1'b0), .tdo()
  );
`else
  lrc_stripe dut (
    .core_clk(clk), .rst_n(1'b1),
    .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .bist_en(1'b0), .bist_clear(1'b0), .bist_data(1'b0), .bist_men(1'b0), .bist_ren(1'b0),
    .bist_wen(1'b0), .bist_addr('0), .bist_fail(),
    .cfg_tolerance(1'b0), .cfg_margin('0), .cfg_passes('0), .stripe_id('0),
    .cs_valid(1'b0), .cs_col('0), .cs_row('0), .cs_data('0), .cs_ready(),
    .ms_ready(1'b0), .ms_valid(), .ms_col(), .ms_row(), .ms_data(),
    .sm_cmd_valid(1'b0), .sm_cmd('0), .sm_bounds('0), .sm_done(), .sm_row_ready(), .sm_summary(),
    .sme_valid(1'b0), .sme_op(1'b0), .sme_addr('0), .sme_cd('0), .sme_rvalid(), .sme_rdata(),
    .smw_valid(1'b0), .smw_op(1'b0), .smw_addr('0), .smw_e1('0), .smw_rvalid(), .smw_rdata(),
    .idle()
  );
`endif

  bit sent [CHAINS][MAX_CYCLES];
  bit seen [CHAINS][MAX_CYCLES];
  int expected [CHAINS];
  int cycles;

  // true if chain dst shows chain src's pattern delayed by `lag` cycles
  function automatic bit shows(int dst, int src, int lag);
    for (int t = lag; t < cycles; t++)
      if (seen[dst][t] != sent[src][t - lag]) return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    int longest = 0;
    int failures = 0;
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("len%0d=%%d", c), expected[c])) expected[c] = -1;
      if (expected[c] > longest) longest = expected[c];
    end
    if (longest == 0) longest = (MAX_CYCLES - 2 * CHAINS - MIN_WINDOW) / 2;
    cycles = 2 * longest + 2 * CHAINS + MIN_WINDOW;
    if (cycles > MAX_CYCLES) $fatal(1, "SCAN FAIL: %0d cycles exceed %0d", cycles, MAX_CYCLES);

    // walking one, walking zero, then random bits
    void'($urandom(seed));
    for (int t = 0; t < cycles; t++)
      for (int c = 0; c < CHAINS; c++)
        sent[c][t] = t < CHAINS ? (t == c) : t < 2 * CHAINS ? (t - CHAINS != c) : 1'($urandom);

    // drive and sample while the clock is low
    for (int t = 0; t < cycles; t++) begin
      #(PERIOD / 8);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][t] = scan_out[c];
        scan_in[c] = sent[c][t];
      end
      #(PERIOD / 2 - PERIOD / 8) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end

    // each output must match exactly one input at exactly one lag
    for (int dst = 0; dst < CHAINS; dst++) begin
      int found_in, found_lag, hits;
      found_in = -1;
      found_lag = -1;
      hits = 0;
      for (int src = 0; src < CHAINS; src++)
        for (int lag = 1; lag <= cycles - MIN_WINDOW; lag++)
          if (shows(dst, src, lag)) begin
            hits++;
            found_in = src;
            found_lag = lag;
          end
      if (hits == 1 && found_in == dst && found_lag == expected[dst])
        $display("chain %0d: length %0d, netlist %0d, pass", dst, found_lag, expected[dst]);
      else begin
        failures++;
        if (hits == 0)
          $display("chain %0d: FAIL, no input pattern found at scan_out (netlist %0d)", dst, expected[dst]);
        else
          $display("chain %0d: FAIL, %0d match(es), last from scan_in[%0d] after %0d cycles (netlist %0d)",
                   dst, hits, found_in, found_lag, expected[dst]);
      end
    end
    $display("%0d chains, %0d shift cycles at %0d ns", CHAINS, cycles, PERIOD);
    if (failures) $fatal(1, "SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $display("SCAN PASS");
    $finish;
  end

endmodule
