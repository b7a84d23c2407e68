// ============================================================================
// symbol_buffer.sv  Four rotating symbol banks, one per codeword
// ============================================================================

module symbol_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic [59:0] word,
  input  logic        word_valid,
  input  logic [5:0]  word_addr,
  input  logic        sym_last,

  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [59:0] rd_data
);

  // --------------------------------------------------------------------------
  // Bank rotation
  // --------------------------------------------------------------------------
  logic [1:0] write_bank;
  logic [1:0] read_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_bank <= 2'd0;
      read_bank  <= 2'd0;
    end else if (sym_last) begin
      write_bank <= write_bank + 2'd1;
      read_bank  <= write_bank;
    end
  end

  // --------------------------------------------------------------------------
  // Write pipeline
  // --------------------------------------------------------------------------
  // Two register stages carry the word from the packer to the banks. The
  // bank index travels with the word, so the rotation at the last word
  // does not move it.
  logic        stage1_valid;
  logic [1:0]  stage1_bank;
  logic [5:0]  stage1_addr;
  logic [59:0] stage1_word;
  logic [3:0]  stage2_write;
  logic [5:0]  stage2_addr;
  logic [59:0] stage2_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_write <= 4'd0;
    end else begin
      stage1_valid <= word_valid;
      for (int bank = 0; bank < 4; bank++) begin
        stage2_write[bank] <= stage1_valid & (stage1_bank == 2'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      stage1_bank <= write_bank;
      stage1_addr <= word_addr;
      stage1_word <= word;
    end
    if (stage1_valid) begin
      stage2_addr <= stage1_addr;
      stage2_word <= stage1_word;
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  // A bank is read only during read-out of its own codeword, and the
  // next three codewords are written to the other banks, so one bank never
  // sees a read and a write in the same cycle.
  logic [3:0]  bank_ce;
  logic [6:0]  bank_addr  [4];
  logic [63:0] bank_rdata [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_ce[bank]   = stage2_write[bank] | (rd_en & (read_bank == 2'(bank)));
      bank_addr[bank] = stage2_write[bank] ? {1'b0, stage2_addr} : {1'b0, rd_addr};
    end
  end

  // Each bank is clocked only in the cycles that access it. The enable is
  // also the bank's chip enable, so the bank sees the same edges as before.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic bank_clk;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (bank_ce[bank]),
      .test_enable (test_enable),
      .gated_clk   (bank_clk)
    );

    sram_128x64 u_bank (
      .clk   (bank_clk),
      .ce    (bank_ce[bank]),
      .we    (stage2_write[bank]),
      .addr  (bank_addr[bank]),
      .wdata ({4'd0, stage2_word}),
      .rdata (bank_rdata[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Read data register
  // --------------------------------------------------------------------------
  logic read_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_taken <= 1'b0;
    end else begin
      read_taken <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (read_taken) begin
      rd_data <= bank_rdata[read_bank][59:0];
    end
  end

endmodule
