// ============================================================================
// chien_forney.sv  Chien search, Forney error values, word correction
// ============================================================================

module chien_forney
  import gf_pkg::*;
#(
  parameter int CHIEN_PAR = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         start,
  input  logic [259:0] lambda,
  input  logic [249:0] omega,
  input  logic         decode_fail,
  output logic         rd_en,
  output logic [5:0]   rd_addr,
  input  logic [59:0]  rd_data,
  output logic [59:0]  word_data,
  output logic         word_valid,
  output logic         word_uncorrectable,
  output logic         word_last,
  output logic [8:0]   corrected_count
);

  localparam int POSITIONS      = 360;
  localparam int WORD_SYMBOLS   = 6;
  localparam int WORDS          = POSITIONS / WORD_SYMBOLS;
  localparam int STEPS          = POSITIONS / CHIEN_PAR;
  localparam int LAMBDA_COEFFS  = 26;
  localparam int OMEGA_COEFFS   = 25;
  localparam int OMEGA_SHIFT    = 34;
  localparam int LAST_LOCATOR   = POSITIONS - 1;
  localparam int HISTORY        = (CHIEN_PAR == 2) ? 2 : 1;
  localparam int WINDOW         = (HISTORY + 1) * CHIEN_PAR;
  localparam int ALIGNED_BASE   = WINDOW - WORD_SYMBOLS;
  localparam int OFFSET_BASE    = (ALIGNED_BASE >= 2) ? ALIGNED_BASE - 2 : 0;

  // Word 0 is presented 24 cycles after start. Its last symbol comes from step
  // 5 / CHIEN_PAR, and a step takes 5 cycles from evaluation to error value.
  localparam int FIRST_WORD     = 24;
  localparam int PIPELINE_DEPTH = 5;
  localparam int READ_LEAD      = 2;
  localparam int EVAL_START     = FIRST_WORD - PIPELINE_DEPTH - (WORD_SYMBOLS - 1) / CHIEN_PAR;
  localparam int EVAL_END       = EVAL_START + STEPS - 1;
  localparam int WINDOW_END     = EVAL_END + PIPELINE_DEPTH - 1;

  // ==========================================================================
  // Step control (free-running clock)
  // ==========================================================================

  logic [7:0] tick;
  logic       evaluate;
  logic       window;
  logic [2:0] phase;
  logic       word_end;
  logic       word_offset;
  logic       gated_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick     <= '0;
      evaluate <= 1'b0;
      window   <= 1'b0;
      phase    <= '0;
    end else begin
      if (start) begin
        tick <= 8'd1;
      end else if (tick == 8'(WINDOW_END)) begin
        tick <= '0;
      end else if (tick != '0) begin
        tick <= tick + 8'd1;
      end

      if (start) begin
        evaluate <= 1'b0;
      end else if (tick == 8'(EVAL_START - 1)) begin
        evaluate <= 1'b1;
      end else if (tick == 8'(EVAL_END)) begin
        evaluate <= 1'b0;
      end

      if (start) begin
        window <= 1'b0;
      end else if (tick == 8'(EVAL_START - 1)) begin
        window <= 1'b1;
      end else if (tick == 8'(WINDOW_END)) begin
        window <= 1'b0;
      end

      // first position of the step, modulo the word size
      if (tick == 8'(EVAL_START - 1)) begin
        phase <= '0;
      end else if (evaluate) begin
        phase <= (phase >= 3'(WORD_SYMBOLS - CHIEN_PAR)) ? phase + 3'(CHIEN_PAR) - 3'(WORD_SYMBOLS) : phase + 3'(CHIEN_PAR);
      end
    end
  end

  // a word ends in this step; offset is set when two positions follow its end
  assign word_end    = evaluate & (phase >= 3'(WORD_SYMBOLS - CHIEN_PAR));
  assign word_offset = (phase + 3'(CHIEN_PAR) - 3'(WORD_SYMBOLS)) != '0;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | window | rst),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Read and emission timing
  // ==========================================================================

  logic [PIPELINE_DEPTH-1:0] step_delay;
  logic [PIPELINE_DEPTH-1:0] end_delay;
  logic [PIPELINE_DEPTH-1:0] offset_delay;
  logic [READ_LEAD-1:0]      last_delay;
  logic                      errors_valid;
  logic                      emit_offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_delay   <= '0;
      end_delay    <= '0;
      offset_delay <= '0;
      last_delay   <= '0;
      rd_addr      <= '0;
    end else begin
      step_delay   <= {step_delay[PIPELINE_DEPTH-2:0], evaluate};
      end_delay    <= {end_delay[PIPELINE_DEPTH-2:0], word_end};
      offset_delay <= {offset_delay[PIPELINE_DEPTH-2:0], word_offset};
      last_delay   <= {last_delay[READ_LEAD-2:0], rd_en & (rd_addr == 6'(WORDS - 1))};
      if (start) begin
        rd_addr <= '0;
      end else if (rd_en) begin
        rd_addr <= rd_addr + 6'd1;
      end
    end
  end

  assign rd_en        = end_delay[PIPELINE_DEPTH-READ_LEAD-1];
  assign word_valid   = end_delay[PIPELINE_DEPTH-1];
  assign emit_offset  = offset_delay[PIPELINE_DEPTH-1];
  assign word_last    = last_delay[READ_LEAD-1];
  assign errors_valid = step_delay[PIPELINE_DEPTH-1];

  // ==========================================================================
  // Coefficient registers with X^-34 folded into the evaluator
  // ==========================================================================

  gf_t [LAMBDA_COEFFS-1:0] locator;
  gf_t [OMEGA_COEFFS-1:0]  evaluator;

  for (genvar j = 0; j < LAMBDA_COEFFS; j++) begin : g_locator
    localparam gf_t PRELOAD = gf_alpha(-j * LAST_LOCATOR);
    localparam gf_t STEP    = gf_alpha(j * CHIEN_PAR);

    always_ff @(posedge gated_clk) begin
      if (start) begin
        locator[j] <= gf_mul_const(lambda[10*j +: 10], PRELOAD);
      end else begin
        locator[j] <= gf_mul_const(locator[j], STEP);
      end
    end
  end

  for (genvar j = 0; j < OMEGA_COEFFS; j++) begin : g_evaluator
    localparam gf_t PRELOAD = gf_alpha(-(j + OMEGA_SHIFT) * LAST_LOCATOR);
    localparam gf_t STEP    = gf_alpha((j + OMEGA_SHIFT) * CHIEN_PAR);

    always_ff @(posedge gated_clk) begin
      if (start) begin
        evaluator[j] <= gf_mul_const(omega[10*j +: 10], PRELOAD);
      end else begin
        evaluator[j] <= gf_mul_const(evaluator[j], STEP);
      end
    end
  end

  // ==========================================================================
  // Lanes: sums, division by the odd part through a^1022
  // ==========================================================================

  gf_t [CHIEN_PAR-1:0] error_value;

  for (genvar q = 0; q < CHIEN_PAR; q++) begin : g_lane
    gf_t locator_term   [LAMBDA_COEFFS];
    gf_t evaluator_term [OMEGA_COEFFS];
    gf_t even_total;
    gf_t odd_total;
    gf_t evaluator_total;

    for (genvar j = 0; j < LAMBDA_COEFFS; j++) begin : g_locator_term
      localparam gf_t LANE = gf_alpha(j * q);
      assign locator_term[j] = gf_mul_const(locator[j], LANE);
    end

    for (genvar j = 0; j < OMEGA_COEFFS; j++) begin : g_evaluator_term
      localparam gf_t LANE = gf_alpha((j + OMEGA_SHIFT) * q);
      assign evaluator_term[j] = gf_mul_const(evaluator[j], LANE);
    end

    always_comb begin
      even_total      = '0;
      odd_total       = '0;
      evaluator_total = '0;
      for (int j = 0; j < LAMBDA_COEFFS; j++) begin
        if (j % 2 == 0) begin
          even_total = even_total ^ locator_term[j];
        end else begin
          odd_total = odd_total ^ locator_term[j];
        end
      end
      for (int j = 0; j < OMEGA_COEFFS; j++) begin
        evaluator_total = evaluator_total ^ evaluator_term[j];
      end
    end

    // stage 1: sums
    gf_t  even_1;
    gf_t  odd_1;
    gf_t  evaluator_1;

    // stage 2: root flag, a^3, evaluator times a^2
    logic root_2;
    gf_t  scaled_2;
    gf_t  power_2;

    // stage 3: a^15
    logic root_3;
    gf_t  scaled_3;
    gf_t  power_3;

    // stage 4: a^255
    logic root_4;
    gf_t  scaled_4;
    gf_t  power_4;

    // stage 5: evaluator * a^2 * (a^255)^4 = evaluator / a
    always_ff @(posedge gated_clk) begin
      even_1      <= even_total;
      odd_1       <= odd_total;
      evaluator_1 <= evaluator_total;

      root_2      <= (even_1 ^ odd_1) == '0;
      scaled_2    <= gf_mul(evaluator_1, gf_square(odd_1));
      power_2     <= gf_mul(gf_square(odd_1), odd_1);

      root_3      <= root_2;
      scaled_3    <= scaled_2;
      power_3     <= gf_mul(gf_square_times(power_2, 2), power_2);

      root_4      <= root_3;
      scaled_4    <= scaled_3;
      power_4     <= gf_mul(gf_square_times(power_3, 4), power_3);

      error_value[q] <= root_4 ? gf_mul(scaled_4, gf_square_times(power_4, 2)) : '0;
    end
  end

  // ==========================================================================
  // Word assembly and correction
  // ==========================================================================

  gf_t [HISTORY*CHIEN_PAR-1:0] history;  // step h, lane q at h*CHIEN_PAR + q
  gf_t window_symbol [WINDOW];
  gf_t error_word [WORD_SYMBOLS];

  always_ff @(posedge gated_clk) begin
    for (int q = 0; q < CHIEN_PAR; q++) begin
      history[q] <= error_value[q];
      for (int h = 1; h < HISTORY; h++) begin
        history[h*CHIEN_PAR + q] <= history[(h-1)*CHIEN_PAR + q];
      end
    end
  end

  // oldest step first, the newest error values last
  always_comb begin
    for (int h = 0; h < HISTORY; h++) begin
      for (int q = 0; q < CHIEN_PAR; q++) begin
        window_symbol[(HISTORY - 1 - h) * CHIEN_PAR + q] = history[h*CHIEN_PAR + q];
      end
    end
    for (int q = 0; q < CHIEN_PAR; q++) begin
      window_symbol[HISTORY * CHIEN_PAR + q] = error_value[q];
    end
  end

  always_comb begin
    for (int s = 0; s < WORD_SYMBOLS; s++) begin
      if (emit_offset) begin
        error_word[s] = window_symbol[OFFSET_BASE + s];
      end else begin
        error_word[s] = window_symbol[ALIGNED_BASE + s];
      end
    end
  end

  for (genvar s = 0; s < WORD_SYMBOLS; s++) begin : g_symbol
    assign word_data[10*s +: 10] = rd_data[10*s +: 10] ^ (decode_fail ? '0 : error_word[s]);
  end

  assign word_uncorrectable = decode_fail;

  // ==========================================================================
  // Corrected-symbol count
  // ==========================================================================

  logic [2:0] nonzero_errors;

  always_comb begin
    nonzero_errors = '0;
    for (int q = 0; q < CHIEN_PAR; q++) begin
      nonzero_errors = nonzero_errors + 3'(error_value[q] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      corrected_count <= '0;
    end else if (errors_valid) begin
      corrected_count <= corrected_count + 9'(nonzero_errors);
    end
  end

endmodule
