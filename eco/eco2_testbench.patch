--- a/tb/int_sink_tb_pkg.sv
+++ b/tb/int_sink_tb_pkg.sv
@@ -146,16 +146,50 @@
     endfunction
   endclass
 
+  // A header that follows a configuration write closely may see either entry,
+  // so its report may take other forms, or be optional when some entry makes none.
   class expected_report;
     report_t report;
+    report_t alternatives[$];
+    bit optional;
     stream_header header;
     count_epoch counts;
 
     function new(report_t expected, stream_header source, count_epoch epoch);
       report = report_mask(expected);
+      optional = 1'b0;
       header = source;
       counts = epoch;
     endfunction
+
+    function bit fits(report_t masked);
+      if (report == masked) begin
+        return 1'b1;
+      end
+      foreach (alternatives[i]) begin
+        if (alternatives[i] == masked) begin
+          return 1'b1;
+        end
+      end
+      return 1'b0;
+    endfunction
+
+    function void allow(report_t other);
+      if (!fits(report_mask(other))) begin
+        alternatives.push_back(report_mask(other));
+      end
+    endfunction
+  endclass
+
+  // what the specification requires of one header's reports
+  class header_rule;
+    stream_header header;
+    bit reports;
+    bit path_change;
+    bit latency_over;
+    stream_header previous;
+    int way;
+    string what;
   endclass
 
   // bit i of the mask stands for INT bitmap bit i
--- a/tb/int_sink_tb.sv
+++ b/tb/int_sink_tb.sv
@@ -34,6 +34,14 @@
   localparam longint EDGE_MARGIN_PS = 3;
   localparam int ACK_IN_FLIGHT_EDGES = 3;
   localparam int SWEEP_PORT = 92;
+  localparam int ENABLE_PORT = 93;
+  localparam int FIRST_PORT = 94;
+  localparam int FLOOD_PORT = 95;
+  localparam int IN_FLIGHT_BEFORE = 32;
+  localparam int IN_FLIGHT_AFTER = 40;
+  localparam int FIRST_SETS = 64;
+  localparam int FLOOD_HEADERS = 600;
+  localparam int PIPE_REPORT_CYCLES = 7;
   localparam int CROSSING_BEFORE = 2;
   localparam int CROSSING_AFTER = 12;
   localparam int SYNC_BEFORE = 3;
@@ -175,7 +183,6 @@
   bit pace[STREAMS];
   longint last_config_slot[STREAMS];
   longint last_config_cycle[STREAMS];
-  longint port_last_start[PORTS];
   stream_header strip_wait[STREAMS][$];
   stream_header last_admitted[STREAMS];
   int outside_junk_percent;
@@ -244,6 +251,11 @@
   int reports_received;
   int reports_by_pipe[STREAMS];
   int reports_made[STREAMS];
+  int reports_optional[STREAMS];
+  int drops_counted[STREAMS];
+  report_t seen_report[int];
+  stream_header recent[STREAMS][$];
+  expected_report expectation[int];
   bit holding;
   logic [REPORT_BITS-1:0] held_data;
   longint ts_base;
@@ -376,6 +388,8 @@
       skipped_total[k] = 0;
       reports_by_pipe[k] = 0;
       reports_made[k] = 0;
+      reports_optional[k] = 0;
+      drops_counted[k] = 0;
       group_last_ts[k] = 0;
       group_last_sequence[k] = -1;
       group_seen[k] = 1'b0;
@@ -385,10 +399,9 @@
       pool_flow[k].delete();
       pool_path[k].delete();
       pool_hops[k].delete();
+      recent[k].delete();
     end
-    for (int port = 0; port < PORTS; port++) begin
-      port_last_start[port] = -1000;
-    end
+    expectation.delete();
     for (int i = 0; i < 8; i++) begin
       for (int w = 0; w < BEAT_BITS / 32; w++) begin
         junk[i][32 * w +: 32] = rng.next();
@@ -470,6 +483,7 @@
     seen_drop.delete();
     seen_timestamp.delete();
     seen_ps.delete();
+    seen_report.delete();
     watch_header = null;
     watch_made = 1'b0;
     watch_masked = '0;
@@ -704,6 +718,7 @@
   // counted, since the counts restart, so the next one may skip it
   function automatic void reset_pipe_model(int pipe);
     tables[pipe].clear();
