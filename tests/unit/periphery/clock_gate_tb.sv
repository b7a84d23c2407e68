// ============================================================================
// clock_gate_tb.sv  Clock gate enable, test enable and glitch freedom
// ============================================================================

`timescale 1ns / 1ps

module clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int   errors = 0;
  int   pulses = 0;
  logic enable_at_fall = 1'b0;

  clock_gate dut (.*);

  always #0.5 clk = ~clk;

  // Reference: the enables seen while the clock is low decide the next pulse
  always @(negedge clk) begin
    #0.45;
    enable_at_fall = enable | test_enable;
  end

  always @(posedge clk) begin
    #0.1;
    if (gated_clk !== enable_at_fall) begin
      $display("TEST FAIL %0t: gated clock %b, expected %b", $realtime, gated_clk, enable_at_fall);
      errors++;
    end
    if (gated_clk) begin
      pulses++;
    end
  end

  // The gated clock rises only with the clock and falls only with it
  always @(gated_clk) begin
    realtime phase;
    phase = $realtime - $floor($realtime);
    if ($realtime > 1.0 && ((gated_clk === 1'b1 && phase != 0.5) || (gated_clk === 1'b0 && phase != 0.0))) begin
      $display("TEST FAIL %0t: gated clock edge away from a clock edge", $realtime);
      errors++;
    end
  end

  initial begin
    #0.2;
    for (int cycle = 0; cycle < 2000; cycle++) begin
      // Change the enables in the high phase and in the low phase
      #0.5;
      if ($urandom_range(3) == 0) enable = 1'($urandom);
      if ($urandom_range(7) == 0) test_enable = 1'($urandom);
      #0.5;
      if ($urandom_range(3) == 0) enable = 1'($urandom);
      if ($urandom_range(7) == 0) test_enable = 1'($urandom);
    end
    if (errors == 0 && pulses > 500 && pulses < 1800) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL %0d errors, %0d pulses", errors, pulses);
    end
    $finish;
  end

endmodule
