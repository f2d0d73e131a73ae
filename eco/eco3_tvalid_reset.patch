--- a/rtl/top/int_sink.sv
+++ b/rtl/top/int_sink.sv
@@ -117,6 +117,7 @@
   logic fifo_empty;
   logic fifo_pop;
   logic [REPORT_BITS-1:0] fifo_read_data;
+  logic egress_tvalid;
 
   // resets
   cell_reset_sync u_core_reset_sync (
@@ -412,11 +413,15 @@
     .fifo_empty(fifo_empty),
     .fifo_pop(fifo_pop),
     .fifo_data(fifo_read_data),
-    .rpt_tvalid(rpt_tvalid),
+    .rpt_tvalid(egress_tvalid),
     .rpt_tdata(rpt_tdata),
     .rpt_tready(rpt_tready)
   );
 
+  // The egress clears its valid register at the first management edge of a reset; the
+  // synchronizer's output falls asynchronously at the assertion and takes the pin down.
+  assign rpt_tvalid = egress_tvalid && mgmt_reset_n;
+
   // scan outputs, the top's own chains are stitched in layout
   for (genvar k = 0; k < PIPES; k++) begin : g_scan
     assign scan_out[2*k +: 2] = clamped_scan_out[k];