+    recent[pipe].delete();
     last_admitted[pipe] = null;
     counts[pipe] = new(pipe, ++epoch_serial);
     lenient_reset[pipe] = 1'b1;
@@ -746,9 +761,6 @@
       header.admission = admission_now(k, reset_pin, ack_pin, req_pin);
       strip_wait[k].push_back(header);
       headers_started[k]++;
-      if (header.kind == HEADER_DIGEST && header.admission != ADMIT_NEVER) begin
-        port_last_start[header.port] = cycle;
-      end
       if (header.kind == HEADER_CONFIG) begin
         config_seen(k, header, reset_pin);
       end
@@ -782,11 +794,49 @@
     end
     last_config_cycle[k] = cycle;
     if (write.valid) begin
-      if (cycle - port_last_start[write.port] < CONFIG_LEAD) begin
-        stimulus_fault($sformatf("write to port %0d (header %0d, opcode %0d) %0d cycles after a header of that port", write.port, header.id, header.bytes[4],
-                                 cycle - port_last_start[write.port]));
-      end
       thresholds.write(write.port, write.entry, cycle);
+      revise_for_write(write.port, write.entry);
+    end
+  endfunction
+
+  // Headers of the port that started up to CONFIG_LEAD cycles before a write
+  // and were admitted already may still be looked up with its entry: their
+  // reports may take its form too, or be left out, or come where none was due.
+  function automatic void revise_for_write(int port, thr_entry_t entry);
+    stream_header header;
+    expected_report item;
+    report_t report;
+    int position;
+    bit made;
+
+    for (int k = 0; k < STREAMS; k++) begin
+      foreach (recent[k][i]) begin
+        header = recent[k][i];
+        if (header.port != port || header.start_cycle < cycle - CONFIG_LEAD || header.core_epoch != core_epoch) begin
+          continue;
+        end
+        made = tables[k].report_of(k, header, entry, report);
+        if (expectation.exists(header.id)) begin
+          item = expectation[header.id];
+          if (made) begin
+            item.allow(report);
+          end else if (!item.optional) begin
+            item.optional = 1'b1;
+            reports_made[k]--;
+            reports_optional[k]++;
+          end
+        end else if (made) begin
+          item = new(report, header, counts[k]);
+          item.optional = 1'b1;
+          position = expected[k].size();
+          while (position > 0 && expected[k][position - 1].header.id > header.id) begin
+            position--;
+          end
+          expected[k].insert(position, item);
+          expectation[header.id] = item;
+          reports_optional[k]++;
+        end
+      end
     end
   endfunction
 
@@ -872,9 +922,9 @@
 
   function automatic void admit(int pipe, stream_header header);
     stream_header previous;
-    bit ambiguous;
-    thr_entry_t entry;
-    report_t report;
+    thr_entry_t entries[$];
+    report_t reports[$];
+    bit made[$];
     expected_report item;
 
     previous = last_admitted[pipe];
@@ -893,16 +943,34 @@
         end
       end
       HEADER_DIGEST: begin
-        entry = thresholds.lookup(header.port, header.start_cycle, ambiguous);
-        if (ambiguous) begin
-          stimulus_fault($sformatf("header %0d of port %0d within %0d cycles of a write to its port", header.id,
-                                   header.port, CONFIG_SETTLE));
-        end
+        thresholds.candidates(header.port, header.start_cycle, CONFIG_LEAD, entries);
         digests[pipe]++;
-        if (tables[pipe].access(pipe, header, entry, report)) begin
-          item = new(report, header, counts[pipe]);
+        recent[pipe].push_back(header);
+        while (recent[pipe][0].start_cycle < cycle - 2 * CONFIG_LEAD) begin
+          void'(recent[pipe].pop_front());
+        end
+        tables[pipe].access_either(pipe, header, entries, reports, made);
+        item = null;
+        foreach (made[i]) begin
+          if (made[i] && item == null) begin
+            item = new(reports[i], header, counts[pipe]);
+          end else if (made[i]) begin
+            item.allow(reports[i]);
+          end
+        end
+        if (item != null) begin
+          foreach (made[i]) begin
+            if (!made[i]) begin
+              item.optional = 1'b1;
+            end
+          end
           expected[pipe].push_back(item);
