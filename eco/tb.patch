--- a/tb/criffel_lrc_tb.sv
+++ b/tb/criffel_lrc_tb.sv
@@ -1680,6 +1680,169 @@
     check(cin_ready === 1'b1, $sformatf("%s: cin_ready low", what));
   endtask
 
+  // STATUS.MBIST_FAIL against the TAP's view of the same march
+  bit fail_expected = 1'b0;
+  bit status_fail_seen = 1'b0;
+  bit status_done_seen = 1'b0;
+  bit status_fail_at_done = 1'b0;
+  bit mismatch_reported = 1'b0;
+  realtime tap_flags_at = -1.0;
+  realtime status_fail_at = -1.0;
+  realtime status_done_at = -1.0;
+  logic [23:0] tap_flags = 24'h0;
+  longint march_start = 0;
+
+  // A TAP scan ends well after its capture, and a register read is performed
+  // in the core some cycles after its request. Each side is therefore compared
+  // only with reads or scans that began after the other side showed the
+  // change, by which time both synchronizers have settled.
+  task automatic check_status_read(input logic [31:0] value, input realtime began, input string what);
+    if (!fail_expected && !status_fail_seen)
+      check(value[10] == 1'b0,
+            $sformatf("%s: STATUS[10] MBIST_FAIL high in a march without a fault, STATUS 0x%08h", what, value));
+    check(!status_fail_seen || value[10],
+          $sformatf("%s: STATUS[10] MBIST_FAIL fell before a core reset, STATUS 0x%08h", what, value));
+    check(value[9:8] == 2'b01 || value[9:8] == 2'b10,
+          $sformatf("%s: STATUS[9:8] %b, STATUS 0x%08h", what, value[9:8], value));
+    if (status_done_seen) begin
+      check(value[9] == 1'b1, $sformatf("%s: STATUS[9] MBIST_DONE fell before a core reset", what));
+      check(value[10] == status_fail_at_done,
+            $sformatf("%s: STATUS[10] MBIST_FAIL changed from %0d after MBIST_DONE rose, STATUS 0x%08h",
+                      what, status_fail_at_done, value));
+    end
+    if (tap_flags_at >= 0.0 && began > tap_flags_at && !value[10] && !mismatch_reported) begin
+      mismatch_reported = 1'b1;
+      error($sformatf("%s: STATUS[10] MBIST_FAIL reads 0 after the TAP showed fail flags 0x%06h, STATUS 0x%08h",
+                      what, tap_flags, value));
+    end
+
+    if (value[10] && !status_fail_seen) begin
+      status_fail_seen = 1'b1;
+      status_fail_at = $realtime;
+      $display("STATUS[10] MBIST_FAIL first read high %0d cycles after the start, STATUS 0x%08h",
+               cycle - march_start, value);
+    end
+    if (value[9] && !status_done_seen) begin
+      status_done_seen = 1'b1;
+      status_done_at = $realtime;
+      status_fail_at_done = value[10];
+    end
+  endtask
+
+  task automatic check_tap_scan(input logic [27:0] status, input realtime began);
+    check_mbist_flags(status, "MBIST status while the test runs");
+    check(status[1] == (status[0] && status[27:4] == 24'h0),
+          $sformatf("MBIST status 0x%07h: pass is not done with no flag", status));
+    if (status_fail_at >= 0.0 && began > status_fail_at && status[27:4] == 24'h0 && !mismatch_reported) begin
+      mismatch_reported = 1'b1;
+      error($sformatf("MBIST status 0x%07h has no flag after STATUS[10] MBIST_FAIL read 1", status));
+    end
+    if (status_done_at >= 0.0 && began > status_done_at)
+      check(status[0] == 1'b1,
+            $sformatf("MBIST status 0x%07h not done after STATUS[9] MBIST_DONE read 1", status));
+    if (status[27:4] != 24'h0 && tap_flags_at < 0.0) begin
+      tap_flags_at = $realtime;
+      tap_flags = status[27:4];
+    end
+  endtask
+
+  task automatic run_mbist_status();
+    logic [27:0] status;
+    logic [31:0] value;
+    realtime began;
+    bit tap_done;
+    ready_mode = 1;
+    if ($value$plusargs("mbist_expect=%h", mbist_expect)) begin
+      mbist_expect_given = 1'b1;
+      $display("MBIST expected fail flags 0x%06h, status 0x%07h", mbist_expect, mbist_end_status());
+    end
+    fail_expected = mbist_expect != 24'h0;
+
+    // nothing before the first test
+    tap_logic_reset();
+    mbist_status(status);
+    check(status == 28'h0, $sformatf("MBIST status 0x%07h before any test", status));
+    reg_read(ADDR_STATUS, value);
+    check(value[10:8] == 3'b000, $sformatf("STATUS[10:8] %b before any test, STATUS 0x%08h", value[10:8], value));
+
+    wait_idle(5000);
+    mbist_start();
+    march_start = cycle;
+    core_cycles(20);
+    mbist_stopped = 1'b1;
+
+    // both ports polled while the march runs
+    tap_done = 1'b0;
+    fork
+      begin
+        realtime scan_began;
+        do begin
+          scan_began = $realtime;
+          mbist_status(status);
+          check_tap_scan(status, scan_began);
+          if (cycle - march_start > 20000)
+            fail("MBIST never finished");
+        end while (!status[0]);
+        tap_done = 1'b1;
+      end
+      begin
+        realtime read_began;
+        while (!tap_done) begin
+          read_began = $realtime;
+          reg_read(ADDR_STATUS, value);
+          check_status_read(value, read_began, "STATUS while the test runs");
+        end
+      end
+    join
+
+    // the settled word, at the capture that showed done and two more
+    for (int round = 0; round < 3; round++) begin
+      if (round > 0)
+        mbist_status(status);
+      check(status == mbist_end_status(),
+            $sformatf("MBIST status 0x%07h at the end, 0x%07h expected", status, mbist_end_status()));
+      began = $realtime;
+      reg_read(ADDR_STATUS, value);
+      check_status_read(value, began, "STATUS after the test");
+      check(value[9:8] == 2'b10, $sformatf("STATUS[9:8] %b after the TAP showed done, STATUS 0x%08h",
+                                           value[9:8], value));
+      check(value[10] == !status[1],
+            $sformatf("STATUS[10] MBIST_FAIL %0d with the TAP's pass %0d, STATUS 0x%08h, MBIST status 0x%07h",
+                      value[10], status[1], value, status));
+    end
+    $display("MBIST fail flags 0x%06h pass %0d, STATUS 0x%08h, STATUS[10] MBIST_FAIL %0d",
+             status[27:4], status[1], value, value[10]);
+    check(value[10] == fail_expected, $sformatf("STATUS[10] MBIST_FAIL reads %0d after a march that should %s",
+                                                value[10], fail_expected ? "fail" : "pass"));
+
+    // a register-port reset and a TAP reset leave the result in place
+    cfg_quiet_reset("register-port reset after the test");
+    pulse_tap_reset();
+    mbist_status(status);
+    check(status == mbist_end_status(),
+          $sformatf("MBIST status 0x%07h after a TAP reset, 0x%07h expected", status, mbist_end_status()));
+    began = $realtime;
+    reg_read(ADDR_STATUS, value);
+    check_status_read(value, began, "STATUS after a register-port reset and a TAP reset");
+    check(value[10] == !status[1],
+          $sformatf("STATUS[10] MBIST_FAIL %0d with the TAP's pass %0d after a register-port and a TAP reset",
+                    value[10], status[1]));
+
+    // a core reset of the minimum length, and a read raised at the first cfg_clk edge after it
+    mbist_stopped = 1'b0;
+    pulse_core_reset(4);
+    reg_read(ADDR_STATUS, value);
+    check(value[10:9] == 2'b00, $sformatf("STATUS[10:9] %b in the first read after a core reset, STATUS 0x%08h",
+                                          value[10:9], value));
+    restart_after_core_reset();
+
+    core_cycles(700);
+    reg_read(ADDR_STATUS, value);
+    check(value[10:8] == 3'b000, $sformatf("STATUS[10:8] %b 700 cycles after the core reset, STATUS 0x%08h",
+                                           value[10:8], value));
+    expect_no_mbist("700 cycles after the core reset");
+  endtask
+
   // watchdog
   initial begin
     #10ms;
@@ -1703,6 +1866,7 @@
       "config": run_config();
       "resets": run_resets();
       "mbist": run_mbist();
+      "mbist_status": run_mbist_status();
       default: fail({"unknown test ", test_name});
     endcase
     if (errors > 0)
