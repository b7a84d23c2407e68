// ============================================================================
// key_equation_solver.sv  Errors-and-erasures RiBM solver, 60 elements
// ============================================================================

module key_equation_solver
  import gf_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         load,
  input  logic [339:0] syndromes,
  input  logic         era_valid,
  input  logic [9:0]   era_x,
  output logic [259:0] lambda,
  output logic [249:0] omega,
  output logic [5:0]   length,
  output logic [4:0]   erasure_count,
  output logic         length_fail,
  output logic [4:0]   lambda_degree
);

  localparam int ELEMENTS       = 60;
  localparam int GROUP_SIZE     = 8;
  localparam int GROUPS         = (ELEMENTS + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int SYNDROME_COUNT = 34;
  localparam int ITERATIONS     = 34;
  localparam int LIST_ENTRIES   = 16;
  localparam int LAMBDA_BASE    = 25;
  localparam int LAMBDA_COEFFS  = 26;
  localparam int OMEGA_COEFFS   = 25;

  // ==========================================================================
  // Iteration count and clock gate (free-running clock)
  // ==========================================================================

  logic [5:0] iteration;
  logic       busy;
  logic       gated_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      iteration <= '0;
    end else if (load) begin
      iteration <= 6'd1;
    end else if (iteration == 6'(ITERATIONS)) begin
      iteration <= '0;
    end else if (busy) begin
      iteration <= iteration + 6'd1;
    end
  end

  assign busy = (iteration != '0);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (load | busy | rst),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Element registers (gated clock)
  // ==========================================================================

  gf_t [ELEMENTS-1:0] delta;
  gf_t delta_above [ELEMENTS];
  gf_t [ELEMENTS-1:0] theta;
  gf_t delta_next  [ELEMENTS];

  logic       erasure_phase;
  logic [6:0] k_value;
  logic [4:0] erasure_total;
  logic       accept_entry;
  gf_t        discrepancy_next;
  logic       k_next_nonnegative;

  // ==========================================================================
  // Decision and scalars for the next iteration
  // ==========================================================================

  // entry r arrives in the cycle of iteration r; entries 16 and up are not list entries
  assign accept_entry = era_valid & (load | (erasure_phase & (iteration < 6'(LIST_ENTRIES))));

  assign discrepancy_next = load ? syndromes[9:0] : delta_next[0];

  always_comb begin
    if (load) begin
      k_next_nonnegative = 1'b1;
    end else if (g_group[0].erasure_copy) begin
      k_next_nonnegative = ~k_value[6];
    end else if (g_group[0].update) begin
      k_next_nonnegative = 1'b0;
    end else begin
      k_next_nonnegative = ~k_value[6] | (&k_value);
    end
  end

  // Broadcast copies, one per group of eight elements. The keep attribute stops
  // synthesis from merging the identical copies back into one register.
  // The zero test of the discrepancy is made after its copy register, in each
  // group, so that no loop path carries more than a multiply, an add and a select.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    gf_t  scalar_copy;
    gf_t  gamma_copy;
    logic erasure_copy;
    logic length_copy;
    logic update;

    (* keep *)
    always_ff @(posedge gated_clk) begin
      scalar_copy  <= accept_entry ? era_x : discrepancy_next;
      erasure_copy <= accept_entry;
      length_copy  <= ~accept_entry & k_next_nonnegative;
      if (load) begin
        gamma_copy <= 10'h001;
      end else if (update) begin
        gamma_copy <= scalar_copy;
      end
    end

    assign update = length_copy & (scalar_copy != '0);
  end

  // erasure iterations leave k unchanged, so k counts only the error part
  always_ff @(posedge gated_clk) begin
    erasure_phase <= accept_entry;
    if (load) begin
      k_value       <= '0;
      erasure_total <= '0;
    end else if (g_group[0].erasure_copy) begin
      erasure_total <= erasure_total + 5'd1;
    end else if (g_group[0].update) begin
      k_value <= ~k_value;
    end else begin
      k_value <= k_value + 7'd1;
    end
  end

  // ==========================================================================
  // Processing elements
  // ==========================================================================

  for (genvar i = 0; i < ELEMENTS; i++) begin : g_element
    localparam int GROUP = i / GROUP_SIZE;

    gf_t initial_value;

    if (i < ELEMENTS - 1) begin : g_above
      assign delta_above[i] = delta[i+1];
    end else begin : g_top
      assign delta_above[i] = '0;
    end

    if (i < SYNDROME_COUNT) begin : g_syndrome
      assign initial_value = syndromes[10*i +: 10];
    end else if (i == ELEMENTS - 1) begin : g_one
      assign initial_value = 10'h001;
    end else begin : g_zero
      assign initial_value = 10'h000;
    end

    // gamma is 1 throughout the erasure iterations and theta equals delta there,
    // so both iteration kinds share gamma*delta_above + scalar*theta
    assign delta_next[i] = gf_mul(g_group[GROUP].gamma_copy, delta_above[i]) ^ gf_mul(g_group[GROUP].scalar_copy, theta[i]);

    always_ff @(posedge gated_clk) begin
      if (load) begin
        delta[i] <= initial_value;
        theta[i] <= initial_value;
      end else begin
        delta[i] <= delta_next[i];
        if (g_group[GROUP].erasure_copy) begin
          theta[i] <= delta_next[i];
        end else if (g_group[GROUP].update) begin
          theta[i] <= delta_above[i];
        end
      end
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  for (genvar j = 0; j < LAMBDA_COEFFS; j++) begin : g_lambda
    assign lambda[10*j +: 10] = delta[LAMBDA_BASE + j];
  end

  for (genvar j = 0; j < OMEGA_COEFFS; j++) begin : g_omega
    assign omega[10*j +: 10] = delta[j];
  end

  logic [7:0] length_double;

  // 2L = 34 + f - k
  assign length_double = 8'(ITERATIONS) + {3'b000, erasure_total} - {k_value[6], k_value};
  assign length        = length_double[6:1];
  assign length_fail   = k_value[6];
  assign erasure_count = erasure_total;

  always_comb begin
    lambda_degree = '0;
    for (int j = 1; j < LAMBDA_COEFFS; j++) begin
      if (delta[LAMBDA_BASE + j] != '0) begin
        lambda_degree = 5'(j);
      end
    end
  end

endmodule
