// ============================================================================
// root_counter_gate_tb.sv  Root counter data path clock gate and count
// ============================================================================

`timescale 1ns/1ps

module root_counter_gate_tb;

  localparam int POSITIONS = 360;
  localparam int COEFFS    = 26;
  localparam int ROOT_PAR  = 18;
  localparam int STEPS     = POSITIONS / ROOT_PAR;
  localparam int WINDOW    = STEPS + 3;
  localparam int PERIOD    = 320;
  localparam int RESET     = 40;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         test_enable = 1'b0;
  logic         start = 1'b0;
  logic [259:0] lambda = '0;
  logic [8:0]   root_count;

  always #0.5 clk = ~clk;

  root_counter #(
    .ROOT_PAR (ROOT_PAR)
  ) dut (.*);

  // --------------------------------------------------------------------------
  // Data path clock
  // --------------------------------------------------------------------------
  int data_edges = 0;

  always @(posedge dut.data_clk) begin
    data_edges++;
  end

  // Negative run: the gate's enable tied high
  initial begin
    if ($test$plusargs("open_gate")) begin
      $display("enable of u_clock_gate forced high");
      force dut.u_clock_gate.enable = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // GF(2^10), p(x) = x^10 + x^3 + 1
  // --------------------------------------------------------------------------
  int gf_exp [2 * 1023];
  int gf_log [1024];

  function automatic int mul(int a, int b);
    if (a == 0 || b == 0) begin
      return 0;
    end
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic int alpha(int power);
    int exponent;
    exponent = power % 1023;
    if (exponent < 0) begin
      exponent += 1023;
    end
    return gf_exp[exponent];
  endfunction

  initial begin
    int value = 1;
    for (int i = 0; i < 1023; i++) begin
      gf_exp[i]        = value;
      gf_exp[i + 1023] = value;
      gf_log[value]    = i;
      value = value << 1;
      if (value & 'h400) begin
        value = value ^ 'h409;
      end
    end
  end

  // Roots of Lambda among positions 0 to 359, Lambda(alpha^(i-359)) = 0
  function automatic void count_roots(logic [259:0] locator, output int prefix [STEPS + 1]);
    prefix[0] = 0;
    for (int p = 0; p < STEPS; p++) begin
      prefix[p + 1] = prefix[p];
      for (int q = 0; q < ROOT_PAR; q++) begin
        int position = p * ROOT_PAR + q;
        int total    = 0;
        for (int j = 0; j < COEFFS; j++) begin
          total ^= mul(int'(locator[10*j +: 10]), alpha(j * (position - 359)));
        end
        if (total == 0) begin
          prefix[p + 1]++;
        end
      end
    end
  endfunction

  // Locator c * product of (1 + X_i x) over the given positions
  function automatic logic [259:0] locator_of(int positions [$], int scale);
    int coefficient [COEFFS];
    logic [259:0] packed_locator;
    foreach (coefficient[j]) coefficient[j] = 0;
    coefficient[0] = scale;
    foreach (positions[n]) begin
      int x = alpha(359 - positions[n]);
      for (int j = COEFFS - 1; j > 0; j--) begin
        coefficient[j] ^= mul(x, coefficient[j - 1]);
      end
    end
    foreach (coefficient[j]) packed_locator[10*j +: 10] = 10'(coefficient[j]);
    return packed_locator;
  endfunction

  // --------------------------------------------------------------------------
  // Reference of the clock and the count
  // --------------------------------------------------------------------------
  // A start in cycle t opens the window t to t+22. root_count is 0 in
  // cycles t+1 to t+3, holds the roots of the first k steps in cycle t+3+k
  // and keeps the total until the next start. A reset clears the count and
  // closes the window after its first cycle.
  int now = 0;
  int errors = 0;
  int idle_edges = 0;
  int missed_edges = 0;
  int idle_checked = 0;
  int window_checked = 0;
  int reset_checked = 0;
  int scan_checked = 0;
  int counts_checked = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR in cycle %0d: %s", now, what);
    end
  endtask

  initial begin
    int last_edges;
    int window_end  = -1;
    int count_start = -1000;
    int prefix [STEPS + 1];
    int expected_count = 0;

    @(posedge clk);
    #0.2;
    last_edges = data_edges;

    forever begin
      bit           cycle_rst;
      bit           cycle_scan;
      bit           cycle_start;
      logic [259:0] cycle_lambda;
      bit           open;
      int           edges;
      int           age;

      // inputs and pins 50 ps before the edge that ends the cycle
      @(negedge clk);
      #0.45;
      cycle_rst    = rst;
      cycle_scan   = test_enable;
      cycle_start  = start;
      cycle_lambda = lambda;

      age = now - count_start;
      if (age >= 1 && age <= 3) begin
        expected_count = 0;
      end else if (age >= 4 && age <= STEPS + 3) begin
        expected_count = prefix[age - 3];
      end
      if (root_count !== 9'(expected_count)) begin
        fail($sformatf("root_count %0d, expected %0d", root_count, expected_count));
      end else begin
        counts_checked++;
      end

      open = cycle_rst || cycle_start || now <= window_end;

      // lane trees quiet while the gate is closed
      if (!open && !cycle_scan && (dut.coefficient !== '0 || dut.lane_sum !== '0)) begin
        fail("coefficient or lane_sum not zero in an idle cycle");
      end

      @(posedge clk);
      #0.2;
      edges      = data_edges - last_edges;
      last_edges = data_edges;
      if (cycle_scan) begin
        scan_checked++;
      end else if (cycle_rst) begin
        reset_checked++;
      end else if (open) begin
        window_checked++;
      end else begin
        idle_checked++;
      end
      if (edges != ((open || cycle_scan) ? 1 : 0)) begin
        if (open || cycle_scan) missed_edges++;
        else idle_edges++;
        fail($sformatf("%0d data path clock edges, expected %0d (rst %b, start %b, window %b, test_enable %b)",
                       edges, (open || cycle_scan) ? 1 : 0, cycle_rst, cycle_start, now <= window_end, cycle_scan));
      end

      // reference registers
      if (cycle_rst) begin
        window_end     = -1;
        count_start    = -1000;
        expected_count = 0;
      end else if (cycle_start) begin
        window_end  = now + WINDOW - 1;
        count_start = now;
        count_roots(cycle_lambda, prefix);
      end
      now++;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  // lambda changes in every cycle and is only taken with start
  task automatic step();
    @(posedge clk);
    #0.1;
    start  = 1'b0;
    lambda = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic count(logic [259:0] locator, int cycles = PERIOD);
    step();
    start  = 1'b1;
    lambda = locator;
    repeat (cycles - 1) step();
  endtask

  task automatic reset(int cycles);
    repeat (cycles) begin
      step();
      rst = 1'b1;
    end
    step();
    rst = 1'b0;
  endtask

  function automatic logic [259:0] random_locator(int degree);
    int positions [$];
    while (positions.size() < degree) begin
      int position = $urandom_range(POSITIONS - 1);
      if (!(position inside {positions})) positions.push_back(position);
    end
    return locator_of(positions, $urandom_range(1023, 1));
  endfunction

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  initial begin
    int edge_positions [$] = '{0, 1, 17, 18, 35, 36, 179, 180, 341, 342, 358, 359};

    reset(RESET);

    // start in the first cycle after the reset, roots on step boundaries
    start  = 1'b1;
    lambda = locator_of(edge_positions, 5);
    repeat (PERIOD - 1) step();

    // one codeword every 320 cycles, then one at 300
    count(random_locator(25));
    count(random_locator(1));
    count('0);
    count(locator_of('{}, 1));
    count({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom}, 300);
    for (int degree = 2; degree <= 24; degree += 7) begin
      count(random_locator(degree));
    end

    // reset in mid-count, then a start in the first cycle after it
    count(random_locator(20), 12);
    reset(RESET);
    start  = 1'b1;
    lambda = random_locator(16);
    repeat (PERIOD - 1) step();

    // reset while idle
    repeat (100) step();
    reset(RESET);
    repeat (100) step();

    // test_enable holds the gate open
    test_enable = 1'b1;
    count(random_locator(9));
    count('0);
    test_enable = 1'b0;
    count(random_locator(25));

    // summary
    $display("%0d window, %0d reset, %0d idle, %0d scan cycles checked, %0d edges in idle cycles, %0d open cycles without an edge",
             window_checked, reset_checked, idle_checked, scan_checked, idle_edges, missed_edges);
    $display("%0d root counts checked", counts_checked);
    if (window_checked < 12 * WINDOW || reset_checked < 3 * RESET || idle_checked < 3000 || scan_checked < 600) begin
      fail("too few cycles checked");
    end

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
