--- a/tb/criffel_lrc_tb.sv
+++ b/tb/criffel_lrc_tb.sv
@@ -6,7 +6,7 @@
   localparam int S = 480;
   localparam int WORDS = 120;
   localparam int MAX_ROWS = 3;
-  localparam int MAX_SEQ = 64;
+  localparam int MAX_SEQ = 96;
 
   localparam logic [15:0] ADDR_ID = 16'h0000;
   localparam logic [15:0] ADDR_CONFIG = 16'h0004;
@@ -14,9 +14,10 @@
   localparam logic [15:0] ADDR_ROW_COUNT = 16'h000C;
   localparam logic [15:0] ADDR_ROW_CYCLES = 16'h0010;
 
-  localparam logic [31:0] ID_VALUE = 32'h4C52_4320;
+  localparam logic [31:0] ID_VALUE = 32'h4C52_4321;
   localparam logic [31:0] CONFIG_RESET = 32'h0001_0803;
   localparam logic [31:0] STATUS_IDLE = 32'h0000_0010;
+  localparam logic [31:0] LINE_OVERRUN = 32'h0000_0800;
   localparam logic [31:0] IDCODE = 32'h24C5_2001;
 
   localparam logic [3:0] IR_IDCODE = 4'b0001;
@@ -25,6 +26,7 @@
   localparam logic [3:0] IR_BYPASS = 4'b1111;
 
   localparam int ROW_LIMIT = 3700;
+  localparam int ROW_CYCLES_MAX = 65535;
 
   // core cycles from a row's last census word to the test-mode core resets
   localparam int TEST_RESET_FIRST = 24;
