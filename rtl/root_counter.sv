// ============================================================================
// root_counter.sv  Counts locator roots over all 360 positions
// ============================================================================

module root_counter
  import gf_pkg::*;
#(
  parameter int ROOT_PAR = 18
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         start,
  input  logic [259:0] lambda,
  output logic [8:0]   root_count
);

  localparam int POSITIONS    = 360;
  localparam int COEFFS       = 26;
  localparam int STEPS        = POSITIONS / ROOT_PAR;
  localparam int GROUP_LANES  = 6;
  localparam int GROUPS       = (ROOT_PAR + GROUP_LANES - 1) / GROUP_LANES;
  localparam int LAST_LOCATOR = POSITIONS - 1;

  // ==========================================================================
  // Step control
  // ==========================================================================

  logic [5:0] step;
  logic       running;
  logic       sums_valid;
  logic       counts_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      step         <= '0;
      running      <= 1'b0;
      sums_valid   <= 1'b0;
      counts_valid <= 1'b0;
    end else begin
      if (start) begin
        step    <= '0;
        running <= 1'b1;
      end else if (running) begin
        step    <= step + 6'd1;
        running <= (step != 6'(STEPS - 1));
      end
      sums_valid   <= running;
      counts_valid <= sums_valid;
    end
  end

  // ==========================================================================
  // Data path clock
  // ==========================================================================

  // The coefficient, lane and group registers are clocked from start to the
  // last count and in reset. The cycle after the last step, which clears the
  // coefficients, falls inside that window.
  logic data_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst | start | running | sums_valid | counts_valid),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  // ==========================================================================
  // Coefficient registers, c_j = lambda_j * alpha^(j*(p*ROOT_PAR - 359))
  // ==========================================================================

  // the registers are cleared after the last step so the lane trees stay quiet
  gf_t [COEFFS-1:0] coefficient;

  for (genvar j = 0; j < COEFFS; j++) begin : g_coefficient
    localparam gf_t PRELOAD = gf_alpha(-j * LAST_LOCATOR);
    localparam gf_t STEP    = gf_alpha(j * ROOT_PAR);

    always_ff @(posedge data_clk) begin
      if (start) begin
        coefficient[j] <= gf_mul_const(lambda[10*j +: 10], PRELOAD);
      end else if (running) begin
        coefficient[j] <= gf_mul_const(coefficient[j], STEP);
      end else begin
        coefficient[j] <= '0;
      end
    end
  end

  // ==========================================================================
  // Lane sums, position p*ROOT_PAR + q
  // ==========================================================================

  gf_t [ROOT_PAR-1:0] lane_sum;

  for (genvar q = 0; q < ROOT_PAR; q++) begin : g_lane
    gf_t term [COEFFS];
    gf_t total;

    for (genvar j = 0; j < COEFFS; j++) begin : g_term
      localparam gf_t LANE = gf_alpha(j * q);
      assign term[j] = gf_mul_const(coefficient[j], LANE);
    end

    always_comb begin
      total = '0;
      for (int j = 0; j < COEFFS; j++) begin
        total = total ^ term[j];
      end
    end

    always_ff @(posedge data_clk) begin
      lane_sum[q] <= total;
    end
  end

  // ==========================================================================
  // Zero flags counted in groups of six lanes
  // ==========================================================================

  logic [GROUPS-1:0][2:0] group_count;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = g * GROUP_LANES;
    localparam int LAST  = (FIRST + GROUP_LANES < ROOT_PAR) ? FIRST + GROUP_LANES : ROOT_PAR;

    logic [2:0] zeros;

    always_comb begin
      zeros = '0;
      for (int q = FIRST; q < LAST; q++) begin
        zeros = zeros + 3'(lane_sum[q] == '0);
      end
    end

    always_ff @(posedge data_clk) begin
      group_count[g] <= zeros;
    end
  end

  // ==========================================================================
  // Accumulated count
  // ==========================================================================

  logic [8:0] step_count;

  always_comb begin
    step_count = '0;
    for (int g = 0; g < GROUPS; g++) begin
      step_count = step_count + 9'(group_count[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      root_count <= '0;
    end else if (counts_valid) begin
      root_count <= root_count + step_count;
    end
  end

endmodule
