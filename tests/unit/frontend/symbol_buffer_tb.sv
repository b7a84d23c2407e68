// ============================================================================
// symbol_buffer_tb.sv  Unit test of the symbol banks
// ============================================================================

`timescale 1ns/1ps

module symbol_buffer_tb;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        rst;
  logic        test_enable = 1'b0;
  logic [59:0] word;
  logic        word_valid;
  logic [5:0]  word_addr;
  logic        sym_last;
  logic        rd_en;
  logic [5:0]  rd_addr;
  logic [59:0] rd_data;

  always #0.5 clk = ~clk;

  symbol_buffer dut (.*);

  // --------------------------------------------------------------------------
  // Reference and checks
  // --------------------------------------------------------------------------
  logic [59:0] written   [60];
  logic [59:0] completed [60];
  logic [59:0] expect_data [int];
  int          now;
  int          errors;
  int          reads_checked;

  task automatic fail(string what);
    errors++;
    if (errors <= 10) begin
      $display("ERROR in cycle %0d: %s", now, what);
    end
  endtask

  always @(posedge clk) begin
    now <= now + 1;
  end

  always @(posedge clk) begin
    #0.1;
    if (expect_data.exists(now)) begin
      reads_checked++;
      if (rd_data !== expect_data[now]) begin
        fail($sformatf("rd_data %h, expected %h", rd_data, expect_data[now]));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  // One codeword arrives, a word every five cycles, while the previous
  // complete codeword is read out, a word every two cycles.
  task automatic codeword(int words, bit reads);
    int word_count = 0;
    int read_count = 0;
    for (int cycle = 0; word_count < words || (reads && read_count < 60); cycle++) begin
      word_valid = 0;
      sym_last   = 0;
      rd_en      = 0;
      word       = 60'({$urandom, $urandom});
      rd_addr    = 6'($urandom);
      if (word_count < words && cycle % 5 == 4) begin
        word_valid = 1;
        word_addr  = 6'(word_count);
        sym_last   = word_count == 59;
        written[word_count] = word;
        word_count++;
      end
      if (reads && read_count < 60 && cycle % 2 == 0 && cycle >= 20) begin
        rd_en   = 1;
        rd_addr = 6'(read_count);
        expect_data[now + 2] = completed[read_count];
        read_count++;
      end
      @(posedge clk);
      #0.1;
      if (sym_last) begin
        completed = written;
      end
    end
    word_valid = 0;
    sym_last   = 0;
    rd_en      = 0;
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  initial begin
    errors     = 0;
    now        = 0;
    rst        = 1;
    word_valid = 0;
    sym_last   = 0;
    rd_en      = 0;
    repeat (3) @(posedge clk);
    #0.1;
    rst = 0;

    // rotation over all four banks twice, with two abandoned codewords
    codeword(60, 0);
    codeword(60, 1);
    codeword(23, 0);
    codeword(60, 1);
    codeword(60, 1);
    codeword(60, 1);
    codeword(59, 0);
    codeword(60, 1);
    codeword(60, 1);
    codeword(60, 1);
    codeword(0, 1);
    repeat (4) @(posedge clk);

    if (reads_checked != 8 * 60) fail($sformatf("%0d reads checked", reads_checked));
    $display("symbol_buffer_tb: %0d reads checked", reads_checked);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
