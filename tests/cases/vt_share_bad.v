module small_partition (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;

  wire data_in_buffered;
  wire held;
  wire held_buffered;
  wire data_out_raw;

  BUFx2_ASAP7_75t_SL input_buffer (.A(data_in), .Y(data_in_buffered));
  DFFHQNx1_ASAP7_75t_R in_register (.CLK(clk), .D(data_in_buffered), .QN(held));
  BUFx2_ASAP7_75t_SL middle_buffer (.A(held), .Y(held_buffered));
  DFFHQNx1_ASAP7_75t_SL out_register (.CLK(clk), .D(held_buffered), .QN(data_out_raw));
  BUFx2_ASAP7_75t_SL output_buffer (.A(data_out_raw), .Y(data_out));
endmodule
