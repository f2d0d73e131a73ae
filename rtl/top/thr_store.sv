module thr_store
  import int_sink_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cfg_valid,
  input  logic [PORT_BITS-1:0] cfg_port,
  input  thr_entry_t cfg_entry,
  output logic cfg_ready,
  input  logic sweep_start,
  output logic sweep_busy,
  output logic thr_wr_valid,
  output logic [PORT_BITS-1:0] thr_wr_addr,
  output logic [THR_ENTRY_BITS-1:0] thr_wr_data
);

  localparam int WORD_BITS = 64;

  logic init_active;
  logic [PORT_BITS-1:0] init_addr;
  logic sweep_active;
  logic [PORT_BITS-1:0] sweep_addr;
  logic sweep_read;
  logic ram_enable;
  logic ram_write;
  logic [PORT_BITS-1:0] ram_addr;
  logic [WORD_BITS-1:0] ram_write_data;
  logic [WORD_BITS-1:0] ram_read_data;
  logic access_valid;
  logic access_read;
  logic [PORT_BITS-1:0] access_addr;
  thr_entry_t access_entry;

  assign cfg_ready = !init_active;

  // one access a cycle: clearing, then configuration writes ahead of sweep reads
  always_comb begin
    ram_enable = 1'b0;
    ram_write = 1'b0;
    ram_addr = sweep_addr;
    ram_write_data = '0;
    sweep_read = 1'b0;
    if (init_active) begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_addr = init_addr;
    end else if (cfg_valid) begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_addr = cfg_port;
      ram_write_data = WORD_BITS'(cfg_entry);
    end else if (sweep_active) begin
      ram_enable = 1'b1;
      sweep_read = 1'b1;
    end
  end

  thr_ram u_thr_ram (
    .clk(clk),
    .scan_en(scan_en),
    .enable(ram_enable),
    .write(ram_write),
    .address(ram_addr),
    .write_data(ram_write_data),
    .read_data(ram_read_data)
  );

  // table clear after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_addr <= '0;
    end else if (init_active) begin
      init_addr <= init_addr + 1'b1;
      init_active <= init_addr != PORT_BITS'(PORTS - 1);
    end
  end

  // restore sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_addr <= '0;
    end else if (sweep_start) begin
      sweep_active <= 1'b1;
      sweep_addr <= '0;
    end else if (sweep_read) begin
      sweep_addr <= sweep_addr + 1'b1;
      sweep_active <= sweep_addr != PORT_BITS'(PORTS - 1);
    end
  end

  assign sweep_busy = sweep_active || (access_valid && access_read);

  // Every configuration write and sweep read is on the broadcast bus two
  // cycles after its access, so the bus keeps the table's order of accesses.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      thr_wr_valid <= 1'b0;
    end else begin
      access_valid <= ram_enable && !init_active;
      thr_wr_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ram_enable) begin
      access_read <= sweep_read;
      access_addr <= ram_addr;
      access_entry <= cfg_entry;
    end
    if (access_valid) begin
      thr_wr_addr <= access_addr;
      thr_wr_data <= access_read ? ram_read_data[THR_ENTRY_BITS-1:0] : access_entry;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !cfg_valid || !init_active);

endmodule
