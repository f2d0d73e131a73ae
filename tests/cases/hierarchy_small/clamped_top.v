module clamped_top (clk, in_data, out0, out1);
  input clk;
  input in_data;
  output out0;
  output out1;

  wire forward0;
  wire forward1;
  wire back0;
  wire back1;
  wire clamp_control;
  wire clamped0;
  wire clamped1;

  DFFHQNx1_ASAP7_75t_R launch0 (.CLK(clk), .D(in_data), .QN(forward0));
  DFFHQNx1_ASAP7_75t_R launch1 (.CLK(clk), .D(in_data), .QN(forward1));
  DFFHQNx1_ASAP7_75t_R clamps_open (.CLK(clk), .D(in_data), .QN(clamp_control));
  small_partition u_part0 (.clk(clk), .data_in(forward0), .data_out(back0));
  small_partition u_part1 (.clk(clk), .data_in(forward1), .data_out(back1));
  AND2x2_ASAP7_75t_R clamp0 (.A(back0), .B(clamp_control), .Y(clamped0));
  AND2x2_ASAP7_75t_R clamp1 (.A(back1), .B(clamp_control), .Y(clamped1));
  DFFHQNx1_ASAP7_75t_R capture0 (.CLK(clk), .D(clamped0), .QN(out0));
  DFFHQNx1_ASAP7_75t_R capture1 (.CLK(clk), .D(clamped1), .QN(out1));
endmodule
