// The partition is hardened on its own, so the top is built around this empty box. Its ports
// must stay those of rtl/pipe/sink_pipe.sv; sign-off compares the partition's LEF with its RTL.
(* blackbox *)
module sink_pipe (
  input  wire clk,
  input  wire rst_n,
  input  wire [1:0] pipe_id,
  input  wire hdr_valid,
  input  wire hdr_start,
  input  wire hdr_end,
  input  wire [5:0] hdr_empty,
  input  wire [511:0] hdr_data,
  input  wire [21:0] hdr_flow,
  input  wire [6:0] hdr_port,
  input  wire thr_wr_valid,
  input  wire [6:0] thr_wr_addr,
  input  wire [17:0] thr_wr_data,
  input  wire rpt_credit,
  output wire strip_valid,
  output wire [9:0] strip_len,
  output wire rpt_valid,
  output wire [127:0] rpt_data,
  output wire ready,
  output wire idle,
  input  wire scan_en,
  input  wire [1:0] scan_in,
  output wire [1:0] scan_out
);
endmodule
