module pwr_seq
  import int_sink_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic mgmt_clk,
  input  logic pwr_off_req,
  output logic pwr_off_ack,
  input  logic [PIPES-1:0] stream_busy,
  input  logic [PIPES-1:0] pipe_ready,
  input  logic [PIPES-1:0] pipe_idle,
  input  logic merge_empty,
  input  logic sweep_busy,
  output logic sweep_start,
  output logic fanout_open,
  output logic clamps_open,
  output logic pipe_rst_n,
  output logic pipe_clock_enable
);

  // The pipes register rst_n, so their logic is reset on the second edge
  // after it falls. The clock runs this many edges more before it stops.
  localparam int STOP_DELAY_CYCLES = 4;

  typedef enum logic [3:0] {
    POWER_OFF,
    UP_RESET,
    UP_CLAMP,
    UP_SWEEP,
    UP_WAIT,
    POWER_ON,
    DOWN_CLOSE,
    DOWN_DRAIN,
    DOWN_WAIT,
    DOWN_RESET
  } state_t;

  state_t state;
  state_t state_next;
  logic [4:0] count;
  logic [4:0] count_next;
  logic request_mgmt;
  logic off_request;
  logic off_acknowledge;
  logic [PIPES-1:0] ready_q;
  logic [PIPES-1:0] idle_q;

  // request and acknowledge crossings, reset by nothing so that neither reset
  // can change the handshake
  always_ff @(posedge mgmt_clk) begin
    request_mgmt <= pwr_off_req;
  end

  cell_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .async_in(request_mgmt),
    .sync_out(off_request)
  );

  cell_sync #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(mgmt_clk),
    .async_in(off_acknowledge),
    .sync_out(pwr_off_ack)
  );

  // pipe status through the clamps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
      idle_q <= '0;
    end else begin
      ready_q <= pipe_ready;
      idle_q <= pipe_idle;
    end
  end

  // sequence
  always_comb begin
    state_next = state;
    count_next = count;
    if (count != '0) begin
      count_next = count - 1'b1;
    end

    unique case (state)
      POWER_OFF: begin
        if (!off_request) begin
          state_next = UP_RESET;
          count_next = 5'(PIPE_RESET_CYCLES - 1);
        end
      end
      UP_RESET: begin
        if (count == '0) begin
          state_next = UP_CLAMP;
          count_next = 5'(CLAMP_RELEASE_CYCLES - 1);
        end
      end
      UP_CLAMP: begin
        if (count == '0) begin
          state_next = UP_SWEEP;
        end
      end
      UP_SWEEP: begin
        state_next = UP_WAIT;
      end
      UP_WAIT: begin
        if ((&ready_q) && !sweep_busy) begin
          state_next = POWER_ON;
        end
      end
      POWER_ON: begin
        if (off_request) begin
          state_next = DOWN_CLOSE;
        end
      end
      DOWN_CLOSE: begin
        if (stream_busy == '0) begin
          state_next = DOWN_DRAIN;
          count_next = 5'(DRAIN_CYCLES - 1);
        end
      end
      DOWN_DRAIN: begin
        if (count == '0) begin
          state_next = DOWN_WAIT;
        end
      end
      DOWN_WAIT: begin
        if ((&idle_q) && merge_empty) begin
          state_next = DOWN_RESET;
          count_next = 5'(STOP_DELAY_CYCLES - 1);
        end
      end
      DOWN_RESET: begin
        if (count == '0) begin
          state_next = POWER_OFF;
        end
      end
      default: begin
        state_next = POWER_OFF;
      end
    endcase
  end

  // state and registered controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= POWER_OFF;
      count <= '0;
      off_acknowledge <= 1'b1;
      fanout_open <= 1'b0;
      clamps_open <= 1'b0;
      pipe_rst_n <= 1'b0;
      pipe_clock_enable <= 1'b0;
      sweep_start <= 1'b0;
    end else begin
      state <= state_next;
      count <= count_next;
      off_acknowledge <= state_next inside {POWER_OFF, UP_RESET, UP_CLAMP, UP_SWEEP, UP_WAIT};
      fanout_open <= state_next == POWER_ON;
      clamps_open <= state_next inside {UP_SWEEP, UP_WAIT, POWER_ON, DOWN_CLOSE, DOWN_DRAIN, DOWN_WAIT};
      pipe_rst_n <= state_next inside {UP_CLAMP, UP_SWEEP, UP_WAIT, POWER_ON, DOWN_CLOSE, DOWN_DRAIN, DOWN_WAIT};
      pipe_clock_enable <= state_next != POWER_OFF;
      sweep_start <= state_next == UP_SWEEP;
    end
  end

  // invariants
  assert property (@(posedge clk) disable iff (!rst_n) !fanout_open || (clamps_open && !off_acknowledge));
  assert property (@(posedge clk) disable iff (!rst_n) !clamps_open || pipe_rst_n);
  assert property (@(posedge clk) disable iff (!rst_n) !pipe_rst_n || pipe_clock_enable);
  assert property (@(posedge clk) disable iff (!rst_n)
    state != POWER_OFF || (off_acknowledge && !clamps_open && !pipe_rst_n && !pipe_clock_enable));

endmodule
