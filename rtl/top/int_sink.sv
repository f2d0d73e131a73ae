module int_sink
  import int_sink_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic mgmt_clk,
  input  logic mgmt_rst_n,
  input  logic hdr0_valid,
  input  logic hdr0_start,
  input  logic hdr0_end,
  input  logic [EMPTY_BITS-1:0] hdr0_empty,
  input  logic [BEAT_BITS-1:0] hdr0_data,
  input  logic [FLOW_BITS-1:0] hdr0_flow,
  input  logic [PORT_BITS-1:0] hdr0_port,
  input  logic hdr1_valid,
  input  logic hdr1_start,
  input  logic hdr1_end,
  input  logic [EMPTY_BITS-1:0] hdr1_empty,
  input  logic [BEAT_BITS-1:0] hdr1_data,
  input  logic [FLOW_BITS-1:0] hdr1_flow,
  input  logic [PORT_BITS-1:0] hdr1_port,
  input  logic hdr2_valid,
  input  logic hdr2_start,
  input  logic hdr2_end,
  input  logic [EMPTY_BITS-1:0] hdr2_empty,
  input  logic [BEAT_BITS-1:0] hdr2_data,
  input  logic [FLOW_BITS-1:0] hdr2_flow,
  input  logic [PORT_BITS-1:0] hdr2_port,
  input  logic hdr3_valid,
  input  logic hdr3_start,
  input  logic hdr3_end,
  input  logic [EMPTY_BITS-1:0] hdr3_empty,
  input  logic [BEAT_BITS-1:0] hdr3_data,
  input  logic [FLOW_BITS-1:0] hdr3_flow,
  input  logic [PORT_BITS-1:0] hdr3_port,
  output logic strip0_valid,
  output logic [STRIP_BITS-1:0] strip0_len,
  output logic strip1_valid,
  output logic [STRIP_BITS-1:0] strip1_len,
  output logic strip2_valid,
  output logic [STRIP_BITS-1:0] strip2_len,
  output logic strip3_valid,
  output logic [STRIP_BITS-1:0] strip3_len,
  output logic [REPORT_BITS-1:0] rpt_tdata,
  output logic rpt_tvalid,
  input  logic rpt_tready,
  input  logic pwr_off_req,
  output logic pwr_off_ack,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [10:0] scan_in,
  output logic [10:0] scan_out
);

  logic core_reset_n;
  logic mgmt_reset_n;
  logic fifo_reset_in_n;
  logic fifo_write_reset_n;
  logic fifo_read_reset_n;

  logic [PIPES-1:0] hdr_valid;
  logic [PIPES-1:0] hdr_start;
  logic [PIPES-1:0] hdr_end;
  logic [PIPES-1:0][EMPTY_BITS-1:0] hdr_empty;
  logic [PIPES-1:0][BEAT_BITS-1:0] hdr_data;
  logic [PIPES-1:0][FLOW_BITS-1:0] hdr_flow;
  logic [PIPES-1:0][PORT_BITS-1:0] hdr_port;
  logic [PIPES-1:0] strip_valid;
  logic [PIPES-1:0][STRIP_BITS-1:0] strip_len;

  logic [PIPES-1:0] pipe_hdr_valid;
  logic [PIPES-1:0] pipe_hdr_start;
  logic [PIPES-1:0] pipe_hdr_end;
  logic [PIPES-1:0][EMPTY_BITS-1:0] pipe_hdr_empty;
  logic [PIPES-1:0][BEAT_BITS-1:0] pipe_hdr_data;
  logic [PIPES-1:0][FLOW_BITS-1:0] pipe_hdr_flow;
  logic [PIPES-1:0][PORT_BITS-1:0] pipe_hdr_port;
  logic [PIPES-1:0] stream_busy;

  logic [PIPES-1:0] raw_strip_valid;
  logic [PIPES-1:0][STRIP_BITS-1:0] raw_strip_len;
  logic [PIPES-1:0] raw_rpt_valid;
  logic [PIPES-1:0][REPORT_BEAT_BITS-1:0] raw_rpt_data;
  logic [PIPES-1:0] raw_ready;
  logic [PIPES-1:0] raw_idle;
  logic [PIPES-1:0][1:0] raw_scan_out;

  logic [PIPES-1:0] clamped_strip_valid;
  logic [PIPES-1:0][STRIP_BITS-1:0] clamped_strip_len;
  logic [PIPES-1:0] clamped_rpt_valid;
  logic [PIPES-1:0][REPORT_BEAT_BITS-1:0] clamped_rpt_data;
  logic [PIPES-1:0] clamped_ready;
  logic [PIPES-1:0] clamped_idle;
  logic [PIPES-1:0][1:0] clamped_scan_out;

  logic pipe_clk;
  logic pipe_rst_n;
  logic pipe_clock_enable;
  logic fanout_open;
  logic clamps_open;
  logic sweep_start;
  logic sweep_busy;

  logic cfg_valid;
  logic cfg_ready;
  logic [PORT_BITS-1:0] cfg_port;
  thr_entry_t cfg_entry;
  logic thr_wr_valid;
  logic [PORT_BITS-1:0] thr_wr_addr;
  logic [THR_ENTRY_BITS-1:0] thr_wr_data;

  logic [PIPES-1:0] rpt_credit;
  logic merge_empty;
  logic fifo_ready;
  logic fifo_push;
  report_t fifo_write_data;
  logic fifo_empty;
  logic fifo_pop;
  logic [REPORT_BITS-1:0] fifo_read_data;

  // resets
  cell_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_n)
  );

  cell_reset_sync u_mgmt_reset_sync (
    .clk(mgmt_clk),
    .rst_in_n(mgmt_rst_n),
    .test_mode(test_mode),
    .rst_out_n(mgmt_reset_n)
  );

  // either reset empties both sides of the report FIFO together
  assign fifo_reset_in_n = core_rst_n && mgmt_rst_n;

  cell_reset_sync u_fifo_write_reset_sync (
    .clk(core_clk),
    .rst_in_n(fifo_reset_in_n),
    .test_mode(test_mode),
    .rst_out_n(fifo_write_reset_n)
  );

  cell_reset_sync u_fifo_read_reset_sync (
    .clk(mgmt_clk),
    .rst_in_n(fifo_reset_in_n),
    .test_mode(test_mode),
    .rst_out_n(fifo_read_reset_n)
  );

  // header streams
  assign hdr_valid = {hdr3_valid, hdr2_valid, hdr1_valid, hdr0_valid};
  assign hdr_start = {hdr3_start, hdr2_start, hdr1_start, hdr0_start};
  assign hdr_end = {hdr3_end, hdr2_end, hdr1_end, hdr0_end};
  assign hdr_empty = {hdr3_empty, hdr2_empty, hdr1_empty, hdr0_empty};
  assign hdr_data = {hdr3_data, hdr2_data, hdr1_data, hdr0_data};
  assign hdr_flow = {hdr3_flow, hdr2_flow, hdr1_flow, hdr0_flow};
  assign hdr_port = {hdr3_port, hdr2_port, hdr1_port, hdr0_port};

  assign strip0_valid = strip_valid[0];
  assign strip0_len = strip_len[0];
  assign strip1_valid = strip_valid[1];
  assign strip1_len = strip_len[1];
  assign strip2_valid = strip_valid[2];
  assign strip2_len = strip_len[2];
  assign strip3_valid = strip_valid[3];
  assign strip3_len = strip_len[3];

  for (genvar k = 0; k < PIPES; k++) begin : g_stream
    hdr_fanout u_hdr_fanout (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .fanout_open(fanout_open),
      .hdr_valid(hdr_valid[k]),
      .hdr_start(hdr_start[k]),
      .hdr_end(hdr_end[k]),
      .hdr_empty(hdr_empty[k]),
      .hdr_data(hdr_data[k]),
      .hdr_flow(hdr_flow[k]),
      .hdr_port(hdr_port[k]),
      .pipe_valid(pipe_hdr_valid[k]),
      .pipe_start(pipe_hdr_start[k]),
      .pipe_end(pipe_hdr_end[k]),
      .pipe_empty(pipe_hdr_empty[k]),
      .pipe_data(pipe_hdr_data[k]),
      .pipe_flow(pipe_hdr_flow[k]),
      .pipe_port(pipe_hdr_port[k]),
      .stream_busy(stream_busy[k]),
      .pipe_strip_valid(clamped_strip_valid[k]),
      .pipe_strip_len(clamped_strip_len[k]),
      .strip_valid(strip_valid[k]),
      .strip_len(strip_len[k])
    );
  end

  // configuration and thresholds
  cfg_decoder u_cfg_decoder (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .hdr_valid(hdr_valid),
    .hdr_start(hdr_start),
    .hdr_data(hdr_data),
    .cfg_ready(cfg_ready),
    .cfg_valid(cfg_valid),
    .cfg_port(cfg_port),
    .cfg_entry(cfg_entry)
  );

  thr_store u_thr_store (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_port(cfg_port),
    .cfg_entry(cfg_entry),
    .cfg_ready(cfg_ready),
    .sweep_start(sweep_start),
    .sweep_busy(sweep_busy),
    .thr_wr_valid(thr_wr_valid),
    .thr_wr_addr(thr_wr_addr),
    .thr_wr_data(thr_wr_data)
  );

  // power sequence
  pwr_seq u_pwr_seq (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .mgmt_clk(mgmt_clk),
    .pwr_off_req(pwr_off_req),
    .pwr_off_ack(pwr_off_ack),
    .stream_busy(stream_busy),
    .pipe_ready(clamped_ready),
    .pipe_idle(clamped_idle),
    .merge_empty(merge_empty),
    .sweep_busy(sweep_busy),
    .sweep_start(sweep_start),
    .fanout_open(fanout_open),
    .clamps_open(clamps_open),
    .pipe_rst_n(pipe_rst_n),
    .pipe_clock_enable(pipe_clock_enable)
  );

  cell_clock_gate u_pipe_clock_gate (
    .clk(core_clk),
    .enable(pipe_clock_enable),
    .test_enable(scan_en),
    .gated_clk(pipe_clk)
  );

  // partitions
  sink_pipe u_pipe0 (
    .clk(pipe_clk),
    .rst_n(pipe_rst_n),
    .pipe_id(2'd0),
    .hdr_valid(pipe_hdr_valid[0]),
    .hdr_start(pipe_hdr_start[0]),
    .hdr_end(pipe_hdr_end[0]),
    .hdr_empty(pipe_hdr_empty[0]),
    .hdr_data(pipe_hdr_data[0]),
    .hdr_flow(pipe_hdr_flow[0]),
    .hdr_port(pipe_hdr_port[0]),
    .thr_wr_valid(thr_wr_valid),
    .thr_wr_addr(thr_wr_addr),
    .thr_wr_data(thr_wr_data),
    .rpt_credit(rpt_credit[0]),
    .strip_valid(raw_strip_valid[0]),
    .strip_len(raw_strip_len[0]),
    .rpt_valid(raw_rpt_valid[0]),
    .rpt_data(raw_rpt_data[0]),
    .ready(raw_ready[0]),
    .idle(raw_idle[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(raw_scan_out[0])
  );

  sink_pipe u_pipe1 (
    .clk(pipe_clk),
    .rst_n(pipe_rst_n),
    .pipe_id(2'd1),
    .hdr_valid(pipe_hdr_valid[1]),
    .hdr_start(pipe_hdr_start[1]),
    .hdr_end(pipe_hdr_end[1]),
    .hdr_empty(pipe_hdr_empty[1]),
    .hdr_data(pipe_hdr_data[1]),
    .hdr_flow(pipe_hdr_flow[1]),
    .hdr_port(pipe_hdr_port[1]),
    .thr_wr_valid(thr_wr_valid),
    .thr_wr_addr(thr_wr_addr),
    .thr_wr_data(thr_wr_data),
    .rpt_credit(rpt_credit[1]),
    .strip_valid(raw_strip_valid[1]),
    .strip_len(raw_strip_len[1]),
    .rpt_valid(raw_rpt_valid[1]),
    .rpt_data(raw_rpt_data[1]),
    .ready(raw_ready[1]),
    .idle(raw_idle[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(raw_scan_out[1])
  );

  sink_pipe u_pipe2 (
    .clk(pipe_clk),
    .rst_n(pipe_rst_n),
    .pipe_id(2'd2),
    .hdr_valid(pipe_hdr_valid[2]),
    .hdr_start(pipe_hdr_start[2]),
    .hdr_end(pipe_hdr_end[2]),
    .hdr_empty(pipe_hdr_empty[2]),
    .hdr_data(pipe_hdr_data[2]),
    .hdr_flow(pipe_hdr_flow[2]),
    .hdr_port(pipe_hdr_port[2]),
    .thr_wr_valid(thr_wr_valid),
    .thr_wr_addr(thr_wr_addr),
    .thr_wr_data(thr_wr_data),
    .rpt_credit(rpt_credit[2]),
    .strip_valid(raw_strip_valid[2]),
    .strip_len(raw_strip_len[2]),
    .rpt_valid(raw_rpt_valid[2]),
    .rpt_data(raw_rpt_data[2]),
    .ready(raw_ready[2]),
    .idle(raw_idle[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(raw_scan_out[2])
  );

  sink_pipe u_pipe3 (
    .clk(pipe_clk),
    .rst_n(pipe_rst_n),
    .pipe_id(2'd3),
    .hdr_valid(pipe_hdr_valid[3]),
    .hdr_start(pipe_hdr_start[3]),
    .hdr_end(pipe_hdr_end[3]),
    .hdr_empty(pipe_hdr_empty[3]),
    .hdr_data(pipe_hdr_data[3]),
    .hdr_flow(pipe_hdr_flow[3]),
    .hdr_port(pipe_hdr_port[3]),
    .thr_wr_valid(thr_wr_valid),
    .thr_wr_addr(thr_wr_addr),
    .thr_wr_data(thr_wr_data),
    .rpt_credit(rpt_credit[3]),
    .strip_valid(raw_strip_valid[3]),
    .strip_len(raw_strip_len[3]),
    .rpt_valid(raw_rpt_valid[3]),
    .rpt_data(raw_rpt_data[3]),
    .ready(raw_ready[3]),
    .idle(raw_idle[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(raw_scan_out[3])
  );

  // clamps on every partition output
  for (genvar k = 0; k < PIPES; k++) begin : g_clamp
    pipe_clamp u_pipe_clamp (
      .clamps_open(clamps_open),
      .test_mode(test_mode),
      .pipe_strip_valid(raw_strip_valid[k]),
      .pipe_strip_len(raw_strip_len[k]),
      .pipe_rpt_valid(raw_rpt_valid[k]),
      .pipe_rpt_data(raw_rpt_data[k]),
      .pipe_ready(raw_ready[k]),
      .pipe_idle(raw_idle[k]),
      .pipe_scan_out(raw_scan_out[k]),
      .strip_valid(clamped_strip_valid[k]),
      .strip_len(clamped_strip_len[k]),
      .rpt_valid(clamped_rpt_valid[k]),
      .rpt_data(clamped_rpt_data[k]),
      .ready(clamped_ready[k]),
      .idle(clamped_idle[k]),
      .scan_out(clamped_scan_out[k])
    );
  end

  // reports
  rpt_merge u_rpt_merge (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .pipe_rpt_valid(clamped_rpt_valid),
    .pipe_rpt_data(clamped_rpt_data),
    .pipe_rpt_credit(rpt_credit),
    .fifo_ready(fifo_ready),
    .fifo_push(fifo_push),
    .fifo_data(fifo_write_data),
    .empty(merge_empty)
  );

  rpt_fifo u_rpt_fifo (
    .write_clk(core_clk),
    .write_rst_n(fifo_write_reset_n),
    .read_clk(mgmt_clk),
    .read_rst_n(fifo_read_reset_n),
    .scan_en(scan_en),
    .write_ready(fifo_ready),
    .write_push(fifo_push),
    .write_data(fifo_write_data),
    .read_empty(fifo_empty),
    .read_pop(fifo_pop),
    .read_data(fifo_read_data)
  );

  rpt_egress u_rpt_egress (
    .clk(mgmt_clk),
    .rst_n(mgmt_reset_n),
    .scan_en(scan_en),
    .fifo_empty(fifo_empty),
    .fifo_pop(fifo_pop),
    .fifo_data(fifo_read_data),
    .rpt_tvalid(rpt_tvalid),
    .rpt_tdata(rpt_tdata),
    .rpt_tready(rpt_tready)
  );

  // scan outputs, the top's own chains are stitched in layout
  for (genvar k = 0; k < PIPES; k++) begin : g_scan
    assign scan_out[2*k +: 2] = clamped_scan_out[k];
  end

  assign scan_out[10:8] = '0;

endmodule
