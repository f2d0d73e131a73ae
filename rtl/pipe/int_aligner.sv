module int_aligner import int_sink_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic in_start,
  input  logic in_end,
  input  logic [EMPTY_BITS-1:0] in_empty,
  input  logic [BEAT_BITS-1:0] in_data,
  input  logic [FLOW_BITS-1:0] in_flow,
  input  logic [PORT_BITS-1:0] in_port,
  output logic strip_valid,
  output logic [STRIP_BITS-1:0] strip_len,
  output logic beat_valid,
  output logic beat_start,
  output logic beat_end,
  output logic [EMPTY_BITS-1:0] beat_empty,
  output logic [BEAT_BITS-1:0] beat_data,
  output header_info_t beat_info,
  output logic busy
);

  localparam int FIELD_BYTES = 10;

  logic start_beat;
  logic [7:0] head_bytes [FIELD_BYTES];
  logic [3:0] shim_type;
  logic [7:0] shim_length;
  logic [3:0] version;
  logic [4:0] hop_length;
  logic [15:0] int_bits;
  logic [3:0] record_words;

  // start beat fields
  assign start_beat = in_valid & in_start;

  always_comb begin
    for (int i = 0; i < FIELD_BYTES; i++) begin
      head_bytes[i] = in_data[BEAT_BITS - 1 - 8 * i -: 8];
    end
  end

  assign shim_type = head_bytes[0][7:4];
  assign shim_length = head_bytes[1];
  assign version = head_bytes[4][7:4];
  assign hop_length = head_bytes[6][4:0];

  // int_bits[k] is bit k of the instruction bitmap as the INT specification numbers it
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      int_bits[k] = in_data[BEAT_BITS - 8 * 8 - 1 - k];
    end
  end

  // timestamps and second-level interface IDs take two words
  assign record_words = 4'(int_bits[0])
                      + 4'(int_bits[1])
                      + 4'(int_bits[2])
                      + 4'(int_bits[3])
                      + 4'({int_bits[4], 1'b0})
                      + 4'({int_bits[5], 1'b0})
                      + 4'({int_bits[6], 1'b0})
                      + 4'(int_bits[7])
                      + 4'(int_bits[8])
                      + 4'(int_bits[15]);

  // strip length
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip_valid <= 1'b0;
      strip_len <= '0;
    end else begin
      strip_valid <= start_beat;
      strip_len <= start_beat ? {shim_length, 2'b00} : '0;
    end
  end

  // first stage: parse the start beat
  logic stage1_valid;
  logic stage1_start;
  logic stage1_end;
  logic [EMPTY_BITS-1:0] stage1_empty;
  logic [BEAT_BITS-1:0] stage1_data;
  logic parse_md;
  logic parse_config;
  logic parse_version_ok;
  logic parse_bitmap_ok;
  logic [7:0] parse_shim_length;
  logic [4:0] parse_hop_length;
  logic [3:0] parse_record_words;
  logic [1:0] parse_latency_word;
  logic [FLOW_BITS-1:0] parse_flow;
  logic [PORT_BITS-1:0] parse_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_start <= 1'b0;
      stage1_end <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage1_start <= start_beat;
      stage1_end <= in_valid & in_end;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage1_empty <= in_empty;
      stage1_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (start_beat) begin
      parse_md <= shim_type == SHIM_TYPE_MD;
      parse_config <= shim_type == SHIM_TYPE_CFG;
      parse_version_ok <= version == MD_VERSION;
      parse_bitmap_ok <= int_bits[0] & int_bits[2] & ~|int_bits[14:9];
      parse_shim_length <= shim_length;
      parse_hop_length <= hop_length;
      parse_record_words <= record_words;
      parse_latency_word <= int_bits[1] ? 2'd2 : 2'd1;
      parse_flow <= in_flow;
      parse_port <= in_port;
    end
  end

  // second stage: classify the header
  logic [MAX_HOPS-1:0] hop_match;
  logic [HOP_COUNT_BITS-1:0] hop_count;
  logic length_short;
  logic stack_empty;
  logic length_ok;
  logic classify_digest;
  logic classify_malformed;

  // hops is the k for which the stack holds exactly k records, found without a divider
  always_comb begin
    hop_count = '0;
    for (int k = 1; k <= MAX_HOPS; k++) begin
      hop_match[k - 1] = parse_shim_length == 8'(HEADER_WORDS + k * int'(parse_record_words));
      hop_count = hop_count | (hop_match[k - 1] ? HOP_COUNT_BITS'(k) : '0);
    end
  end

  assign length_short = parse_shim_length < 8'(HEADER_WORDS);
  assign stack_empty = parse_shim_length == 8'(HEADER_WORDS);
  assign length_ok = parse_bitmap_ok & (parse_hop_length == 5'(parse_record_words)) & |hop_match;
  assign classify_digest = parse_md & parse_version_ok & ~length_short & ~stack_empty & length_ok;
  assign classify_malformed = parse_md ? ~parse_version_ok | length_short | (~stack_empty & ~length_ok) : ~parse_config;

  // beat and header info, aligned
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_start <= 1'b0;
      beat_end <= 1'b0;
    end else begin
      beat_valid <= stage1_valid;
      beat_start <= stage1_start;
      beat_end <= stage1_end;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      beat_empty <= stage1_empty;
      beat_data <= stage1_data;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_start) begin
      beat_info.digest <= classify_digest;
      beat_info.malformed <= classify_malformed;
      beat_info.config_packet <= parse_config;
      beat_info.hops <= classify_digest ? hop_count : '0;
      beat_info.record_words <= parse_record_words;
      beat_info.latency_word <= parse_latency_word;
      beat_info.stack_bytes <= {parse_shim_length, 2'b00};
      beat_info.flow <= parse_flow;
      beat_info.port <= parse_port;
    end
  end

  assign busy = in_valid | stage1_valid | beat_valid | strip_valid;

  // classification invariants
  header_classes_exclusive: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !beat_start || int'(beat_info.digest) + int'(beat_info.malformed) + int'(beat_info.config_packet) <= 1);

  digest_stack_consistent: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(beat_start && beat_info.digest)
    || (int'(beat_info.hops) >= 1 && int'(beat_info.hops) <= MAX_HOPS && int'(beat_info.record_words) >= 2
        && int'(beat_info.stack_bytes) == 4 * (HEADER_WORDS + int'(beat_info.hops) * int'(beat_info.record_words))));

endmodule
