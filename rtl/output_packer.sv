// ============================================================================
// output_packer.sv  Registered corrected words to the PCS
// ============================================================================

module output_packer (
  input  logic        clk,
  input  logic        rst,
  input  logic [59:0] word_data,
  input  logic        word_valid,
  input  logic        word_uncorrectable,
  output logic [59:0] pcs_data,
  output logic        pcs_valid,
  output logic        pcs_uncorrectable
);

  always_ff @(posedge clk) begin
    if (rst | ~word_valid) begin
      pcs_data          <= '0;
      pcs_valid         <= 1'b0;
      pcs_uncorrectable <= 1'b0;
    end else begin
      pcs_data          <= word_data;
      pcs_valid         <= 1'b1;
      pcs_uncorrectable <= word_uncorrectable;
    end
  end

endmodule
