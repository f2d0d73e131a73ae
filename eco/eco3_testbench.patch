--- a/tb/int_sink_tb.sv
+++ b/tb/int_sink_tb.sv
@@ -52,6 +52,7 @@
   localparam int ANCHOR_REQUEST = 0;
   localparam int ANCHOR_ACK = 1;
   localparam int HANDSHAKE_REFERENCES = 4;
+  localparam int OFFER_PHASES = 10;
 
   localparam int GROUP_WORKLOAD = 1;
   localparam int GROUP_FLUSH = 2;
@@ -337,6 +338,15 @@
   int up_mgmt_min;
   int up_mgmt_max;
 
+  // management resets that fell while a report was offered
+  bit offered_at_reset;
+  logic [REPORT_BITS-1:0] offered_data;
+  longint offered_phase_ps;
+  int mgmt_resets;
+  int offered_resets;
+  bit offered_phase[int];
+  int valid_in_reset;
+
   function automatic void init_state();
     cycle = 0;
     mgmt_cycle = 0;
@@ -494,6 +504,13 @@
     sweep_trials = 0;
     sweep_delivered = 0;
     sweep_counted = 0;
+    offered_at_reset = 1'b0;
+    offered_data = '0;
+    offered_phase_ps = 0;
+    mgmt_resets = 0;
+    offered_resets = 0;
+    offered_phase.delete();
+    valid_in_reset = 0;
   endfunction
 
   // messages
@@ -1075,11 +1092,18 @@
       checks_mgmt = 1'b1;
     end
 
+    // From a random start the reset synchronizer holds its output low only
+    // from the first edge of the power-on reset, so the pin is judged from the second.
+    if (!checks_mgmt && !reset_pin && mgmt_cycle >= 2 && valid) begin
+      fail($sformatf("rpt_tvalid high at management edge %0d of the power-on reset", mgmt_cycle));
+    end
+
     if (checks_mgmt) begin
       if (!reset_pin) begin
         mgmt_reset_edges++;
-        if (mgmt_reset_edges >= 2 && valid) begin
-          fail("rpt_tvalid high during the management reset");
+        if (valid) begin
+          fail($sformatf("rpt_tvalid high at management edge %0d of the management reset", mgmt_reset_edges));
+          valid_in_reset++;
         end
         holding = 1'b0;
       end else begin
@@ -1381,6 +1405,8 @@
     finishing = 1'b1;
     $display("run %s seed %0d: %0d core cycles, %0d power-downs and %0d power-ups", test_name, seed, cycle,
              power_downs, power_ups);
+    $display("  %0d management resets, %0d of them with a report offered, at %0d of %0d phases of mgmt_clk",
+             mgmt_resets, offered_resets, offered_phase.num(), OFFER_PHASES);
     for (int k = 0; k < STREAMS; k++) begin
       $display("  pipe %0d: %0d headers, %0d strip lengths, %0d to digest, %0d reports expected, %0d received",
                k, headers_started[k], strips_seen[k], digests[k], reports_made[k], reports_by_pipe[k]);
@@ -1723,6 +1749,16 @@
       core_reset_mgmt_edge = mgmt_cycle;
     end
     if (mgmt) begin
