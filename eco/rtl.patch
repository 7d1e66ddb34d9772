--- a/rtl/criffel_lrc.v
+++ b/rtl/criffel_lrc.v
@@ -287,6 +287,7 @@
     .idle               (idle),
     .mbist_running      (mbist_running),
     .mbist_done         (mbist_done),
+    .mbist_fail         (mbist_fail),
     .row_count          (row_count),
     .row_cycles         (row_cycles),
     .config_passes      (config_passes),
--- a/rtl/lrc_reg_file.v
+++ b/rtl/lrc_reg_file.v
@@ -16,6 +16,7 @@
   input             idle,
   input             mbist_running,
   input             mbist_done,
+  input      [23:0] mbist_fail,
   input      [15:0] row_count,
   input      [15:0] row_cycles,
 
@@ -110,7 +111,7 @@
     case (access_addr)
       ADDR_ID:         read_value = ID_VALUE;
       ADDR_CONFIG:     read_value = {15'd0, config_tolerance, 1'b0, config_margin, 6'd0, config_passes};
-      ADDR_STATUS:     read_value = {22'd0, mbist_done, mbist_running, 3'd0, idle, error_stripe, 1'b0, error_flag};
+      ADDR_STATUS:     read_value = {21'd0, |mbist_fail, mbist_done, mbist_running, 3'd0, idle, error_stripe, 1'b0, error_flag};
       ADDR_ROW_COUNT:  read_value = {16'd0, row_count};
       ADDR_ROW_CYCLES: read_value = {16'd0, row_cycles};
       default:         read_value = 32'd0;
