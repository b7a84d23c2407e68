// ============================================================================
// slicer_bank.sv  Six PAM4 slicers with delayed LMS levels
// ============================================================================

module slicer_bank (
  input  logic        clk,
  input  logic        rst,

  input  logic [47:0] rx_sample,
  input  logic        rx_valid,
  input  logic        rx_cw_start,

  output logic [11:0] dec_level,
  output logic [35:0] dec_rel,
  output logic        dec_valid,
  output logic        dec_start
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam int LANES      = 6;
  localparam int LEVELS     = 4;
  localparam int THRESHOLDS = 3;

  localparam logic signed [16:0] LEVEL_RESET_0 = -17'sd24576;
  localparam logic signed [16:0] LEVEL_RESET_1 = -17'sd8192;
  localparam logic signed [16:0] LEVEL_RESET_2 =  17'sd8192;
  localparam logic signed [16:0] LEVEL_RESET_3 =  17'sd24576;

  localparam logic signed [8:0]  THRESHOLD_RESET_0 = -9'sd64;
  localparam logic signed [8:0]  THRESHOLD_RESET_1 =  9'sd0;
  localparam logic signed [8:0]  THRESHOLD_RESET_2 =  9'sd64;

  localparam logic [5:0] RELIABILITY_MAX = 6'd63;

  // Nearest of three distances, each given as its low six bits and a flag
  // for 64 or more. The flags are decoded beside the compares, not ahead of
  // them, and the result saturates at 63.
  function automatic logic [5:0] nearest(input logic [2:0] far, input logic [5:0] first,
                                         input logic [5:0] second, input logic [5:0] third);
    logic pick_first;
    logic pick_second;
    logic pick_third;
    pick_first  = ~far[0] & (far[1] | (first <= second)) & (far[2] | (first <= third));
    pick_second = ~far[1] & ~pick_first & (far[2] | (second <= third));
    pick_third  = ~far[2] & ~pick_first & ~pick_second;
    nearest = ({6{pick_first}} & first) | ({6{pick_second}} & second) | ({6{pick_third}} & third)
            | ({6{&far}} & RELIABILITY_MAX);
  endfunction

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic signed [7:0] sample [LANES];
  logic              sample_valid;
  logic              sample_start;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      sample[lane] <= rx_sample[8*lane +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
      sample_start <= 1'b0;
    end else begin
      sample_valid <= rx_valid;
      sample_start <= rx_cw_start & rx_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Levels and thresholds
  // --------------------------------------------------------------------------
  // The delayed update can overshoot -128.0 by a few 1/256 steps on a long
  // run of -128 samples, so the levels carry a ninth integer bit and the
  // thresholds can reach -129.
  logic signed [16:0] level      [LEVELS];
  logic [THRESHOLDS-1:0][8:0] threshold;  // two's complement, read through $signed
  logic signed [19:0] sum_low    [LEVELS];
  logic signed [19:0] sum_high   [LEVELS];
  logic signed [24:0] level_sum  [LEVELS];
  logic signed [17:0] level_pair [THRESHOLDS];

  // The level is a multiple of 256 in this sum, so the upper 17 bits equal
  // level + floor((sum_low + sum_high) / 256) with one carry chain.
  always_comb begin
    for (int index = 0; index < LEVELS; index++) begin
      level_sum[index] = {level[index], 8'd0} + 25'(sum_low[index]) + 25'(sum_high[index]);
    end
    for (int index = 0; index < THRESHOLDS; index++) begin
      level_pair[index] = 18'(level[index]) + 18'(level[index+1]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      level[0] <= LEVEL_RESET_0;
      level[1] <= LEVEL_RESET_1;
      level[2] <= LEVEL_RESET_2;
      level[3] <= LEVEL_RESET_3;
    end else begin
      for (int index = 0; index < LEVELS; index++) begin
        level[index] <= level_sum[index][24:8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      threshold[0] <= THRESHOLD_RESET_0;
      threshold[1] <= THRESHOLD_RESET_1;
      threshold[2] <= THRESHOLD_RESET_2;
    end else begin
      for (int index = 0; index < THRESHOLDS; index++) begin
        threshold[index] <= level_pair[index][17:9];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Decision stage
  // --------------------------------------------------------------------------
  logic signed [9:0] rising           [LANES][THRESHOLDS];
  logic signed [9:0] falling          [LANES][THRESHOLDS];
  logic              above            [LANES][THRESHOLDS];
  logic        [5:0] distance         [LANES][THRESHOLDS];
  logic        [2:0] far              [LANES];
  logic        [1:0] decision_next    [LANES];
  logic        [5:0] reliability_next [LANES];

  logic        [1:0] decision       [LANES];
  logic        [5:0] reliability    [LANES];
  logic signed [7:0] sample_delayed [LANES];
  logic              decision_valid;
  logic              decision_start;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < THRESHOLDS; index++) begin
        rising[lane][index]   = 10'(sample[lane]) - 10'($signed(threshold[index]));
        falling[lane][index]  = 10'($signed(threshold[index])) - 10'(sample[lane]);
        above[lane][index]    = ~rising[lane][index][9];
        distance[lane][index] = above[lane][index] ? rising[lane][index][5:0] : falling[lane][index][5:0];
        far[lane][index]      = above[lane][index] ? (rising[lane][index][8:6] != 3'd0) : (falling[lane][index][8:6] != 3'd0);
      end

      decision_next[lane]    = 2'(above[lane][0]) + 2'(above[lane][1]) + 2'(above[lane][2]);
      reliability_next[lane] = nearest(far[lane], distance[lane][0], distance[lane][1], distance[lane][2]);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      decision[lane]       <= decision_next[lane];
      reliability[lane]    <= reliability_next[lane];
      sample_delayed[lane] <= sample[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decision_valid <= 1'b0;
      decision_start <= 1'b0;
    end else begin
      decision_valid <= sample_valid;
      decision_start <= sample_start;
    end
  end

  // --------------------------------------------------------------------------
  // Error stage
  // --------------------------------------------------------------------------
  // The level index and valid of the error stage are kept as one select bit
  // per level, so that the partial sums start with a plain AND.
  logic signed [17:0] error_next   [LANES];
  logic signed [17:0] error        [LANES];
  logic        [3:0]  error_select [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      error_next[lane] = {{2{sample_delayed[lane][7]}}, sample_delayed[lane], 8'd0} - 18'(level[decision[lane]]);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      error[lane] <= decision_valid ? error_next[lane] : 18'sd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        error_select[lane] <= 4'd0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        error_select[lane] <= decision_valid ? (4'd1 << decision[lane]) : 4'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Partial sums per level
  // --------------------------------------------------------------------------
  logic signed [17:0] error_masked [LEVELS][LANES];

  always_comb begin
    for (int index = 0; index < LEVELS; index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        error_masked[index][lane] = error[lane] & {18{error_select[lane][index]}};
      end
    end
  end

  // Cleared in reset so that the first update after the release is zero
  // whatever the pipeline held when the reset arrived.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int index = 0; index < LEVELS; index++) begin
        sum_low[index]  <= 20'sd0;
        sum_high[index] <= 20'sd0;
      end
    end else begin
      for (int index = 0; index < LEVELS; index++) begin
        sum_low[index]  <= 20'(error_masked[index][0]) + 20'(error_masked[index][1]) + 20'(error_masked[index][2]);
        sum_high[index] <= 20'(error_masked[index][3]) + 20'(error_masked[index][4]) + 20'(error_masked[index][5]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      dec_level[2*lane +: 2] = decision[lane];
      dec_rel[6*lane +: 6]   = reliability[lane];
    end
  end

  assign dec_valid = decision_valid;
  assign dec_start = decision_start;

endmodule
