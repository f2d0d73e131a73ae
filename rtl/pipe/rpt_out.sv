module rpt_out import int_sink_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic report_valid,
  input  report_t report,
  input  logic overrun,
  input  logic malformed,
  input  logic credit,
  output logic rpt_valid,
  output logic [REPORT_BEAT_BITS-1:0] rpt_data,
  output logic busy
);

  localparam int INDEX_BITS = $clog2(REPORT_QUEUE_DEPTH);
  localparam int CREDIT_BITS = 2;

  function automatic logic [COUNT_BITS-1:0] count_up(input logic [COUNT_BITS-1:0] count, input logic event_seen);
    if (event_seen && count != '1)
      return count + 1'b1;
    return count;
  endfunction

  report_t queue [REPORT_QUEUE_DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0] queue_count;
  logic queue_full;
  logic push;
  logic lost;
  logic start;
  logic second_beat;
  logic [CREDIT_BITS-1:0] credits;
  logic [COUNT_BITS-1:0] drop_count;
  logic [COUNT_BITS-1:0] overrun_count;
  logic [COUNT_BITS-1:0] malformed_count;
  report_t entry;
  report_t head;

  assign queue_full = queue_count == (INDEX_BITS + 1)'(REPORT_QUEUE_DEPTH);
  assign push = report_valid && !queue_full;
  assign lost = report_valid && queue_full;
  assign start = !second_beat && queue_count != '0 && credits != '0;

  // queue
  always_comb begin
    entry = report;
    entry.drop_count = drop_count;
    entry.overrun_count = overrun_count;
    entry.malformed_count = malformed_count;
  end

  always_ff @(posedge clk) begin
    if (push)
      queue[write_index] <= entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      queue_count <= '0;
    end else begin
      if (push)
        write_index <= write_index + 1'b1;
      if (second_beat)
        read_index <= read_index + 1'b1;
      queue_count <= queue_count + push - second_beat;
    end
  end

  // counts carried by the next report that is queued
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
      overrun_count <= '0;
      malformed_count <= '0;
    end else if (push) begin
      drop_count <= '0;
      overrun_count <= COUNT_BITS'(overrun);
      malformed_count <= COUNT_BITS'(malformed);
    end else begin
      drop_count <= count_up(drop_count, lost);
      overrun_count <= count_up(overrun_count, overrun);
      malformed_count <= count_up(malformed_count, malformed);
    end
  end

  // two beats a report, each report on a credit
  always_comb begin
    head = queue[read_index];
    head.timestamp = '0;
    head.reserved = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      second_beat <= 1'b0;
      credits <= CREDIT_BITS'(1);
    end else begin
      rpt_valid <= start || second_beat;
      second_beat <= start;
      credits <= credits - start + credit;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      rpt_data <= head[REPORT_BEAT_BITS-1:0];
    else if (second_beat)
      rpt_data <= head[REPORT_BITS-1:REPORT_BEAT_BITS];
  end

  assign busy = queue_count != '0 || rpt_valid;

  queue_write: assert property (@(posedge clk) disable iff (!rst_n) !(push && queue_full))
    else $error("report queue written when full");
  queue_bound: assert property (@(posedge clk) disable iff (!rst_n) queue_count <= (INDEX_BITS + 1)'(REPORT_QUEUE_DEPTH))
    else $error("report queue count out of range");
  credit_bound: assert property (@(posedge clk) disable iff (!rst_n) !(credit && !start && credits == '1))
    else $error("report credit overflow");

endmodule
