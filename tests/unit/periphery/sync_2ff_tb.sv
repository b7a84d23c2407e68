// ============================================================================
// sync_2ff_tb.sv  Synchronizer latency and width
// ============================================================================

`timescale 1ns / 1ps

module sync_2ff_tb;

  logic       clk = 1'b0;
  logic       single_in = 1'b0;
  logic       single_out;
  logic [4:0] wide_in = '0;
  logic [4:0] wide_out;
  logic       single_history [3];
  logic [4:0] wide_history [3];
  int         errors = 0;

  sync_2ff u_single (
    .clk (clk),
    .d   (single_in),
    .q   (single_out)
  );

  sync_2ff #(.WIDTH(5)) u_wide (
    .clk (clk),
    .d   (wide_in),
    .q   (wide_out)
  );

  always #0.5 clk = ~clk;

  // The output is the input two edges earlier, with no reset in between
  initial begin
    for (int cycle = 0; cycle < 2000; cycle++) begin
      single_in = 1'($urandom);
      wide_in = 5'($urandom);
      @(posedge clk);
      single_history[2] = single_history[1];
      single_history[1] = single_history[0];
      single_history[0] = single_in;
      wide_history[2] = wide_history[1];
      wide_history[1] = wide_history[0];
      wide_history[0] = wide_in;
      #0.2;
      if (cycle >= 2) begin
        if (single_out !== single_history[1] || wide_out !== wide_history[1]) begin
          $display("TEST FAIL cycle %0d: outputs %b %b, expected %b %b", cycle, single_out, wide_out,
                   single_history[1], wide_history[1]);
          errors++;
        end
        if (u_single.stage1 !== single_history[0]) begin
          $display("TEST FAIL cycle %0d: first stage %b, expected %b", cycle, u_single.stage1, single_history[0]);
          errors++;
        end
      end
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
