module path_digest import int_sink_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic job_valid,
  input  digest_job_t job,
  output logic job_take,
  output logic [PORT_BITS-1:0] thr_port,
  input  thr_entry_t thr_entry,
  output logic req_valid,
  output logic [FLOW_BITS-1:0] req_flow,
  output logic [PORT_BITS-1:0] req_port,
  output logic [HOP_COUNT_BITS-1:0] req_hops,
  output logic [SIG_BITS-1:0] req_signature,
  output logic [SUM_BITS-1:0] req_sum,
  output thr_entry_t req_thr,
  output logic busy
);

  localparam int STEPS = (MAX_HOPS + HOPS_PER_CYCLE - 1) / HOPS_PER_CYCLE;
  localparam int SLOTS = STEPS * HOPS_PER_CYCLE;
  localparam int CYCLES = STEPS > 2 ? STEPS : 2;
  localparam int CYCLE_BITS = $clog2(CYCLES);
  localparam int STEP_BITS = $clog2(STEPS + 1);
  localparam int PAD_BITS = HOPS_PER_CYCLE > 1 ? $clog2(HOPS_PER_CYCLE) : 1;
  localparam int CRC_IN_BITS = SIG_BITS * (HOPS_PER_CYCLE + 1);

  // CRC state that reaches CRC_INIT after the given number of zero bits
  function automatic logic [SIG_BITS-1:0] crc_rewind(input logic [SIG_BITS-1:0] crc, input int bits);
    logic [SIG_BITS-1:0] state;
    logic feedback;
    state = crc;
    for (int i = 0; i < bits; i++) begin
      feedback = state[0];
      state = (state ^ (feedback ? CRC_POLY : '0)) >> 1;
      state[SIG_BITS-1] = feedback;
    end
    return state;
  endfunction

  function automatic logic [HOPS_PER_CYCLE-1:0][SIG_BITS-1:0] pad_states();
    logic [HOPS_PER_CYCLE-1:0][SIG_BITS-1:0] states;
    for (int z = 0; z < HOPS_PER_CYCLE; z++)
      states[z] = crc_rewind(CRC_INIT, SIG_BITS * z);
    return states;
  endfunction

  // XOR mask of each CRC bit over {crc, word 0, ..., word N-1}, words most significant bit first
  function automatic logic [SIG_BITS-1:0][CRC_IN_BITS-1:0] crc_masks();
    logic [SIG_BITS-1:0][CRC_IN_BITS-1:0] state;
    logic [CRC_IN_BITS-1:0] feedback;
    for (int j = 0; j < SIG_BITS; j++) begin
      state[j] = '0;
      state[j][CRC_IN_BITS-SIG_BITS+j] = 1'b1;
    end
    for (int b = CRC_IN_BITS - SIG_BITS - 1; b >= 0; b--) begin
      feedback = state[SIG_BITS-1];
      feedback[b] = ~feedback[b];
      for (int j = SIG_BITS - 1; j > 0; j--)
        state[j] = state[j-1] ^ (CRC_POLY[j] ? feedback : '0);
      state[0] = CRC_POLY[0] ? feedback : '0;
    end
    return state;
  endfunction

  localparam logic [HOPS_PER_CYCLE-1:0][SIG_BITS-1:0] PAD_STATE = pad_states();
  localparam logic [SIG_BITS-1:0][CRC_IN_BITS-1:0] CRC_MASK = crc_masks();

  logic active;
  logic [CYCLE_BITS-1:0] cycle;
  logic [CYCLE_BITS-1:0] last_cycle;
  logic last;
  logic [STEP_BITS-1:0] job_steps;
  logic [PAD_BITS-1:0] job_pad;
  logic [SLOTS-1:0][31:0] job_ids;
  logic [SLOTS-1:0][31:0] job_latencies;

  logic [FLOW_BITS-1:0] flow;
  logic [PORT_BITS-1:0] port;
  logic [HOP_COUNT_BITS-1:0] hops;
  logic [STEP_BITS-1:0] steps_left;
  logic [SLOTS-1:0][31:0] ids;
  logic [SLOTS-1:0][31:0] latencies;
  logic [SIG_BITS-1:0] crc;
  logic [SUM_BITS-1:0] sum;

  logic [HOPS_PER_CYCLE-1:0][31:0] step_ids;
  logic [HOPS_PER_CYCLE-1:0][31:0] step_latencies;
  logic [CRC_IN_BITS-1:0] crc_in;
  logic [SIG_BITS-1:0] crc_next;
  logic [SUM_BITS-1:0] sum_next;

  // job intake
  // the stack is padded in front with zero words up to whole steps, and the CRC starts from the
  // state that those zero words take to CRC_INIT, so every step runs exactly N words
  always_comb begin
    job_steps = '0;
    for (int k = 0; k < STEPS; k++)
      if (job.hops > HOP_COUNT_BITS'(k * HOPS_PER_CYCLE))
        job_steps = STEP_BITS'(k + 1);
    job_pad = PAD_BITS'(job_steps * HOPS_PER_CYCLE - job.hops);

    job_ids = '0;
    for (int z = 0; z < HOPS_PER_CYCLE; z++)
      if (job_pad == PAD_BITS'(z))
        for (int p = z; p < SLOTS && p - z < MAX_HOPS; p++)
          job_ids[p] = job.records[p - z].switch_id;

    job_latencies = '0;
    for (int p = 0; p < SLOTS && p < MAX_HOPS; p++)
      if (job.hops > HOP_COUNT_BITS'(p))
        job_latencies[p] = job.records[p].latency;
  end

  assign last = active && cycle == last_cycle;
  assign job_take = job_valid && (!active || last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      cycle <= '0;
    end else if (job_take) begin
      active <= 1'b1;
      cycle <= '0;
    end else if (last) begin
      active <= 1'b0;
    end else if (active) begin
      cycle <= cycle + 1'b1;
    end
  end

  // steps of N records, always taken from the low slots
  assign step_ids = ids[HOPS_PER_CYCLE-1:0];
  assign step_latencies = latencies[HOPS_PER_CYCLE-1:0];

  always_comb begin
    crc_in[CRC_IN_BITS-1 -: SIG_BITS] = crc;
    for (int i = 0; i < HOPS_PER_CYCLE; i++)
      crc_in[SIG_BITS * (HOPS_PER_CYCLE - 1 - i) +: 32] = step_ids[i];

    crc_next = crc;
    sum_next = sum;
    if (steps_left != '0) begin
      for (int i = 0; i < SIG_BITS; i++)
        crc_next[i] = ^(crc_in & CRC_MASK[i]);
      for (int i = 0; i < HOPS_PER_CYCLE; i++)
        sum_next = sum_next + SUM_BITS'(step_latencies[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      flow <= job.flow;
      port <= job.port;
      hops <= job.hops;
      steps_left <= job_steps;
      last_cycle <= job_steps > STEP_BITS'(2) ? CYCLE_BITS'(job_steps - 1'b1) : CYCLE_BITS'(1);
      ids <= job_ids;
      latencies <= job_latencies;
      crc <= PAD_STATE[job_pad];
      sum <= '0;
    end else if (active && steps_left != '0) begin
      steps_left <= steps_left - 1'b1;
      ids <= ids >> (32 * HOPS_PER_CYCLE);
      latencies <= latencies >> (32 * HOPS_PER_CYCLE);
      crc <= crc_next;
      sum <= sum_next;
    end
  end

  // threshold of the job's port, read in the first cycle
  assign thr_port = port;

  // result to the flow state
  always_ff @(posedge clk) begin
    if (!rst_n)
      req_valid <= 1'b0;
    else
      req_valid <= last;
  end

  always_ff @(posedge clk) begin
    if (last) begin
      req_flow <= flow;
      req_port <= port;
      req_hops <= hops;
      req_signature <= crc_next;
      req_sum <= sum_next;
      req_thr <= thr_entry;
    end
  end

  assign busy = active || req_valid;

  take_hops: assert property (@(posedge clk) disable iff (!rst_n)
                              !job_take || (job.hops != '0 && job.hops <= HOP_COUNT_BITS'(MAX_HOPS)))
    else $error("digest job without hops");

endmodule
