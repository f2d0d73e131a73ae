`timescale 1ns/1ps
module int_sink_xprop_tb;

  import int_sink_pkg::*;

  localparam real CORE_PERIOD_NS = 0.941;
  localparam real MGMT_PERIOD_NS = 1.25;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 1000;

  // With +pipes_unknown the pipes are stubs whose outputs are unknown, and they stay off and
  // clamped, so every output of the top must be known.
  bit pipes_unknown;

  logic core_clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;
  logic pwr_off_req;
  logic [PIPES-1:0] strip_valid;
  logic [PIPES-1:0][STRIP_BITS-1:0] strip_len;
  logic [REPORT_BITS-1:0] rpt_tdata;
  logic rpt_tvalid;
  logic pwr_off_ack;
  logic [10:0] scan_out;

  int core_cycles;
  int mgmt_cycles;
  int hold_end;
  bit checking;
  int checks;
  int unknown_count;
  string reported [string];

  int_sink dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .mgmt_clk(mgmt_clk),
    .mgmt_rst_n(mgmt_rst_n),
    .hdr0_valid(1'b0),
    .hdr0_start(1'b0),
    .hdr0_end(1'b0),
    .hdr0_empty('x),
    .hdr0_data('x),
    .hdr0_flow('x),
    .hdr0_port('x),
    .hdr1_valid(1'b0),
    .hdr1_start(1'b0),
    .hdr1_end(1'b0),
    .hdr1_empty('x),
    .hdr1_data('x),
    .hdr1_flow('x),
    .hdr1_port('x),
    .hdr2_valid(1'b0),
    .hdr2_start(1'b0),
    .hdr2_end(1'b0),
    .hdr2_empty('x),
    .hdr2_data('x),
    .hdr2_flow('x),
    .hdr2_port('x),
    .hdr3_valid(1'b0),
    .hdr3_start(1'b0),
    .hdr3_end(1'b0),
    .hdr3_empty('x),
    .hdr3_data('x),
    .hdr3_flow('x),
    .hdr3_port('x),
    .strip0_valid(strip_valid[0]),
    .strip0_len(strip_len[0]),
    .strip1_valid(strip_valid[1]),
    .strip1_len(strip_len[1]),
    .strip2_valid(strip_valid[2]),
    .strip2_len(strip_len[2]),
    .strip3_valid(strip_valid[3]),
    .strip3_len(strip_len[3]),
    .rpt_tdata(rpt_tdata),
    .rpt_tvalid(rpt_tvalid),
    .rpt_tready(1'b1),
    .pwr_off_req(pwr_off_req),
    .pwr_off_ack(pwr_off_ack),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(MGMT_PERIOD_NS / 2) mgmt_clk = ~mgmt_clk;

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
  end

  always @(posedge mgmt_clk) begin
    mgmt_cycles <= mgmt_cycles + 1;
  end

  function automatic void expect_known(string name, logic [REPORT_BITS-1:0] value);
    checks++;
    if ($isunknown(value) && !reported.exists(name)) begin
      reported[name] = name;
      unknown_count++;
      $display("xprop: %s is unknown (%b) at %0.3f ns, %0d core cycles after the reset hold", name,
        value[0], $realtime, core_cycles - hold_end);
    end
  endfunction

  task automatic check_outputs();
    expect_known("pwr_off_ack", pwr_off_ack);
    expect_known("rpt_tvalid", rpt_tvalid);
    for (int k = 0; k < PIPES; k++) begin
      expect_known($sformatf("strip%0d_valid", k), strip_valid[k]);
    end
    for (int i = 0; i < 11; i++) begin
      expect_known($sformatf("scan_out[%0d]", i), scan_out[i]);
    end
    if (!pipes_unknown) begin
      return;
    end

    // every other output, and the clamped pipe outputs themselves
    expect_known("rpt_tdata", rpt_tdata);
    for (int k = 0; k < PIPES; k++) begin
      expect_known($sformatf("strip%0d_len", k), strip_len[k]);
      expect_known($sformatf("clamped_strip_valid[%0d]", k), dut.clamped_strip_valid[k]);
      expect_known($sformatf("clamped_strip_len[%0d]", k), dut.clamped_strip_len[k]);
      expect_known($sformatf("clamped_rpt_valid[%0d]", k), dut.clamped_rpt_valid[k]);
      expect_known($sformatf("clamped_rpt_data[%0d]", k), dut.clamped_rpt_data[k]);
      expect_known($sformatf("clamped_ready[%0d]", k), dut.clamped_ready[k]);
      expect_known($sformatf("clamped_idle[%0d]", k), dut.clamped_idle[k]);
      expect_known($sformatf("clamped_scan_out[%0d]", k), dut.clamped_scan_out[k]);
    end
  endtask

  always @(negedge core_clk or negedge mgmt_clk) begin
    if (checking) begin
      check_outputs();
    end
  end

  initial begin
    pipes_unknown = $test$plusargs("pipes_unknown");
    pwr_off_req = pipes_unknown;

    // The design's own assertions are held off during the reset hold, since they see unknown
    // operands at the first edges, before the registers behind them are reset.
    $assertoff(0, dut);

    // both resets from an unknown state, held for their minimum length on both clocks
    wait (core_cycles >= RESET_CYCLES && mgmt_cycles >= RESET_CYCLES);
    hold_end = core_cycles;
    $asserton(0, dut);
    checking = 1'b1;
    check_outputs();
    core_rst_n = 1'b1;
    mgmt_rst_n = 1'b1;

    fork
      begin
        wait (!pipes_unknown && pwr_off_ack === 1'b0);
        $display("xprop: the pipes are powered up, pwr_off_ack fell %0d core cycles after the reset hold",
          core_cycles - hold_end);
      end
      begin
        wait (core_cycles >= hold_end + RUN_CYCLES);
      end
    join_any
    disable fork;
    wait (core_cycles >= hold_end + RUN_CYCLES);

    $display("xprop: %s, %0d samples over %0d core cycles after the reset hold, %0d unknown",
      pipes_unknown ? "pipes unknown and clamped" : "design from an unknown state", checks, RUN_CYCLES,
      unknown_count);
    if (unknown_count != 0) begin
      $error("xprop: %0d signals are unknown after the reset hold", unknown_count);
    end
    $finish;
  end

endmodule
