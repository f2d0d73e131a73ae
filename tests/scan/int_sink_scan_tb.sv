`timescale 1ns/10ps
module int_sink_scan_tb;

  `include "scan_chains.svh"

  localparam real SHIFT_PERIOD_NS = 10.0;

  // chain 10 is the management domain's, the others shift on core_clk
  localparam int MGMT_CHAIN = 10;

  logic core_clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  logic [CHAINS-1:0] passed;

  int_sink dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .mgmt_clk(mgmt_clk),
    .mgmt_rst_n(1'b1),
    .hdr0_valid(1'b0),
    .hdr0_start(1'b0),
    .hdr0_end(1'b0),
    .hdr0_empty('0),
    .hdr0_data('0),
    .hdr0_flow('0),
    .hdr0_port('0),
    .hdr1_valid(1'b0),
    .hdr1_start(1'b0),
    .hdr1_end(1'b0),
    .hdr1_empty('0),
    .hdr1_data('0),
    .hdr1_flow('0),
    .hdr1_port('0),
    .hdr2_valid(1'b0),
    .hdr2_start(1'b0),
    .hdr2_end(1'b0),
    .hdr2_empty('0),
    .hdr2_data('0),
    .hdr2_flow('0),
    .hdr2_port('0),
    .hdr3_valid(1'b0),
    .hdr3_start(1'b0),
    .hdr3_end(1'b0),
    .hdr3_empty('0),
    .hdr3_data('0),
    .hdr3_flow('0),
    .hdr3_port('0),
    .strip0_valid(),
    .strip0_len(),
    .strip1_valid(),
    .strip1_len(),
    .strip2_valid(),
    .strip2_len(),
    .strip3_valid(),
    .strip3_len(),
    .rpt_tdata(),
    .rpt_tvalid(),
    .rpt_tready(1'b0),
    .pwr_off_req(1'b0),
    .pwr_off_ack(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    scan_chain_check #(
      .CHAIN(chain),
      .LENGTH(CHAIN_LENGTH[chain]),
      .INVERSION(CHAIN_INVERSION[chain]),
      .SEED(chain + 1)
    ) u_check (
      .clk(chain == MGMT_CHAIN ? mgmt_clk : core_clk),
      .scan_in(scan_in[chain]),
      .scan_out(scan_out[chain]),
      .done(done[chain]),
      .passed(passed[chain])
    );
  end

  // both clocks shift at the same rate
  always #(SHIFT_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(SHIFT_PERIOD_NS / 2) mgmt_clk = ~mgmt_clk;

  initial begin
    if ($bits(scan_out) != $bits(dut.scan_out)) begin
      $fatal(1, "scan shift: the order files give %0d chains and the netlist has %0d", CHAINS, $bits(dut.scan_out));
    end
    wait (&done);
    $display("scan shift: %0d chains, %0d pass", CHAINS, $countones(passed));
    if (!(&passed)) begin
      $error("scan shift: %0d of %0d chains fail", CHAINS - $countones(passed), CHAINS);
    end
    $finish;
  end

endmodule
