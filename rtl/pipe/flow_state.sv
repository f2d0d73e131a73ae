module flow_state import int_sink_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] pipe_id,
  input  logic req_valid,
  input  logic [FLOW_BITS-1:0] req_flow,
  input  logic [PORT_BITS-1:0] req_port,
  input  logic [HOP_COUNT_BITS-1:0] req_hops,
  input  logic [SIG_BITS-1:0] req_signature,
  input  logic [SUM_BITS-1:0] req_sum,
  input  thr_entry_t req_thr,
  output logic report_valid,
  output report_t report,
  output logic ready,
  output logic busy
);

  localparam int WAY_BITS = $clog2(FLOW_WAYS);

  logic clearing;
  logic [SET_BITS-1:0] clear_set;

  logic lookup_valid;
  logic [FLOW_WAYS-1:0] lookup_forward;
  logic lookup_over;
  logic [BASELINE_BITS-1:0] lookup_baseline;

  logic compare_valid;
  logic [FLOW_BITS-1:0] compare_flow;
  logic [PORT_BITS-1:0] compare_port;
  logic [HOP_COUNT_BITS-1:0] compare_hops;
  logic [SIG_BITS-1:0] compare_signature;
  logic [SUM_BITS-1:0] compare_sum;
  logic [THRESHOLD_BITS-1:0] compare_threshold;
  logic compare_path_enable;
  logic compare_over;
  logic [BASELINE_BITS-1:0] compare_baseline;
  logic [FLOW_WAYS-1:0] compare_forward;
  flow_entry_t read_entry [FLOW_WAYS];
  flow_entry_t ram_entry [FLOW_WAYS];

  flow_entry_t way_entry [FLOW_WAYS];
  logic [FLOW_WAYS-1:0] way_hit;
  logic [FLOW_WAYS-1:0] way_empty;
  logic [FLOW_WAYS-1:0] way_changed;
  logic [WAY_BITS-1:0] target_way;
  logic path_change;
  logic [SIG_BITS-1:0] old_signature;
  logic [BASELINE_BITS-1:0] old_baseline;

  logic update_valid;
  logic [SET_BITS-1:0] update_set;
  logic [WAY_BITS-1:0] update_way;
  flow_entry_t update_entry;
  logic write_pending;
  logic write_fire;

  logic result_path_change;
  logic result_over;
  logic [SIG_BITS-1:0] result_old_signature;
  logic [BASELINE_BITS-1:0] result_old_baseline;

  logic [FLOW_WAYS-1:0] ram_enable;
  logic [FLOW_WAYS-1:0] ram_write;
  logic [SET_BITS-1:0] ram_address;
  flow_entry_t ram_write_entry;

  // table clear after reset
  assign clearing = !ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      clear_set <= '0;
    end else if (clearing) begin
      clear_set <= clear_set + 1'b1;
      if (clear_set == SET_BITS'(FLOW_SETS - 1))
        ready <= 1'b1;
    end
  end

  // lookup cycle, while the read data arrive
  // the request fields are read here without a copy, since the digest holds them until its next
  // result, two cycles later at the earliest
  always_comb begin
    for (int w = 0; w < FLOW_WAYS; w++)
      lookup_forward[w] = update_valid && update_set == req_flow[SET_BITS-1:0] && update_way == WAY_BITS'(w);
    lookup_over = req_thr.latency_enable && req_sum > SUM_BITS'(req_thr.threshold);
    lookup_baseline = req_sum[BASELINE_BITS-1:0];
    if (|req_sum[SUM_BITS-1:BASELINE_BITS])
      lookup_baseline = '1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      lookup_valid <= req_valid;
      compare_valid <= lookup_valid;
    end
  end

  // the compare fields stay for two cycles, so the report is built from them in the cycle after
  // the compare
  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      compare_flow <= req_flow;
      compare_port <= req_port;
      compare_hops <= req_hops;
      compare_signature <= req_signature;
      compare_sum <= req_sum;
      compare_threshold <= req_thr.threshold;
      compare_path_enable <= req_thr.path_enable;
      compare_over <= lookup_over;
      compare_baseline <= lookup_baseline;
      compare_forward <= lookup_forward;
    end
  end

  always_ff @(posedge clk) begin
    read_entry <= ram_entry;
  end

  // compare and update
  always_comb begin
    for (int w = 0; w < FLOW_WAYS; w++) begin
      way_entry[w] = compare_forward[w] ? update_entry : read_entry[w];
      way_empty[w] = way_entry[w].hops == '0;
      way_hit[w] = !way_empty[w] && way_entry[w].tag == compare_flow[SET_BITS +: TAG_BITS];
      way_changed[w] = way_entry[w].signature != compare_signature || way_entry[w].hops != compare_hops;
    end

    target_way = compare_flow[FLOW_BITS-1 -: WAY_BITS];
    for (int w = FLOW_WAYS - 1; w >= 0; w--)
      if (way_empty[w])
        target_way = WAY_BITS'(w);
    for (int w = 0; w < FLOW_WAYS; w++)
      if (way_hit[w])
        target_way = WAY_BITS'(w);

    path_change = compare_path_enable && |(way_hit & way_changed);

    old_signature = '0;
    old_baseline = '0;
    for (int w = 0; w < FLOW_WAYS; w++) begin
      if (way_hit[w]) begin
        old_signature = old_signature | way_entry[w].signature;
        old_baseline = old_baseline | way_entry[w].baseline;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      write_pending <= 1'b0;
      report_valid <= 1'b0;
    end else begin
      report_valid <= compare_valid && (path_change || compare_over);
      if (compare_valid) begin
        update_valid <= 1'b1;
        write_pending <= 1'b1;
      end else if (write_fire) begin
        write_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      update_set <= compare_flow[SET_BITS-1:0];
      update_way <= target_way;
      update_entry.tag <= compare_flow[SET_BITS +: TAG_BITS];
      update_entry.signature <= compare_signature;
      update_entry.baseline <= compare_baseline;
      update_entry.hops <= compare_hops;
      result_path_change <= path_change;
      result_over <= compare_over;
      result_old_signature <= old_signature;
      result_old_baseline <= old_baseline;
    end
  end

  // report, one cycle after the compare
  always_comb begin
    report = '0;
    report.pipe = pipe_id;
    report.path_change = result_path_change;
    report.latency_over = result_over;
    report.set = update_set;
    report.way = update_way;
    report.tag = update_entry.tag;
    report.port = compare_port;
    report.hops = update_entry.hops;
    report.old_signature = result_old_signature;
    report.new_signature = update_entry.signature;
    report.latency_sum = compare_sum;
    report.baseline = result_old_baseline;
    report.threshold = compare_threshold;
  end

  // sram access
  // the buffered update is written in the first cycle without a read, at most one cycle late since
  // reads are two cycles apart, so the forward reaches back exactly one access
  assign write_fire = write_pending && !req_valid;

  always_comb begin
    for (int w = 0; w < FLOW_WAYS; w++) begin
      ram_write[w] = clearing || (write_fire && update_way == WAY_BITS'(w));
      ram_enable[w] = rst_n && (req_valid || ram_write[w]);
    end
    ram_address = update_set;
    if (req_valid)
      ram_address = req_flow[SET_BITS-1:0];
    if (clearing)
      ram_address = clear_set;
    ram_write_entry = clearing ? '0 : update_entry;
  end

  for (genvar w = 0; w < FLOW_WAYS; w++) begin : g_way
    flow_ram u_ram (
      .clk(clk),
      .scan_en(scan_en),
      .enable(ram_enable[w]),
      .write(ram_write[w]),
      .address(ram_address),
      .write_entry(ram_write_entry),
      .read_entry(ram_entry[w])
    );
  end

  assign busy = lookup_valid || compare_valid || report_valid || write_pending;

  // invariants
  read_spacing: assert property (@(posedge clk) disable iff (!rst_n) !(req_valid && lookup_valid))
    else $error("flow-state reads in consecutive cycles");
  read_after_clear: assert property (@(posedge clk) disable iff (!rst_n) !(req_valid && clearing))
    else $error("flow-state request while the table is cleared");
  single_write: assert property (@(posedge clk) disable iff (!rst_n) !(compare_valid && write_pending))
    else $error("second write while one is pending");
  single_hit: assert property (@(posedge clk) disable iff (!rst_n) !compare_valid || (way_hit & (way_hit - 1'b1)) == '0)
    else $error("flow hits in two ways");

endmodule
