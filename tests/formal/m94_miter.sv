// ============================================================================
// m94_miter.sv  Proof that mutant 94 (stat_valid stuck at 1) changes nothing
// ============================================================================
// Two copies of the status path, decode_control and status_sync, share every
// input and start in the same state: the gold copy as written, the other with
// the register stat_valid of decode_control stuck at 1. The core reset is
// asserted at the first core clock edge, as the reset rules of the interface
// require. Both clocks are free. The outputs of the pair are the counter
// copies read by the ring and the decision outputs; the proof asserts that they
// are equal in every state after that edge. With INVARIANTS defined, it also
// asserts the invariants that make the equality inductive:
//   - the status fields are zero whenever the gold stat_valid is low;
//   - where the mutant counts and the gold does not, the fields are zero;
//   - every register of the two copies is equal, stat_valid and status_valid
//     aside.
module m94_miter (
  input logic       clk,
  input logic       ring_clk,
  input logic       rst,
  input logic       ring_rst,
  input logic       ring_core_rst,
  input logic       sym_last,
  input logic       length_fail,
  input logic [5:0] length,
  input logic [4:0] lambda_degree,
  input logic [4:0] erasure_count,
  input logic [8:0] root_count,
  input logic       word_last,
  input logic [8:0] corrected_count
);

  logic        gold_solver_load, mut_solver_load;
  logic        gold_decode_start, mut_decode_start;
  logic        gold_decode_fail, mut_decode_fail;
  logic        gold_stat_valid, mut_stat_valid;
  logic [4:0]  gold_stat_corrected, mut_stat_corrected;
  logic [4:0]  gold_stat_erasures, mut_stat_erasures;
  logic        gold_stat_failed, mut_stat_failed;
  logic [31:0] gold_copy_corrected, mut_copy_corrected;
  logic [31:0] gold_copy_erasures, mut_copy_erasures;
  logic [31:0] gold_copy_failed, mut_copy_failed;

  decode_control_gold u_gold_control (
    .clk (clk), .rst (rst), .sym_last (sym_last),
    .solver_load (gold_solver_load), .decode_start (gold_decode_start),
    .length_fail (length_fail), .length (length), .lambda_degree (lambda_degree),
    .erasure_count (erasure_count), .root_count (root_count),
    .decode_fail (gold_decode_fail), .word_last (word_last),
    .corrected_count (corrected_count), .stat_valid (gold_stat_valid),
    .stat_corrected (gold_stat_corrected), .stat_erasures (gold_stat_erasures),
    .stat_failed (gold_stat_failed)
  );

  decode_control_m94 u_mut_control (
    .clk (clk), .rst (rst), .sym_last (sym_last),
    .solver_load (mut_solver_load), .decode_start (mut_decode_start),
    .length_fail (length_fail), .length (length), .lambda_degree (lambda_degree),
    .erasure_count (erasure_count), .root_count (root_count),
    .decode_fail (mut_decode_fail), .word_last (word_last),
    .corrected_count (corrected_count), .stat_valid (mut_stat_valid),
    .stat_corrected (mut_stat_corrected), .stat_erasures (mut_stat_erasures),
    .stat_failed (mut_stat_failed)
  );

  status_sync u_gold_status (
    .clk (clk), .rst (rst), .stat_valid (gold_stat_valid),
    .stat_corrected (gold_stat_corrected), .stat_erasures (gold_stat_erasures),
    .stat_failed (gold_stat_failed), .ring_clk (ring_clk), .ring_rst (ring_rst),
    .ring_core_rst (ring_core_rst), .copy_corrected (gold_copy_corrected),
    .copy_erasures (gold_copy_erasures), .copy_failed (gold_copy_failed)
  );

  status_sync u_mut_status (
    .clk (clk), .rst (rst), .stat_valid (mut_stat_valid),
    .stat_corrected (mut_stat_corrected), .stat_erasures (mut_stat_erasures),
    .stat_failed (mut_stat_failed), .ring_clk (ring_clk), .ring_rst (ring_rst),
    .ring_core_rst (ring_core_rst), .copy_corrected (mut_copy_corrected),
    .copy_erasures (mut_copy_erasures), .copy_failed (mut_copy_failed)
  );

  // --------------------------------------------------------------------------
  // Start: one state for both copies, core reset at the first core edge
  // --------------------------------------------------------------------------
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
      assume (u_gold_control.schedule_cycle == u_mut_control.schedule_cycle);
      assume (u_gold_control.solver_load    == u_mut_control.solver_load);
      assume (u_gold_control.decode_start   == u_mut_control.decode_start);
      assume (u_gold_control.decode_fail    == u_mut_control.decode_fail);
      assume (u_gold_control.erasures_held  == u_mut_control.erasures_held);
      assume (u_gold_control.last_word_out  == u_mut_control.last_word_out);
      assume (u_gold_control.stat_corrected == u_mut_control.stat_corrected);
      assume (u_gold_control.stat_erasures  == u_mut_control.stat_erasures);
      assume (u_gold_control.stat_failed    == u_mut_control.stat_failed);
      assume (u_gold_status.status_valid     == u_mut_status.status_valid);
      assume (u_gold_status.status_corrected == u_mut_status.status_corrected);
      assume (u_gold_status.status_erasures  == u_mut_status.status_erasures);
      assume (u_gold_status.status_failed    == u_mut_status.status_failed);
      assume (u_gold_status.count_corrected  == u_mut_status.count_corrected);
      assume (u_gold_status.count_erasures   == u_mut_status.count_erasures);
      assume (u_gold_status.count_failed     == u_mut_status.count_failed);
      assume (u_gold_status.hold_corrected   == u_mut_status.hold_corrected);
      assume (u_gold_status.hold_erasures    == u_mut_status.hold_erasures);
      assume (u_gold_status.hold_failed      == u_mut_status.hold_failed);
      assume (u_gold_status.acknowledge      == u_mut_status.acknowledge);
      assume (u_gold_status.request          == u_mut_status.request);
      assume (u_gold_status.copy_corrected   == u_mut_status.copy_corrected);
      assume (u_gold_status.copy_erasures    == u_mut_status.copy_erasures);
      assume (u_gold_status.copy_failed      == u_mut_status.copy_failed);
      assume (u_gold_status.u_request_sync.stage1     == u_mut_status.u_request_sync.stage1);
      assume (u_gold_status.u_request_sync.stage2     == u_mut_status.u_request_sync.stage2);
      assume (u_gold_status.u_acknowledge_sync.stage1 == u_mut_status.u_acknowledge_sync.stage1);
      assume (u_gold_status.u_acknowledge_sync.stage2 == u_mut_status.u_acknowledge_sync.stage2);
    end
  end

  // --------------------------------------------------------------------------
  // Outputs of the pair
  // --------------------------------------------------------------------------
  always_comb begin
    if (started) begin
      assert (gold_copy_corrected == mut_copy_corrected);
      assert (gold_copy_erasures  == mut_copy_erasures);
      assert (gold_copy_failed    == mut_copy_failed);
      assert (gold_solver_load    == mut_solver_load);
      assert (gold_decode_start   == mut_decode_start);
      assert (gold_decode_fail    == mut_decode_fail);
    end
  end

