module rpt_egress
  import int_sink_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic fifo_empty,
  output logic fifo_pop,
  input  logic [REPORT_BITS-1:0] fifo_data,
  output logic rpt_tvalid,
  output logic [REPORT_BITS-1:0] rpt_tdata,
  input  logic rpt_tready
);

  logic in_flight;
  logic skid_valid;
  logic [REPORT_BITS-1:0] skid_data;
  logic transfer;
  logic output_free;
  logic at_most_one;
  logic output_valid_next;
  logic skid_valid_next;
  logic output_load;
  logic skid_load;
  logic output_clk;
  logic skid_clk;

  assign transfer = rpt_tvalid && rpt_tready;
  assign output_free = !rpt_tvalid || transfer;

  // The output register, the skid register and the read in flight hold at
  // most two reports. A read is issued when that stays true after this edge.
  assign at_most_one = !(rpt_tvalid && skid_valid) && !(rpt_tvalid && in_flight) && !(skid_valid && in_flight);
  assign fifo_pop = !fifo_empty && (at_most_one || transfer);

  always_comb begin
    output_valid_next = rpt_tvalid;
    skid_valid_next = skid_valid;
    if (output_free) begin
      output_valid_next = skid_valid || in_flight;
      skid_valid_next = skid_valid && in_flight;
    end else if (in_flight) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
      rpt_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      in_flight <= fifo_pop;
      rpt_tvalid <= output_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // data registers
  assign output_load = output_free && (skid_valid || in_flight);
  assign skid_load = in_flight && (skid_valid || !output_free);

  cell_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  // reset so that rpt_tdata is never unknown after reset
  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      rpt_tdata <= '0;
    end else begin
      rpt_tdata <= skid_valid ? skid_data : fifo_data;
    end
  end

  cell_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= fifo_data;
  end

  // an offered report is held until it is taken, and no read overruns the skid register
  assert property (@(posedge clk) disable iff (!rst_n) !(rpt_tvalid && !rpt_tready) || (output_valid_next && !output_load));
  assert property (@(posedge clk) disable iff (!rst_n) !(rpt_tvalid && skid_valid && in_flight));

endmodule
