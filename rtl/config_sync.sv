// ============================================================================
// config_sync.sv  Configuration handshake from ring to core
// ============================================================================

module config_sync (
  input  logic       ring_clk,
  input  logic       ring_rst,
  input  logic       ring_core_rst,
  input  logic [6:0] config_value,
  input  logic       config_written,

  input  logic       clk,
  input  logic       rst,
  output logic [5:0] cfg_threshold,
  output logic       cfg_enable
);

  localparam logic [5:0] THRESHOLD_RESET = 6'd8;

  logic       request;
  logic       resend;
  logic [6:0] send_value;
  logic       acknowledge_ring;
  logic       ring_reset_any;
  logic       launch;
  logic       request_core;
  logic       acknowledge;
  logic       capture;

  // --------------------------------------------------------------------------
  // Ring half
  // --------------------------------------------------------------------------
  assign ring_reset_any = ring_rst | ring_core_rst;
  assign launch         = ~ring_reset_any & ~request & ~acknowledge_ring & (resend | config_written);

  // Either reset drops an open request and marks the value for resend
  always_ff @(posedge ring_clk) begin
    if (ring_reset_any) begin
      request <= 1'b0;
      resend  <= 1'b1;
    end else if (launch) begin
      request <= 1'b1;
      resend  <= 1'b0;
    end else begin
      if (request & acknowledge_ring) begin
        request <= 1'b0;
      end
      if (config_written) begin
        resend <= 1'b1;
      end
    end
  end

  // No reset: the value must stay stable until the core has captured it. The
  // next launch waits for the acknowledge to fall or for a reset of at least
  // three ring cycles, which outlasts any capture in flight.
  always_ff @(posedge ring_clk) begin
    if (launch) begin
      send_value <= config_value;
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_ring)
  );

  // --------------------------------------------------------------------------
  // Core half
  // --------------------------------------------------------------------------
  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  assign capture = request_core & ~acknowledge;

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_core;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable    <= 1'b1;
      cfg_threshold <= THRESHOLD_RESET;
    end else if (capture) begin
      cfg_enable    <= send_value[6];
      cfg_threshold <= send_value[5:0];
    end
  end

endmodule
