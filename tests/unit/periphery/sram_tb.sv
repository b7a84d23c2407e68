// ============================================================================
// sram_tb.sv  Both SRAM wrappers against an array model
// ============================================================================

`timescale 1ns / 1ps

module sram_tb;

  logic        clk = 1'b0;
  logic        wide_ce = 1'b0;
  logic        wide_we = 1'b0;
  logic [6:0]  wide_addr = '0;
  logic [63:0] wide_wdata = '0;
  logic [63:0] wide_rdata;
  logic        list_ce = 1'b0;
  logic        list_we = 1'b0;
  logic [5:0]  list_addr = '0;
  logic [20:0] list_wdata = '0;
  logic [20:0] list_rdata;

  logic [63:0] wide_model [128];
  logic [20:0] list_model [64];
  logic [63:0] wide_expected;
  logic [20:0] list_expected;
  bit          wide_known [128];
  bit          list_known [64];
  bit          wide_expected_known = 1'b0;
  bit          list_expected_known = 1'b0;
  int          errors = 0;
  int          checked = 0;

  sram_128x64 u_wide (
    .clk   (clk),
    .ce    (wide_ce),
    .we    (wide_we),
    .addr  (wide_addr),
    .wdata (wide_wdata),
    .rdata (wide_rdata)
  );

  sram_64x21 u_list (
    .clk   (clk),
    .ce    (list_ce),
    .we    (list_we),
    .addr  (list_addr),
    .wdata (list_wdata),
    .rdata (list_rdata)
  );

  always #0.5 clk = ~clk;

  // A write stores the word exactly, a cycle with ce reads the old word, and
  // rdata holds while ce is low.
  initial begin
    for (int cycle = 0; cycle < 20000; cycle++) begin
      wide_ce    = ($urandom_range(3) != 0);
      wide_we    = 1'($urandom);
      wide_addr  = 7'($urandom);
      wide_wdata = {$urandom, $urandom};
      list_ce    = ($urandom_range(3) != 0);
      list_we    = 1'($urandom);
      list_addr  = 6'($urandom);
      list_wdata = 21'($urandom);
      if (cycle < 300) begin
        wide_ce = 1'b1;
        wide_we = 1'b1;
        list_ce = 1'b1;
        list_we = 1'b1;
      end

      @(posedge clk);
      if (wide_ce) begin
        wide_expected = wide_model[wide_addr];
        wide_expected_known = wide_known[wide_addr];
        if (wide_we) begin
          wide_model[wide_addr] = wide_wdata;
          wide_known[wide_addr] = 1'b1;
        end
      end
      if (list_ce) begin
        list_expected = list_model[list_addr];
        list_expected_known = list_known[list_addr];
        if (list_we) begin
          list_model[list_addr] = list_wdata;
          list_known[list_addr] = 1'b1;
        end
      end

      #0.2;
      if (wide_expected_known) begin
        checked++;
        if (wide_rdata !== wide_expected) begin
          $display("TEST FAIL cycle %0d: 128x64 reads %h, expected %h", cycle, wide_rdata, wide_expected);
          errors++;
        end
      end
      if (list_expected_known) begin
        checked++;
        if (list_rdata !== list_expected) begin
          $display("TEST FAIL cycle %0d: 64x21 reads %h, expected %h", cycle, list_rdata, list_expected);
          errors++;
        end
      end
      if (errors > 10) begin
        break;
      end
      #0.3;
    end
    if (errors == 0 && checked > 20000) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL %0d errors, %0d reads checked", errors, checked);
    end
    $finish;
  end

endmodule
