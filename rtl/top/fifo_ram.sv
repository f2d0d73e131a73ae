module fifo_ram (
  input  logic write_clk,
  input  logic read_clk,
  input  logic scan_en,
  input  logic write_enable,
  input  logic [6:0] write_address,
  input  logic [63:0] write_data,
  input  logic read_enable,
  input  logic [6:0] read_address,
  output logic [63:0] read_data
);

  logic ram_write_clk;
  logic ram_read_clk;

  cell_clock_gate u_write_gate (
    .clk(write_clk),
    .enable(write_enable),
    .test_enable(scan_en),
    .gated_clk(ram_write_clk)
  );

  cell_clock_gate u_read_gate (
    .clk(read_clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .gated_clk(ram_read_clk)
  );

  fakeregfile_128x64 u_ram (
    .wclk(ram_write_clk),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .wen_in(write_enable),
    .rclk(ram_read_clk),
    .raddr_in(read_address),
    .ren_in(read_enable),
    .rdata_out(read_data)
  );

endmodule
