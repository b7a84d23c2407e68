// ============================================================================
// syndrome_unit.sv  34 Horner syndromes, two symbols a cycle
// ============================================================================

module syndrome_unit
  import gf_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [9:0]   sym_a,
  input  logic [9:0]   sym_b,
  input  logic         sym_a_valid,
  input  logic         sym_b_valid,
  input  logic         sym_first,
  input  logic         sym_last,
  output logic [339:0] syndromes
);

  localparam int SYNDROME_COUNT = 34;

  gf_t [SYNDROME_COUNT-1:0] accumulator;
  gf_t [SYNDROME_COUNT-1:0] held;
  logic last_delayed;

  // ==========================================================================
  // Horner update, S = S*alpha^2j + a*alpha^j + b
  // ==========================================================================

  for (genvar j = 0; j < SYNDROME_COUNT; j++) begin : g_syndrome
    localparam gf_t ROOT        = gf_alpha(j);
    localparam gf_t ROOT_SQUARE = gf_alpha(2 * j);

    gf_t previous;
    gf_t one_symbol;
    gf_t two_symbols;

    assign previous    = sym_first ? '0 : accumulator[j];
    assign one_symbol  = gf_mul_const(previous, ROOT) ^ sym_a;
    assign two_symbols = gf_mul_const(previous, ROOT_SQUARE) ^ gf_mul_const(sym_a, ROOT) ^ sym_b;

    always_ff @(posedge clk) begin
      if (sym_a_valid) begin
        accumulator[j] <= sym_b_valid ? two_symbols : one_symbol;
      end
    end

    // hold for the solver until the next codeword completes
    always_ff @(posedge clk) begin
      if (last_delayed) begin
        held[j] <= accumulator[j];
      end
    end

    assign syndromes[10*j +: 10] = held[j];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_delayed <= 1'b0;
    end else begin
      last_delayed <= sym_last;
    end
  end

endmodule
