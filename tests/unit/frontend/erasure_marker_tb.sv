// ============================================================================
// erasure_marker_tb.sv  Unit test of the marker and list banks
// ============================================================================

`timescale 1ns/1ps

module erasure_marker_tb;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        rst;
  logic        sym_a_valid;
  logic        sym_b_valid;
  logic [5:0]  rel_a;
  logic [5:0]  rel_b;
  logic [9:0]  x_a;
  logic [9:0]  x_b;
  logic        sym_first;
  logic        sym_last;
  logic [5:0]  cfg_threshold;
  logic        cfg_enable;
  logic [20:0] drain_entry;
  logic        drain_valid;
  logic [3:0]  drain_index;
  logic        era_valid;
  logic [9:0]  era_x;

  always #0.5 clk = ~clk;

  erasure_marker u_marker (.*);

  erasure_list_buffer u_list (
    .clk         (clk),
    .rst         (rst),
    .test_enable (1'b0),
    .drain_entry (drain_entry),
    .drain_valid (drain_valid),
    .drain_index (drain_index),
    .era_valid   (era_valid),
    .era_x       (era_x)
  );

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------
  typedef struct {
    int       position;
    bit [5:0] rel;
  } candidate_t;

  candidate_t  candidates [$];
  bit [5:0]    model_threshold;
  bit          model_enable;
  bit [20:0]   expect_drain [int];
  bit [10:0]   expect_era   [int];
  int          now;
  int          errors;
  int          entries_checked;
  int          valid_entries_checked;
  int          lists_checked;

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

  task automatic fail(string what);
    errors++;
    if (errors <= 10) begin
      $display("ERROR in cycle %0d: %s", now, what);
    end
  endtask

  // stable selection of the 16 lowest
  task automatic model_complete(int last_cycle);
    candidate_t sorted [$];
    int         insert_at;
    foreach (candidates[n]) begin
      insert_at = sorted.size();
      while (insert_at > 0 && sorted[insert_at - 1].rel > candidates[n].rel) begin
        insert_at--;
      end
      sorted.insert(insert_at, candidates[n]);
    end
    for (int j = 0; j < 16; j++) begin
      bit [20:0] entry = 21'd0;
      if (j < sorted.size()) begin
        entry = {1'b1, alpha_power(359 - sorted[j].position), sorted[j].rel, 4'd0};
      end
      expect_drain[last_cycle + 2 + j] = entry;
      expect_era[last_cycle + 5 + j]   = entry[20:10];
    end
    lists_checked++;
  endtask

  task automatic model_reset();
    for (int c = now + 1; c < now + 40; c++) begin
      expect_drain.delete(c);
      expect_era.delete(c);
    end
    candidates.delete();
  endtask

  // --------------------------------------------------------------------------
  // Output check, every cycle
  // --------------------------------------------------------------------------
  task automatic check_outputs();
    if (expect_drain.exists(now)) begin
      entries_checked++;
      if (!drain_valid) begin
        fail("drain entry missing");
      end else if (drain_entry !== expect_drain[now]) begin
        fail($sformatf("drain entry %0d is %h, expected %h", drain_index, drain_entry, expect_drain[now]));
      end
    end else if (drain_valid !== 1'b0) begin
      fail("unexpected drain entry");
    end
    if (expect_era.exists(now)) begin
      if (expect_era[now][10]) valid_entries_checked++;
      if ({era_valid, era_x} !== expect_era[now]) begin
        fail($sformatf("solver entry %b/%h, expected %b/%h", era_valid, era_x, expect_era[now][10], expect_era[now][9:0]));
      end
    end else if ({era_valid, era_x} !== 11'd0) begin
      fail($sformatf("solver entry %b/%h outside the window", era_valid, era_x));
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  // rel_mode picks the reliability distribution of a codeword
  int rel_mode;

  function automatic bit [5:0] draw_rel(int position);
    case (rel_mode)
      0: return ($urandom_range(19) == 0) ? 6'($urandom_range(7)) : 6'($urandom_range(63));
      1: return ($urandom_range(9) == 0) ? 6'($urandom_range(3)) : 6'd40;
      2: return ($urandom_range(39) == 0) ? 6'($urandom_range(21, 18)) : 6'd63;
      3: return ($urandom_range(3) == 0) ? 6'($urandom_range(63, 60)) : 6'd63;
      5: return 6'($urandom_range(3));
      6: return 6'(62 - position / 6);
      7: return ($urandom_range(29) == 0) ? 6'($urandom_range(3)) : 6'd40;
      default: return 6'($urandom_range(63));
    endcase
  endfunction

  task automatic idle_inputs();
    sym_a_valid = 0;
    sym_b_valid = 0;
    sym_first   = 0;
    sym_last    = 0;
    rel_a       = 6'($urandom);
    rel_b       = 6'($urandom);
    x_a         = 10'($urandom);
    x_b         = 10'($urandom);
  endtask

  task automatic step();
    @(posedge clk);
    #0.1;
    now++;
    check_outputs();
  endtask

  task automatic idle(int count);
    for (int n = 0; n < count; n++) begin
      idle_inputs();
      rst = 0;
      step();
    end
  endtask

  task automatic beat(int number);
    int position_a;
    idle_inputs();
    position_a  = 6 * (number / 5) + (number % 5);
    sym_a_valid = 1;
    sym_first   = number == 0;
    sym_last    = number == 299;
    rel_a       = draw_rel(position_a);
    x_a         = alpha_power(359 - position_a);
    if (sym_first) begin
      candidates.delete();
      model_threshold = cfg_threshold;
      model_enable    = cfg_enable;
    end
    if (model_enable && rel_a < model_threshold) begin
      candidates.push_back('{position_a, rel_a});
    end
    if (number % 5 == 4) begin
      sym_b_valid = 1;
      rel_b       = draw_rel(position_a + 1);
      x_b         = alpha_power(359 - position_a - 1);
      if (model_enable && rel_b < model_threshold) begin
        candidates.push_back('{position_a + 1, rel_b});
      end
    end
    if (sym_last) begin
      model_complete(now);
    end
    rst = 0;
    step();
  endtask

  task automatic codeword_part(int first_beat, int end_beat, bit gaps);
    for (int n = first_beat; n < end_beat; n++) begin
      if (gaps) begin
        while ($urandom_range(15) == 0) begin
          idle(1);
        end
      end
      beat(n);
    end
  endtask

  task automatic codeword(int count, bit gaps);
    codeword_part(0, count, gaps);
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  initial begin
    errors        = 0;
    now           = 0;
    cfg_threshold = 6'd8;
    cfg_enable    = 1'b1;
    idle_inputs();
    rst = 1;
    repeat (3) step();

    // defaults, fewer than 16 candidates
    rel_mode = 0;
    codeword(300, 1);
    idle(30);

    // more than 16 candidates with ties, back to back
    rel_mode = 1;
    codeword(300, 0);
    codeword(300, 0);
    idle(30);

    // strict threshold
    cfg_threshold = 6'd20;
    rel_mode = 2;
    codeword(300, 1);
    idle(30);

    // enable off, threshold 0, threshold 63
    rel_mode      = 4;
    cfg_enable    = 1'b0;
    codeword(300, 0);
    cfg_enable    = 1'b1;
    cfg_threshold = 6'd0;
    codeword(300, 0);
    cfg_threshold = 6'd63;
    rel_mode      = 3;
    codeword(300, 1);

    // insertion at the front, ties between a and b
    rel_mode = 6;
    codeword(300, 1);
    rel_mode = 5;
    codeword(300, 0);
    idle(30);

    // pending value applies at the next start only
    rel_mode      = 7;
    cfg_threshold = 6'd2;
    codeword_part(0, 100, 0);
    cfg_threshold = 6'd4;
    cfg_enable    = 1'b0;
    codeword_part(100, 300, 0);
    cfg_enable    = 1'b1;
    codeword_part(0, 200, 0);
    cfg_enable    = 1'b0;
    codeword_part(200, 300, 0);
    cfg_enable    = 1'b1;
    idle(30);

    // abandon mid-codeword
    rel_mode = 1;
    codeword(150, 1);
    codeword(300, 1);
    idle(30);

    // abandon during the drain
    codeword(300, 0);
    codeword(9, 0);
    codeword(300, 0);
    codeword(13, 0);
    idle(3);
    codeword(300, 1);
    idle(30);

    // reset during the drain
    codeword(300, 0);
    idle(8);
    rst = 1;
    model_reset();
    step();
    step();
    idle(5);
    codeword(300, 0);
    idle(30);

    if (lists_checked != 17) fail($sformatf("%0d lists modelled", lists_checked));
    $display("erasure_marker_tb: %0d lists, %0d entries, %0d valid entries checked",
             lists_checked, entries_checked, valid_entries_checked);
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