@@ -863,6 +865,10 @@
     drain(60000);
     ready_mode = 1;
     expect_reg(ADDR_ROW_COUNT, 32'd8, "eight rows");
+
+    // the row in the solver when the map port stopped waited out most of the
+    // 6,000 cycles in its output pass, so its ROW_CYCLES is above the limit
+    expect_reg(ADDR_STATUS, STATUS_IDLE | LINE_OVERRUN, "STATUS after the map port stopped for 6,000 cycles");
   endtask
 
   task automatic order_error_expected(input int stripe, input string what);
@@ -1843,6 +1849,304 @@
     expect_no_mbist("700 cycles after the core reset");
   endtask
 
+  // STATUS.LINE_OVERRUN: rows paced at the map port
+  bit overrun_expected = 1'b0;
+  int over_hold = 0;
+  realtime core_rose_at = 0.0;
+  realtime reference_phase = -1.0;
+
+  always @(posedge core_clk)
+    core_rose_at = $realtime;
+
+  // one row of the current case with tag 0, mo_ready held low from its first
+  // census word until hold cycles after its last. Each row starts from an
+  // idle core, so the same hold gives the same ROW_CYCLES.
+  task automatic paced_row(input int row, input int hold, input int limit_cycles, output int seq);
+    census_t list [$];
+    build_order(0, 11'd0, list);
+    ready_mode = 0;
+    seq = expect_row(row, 11'd0);
+    send_list(row, list);
+    core_cycles(hold);
+    ready_mode = 1;
+    drain(limit_cycles);
+  endtask
+
+  // after every row: the flag is set when any row since the last clear or
+  // core reset has ROW_CYCLES above the limit
+  task automatic check_overrun_row(input string what, input logic [31:0] other, output int row_cycles);
+    logic [31:0] value;
+    reg_read(ADDR_ROW_CYCLES, value);
+    row_cycles = int'(value);
+    if (row_cycles > ROW_LIMIT)
+      overrun_expected = 1'b1;
+    reg_read(ADDR_STATUS, value);
+    if (value !== (STATUS_IDLE | other | (overrun_expected ? LINE_OVERRUN : 32'h0)))
+      error($sformatf("%s: ROW_CYCLES %0d, STATUS 0x%08h, LINE_OVERRUN %0d expected (STATUS 0x%08h)",
+                      what, row_cycles, value, overrun_expected,
+                      STATUS_IDLE | other | (overrun_expected ? LINE_OVERRUN : 32'h0)));
+  endtask
+
+  task automatic clear_overrun(input string what, input logic [31:0] other);
+    reg_write(ADDR_STATUS, LINE_OVERRUN);
+    overrun_expected = 1'b0;
+    expect_reg(ADDR_STATUS, STATUS_IDLE | other, {what, ": STATUS after writing one to LINE_OVERRUN"});
+  endtask
+
+  // rows until one reads target, the hold moved by the difference each time
+  task automatic pace_to(input int target, inout int hold, input string what);
+    int seq;
+    int value;
+    for (int attempt = 0; attempt < 12; attempt++) begin
+      paced_row(0, hold, 20000, seq);
+      check_overrun_row($sformatf("%s, hold %0d", what, hold), 32'h0, value);
+      $display("hold %0d: ROW_CYCLES %0d", hold, value);
+      if (value == target)
+        return;
+      hold = (hold + target - value < 0) ? 0 : hold + target - value;
+    end
+    error($sformatf("%s: no hold gives ROW_CYCLES %0d", what, target));
+  endtask
+
+  // a cfg_clk edge at the same phase to core_clk as the first one taken
+  task automatic cfg_reference_edge();
+    for (int i = 0; i < 200; i++) begin
+      @(posedge cfg_clk);
+      if (reference_phase < 0.0)
+        reference_phase = $realtime - core_rose_at;
+      if ($realtime - core_rose_at > reference_phase - 0.01 && $realtime - core_rose_at < reference_phase + 0.01)
+        return;
+    end
+    fail("no cfg_clk edge at the reference phase to core_clk");
+  endtask
+
+`ifdef RTL_PROBES
+  // the flag's set and clear cycles, seen inside the RTL
+  longint probe_set_at = -1;
+  longint probe_clear_at = -1;
+
+  always @(posedge core_clk) begin
+    if (dut.u_seam.row_finished)
+      probe_set_at = cycle;
+    if (dut.u_reg_file.write && dut.u_reg_file.access_addr == ADDR_STATUS)
+      probe_clear_at = cycle;
+  end
+`endif
+
+  // one row of 3,701 cycles started step core cycles after a reference cfg
+  // edge, with a write of one to LINE_OVERRUN raised clear_edges cfg edges
+  // after that edge; gives the flag after the row
+  task automatic clear_across_row(input int step, input int clear_edges, output bit flag);
+    logic [31:0] value;
+    int seq;
+    cfg_reference_edge();
+    fork
+      begin
+        core_cycles(step);
+        paced_row(0, over_hold, 20000, seq);
+      end
+      begin
+        repeat (clear_edges) @(posedge cfg_clk);
+        reg_write(ADDR_STATUS, LINE_OVERRUN);
+      end
+    join
+    reg_read(ADDR_ROW_CYCLES, value);
+    check(int'(value) == ROW_LIMIT + 1, $sformatf("row %0d cycles after the reference edge: ROW_CYCLES %0d", step, value));
+    reg_read(ADDR_STATUS, value);
+    flag = value[11];
+  endtask
+
+  task automatic run_overrun();
+    logic [31:0] value;
+    int hold;
+    int seq;
+    int cycles;
+    int outcome [$];
+    longint reference_at;
+    int clear_edges;
+    longint starts [4];
+    bit same_cycle_seen;
+    bit flag;
+    bit found;
+    ready_mode = 1;
+    check_reset_values("after reset");
+    load_case("scene", "scene");
+
+    // without a stall
+    paced_row(0, 0, 20000, seq);
+    check_overrun_row("row without a stall", 32'h0, cycles);
+    $display("ROW_CYCLES %0d without a stall", cycles);
+
+    // exactly at the limit and one above
+    hold = 900;
+    pace_to(ROW_LIMIT, hold, "row paced to 3,700 cycles");
+    clear_overrun("before the row of 3,700 cycles", 32'h0);
+    paced_row(0, hold, 20000, seq);
+    check_overrun_row("row of 3,700 cycles", 32'h0, cycles);
+    check(cycles == ROW_LIMIT, $sformatf("hold %0d gave ROW_CYCLES %0d, then %0d", hold, ROW_LIMIT, cycles));
+    over_hold = hold + 1;
+    pace_to(ROW_LIMIT + 1, over_hold, "row paced to 3,701 cycles");
+    expect_reg(ADDR_STATUS, STATUS_IDLE | LINE_OVERRUN, "LINE_OVERRUN after a row of 3,701 cycles");
+
+    // write one to clear, zero leaves it
+    reg_write(ADDR_STATUS, ~LINE_OVERRUN);
+    expect_reg(ADDR_STATUS, STATUS_IDLE | LINE_OVERRUN, "STATUS after writing ones except LINE_OVERRUN");
+    reg_write(ADDR_STATUS, 32'h0);
+    expect_reg(ADDR_STATUS, STATUS_IDLE | LINE_OVERRUN, "STATUS after writing zero");
+    clear_overrun("after a row of 3,701 cycles", 32'h0);
+
+    // with ORDER_ERROR: each flag clears alone
+    begin
+      census_t list [$];
+      build_order(0, 11'd0, list);
+      foreach (list[i])
+        if (list[i].stripe == 2 && list[i].col == 11'd1000) begin
+          list.insert(i + 1, list[i]);
+          break;
+        end
+      ready_mode = 0;
+      void'(expect_row(0, 11'd0));
+      send_list(0, list);
+      core_cycles(over_hold + 200);
+      ready_mode = 1;
+      drain(20000);
+    end
+    check_overrun_row("row with a repeated word held 200 cycles longer", 32'h0000_0009, cycles);
+    reg_write(ADDR_STATUS, 32'h0000_0001);
+    expect_reg(ADDR_STATUS, STATUS_IDLE | LINE_OVERRUN | 32'h0000_0008, "STATUS after writing one to ORDER_ERROR");
+    reg_write(ADDR_STATUS, LINE_OVERRUN | 32'h0000_000C);
+    overrun_expected = 1'b0;
+    expect_reg(ADDR_STATUS, STATUS_IDLE | 32'h0000_0008, "STATUS after writing one to LINE_OVERRUN");
+
+    // a row that saturates the counter
+    paced_row(0, 70000, 100000, seq);
+    check_overrun_row("row held 70,000 cycles", 32'h0000_0008, cycles);
+    check(cycles == ROW_CYCLES_MAX, $sformatf("ROW_CYCLES %0d after a row held 70,000 cycles", cycles));
+    paced_row(0, 0, 20000, seq);
+    check_overrun_row("row without a stall after a saturated one", 32'h0000_0008, cycles);
+    check(cycles < ROW_LIMIT, $sformatf("ROW_CYCLES %0d after a saturated row", cycles));
+    clear_overrun("after the saturated row", 32'h0000_0008);
+
+    // rows of about 2,800 cycles started every 3,707 cycles
+    fork
+      begin
+        longint start;
+        start = cycle;
+        for (int row = 0; row < 4; row++) begin
+          while (cycle < start + 3707 * row)
+            @(posedge core_clk);
+          starts[row] = cycle;
+          send_row(row % 3, row == 0 ? 11'd0 : 11'(row), 0);
+        end
+      end
+      begin
+        int base;
+        base = rows_done;
+        for (int row = 0; row < 4; row++) begin
+          wait (rows_done > base + row);
+          reg_read(ADDR_ROW_CYCLES, value);
+          check(int'(value) <= ROW_LIMIT && int'(value) > 2000,
+                $sformatf("ROW_CYCLES %0d in a row started 3,707 cycles after the last", value));
+          reg_read(ADDR_STATUS, value);
+          check(value[11] == 1'b0, $sformatf("LINE_OVERRUN set by rows started every 3,707 cycles, STATUS 0x%08h",
+                                             value));
+        end
+      end
+    join
+    drain(20000);
+    for (int row = 1; row < 4; row++)
+      check(starts[row] - starts[row - 1] == 3707, $sformatf("row %0d started %0d cycles after the last", row,
+                                                             starts[row] - starts[row - 1]));
+    check_overrun_row("rows started every 3,707 cycles", 32'h0000_0008, cycles);
+
+    // a core reset in mid-row, a read waiting through it, and one at once after the next
+    paced_row(0, over_hold, 20000, seq);
+    check_overrun_row("row of 3,701 cycles before the core reset", 32'h0000_0008, cycles);
+    begin
+      census_t list [$];
+      build_order(0, 11'd0, list);
+      ready_mode = 0;
+      void'(expect_row(0, 11'd0));
+      send_list(0, list);
+      core_cycles(2500);
+      reg_read(ADDR_STATUS, value);
+      check(value == (LINE_OVERRUN | 32'h0000_0008),
+            $sformatf("STATUS 0x%08h in mid-row before the core reset", value));
+      fork
+        pulse_core_reset(4);
+        begin
+          core_cycles(2);
+          reg_read(ADDR_STATUS, value);
+        end
+      join
+      ready_mode = 1;
+      restart_after_core_reset();
+    end
+    check(value[11] == 1'b0, $sformatf("LINE_OVERRUN in a read waiting through a core reset in mid-row, STATUS 0x%08h",
+                                       value));
+    overrun_expected = 1'b0;
+    check_reset_values("after a core reset in mid-row");
+    paced_row(0, over_hold, 20000, seq);
+    check_overrun_row("row of 3,701 cycles after the core reset", 32'h0, cycles);
+    pulse_core_reset(4);
+    reg_read(ADDR_STATUS, value);
+    check(value[11] == 1'b0, $sformatf("LINE_OVERRUN in the first read after a core reset, STATUS 0x%08h", value));
+    restart_after_core_reset();
+    overrun_expected = 1'b0;
+    check_reset_values("after the second core reset");
+
+    // set and clear in one cycle: each row starts step core cycles after a
+    // cfg edge of fixed phase to core_clk, and the clear is raised a fixed
+    // number of cfg edges after it, so each step moves the row's end by one
+    // cycle against the clear. The clear is first brought before the row's
+    // end in steps of two cfg edges, from after its last map word.
+    cfg_reference_edge();
+    reference_at = cycle;
+    paced_row(0, over_hold, 20000, seq);
+    check_overrun_row("row of 3,701 cycles before the sweep", 32'h0, cycles);
+    clear_edges = int'((seq_done[seq] - reference_at) * core_period / 20.0) + 2;
+    for (int attempt = 0; attempt < 20; attempt++) begin
+      clear_across_row(0, clear_edges, flag);
+      if (flag)
+        break;
+      clear_edges -= 2;
+    end
+    found = flag;
+    check(found, "no clear up to 40 cfg edges before the last map word came before the row's end");
+    clear_edges += 5;
+    same_cycle_seen = 1'b0;
+    for (int step = 0; found && step <= 24; step++) begin
+      clear_across_row(step, clear_edges, flag);
+      outcome.push_back(int'(flag));
+`ifdef RTL_PROBES
+      $display("PROBE sweep step %0d: set %0d cycles after the clear, LINE_OVERRUN %0d", step,
+               probe_set_at - probe_clear_at, flag);
+      if (probe_set_at == probe_clear_at) begin
+        same_cycle_seen = 1'b1;
+        $display("PROBE set and clear in cycle %0d at sweep step %0d: LINE_OVERRUN %0d", probe_set_at, step, flag);
+        check(flag == 1'b1, $sformatf("clear won over a set in the same cycle, sweep step %0d", step));
+      end
+`endif
+    end
+    overrun_expected = flag;
+    $display("LINE_OVERRUN after a clear moved across the row's end, one step a cycle: %p", outcome);
+    check(outcome.size() > 0 && outcome[0] == 0 && outcome[outcome.size() - 1] == 1,
+          "the sweep did not move the clear from after the row's end to before it");
+    for (int step = 1; step < outcome.size(); step++)
+      check(outcome[step] >= outcome[step - 1],
+            $sformatf("LINE_OVERRUN 0 at sweep step %0d after 1 at an earlier step", step));
+`ifdef RTL_PROBES
+    check(same_cycle_seen, "no sweep step put the clear in the cycle of the set");
+`else
+    $display("no probe in this build: the same-cycle step is not confirmed");
+`endif
+
+    // and a row without a stall after everything
+    clear_overrun("after the sweep", 32'h0);
+    paced_row(0, 0, 20000, seq);
+    check_overrun_row("last row", 32'h0, cycles);
+  endtask
+
   // watchdog
   initial begin
     #10ms;
@@ -1867,6 +2171,7 @@
       "resets": run_resets();
       "mbist": run_mbist();
       "mbist_status": run_mbist_status();
+      "overrun": run_overrun();
       default: fail({"unknown test ", test_name});
     endcase
     if (errors > 0)
