// ============================================================================
// slicer_bank_tb.sv  Slicer bank against its register equations
// ============================================================================

`timescale 1ns / 1ps

module slicer_bank_tb;

  localparam int LANES  = 6;
  localparam int CYCLES = 60000;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [47:0] rx_sample = '0;
  logic        rx_valid = 1'b0;
  logic        rx_cw_start = 1'b0;
  logic [11:0] dec_level;
  logic [35:0] dec_rel;
  logic        dec_valid;
  logic        dec_start;

  slicer_bank dut (.*);

  always #0.5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Golden model of the register equations
  // --------------------------------------------------------------------------
  int x [LANES];
  int iv;
  int is_start;
  int lev [4];
  int thr [3];
  int dec [LANES];
  int rel [LANES];
  int xd [LANES];
  int dv;
  int ds;
  int err [LANES];
  int ed [LANES];
  int ev;
  int pa [4];
  int pb [4];

  function automatic int floor_divide(int numerator, int denominator);
    int quotient;
    quotient = numerator / denominator;
    if ((numerator % denominator != 0) && (numerator < 0)) begin
      quotient = quotient - 1;
    end
    return quotient;
  endfunction

  function automatic int absolute(int value);
    return (value < 0) ? -value : value;
  endfunction

  task automatic golden_reset();
    lev[0] = -24576;
    lev[1] = -8192;
    lev[2] = 8192;
    lev[3] = 24576;
    thr[0] = -64;
    thr[1] = 0;
    thr[2] = 64;
    iv = 0;
    is_start = 0;
    dv = 0;
    ds = 0;
    ev = 0;
    for (int index = 0; index < 4; index++) begin
      pa[index] = 0;
      pb[index] = 0;
    end
  endtask

  int errors = 0;

  // One clock edge of the model, from the values at the ports before the edge
  task automatic golden_step(logic [47:0] sample_in, logic valid_in, logic start_in, logic reset_in);
    int next_x [LANES];
    int next_lev [4];
    int next_thr [3];
    int next_dec [LANES];
    int next_rel [LANES];
    int next_err [LANES];
    int next_pa [4];
    int next_pb [4];
    int distance;

    for (int lane = 0; lane < LANES; lane++) begin
      next_x[lane] = int'($signed(sample_in[8*lane +: 8]));
    end

    for (int index = 0; index < 3; index++) begin
      next_thr[index] = floor_divide(lev[index] + lev[index + 1], 512);
    end

    for (int lane = 0; lane < LANES; lane++) begin
      next_dec[lane] = 0;
      next_rel[lane] = 63;
      for (int index = 0; index < 3; index++) begin
        if (x[lane] >= thr[index]) begin
          next_dec[lane]++;
        end
        distance = absolute(x[lane] - thr[index]);
        if (distance < next_rel[lane]) begin
          next_rel[lane] = distance;
        end
      end
      next_err[lane] = (dv != 0) ? (xd[lane] * 256 - lev[dec[lane]]) : 0;
    end

    for (int level_index = 0; level_index < 4; level_index++) begin
      next_pa[level_index] = 0;
      next_pb[level_index] = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (ev != 0 && ed[lane] == level_index) begin
          if (lane < 3) begin
            next_pa[level_index] += err[lane];
          end else begin
            next_pb[level_index] += err[lane];
          end
        end
      end
      next_lev[level_index] = lev[level_index] + floor_divide(pa[level_index] + pb[level_index], 256);
      if (next_lev[level_index] < -65536 || next_lev[level_index] > 65535) begin
        $display("TEST FAIL level %0d leaves 17 bits: %0d", level_index, next_lev[level_index]);
        errors++;
      end
    end

    // Register update
    for (int lane = 0; lane < LANES; lane++) begin
      ed[lane] = dec[lane];
      err[lane] = next_err[lane];
      xd[lane] = x[lane];
      dec[lane] = next_dec[lane];
      rel[lane] = next_rel[lane];
      x[lane] = next_x[lane];
    end
    ev = dv;
    dv = iv;
    ds = is_start;
    iv = valid_in ? 1 : 0;
    is_start = (valid_in && start_in) ? 1 : 0;
    for (int index = 0; index < 4; index++) begin
      pa[index] = next_pa[index];
      pb[index] = next_pb[index];
      lev[index] = next_lev[index];
    end
    for (int index = 0; index < 3; index++) begin
      thr[index] = next_thr[index];
    end

    if (reset_in) begin
      golden_reset();
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  int true_level [4] = '{-100, -35, 30, 105};

  function automatic logic [7:0] draw_sample(int mode);
    int value;
    if (mode == 1) begin
      value = $urandom_range(255);
      return 8'(value);
    end
    value = true_level[$urandom_range(3)] + int'($urandom_range(40)) - 20;
    if (mode == 2) begin
      value = value * 2;
    end
    if (value > 127) begin
      value = 127;
    end
    if (value < -128) begin
      value = -128;
    end
    return 8'(value);
  endfunction

  logic [47:0] next_sample;
  logic        next_valid;
  logic        next_start;
  logic        next_reset;
  int          mode;
  int          compared = 0;
  int          lowest_level = 0;

  initial begin
    golden_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      x[lane] = 0;
      xd[lane] = 0;
      dec[lane] = 0;
      rel[lane] = 0;
      err[lane] = 0;
      ed[lane] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      mode = (cycle / 5000) % 3;
      for (int lane = 0; lane < LANES; lane++) begin
        next_sample[8*lane +: 8] = draw_sample(mode);
      end

      // Long run of -128 at the end drives level 0 below -128.0
      if (cycle >= CYCLES - 8000) begin
        next_sample = {LANES{8'h80}};
      end
      if (cycle < 20000 || cycle >= CYCLES - 8000) begin
        next_valid = (cycle % 16) != 15;
      end else if (cycle < 40000) begin
        next_valid = 1'b1;
      end else begin
        next_valid = ($urandom_range(3) != 0);
      end
      next_start = ($urandom_range(30) == 0);
      next_reset = (cycle < 4) || ((cycle % 7919) < 3 && cycle > 100 && cycle < CYCLES - 8000) || ($urandom_range(20000) == 0 && cycle < CYCLES - 8000);

      // Drive the ports away from the edge
      rx_sample = next_sample;
      rx_valid = next_valid;
      rx_cw_start = next_start;
      rst = next_reset;

      @(posedge clk);
      golden_step(next_sample, next_valid, next_start, next_reset);
      #0.1;

      // Compare after the edge
      if (cycle > 4) begin
        if (dec_valid !== (dv != 0) || dec_start !== (ds != 0)) begin
          $display("TEST FAIL cycle %0d valid/start %b%b expected %0d%0d", cycle, dec_valid, dec_start, dv, ds);
          errors++;
        end
        for (int index = 0; index < 4; index++) begin
          if (int'(dut.level[index]) != lev[index]) begin
            $display("TEST FAIL cycle %0d level %0d = %0d expected %0d", cycle, index, dut.level[index], lev[index]);
            errors++;
          end
        end
        if (dv != 0) begin
          compared++;
          for (int lane = 0; lane < LANES; lane++) begin
            if (int'(dec_level[2*lane +: 2]) != dec[lane] || int'(dec_rel[6*lane +: 6]) != rel[lane]) begin
              $display("TEST FAIL cycle %0d lane %0d decision %0d/%0d reliability %0d/%0d", cycle, lane,
                       dec_level[2*lane +: 2], dec[lane], dec_rel[6*lane +: 6], rel[lane]);
              errors++;
            end
          end
        end
      end
      // Levels settle near the true levels of the noisy phases
      if (cycle % 15000 == 4999 && cycle < CYCLES - 8000) begin
        for (int index = 0; index < 4; index++) begin
          if (absolute(lev[index] - true_level[index] * 256) > 5 * 256) begin
            $display("TEST FAIL cycle %0d level %0d at %0d, far from %0d", cycle, index, lev[index], true_level[index] * 256);
            errors++;
          end
        end
      end

      if (lev[0] < lowest_level) begin
        lowest_level = lev[0];
      end

      if (errors > 10) begin
        break;
      end
    end

    $display("levels at the end: %0d %0d %0d %0d", lev[0], lev[1], lev[2], lev[3]);
    $display("valid beats compared: %0d", compared);
    if (lowest_level >= -32768) begin
      $display("TEST FAIL level 0 never went below -128.0 (lowest %0d)", lowest_level);
      errors++;
    end
    if (errors == 0 && compared > 40000) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
