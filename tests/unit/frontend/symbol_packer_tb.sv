// ============================================================================
// symbol_packer_tb.sv  Unit test of the symbol packer
// ============================================================================

`timescale 1ns/1ps

module symbol_packer_tb;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        rst;
  logic [11:0] dec_level;
  logic [35:0] dec_rel;
  logic        dec_valid;
  logic        dec_start;
  logic [9:0]  sym_a;
  logic [9:0]  sym_b;
  logic        sym_a_valid;
  logic        sym_b_valid;
  logic [5:0]  rel_a;
  logic [5:0]  rel_b;
  logic [9:0]  x_a;
  logic [9:0]  x_b;
  logic        sym_first;
  logic        sym_last;
  logic [59:0] word;
  logic        word_valid;
  logic [5:0]  word_addr;

  always #0.5 clk = ~clk;

  symbol_packer dut (.*);

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------
  bit        model_open;
  int        model_samples;
  int        model_symbol;
  bit [9:0]  part_bits;
  bit [5:0]  part_rel;
  bit [9:0]  word_symbols [6];

  bit        expect_a_valid;
  bit        expect_b_valid;
  bit        expect_first;
  bit        expect_last;
  bit        expect_word_valid;
  bit [9:0]  expect_sym_a;
  bit [9:0]  expect_sym_b;
  bit [5:0]  expect_rel_a;
  bit [5:0]  expect_rel_b;
  bit [9:0]  expect_x_a;
  bit [9:0]  expect_x_b;
  bit [59:0] expect_word;
  bit [5:0]  expect_word_addr;

  int        errors;
  int        symbols_checked;
  int        words_checked;
  int        codewords_completed;
  int        firsts_seen;

  function automatic bit [9:0] times_alpha(bit [9:0] value);
    return {value[8:0], 1'b0} ^ (value[9] ? 10'h009 : 10'h000);
  endfunction

  function automatic bit [9:0] alpha_power(int exponent);
    bit [9:0] result = 10'h001;
    for (int k = 0; k < exponent; k++) begin
      result = times_alpha(result);
    end
    return result;
  endfunction

  task automatic model_cycle(bit reset_now, bit valid, bit start, bit [11:0] levels, bit [35:0] rels);
    bit [1:0] level;
    bit [5:0] rel;
    expect_a_valid    = 0;
    expect_b_valid    = 0;
    expect_first      = 0;
    expect_last       = 0;
    expect_word_valid = 0;
    if (reset_now) begin
      model_open = 0;
      return;
    end
    if (!valid) begin
      return;
    end
    if (start) begin
      model_open    = 1;
      model_samples = 0;
      model_symbol  = 0;
      part_rel      = 6'd63;
      expect_first  = 1;
    end
    if (!model_open) begin
      return;
    end
    for (int lane = 0; lane < 6; lane++) begin
      level     = levels[2*lane +: 2];
      rel       = rels[6*lane +: 6];
      part_bits = {part_bits[7:0], level[1], level[1] ^ level[0]};
      part_rel  = (rel < part_rel) ? rel : part_rel;
      model_samples++;
      if (model_samples % 5 == 0) begin
        if (!expect_a_valid) begin
          expect_a_valid = 1;
          expect_sym_a   = part_bits;
          expect_rel_a   = part_rel;
          expect_x_a     = alpha_power(359 - model_symbol);
        end else begin
          expect_b_valid = 1;
          expect_sym_b   = part_bits;
          expect_rel_b   = part_rel;
          expect_x_b     = alpha_power(359 - model_symbol);
        end
        word_symbols[model_symbol % 6] = part_bits;
        if (model_symbol % 6 == 5) begin
          expect_word_valid = 1;
          expect_word_addr  = 6'(model_symbol / 6);
          expect_word       = {word_symbols[5], word_symbols[4], word_symbols[3],
                               word_symbols[2], word_symbols[1], word_symbols[0]};
        end
        if (model_symbol == 359) begin
          expect_last = 1;
          model_open  = 0;
          codewords_completed++;
        end
        model_symbol++;
        part_rel = 6'd63;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Output check, one cycle after the inputs
  // --------------------------------------------------------------------------
  task automatic fail(string what);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at %0t: %s", $time, what);
    end
  endtask

  task automatic check_outputs();
    if (sym_a_valid !== expect_a_valid) fail($sformatf("sym_a_valid %0b, expected %0b", sym_a_valid, expect_a_valid));
    if (sym_b_valid !== expect_b_valid) fail($sformatf("sym_b_valid %0b, expected %0b", sym_b_valid, expect_b_valid));
    if (sym_first   !== expect_first)   fail($sformatf("sym_first %0b, expected %0b", sym_first, expect_first));
    if (sym_last    !== expect_last)    fail($sformatf("sym_last %0b, expected %0b", sym_last, expect_last));
    if (word_valid  !== expect_word_valid) fail($sformatf("word_valid %0b, expected %0b", word_valid, expect_word_valid));
    if (expect_a_valid) begin
      symbols_checked++;
      if (sym_a !== expect_sym_a) fail($sformatf("sym_a %h, expected %h", sym_a, expect_sym_a));
      if (rel_a !== expect_rel_a) fail($sformatf("rel_a %0d, expected %0d", rel_a, expect_rel_a));
      if (x_a   !== expect_x_a)   fail($sformatf("x_a %h, expected %h", x_a, expect_x_a));
    end
    if (expect_b_valid) begin
      symbols_checked++;
      if (sym_b !== expect_sym_b) fail($sformatf("sym_b %h, expected %h", sym_b, expect_sym_b));
      if (rel_b !== expect_rel_b) fail($sformatf("rel_b %0d, expected %0d", rel_b, expect_rel_b));
      if (x_b   !== expect_x_b)   fail($sformatf("x_b %h, expected %h", x_b, expect_x_b));
    end
    if (expect_word_valid) begin
      words_checked++;
      if (word      !== expect_word)      fail($sformatf("word %h, expected %h", word, expect_word));
      if (word_addr !== expect_word_addr) fail($sformatf("word_addr %0d, expected %0d", word_addr, expect_word_addr));
    end
    if (expect_first) begin
      firsts_seen++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  task automatic cycle(bit reset_now, bit valid, bit start);
    bit [11:0] levels;
    bit [35:0] rels;
    levels = 12'($urandom);
    for (int lane = 0; lane < 6; lane++) begin
      rels[6*lane +: 6] = 6'($urandom);
    end
    rst       = reset_now;
    dec_valid = valid;
    dec_start = start;
    dec_level = levels;
    dec_rel   = rels;
    model_cycle(reset_now, valid, start, levels, rels);
    @(posedge clk);
    #0.1;
    check_outputs();
  endtask

  task automatic beats(int count, bit gaps);
    for (int n = 0; n < count; n++) begin
      if (gaps) begin
        while ($urandom_range(15) == 0) begin
          cycle(0, 0, 1'($urandom_range(1)));
        end
      end
      cycle(0, 1, 0);
    end
  endtask

  task automatic codeword(int count, bit gaps);
    cycle(0, 1, 1);
    beats(count - 1, gaps);
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  initial begin
    errors = 0;
    rst       = 1'b1;
    dec_valid = 1'b0;
    dec_start = 1'b0;
    dec_level = '0;
    dec_rel   = '0;
    repeat (3) cycle(1, 0, 0);

    // valid beats outside a codeword are dropped
    beats(7, 0);

    // complete codeword with gaps, then stray beats
    codeword(300, 1);
    beats(12, 1);

    // back-to-back codewords, valid every cycle
    codeword(300, 0);
    codeword(300, 0);

    // abandon after 1, 137 and 299 beats
    codeword(1, 0);
    codeword(137, 1);
    codeword(299, 0);
    codeword(300, 1);

    // reset mid-codeword, then beats without a start are dropped
    codeword(90, 0);
    repeat (2) cycle(1, 1, 1);
    beats(20, 0);
    codeword(300, 1);

    cycle(0, 0, 0);

    if (codewords_completed != 5) fail($sformatf("model completed %0d codewords", codewords_completed));
    if (words_checked != 5 * 60 + 27 + 59 + 18) fail($sformatf("%0d words checked", words_checked));
    $display("symbol_packer_tb: %0d symbols, %0d words, %0d codeword starts checked",
             symbols_checked, words_checked, firsts_seen);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
