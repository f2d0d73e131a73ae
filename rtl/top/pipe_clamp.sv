module pipe_clamp
  import int_sink_pkg::*;
(
  input  logic clamps_open,
  input  logic test_mode,
  input  logic pipe_strip_valid,
  input  logic [STRIP_BITS-1:0] pipe_strip_len,
  input  logic pipe_rpt_valid,
  input  logic [REPORT_BEAT_BITS-1:0] pipe_rpt_data,
  input  logic pipe_ready,
  input  logic pipe_idle,
  input  logic [1:0] pipe_scan_out,
  output logic strip_valid,
  output logic [STRIP_BITS-1:0] strip_len,
  output logic rpt_valid,
  output logic [REPORT_BEAT_BITS-1:0] rpt_data,
  output logic ready,
  output logic idle,
  output logic [1:0] scan_out
);

  localparam int WIDTH = 1 + STRIP_BITS + 1 + REPORT_BEAT_BITS + 1 + 1 + 2;

  logic pass;

  // open in test mode so that the pipes' scan chains reach the pins
  assign pass = clamps_open || test_mode;

  cell_clamp #(
    .WIDTH(WIDTH)
  ) u_clamp (
    .data_in({pipe_strip_valid, pipe_strip_len, pipe_rpt_valid, pipe_rpt_data, pipe_ready, pipe_idle, pipe_scan_out}),
    .pass(pass),
    .data_out({strip_valid, strip_len, rpt_valid, rpt_data, ready, idle, scan_out})
  );

endmodule
