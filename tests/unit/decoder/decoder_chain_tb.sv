// ============================================================================
// decoder_chain_tb.sv  Decoder back end test with RS(360,326) codewords
// ============================================================================

`timescale 1ns/1ps

module decoder_chain_tb;

  parameter int CHIEN_PAR = 3;
  parameter int ROOT_PAR  = 18;

  localparam int N             = 360;
  localparam int K             = 326;
  localparam int PARITY        = 34;
  localparam int WORDS         = 60;
  localparam int LIST_SIZE     = 16;
  localparam int MAX_CODEWORDS = 80;
  localparam int FIRST_OUTPUT  = 65;
  localparam int WATCHDOG      = 60000;

  // ==========================================================================
  // Clock, reset, cycle count
  // ==========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   now = 0;
  int   failures = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    now <= now + 1;
    if (now > WATCHDOG) begin
      $display("decoder_chain_tb: watchdog at cycle %0d", now);
      $fatal(1, "watchdog");
    end
  end

  // ==========================================================================
  // GF(2^10) by tables, independent of the RTL package
  // ==========================================================================

  int gf_exp [2 * 1023];
  int gf_log [1024];

  function automatic int mul(int a, int b);
    if (a == 0 || b == 0) begin
      return 0;
    end
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic int apow(int power);
    int exponent;
    exponent = power % 1023;
    if (exponent < 0) begin
      exponent = exponent + 1023;
    end
    return gf_exp[exponent];
  endfunction

  task automatic build_tables();
    int value;
    value = 1;
    for (int i = 0; i < 1023; i++) begin
      gf_exp[i]        = value;
      gf_exp[i + 1023] = value;
      gf_log[value]    = i;
      value = value << 1;
      if (value & 'h400) begin
        value = value ^ 'h409;
      end
    end
  endtask

  // ==========================================================================
  // Encoder, generator roots alpha^0..alpha^33, symbol 0 highest degree
  // ==========================================================================

  int generator [PARITY + 1];

  task automatic build_generator();
    for (int i = 0; i <= PARITY; i++) begin
      generator[i] = 0;
    end
    generator[0] = 1;
    for (int j = 0; j < PARITY; j++) begin
      for (int i = j + 1; i >= 1; i--) begin
        generator[i] = generator[i-1] ^ mul(generator[i], apow(j));
      end
      generator[0] = mul(generator[0], apow(j));
    end
  endtask

  int original [MAX_CODEWORDS][N];
  int received [MAX_CODEWORDS][N];
  int erasure_x [MAX_CODEWORDS][LIST_SIZE];
  int erasure_total [MAX_CODEWORDS];
  bit expect_fail [MAX_CODEWORDS];
  bit expect_rule_c [MAX_CODEWORDS];
  int expect_corrected [MAX_CODEWORDS];

  task automatic encode(int cw);
    int poly [N];
    int coefficient;
    for (int d = 0; d < N; d++) begin
      poly[d] = 0;
    end
    for (int i = 0; i < K; i++) begin
      poly[N - 1 - i] = $urandom_range(1023);
    end
    for (int i = 0; i < K; i++) begin
      original[cw][i] = poly[N - 1 - i];
    end
    for (int d = N - 1; d >= PARITY; d--) begin
      coefficient = poly[d];
      if (coefficient != 0) begin
        for (int i = 0; i <= PARITY; i++) begin
          poly[d - PARITY + i] = poly[d - PARITY + i] ^ mul(coefficient, generator[i]);
        end
      end
    end
    for (int i = K; i < N; i++) begin
      original[cw][i] = poly[N - 1 - i];
    end
  endtask

  function automatic bit syndromes_zero(int cw);
    int s;
    for (int j = 0; j < PARITY; j++) begin
      s = 0;
      for (int i = 0; i < N; i++) begin
        s = mul(s, apow(j)) ^ original[cw][i];
      end
      if (s != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Test cases
  // ==========================================================================

  int cases = 0;

  task automatic make_case(int errors, int erasures, bit fail);
    int cw;
    int position [N];
    int pick;
    int swap;
    cw = cases;
    encode(cw);
    if (!syndromes_zero(cw)) begin
      $error("encoder produced a non-codeword");
      failures++;
    end
    for (int i = 0; i < N; i++) begin
      received[cw][i] = original[cw][i];
      position[i]     = i;
    end
    for (int i = 0; i < errors + erasures; i++) begin
      pick           = $urandom_range(N - 1, i);
      swap           = position[i];
      position[i]    = position[pick];
      position[pick] = swap;
    end
    for (int i = 0; i < errors; i++) begin
      received[cw][position[i]] = original[cw][position[i]] ^ $urandom_range(1023, 1);
    end
    // a quarter of the erasures carry no error
    for (int i = 0; i < erasures; i++) begin
      if ($urandom_range(3) != 0) begin
        received[cw][position[errors + i]] = original[cw][position[errors + i]] ^ $urandom_range(1023, 1);
      end
      erasure_x[cw][i] = apow(N - 1 - position[errors + i]);
    end
    erasure_total[cw]    = erasures;
    expect_fail[cw]      = fail;
    expect_rule_c[cw]    = 1'b0;
    expect_corrected[cw] = 0;
    for (int i = 0; i < N; i++) begin
      if (received[cw][i] != original[cw][i]) begin
        expect_corrected[cw]++;
      end
    end
    if (fail) begin
      expect_corrected[cw] = 0;
    end
    cases++;
  endtask

  // (x - alpha^1)...(x - alpha^33) at the lowest degrees: only S_0 is non-zero
  task automatic make_rule_c_case();
    int cw;
    int product [PARITY];
    cw = cases;
    for (int i = 0; i < PARITY; i++) begin
      product[i] = 0;
    end
    product[0] = 1;
    for (int j = 1; j < PARITY; j++) begin
      for (int i = j; i >= 1; i--) begin
        product[i] = product[i-1] ^ mul(product[i], apow(j));
      end
      product[0] = mul(product[0], apow(j));
    end
    for (int i = 0; i < N; i++) begin
      original[cw][i] = 0;
      received[cw][i] = 0;
    end
    for (int d = 0; d < PARITY; d++) begin
      received[cw][N - 1 - d] = product[d];
    end
    erasure_total[cw]    = 0;
    expect_fail[cw]      = 1'b1;
    expect_rule_c[cw]    = 1'b1;
    expect_corrected[cw] = 0;
    cases++;
  endtask

  // ==========================================================================
  // Symbol stream, as the packer presents it
  // ==========================================================================

  logic [9:0]  sym_a = '0;
  logic [9:0]  sym_b = '0;
  logic        sym_a_valid = 1'b0;
  logic        sym_b_valid = 1'b0;
  logic        sym_first = 1'b0;
  logic        sym_last = 1'b0;
  int          beat_cw = 0;
  int          sent = 0;
  logic [59:0] bank [4][WORDS];

  task automatic idle_cycle();
    sym_a_valid <= 1'b0;
    sym_b_valid <= 1'b0;
    sym_first   <= 1'b0;
    sym_last    <= 1'b0;
    sym_a       <= 10'($urandom);
    sym_b       <= 10'($urandom);
    @(posedge clk);
  endtask

  task automatic send_codeword(int cw, bit gaps);
    int group;
    int member;
    logic [59:0] word;
    for (int v = 0; v < 300; v++) begin
      if (gaps && $urandom_range(15) == 0) begin
        idle_cycle();
      end
      group  = v / 5;
      member = v % 5;
      beat_cw     <= cw;
      sym_a_valid <= 1'b1;
      sym_first   <= (v == 0);
      sym_last    <= (v == 299);
      if (member < 4) begin
        sym_a       <= 10'(received[cw][6 * group + member]);
        sym_b       <= 10'($urandom);
        sym_b_valid <= 1'b0;
      end else begin
        sym_a       <= 10'(received[cw][6 * group + 4]);
        sym_b       <= 10'(received[cw][6 * group + 5]);
        sym_b_valid <= 1'b1;
        for (int s = 0; s < 6; s++) begin
          word[10*s +: 10] = 10'(received[cw][6 * group + s]);
        end
        bank[cw % 4][group] = word;
      end
      @(posedge clk);
    end
    sent = cw + 1;
    idle_cycle();
  endtask

  // ==========================================================================
  // Erasure list and symbol buffer stand-ins
  // ==========================================================================

  int         last_cycle [MAX_CODEWORDS];
  int         list_cw = -1;
  int         read_bank = 0;
  logic       era_valid = 1'b0;
  logic [9:0] era_x = '0;

  always @(posedge clk) begin
    if (sym_last) begin
      last_cycle[beat_cw] <= now;
      list_cw             <= beat_cw;
      read_bank           <= beat_cw % 4;
    end
  end

  // entry j is presented in cycle 8 + j; outside the list the lines carry noise
  always @(posedge clk) begin
    int entry;
    entry = (list_cw < 0) ? -1 : now + 1 - (last_cycle[list_cw] + 5);
    if (entry >= 0 && entry < LIST_SIZE) begin
      era_valid <= (entry < erasure_total[list_cw]);
      era_x     <= (entry < erasure_total[list_cw]) ? 10'(erasure_x[list_cw][entry]) : 10'($urandom);
    end else begin
      era_valid <= 1'($urandom);
      era_x     <= 10'($urandom);
    end
  end

  logic        rd_en;
  logic [5:0]  rd_addr;
  logic [59:0] read_stage;
  logic [59:0] rd_data;

  always @(posedge clk) begin
    read_stage <= rd_en ? bank[read_bank][rd_addr] : {$urandom, $urandom};
    rd_data    <= read_stage;
  end

  // ==========================================================================
  // Decoder back end
  // ==========================================================================

  logic [339:0] syndromes;
  logic         solver_load;
  logic         decode_start;
  logic [259:0] lambda;
  logic [249:0] omega;
  logic [5:0]   length;
  logic [4:0]   erasure_count;
  logic         length_fail;
  logic [4:0]   lambda_degree;
  logic [8:0]   root_count;
  logic         decode_fail;
  logic [59:0]  word_data;
  logic         word_valid;
  logic         word_uncorrectable;
  logic         word_last;
  logic [8:0]   corrected_count;
  logic [59:0]  pcs_data;
  logic         pcs_valid;
  logic         pcs_uncorrectable;
  logic         stat_valid;
  logic [4:0]   stat_corrected;
  logic [4:0]   stat_erasures;
  logic         stat_failed;

  syndrome_unit u_syndrome (
    .clk         (clk),
    .rst         (rst),
    .sym_a       (sym_a),
    .sym_b       (sym_b),
    .sym_a_valid (sym_a_valid),
    .sym_b_valid (sym_b_valid),
    .sym_first   (sym_first),
    .sym_last    (sym_last),
    .syndromes   (syndromes)
  );

  key_equation_solver u_solver (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (1'b0),
    .load          (solver_load),
    .syndromes     (syndromes),
    .era_valid     (era_valid),
    .era_x         (era_x),
    .lambda        (lambda),
    .omega         (omega),
    .length        (length),
    .erasure_count (erasure_count),
    .length_fail   (length_fail),
    .lambda_degree (lambda_degree)
  );

  root_counter #(
    .ROOT_PAR (ROOT_PAR)
  ) u_root (
    .clk         (clk),
    .rst         (rst),
    .test_enable (1'b0),
    .start       (decode_start),
    .lambda      (lambda),
    .root_count  (root_count)
  );

  chien_forney #(
    .CHIEN_PAR (CHIEN_PAR)
  ) u_chien (
    .clk                (clk),
    .rst                (rst),
    .test_enable        (1'b0),
    .start              (decode_start),
    .lambda             (lambda),
    .omega              (omega),
    .decode_fail        (decode_fail),
    .rd_en              (rd_en),
    .rd_addr            (rd_addr),
    .rd_data            (rd_data),
    .word_data          (word_data),
    .word_valid         (word_valid),
    .word_uncorrectable (word_uncorrectable),
    .word_last          (word_last),
    .corrected_count    (corrected_count)
  );

  output_packer u_output (
    .clk                (clk),
    .rst                (rst),
    .word_data          (word_data),
    .word_valid         (word_valid),
    .word_uncorrectable (word_uncorrectable),
    .pcs_data           (pcs_data),
    .pcs_valid          (pcs_valid),
    .pcs_uncorrectable  (pcs_uncorrectable)
  );

  decode_control u_control (
    .clk             (clk),
    .rst             (rst),
    .sym_last        (sym_last),
    .solver_load     (solver_load),
    .decode_start    (decode_start),
    .length_fail     (length_fail),
    .length          (length),
    .lambda_degree   (lambda_degree),
    .erasure_count   (erasure_count),
    .root_count      (root_count),
    .decode_fail     (decode_fail),
    .word_last       (word_last),
    .corrected_count (corrected_count),
    .stat_valid      (stat_valid),
    .stat_corrected  (stat_corrected),
    .stat_erasures   (stat_erasures),
    .stat_failed     (stat_failed)
  );

  // ==========================================================================
  // Output checks, exact cycle of every word
  // ==========================================================================

  int  out_cw = 0;
  int  out_word = 0;
  int  stat_cw = 0;
  int  words_checked = 0;
  int  passed_codewords = 0;
  int  failed_codewords = 0;
  int  last_word_cycle [MAX_CODEWORDS];
  bit  rule_c_seen [MAX_CODEWORDS];

  function automatic int word_offset(int w);
    return (6 * w + 5) / CHIEN_PAR - 5 / CHIEN_PAR;
  endfunction

  always @(posedge clk) begin
    int          expected_cycle;
    logic [59:0] expected;
    int          symbol;
    if (!rst) begin
      expected_cycle = (out_cw < sent) ? last_cycle[out_cw] + FIRST_OUTPUT + word_offset(out_word) : -1;
      if (now == expected_cycle) begin
        for (int s = 0; s < 6; s++) begin
          symbol = expect_fail[out_cw] ? received[out_cw][6 * out_word + s] : original[out_cw][6 * out_word + s];
          expected[10*s +: 10] = 10'(symbol);
        end
        if (!pcs_valid || pcs_data !== expected || pcs_uncorrectable !== expect_fail[out_cw]) begin
          $error("codeword %0d word %0d cycle %0d: valid %b flag %b data %h expected flag %b data %h",
                 out_cw, out_word, now, pcs_valid, pcs_uncorrectable, pcs_data, expect_fail[out_cw], expected);
          failures++;
        end
        words_checked++;
        if (out_word == WORDS - 1) begin
          last_word_cycle[out_cw] = now;
          out_word = 0;
          out_cw++;
        end else begin
          out_word++;
        end
      end else if (pcs_valid || pcs_data != '0 || pcs_uncorrectable) begin
        $error("cycle %0d: output outside a word slot (valid %b)", now, pcs_valid);
        failures++;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && stat_valid) begin
      if (stat_cw >= out_cw || now != last_word_cycle[stat_cw] + 1 ||
          stat_failed !== expect_fail[stat_cw] ||
          stat_corrected !== 5'(expect_corrected[stat_cw]) ||
          stat_erasures !== 5'(erasure_total[stat_cw])) begin
        $error("status cycle %0d codeword %0d: failed %b corrected %0d erasures %0d, expected %b %0d %0d",
               now, stat_cw, stat_failed, stat_corrected, stat_erasures,
               expect_fail[stat_cw], expect_corrected[stat_cw], erasure_total[stat_cw]);
        failures++;
      end
      if (stat_failed) begin
        failed_codewords++;
      end else begin
        passed_codewords++;
      end
      stat_cw++;
    end else if (stat_corrected != '0 || stat_erasures != '0 || stat_failed) begin
      $error("cycle %0d: status fields set without stat_valid", now);
      failures++;
    end
  end

  // no unknown output after reset (four-state simulators)
  always @(posedge clk) begin
    if (!rst && (^{pcs_valid, pcs_uncorrectable, pcs_data, stat_valid, stat_failed, stat_corrected, stat_erasures}) === 1'bx) begin
      $error("cycle %0d: unknown value on an output: %b %b %h %b %b %h %h", now, pcs_valid, pcs_uncorrectable, pcs_data, stat_valid, stat_failed, stat_corrected, stat_erasures);
      failures++;
    end
  end

  // rule (c) probe: length test and degree test pass, roots differ from L
  always @(posedge clk) begin
    if (out_cw < sent && now == last_cycle[out_cw] + 63 && expect_rule_c[out_cw]) begin
      rule_c_seen[out_cw] = !length_fail && (root_count == 9'(lambda_degree)) && (root_count != 9'(length));
      $display("rule (c) codeword %0d: L %0d deg %0d roots %0d length_fail %b",
               out_cw, length, lambda_degree, root_count, length_fail);
      if (!rule_c_seen[out_cw]) begin
        $error("codeword %0d does not fail by rule (c) alone", out_cw);
        failures++;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic run_until_drained();
    while (stat_cw < sent) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
  endtask

  int first_case;
  int seed = 20240501;

  initial begin
    void'($urandom(seed));
    build_tables();
    build_generator();

    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);

    // clean word, then 1..17 errors
    make_case(0, 0, 1'b0);
    for (int e = 1; e <= 17; e++) begin
      make_case(e, 0, 1'b0);
    end
    // errors and erasures at and below capacity
    make_case(9, 16, 1'b0);
    make_case(9, 16, 1'b0);
    make_case(9, 16, 1'b0);
    make_case(0, 16, 1'b0);
    make_case(10, 14, 1'b0);
    make_case(12, 10, 1'b0);
    make_case(16, 1, 1'b0);
    make_case(16, 2, 1'b0);
    make_case(13, 8, 1'b0);
    make_case(1, 1, 1'b0);
    for (int i = 0; i < 8; i++) begin
      first_case = $urandom_range(16);
      make_case($urandom_range((34 - first_case) / 2), first_case, 1'b0);
    end
    // beyond capacity
    make_case(19, 0, 1'b1);
    make_case(19, 0, 1'b1);
    make_case(10, 16, 1'b1);
    make_case(10, 16, 1'b1);
    make_rule_c_case();
    make_case(17, 0, 1'b0);

    // back to back, alternately with and without idle cycles
    for (int cw = 0; cw < cases; cw++) begin
      send_codeword(cw, cw % 2 == 0);
    end
    run_until_drained();

    // reset in the middle of a read-out, then a fresh codeword
    make_case(5, 3, 1'b0);
    make_case(9, 16, 1'b0);
    send_codeword(cases - 2, 1'b0);
    repeat (120) @(posedge clk);
    rst <= 1'b1;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    out_cw   = cases - 1;
    out_word = 0;
    stat_cw  = cases - 1;
    repeat (300) @(posedge clk);
    send_codeword(cases - 1, 1'b1);
    run_until_drained();

    $display("decoder_chain_tb CHIEN_PAR=%0d ROOT_PAR=%0d: %0d codewords, %0d words checked, %0d decoded, %0d flagged uncorrectable, %0d errors",
             CHIEN_PAR, ROOT_PAR, cases, words_checked, passed_codewords, failed_codewords, failures);
    if (failures == 0 && out_cw == cases && stat_cw == cases) begin
      $display("DECODER CHAIN PASS");
    end else begin
      $display("DECODER CHAIN FAIL");
      $fatal(1, "decoder chain test failed");
    end
    $finish;
  end

endmodule
