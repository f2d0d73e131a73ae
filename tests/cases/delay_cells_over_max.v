// Five delay cells in the top and a buffer that the hold repair inserted, two over a bound of
// four given as "Max". The three delay cells in the partition must not be counted with them.
// Max: 4
// Expected: DELAY CELLS FAIL: 6 in int_sink, above 4
module sink_pipe (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;

  wire first;
  wire second;
  wire held;

  HB4xp67_ASAP7_75t_R hold10 (.A(data_in), .Y(first));
  HB4xp67_ASAP7_75t_R hold11 (.A(first), .Y(second));
  DFFHQNx1_ASAP7_75t_R in_register (.CLK(clk), .D(second), .QN(held));
  HB1xp67_ASAP7_75t_SL hold12 (.A(held), .Y(data_out));
endmodule

module int_sink (clk, in_data, out_data);
  input clk;
  input in_data;
  output out_data;

  wire launched;
  wire \g_stream[0].delayed ;
  wire to_pipe;
  wire from_pipe;
  wire buffered;
  wire late;
  wire later;
  wire latest;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(in_data), .QN(launched));
  HB1xp67_ASAP7_75t_R hold1 (.A(launched), .Y(\g_stream[0].delayed ));
  HB2xp67_ASAP7_75t_L \g_stream[0].hold_delay;2  (.A(\g_stream[0].delayed ), .Y(to_pipe));
  sink_pipe u_pipe0 (.clk(clk), .data_in(to_pipe), .data_out(from_pipe));
  BUFx2_ASAP7_75t_R hold2 (.A(from_pipe), .Y(buffered));
  HB3xp67_ASAP7_75t_SL hold3 (.A(buffered), .Y(late));
  HB4xp67_ASAP7_75t_R hold4 (.A(late), .Y(later));
  HB4xp67_ASAP7_75t_R hold5 (.A(later), .Y(latest));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(latest), .QN(out_data));
endmodule
