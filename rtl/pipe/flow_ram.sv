module flow_ram import int_sink_pkg::*; (
  input  logic clk,
  input  logic scan_en,
  input  logic enable,
  input  logic write,
  input  logic [SET_BITS-1:0] address,
  input  flow_entry_t write_entry,
  output flow_entry_t read_entry
);

  logic ram_clk;
  logic ram_enable;

  cell_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(ram_clk)
  );

  // keep the macro idle during shift, when its clock runs free
  assign ram_enable = enable & ~scan_en;

  fakeram_256x64 u_ram (
    .rd_out(read_entry),
    .addr_in(address),
    .we_in(write),
    .wd_in(write_entry),
    .clk(ram_clk),
    .ce_in(ram_enable)
  );

endmodule
