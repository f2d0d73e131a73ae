module sink_pipe
  import int_sink_pkg::*;
(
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

  // an unpowered pipe
  assign strip_valid = 1'bx;
  assign strip_len = 'x;
  assign rpt_valid = 1'bx;
  assign rpt_data = 'x;
  assign ready = 1'bx;
  assign idle = 1'bx;
  assign scan_out = 'x;

endmodule
