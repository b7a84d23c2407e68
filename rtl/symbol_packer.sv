// ============================================================================
// symbol_packer.sv  PAM4 decisions to RS symbols and buffer words
// ============================================================================

module symbol_packer (
  input  logic        clk,
  input  logic        rst,

  input  logic [11:0] dec_level,
  input  logic [35:0] dec_rel,
  input  logic        dec_valid,
  input  logic        dec_start,

  output logic [9:0]  sym_a,
  output logic [9:0]  sym_b,
  output logic        sym_a_valid,
  output logic        sym_b_valid,
  output logic [5:0]  rel_a,
  output logic [5:0]  rel_b,
  output logic [9:0]  x_a,
  output logic [9:0]  x_b,
  output logic        sym_first,
  output logic        sym_last,
  output logic [59:0] word,
  output logic        word_valid,
  output logic [5:0]  word_addr
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam logic [9:0] LOCATOR_FIRST = 10'h3F2;   // alpha^359
  localparam logic [9:0] ALPHA_INVERSE = 10'h204;   // alpha^-1 = x^9 + x^2
  localparam logic [5:0] REL_MAX       = 6'd63;
  localparam logic [2:0] LAST_PHASE    = 3'd4;
  localparam logic [5:0] LAST_WORD     = 6'd59;

  function automatic logic [9:0] divide_by_alpha(input logic [9:0] value);
    divide_by_alpha = {1'b0, value[9:1]} ^ (value[0] ? ALPHA_INVERSE : 10'h000);
  endfunction

  // All pairs are compared at once, for one compare level in place of a
  // tree of three. Equal smallest values are ORed, which gives that value.
  function automatic logic [5:0] smallest(input logic [35:0] value);
    logic [5:0] result;
    logic       chosen;
    result = 6'd0;
    for (int k = 0; k < 6; k++) begin
      chosen = 1'b1;
      for (int j = 0; j < 6; j++) begin
        if (j != k) begin
          chosen = chosen & (value[6*k +: 6] <= value[6*j +: 6]);
        end
      end
      result = result | ({6{chosen}} & value[6*k +: 6]);
    end
    smallest = result;
  endfunction

  // --------------------------------------------------------------------------
  // Gray decode per lane
  // --------------------------------------------------------------------------
  logic [1:0] lane_bits [6];
  logic [5:0] lane_rel  [6];

  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      lane_bits[lane] = {dec_level[2*lane+1], dec_level[2*lane+1] ^ dec_level[2*lane]};
      lane_rel[lane]  = dec_rel[6*lane +: 6];
    end
  end

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------
  logic       codeword_open;
  logic [2:0] phase;
  logic [5:0] word_index;

  logic       beat;
  logic [2:0] beat_phase;
  logic [5:0] beat_word;
  logic       beat_last;
  logic       beat_pair;

  assign beat       = dec_valid & (dec_start | codeword_open);
  assign beat_phase = dec_start ? 3'd0 : phase;
  assign beat_word  = dec_start ? 6'd0 : word_index;
  assign beat_pair  = beat_phase == LAST_PHASE;
  assign beat_last  = beat_pair & (beat_word == LAST_WORD);

  always_ff @(posedge clk) begin
    if (rst) begin
      codeword_open <= 1'b0;
      phase         <= 3'd0;
      word_index    <= 6'd0;
    end else if (beat) begin
      codeword_open <= ~beat_last;
      phase         <= beat_pair ? 3'd0 : beat_phase + 3'd1;
      word_index    <= beat_pair ? beat_word + 6'd1 : beat_word;
    end
  end

  // --------------------------------------------------------------------------
  // Symbol assembly
  // --------------------------------------------------------------------------
  // The carry holds the first samples of a symbol that straddles two beats,
  // left aligned: carry_bits[7:6] is the symbol's bits [9:8].
  logic [7:0] carry_bits;
  logic [5:0] carry_rel;

  logic [9:0] next_sym_a;
  logic [9:0] next_sym_b;
  logic [7:0] next_carry_bits;
  logic [5:0] lane_mask_a     [6];
  logic [5:0] lane_mask_carry [6];
  logic [5:0] next_rel_a;
  logic [5:0] next_rel_b;
  logic [5:0] next_carry_rel;

  always_comb begin
    next_sym_b      = {lane_bits[1], lane_bits[2], lane_bits[3], lane_bits[4], lane_bits[5]};
    next_sym_a      = {lane_bits[0], lane_bits[1], lane_bits[2], lane_bits[3], lane_bits[4]};
    next_carry_bits = {lane_bits[5], 6'd0};
    case (beat_phase)
      3'd1: begin
        next_sym_a      = {carry_bits[7:6], lane_bits[0], lane_bits[1], lane_bits[2], lane_bits[3]};
        next_carry_bits = {lane_bits[4], lane_bits[5], 4'd0};
      end
      3'd2: begin
        next_sym_a      = {carry_bits[7:4], lane_bits[0], lane_bits[1], lane_bits[2]};
        next_carry_bits = {lane_bits[3], lane_bits[4], lane_bits[5], 2'd0};
      end
      3'd3: begin
        next_sym_a      = {carry_bits[7:2], lane_bits[0], lane_bits[1]};
        next_carry_bits = {lane_bits[2], lane_bits[3], lane_bits[4], lane_bits[5]};
      end
      3'd4: begin
        next_sym_a      = {carry_bits, lane_bits[0]};
        next_carry_bits = 8'd0;
      end
      default: begin
      end
    endcase
  end

  // reliability masks
  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      lane_mask_a[lane]     = (lane <= 4 - int'(beat_phase)) ? lane_rel[lane] : REL_MAX;
      lane_mask_carry[lane] = (lane >= 5 - int'(beat_phase)) ? lane_rel[lane] : REL_MAX;
    end
  end

  // smallest reliability
  logic [5:0] carry_rel_used;

  assign carry_rel_used = (beat_phase == 3'd0) ? REL_MAX : carry_rel;
  assign next_rel_a     = smallest({lane_mask_a[4], lane_mask_a[3], lane_mask_a[2],
                                    lane_mask_a[1], lane_mask_a[0], carry_rel_used});
  assign next_rel_b     = smallest({lane_rel[5], lane_rel[4], lane_rel[3],
                                    lane_rel[2], lane_rel[1], REL_MAX});
  assign next_carry_rel = smallest({lane_mask_carry[5], lane_mask_carry[4], lane_mask_carry[3],
                                    lane_mask_carry[2], REL_MAX, REL_MAX});

  // --------------------------------------------------------------------------
  // Locator elements
  // --------------------------------------------------------------------------
  logic [9:0] locator_next;
  logic [9:0] next_x_a;
  logic [9:0] next_x_b;

  assign next_x_a = dec_start ? LOCATOR_FIRST : locator_next;
  assign next_x_b = divide_by_alpha(next_x_a);

  always_ff @(posedge clk) begin
    if (beat) begin
      locator_next <= beat_pair ? divide_by_alpha(next_x_b) : next_x_b;
      carry_bits   <= next_carry_bits;
      carry_rel    <= next_carry_rel;
    end
  end

  // --------------------------------------------------------------------------
  // Output beat
  // --------------------------------------------------------------------------
  logic [39:0] word_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      sym_a_valid <= 1'b0;
      sym_b_valid <= 1'b0;
      sym_first   <= 1'b0;
      sym_last    <= 1'b0;
      word_valid  <= 1'b0;
    end else begin
      sym_a_valid <= beat;
      sym_b_valid <= beat & beat_pair;
      sym_first   <= beat & dec_start;
      sym_last    <= beat & beat_last;
      word_valid  <= beat & beat_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (beat) begin
      sym_a     <= next_sym_a;
      sym_b     <= next_sym_b;
      rel_a     <= next_rel_a;
      rel_b     <= next_rel_b;
      x_a       <= next_x_a;
      x_b       <= next_x_b;
      word_addr <= beat_word;
    end
  end

  // word slots 0..3 filled one beat at a time
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (beat & ~beat_pair & (beat_phase[1:0] == 2'(slot))) begin
        word_hold[10*slot +: 10] <= next_sym_a;
      end
    end
  end

  assign word = {sym_b, sym_a, word_hold};

endmodule
