// ============================================================================
// status_sync.sv  Decoder counters and their snapshot into the ring
// ============================================================================

module status_sync (
  input  logic        clk,
  input  logic        rst,
  input  logic        stat_valid,
  input  logic [4:0]  stat_corrected,
  input  logic [4:0]  stat_erasures,
  input  logic        stat_failed,

  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_core_rst,
  output logic [31:0] copy_corrected,
  output logic [31:0] copy_erasures,
  output logic [31:0] copy_failed
);

  logic        status_valid;
  logic [4:0]  status_corrected;
  logic [4:0]  status_erasures;
  logic        status_failed;
  logic [31:0] count_corrected;
  logic [31:0] count_erasures;
  logic [31:0] count_failed;
  logic [31:0] hold_corrected;
  logic [31:0] hold_erasures;
  logic [31:0] hold_failed;
  logic        request;
  logic        request_core;
  logic        acknowledge;
  logic        acknowledge_ring;
  logic        capture;
  logic        ring_reset_any;

  // --------------------------------------------------------------------------
  // Status input register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      status_valid <= 1'b0;
    end else begin
      status_valid <= stat_valid;
    end
  end

  always_ff @(posedge clk) begin
    status_corrected <= stat_corrected;
    status_erasures  <= stat_erasures;
    status_failed    <= stat_failed;
  end

  // --------------------------------------------------------------------------
  // Core counters
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      count_corrected <= 32'd0;
      count_erasures  <= 32'd0;
      count_failed    <= 32'd0;
    end else if (status_valid) begin
      count_corrected <= count_corrected + 32'(status_corrected);
      count_erasures  <= count_erasures + 32'(status_erasures);
      count_failed    <= count_failed + 32'(status_failed);
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot, core half
  // --------------------------------------------------------------------------
  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  // The core reset clears the acknowledge while the request may still be
  // high. Without the reset term the capture would fire again in the reset
  // and rewrite the hold register while the ring may be copying it.
  assign capture = request_core & ~acknowledge & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_core;
    end
  end

  // No reset: the ring may be sampling the hold register when the core
  // reset arrives, so it changes only on a capture.
  always_ff @(posedge clk) begin
    if (capture) begin
      hold_corrected <= count_corrected;
      hold_erasures  <= count_erasures;
      hold_failed    <= count_failed;
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot, ring half
  // --------------------------------------------------------------------------
  sync_2ff u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_ring)
  );

  assign ring_reset_any = ring_rst | ring_core_rst;

  always_ff @(posedge ring_clk) begin
    if (ring_reset_any) begin
      request <= 1'b0;
    end else if (~request & ~acknowledge_ring) begin
      request <= 1'b1;
    end else if (request & acknowledge_ring) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset_any) begin
      copy_corrected <= 32'd0;
      copy_erasures  <= 32'd0;
      copy_failed    <= 32'd0;
    end else if (request & acknowledge_ring) begin
      copy_corrected <= hold_corrected;
      copy_erasures  <= hold_erasures;
      copy_failed    <= hold_failed;
    end
  end

endmodule
