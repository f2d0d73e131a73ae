package int_sink_pkg;

  // sizing
  localparam int HOPS_PER_CYCLE = 4;
  localparam int MAX_HOPS = 8;
  localparam int PIPES = 4;

  // header stream
  localparam int BEAT_BYTES = 64;
  localparam int BEAT_BITS = 8 * BEAT_BYTES;
  localparam int EMPTY_BITS = 6;
  localparam int FLOW_BITS = 22;
  localparam int PORT_BITS = 7;
  localparam int PORTS = 128;
  localparam int STRIP_BITS = 10;

  // shim and INT-MD header
  localparam logic [3:0] SHIM_TYPE_MD = 4'h1;
  localparam logic [3:0] SHIM_TYPE_CFG = 4'hf;
  localparam logic [3:0] MD_VERSION = 4'h2;
  localparam int HEADER_WORDS = 4;

  // longest record: node ID, both interface levels, hop latency, queue,
  // two timestamps, utilization, buffer and checksum complement, in words
  localparam int MAX_RECORD_WORDS = 13;
  localparam int MAX_STACK_WORDS = HEADER_WORDS + MAX_HOPS * MAX_RECORD_WORDS;
  localparam int MAX_STACK_BEATS = (4 * MAX_STACK_WORDS + BEAT_BYTES - 1) / BEAT_BYTES;
  localparam int WORD_INDEX_BITS = 7;

  // record queue between extraction and digest
  localparam int RECORD_QUEUE_DEPTH = 4;

  // strip length: cycles from the start beat at the top's pins to strip valid at its pins
  localparam int STRIP_LATENCY = 4;

  // flow table
  localparam int FLOW_SETS = 256;
  localparam int FLOW_WAYS = 4;
  localparam int SET_BITS = 8;
  localparam int TAG_BITS = 12;
  localparam int SIG_BITS = 32;
  localparam int BASELINE_BITS = 16;
  localparam int HOP_COUNT_BITS = 4;
  localparam int SUM_BITS = 35;

  // thresholds
  localparam int THRESHOLD_BITS = 16;
  localparam int THR_ENTRY_BITS = 18;

  // reports
  localparam int REPORT_BITS = 256;
  localparam int REPORT_BEAT_BITS = 128;
  localparam int REPORT_QUEUE_DEPTH = 4;
  localparam int COUNT_BITS = 16;
  localparam int FIFO_DEPTH = 128;
  localparam int FIFO_ADDR_BITS = 7;

  // resets and power sequence, in cycles of the clock named
  localparam int PIPE_RESET_CYCLES = 16;
  localparam int CLAMP_RELEASE_CYCLES = 4;
  localparam int DRAIN_CYCLES = 8;

  // configuration packet
  localparam logic [7:0] CFG_OP_THRESHOLD = 8'h01;

  // CRC-32 path signature
  localparam logic [31:0] CRC_POLY = 32'h04c1_1db7;
  localparam logic [31:0] CRC_INIT = 32'hffff_ffff;

  // flow table entry
  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic [SIG_BITS-1:0] signature;
    logic [BASELINE_BITS-1:0] baseline;
    logic [HOP_COUNT_BITS-1:0] hops;
  } flow_entry_t;

  // threshold entry, as stored in the low bits of a threshold table word
  typedef struct packed {
    logic path_enable;
    logic latency_enable;
    logic [THRESHOLD_BITS-1:0] threshold;
  } thr_entry_t;

  // header classification from the start beat, held for the whole header
  typedef struct packed {
    logic digest;
    logic malformed;
    logic config_packet;
    logic [HOP_COUNT_BITS-1:0] hops;
    logic [3:0] record_words;
    logic [1:0] latency_word;
    logic [STRIP_BITS-1:0] stack_bytes;
    logic [FLOW_BITS-1:0] flow;
    logic [PORT_BITS-1:0] port;
  } header_info_t;

  // one extracted record
  typedef struct packed {
    logic [31:0] switch_id;
    logic [31:0] latency;
  } hop_record_t;

  // a packet ready for digest
  typedef struct packed {
    logic [FLOW_BITS-1:0] flow;
    logic [PORT_BITS-1:0] port;
    logic [HOP_COUNT_BITS-1:0] hops;
    hop_record_t [MAX_HOPS-1:0] records;
  } digest_job_t;

  // report, least significant field first; the top fills timestamp and adds its drops
  typedef struct packed {
    logic [7:0] reserved;
    logic [COUNT_BITS-1:0] malformed_count;
    logic [COUNT_BITS-1:0] overrun_count;
    logic [31:0] timestamp;
    logic [COUNT_BITS-1:0] drop_count;
    logic [THRESHOLD_BITS-1:0] threshold;
    logic [BASELINE_BITS-1:0] baseline;
    logic [SUM_BITS-1:0] latency_sum;
    logic [SIG_BITS-1:0] new_signature;
    logic [SIG_BITS-1:0] old_signature;
    logic [HOP_COUNT_BITS-1:0] hops;
    logic [PORT_BITS-1:0] port;
    logic [TAG_BITS-1:0] tag;
    logic [1:0] way;
    logic [SET_BITS-1:0] set;
    logic latency_over;
    logic path_change;
    logic [1:0] pipe;
  } report_t;

endpackage
