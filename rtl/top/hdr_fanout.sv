module hdr_fanout
  import int_sink_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic fanout_open,
  input  logic hdr_valid,
  input  logic hdr_start,
  input  logic hdr_end,
  input  logic [EMPTY_BITS-1:0] hdr_empty,
  input  logic [BEAT_BITS-1:0] hdr_data,
  input  logic [FLOW_BITS-1:0] hdr_flow,
  input  logic [PORT_BITS-1:0] hdr_port,
  output logic pipe_valid,
  output logic pipe_start,
  output logic pipe_end,
  output logic [EMPTY_BITS-1:0] pipe_empty,
  output logic [BEAT_BITS-1:0] pipe_data,
  output logic [FLOW_BITS-1:0] pipe_flow,
  output logic [PORT_BITS-1:0] pipe_port,
  output logic stream_busy,
  input  logic pipe_strip_valid,
  input  logic [STRIP_BITS-1:0] pipe_strip_len,
  output logic strip_valid,
  output logic [STRIP_BITS-1:0] strip_len
);

  logic start_beat;
  logic admit;
  logic abandon;
  logic forward;
  logic in_header;
  logic data_clk;
  logic [STRIP_LATENCY-2:0] expected;
  logic strip_keep;

  // admission at the start beat
  assign start_beat = hdr_valid && hdr_start;
  assign admit = start_beat && fanout_open;
  assign forward = admit || abandon || (hdr_valid && !hdr_start && in_header);

  // A start beat that is refused while an admitted header is still open ends
  // that header in the pipe. It is sent as a one-beat configuration header,
  // which the pipe neither digests nor counts, and its strip length is not
  // passed on, so the pipe can go idle for a power-off.
  assign abandon = start_beat && !fanout_open && in_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_header <= 1'b0;
    end else if (admit) begin
      in_header <= !hdr_end;
    end else if (start_beat) begin
      in_header <= 1'b0;
    end else if (hdr_valid && hdr_end) begin
      in_header <= 1'b0;
    end
  end

  assign stream_busy = in_header;

  // beat register toward the pipe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= 1'b0;
      pipe_start <= 1'b0;
      pipe_end <= 1'b0;
    end else begin
      pipe_valid <= forward;
      pipe_start <= forward && hdr_start;
      pipe_end <= forward && (hdr_end || abandon);
    end
  end

  cell_clock_gate u_data_gate (
    .clk(clk),
    .enable(forward),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    pipe_data <= {abandon ? SHIM_TYPE_CFG : hdr_data[BEAT_BITS-1 -: 4], hdr_data[BEAT_BITS-5:0]};
    pipe_empty <= hdr_empty;
    pipe_flow <= hdr_flow;
    pipe_port <= hdr_port;
  end

  // Strip lengths are passed only in the cycle that follows from an admitted
  // start beat, so the pins keep the fixed latency whatever the pipe sends.
  assign strip_keep = pipe_strip_valid && expected[STRIP_LATENCY-2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected <= '0;
      strip_valid <= 1'b0;
      strip_len <= '0;
    end else begin
      expected <= {expected[STRIP_LATENCY-3:0], admit};
      strip_valid <= strip_keep;
      strip_len <= strip_keep ? pipe_strip_len : '0;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !expected[STRIP_LATENCY-2] || pipe_strip_valid);

endmodule
