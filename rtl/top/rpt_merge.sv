module rpt_merge
  import int_sink_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [PIPES-1:0] pipe_rpt_valid,
  input  logic [PIPES-1:0][REPORT_BEAT_BITS-1:0] pipe_rpt_data,
  output logic [PIPES-1:0] pipe_rpt_credit,
  input  logic fifo_ready,
  output logic fifo_push,
  output report_t fifo_data,
  output logic empty
);

  logic [PIPES-1:0] beat_valid;
  logic [PIPES-1:0][REPORT_BEAT_BITS-1:0] beat_data;
  logic [PIPES-1:0] second_beat;
  logic [PIPES-1:0][REPORT_BEAT_BITS-1:0] slot_low;
  logic [PIPES-1:0][REPORT_BEAT_BITS-1:0] slot_high;
  logic [PIPES-1:0] slot_full;
  logic [PIPES-1:0][COUNT_BITS-1:0] lost_drop;
  logic [PIPES-1:0][COUNT_BITS-1:0] lost_overrun;
  logic [PIPES-1:0][COUNT_BITS-1:0] lost_malformed;
  logic [PIPES-1:0] take;
  logic [1:0] last;
  logic [1:0] chosen;
  logic [31:0] timestamp;
  report_t chosen_report;

  function automatic logic [COUNT_BITS-1:0] add_saturate(
    input logic [COUNT_BITS-1:0] left,
    input logic [COUNT_BITS-1:0] right
  );
    logic [COUNT_BITS:0] sum;
    sum = left + right;
    return sum[COUNT_BITS] ? '1 : sum[COUNT_BITS-1:0];
  endfunction

  for (genvar k = 0; k < PIPES; k++) begin : g_pipe

    logic beat_clk;
    logic low_clk;
    logic high_clk;
    logic [REPORT_BEAT_BITS-1:0] beat_register;
    logic [REPORT_BEAT_BITS-1:0] low_register;
    logic [REPORT_BEAT_BITS-1:0] high_register;
    report_t upper;

    // boundary register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat_valid[k] <= 1'b0;
      end else begin
        beat_valid[k] <= pipe_rpt_valid[k];
      end
    end

    cell_clock_gate u_beat_gate (
      .clk(clk),
      .enable(pipe_rpt_valid[k]),
      .test_enable(scan_en),
      .gated_clk(beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_register <= pipe_rpt_data[k];
    end

    assign beat_data[k] = beat_register;

    // slot assembly, low half then high half
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        second_beat[k] <= 1'b0;
        slot_full[k] <= 1'b0;
      end else begin
        if (beat_valid[k]) begin
          second_beat[k] <= !second_beat[k];
        end
        if (beat_valid[k] && second_beat[k]) begin
          slot_full[k] <= 1'b1;
        end else if (take[k]) begin
          slot_full[k] <= 1'b0;
        end
      end
    end

    cell_clock_gate u_low_gate (
      .clk(clk),
      .enable(beat_valid[k] && !second_beat[k]),
      .test_enable(scan_en),
      .gated_clk(low_clk)
    );

    always_ff @(posedge low_clk) begin
      low_register <= beat_data[k];
    end

    assign slot_low[k] = low_register;

    // counts of reports lost here are added to the next report of the pipe
    // as it is assembled, while its slot is the only one of that pipe
    always_comb begin
      upper = report_t'({beat_data[k], {REPORT_BEAT_BITS{1'b0}}});
      upper.drop_count = add_saturate(upper.drop_count, lost_drop[k]);
      upper.overrun_count = add_saturate(upper.overrun_count, lost_overrun[k]);
      upper.malformed_count = add_saturate(upper.malformed_count, lost_malformed[k]);
    end

    cell_clock_gate u_high_gate (
      .clk(clk),
      .enable(beat_valid[k] && second_beat[k]),
      .test_enable(scan_en),
      .gated_clk(high_clk)
    );

    always_ff @(posedge high_clk) begin
      high_register <= upper[REPORT_BITS-1 -: REPORT_BEAT_BITS];
    end

    assign slot_high[k] = high_register;

    // Counts held for the next report. They outlive a power cycle of the pipes, so that a
    // report dropped just before a power-off is still counted once.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lost_drop[k] <= '0;
        lost_overrun[k] <= '0;
        lost_malformed[k] <= '0;
      end else if (take[k] && fifo_push) begin
        lost_drop[k] <= '0;
        lost_overrun[k] <= '0;
        lost_malformed[k] <= '0;
      end else if (take[k]) begin
        lost_drop[k] <= add_saturate(chosen_report.drop_count, COUNT_BITS'(1));
        lost_overrun[k] <= chosen_report.overrun_count;
        lost_malformed[k] <= chosen_report.malformed_count;
      end
    end

    // a credit for every slot written or dropped
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pipe_rpt_credit[k] <= 1'b0;
      end else begin
        pipe_rpt_credit[k] <= take[k];
      end
    end

    // a pipe sends only with a credit, and its two beats back to back
    assert property (@(posedge clk) disable iff (!rst_n) !beat_valid[k] || !slot_full[k]);
    assert property (@(posedge clk) disable iff (!rst_n) !second_beat[k] || beat_valid[k]);

  end

  // round robin over complete reports, starting after the pipe taken last
  always_comb begin
    take = '0;
    chosen = last;
    for (int offset = PIPES; offset >= 1; offset--) begin
      if (slot_full[2'(last + offset)]) begin
        chosen = 2'(last + offset);
      end
    end
    if (slot_full[chosen]) begin
      take[chosen] = 1'b1;
    end
  end

  // A report taken when the FIFO cannot accept it is dropped. The data
  // select does not wait for the FIFO's state, which arrives late.
  assign fifo_push = (|take) && fifo_ready;

  always_comb begin
    chosen_report = report_t'({slot_high[chosen], slot_low[chosen]});
    chosen_report.pipe = chosen;
    chosen_report.timestamp = timestamp;
    chosen_report.reserved = '0;
  end

  assign fifo_data = chosen_report;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= '0;
      timestamp <= '0;
    end else begin
      timestamp <= timestamp + 1'b1;
      if (|take) begin
        last <= chosen;
      end
    end
  end

  assign empty = !(|beat_valid) && !(|second_beat) && !(|slot_full) && !(|pipe_rpt_credit);

  assert property (@(posedge clk) disable iff (!rst_n) (take & (take - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) !fifo_push || (fifo_ready && (|take)));

endmodule
