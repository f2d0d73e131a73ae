// The small two-level design with one of its top's four flops in SLVT: 25% in the top, under the
// 35% that every level may have, but above the 13.2% that release 2.0's top is held to.
module small_top (clk, in_data, out0, out1);
  input clk;
  input in_data;
  output out0;
  output out1;

  wire forward0;
  wire forward1;
  wire back0;
  wire back1;

  DFFHQNx1_ASAP7_75t_SL launch0 (.CLK(clk), .D(in_data), .QN(forward0));
  DFFHQNx1_ASAP7_75t_R launch1 (.CLK(clk), .D(in_data), .QN(forward1));
  small_partition u_part0 (.clk(clk), .data_in(forward0), .data_out(back0));
  small_partition u_part1 (.clk(clk), .data_in(forward1), .data_out(back1));
  DFFHQNx1_ASAP7_75t_R capture0 (.CLK(clk), .D(back0), .QN(out0));
  DFFHQNx1_ASAP7_75t_R capture1 (.CLK(clk), .D(back1), .QN(out1));
endmodule
