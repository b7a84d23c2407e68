// ============================================================================
// scan_shift_tb.sv  Shift-mode bench around the fec_rx netlist
// ============================================================================
`timescale 1ns/10ps

module scan_shift_tb;

  parameter int CYCLES = 2048;

  logic       clk      = 1'b0;
  logic       ring_clk = 1'b0;
  logic [7:0] scan_in  = 8'd0;
  wire  [7:0] scan_out;
  logic [7:0] stimulus [CYCLES];
  integer     response;

  // both clocks at the shift period, in phase
  always #5 clk      = ~clk;
  always #5 ring_clk = ~ring_clk;

  fec_rx dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .ring_clk          (ring_clk),
    .ring_rst_n        (1'b1),
    .rx_sample         (48'd0),
    .rx_valid          (1'b0),
    .rx_cw_start       (1'b0),
    .ring_in           (16'd0),
    .ring_in_valid     (1'b0),
    .ring_node_id      (2'd0),
    .scan_en           (1'b1),
    .scan_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .pcs_data          (),
    .pcs_valid         (),
    .pcs_uncorrectable (),
    .ring_out          (),
    .ring_out_valid    ()
  );

  // sample and drive 1 ns after each falling edge
  initial begin
    $readmemb("stimulus.mem", stimulus);
    response = $fopen("response.txt", "w");
    #1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      $fdisplay(response, "%b", scan_out);
      scan_in = stimulus[cycle];
      #10;
    end

    $fclose(response);
    $display("SCAN_SHIFT DONE %0d cycles", CYCLES);
    $finish;
  end

endmodule
