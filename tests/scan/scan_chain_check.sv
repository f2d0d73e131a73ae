module scan_chain_check #(
  parameter int CHAIN = 0,
  parameter int LENGTH = 1,
  parameter bit INVERSION = 1'b0,
  parameter int SEED = 1
) (
  input  logic clk,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output logic passed
);

  // Walking one and walking zero over four bytes, then random bits. Random bits also follow the
  // pattern until the simulation ends, so that no chain holds a constant while the pattern of
  // another chain comes out.
  localparam int WALK_BITS = 32;
  localparam int PATTERN_BITS = 2 * WALK_BITS + 64;

  // A chain found a little longer than its order file says is still measured.
  localparam int MARGIN = 64;
  localparam int SHIFTS = LENGTH + PATTERN_BITS + MARGIN;

  logic pattern [PATTERN_BITS];
  logic seen [SHIFTS + 1];
  int unsigned random_state;
  int shifts;
  int mismatches;
  int first_mismatch;
  int first_known;
  int found_lag;
  bit found_inversion;

  initial begin
    random_state = SEED;
    for (int i = 0; i < WALK_BITS; i++) begin
      pattern[i] = (i % 8) == (i / 8);
      pattern[WALK_BITS + i] = (i % 8) != (i / 8);
    end
    for (int i = 2 * WALK_BITS; i < PATTERN_BITS; i++) begin
      random_state = random_state * 1103515245 + 12345;
      pattern[i] = random_state[16];
    end
    done = 1'b0;
    passed = 1'b0;
    shifts = 0;
    scan_in = pattern[0];
  end

  always @(posedge clk) begin
    shifts <= shifts + 1;
  end

  // scan_out is sampled and scan_in changed half a cycle after each shift edge
  always @(negedge clk) begin
    if (shifts > 0) begin
      random_state = random_state * 1103515245 + 12345;
      scan_in = shifts < PATTERN_BITS ? pattern[shifts] : random_state[16];
    end
    if (!done && shifts > 0) begin
      seen[shifts] = scan_out;
      if (shifts == SHIFTS) begin
        judge();
        done = 1'b1;
      end
    end
  end

  function automatic bit matches_at(int lag, bit inversion);
    for (int i = 0; i < PATTERN_BITS; i++) begin
      if (lag + i > SHIFTS || seen[lag + i] !== (pattern[i] ^ inversion)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic judge();
    mismatches = 0;
    first_mismatch = -1;
    first_known = -1;
    for (int k = 1; k < LENGTH; k++) begin
      if (first_known < 0 && (seen[k] === 1'b0 || seen[k] === 1'b1)) begin
        first_known = k;
      end
    end
    for (int i = 0; i < PATTERN_BITS; i++) begin
      if (seen[LENGTH + i] !== (pattern[i] ^ INVERSION)) begin
        mismatches++;
        if (first_mismatch < 0) begin
          first_mismatch = i;
        end
      end
    end

    if (mismatches == 0 && first_known < 0) begin
      passed = 1'b1;
      $display("scan chain %0d: pass, %0d bits out after %0d shifts, inversion %0d", CHAIN, PATTERN_BITS,
        LENGTH, INVERSION);
      return;
    end

    found_lag = -1;
    for (int lag = 1; lag <= SHIFTS - PATTERN_BITS + 1 && found_lag < 0; lag++) begin
      for (int inversion = 0; inversion < 2; inversion++) begin
        if (found_lag < 0 && matches_at(lag, inversion[0])) begin
          found_lag = lag;
          found_inversion = inversion[0];
        end
      end
    end
    if (mismatches != 0) begin
      $display("scan chain %0d: FAIL, %0d of %0d bits wrong after %0d shifts (first at bit %0d: %b for %b)",
        CHAIN, mismatches, PATTERN_BITS, LENGTH, first_mismatch, seen[LENGTH + first_mismatch],
        pattern[first_mismatch] ^ INVERSION);
    end
    if (first_known >= 0) begin
      $display("scan chain %0d: FAIL, scan_out is known (%b) after %0d shifts, before the chain's %0d flops",
        CHAIN, seen[first_known], first_known, LENGTH);
    end
    if (found_lag >= 0) begin
      $display("scan chain %0d: the pattern comes out after %0d shifts with inversion %0d, where the order file gives %0d and %0d",
        CHAIN, found_lag, found_inversion, LENGTH, INVERSION);
    end else begin
      $display("scan chain %0d: the pattern never comes out within %0d shifts", CHAIN, SHIFTS);
    end
  endtask

endmodule
