module sink_pipe import int_sink_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] pipe_id,
  input  logic hdr_valid,
  input  logic hdr_start,
  input  logic hdr_end,
  input  logic [EMPTY_BITS-1:0] hdr_empty,
  input  logic [BEAT_BITS-1:0] hdr_data,
  input  logic [FLOW_BITS-1:0] hdr_flow,
  input  logic [PORT_BITS-1:0] hdr_port,
  input  logic thr_wr_valid,
  input  logic [PORT_BITS-1:0] thr_wr_addr,
  input  logic [THR_ENTRY_BITS-1:0] thr_wr_data,
  input  logic rpt_credit,
  output logic strip_valid,
  output logic [STRIP_BITS-1:0] strip_len,
  output logic rpt_valid,
  output logic [REPORT_BEAT_BITS-1:0] rpt_data,
  output logic ready,
  output logic idle,
  input  logic scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out
);

  logic rst_q_n;
  logic [1:0] pipe_id_q;
  logic hdr_valid_q;
  logic hdr_start_q;
  logic hdr_end_q;
  logic [EMPTY_BITS-1:0] hdr_empty_q;
  logic [BEAT_BITS-1:0] hdr_data_q;
  logic [FLOW_BITS-1:0] hdr_flow_q;
  logic [PORT_BITS-1:0] hdr_port_q;
  logic thr_wr_valid_q;
  logic [PORT_BITS-1:0] thr_wr_addr_q;
  thr_entry_t thr_wr_data_q;
  logic rpt_credit_q;

  logic beat_valid;
  logic beat_start;
  logic beat_end;
  logic [EMPTY_BITS-1:0] beat_empty;
  logic [BEAT_BITS-1:0] beat_data;
  header_info_t beat_info;
  logic aligner_busy;

  logic job_valid;
  digest_job_t job;
  logic job_take;
  logic malformed;
  logic overrun;
  logic extract_busy;

  logic [PORT_BITS-1:0] thr_port;
  thr_entry_t thr_entry;
  logic req_valid;
  logic [FLOW_BITS-1:0] req_flow;
  logic [PORT_BITS-1:0] req_port;
  logic [HOP_COUNT_BITS-1:0] req_hops;
  logic [SIG_BITS-1:0] req_signature;
  logic [SUM_BITS-1:0] req_sum;
  thr_entry_t req_thr;
  logic digest_busy;

  logic report_valid;
  report_t report;
  logic flow_busy;
  logic report_busy;

  // input registers
  always_ff @(posedge clk) begin
    rst_q_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      hdr_valid_q <= 1'b0;
      hdr_start_q <= 1'b0;
      hdr_end_q <= 1'b0;
      thr_wr_valid_q <= 1'b0;
      rpt_credit_q <= 1'b0;
    end else begin
      hdr_valid_q <= hdr_valid;
      hdr_start_q <= hdr_start;
      hdr_end_q <= hdr_end;
      thr_wr_valid_q <= thr_wr_valid;
      rpt_credit_q <= rpt_credit;
    end
  end

  always_ff @(posedge clk) begin
    pipe_id_q <= pipe_id;
    hdr_empty_q <= hdr_empty;
    hdr_data_q <= hdr_data;
    hdr_flow_q <= hdr_flow;
    hdr_port_q <= hdr_port;
    thr_wr_addr_q <= thr_wr_addr;
    thr_wr_data_q <= thr_wr_data;
  end

  // header path
  int_aligner u_int_aligner (
    .clk(clk),
    .rst_n(rst_q_n),
    .in_valid(hdr_valid_q),
    .in_start(hdr_start_q),
    .in_end(hdr_end_q),
    .in_empty(hdr_empty_q),
    .in_data(hdr_data_q),
    .in_flow(hdr_flow_q),
    .in_port(hdr_port_q),
    .strip_valid(strip_valid),
    .strip_len(strip_len),
    .beat_valid(beat_valid),
    .beat_start(beat_start),
    .beat_end(beat_end),
    .beat_empty(beat_empty),
    .beat_data(beat_data),
    .beat_info(beat_info),
    .busy(aligner_busy)
  );

  stack_extract u_stack_extract (
    .clk(clk),
    .rst_n(rst_q_n),
    .beat_valid(beat_valid),
    .beat_start(beat_start),
    .beat_end(beat_end),
    .beat_empty(beat_empty),
    .beat_data(beat_data),
    .beat_info(beat_info),
    .job_valid(job_valid),
    .job(job),
    .job_take(job_take),
    .malformed(malformed),
    .overrun(overrun),
    .busy(extract_busy)
  );

  // digest and thresholds
  thr_shadow u_thr_shadow (
    .clk(clk),
    .write_valid(thr_wr_valid_q),
    .write_port(thr_wr_addr_q),
    .write_entry(thr_wr_data_q),
    .read_port(thr_port),
    .read_entry(thr_entry)
  );

  path_digest u_path_digest (
    .clk(clk),
    .rst_n(rst_q_n),
    .job_valid(job_valid),
    .job(job),
    .job_take(job_take),
    .thr_port(thr_port),
    .thr_entry(thr_entry),
    .req_valid(req_valid),
    .req_flow(req_flow),
    .req_port(req_port),
    .req_hops(req_hops),
    .req_signature(req_signature),
    .req_sum(req_sum),
    .req_thr(req_thr),
    .busy(digest_busy)
  );

  // flow table and reports
  flow_state u_flow_state (
    .clk(clk),
    .rst_n(rst_q_n),
    .scan_en(scan_en),
    .pipe_id(pipe_id_q),
    .req_valid(req_valid),
    .req_flow(req_flow),
    .req_port(req_port),
    .req_hops(req_hops),
    .req_signature(req_signature),
    .req_sum(req_sum),
    .req_thr(req_thr),
    .report_valid(report_valid),
    .report(report),
    .ready(ready),
    .busy(flow_busy)
  );

  rpt_out u_rpt_out (
    .clk(clk),
    .rst_n(rst_q_n),
    .report_valid(report_valid),
    .report(report),
    .overrun(overrun),
    .malformed(malformed),
    .credit(rpt_credit_q),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .busy(report_busy)
  );

  // idle
  always_ff @(posedge clk) begin
    if (!rst_q_n)
      idle <= 1'b1;
    else
      idle <= !(hdr_valid_q || aligner_busy || strip_valid || extract_busy || digest_busy || flow_busy || report_busy);
  end

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
