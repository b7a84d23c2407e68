// ============================================================================
// erasure_list_buffer.sv  Two erasure list banks, write then read back
// ============================================================================

module erasure_list_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic [20:0] drain_entry,
  input  logic        drain_valid,
  input  logic [3:0]  drain_index,

  output logic        era_valid,
  output logic [9:0]  era_x
);

  // --------------------------------------------------------------------------
  // Codeword index
  // --------------------------------------------------------------------------
  logic [2:0] codeword_index;
  logic       read_pending;
  logic [3:0] read_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      codeword_index <= 3'd0;
    end else if (read_pending & (read_index == 4'd15)) begin
      codeword_index <= codeword_index + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Bank input registers
  // --------------------------------------------------------------------------
  // Entry j is written to bank j mod 2 and read back from it one cycle
  // later. Consecutive entries alternate banks, so a bank never sees a
  // write and a read in the same cycle.
  logic [1:0]       bank_ce;
  logic [1:0]       bank_we;
  logic [1:0][5:0]  bank_addr;
  logic [20:0] bank_wdata;
  logic [20:0] bank_rdata [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= drain_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_valid) begin
      read_index <= drain_index;
      bank_wdata <= drain_entry;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (rst) begin
        bank_ce[bank] <= 1'b0;
        bank_we[bank] <= 1'b0;
      end else begin
        bank_ce[bank] <= (drain_valid  & (drain_index[0] == bank[0]))
                       | (read_pending & (read_index[0]  == bank[0]));
        bank_we[bank] <= drain_valid & (drain_index[0] == bank[0]);
      end
      if (drain_valid & (drain_index[0] == bank[0])) begin
        bank_addr[bank] <= {codeword_index, drain_index[3:1]};
      end else begin
        bank_addr[bank] <= {codeword_index, read_index[3:1]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  // A bank is clocked only in the cycles of its chip enable.
  logic [1:0] bank_clk;

  clock_gate u_clock_gate0 (
    .clk         (clk),
    .enable      (bank_ce[0]),
    .test_enable (test_enable),
    .gated_clk   (bank_clk[0])
  );

  clock_gate u_clock_gate1 (
    .clk         (clk),
    .enable      (bank_ce[1]),
    .test_enable (test_enable),
    .gated_clk   (bank_clk[1])
  );

  sram_64x21 u_bank0 (
    .clk   (bank_clk[0]),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[0])
  );

  sram_64x21 u_bank1 (
    .clk   (bank_clk[1]),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[1])
  );

  // --------------------------------------------------------------------------
  // Read data to the solver
  // --------------------------------------------------------------------------
  // No register here: the solver registers the entry in the cycle the bank
  // presents it.
  logic read_issued;
  logic read_bank;
  logic output_active;
  logic output_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued   <= 1'b0;
      output_active <= 1'b0;
    end else begin
      read_issued   <= read_pending;
      output_active <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    read_bank   <= read_index[0];
    output_bank <= read_bank;
  end

  logic [20:0] selected_entry;
  logic [9:0]  unused_fields;

  assign selected_entry = output_bank ? bank_rdata[1] : bank_rdata[0];
  assign unused_fields  = selected_entry[9:0];
  assign era_valid      = output_active & selected_entry[20];
  assign era_x          = {10{output_active}} & selected_entry[19:10];

endmodule
