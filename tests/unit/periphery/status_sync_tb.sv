// ============================================================================
// status_sync_tb.sv  Counter snapshot hold register across resets
// ============================================================================

`timescale 1ns / 1ps

module status_sync_tb;

  // --------------------------------------------------------------------------
  // Clocks and resets as the top builds them
  // --------------------------------------------------------------------------
  // Core posedges fall on x.5 ns. The ring phase keeps ring edges off them,
  // and a ring half period other than 5 ns makes the phase drift instead.
  localparam realtime CORE_HALF = 0.5;
  localparam realtime RESET_MIN = 40.0;
  localparam realtime SETTLE    = 400.0;

  real ring_half  = 5.0;
  real ring_phase = 3.2;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_sync_q;
  logic ring_core_sync_q;
  logic ring_sync_q;
  logic rst;
  logic ring_rst;
  logic ring_core_rst;

  initial begin
    void'($value$plusargs("ring_half=%f", ring_half));
    void'($value$plusargs("ring_phase=%f", ring_phase));
    #(ring_phase);
    forever begin
      ring_clk = ~ring_clk;
      #(ring_half);
    end
  end

  always #CORE_HALF clk = ~clk;

  sync_2ff u_core_reset_sync      (.clk(clk),      .d(rst_n),      .q(core_sync_q));
  sync_2ff u_ring_core_reset_sync (.clk(ring_clk), .d(rst_n),      .q(ring_core_sync_q));
  sync_2ff u_ring_reset_sync      (.clk(ring_clk), .d(ring_rst_n), .q(ring_sync_q));

  assign rst           = ~core_sync_q;
  assign ring_core_rst = ~ring_core_sync_q;
  assign ring_rst      = ~ring_sync_q;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic        stat_valid = 1'b0;
  logic [4:0]  stat_corrected = '0;
  logic [4:0]  stat_erasures = '0;
  logic        stat_failed = 1'b0;
  logic [31:0] copy_corrected;
  logic [31:0] copy_erasures;
  logic [31:0] copy_failed;

  status_sync dut (.*);

  // --------------------------------------------------------------------------
  // Bookkeeping
  // --------------------------------------------------------------------------
  int errors = 0;

  task automatic fail(string message);
    $display("TEST FAIL %0t: %s", $realtime, message);
    errors++;
    if (errors > 20) begin
      $display("TEST FAIL too many errors");
      $finish;
    end
  endtask

  function automatic logic [95:0] hold_value();
    return {dut.hold_corrected, dut.hold_erasures, dut.hold_failed};
  endfunction

  function automatic logic [95:0] copy_value();
    return {copy_corrected, copy_erasures, copy_failed};
  endfunction

  // --------------------------------------------------------------------------
  // Hold register stable from the acknowledge to the request's fall
  // --------------------------------------------------------------------------
  bit      window_open = 1'b0;
  realtime acknowledge_rise = -1.0;
  realtime request_fall = -1.0;

  always @(posedge clk) begin
    logic [95:0] hold_before;
    logic        acknowledge_before;
    bit          open_before;
    hold_before        = hold_value();
    acknowledge_before = dut.acknowledge;
    open_before        = window_open;
    #0.01;
    if (open_before && hold_value() !== hold_before) begin
      fail($sformatf("hold register changed from %h to %h between the acknowledge and the fall of the request (core reset %b)",
                     hold_before, hold_value(), rst));
    end
    if (!acknowledge_before && dut.acknowledge) begin
      window_open = 1'b1;
      acknowledge_rise = $realtime - 0.01;
    end
  end

  // --------------------------------------------------------------------------
  // Ring copies: the snapshot taken before a reset, or 0
  // --------------------------------------------------------------------------
  logic [95:0] expected_copy = '0;
  bit          check_copies = 1'b0;
  int          copies_in_core_reset = 0;
  int          copies_checked = 0;

  always @(posedge ring_clk) begin
    logic [95:0] copy_before;
    logic        request_before;
    logic        copying;
    logic        reset_before;
    copy_before    = copy_value();
    request_before = dut.request;
    copying        = dut.request & dut.acknowledge_ring & ~ring_rst & ~ring_core_rst;
    reset_before   = ring_rst | ring_core_rst;
    if (copying && rst) begin
      copies_in_core_reset++;
    end
    #0.01;
    if (request_before && !dut.request) begin
      window_open = 1'b0;
      request_fall = $realtime - 0.01;
    end
    if (reset_before && copy_value() !== '0) begin
      fail($sformatf("ring copies %h after a ring edge in reset", copy_value()));
    end
    if (check_copies && copy_value() !== copy_before) begin
      copies_checked++;
      if (copy_value() !== expected_copy && copy_value() !== '0) begin
        fail($sformatf("ring copies %h, expected the snapshot %h or 0", copy_value(), expected_copy));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counter stimulus
  // --------------------------------------------------------------------------
  longint unsigned count [3];

  // Non-zero counts, ERASURES ending in 0xF
  task automatic load_counters();
    int pulses;
    pulses = 20 + $urandom_range(30);
    for (int pulse = 0; pulse < pulses; pulse++) begin
      @(negedge clk);
      stat_valid     = 1'b1;
      stat_corrected = 5'($urandom_range(25));
      stat_erasures  = 5'($urandom_range(16));
      stat_failed    = (pulse == 0) ? 1'b1 : 1'($urandom_range(1));
      if (pulse == pulses - 1) begin
        stat_erasures = 5'((15 - count[1]) % 16);
        if (count[0] == 0 && stat_corrected == 0) begin
          stat_corrected = 5'd1;
        end
      end
      count[0] = (count[0] + stat_corrected) % (64'd1 << 32);
      count[1] = (count[1] + stat_erasures) % (64'd1 << 32);
      count[2] = (count[2] + stat_failed) % (64'd1 << 32);
      @(negedge clk);
      stat_valid = 1'b0;
    end
    #SETTLE;
    if (copy_value() !== {32'(count[0]), 32'(count[1]), 32'(count[2])}) begin
      fail($sformatf("ring copies %h after the counts settled, expected %h",
                     copy_value(), {32'(count[0]), 32'(count[1]), 32'(count[2])}));
    end
  endtask

  // --------------------------------------------------------------------------
  // One handshake with a reset at a chosen core cycle
  // --------------------------------------------------------------------------
  // The ring raises the request one ring period after the edge at which it
  // sees the acknowledge fall. The core takes it through two flip-flops and
  // acknowledges at the next edge, so the acknowledge rises at the third core
  // edge after the request. offset is counted in core cycles from that edge
  // to the first edge that samples the reset low (E1).
  localparam int KIND_CORE = 0;
  localparam int KIND_RING = 1;
  localparam int KIND_BOTH = 2;

  int in_window [3];
  int before_window [3];

  task automatic handshake_reset(int kind, int offset, realtime length);
    logic    acknowledge_before;
    realtime ring_edge;
    realtime request_rise;
    realtime predicted;
    realtime fall_at;
    realtime first_edge;
    bit      open_at_reset;

    do begin
      @(posedge ring_clk);
      acknowledge_before = dut.acknowledge_ring;
      ring_edge = $realtime;
      #0.01;
    end while (!(acknowledge_before && !dut.acknowledge_ring && !dut.request));

    request_rise = ring_edge + 2.0 * ring_half;
    first_edge   = CORE_HALF + $floor(request_rise - CORE_HALF) + 1.0;
    predicted    = first_edge + 2.0;
    fall_at      = predicted + offset - 0.3;
    if (fall_at <= $realtime) begin
      fail($sformatf("offset %0d lies before the handshake", offset));
      return;
    end
    expected_copy = {32'(count[0]), 32'(count[1]), 32'(count[2])};
    check_copies = 1'b1;
    #(fall_at - $realtime);

    case (kind)
      KIND_CORE: rst_n = 1'b0;
      KIND_RING: ring_rst_n = 1'b0;
      default: begin
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
      end
    endcase

    // Window state at E2, when the synchronized reset takes hold
    @(posedge clk);
    @(posedge clk);
    #0.02;
    open_at_reset = window_open;
    if (offset >= -1 && (acknowledge_rise < predicted - 0.005 || acknowledge_rise > predicted + 0.005)) begin
      fail($sformatf("stimulus: acknowledge rose at %0.3f, predicted %0.3f", acknowledge_rise, predicted));
    end
    if (open_at_reset) begin
      in_window[kind]++;
    end else begin
      before_window[kind]++;
    end

    #(fall_at + length - $realtime);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    #SETTLE;
    check_copies = 1'b0;
    if (kind != KIND_RING) begin
      count = '{0, 0, 0};
    end
    if (copy_value() !== {32'(count[0]), 32'(count[1]), 32'(count[2])}) begin
      fail($sformatf("reset kind %0d at offset %0d: ring copies %h after the reset, expected %h",
                     kind, offset, copy_value(), {32'(count[0]), 32'(count[1]), 32'(count[2])}));
    end
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  realtime window_ns;
  realtime lengths [2] = '{RESET_MIN, 150.0};

  initial begin
    int last_offset;

    count = '{0, 0, 0};
    in_window = '{0, 0, 0};
    before_window = '{0, 0, 0};
    #100.0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #200.0;

    // Window of an undisturbed handshake
    load_counters();
    @(negedge dut.request);
    #0.1;
    window_ns = request_fall - acknowledge_rise;
    last_offset = int'($ceil(window_ns)) + 3;
    $display("ring half period %0.3f ns, acknowledge to request fall %0.3f ns", ring_half, window_ns);
    if (window_ns < 10.0 || window_ns > 50.0) begin
      fail("no undisturbed handshake measured");
    end

    // Sweep: a reset in each core cycle from before the acknowledge to
    // after the request falls, each kind, minimum and long
    for (int kind = 0; kind < 3; kind++) begin
      foreach (lengths[index]) begin
        for (int offset = -6; offset <= last_offset; offset++) begin
          load_counters();
          handshake_reset(kind, offset, lengths[index]);
        end
      end
    end

    $display("resets with the hold window open: core %0d, ring %0d, both %0d; before it: %0d, %0d, %0d",
             in_window[0], in_window[1], in_window[2], before_window[0], before_window[1], before_window[2]);
    $display("ring copies while the core reset was active %0d, copy changes checked %0d",
             copies_in_core_reset, copies_checked);
    if (in_window[KIND_CORE] < 2 * int'(window_ns) - 4 || copies_in_core_reset == 0) begin
      fail("core reset inside the hold window not reached");
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
