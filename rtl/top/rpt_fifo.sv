module rpt_fifo
  import int_sink_pkg::*;
(
  input  logic write_clk,
  input  logic write_rst_n,
  input  logic read_clk,
  input  logic read_rst_n,
  input  logic scan_en,
  output logic write_ready,
  input  logic write_push,
  input  logic [REPORT_BITS-1:0] write_data,
  output logic read_empty,
  input  logic read_pop,
  output logic [REPORT_BITS-1:0] read_data
);

  localparam int POINTER_BITS = FIFO_ADDR_BITS + 1;
  localparam int BANK_BITS = 64;
  localparam int BANKS = REPORT_BITS / BANK_BITS;

  logic write_open;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] read_pointer_seen;
  logic full;
  logic data_clk;
  logic ram_write;
  logic [FIFO_ADDR_BITS-1:0] ram_write_addr;
  logic [REPORT_BITS-1:0] ram_write_data;
  logic read_open;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] write_pointer_seen;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // write side
  assign full = (write_pointer[FIFO_ADDR_BITS] != read_pointer_seen[FIFO_ADDR_BITS])
             && (write_pointer[FIFO_ADDR_BITS-1:0] == read_pointer_seen[FIFO_ADDR_BITS-1:0]);
  assign write_ready = write_open && !full;

  // The Gray pointer follows the binary one by a cycle, so it is published at
  // the edge that writes the entry into the macros and never ahead of it.
  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_open <= 1'b0;
      write_pointer <= '0;
      write_gray <= '0;
      read_pointer_seen <= '0;
      ram_write <= 1'b0;
    end else begin
      write_open <= 1'b1;
      ram_write <= write_push;
      if (write_push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      write_gray <= to_gray(write_pointer);
      read_pointer_seen <= from_gray(read_gray_synced);
    end
  end

  cell_clock_gate u_data_gate (
    .clk(write_clk),
    .enable(write_push),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    ram_write_addr <= write_pointer[FIFO_ADDR_BITS-1:0];
    ram_write_data <= write_data;
  end

  cell_sync #(
    .WIDTH(POINTER_BITS)
  ) u_read_gray_sync (
    .clk(write_clk),
    .async_in(read_gray),
    .sync_out(read_gray_synced)
  );

  // read side
  assign read_empty = !read_open || (read_pointer == write_pointer_seen);

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_open <= 1'b0;
      read_pointer <= '0;
      read_gray <= '0;
      write_pointer_seen <= '0;
    end else begin
      read_open <= 1'b1;
      if (read_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      read_gray <= to_gray(read_pointer);
      write_pointer_seen <= from_gray(write_gray_synced);
    end
  end

  cell_sync #(
    .WIDTH(POINTER_BITS)
  ) u_write_gray_sync (
    .clk(read_clk),
    .async_in(write_gray),
    .sync_out(write_gray_synced)
  );

  // four macros side by side
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    fifo_ram u_fifo_ram (
      .write_clk(write_clk),
      .read_clk(read_clk),
      .scan_en(scan_en),
      .write_enable(ram_write),
      .write_address(ram_write_addr),
      .write_data(ram_write_data[bank*BANK_BITS +: BANK_BITS]),
      .read_enable(read_pop),
      .read_address(read_pointer[FIFO_ADDR_BITS-1:0]),
      .read_data(read_data[bank*BANK_BITS +: BANK_BITS])
    );
  end

  assert property (@(posedge write_clk) disable iff (!write_rst_n) !write_push || write_ready);
  assert property (@(posedge read_clk) disable iff (!read_rst_n) !read_pop || !read_empty);

endmodule
