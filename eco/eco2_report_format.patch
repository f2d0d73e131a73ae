--- a/rtl/top/rpt_merge.sv
+++ b/rtl/top/rpt_merge.sv
@@ -26,6 +26,9 @@
   logic [1:0] last;
   logic [1:0] chosen;
   logic [31:0] timestamp;
+
+  // report format revision
+  localparam logic [7:0] REPORT_FORMAT_REVISION = 8'd1;
   report_t chosen_report;
 
   function automatic logic [COUNT_BITS-1:0] add_saturate(
@@ -176,7 +179,7 @@
     chosen_report = report_t'({slot_high[chosen], slot_low[chosen]});
     chosen_report.pipe = chosen;
     chosen_report.timestamp = timestamp;
-    chosen_report.reserved = '0;
+    chosen_report.reserved = REPORT_FORMAT_REVISION;
   end
 
   assign fifo_data = chosen_report;
