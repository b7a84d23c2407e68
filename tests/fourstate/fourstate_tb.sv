// ============================================================================
// fourstate_tb.sv  Control outputs known after reset, four-state
// ============================================================================
`timescale 1ns/1ps

module fourstate_tb;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n;
  logic        ring_rst_n;
  logic [47:0] rx_sample;
  logic        rx_valid;
  logic        rx_cw_start;
  logic [15:0] ring_in;
  logic        ring_in_valid;
  logic [59:0] pcs_data;
  logic        pcs_valid;
  logic        pcs_uncorrectable;
  logic [15:0] ring_out;
  logic        ring_out_valid;
  logic [7:0]  scan_out;

  fec_rx dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .rx_sample         (rx_sample),
    .rx_valid          (rx_valid),
    .rx_cw_start       (rx_cw_start),
    .pcs_data          (pcs_data),
    .pcs_valid         (pcs_valid),
    .pcs_uncorrectable (pcs_uncorrectable),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_node_id      (2'd1),
    .ring_in           (ring_in),
    .ring_in_valid     (ring_in_valid),
    .ring_out          (ring_out),
    .ring_out_valid    (ring_out_valid),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out)
  );

  always #0.5 clk = ~clk;

  initial begin
    #2.3;
    forever #5 ring_clk = ~ring_clk;
  end

  // --------------------------------------------------------------------------
  // Reset at the minimum length, then idle traffic
  // --------------------------------------------------------------------------
  // Every register starts unknown. Both resets are held for 40 ns, the
  // specification's minimum, and the data inputs stay unknown until then.
  integer errors = 0;
  integer checks = 0;

  initial begin
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    rx_sample     = 'x;
    rx_valid      = 1'bx;
    rx_cw_start   = 1'bx;
    ring_in       = 'x;
    ring_in_valid = 1'bx;

    #40;
    rx_valid      = 1'b0;
    rx_cw_start   = 1'b0;
    ring_in       = 16'h0000;
    ring_in_valid = 1'b0;
    rst_n         = 1'b1;
    ring_rst_n    = 1'b1;

    // Past both synchronizers and the ring output register
    #40;
    repeat (400) begin
      @(negedge clk);
      checks = checks + 1;
      // Each output on its own: Icarus 13 misreports $isunknown of a concatenation
      if ($isunknown(pcs_valid) || $isunknown(pcs_uncorrectable) || $isunknown(ring_out_valid) || $isunknown(scan_out)) begin
        errors = errors + 1;
        if (errors < 5) begin
          $display("FOURSTATE FAIL %0t: pcs_valid %b pcs_uncorrectable %b ring_out_valid %b scan_out %b",
                   $time, pcs_valid, pcs_uncorrectable, ring_out_valid, scan_out);
        end
      end
      if (pcs_valid === 1'b0 && $isunknown(pcs_data)) begin
        errors = errors + 1;
        if (errors < 5) begin
          $display("FOURSTATE FAIL %0t: pcs_data unknown while pcs_valid is low", $time);
        end
      end
    end

    if (errors == 0) begin
      $display("FOURSTATE PASS after %0d checks", checks);
    end else begin
      $display("FOURSTATE FAIL %0d of %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