-          reports_made[pipe]++;
+          expectation[header.id] = item;
+          if (item.optional) begin
+            reports_optional[pipe]++;
+          end else begin
+            reports_made[pipe]++;
+          end
           if (header == watch_header) begin
             watch_made = 1'b1;
             watch_masked = item.report;
@@ -1084,11 +1152,29 @@
     endcase
   endtask
 
-  function automatic int find_report(ref expected_report queue[$], input report_t masked, input int from);
+  function automatic int find_report(input expected_report queue[$], input report_t masked, input int from);
     for (int i = from; i < queue.size(); i++) begin
-      if (queue[i].report == masked) begin
+      if (queue[i].fits(masked)) begin
+        return i;
+      end
+    end
+    return -1;
+  endfunction
+
+  // A report sits as many places down its pipe's queue as its drop count
+  // says, leaving out optional reports ahead of it, which may not have been made.
+  function automatic int counted_index(input expected_report queue[$], input report_t masked, input int drops);
+    int mandatory = 0;
+    int optional = 0;
+    for (int i = 0; i < queue.size() && mandatory <= drops; i++) begin
+      if (drops <= mandatory + optional && queue[i].fits(masked)) begin
         return i;
       end
+      if (queue[i].optional) begin
+        optional++;
+      end else begin
+        mandatory++;
+      end
     end
     return -1;
   endfunction
@@ -1108,6 +1194,11 @@
     end
     reports_received++;
     reports_by_pipe[pipe]++;
+    drops_counted[pipe] += report.drop_count;
+    if (report.reserved != REPORT_FORMAT_REVISION) begin
+      fail($sformatf("report format revision %0d from pipe %0d, %0d expected", report.reserved, pipe,
+                     REPORT_FORMAT_REVISION));
+    end
 
     // reports read before the core reset reached the management side, and
     // those that the egress held, may still leave after it
@@ -1147,8 +1238,9 @@
         end
       end
     end else begin
-      index = report.drop_count;
-      if (index >= expected[pipe].size() || expected[pipe][index].report != masked) begin
+      index = counted_index(expected[pipe], masked, report.drop_count);
+      if (index < 0) begin
+        index = report.drop_count;
         fail($sformatf("report mismatch with drop count %0d, %0d reports expected from pipe %0d",
                        report.drop_count, expected[pipe].size(), pipe));
         $display("  received %s", report_text(report));
@@ -1183,8 +1275,10 @@
         fail($sformatf("report of header %0d from pipe %0d was lost, sent when its queue was empty",
                        expected[pipe][i].header.id, pipe));
       end
+      if (!expected[pipe][i].optional) begin
+        skipped_total[pipe]++;
+      end
     end
-    skipped_total[pipe] += index;
     repeat (index + 1) void'(expected[pipe].pop_front());
     note_seen(item.header, report);
     account(item, report, index);
@@ -1198,6 +1292,7 @@
     seen_drop[header.id] = report.drop_count;
     seen_timestamp[header.id] = report.timestamp;
     seen_ps[header.id] = now_ps();
+    seen_report[header.id] = report;
   endfunction
 
   function automatic void account(expected_report item, report_t report, int skipped);
@@ -1260,10 +1355,20 @@
     end
   endfunction
 
+  function automatic int required_left(int pipe);
+    int total = 0;
+    foreach (expected[pipe][i]) begin
+      if (!expected[pipe][i].optional) begin
+        total++;
+      end
+    end
+    return total;
+  endfunction
+
   function automatic int expected_outstanding();
     int total = 0;
     for (int k = 0; k < STREAMS; k++) begin
-      total += expected[k].size();
+      total += required_left(k);
     end
     return total;
   endfunction
@@ -1292,8 +1397,8 @@
 
   task automatic final_checks();
     for (int k = 0; k < STREAMS; k++) begin
-      if (expected[k].size() > 0) begin
-        fail($sformatf("%0d reports of pipe %0d never arrived", expected[k].size(), k));
+      if (required_left(k) > 0) begin
+        fail($sformatf("%0d reports of pipe %0d never arrived", required_left(k), k));
         $display("  first missing %s", report_text(expected[k][0].report));
       end
       if (counts[k].exact && counts[k].malformed_reported != counts[k].malformed.size()) begin
@@ -1522,9 +1627,6 @@
       lenient[k] = 1'b0;
       last_config_cycle[k] = -100;
     end
