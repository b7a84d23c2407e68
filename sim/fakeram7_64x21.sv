// ============================================================================
// fakeram7_64x21.sv  Simulation model of the 64x21 SRAM macro
// ============================================================================

// A write cycle returns the old word on rd_out (read before write), and
// rd_out holds its value while ce_in is low.
module fakeram7_64x21 (
  output logic [20:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [20:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [20:0] memory [64];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