`ifdef INVARIANTS
  always_comb begin
    if (started) begin
      if (!gold_stat_valid) begin
        assert (gold_stat_corrected == 5'd0);
        assert (gold_stat_erasures  == 5'd0);
        assert (!gold_stat_failed);
      end
      if (u_gold_status.status_valid) begin
        assert (u_mut_status.status_valid);
      end
      if (u_mut_status.status_valid && !u_gold_status.status_valid) begin
        assert (u_gold_status.status_corrected == 5'd0);
        assert (u_gold_status.status_erasures  == 5'd0);
        assert (!u_gold_status.status_failed);
      end
      assert (u_gold_control.schedule_cycle == u_mut_control.schedule_cycle);
      assert (u_gold_control.decode_fail    == u_mut_control.decode_fail);
      assert (u_gold_control.erasures_held  == u_mut_control.erasures_held);
      assert (u_gold_control.last_word_out  == u_mut_control.last_word_out);
      assert (gold_stat_corrected == mut_stat_corrected);
      assert (gold_stat_erasures  == mut_stat_erasures);
      assert (gold_stat_failed    == mut_stat_failed);
      assert (u_gold_status.status_corrected == u_mut_status.status_corrected);
      assert (u_gold_status.status_erasures  == u_mut_status.status_erasures);
      assert (u_gold_status.status_failed    == u_mut_status.status_failed);
      assert (u_gold_status.count_corrected  == u_mut_status.count_corrected);
      assert (u_gold_status.count_erasures   == u_mut_status.count_erasures);
      assert (u_gold_status.count_failed     == u_mut_status.count_failed);
      assert (u_gold_status.hold_corrected   == u_mut_status.hold_corrected);
      assert (u_gold_status.hold_erasures    == u_mut_status.hold_erasures);
      assert (u_gold_status.hold_failed      == u_mut_status.hold_failed);
      assert (u_gold_status.acknowledge      == u_mut_status.acknowledge);
      assert (u_gold_status.request          == u_mut_status.request);
      assert (u_gold_status.u_request_sync.stage1     == u_mut_status.u_request_sync.stage1);
      assert (u_gold_status.u_request_sync.stage2     == u_mut_status.u_request_sync.stage2);
      assert (u_gold_status.u_acknowledge_sync.stage1 == u_mut_status.u_acknowledge_sync.stage1);
      assert (u_gold_status.u_acknowledge_sync.stage2 == u_mut_status.u_acknowledge_sync.stage2);
    end
  end
`endif

endmodule
