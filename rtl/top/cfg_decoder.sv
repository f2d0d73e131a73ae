module cfg_decoder
  import int_sink_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [PIPES-1:0] hdr_valid,
  input  logic [PIPES-1:0] hdr_start,
  input  logic [PIPES-1:0][BEAT_BITS-1:0] hdr_data,
  input  logic cfg_ready,
  output logic cfg_valid,
  output logic [PORT_BITS-1:0] cfg_port,
  output thr_entry_t cfg_entry
);

  // Start beats are taken from this many cycles after the synchronized reset
  // is released. With the two synchronizer stages and the tap register that
  // is the 160th cycle after core_rst_n rises, well after the table is cleared.
  localparam int HOLDOFF_CYCLES = 158;

  logic [7:0] holdoff;
  logic armed;
  logic [PIPES-1:0] tap_valid;
  logic [PIPES-1:0][3:0] tap_type;
  logic [PIPES-1:0][7:0] tap_opcode;
  logic [PIPES-1:0][PORT_BITS-1:0] tap_port;
  thr_entry_t [PIPES-1:0] tap_entry;
  logic [PIPES-1:0] is_write;
  logic [PIPES-1:0] pending;
  logic [PIPES-1:0][PORT_BITS-1:0] pending_port;
  thr_entry_t [PIPES-1:0] pending_entry;
  logic [PIPES-1:0] load;
  logic [PIPES-1:0][PIPES-1:0] older;
  logic [PIPES-1:0] eligible;
  logic [PIPES-1:0] grant;
  logic [1:0] last;
  logic [1:0] chosen;

  // holdoff after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff <= '0;
      armed <= 1'b0;
    end else if (!armed) begin
      holdoff <= holdoff + 1'b1;
      armed <= holdoff == 8'(HOLDOFF_CYCLES - 1);
    end
  end

  for (genvar k = 0; k < PIPES; k++) begin : g_stream

    // tap on the start beat, bytes 0 and 4 to 8
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tap_valid[k] <= 1'b0;
      end else begin
        tap_valid[k] <= hdr_valid[k] && hdr_start[k] && armed;
      end
    end

    always_ff @(posedge clk) begin
      if (hdr_valid[k] && hdr_start[k]) begin
        tap_type[k] <= hdr_data[k][BEAT_BITS-1 -: 4];
        tap_opcode[k] <= hdr_data[k][BEAT_BITS-33 -: 8];
        tap_port[k] <= hdr_data[k][BEAT_BITS-42 -: PORT_BITS];
        tap_entry[k].threshold <= hdr_data[k][BEAT_BITS-49 -: THRESHOLD_BITS];
        tap_entry[k].latency_enable <= hdr_data[k][BEAT_BITS-72];
        tap_entry[k].path_enable <= hdr_data[k][BEAT_BITS-71];
      end
    end

    // one pending write a stream
    assign is_write[k] = tap_valid[k] && tap_type[k] == SHIM_TYPE_CFG && tap_opcode[k] == CFG_OP_THRESHOLD;

    assign load[k] = is_write[k] && (!pending[k] || grant[k]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[k] <= 1'b0;
      end else if (load[k]) begin
        pending[k] <= 1'b1;
      end else if (grant[k]) begin
        pending[k] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (load[k]) begin
        pending_port[k] <= tap_port[k];
        pending_entry[k] <= tap_entry[k];
      end
    end

    // age order: older[j][k] is set when the write pending on stream j
    // arrived before the one on stream k
    for (genvar j = 0; j < PIPES; j++) begin : g_age
      always_ff @(posedge clk) begin
        if (load[k]) begin
          older[j][k] <= pending[j] && !grant[j];
        end else if (load[j]) begin
          older[j][k] <= 1'b0;
        end
      end
    end

    always_comb begin
      eligible[k] = pending[k];
      for (int j = 0; j < PIPES; j++) begin
        if (pending[j] && older[j][k]) begin
          eligible[k] = 1'b0;
        end
      end
    end

  end

  // Writes are applied in the order of their start beats, so a later write
  // to a port always wins. Writes that arrived in the same cycle are taken
  // round robin, starting after the stream served last.
  always_comb begin
    grant = '0;
    chosen = last;
    for (int offset = PIPES; offset >= 1; offset--) begin
      if (eligible[2'(last + offset)]) begin
        chosen = 2'(last + offset);
      end
    end
    if (cfg_ready && eligible[chosen]) begin
      grant[chosen] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= '0;
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= |grant;
      if (|grant) begin
        last <= chosen;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|grant) begin
      cfg_port <= pending_port[chosen];
      cfg_entry <= pending_entry[chosen];
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) (grant & (grant - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) !cfg_valid || cfg_ready);

endmodule
