`timescale 1ns/10ps
module sink_pipe_scan_tb;

  `include "scan_chains.svh"

  localparam real SHIFT_PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  logic [CHAINS-1:0] passed;

  sink_pipe dut (
    .clk(clk),
    .rst_n(1'b1),
    .pipe_id(2'd0),
    .hdr_valid(1'b0),
    .hdr_start(1'b0),
    .hdr_end(1'b0),
    .hdr_empty('0),
    .hdr_data('0),
    .hdr_flow('0),
    .hdr_port('0),
    .thr_wr_valid(1'b0),
    .thr_wr_addr('0),
    .thr_wr_data('0),
    .rpt_credit(1'b0),
    .strip_valid(),
    .strip_len(),
    .rpt_valid(),
    .rpt_data(),
    .ready(),
    .idle(),
    .scan_en(1'b1),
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
      .clk(clk),
      .scan_in(scan_in[chain]),
      .scan_out(scan_out[chain]),
      .done(done[chain]),
      .passed(passed[chain])
    );
  end

  always #(SHIFT_PERIOD_NS / 2) clk = ~clk;

  initial begin
    if ($bits(scan_out) != $bits(dut.scan_out)) begin
      $fatal(1, "scan shift: the order file gives %0d chains and the netlist has %0d", CHAINS, $bits(dut.scan_out));
    end
    wait (&done);
    $display("scan shift: %0d chains, %0d pass", CHAINS, $countones(passed));
    if (!(&passed)) begin
      $error("scan shift: %0d of %0d chains fail", CHAINS - $countones(passed), CHAINS);
    end
    $finish;
  end

endmodule
