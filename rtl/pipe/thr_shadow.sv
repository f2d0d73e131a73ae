module thr_shadow import int_sink_pkg::*; (
  input  logic clk,
  input  logic write_valid,
  input  logic [PORT_BITS-1:0] write_port,
  input  thr_entry_t write_entry,
  input  logic [PORT_BITS-1:0] read_port,
  output thr_entry_t read_entry
);

  // no reset: the restore sweep fills every entry before a header is admitted
  thr_entry_t entries [PORTS];

  always_ff @(posedge clk) begin
    if (write_valid)
      entries[write_port] <= write_entry;
  end

  always_ff @(posedge clk) begin
    read_entry <= entries[read_port];
  end

endmodule
