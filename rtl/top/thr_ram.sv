module thr_ram (
  input  logic clk,
  input  logic scan_en,
  input  logic enable,
  input  logic write,
  input  logic [6:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic ram_clk;

  cell_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(ram_clk)
  );

  fakeram7_128x64 u_ram (
    .clk(ram_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