+      offered_at_reset = rpt_tvalid === 1'b1 && rpt_tready === 1'b0;
+      offered_data = rpt_tdata;
+      offered_phase_ps = now_ps() - mgmt_edge_ps;
+      if (checks_mgmt) begin
+        mgmt_resets++;
+        if (offered_at_reset) begin
+          offered_resets++;
+          offered_phase[int'(offered_phase_ps * OFFER_PHASES / MGMT_PERIOD_PS)] = 1'b1;
+        end
+      end
       mgmt_rst_n = 1'b0;
       reset_mgmt_model();
     end
@@ -2469,6 +2505,94 @@
     end
   endtask
 
+  // One report is offered with rpt_tready low when the management reset
+  // falls, phase_ps after a management edge. The egress is emptied with the
+  // FIFO, so the report never leaves and its loss is not counted.
+  task automatic offered_reset_trial(longint phase_ps, int pipe, output bit offered, output int phase,
+                                     output bit valid_seen);
+    stream_header header;
+    stream_header check;
+    int waited;
+    int valid_before;
+
+    sweep_ready();
+    ready_mode = READY_LOW;
+    wait_mgmt(2);
+    header = sweep_header();
+    watch(header);
+    push_header(pipe, header, 0);
+    waited = 0;
+    while (!watch_offered) begin
+      @(posedge mgmt_clk);
+      if (++waited > DRAIN_TIMEOUT) begin
+        fail($sformatf("report of header %0d never offered with rpt_tready low", header.id));
+        finish_run();
+      end
+    end
+    wait_mgmt(2);
+
+    wait_until_ps(clear_of_edges(mgmt_edge_time(mgmt_cycle + 1) + phase_ps));
+    valid_before = valid_in_reset;
+    assert_resets(1'b0, 1'b1);
+    offered = offered_at_reset && report_mask(report_t'(offered_data)) == watch_masked;
+    phase = int'(offered_phase_ps * OFFER_PHASES / MGMT_PERIOD_PS);
+    if (!offered) begin
+      fail($sformatf("report of header %0d not offered when the management reset fell", header.id));
+    end
+    release_resets(1'b0, 1'b1);
+    valid_seen = valid_in_reset > valid_before;
+    if (mgmt_reset_edges < RESET_EDGES) begin
+      fail($sformatf("%0d management edges checked in the reset, %0d expected", mgmt_reset_edges, RESET_EDGES));
+    end
+    ready_mode = READY_ALWAYS;
+    wait_mgmt(40);
+
+    if (seen_count.exists(header.id) && seen_ps[header.id] > reset_assert_ps) begin
+      fail($sformatf("report of header %0d delivered after the management reset emptied the egress", header.id));
+    end
+    check = sweep_header();
+    push_header(pipe, check, 0);
+    wait_seen(check, "the report after a management reset with a report offered");
+    if (seen_drop[check.id] != 0) begin
+      fail($sformatf("drop count %0d after a management reset emptied an offered report, 0 expected",
+                     seen_drop[check.id]));
+    end
+    if (verbose) begin
+      $display("offered report trial: reset %0d ps after a management edge", offered_phase_ps);
+    end
+    watch_header = null;
+  endtask
+
+  // the phases spread from just after one management edge to just before the next
+  task automatic offered_reset_sweep();
+    bit phases[int];
+    int offered;
+    bit trial_offered;
+    int phase;
+    bit valid_seen;
+    int valid_trials;
+    longint phase_ps;
+
+    phases.delete();
+    offered = 0;
+    valid_trials = 0;
+    for (int i = 0; i < OFFER_PHASES; i++) begin
+      phase_ps = EDGE_MARGIN_PS + i * (MGMT_PERIOD_PS - 2 * EDGE_MARGIN_PS) / (OFFER_PHASES - 1);
+      offered_reset_trial(phase_ps, i % STREAMS, trial_offered, phase, valid_seen);
+      if (trial_offered) begin
+        offered++;
+        phases[phase] = 1'b1;
+      end
+      valid_trials += valid_seen;
+    end
+    $display("management reset with a report offered: %0d trials, the report offered in %0d, at %0d of %0d phases of mgmt_clk, rpt_tvalid high in the reset in %0d",
+             OFFER_PHASES, offered, phases.num(), OFFER_PHASES, valid_trials);
+    if (offered < OFFER_PHASES || phases.num() < OFFER_PHASES) begin
+      fail($sformatf("%0d management resets with a report offered at %0d phases, %0d at %0d intended", offered,
+                     phases.num(), OFFER_PHASES, OFFER_PHASES));
+    end
+  endtask
+
   // the request pin changes at the falling edge before the management edge given
   task automatic request_at(bit level, longint number);
     wait_until_ps(mgmt_edge_time(number - 1) + EDGE_MARGIN_PS);
@@ -3966,6 +4090,9 @@
       ready_mode = READY_ALWAYS;
     end
     wait_core(200);
+    stop_background();
+    drain();
+    offered_reset_sweep();
     reset_sweeps(1'b0, 1'b1);
     flush_and_finish();
   endtask
