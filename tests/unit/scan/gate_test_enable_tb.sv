// ============================================================================
// gate_test_enable_tb.sv  Clock gate edges in shift, capture and function
// ============================================================================

`timescale 1ns/1ps

module gate_test_enable_tb;

  localparam int GATES      = 9;
  localparam int PERIOD     = 320;
  localparam int PHASE      = 5 * PERIOD;
  localparam int SHIFT_RUN  = 7;
  localparam int RESET_NS   = 40;
  localparam int PRINTED    = 3;
  localparam int STOP_AFTER = 40;
  localparam int MIN_LOW    = 100;
  localparam int MIN_HIGH   = 20;

  localparam int SHIFT      = 0;
  localparam int CAPTURE    = 1;
  localparam int FUNCTIONAL = 2;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [47:0] rx_sample = '0;
  logic        rx_valid = 1'b0;
  logic        rx_cw_start = 1'b0;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b0;
  logic [59:0] pcs_data;
  logic        pcs_valid;
  logic        pcs_uncorrectable;
  logic [15:0] ring_out;
  logic        ring_out_valid;
  logic [7:0]  scan_out;

  fec_rx dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .rx_sample         (rx_sample),
    .rx_valid          (rx_valid),
    .rx_cw_start       (rx_cw_start),
    .pcs_data          (pcs_data),
    .pcs_valid         (pcs_valid),
    .pcs_uncorrectable (pcs_uncorrectable),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_node_id      (2'd0),
    .ring_in           (16'd0),
    .ring_in_valid     (1'b0),
    .ring_out          (ring_out),
    .ring_out_valid    (ring_out_valid),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (8'd0),
    .scan_out          (scan_out)
  );

  always #0.5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // --------------------------------------------------------------------------
  // Gate pins
  // --------------------------------------------------------------------------
  wire [GATES-1:0] gate_enable;
  wire [GATES-1:0] gate_clock;
  string           gate_name [GATES];

  assign gate_enable[0] = dut.u_symbol_buffer.g_bank[0].u_clock_gate.u_icg.ENA;
  assign gate_enable[1] = dut.u_symbol_buffer.g_bank[1].u_clock_gate.u_icg.ENA;
  assign gate_enable[2] = dut.u_symbol_buffer.g_bank[2].u_clock_gate.u_icg.ENA;
  assign gate_enable[3] = dut.u_symbol_buffer.g_bank[3].u_clock_gate.u_icg.ENA;
  assign gate_enable[4] = dut.u_erasure_list_buffer.u_clock_gate0.u_icg.ENA;
  assign gate_enable[5] = dut.u_erasure_list_buffer.u_clock_gate1.u_icg.ENA;
  assign gate_enable[6] = dut.u_key_equation_solver.u_clock_gate.u_icg.ENA;
  assign gate_enable[7] = dut.u_root_counter.u_clock_gate.u_icg.ENA;
  assign gate_enable[8] = dut.u_chien_forney.u_clock_gate.u_icg.ENA;

  assign gate_clock[0] = dut.u_symbol_buffer.g_bank[0].u_clock_gate.u_icg.GCLK;
  assign gate_clock[1] = dut.u_symbol_buffer.g_bank[1].u_clock_gate.u_icg.GCLK;
  assign gate_clock[2] = dut.u_symbol_buffer.g_bank[2].u_clock_gate.u_icg.GCLK;
  assign gate_clock[3] = dut.u_symbol_buffer.g_bank[3].u_clock_gate.u_icg.GCLK;
  assign gate_clock[4] = dut.u_erasure_list_buffer.u_clock_gate0.u_icg.GCLK;
  assign gate_clock[5] = dut.u_erasure_list_buffer.u_clock_gate1.u_icg.GCLK;
  assign gate_clock[6] = dut.u_key_equation_solver.u_clock_gate.u_icg.GCLK;
  assign gate_clock[7] = dut.u_root_counter.u_clock_gate.u_icg.GCLK;
  assign gate_clock[8] = dut.u_chien_forney.u_clock_gate.u_icg.GCLK;

  initial begin
    gate_name[0] = "symbol_bank0";
    gate_name[1] = "symbol_bank1";
    gate_name[2] = "symbol_bank2";
    gate_name[3] = "symbol_bank3";
    gate_name[4] = "list_bank0";
    gate_name[5] = "list_bank1";
    gate_name[6] = "key_equation_solver";
    gate_name[7] = "root_counter";
    gate_name[8] = "chien_forney";
  end

  int edge_count [GATES];

  for (genvar g = 0; g < GATES; g++) begin : g_count
    initial edge_count[g] = 0;

    always @(posedge gate_clock[g]) begin
      edge_count[g]++;
    end
  end

  // --------------------------------------------------------------------------
  // Edge check
  // --------------------------------------------------------------------------
  // The enable is read at the gate's ENA pin 50 ps before the rising edge.
  // Edges are counted over the whole cycle up to 200 ps after that edge: one
  // in a shift cycle, otherwise exactly as many as the enable asks for.
  int    now = 0;
  int    errors = 0;
  bit    checking = 0;
  int    checked [GATES][3][2];
  int    failures [GATES][3];
  string mode_name [3] = '{"shift", "capture", "functional"};

  task automatic fail(int gate, string what);
    errors++;
    if (gate < 0 || failures[gate][SHIFT] + failures[gate][CAPTURE] + failures[gate][FUNCTIONAL] <= PRINTED) begin
      $display("ERROR in cycle %0d: %s", now, what);
    end
  endtask

  initial begin
    int   last_edges [GATES];
    int   edges [GATES];
    logic enable [GATES];
    logic cycle_scan_en;
    logic cycle_scan_mode;
    int   mode;

    foreach (checked[g, m, e]) checked[g][m][e] = 0;
    foreach (failures[g, m]) failures[g][m] = 0;

    @(posedge clk);
    #0.2;
    foreach (last_edges[g]) last_edges[g] = edge_count[g];

    forever begin
      @(negedge clk);
      #0.45;
      cycle_scan_en   = scan_en;
      cycle_scan_mode = scan_mode;
      foreach (enable[g]) enable[g] = gate_enable[g];

      @(posedge clk);
      #0.2;
      foreach (edges[g]) begin
        edges[g]      = edge_count[g] - last_edges[g];
        last_edges[g] = edge_count[g];
      end

      if (checking) begin
        mode = !cycle_scan_mode ? FUNCTIONAL : cycle_scan_en ? SHIFT : CAPTURE;
        foreach (enable[g]) begin
          int expected;
          if (enable[g] !== 1'b0 && enable[g] !== 1'b1) begin
            failures[g][mode]++;
            fail(g, $sformatf("%s: enable %b", gate_name[g], enable[g]));
            continue;
          end
          expected = (mode == SHIFT) ? 1 : int'(enable[g]);
          checked[g][mode][enable[g]]++;
          if (edges[g] != expected) begin
            failures[g][mode]++;
            fail(g, $sformatf("%s: %0d clock edges, expected %0d (enable %b, scan_en %b, scan_mode %b)",
                              gate_name[g], edges[g], expected, enable[g], cycle_scan_en, cycle_scan_mode));
          end
        end
      end

      // Stop early on a broken gate to keep the negative runs short
      if (errors >= STOP_AFTER) begin
        $display("TEST FAIL (stopped after %0d errors)", errors);
        $finish;
      end
      now++;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  // Random samples, valid 15 cycles in 16, a codeword start every 320 cycles.
  // The erasure marker is on from reset, so random levels fill the lists.
  int cycle = 0;

  task automatic step();
    @(posedge clk);
    #0.1;
    cycle++;
    rx_sample   = {$urandom, $urandom};
    rx_valid    = (cycle % 16) != 15;
    rx_cw_start = (cycle % PERIOD) == 0;
  endtask

  task automatic run(int cycles, logic shift_enable, logic test_mode);
    scan_en   = shift_enable;
    scan_mode = test_mode;
    repeat (cycles) step();
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  initial begin
    #(RESET_NS);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) step();
    checking = 1;

    // function with scan_en high, capture, shift
    run(PHASE, 1'b1, 1'b0);
    run(PHASE, 1'b0, 1'b1);
    run(PHASE, 1'b1, 1'b1);

    // patterns of seven shift cycles and one capture cycle
    repeat (PHASE / (SHIFT_RUN + 1)) begin
      run(SHIFT_RUN, 1'b1, 1'b1);
      run(1, 1'b0, 1'b1);
    end

    // back to function
    run(PHASE, 1'b1, 1'b0);
    checking = 0;

    // summary
    foreach (gate_name[g]) begin
      $display("%-19s  shift %5d low %5d high  capture %5d low %5d high  functional %5d low %5d high  %0d failed",
               gate_name[g],
               checked[g][SHIFT][0], checked[g][SHIFT][1],
               checked[g][CAPTURE][0], checked[g][CAPTURE][1],
               checked[g][FUNCTIONAL][0], checked[g][FUNCTIONAL][1],
               failures[g][SHIFT] + failures[g][CAPTURE] + failures[g][FUNCTIONAL]);
      foreach (mode_name[m]) begin
        if (checked[g][m][0] < MIN_LOW || checked[g][m][1] < MIN_HIGH) begin
          fail(-1, $sformatf("%s: too few %s cycles checked", gate_name[g], mode_name[m]));
        end
      end
    end

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #50000;
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
