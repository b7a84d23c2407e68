// ============================================================================
// sync_2ff_jitter.sv  Synchronizer model with random resolution delay
// ============================================================================

// Stands in for the synchronizer in the crossing tests. A bit that changed
// since the last edge is taken one edge late at random, as a first stage that
// went metastable and resolved to the old value would.
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] previous;
  logic [WIDTH-1:0] late;

  always_ff @(posedge clk) begin
    late = WIDTH'($urandom) & (d ^ previous);
    stage1   <= (d & ~late) | (stage1 & late);
    stage2   <= stage1;
    previous <= d;
  end

  assign q = stage2;

endmodule
