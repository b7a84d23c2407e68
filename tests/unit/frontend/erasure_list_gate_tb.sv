// ============================================================================
// erasure_list_gate_tb.sv  List bank clock gates against bank accesses
// ============================================================================

`timescale 1ns/1ps

module erasure_list_gate_tb;

  localparam int BANKS   = 2;
  localparam int ENTRIES = 16;
  localparam int PERIOD  = 320;
  localparam int RESET   = 40;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        test_enable = 1'b0;
  logic [20:0] drain_entry = '0;
  logic        drain_valid = 1'b0;
  logic [3:0]  drain_index = '0;
  logic        era_valid;
  logic [9:0]  era_x;

  always #0.5 clk = ~clk;

  erasure_list_buffer dut (.*);

  // --------------------------------------------------------------------------
  // Bank pins
  // --------------------------------------------------------------------------
  int         edge_count [BANKS];
  int         bank0_count = 0;
  int         bank1_count = 0;
  logic       bank_ce    [BANKS];
  logic       bank_we    [BANKS];
  logic [5:0] bank_addr  [BANKS];

  always @(posedge dut.u_bank0.u_macro.clk) begin
    bank0_count++;
  end

  always @(posedge dut.u_bank1.u_macro.clk) begin
    bank1_count++;
  end

  assign edge_count[0] = bank0_count;
  assign edge_count[1] = bank1_count;
  assign bank_ce[0]    = dut.u_bank0.u_macro.ce_in;
  assign bank_ce[1]    = dut.u_bank1.u_macro.ce_in;
  assign bank_we[0]    = dut.u_bank0.u_macro.we_in;
  assign bank_we[1]    = dut.u_bank1.u_macro.we_in;
  assign bank_addr[0]  = dut.u_bank0.u_macro.addr_in;
  assign bank_addr[1]  = dut.u_bank1.u_macro.addr_in;

  // Negative run: one gate's enable tied high
  initial begin
    int gate;
    if ($value$plusargs("open_gate=%d", gate)) begin
      $display("enable of u_clock_gate%0d forced high", gate);
      case (gate)
        0: force dut.u_clock_gate0.enable = 1'b1;
        1: force dut.u_clock_gate1.enable = 1'b1;
        default: $display("TEST FAIL (no gate %0d)", gate);
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Reference of the banks
  // --------------------------------------------------------------------------
  // Entry j drained in cycle t is written to bank j mod 2 in cycle t+1 at
  // address {c mod 8, j div 2}, read back in cycle t+2 and presented to the
  // solver in cycle t+3. A reset in any of these cycles drops the later steps.
  typedef struct {
    bit          valid;
    int          bank;
    logic [5:0]  addr;
    logic [20:0] entry;
  } access_t;

  int          now = 0;
  int          errors = 0;
  logic [20:0] memory [BANKS][64];

  int idle_edges     [BANKS];
  int missed_edges   [BANKS];
  int idle_checked   [BANKS];
  int access_checked [BANKS];
  int scan_checked   [BANKS];
  int entries_out   = 0;
  int entries_valid = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR in cycle %0d: %s", now, what);
    end
  endtask

  initial begin
    int          last_edges [BANKS];
    int          codeword = 0;
    access_t     write_step;
    access_t     read_wait;
    access_t     read_step;
    bit          output_valid = 0;
    logic [20:0] output_entry;

    write_step.valid = 0;
    read_wait.valid  = 0;
    read_step.valid  = 0;

    @(posedge clk);
    #0.2;
    foreach (last_edges[b]) last_edges[b] = edge_count[b];

    forever begin
      bit          access [BANKS];
      bit          cycle_rst;
      bit          cycle_scan;
      bit          cycle_drain;
      logic [3:0]  cycle_index;
      logic [20:0] cycle_entry;
      logic [20:0] read_entry;

      // inputs and pins 50 ps before the edge that ends the cycle
      @(negedge clk);
      #0.45;
      cycle_rst   = rst;
      cycle_scan  = test_enable;
      cycle_drain = drain_valid;
      cycle_index = drain_index;
      cycle_entry = drain_entry;

      if (write_step.valid && read_step.valid && write_step.bank == read_step.bank) begin
        fail($sformatf("list bank %0d written and read in one cycle", write_step.bank));
      end

      foreach (access[b]) begin
        bit         write;
        logic [5:0] address;
        write     = write_step.valid && write_step.bank == b;
        access[b] = write || (read_step.valid && read_step.bank == b);
        address   = write ? write_step.addr : read_step.addr;
        if (bank_ce[b] !== access[b]) begin
          fail($sformatf("list bank %0d ce %b, expected %b", b, bank_ce[b], access[b]));
        end
        if (access[b] && (bank_we[b] !== write || bank_addr[b] !== address)) begin
          fail($sformatf("list bank %0d we %b address %h, expected %b %h", b, bank_we[b], bank_addr[b], write, address));
        end
      end

      // solver side
      if (output_valid) begin
        entries_out++;
        entries_valid += output_entry[20];
        if (era_valid !== output_entry[20] || era_x !== output_entry[19:10]) begin
          fail($sformatf("solver entry %b/%h, expected %b/%h", era_valid, era_x, output_entry[20], output_entry[19:10]));
        end
      end else if (era_valid !== 1'b0 || era_x !== '0) begin
        fail($sformatf("solver entry %b/%h outside the window", era_valid, era_x));
      end

      read_entry = read_step.valid ? memory[read_step.bank][read_step.addr] : 'x;
      if (write_step.valid) begin
        memory[write_step.bank][write_step.addr] = write_step.entry;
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
          fail($sformatf("list bank %0d: %0d clock edges, expected %0d (ce %b, test_enable %b)", b, edges, expected, access[b], cycle_scan));
        end
      end

      // reference registers
      output_valid    = !cycle_rst && read_step.valid;
      output_entry    = read_entry;
      read_step       = read_wait;
      read_step.valid = !cycle_rst && read_wait.valid;
      if (!cycle_rst && write_step.valid && write_step.addr[2:0] == 3'd7 && write_step.bank == 1) begin
        codeword = (codeword + 1) % 8;
      end
      write_step.valid = !cycle_rst && cycle_drain;
      write_step.bank  = cycle_index[0];
      write_step.addr  = {3'(codeword), cycle_index[3:1]};
      write_step.entry = cycle_entry;
      read_wait        = write_step;
      if (cycle_rst) begin
        codeword = 0;
      end
      now++;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  task automatic step();
    @(posedge clk);
    #0.1;
    drain_valid = 1'b0;
    drain_index = 4'($urandom);
    drain_entry = 21'($urandom);
  endtask

  // Drain of a list with count valid entries, sorted valid first, and the
  // rest of the codeword period idle. A last index below 15 is cut short.
  task automatic drain(int count, int cycles = PERIOD, int first = 0, int last = ENTRIES - 1);
    for (int index = first; index <= last; index++) begin
      step();
      drain_valid = 1'b1;
      drain_index = 4'(index);
      drain_entry = (index < count) ? {1'b1, 10'($urandom), 6'($urandom), 4'd0} : 21'd0;
    end
    repeat (cycles - (last - first + 1)) step();
  endtask

  task automatic reset(int cycles);
    repeat (cycles) begin
      step();
      rst = 1'b1;
    end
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
    repeat (10) step();

    // ten codewords, so the list addresses wrap, one at 300 cycles
    drain(16);
    drain(0);
    drain(5, 300);
    drain(16);
    for (int count = 1; count <= 6; count++) begin
      drain(count * 2 + 1);
    end

    // reset in the cycle after entry 7 is drained
    drain(12, 8, 0, 7);
    reset(RESET);

    // first drained entry in the first cycle after the reset
    drain_valid = 1'b1;
    drain_index = 4'd0;
    drain_entry = {1'b1, 10'h2a5, 6'd3, 4'd0};
    drain(16, PERIOD - 1, 1);
    drain(9);

    // test_enable holds both gates open
    test_enable = 1'b1;
    drain(16);
    drain(4);
    test_enable = 1'b0;
    repeat (20) step();

    // summary
    foreach (idle_edges[b]) begin
      $display("list bank %0d: %0d access, %0d idle, %0d scan cycles checked, %0d edges in idle cycles, %0d access cycles without an edge",
               b, access_checked[b], idle_checked[b], scan_checked[b], idle_edges[b], missed_edges[b]);
      if (access_checked[b] < 12 * ENTRIES || idle_checked[b] < 3000 || scan_checked[b] < 600) begin
        fail($sformatf("list bank %0d: too few cycles checked", b));
      end
    end
    $display("%0d entries presented, %0d valid", entries_out, entries_valid);
    // entries 6 and 7 of the cut drain are lost to the reset
    if (entries_out != 14 * ENTRIES + 6) begin
      fail($sformatf("%0d entries presented, expected %0d", entries_out, 14 * ENTRIES + 6));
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
