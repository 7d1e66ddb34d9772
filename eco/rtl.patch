--- a/rtl/criffel_lrc.v
+++ b/rtl/criffel_lrc.v
@@ -186,6 +186,7 @@
   wire        solver_idle;
   wire [15:0] row_count;
   wire [15:0] row_cycles;
+  wire        row_overrun;
 
   lrc_seam_resolver u_seam (
     .clk              (core_clk),
@@ -217,7 +218,8 @@
     .east_rdata       (sme_rdata[20:0]),
     .idle             (solver_idle),
     .row_count        (row_count),
-    .row_cycles       (row_cycles)
+    .row_cycles       (row_cycles),
+    .row_overrun      (row_overrun)
   );
 
   // the image edges have no seam
@@ -299,6 +301,7 @@
     .mbist_fail         (mbist_fail),
     .row_count          (row_count),
     .row_cycles         (row_cycles),
+    .row_overrun        (row_overrun),
     .id_release         (id_release),
     .config_passes      (config_passes),
     .config_margin      (config_margin),
--- a/rtl/lrc_reg_file.v
+++ b/rtl/lrc_reg_file.v
@@ -19,6 +19,7 @@
   input      [23:0] mbist_fail,
   input      [15:0] row_count,
   input      [15:0] row_cycles,
+  input             row_overrun,
   input      [7:0]  id_release,
 
   output reg [1:0]  config_passes,
@@ -81,10 +82,12 @@
   wire write        = pending & access_we;
   wire write_config = write & (access_addr == ADDR_CONFIG);
   wire clear_error  = write & (access_addr == ADDR_STATUS) & access_wdata[0];
+  wire clear_overrun = write & (access_addr == ADDR_STATUS) & access_wdata[5];
 
   // registers
   reg       error_flag;
   reg [1:0] error_stripe;
+  reg       overrun_flag;
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -93,6 +96,7 @@
       config_tolerance <= 1'b1;
       error_flag       <= 1'b0;
       error_stripe     <= 2'd0;
+      overrun_flag     <= 1'b0;
     end else begin
       if (write_config) begin
         config_passes    <= access_wdata[1:0];
@@ -102,6 +106,7 @@
       if (order_error & ~error_flag)
         error_stripe <= order_error_stripe;
       error_flag <= order_error | (error_flag & ~clear_error);
+      overrun_flag <= row_overrun | (overrun_flag & ~clear_overrun);
     end
   end
 
@@ -112,7 +117,7 @@
     case (access_addr)
       ADDR_ID:         read_value = {ID_VALUE, id_release};
       ADDR_CONFIG:     read_value = {15'd0, config_tolerance, 1'b0, config_margin, 6'd0, config_passes};
-      ADDR_STATUS:     read_value = {21'd0, |mbist_fail, mbist_done, mbist_running, 3'd0, idle, error_stripe, 1'b0, error_flag};
+      ADDR_STATUS:     read_value = {20'd0, overrun_flag, |mbist_fail, mbist_done, mbist_running, 3'd0, idle, error_stripe, 1'b0, error_flag};
       ADDR_ROW_COUNT:  read_value = {16'd0, row_count};
       ADDR_ROW_CYCLES: read_value = {16'd0, row_cycles};
       default:         read_value = 32'd0;
--- a/rtl/lrc_revision.v
+++ b/rtl/lrc_revision.v
@@ -7,9 +7,9 @@
   // two drives it. A later revision moves that connection in metal and vias
   // alone, so both cells stay, the open one included.
 
-  // ID low byte, 0x20 in release 2.0
-  (* keep, dont_touch = "true" *) sg13g2_tiehi bit0_hi (.L_HI());
-  (* keep, dont_touch = "true" *) sg13g2_tielo bit0_lo (.L_LO(id_release[0]));
+  // ID low byte, 0x21 in release 2.1
+  (* keep, dont_touch = "true" *) sg13g2_tiehi bit0_hi (.L_HI(id_release[0]));
+  (* keep, dont_touch = "true" *) sg13g2_tielo bit0_lo (.L_LO());
 
   (* keep, dont_touch = "true" *) sg13g2_tiehi bit1_hi (.L_HI());
   (* keep, dont_touch = "true" *) sg13g2_tielo bit1_lo (.L_LO(id_release[1]));
--- a/rtl/lrc_seam_resolver.v
+++ b/rtl/lrc_seam_resolver.v
@@ -35,7 +35,8 @@
 
   output             idle,
   output reg [15:0]  row_count,
-  output reg [15:0]  row_cycles
+  output reg [15:0]  row_cycles,
+  output             row_overrun
 );
 
   localparam SPAN = D - 1;
@@ -205,6 +206,10 @@
     end
   end
 
+  // a row over the 1080i line period, taken at its end so that the
+  // saturated count of a very long row counts too
+  assign row_overrun = row_finished & (cycle_counter > 16'd3700);
+
   // bounds from the labelling summaries
   reg  [6:0] left_west  [0:3];
   reg  [6:0] left_east  [0:3];
