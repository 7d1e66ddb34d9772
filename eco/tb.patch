--- a/tb/criffel_lrc_tb.sv
+++ b/tb/criffel_lrc_tb.sv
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
@@ -863,6 +864,10 @@
     drain(60000);
     ready_mode = 1;
     expect_reg(ADDR_ROW_COUNT, 32'd8, "eight rows");
+
+    // the row in the solver when the map port stopped waited out most of the
+    // 6,000 cycles in its output pass, so its ROW_CYCLES is above the limit
+    expect_reg(ADDR_STATUS, STATUS_IDLE | LINE_OVERRUN, "STATUS after the map port stopped for 6,000 cycles");
   endtask
 
   task automatic order_error_expected(input int stripe, input string what);
