--- a/model/int_sink_model.sv
+++ b/model/int_sink_model.sv
@@ -2,6 +2,9 @@
 
   import int_sink_pkg::*;
 
+  // bits 255 to 248 of every report
+  localparam logic [7:0] REPORT_FORMAT_REVISION = 8'd1;
+
   typedef enum int {
     HEADER_DIGEST,
     HEADER_ZERO_HOP,
@@ -65,6 +68,11 @@
     logic [SIG_BITS-1:0] signature;
     logic [SUM_BITS-1:0] latency_sum;
 
+    // what the flow-state access found
+    bit table_hit;
+    int table_way;
+    flow_entry_t table_stored;
+
     function new(int beat_count);
       beats = beat_count;
       bytes = new[BEAT_BYTES * beat_count];
@@ -80,6 +88,9 @@
       words_per_record = 0;
       signature = '0;
       latency_sum = '0;
+      table_hit = 1'b0;
+      table_way = 0;
+      table_stored = '0;
       for (int i = 0; i < MAX_HOPS; i++) begin
         switch_id[i] = '0;
         latency[i] = '0;
@@ -226,6 +237,29 @@
       return history[port][history[port].size() - 1].entry;
     endfunction
 
+    // Every entry that a header whose start beat is in the cycle given may
+    // use: the settled one first, then those of writes less than settle_cycles
+    // before it, or up to lead cycles after it, while the header is on its way.
+    function void candidates(int port, longint cycle, int lead, ref thr_entry_t entries[$]);
+      bit ambiguous;
+      bit known;
+      entries.delete();
+      entries.push_back(lookup(port, cycle, ambiguous));
+      foreach (history[port][i]) begin
+        if (history[port][i].cycle <= cycle + lead && history[port][i].cycle + settle_cycles > cycle) begin
+          known = 1'b0;
+          foreach (entries[j]) begin
+            if (entries[j] == history[port][i].entry) begin
+              known = 1'b1;
+            end
+          end
+          if (!known) begin
+            entries.push_back(history[port][i].entry);
+          end
+        end
+      end
+    endfunction
+
     // entry seen by a header whose start beat is in the cycle given; a write
     // less than settle_cycles before it may or may not be seen
     function thr_entry_t lookup(int port, longint cycle, output bit ambiguous);
@@ -279,18 +313,19 @@
       accesses = 0;
     endfunction
 
-    // one flow-state access; returns 1 with the report when one is made
-    function bit access(input int pipe, input int_header header, input thr_entry_t thr,
-                        output report_t report);
+    // One flow-state access, whose threshold entry may be any of those given
+    // when the header is close to a configuration write. The table is updated
+    // alike for every entry, and whether a report is made, and which, is
+    // returned for each.
+    function void access_either(input int pipe, input int_header header, input thr_entry_t entries[$],
+                                output report_t reports[$], output bit made[$]);
       logic [SET_BITS-1:0] set;
       logic [TAG_BITS-1:0] tag;
       logic [1:0] victim;
       int hit_way;
       int way;
-      flow_entry_t stored;
       flow_entry_t updated;
-      bit latency_over;
-      bit path_change;
+      report_t report;
 
       set = header.flow[SET_BITS-1:0];
       tag = header.flow[SET_BITS +: TAG_BITS];
@@ -306,7 +341,7 @@
 
       if (hit_way >= 0) begin
         way = hit_way;
-        stored = ways[set][way];
+        header.table_stored = ways[set][way];
       end else begin
         way = -1;
         for (int w = 0; w < FLOW_WAYS; w++) begin
@@ -317,8 +352,10 @@
         if (way < 0) begin
           way = victim;
         end
-        stored = '0;
+        header.table_stored = '0;
       end
+      header.table_hit = hit_way >= 0;
+      header.table_way = way;
 
       updated.tag = tag;
       updated.signature = header.signature;
@@ -326,24 +363,40 @@
       updated.hops = HOP_COUNT_BITS'(header.hops);
       ways[set][way] = updated;
 
+      reports.delete();
+      made.delete();
+      foreach (entries[i]) begin
+        made.push_back(report_of(pipe, header, entries[i], report));
+        reports.push_back(report);
+      end
+    endfunction
+
+    // the report of an access already made, for the threshold entry given
+    function bit report_of(input int pipe, input int_header header, input thr_entry_t thr, output report_t report);
+      flow_entry_t stored;
+      bit latency_over;
+      bit path_change;
+
+      stored = header.table_stored;
       latency_over = thr.latency_enable && header.latency_sum > {19'd0, thr.threshold};
-      path_change = thr.path_enable && hit_way >= 0 &&
-                    (stored.signature != header.signature || stored.hops != updated.hops);
+      path_change = thr.path_enable &&
+                    (!header.table_hit || stored.signature != header.signature || stored.hops != HOP_COUNT_BITS'(header.hops));
 
       report = '0;
       report.pipe = 2'(pipe);
       report.path_change = path_change;
       report.latency_over = latency_over;
-      report.set = set;
-      report.way = 2'(way);
-      report.tag = tag;
+      report.set = header.flow[SET_BITS-1:0];
+      report.way = 2'(header.table_way);
+      report.tag = header.flow[SET_BITS +: TAG_BITS];
       report.port = header.port;
-      report.hops = updated.hops;
-      report.old_signature = hit_way >= 0 ? stored.signature : '0;
+      report.hops = HOP_COUNT_BITS'(header.hops);
+      report.old_signature = stored.signature;
       report.new_signature = header.signature;
       report.latency_sum = header.latency_sum;
-      report.baseline = hit_way >= 0 ? stored.baseline : '0;
+      report.baseline = stored.baseline;
       report.threshold = thr.threshold;
+      report.reserved = REPORT_FORMAT_REVISION;
       return latency_over || path_change;
     endfunction
   endclass
