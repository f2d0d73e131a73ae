module cell_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;
  logic stage1_qn;
  logic stage2_qn;

  // asynchronous assertion, release after two edges
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK(clk),
    .D(1'b1),
    .RESETN(rst_in_n),
    .SETN(1'b1),
    .QN(stage1_qn)
  );

  assign stage1_n = ~stage1_qn;

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK(clk),
    .D(stage1_n),
    .RESETN(rst_in_n),
    .SETN(1'b1),
    .QN(stage2_qn)
  );

  assign stage2_n = ~stage2_qn;

  // the reset pin drives the logic directly in test mode
  assign rst_out_n = test_mode ? rst_in_n : stage2_n;

endmodule