-    for (int port = 0; port < PORTS; port++) begin
-      port_last_start[port] = -1000;
-    end
     leftover_allowance = LEFTOVER_REPORTS;
     leftover_open = 1'b1;
     leftover_until = mgmt_cycle + LEFTOVER_CYCLES;
@@ -2594,6 +2696,414 @@
     end
   endtask
 
+  // report rules of single headers, checked once their reports are in
+  header_rule rules[$];
+
+  function automatic void expect_none(stream_header header, string what);
+    header_rule rule = new();
+    rule.header = header;
+    rule.reports = 1'b0;
+    rule.what = what;
+    rules.push_back(rule);
+  endfunction
+
+  // one report; the old fields come from the previous header, or are zero on a miss
+  function automatic void expect_one(stream_header header, bit path_change, bit latency_over,
+                                     stream_header previous, string what, int way = -1);
+    header_rule rule = new();
+    rule.header = header;
+    rule.reports = 1'b1;
+    rule.path_change = path_change;
+    rule.latency_over = latency_over;
+    rule.previous = previous;
+    rule.way = way;
+    rule.what = what;
+    rules.push_back(rule);
+  endfunction
+
+  task automatic check_rules();
+    header_rule rule;
+    report_t report;
+    int count;
+    logic [SIG_BITS-1:0] old_signature;
+    logic [BASELINE_BITS-1:0] old_baseline;
+
+    wait_streams_idle();
+    wait_reports();
+    wait_mgmt(60);
+    while (rules.size() > 0) begin
+      rule = rules.pop_front();
+      count = seen_count.exists(rule.header.id) ? seen_count[rule.header.id] : 0;
+      if (count != int'(rule.reports)) begin
+        fail($sformatf("%s: header %0d of pipe %0d made %0d reports, %0d expected", rule.what, rule.header.id,
+                       rule.header.stream, count, rule.reports));
+        continue;
+      end
+      if (!rule.reports) begin
+        continue;
+      end
+      report = seen_report[rule.header.id];
+      old_signature = '0;
+      old_baseline = '0;
+      if (rule.previous != null) begin
+        old_signature = rule.previous.signature;
+        old_baseline = rule.previous.latency_sum > 35'd65535 ? 16'hffff : rule.previous.latency_sum[15:0];
+      end
+      if (report.path_change != rule.path_change || report.latency_over != rule.latency_over ||
+          report.old_signature != old_signature || report.baseline != old_baseline ||
+          (rule.way >= 0 && report.way != 2'(rule.way))) begin
+        fail($sformatf("%s: header %0d of pipe %0d reported path %0d latency %0d way %0d old %08h baseline %0d, expected path %0d latency %0d way %0d old %08h baseline %0d",
+                       rule.what, rule.header.id, rule.header.stream, report.path_change, report.latency_over,
+                       report.way, report.old_signature, report.baseline, rule.path_change, rule.latency_over,
+                       rule.way, old_signature, old_baseline));
+      end
+    end
+  endtask
+
+  // New flows on ports 1 (path enable alone), 2 (latency enable, threshold
+  // 20000) and 3 (both, threshold 50000), and on a port with no enable.
+  task automatic new_flow_reports();
+    stream_header header;
+    stream_header first;
+    stream_header second;
+    stream_header installed[FLOW_WAYS];
+    stream_header newcomer;
+    logic [FLOW_BITS-1:0] flow;
+    logic [FLOW_BITS-1:0] other;
+    int victim;
+    int set;
+
+    // one report for a new flow where path enable is set, none elsewhere
+    for (int k = 0; k < STREAMS; k++) begin
+      flow = unique_flow(150 + k);
+      first = digest_header(3, 2000 + k, 100, flow, 1);
+      push_header(k, first, 2);
+      expect_one(first, 1'b1, 1'b0, null, "new flow on a port with path enable");
+      header = digest_header(3, 2000 + k, 100, flow, 1);
+      push_header(k, header, 2);
+      expect_none(header, "second header of a new flow");
+      header = digest_header(3, 2000 + k, 100, flow, 3);
+      push_header(k, header, 2);
+      expect_none(header, "third header of a new flow, on another port with path enable");
+      second = digest_header(3, 2001 + k, 100, flow, 1);
+      push_header(k, second, 2);
+      expect_one(second, 1'b1, 1'b0, header, "path change after a new flow");
+
+      other = unique_flow(154 + k);
+      first = digest_header(2, 2100 + k, 100, other, 2);
+      push_header(k, first, 2);
+      expect_none(first, "new flow on a port with latency enable alone");
+      header = digest_header(2, 2100 + k, 100, other, 1);
+      push_header(k, header, 2);
+      expect_none(header, "flow installed by a header of a port without path enable");
+      header = digest_header(2, 2200 + k, 100, unique_flow(158 + k), SILENT_PORT);
+      push_header(k, header, 2);
+      expect_none(header, "new flow on a port with no enable");
+    end
+    check_rules();
+
+    // Four flows fill a set, a fifth evicts the way that its victim bits
+    // name, and the evicted flow returns as a new flow into the way of its
+    // own victim bits.
+    for (int k = 0; k < STREAMS; k++) begin
+      set = 160 + k;
+      victim = rng.range(0, FLOW_WAYS - 1);
+      for (int w = 0; w < FLOW_WAYS; w++) begin
+        installed[w] = digest_header(2, 2300 + 10 * k + w, 100, flow_of(set, 12'h0e0 + w, (w + 1) % FLOW_WAYS), 2);
+        push_header(k, installed[w], 2);
+        expect_none(installed[w], "flow installed on a port without path enable");
+      end
+      newcomer = digest_header(2, 2350 + k, 100, flow_of(set, 12'h0e8, victim), 1);
+      push_header(k, newcomer, 2);
+      expect_one(newcomer, 1'b1, 1'b0, null, "new flow of a full set", victim);
+      header = digest_header(2, 2300 + 10 * k + victim, 100, installed[victim].flow, 1);
+      push_header(k, header, 2);
+      expect_one(header, 1'b1, 1'b0, null, "evicted flow returning", (victim + 1) % FLOW_WAYS);
+      header = digest_header(2, 2300 + 10 * k + (victim + 2) % FLOW_WAYS, 100,
+                             installed[(victim + 2) % FLOW_WAYS].flow, 1);
+      push_header(k, header, 2);
+      expect_none(header, "flow of a full set that kept its way");
+      header = digest_header(2, 2350 + k, 100, newcomer.flow, 1);
+      push_header(k, header, 2);
+      expect_none(header, "flow installed over a victim");
+      header = digest_header(2, 2300 + 10 * k + (victim + 1) % FLOW_WAYS, 100,
+                             installed[(victim + 1) % FLOW_WAYS].flow, 1);
+      push_header(k, header, 2);
+      expect_one(header, 1'b1, 1'b0, null, "flow evicted by a returning flow", (victim + 2) % FLOW_WAYS);
+    end
+    check_rules();
+
+    // Two headers of one new flow with 0 to 3 idle cycles between them, the
+    // closest that the pins allow first: the second must see the first's entry.
+    // A pipe sends one report at a time, so each pattern is checked alone.
+    for (int gap = 0; gap < 4; gap++) begin
+      for (int k = 0; k < STREAMS; k++) begin
+        flow = unique_flow(170 + gap);
+        first = digest_header(2, 2400 + k, 100, flow, 1);
+        push_header(k, first, 4);
+        expect_one(first, 1'b1, 1'b0, null, $sformatf("new flow followed after %0d cycles", gap));
+        header = digest_header(2, 2400 + k, 100, flow, 1);
+        push_header(k, header, gap);
+        expect_none(header, $sformatf("header of a new flow %0d cycles after the first", gap));
+      end
+      check_rules();
+
+      for (int k = 0; k < STREAMS; k++) begin
+        flow = unique_flow(174 + gap);
+        first = digest_header(2, 2500 + k, 100, flow, 1);
+        push_header(k, first, 4);
+        expect_one(first, 1'b1, 1'b0, null, $sformatf("new flow that changes path after %0d cycles", gap));
+        header = digest_header(2, 2501 + k, 100, flow, 1);
+        push_header(k, header, gap);
+        expect_one(header, 1'b1, 1'b0, first, $sformatf("path change %0d cycles after a new flow", gap));
+      end
+      check_rules();
+
+      // two new flows of one set, then the first again
+      for (int k = 0; k < STREAMS; k++) begin
+        flow = unique_flow(178 + gap);
+        other = flow_of(178 + gap, 12'h0f0 + k, flow[FLOW_BITS-1 -: 2]);
+        first = digest_header(1, 2600 + k, 100, flow, 1);
+        push_header(k, first, 4);
+        expect_one(first, 1'b1, 1'b0, null, "first of two new flows of one set");
+        second = digest_header(1, 2700 + k, 100, other, 1);
+        push_header(k, second, gap);
+        expect_one(second, 1'b1, 1'b0, null, $sformatf("second new flow of one set %0d cycles later", gap));
+        header = digest_header(1, 2600 + k, 100, flow, 1);
+        push_header(k, header, gap);
+        expect_none(header, "first new flow again, after another flow of its set");
+      end
+      check_rules();
+    end
+
+    // a miss over the threshold makes one report with both reasons
+    for (int k = 0; k < STREAMS; k++) begin
+      flow = unique_flow(190 + k);
+      first = digest_header(4, 2800 + k, 60000, flow, 3);
+      push_header(k, first, 2);
+      expect_one(first, 1'b1, 1'b1, null, "new flow over the threshold");
+      header = digest_header(4, 2800 + k, 60000, flow, 3);
+      push_header(k, header, 0);
+      expect_one(header, 1'b0, 1'b1, first, "second header of a new flow over the threshold");
+    end
+    check_rules();
+    for (int k = 0; k < STREAMS; k++) begin
+      header = digest_header(4, 2900 + k, 50000, unique_flow(194 + k), 3);
+      push_header(k, header, 2);
+      expect_one(header, 1'b1, 1'b0, null, "new flow at the threshold");
+      header = digest_header(4, 2950 + k, 60000, unique_flow(198 + k), 2);
+      push_header(k, header, 2);
+      expect_one(header, 1'b0, 1'b1, null, "new flow over the threshold of a port without path enable");
+    end
+    check_rules();
+    $display("new flows: one report each on ports with path enable, with the old fields zero, none elsewhere, also in a full set, back to back and over the threshold");
+  endtask
+
+  // A configuration packet sets or clears the path enable of a port while
+  // headers of new flows on it start in every cycle from 32 before its start
+  // beat to 39 after, even cycles in two rounds and odd ones in two more. Each
+  // stream takes one header in eight cycles, since a pipe sends one report at
+  // a time. Headers less than 24 cycles after the packet may use either value,
+  // the later ones the new.
+  task automatic enable_in_flight();
+    stream_header header;
+    stream_header headers[$];
+    longint base;
+    int k;
+    int used_new;
+    int first_new;
+    int drops_before;
+    bit new_seen[STREAMS];
+    bit set_enable;
+    bit written;
+    int parity;
+
+    for (int round = 0; round < 4; round++) begin
+      set_enable = round % 2 == 0;
+      parity = round / 2;
+      wait_streams_idle();
+      wait_core(CONFIG_LEAD);
+      configure(ENABLE_PORT, 16'd0, 1'b0, !set_enable, 0);
+      settle();
+      drops_before = 0;
+      for (int j = 0; j < STREAMS; j++) begin
+        drops_before += drops_counted[j];
+        new_seen[j] = 1'b0;
+      end
+
+      base = cycle + IN_FLIGHT_BEFORE + 16;
+      headers.delete();
+      written = 1'b0;
+      for (int index = parity; index < IN_FLIGHT_BEFORE + IN_FLIGHT_AFTER; index += 2) begin
+        if (index >= IN_FLIGHT_BEFORE && !written) begin
+          push_header(0, build_config(rng, ENABLE_PORT, 16'd0, 1'b0, set_enable), 0, base);
+          written = 1'b1;
+        end
+        k = (index / 2 + 1) % STREAMS;
+        header = digest_header(1, 3100 + 100 * round + index, 100, unique_flow(rng.range(0, 199)), ENABLE_PORT);
+        push_header(k, header, 0, base + index - IN_FLIGHT_BEFORE);
+        headers.push_back(header);
+        if (index - IN_FLIGHT_BEFORE >= CONFIG_SETTLE) begin
+          if (set_enable) begin
+            expect_one(header, 1'b1, 1'b0, null, "new flow 24 cycles or more after path enable was set");
+          end else begin
+            expect_none(header, "new flow 24 cycles or more after path enable was cleared");
+          end
+        end
+      end
+      check_rules();
+
+      // a pipe's copy changes once, so its lookups in start order switch to the new value once
+      used_new = 0;
+      first_new = 1 << 30;
+      foreach (headers[i]) begin
+        k = headers[i].stream;
+        if (seen_count.exists(headers[i].id) == set_enable) begin
+          if (first_new > headers[i].start_cycle - base) begin
+            first_new = int'(headers[i].start_cycle - base);
+          end
+          if (headers[i].start_cycle < base + CONFIG_SETTLE) begin
+            used_new++;
+          end
+          new_seen[k] = 1'b1;
+        end else if (new_seen[k]) begin
+          fail($sformatf("header %0d of pipe %0d used the old path enable after an earlier header of its pipe used the new",
+                         headers[i].id, k));
+        end
+      end
+      for (int j = 0; j < STREAMS; j++) begin
+        drops_before -= drops_counted[j];
+      end
+      if (drops_before != 0) begin
+        fail("reports lost while path enable was written");
+      end
+      $display("path enable %0s by a configuration packet: of the %0d new flows started in %0s cycles from %0d before it to %0d after, %0d used the new value, the first of them at offset %0d",
+               set_enable ? "set" : "cleared", (IN_FLIGHT_BEFORE + CONFIG_SETTLE) / 2, parity ? "odd" : "even",
+               IN_FLIGHT_BEFORE, CONFIG_SETTLE - 1, used_new, first_new);
+    end
+  endtask
+
+  // After a power-up or core reset the flows of the table filled before miss,
+  // so each reports once as a new flow on a port with path enable alone.
+  task automatic first_headers_after_reset(int path_base, string what);
+    stream_header header;
+    stream_header again[STREAMS][$];
+    for (int set = 0; set < FIRST_SETS; set++) begin
+      for (int k = 0; k < STREAMS; k++) begin
+        header = digest_header(1, path_base + set + 1, 100, flow_of(set, 12'h9a0, set % 4), FIRST_PORT);
+        push_header(k, header, 7);
+        expect_one(header, 1'b1, 1'b0, null, {"first header of a flow after ", what});
+        again[k].push_back(digest_header(1, path_base + set + 1, 100, flow_of(set, 12'h9a0, set % 4), FIRST_PORT));
+      end
+    end
+    for (int set = 0; set < FIRST_SETS; set++) begin
+      for (int k = 0; k < STREAMS; k++) begin
+        push_header(k, again[k][set], 3);
+        expect_none(again[k][set], {"second header of a flow after ", what});
+      end
+    end
+    check_rules();
+    $display("after %s: the first header of each of %0d flows a pipe reported as a new flow, the second did not", what,
+             FIRST_SETS);
+  endtask
+
+  // New flows on all four pipes at the digest rate, each reporting. A pipe
+  // passes one report in seven cycles, so its queue overflows, and in the
+  // second round rpt_tready is often low, so the FIFO fills and the merge
+  // drops too. Every report lost must be counted once in a later report of
+  // its pipe.
+  task automatic report_flood();
+    stream_header header;
+    stream_header first[STREAMS];
+    stream_header last[STREAMS];
+    longint span;
+    stream_header sample[STREAMS][$];
+    int sample_path[STREAMS][$];
+    logic [31:0] latencies[$];
+    int made_before[STREAMS];
+    int delivered_before[STREAMS];
+    int lost_before[STREAMS];
+    int made;
+    int delivered;
+    int lost;
+
+    configure(FLOOD_PORT, 16'd0, 1'b0, 1'b1);
+    settle();
+    for (int round = 0; round < 2; round++) begin
+      drain();
+      for (int k = 0; k < STREAMS; k++) begin
+        made_before[k] = reports_made[k];
+        delivered_before[k] = reports_by_pipe[k];
+        lost_before[k] = drops_counted[k];
+        sample[k].delete();
+        sample_path[k].delete();
+      end
+      if (round == 1) begin
+        ready_mode = READY_RANDOM;
+        ready_percent = 30;
+      end
+
+      for (int i = 0; i < FLOOD_HEADERS; i++) begin
+        for (int k = 0; k < STREAMS; k++) begin
+          latencies.delete();
+          for (int hop = 0; hop < 8; hop++) begin
+            latencies.push_back(32'(rng.range(20, 2000)));
+          end
+          header = build_md(rng, 8, bitmap_minimal(), 30000 + 4 * i + k, latencies,
+                            flow_of(i % FLOW_SETS, 12'h600 + 4 * round + i / FLOW_SETS, rng.range(0, 3)),
+                            PORT_BITS'(FLOOD_PORT));
+          push_header(k, header);
+          if (i == 0) begin
+            first[k] = header;
+          end
+          last[k] = header;
+          if (i % 16 == 0 && i >= FLOOD_HEADERS - FLOW_SETS) begin
+            sample[k].push_back(header);
+            sample_path[k].push_back(30000 + 4 * i + k);
+          end
+        end
+      end
+      flush();
+
+      for (int k = 0; k < STREAMS; k++) begin
+        made = reports_made[k] - made_before[k];
+        delivered = reports_by_pipe[k] - delivered_before[k];
+        lost = drops_counted[k] - lost_before[k];
+        $display("flood %0d on pipe %0d: %0d new flows, %0d reports made with the flush header's, %0d delivered and %0d lost and counted",
+                 round, k, FLOOD_HEADERS, made, delivered, lost);
+        if (made != FLOOD_HEADERS + 1) begin
+          fail($sformatf("pipe %0d made %0d reports for %0d new flows and its flush header", k, made, FLOOD_HEADERS));
+        end
+        if (delivered + lost != made) begin
+          fail($sformatf("pipe %0d: %0d reports made, %0d delivered and %0d counted as lost", k, made, delivered, lost));
+        end
+        if (lost == 0) begin
+          fail($sformatf("pipe %0d lost no report of a new flow in every two cycles", k));
+        end
+
+        // with rpt_tready high the pipe's pace alone limits the reports passed
+        span = last[k].start_cycle - first[k].start_cycle;
+        if (round == 0 && (longint'(delivered - 1) > span / PIPE_REPORT_CYCLES + REPORT_QUEUE_DEPTH + 2 ||
+                           longint'(delivered - 1) < span / PIPE_REPORT_CYCLES - 2)) begin
+          fail($sformatf("pipe %0d passed %0d reports of new flows that started over %0d cycles, one in %0d expected",
+                         k, delivered - 1, span, PIPE_REPORT_CYCLES));
+        end
+      end
+
+      // the flows were installed, whether or not their reports passed
+      for (int k = 0; k < STREAMS; k++) begin
+        foreach (sample[k][i]) begin
+          latencies.delete();
+          header = build_md(rng, 8, bitmap_minimal(), sample_path[k][i], latencies, sample[k][i].flow,
+                            PORT_BITS'(FLOOD_PORT));
+          push_header(k, header, 2);
+          expect_none(header, "flow of the flood seen again");
+        end
+      end
+      check_rules();
+    end
+  endtask
+
   // runs
   task automatic run_test();
     if (fifo_empty_edge < 1 || fifo_empty_edge > RESET_EDGES || fifo_accept_edge < 2 || fifo_accept_edge > RESET_EDGES) begin
@@ -2818,6 +3328,7 @@
     probe_ports(ports);
 
     config_storm(6);
+    enable_in_flight();
     flush_and_finish();
   endtask
 
@@ -3086,6 +3597,12 @@
     power_on();
     report_each_pipe(3700);
     check_table_cleared(11000);
+    configure(FIRST_PORT, 16'd0, 1'b0, 1'b1);
+    settle();
+    power_off();
+    wait_core(rng.range(20, 80));
+    power_on();
+    first_headers_after_reset(11000, "a power-up");
 
     open_headers_at_power_off();
     report_each_pipe(3800);
@@ -3234,6 +3751,8 @@
         end
       end
     end
+
+    new_flow_reports();
     flush_and_finish();
   endtask
 
@@ -3302,6 +3821,7 @@
     configure(2, 16'd0, 1'b1, 1'b0);
     configure(6, 16'd15000, 1'b1, 1'b1);
     settle();
+    report_flood();
     ready_mode = READY_LOW;
     wait_mgmt(4);
     received_before = reports_received;
@@ -3414,6 +3934,12 @@
     settle();
     report_each_pipe(3900);
     check_table_cleared(12000);
+    pulse_reset(1'b1, 1'b0);
+    wait_ack(1'b0, "fall after the core reset");
+    configure_base();
+    configure(FIRST_PORT, 16'd0, 1'b0, 1'b1);
+    settle();
+    first_headers_after_reset(12000, "a core reset");
     reset_sweeps(1'b1, 1'b0);
     flush_and_finish();
   endtask
