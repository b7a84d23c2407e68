// ============================================================================
// decode_control.sv  Fixed decode schedule, decision and status
// ============================================================================

module decode_control (
  input  logic       clk,
  input  logic       rst,
  input  logic       sym_last,
  output logic       solver_load,
  output logic       decode_start,
  input  logic       length_fail,
  input  logic [5:0] length,
  input  logic [4:0] lambda_degree,
  input  logic [4:0] erasure_count,
  input  logic [8:0] root_count,
  output logic       decode_fail,
  input  logic       word_last,
  input  logic [8:0] corrected_count,
  output logic       stat_valid,
  output logic [4:0] stat_corrected,
  output logic [4:0] stat_erasures,
  output logic       stat_failed
);

  // cycles after the codeword's last sample; sym_last is seen in cycle 3
  localparam int LAST_SYMBOL  = 3;
  localparam int SOLVER_LOAD  = 8;
  localparam int DECODE_START = 43;
  localparam int DECISION     = 66;

  // ==========================================================================
  // Schedule counter
  // ==========================================================================

  logic [6:0] schedule_cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      schedule_cycle <= '0;
    end else if (sym_last) begin
      schedule_cycle <= 7'(LAST_SYMBOL + 1);
    end else if (schedule_cycle == 7'(DECISION)) begin
      schedule_cycle <= '0;
    end else if (schedule_cycle != '0) begin
      schedule_cycle <= schedule_cycle + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      solver_load  <= 1'b0;
      decode_start <= 1'b0;
    end else begin
      solver_load  <= (schedule_cycle == 7'(SOLVER_LOAD - 1));
      decode_start <= (schedule_cycle == 7'(DECODE_START - 1));
    end
  end

  // ==========================================================================
  // Decision: length test, roots against degree, roots against length
  // ==========================================================================

  logic       failed;
  logic [4:0] erasures_held;

  assign failed = length_fail | (root_count != {4'b0000, lambda_degree}) | (root_count != {3'b000, length});

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_fail   <= 1'b0;
      erasures_held <= '0;
    end else if (schedule_cycle == 7'(DECISION)) begin
      decode_fail   <= failed;
      erasures_held <= erasure_count;
    end
  end

  // ==========================================================================
  // Status pulse after the last word
  // ==========================================================================

  logic last_word_out;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_word_out  <= 1'b0;
      stat_valid     <= 1'b0;
      stat_corrected <= '0;
      stat_erasures  <= '0;
      stat_failed    <= 1'b0;
    end else begin
      last_word_out <= word_last;
      stat_valid    <= last_word_out;
      if (last_word_out) begin
        stat_corrected <= decode_fail ? 5'd0 : corrected_count[4:0];
        stat_erasures  <= erasures_held;
        stat_failed    <= decode_fail;
      end else begin
        stat_corrected <= '0;
        stat_erasures  <= '0;
        stat_failed    <= 1'b0;
      end
    end
  end

endmodule
