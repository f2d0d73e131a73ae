module stack_extract import int_sink_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic beat_valid,
  input  logic beat_start,
  input  logic beat_end,
  input  logic [EMPTY_BITS-1:0] beat_empty,
  input  logic [BEAT_BITS-1:0] beat_data,
  input  header_info_t beat_info,
  output logic job_valid,
  output digest_job_t job,
  input  logic job_take,
  output logic malformed,
  output logic overrun,
  output logic busy
);

  localparam int BEAT_WORDS = BEAT_BYTES / 4;
  localparam int WORD_SELECT_BITS = $clog2(BEAT_WORDS);
  localparam int BEAT_NUMBER_BITS = WORD_INDEX_BITS - WORD_SELECT_BITS;
  localparam int COUNT_WIDTH = $clog2(RECORD_QUEUE_DEPTH + 1);
  localparam int MAX_DIGEST_BYTES = 4 * MAX_STACK_WORDS;

  logic start_beat;

  assign start_beat = beat_valid & beat_start;

  // header fields and word indices of every record slot
  logic [MAX_HOPS-1:0][WORD_INDEX_BITS-1:0] switch_index;
  logic [MAX_HOPS-1:0][WORD_INDEX_BITS-1:0] latency_index;
  logic header_digest;
  logic header_malformed;
  logic [HOP_COUNT_BITS-1:0] header_hops;
  logic [STRIP_BITS-1:0] header_stack_bytes;
  logic [FLOW_BITS-1:0] header_flow;
  logic [PORT_BITS-1:0] header_port;

  always_ff @(posedge clk) begin
    if (start_beat) begin
      for (int i = 0; i < MAX_HOPS; i++) begin
        switch_index[i] <= WORD_INDEX_BITS'(HEADER_WORDS + i * int'(beat_info.record_words));
        latency_index[i] <= WORD_INDEX_BITS'(HEADER_WORDS + i * int'(beat_info.record_words) + int'(beat_info.latency_word));
      end
      header_digest <= beat_info.digest;
      header_malformed <= beat_info.malformed;
      header_hops <= beat_info.hops;
      header_stack_bytes <= beat_info.stack_bytes;
      header_flow <= beat_info.flow;
      header_port <= beat_info.port;
    end
  end

  // capture stage
  logic capture_valid;
  logic capture_start;
  logic capture_end;
  logic [EMPTY_BITS-1:0] capture_empty;
  logic [BEAT_BITS-1:0] capture_data;
  logic [BEAT_NUMBER_BITS-1:0] capture_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_start <= 1'b0;
      capture_end <= 1'b0;
      capture_beat <= '0;
    end else begin
      capture_valid <= beat_valid;
      capture_start <= start_beat;
      capture_end <= beat_valid & beat_end;
      if (start_beat) begin
        capture_beat <= '0;
      end else if (beat_valid && capture_beat != '1) begin
        capture_beat <= capture_beat + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      capture_empty <= beat_empty;
      capture_data <= beat_data;
    end
  end

  // header framing
  logic header_open;
  logic accept;
  logic abandon;
  logic complete;

  assign accept = capture_valid & (capture_start | header_open);
  assign abandon = capture_valid & capture_start & header_open;
  assign complete = accept & capture_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_open <= 1'b0;
    end else if (accept) begin
      header_open <= ~capture_end;
    end
  end

  // record capture
  logic [31:0] capture_words [BEAT_WORDS];
  logic [MAX_HOPS-1:0] switch_hit;
  logic [MAX_HOPS-1:0] latency_hit;
  hop_record_t [MAX_HOPS-1:0] records;

  always_comb begin
    for (int w = 0; w < BEAT_WORDS; w++) begin
      capture_words[w] = capture_data[BEAT_BITS - 1 - 32 * w -: 32];
    end
  end

  always_comb begin
    for (int i = 0; i < MAX_HOPS; i++) begin
      switch_hit[i] = accept & header_digest & (capture_beat == switch_index[i][WORD_INDEX_BITS-1:WORD_SELECT_BITS]);
      latency_hit[i] = accept & header_digest & (capture_beat == latency_index[i][WORD_INDEX_BITS-1:WORD_SELECT_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < MAX_HOPS; i++) begin
      if (switch_hit[i]) begin
        records[i].switch_id <= capture_words[switch_index[i][WORD_SELECT_BITS-1:0]];
      end
      if (latency_hit[i]) begin
        records[i].latency <= capture_words[latency_index[i][WORD_SELECT_BITS-1:0]];
      end
    end
  end

  // bytes delivered up to the end beat; the beat number saturates past the longest stack
  logic [STRIP_BITS-1:0] delivered;

  assign delivered = STRIP_BITS'({capture_beat, EMPTY_BITS'(0)}) + STRIP_BITS'(BEAT_BYTES) - STRIP_BITS'(capture_empty);

  // decision stage
  logic done_valid;
  logic done_digest;
  logic done_malformed;
  logic done_short;
  logic [HOP_COUNT_BITS-1:0] done_hops;
  logic [FLOW_BITS-1:0] done_flow;
  logic [PORT_BITS-1:0] done_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= complete;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      done_digest <= header_digest;
      done_malformed <= header_malformed;
      done_short <= delivered < header_stack_bytes;
      done_hops <= header_hops;
      done_flow <= header_flow;
      done_port <= header_port;
    end
  end

  logic job_ready;
  logic queue_full;
  logic push;
  logic done_bad;

  assign job_ready = done_valid & done_digest & ~done_short;
  assign push = job_ready & ~queue_full;
  assign done_bad = done_valid & (done_malformed | (done_digest & done_short));

  // an abandon is seen one cycle earlier than a completion, so the two never meet in one pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      malformed <= 1'b0;
      overrun <= 1'b0;
    end else begin
      malformed <= abandon | done_bad;
      overrun <= job_ready & queue_full;
    end
  end

  // job queue, head in entry 0
  digest_job_t [RECORD_QUEUE_DEPTH-1:0] queue;
  digest_job_t [RECORD_QUEUE_DEPTH-1:0] queue_shifted;
  digest_job_t new_job;
  logic [COUNT_WIDTH-1:0] queue_count;
  logic [COUNT_WIDTH-1:0] fill_index;
  logic take;

  assign new_job.flow = done_flow;
  assign new_job.port = done_port;
  assign new_job.hops = done_hops;
  assign new_job.records = records;

  for (genvar k = 0; k < RECORD_QUEUE_DEPTH; k++) begin : g_entry
    if (k < RECORD_QUEUE_DEPTH - 1) begin : g_shift
      assign queue_shifted[k] = queue[k + 1];
    end else begin : g_last
      assign queue_shifted[k] = queue[k];
    end
  end

  assign job_valid = queue_count != '0;
  assign take = job_take & job_valid;
  assign fill_index = queue_count - COUNT_WIDTH'(take);
  assign queue_full = queue_count == COUNT_WIDTH'(RECORD_QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    for (int k = 0; k < RECORD_QUEUE_DEPTH; k++) begin
      if (push && fill_index == COUNT_WIDTH'(k)) begin
        queue[k] <= new_job;
      end else if (take) begin
        queue[k] <= queue_shifted[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + COUNT_WIDTH'(push) - COUNT_WIDTH'(take);
    end
  end

  assign job = queue[0];

  assign busy = beat_valid | capture_valid | header_open | done_valid | malformed | overrun | job_valid;

  // the beat number saturates at 7, which is safe only while a digested stack fits in seven beats
  digest_fits_beats: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(start_beat && beat_info.digest)
    || (int'(beat_info.stack_bytes) <= MAX_DIGEST_BYTES && beat_info.hops != '0 && !beat_info.config_packet));

  take_only_when_valid: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !job_take || job_valid);

  pulses_never_merge: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(abandon && done_bad));

  queue_count_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    queue_count <= COUNT_WIDTH'(RECORD_QUEUE_DEPTH));

endmodule
