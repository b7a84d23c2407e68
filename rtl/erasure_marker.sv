// ============================================================================
// erasure_marker.sv  Sorted list of the 16 least reliable symbols
// ============================================================================

module erasure_marker (
  input  logic        clk,
  input  logic        rst,

  input  logic        sym_a_valid,
  input  logic        sym_b_valid,
  input  logic [5:0]  rel_a,
  input  logic [5:0]  rel_b,
  input  logic [9:0]  x_a,
  input  logic [9:0]  x_b,
  input  logic        sym_first,
  input  logic        sym_last,

  input  logic [5:0]  cfg_threshold,
  input  logic        cfg_enable,

  output logic [20:0] drain_entry,
  output logic        drain_valid,
  output logic [3:0]  drain_index
);

  localparam int         DEPTH             = 16;
  localparam logic [5:0] THRESHOLD_DEFAULT = 6'd8;

  // --------------------------------------------------------------------------
  // Active configuration
  // --------------------------------------------------------------------------
  // The pending value takes effect at symbol 0 of a codeword, so symbol 0
  // itself is judged against it.
  logic [5:0] active_threshold;
  logic       active_enable;
  logic [5:0] threshold_now;
  logic       enable_now;

  assign threshold_now = sym_first ? cfg_threshold : active_threshold;
  assign enable_now    = sym_first ? cfg_enable    : active_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_threshold <= THRESHOLD_DEFAULT;
      active_enable    <= 1'b1;
    end else if (sym_first) begin
      active_threshold <= cfg_threshold;
      active_enable    <= cfg_enable;
    end
  end

  // --------------------------------------------------------------------------
  // Candidates
  // --------------------------------------------------------------------------
  logic candidate_a;
  logic candidate_b;
  logic a_goes_first;

  assign candidate_a  = sym_a_valid & enable_now & (rel_a < threshold_now);
  assign candidate_b  = sym_b_valid & enable_now & (rel_b < threshold_now);
  assign a_goes_first = candidate_a & (~candidate_b | (rel_a <= rel_b));

  logic [5:0] first_rel;
  logic [9:0] first_x;
  logic [5:0] second_rel;
  logic [9:0] second_x;

  assign first_rel  = a_goes_first ? rel_a : rel_b;
  assign first_x    = a_goes_first ? x_a   : x_b;
  assign second_rel = a_goes_first ? rel_b : rel_a;
  assign second_x   = a_goes_first ? x_b   : x_a;

  // --------------------------------------------------------------------------
  // List compare level
  // --------------------------------------------------------------------------
  // An arriving symbol is later than every entry, so it goes behind every
  // entry of equal reliability. A non-candidate compares as "behind all".
  // Symbol 0 ignores the old entries, which clears the list for a new
  // codeword and for one that restarts after an abandon.
  logic [DEPTH-1:0]        list_valid;
  logic [DEPTH-1:0][9:0]   list_x;
  logic [DEPTH-1:0][5:0]   list_rel;

  logic [DEPTH-1:0] keep;
  logic [DEPTH-1:0] ahead_of_a;
  logic [DEPTH-1:0] ahead_of_b;
  logic [DEPTH-1:0] ahead_of_first;
  logic [DEPTH-1:0] ahead_of_second;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      keep[i]            = list_valid[i] & ~sym_first;
      ahead_of_a[i]      = ~candidate_a | (keep[i] & (list_rel[i] <= rel_a));
      ahead_of_b[i]      = ~candidate_b | (keep[i] & (list_rel[i] <= rel_b));
      ahead_of_first[i]  = a_goes_first ? ahead_of_a[i] : ahead_of_b[i];
      ahead_of_second[i] = a_goes_first ? ahead_of_b[i] : ahead_of_a[i];
    end
  end

  // --------------------------------------------------------------------------
  // List mux level
  // --------------------------------------------------------------------------
  logic [DEPTH-1:0] take_same;
  logic [DEPTH-1:0] take_first;
  logic [DEPTH-1:0] take_shift_one;
  logic [DEPTH-1:0] take_second;
  logic [DEPTH-1:0] take_shift_two;

  // Slot i - 1 and i - 2 wrap around only where the guards on i drop them
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      take_same[i]      = ahead_of_first[i];
      take_first[i]     = ~ahead_of_first[i] & ((i == 0) || ahead_of_first[(i + DEPTH - 1) % DEPTH]);
      take_shift_one[i] = (i >= 1) && ~ahead_of_first[(i + DEPTH - 1) % DEPTH] && ahead_of_second[(i + DEPTH - 1) % DEPTH];
      take_second[i]    = (i >= 1) && ~ahead_of_second[(i + DEPTH - 1) % DEPTH] && ((i == 1) || ahead_of_second[(i + DEPTH - 2) % DEPTH]);
      take_shift_two[i] = (i >= 2) && ~ahead_of_second[(i + DEPTH - 2) % DEPTH];
    end
  end

  logic       next_valid [DEPTH];
  logic [9:0] next_x     [DEPTH];
  logic [5:0] next_rel   [DEPTH];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      next_valid[i] = (take_same[i]      & keep[i])
                    | take_first[i]
                    | take_second[i]
                    | (take_shift_one[i] & keep[(i + DEPTH - 1) % DEPTH])
                    | (take_shift_two[i] & keep[(i + DEPTH - 2) % DEPTH]);
      next_x[i]     = ({10{take_same[i]}}      & list_x[i])
                    | ({10{take_first[i]}}     & first_x)
                    | ({10{take_second[i]}}    & second_x)
                    | ({10{take_shift_one[i]}} & list_x[(i + DEPTH - 1) % DEPTH])
                    | ({10{take_shift_two[i]}} & list_x[(i + DEPTH - 2) % DEPTH]);
      next_rel[i]   = ({6{take_same[i]}}       & list_rel[i])
                    | ({6{take_first[i]}}      & first_rel)
                    | ({6{take_second[i]}}     & second_rel)
                    | ({6{take_shift_one[i]}}  & list_rel[(i + DEPTH - 1) % DEPTH])
                    | ({6{take_shift_two[i]}}  & list_rel[(i + DEPTH - 2) % DEPTH]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (rst) begin
        list_valid[i] <= 1'b0;
      end else begin
        list_valid[i] <= next_valid[i];
      end
      list_x[i]   <= next_x[i];
      list_rel[i] <= next_rel[i];
    end
  end

  // --------------------------------------------------------------------------
  // Drain register
  // --------------------------------------------------------------------------
  // Takes the final list at the last symbol and holds it one cycle. It is
  // then rotated by one entry a cycle while entry 0 goes to the list banks.
  // Empty entries are zero.
  logic [DEPTH-1:0][20:0] drain;
  logic        last_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_seen <= 1'b0;
    end else begin
      last_seen <= sym_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (sym_last) begin
        drain[i] <= next_valid[i] ? {1'b1, next_x[i], next_rel[i], 4'd0} : 21'd0;
      end else if (drain_valid) begin
        drain[i] <= drain[(i + 1) % DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid <= 1'b0;
      drain_index <= 4'd0;
    end else if (last_seen) begin
      drain_valid <= 1'b1;
      drain_index <= 4'd0;
    end else if (drain_valid) begin
      drain_valid <= drain_index != 4'(DEPTH - 1);
      drain_index <= drain_index + 4'd1;
    end
  end

  assign drain_entry = drain[0];

endmodule
