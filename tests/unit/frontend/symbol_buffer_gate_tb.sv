// ============================================================================
// symbol_buffer_gate_tb.sv  Symbol bank clock gates against bank accesses
// ============================================================================

`timescale 1ns/1ps

module symbol_buffer_gate_tb;

  localparam int BANKS      = 4;
  localparam int WORDS      = 60;
  localparam int READ_START = 50;
  localparam int READ_GAP   = 3;
  localparam int RESET      = 40;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        test_enable = 1'b0;
  logic [59:0] word = '0;
  logic        word_valid = 1'b0;
  logic [5:0]  word_addr = '0;
  logic        sym_last = 1'b0;
  logic        rd_en = 1'b0;
  logic [5:0]  rd_addr = '0;
  logic [59:0] rd_data;

  always #0.5 clk = ~clk;

  symbol_buffer dut (.*);

  // --------------------------------------------------------------------------
  // Bank clock pins
  // --------------------------------------------------------------------------
  int   edge_count [BANKS];
  logic bank_ce    [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_probe
    int count = 0;

    always @(posedge dut.g_bank[b].u_bank.u_macro.clk) begin
      count++;
    end

    assign edge_count[b] = count;
    assign bank_ce[b]    = dut.g_bank[b].u_bank.u_macro.ce_in;

    // Negative run: this gate's enable tied high
    initial begin
      int gate;
      if ($value$plusargs("open_gate=%d", gate) && gate == b) begin
        $display("enable of g_bank[%0d].u_clock_gate forced high", b);
        force dut.g_bank[b].u_clock_gate.enable = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reference of the banks
  // --------------------------------------------------------------------------
  // Bank b is accessed in a cycle that writes a word taken two cycles
  // earlier, or in a cycle with rd_en while b holds the last complete
  // codeword. A reset in either of the two cycles drops the write.
  int          now = 0;
  int          errors = 0;
  logic [59:0] memory [BANKS][64];
  bit          memory_known [BANKS][64];
  logic [59:0] expect_data [int];

  int idle_edges     [BANKS];
  int missed_edges   [BANKS];
  int idle_checked   [BANKS];
  int access_checked [BANKS];
  int scan_checked   [BANKS];
  int reads_checked = 0;
  int writes_done   = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR in cycle %0d: %s", now, what);
    end
  endtask

  initial begin
    int          last_edges [BANKS];
    int          write_bank = 0;
    int          read_bank  = 0;
    bit          stage1_valid = 0;
    int          stage1_bank;
    logic [5:0]  stage1_addr;
    logic [59:0] stage1_word;
    bit          stage2_valid = 0;
    int          stage2_bank;
    logic [5:0]  stage2_addr;
    logic [59:0] stage2_word;

    @(posedge clk);
    #0.2;
    foreach (last_edges[b]) last_edges[b] = edge_count[b];

    forever begin
      bit          access [BANKS];
      bit          cycle_rst;
      bit          cycle_scan;
      bit          cycle_valid;
      bit          cycle_last;
      logic [5:0]  cycle_addr;
      logic [59:0] cycle_word;

      // inputs and pins 50 ps before the edge that ends the cycle
      @(negedge clk);
      #0.45;
      cycle_rst   = rst;
      cycle_scan  = test_enable;
      cycle_valid = word_valid;
      cycle_last  = sym_last;
      cycle_addr  = word_addr;
      cycle_word  = word;

      foreach (access[b]) begin
        access[b] = (stage2_valid && stage2_bank == b) || (rd_en && read_bank == b);
        if (bank_ce[b] !== access[b]) begin
          fail($sformatf("bank %0d ce %b, expected %b", b, bank_ce[b], access[b]));
        end
      end

      if (expect_data.exists(now)) begin
        reads_checked++;
        if (rd_data !== expect_data[now]) begin
          fail($sformatf("rd_data %h, expected %h", rd_data, expect_data[now]));
        end
        expect_data.delete(now);
      end

      if (rd_en && !rst) begin
        if (!memory_known[read_bank][rd_addr]) begin
          fail($sformatf("read of unwritten word %0d of bank %0d", rd_addr, read_bank));
        end
        expect_data[now + 2] = memory[read_bank][rd_addr];
      end

      if (stage2_valid) begin
        if (rd_en && read_bank == stage2_bank) begin
          fail($sformatf("bank %0d written and read in one cycle", stage2_bank));
        end
        memory[stage2_bank][stage2_addr]       = stage2_word;
        memory_known[stage2_bank][stage2_addr] = 1;
        writes_done++;
      end

      // edges at the clock pins up to 200 ps after the edge
      @(posedge clk);
      #0.2;

      foreach (access[b]) begin
        int edges;
        int expected;
        edges    = edge_count[b] - last_edges[b];
        expected = (access[b] || cycle_scan) ? 1 : 0;
        last_edges[b] = edge_count[b];
        if (cycle_scan) begin
          scan_checked[b]++;
        end else if (access[b]) begin
          access_checked[b]++;
        end else begin
          idle_checked[b]++;
        end
        if (edges != expected) begin
          if (expected == 0) idle_edges[b]++;
          else missed_edges[b]++;
          fail($sformatf("bank %0d: %0d clock edges, expected %0d (ce %b, test_enable %b)", b, edges, expected, access[b], cycle_scan));
        end
      end

      // reference registers
      stage2_valid = !cycle_rst && stage1_valid;
      stage2_bank  = stage1_bank;
      stage2_addr  = stage1_addr;
      stage2_word  = stage1_word;
      stage1_valid = !cycle_rst && cycle_valid;
      if (cycle_valid) begin
        stage1_bank = write_bank;
        stage1_addr = cycle_addr;
        stage1_word = cycle_word;
      end
      if (cycle_rst) begin
        write_bank = 0;
        read_bank  = 0;
      end else if (cycle_last) begin
        read_bank  = write_bank;
        write_bank = (write_bank + 1) % BANKS;
      end
      now++;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  // The input is valid 15 cycles in 16. A codeword holds 300 valid cycles and
  // gives word w in valid cycle 5w+4. Read-out of a complete codeword starts
  // READ_START cycles after its last word, one word every READ_GAP cycles.
  int valid_phase = 0;
  int reads_left  = 0;
  int next_read   = 0;

  task automatic step();
    @(posedge clk);
    #0.1;
    word_valid  = 1'b0;
    sym_last    = 1'b0;
    rd_en       = 1'b0;
    word        = 60'({$urandom, $urandom});
    word_addr   = 6'($urandom);
    rd_addr     = 6'($urandom);
    valid_phase = (valid_phase + 1) % 16;
    if (reads_left > 0 && now == next_read) begin
      rd_en      = 1'b1;
      rd_addr    = 6'(WORDS - reads_left);
      reads_left = reads_left - 1;
      next_read  = now + READ_GAP;
    end
  endtask

  // Valid cycles first to last of one codeword, the write of word w in
  // valid cycle 5w+4. A last valid cycle short of 299 abandons the codeword.
  task automatic codeword(int first, int last);
    int valid_cycle = first;
    while (valid_cycle <= last) begin
      step();
      if (valid_phase != 15) begin
        if (valid_cycle % 5 == 4) begin
          word_valid = 1'b1;
          word_addr  = 6'(valid_cycle / 5);
          sym_last   = (valid_cycle == 299);
        end
        valid_cycle++;
      end
    end
    if (last == 299) begin
      reads_left = WORDS;
      next_read  = now + READ_START;
    end
  endtask

  task automatic reset(int cycles);
    step();
    rst        = 1'b1;
    rd_en      = 1'b0;
    reads_left = 0;
    repeat (cycles - 1) step();
    step();
    rst = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  initial begin
    foreach (idle_edges[b]) begin
      idle_edges[b]     = 0;
      missed_edges[b]   = 0;
      idle_checked[b]   = 0;
      access_checked[b] = 0;
      scan_checked[b]   = 0;
    end

    reset(RESET);

    // four banks, then an abandoned codeword and a wrap to bank 0
    repeat (4) codeword(0, 299);
    codeword(0, 23 * 5 - 1);
    repeat (3) codeword(0, 299);

    // reset in mid-write and mid-read-out
    codeword(0, 17 * 5 + 2);
    reset(RESET);

    // word 0 and a read of bank 0 in the first cycle after the reset
    rd_en      = 1'b1;
    rd_addr    = 6'd5;
    word_valid = 1'b1;
    word_addr  = 6'd0;
    codeword(5, 299);
    codeword(0, 299);

    // test_enable holds every gate open
    test_enable = 1'b1;
    repeat (3) codeword(0, 299);
    test_enable = 1'b0;
    repeat (READ_START + WORDS * READ_GAP + 10) step();

    // summary
    foreach (idle_edges[b]) begin
      $display("bank %0d: %0d access, %0d idle, %0d scan cycles checked, %0d edges in idle cycles, %0d access cycles without an edge",
               b, access_checked[b], idle_checked[b], scan_checked[b], idle_edges[b], missed_edges[b]);
      if (access_checked[b] < 2 * WORDS || idle_checked[b] < 2000 || scan_checked[b] < 900) begin
        fail($sformatf("bank %0d: too few cycles checked", b));
      end
    end
    $display("%0d writes, %0d reads checked", writes_done, reads_checked);
    if (expect_data.size() != 0 || reads_checked < 11 * WORDS + 1) begin
      fail($sformatf("%0d reads checked, %0d outstanding", reads_checked, expect_data.size()));
    end

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
