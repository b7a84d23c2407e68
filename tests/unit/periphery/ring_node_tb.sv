// ============================================================================
// ring_node_tb.sv  Ring node protocol, crossings and resets
// ============================================================================

`timescale 1ns / 1ps

module ring_node_tb;

  // --------------------------------------------------------------------------
  // Clocks and resets as the top builds them
  // --------------------------------------------------------------------------
  // The ring period is 10.038 ns so that its phase drifts against the core
  // clock by 38 ps a cycle and every crossing sees every phase.
  localparam realtime CORE_HALF = 0.5;
  localparam realtime RING_HALF = 5.019;
  localparam realtime RESET_MIN = 40.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_sync_q;
  logic ring_core_sync_q;
  logic ring_sync_q;
  logic rst;
  logic ring_rst;
  logic ring_core_rst;

  initial begin
    #($urandom_range(9000) / 1000.0);
    forever #RING_HALF ring_clk = ~ring_clk;
  end

  always #CORE_HALF clk = ~clk;

  sync_2ff u_core_reset_sync      (.clk(clk),      .d(rst_n),      .q(core_sync_q));
  sync_2ff u_ring_core_reset_sync (.clk(ring_clk), .d(rst_n),      .q(ring_core_sync_q));
  sync_2ff u_ring_reset_sync      (.clk(ring_clk), .d(ring_rst_n), .q(ring_sync_q));

  assign rst           = ~core_sync_q;
  assign ring_core_rst = ~ring_core_sync_q;
  assign ring_rst      = ~ring_sync_q;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic [1:0]  ring_node_id;
  logic [15:0] ring_in = '0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_out;
  logic        ring_out_valid;
  logic [5:0]  cfg_threshold;
  logic        cfg_enable;
  logic        stat_valid = 1'b0;
  logic [4:0]  stat_corrected = '0;
  logic [4:0]  stat_erasures = '0;
  logic        stat_failed = 1'b0;

  ring_node dut (.*);

  // --------------------------------------------------------------------------
  // Bookkeeping
  // --------------------------------------------------------------------------
  int errors = 0;

  task automatic fail(string message);
    $display("TEST FAIL %0t: %s", $realtime, message);
    errors++;
    if (errors > 20) begin
      $display("TEST FAIL too many errors");
      $finish;
    end
  endtask

  function automatic logic [15:0] word(logic [1:0] op, logic [1:0] node, logic [3:0] address, logic [7:0] data);
    return {op, node, address, data};
  endfunction

  // --------------------------------------------------------------------------
  // Core counter model and its history
  // --------------------------------------------------------------------------
  localparam int HISTORY = 2048;

  longint unsigned model_count [3];
  logic            model_valid_q;
  logic [4:0]      model_corrected_q;
  logic [4:0]      model_erasures_q;
  logic            model_failed_q;
  realtime         history_time  [3][HISTORY];
  longint unsigned history_value [3][HISTORY];
  int              history_next  [3];
  realtime         core_reset_start = -1.0e9;
  logic            core_reset_before = 1'b0;

  task automatic history_push(int counter, longint unsigned value);
    history_time[counter][history_next[counter] % HISTORY]  = $realtime;
    history_value[counter][history_next[counter] % HISTORY] = value;
    history_next[counter]++;
  endtask

  // True when the counter held the value at some time since the given one
  function automatic bit held_since(int counter, longint unsigned value, realtime since);
    for (int back = 1; back <= HISTORY && back <= history_next[counter]; back++) begin
      int slot;
      slot = (history_next[counter] - back) % HISTORY;
      if (history_value[counter][slot] == value) begin
        return 1'b1;
      end
      if (history_time[counter][slot] < since) begin
        return 1'b0;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    for (int counter = 0; counter < 3; counter++) begin
      model_count[counter] = 0;
      history_next[counter] = 0;
      history_push(counter, 0);
    end
  end

  always @(posedge clk) begin
    if (rst && !core_reset_before) begin
      core_reset_start = $realtime;
    end
    core_reset_before = rst;
    if (rst) begin
      model_valid_q <= 1'b0;
      for (int counter = 0; counter < 3; counter++) begin
        if (model_count[counter] != 0) begin
          model_count[counter] = 0;
          history_push(counter, 0);
        end
      end
    end else begin
      if (model_valid_q) begin
        model_count[0] = (model_count[0] + model_corrected_q) % (64'd1 << 32);
        model_count[1] = (model_count[1] + model_erasures_q) % (64'd1 << 32);
        model_count[2] = (model_count[2] + model_failed_q) % (64'd1 << 32);
        for (int counter = 0; counter < 3; counter++) begin
          history_push(counter, model_count[counter]);
        end
      end
      model_valid_q <= stat_valid;
    end
    model_corrected_q <= stat_corrected;
    model_erasures_q  <= stat_erasures;
    model_failed_q    <= stat_failed;
  end

  // --------------------------------------------------------------------------
  // Status stimulus
  // --------------------------------------------------------------------------
  int stat_mode = 0;   // 0 off, 1 sparse, 2 every cycle at the maximum, 3 by add_counts

  always @(negedge clk) begin
    case (stat_mode)
      1: begin
        stat_valid     = ($urandom_range(40) == 0);
        stat_corrected = 5'($urandom_range(25));
        stat_erasures  = 5'($urandom_range(16));
        stat_failed    = 1'($urandom_range(1));
      end
      2: begin
        stat_valid     = 1'b1;
        stat_corrected = 5'd25;
        stat_erasures  = 5'd16;
        stat_failed    = 1'b1;
      end
      3: begin
      end
      default: begin
        stat_valid     = 1'b0;
        stat_corrected = 5'($urandom_range(31));
        stat_erasures  = 5'($urandom_range(31));
        stat_failed    = 1'($urandom_range(1));
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Ring driver
  // --------------------------------------------------------------------------
  typedef struct {
    logic [15:0] value;
    logic        valid;
    int          id;
  } slot_t;

  slot_t  send_queue [$];
  int     next_id = 1;
  int     slot_id = 0;
  int     background = 0;   // 0 idle slots, 1 random traffic
  logic [15:0] result [int];
  bit          result_done [int];

  function automatic slot_t random_slot();
    slot_t slot;
    slot.valid = ($urandom_range(7) != 0);
    slot.value = 16'($urandom);
    if ($urandom_range(1) == 0) begin
      slot.value[13:12] = ring_node_id;
    end
    slot.id = 0;
    return slot;
  endfunction

  always @(posedge ring_clk) begin
    slot_t slot;
    #2.0;
    if (send_queue.size() > 0) begin
      slot = send_queue.pop_front();
    end else if (background == 1) begin
      slot = random_slot();
    end else begin
      slot.valid = 1'b0;
      slot.value = 16'($urandom);
      slot.id = 0;
    end
    ring_in       = slot.value;
    ring_in_valid = slot.valid;
    slot_id       = slot.id;
  end

  task automatic access(logic [1:0] op, logic [1:0] node, logic [3:0] address, logic [7:0] data,
                        output logic [15:0] response);
    slot_t slot;
    int id;
    id = next_id++;
    slot.value = word(op, node, address, data);
    slot.valid = 1'b1;
    slot.id = id;
    send_queue.push_back(slot);
    while (!result_done.exists(id)) begin
      @(negedge ring_clk);
    end
    response = result[id];
    result.delete(id);
    result_done.delete(id);
  endtask

  task automatic queue_slot(logic [15:0] value, logic valid);
    slot_t slot;
    slot.value = value;
    slot.valid = valid;
    slot.id = 0;
    send_queue.push_back(slot);
  endtask

  task automatic ring_write(logic [7:0] data);
    logic [15:0] response;
    access(2'b01, ring_node_id, 4'h0, data, response);
  endtask

  task automatic ring_read(logic [3:0] address, output logic [7:0] data);
    logic [15:0] response;
    access(2'b10, ring_node_id, address, 8'h00, response);
    data = response[7:0];
  endtask

  // An unserved byte sends the master back to byte 0
  int restarts = 0;

  task automatic read_counter(int counter, output longint unsigned value);
    logic [15:0] response;
    int attempts;
    attempts = 0;
    value = 0;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      access(2'b10, ring_node_id, 4'(4 * (counter + 1) + byte_index), 8'h00, response);
      if (response[15:14] != 2'b11) begin
        attempts++;
        restarts++;
        if (attempts > 8) begin
          fail($sformatf("counter %0d: no consistent read in %0d attempts", counter, attempts));
          break;
        end
        value = 0;
        byte_index = -1;
        continue;
      end
      value = value | (longint'(response[7:0]) << (8 * byte_index));
    end
  endtask

  // --------------------------------------------------------------------------
  // Ring model and output check
  // --------------------------------------------------------------------------
  logic [6:0]  model_config = 7'h48;
  logic [31:8] model_captured [3];
  bit          model_capture_valid [3] = '{1'b0, 1'b0, 1'b0};
  logic [15:0] expected_out;
  logic        expected_valid;
  int          expected_id;
  bit          expected_armed = 1'b0;
  bit          ring_reset_before = 1'b0;
  realtime     last_ring_reset = -1.0e9;
  realtime     counts_since = -1.0e9;
  realtime     last_config_write = -1.0e9;
  bit          config_seen [128];
  int          forwarded_in_reset = 0;
  int          acted_after_release = 0;
  int          zero_reads_in_core_reset = 0;
  int          unserved = 0;
  int          responses = 0;
  bit          check_copies = 1'b0;

  function automatic logic [7:0] config_byte(logic [6:0] value);
    return {value[6], 1'b0, value[5:0]};
  endfunction

  always @(posedge ring_clk) begin
    logic [1:0]  op;
    logic [1:0]  node;
    logic [3:0]  address;
    logic [7:0]  data;
    logic [31:0] copy [3];
    logic [7:0]  value;
    bit          hit;
    bit          served;
    int          group;

    copy[0] = dut.copy_corrected;
    copy[1] = dut.copy_erasures;
    copy[2] = dut.copy_failed;
    {op, node, address, data} = ring_in;
    group = int'(address[3:2]) - 1;
    hit = ring_in_valid && !ring_rst && (op == 2'b01 || op == 2'b10) && node == ring_node_id;

    // Bytes 1 to 3 only from a valid capture, never in the core reset
    served = hit;
    if (hit && group >= 0 && address[1:0] != 2'd0 && (!model_capture_valid[group] || ring_core_rst)) begin
      served = 1'b0;
      unserved++;
    end

    // Copies hold a recent core count, or zero after a reset on the ring
    // side. Once the ring has seen a core reset, no count from before it.
    if (check_copies) begin
      for (int counter = 0; counter < 3; counter++) begin
        if (!held_since(counter, longint'(copy[counter]), ($realtime - 400.0 > counts_since) ? $realtime - 400.0 : counts_since)
            && !(copy[counter] == 0 && $realtime - last_ring_reset < 200.0)) begin
          fail($sformatf("counter %0d copy %0d is no recent count (now %0d)", counter, copy[counter], model_count[counter]));
        end
      end
    end
    if (ring_rst) begin
      last_ring_reset = $realtime;
    end
    if (ring_core_rst) begin
      counts_since = core_reset_start + 0.001;
    end

    value = 8'h00;
    if (address == 4'h0) begin
      if (hit && op == 2'b01) begin
        value = config_byte({data[7], data[5:0]});
      end else begin
        value = config_byte(model_config);
      end
    end else if (group >= 0) begin
      if (address[1:0] == 2'd0) begin
        value = copy[group][7:0];
      end else begin
        value = model_captured[group][8 * address[1:0] +: 8];
      end
      // Byte 0 reads 0 while the ring sees the core reset
      if (ring_core_rst) begin
        value = 8'h00;
        if (served) begin
          zero_reads_in_core_reset++;
        end
      end
    end

    if (served) begin
      expected_out = {2'b11, node, address, value};
      responses++;
      if (ring_reset_before) begin
        acted_after_release++;
      end
    end else begin
      expected_out = ring_in;
      if (ring_rst && ring_in_valid && (op == 2'b01 || op == 2'b10) && node == ring_node_id) begin
        forwarded_in_reset++;
      end
    end
    expected_valid = ring_in_valid;
    expected_id = slot_id;
    expected_armed = 1'b1;
    ring_reset_before = ring_rst;

    // Model registers
    if (ring_rst || ring_core_rst) begin
      for (int counter = 0; counter < 3; counter++) begin
        model_captured[counter] = '0;
        model_capture_valid[counter] = 1'b0;
      end
    end else if (hit && group >= 0 && address[1:0] == 2'd0) begin
      model_captured[group] = copy[group][31:8];
      model_capture_valid[group] = 1'b1;
    end
    if (ring_rst) begin
      model_config = 7'h48;
    end else if (hit && op == 2'b01 && address == 4'h0) begin
      model_config = {data[7], data[5:0]};
      config_seen[model_config] = 1'b1;
      last_config_write = $realtime;
    end
  end

  always @(negedge ring_clk) begin
    if (expected_armed) begin
      if (ring_out_valid !== expected_valid || ring_out !== expected_out) begin
        fail($sformatf("ring_out %b %h expected %b %h", ring_out_valid, ring_out, expected_valid, expected_out));
      end
      if (expected_id != 0) begin
        result[expected_id] = ring_out;
        result_done[expected_id] = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Core configuration check: never a value that the ring did not hold
  // --------------------------------------------------------------------------
  logic [6:0] core_config_before = 7'h48;
  int         config_changes = 0;
  realtime    last_core_config_change = 0.0;

  always @(posedge clk) begin
    #0.1;
    if ({cfg_enable, cfg_threshold} !== core_config_before) begin
      config_changes++;
      last_core_config_change = $realtime - 0.1;
      if (!config_seen[{cfg_enable, cfg_threshold}]) begin
        fail($sformatf("core configuration %h was never written", {cfg_enable, cfg_threshold}));
      end
      core_config_before = {cfg_enable, cfg_threshold};
    end
  end

  // --------------------------------------------------------------------------
  // Four-phase rules of both handshakes
  // --------------------------------------------------------------------------
  // The request rises only with the acknowledge seen low and falls only on
  // the acknowledge or a reset. The acknowledge follows the request. Held
  // data changes only when it is launched or captured.
  always @(posedge ring_clk) begin
    logic [1:0] request_before;
    logic [1:0] acknowledge_before;
    logic       reset_before;
    logic [6:0] send_before;
    logic       launch_before;
    logic [1:0] request_after;
    request_before     = {dut.u_config.request, dut.u_status.request};
    acknowledge_before = {dut.u_config.acknowledge_ring, dut.u_status.acknowledge_ring};
    reset_before       = ring_rst | ring_core_rst;
    send_before        = dut.u_config.send_value;
    launch_before      = dut.u_config.launch;
    #0.01;
    request_after = {dut.u_config.request, dut.u_status.request};
    for (int index = 0; index < 2; index++) begin
      if (!request_before[index] && request_after[index] && acknowledge_before[index]) begin
        fail($sformatf("handshake %0d: request rose with the acknowledge high", index));
      end
      if (request_before[index] && !request_after[index] && !acknowledge_before[index] && !reset_before) begin
        fail($sformatf("handshake %0d: request fell without an acknowledge", index));
      end
    end
    if (dut.u_config.send_value !== send_before && !launch_before && expected_armed) begin
      fail("configuration data changed without a launch");
    end
  end

  always @(posedge clk) begin
    logic [1:0]  request_before;
    logic [1:0]  acknowledge_before;
    logic        reset_before;
    logic [95:0] hold_before;
    logic        capture_before;
    logic [1:0]  acknowledge_after;
    request_before     = {dut.u_config.request_core, dut.u_status.request_core};
    acknowledge_before = {dut.u_config.acknowledge, dut.u_status.acknowledge};
    reset_before       = rst;
    hold_before        = {dut.u_status.hold_corrected, dut.u_status.hold_erasures, dut.u_status.hold_failed};
    capture_before     = dut.u_status.capture;
    #0.01;
    acknowledge_after = {dut.u_config.acknowledge, dut.u_status.acknowledge};
    for (int index = 0; index < 2; index++) begin
      if (!acknowledge_before[index] && acknowledge_after[index] && !request_before[index]) begin
        fail($sformatf("handshake %0d: acknowledge rose without a request", index));
      end
      if (acknowledge_before[index] && !acknowledge_after[index] && request_before[index] && !reset_before) begin
        fail($sformatf("handshake %0d: acknowledge fell with the request high", index));
      end
    end
    if ({dut.u_status.hold_corrected, dut.u_status.hold_erasures, dut.u_status.hold_failed} !== hold_before
        && !capture_before && check_copies) begin
      fail("counter hold register changed without a capture");
    end
  end

  // --------------------------------------------------------------------------
  // Checks at rest
  // --------------------------------------------------------------------------
  // Waits until the crossings have settled, then compares the core's
  // configuration and every counter with the models.
  task automatic check_at_rest(string where);
    longint unsigned value;
    logic [7:0] data;
    int saved_mode;
    saved_mode = stat_mode;
    stat_mode = 0;
    #400.0;
    if ({cfg_enable, cfg_threshold} !== model_config) begin
      fail($sformatf("%s: core configuration %h, ring holds %h", where, {cfg_enable, cfg_threshold}, model_config));
    end
    ring_read(4'h0, data);
    if (data !== config_byte(model_config)) begin
      fail($sformatf("%s: CONFIG reads %h, expected %h", where, data, config_byte(model_config)));
    end
    for (int counter = 0; counter < 3; counter++) begin
      read_counter(counter, value);
      if (value != model_count[counter]) begin
        fail($sformatf("%s: counter %0d reads %0d, expected %0d", where, counter, value, model_count[counter]));
      end
    end
    stat_mode = saved_mode;
  endtask

  // --------------------------------------------------------------------------
  // Reset pulses
  // --------------------------------------------------------------------------
  task automatic pulse_core_reset(realtime length);
    rst_n = 1'b0;
    #length;
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(realtime length);
    ring_rst_n = 1'b0;
    #length;
    ring_rst_n = 1'b1;
  endtask

  task automatic pulse_both_resets(realtime length);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #length;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Protocol scenarios
  // --------------------------------------------------------------------------
  realtime latency_min = 1.0e9;
  realtime latency_max = 0.0;
  realtime latency_busy_max = 0.0;

  task automatic wait_config(logic [6:0] value, realtime start, output realtime latency);
    while ({cfg_enable, cfg_threshold} !== value) begin
      @(posedge clk);
      #0.2;
      if ($realtime - start > 1000.0) begin
        fail($sformatf("configuration %h not delivered", value));
        break;
      end
    end
    latency = last_core_config_change - start;
  endtask

  task automatic protocol_scenario();
    logic [15:0] response;
    logic [7:0]  data;
    logic [6:0]  value;
    longint unsigned first;
    longint unsigned later;
    realtime latency;
    realtime start;

    // Register map
    ring_read(4'h0, data);
    if (data !== 8'h88) fail($sformatf("CONFIG resets to %h", data));
    access(2'b01, ring_node_id, 4'h0, 8'hFF, response);
    if (response !== word(2'b11, ring_node_id, 4'h0, 8'hBF)) fail($sformatf("write response %h", response));
    access(2'b01, ring_node_id, 4'h0, 8'h15, response);
    if (response !== word(2'b11, ring_node_id, 4'h0, 8'h15)) fail($sformatf("write response %h", response));
    for (int address = 1; address < 4; address++) begin
      access(2'b01, ring_node_id, 4'(address), 8'hA5, response);
      if (response !== word(2'b11, ring_node_id, 4'(address), 8'h00)) fail($sformatf("reserved write response %h", response));
    end
    access(2'b01, ring_node_id, 4'h7, 8'hA5, response);
    if (response !== word(2'b01, ring_node_id, 4'h7, 8'hA5)) fail($sformatf("read-only write without a capture answered %h", response));
    access(2'b01, ring_node_id, 4'h4, 8'hA5, response);
    access(2'b01, ring_node_id, 4'h7, 8'hA5, response);
    if (response[15:8] !== {2'b11, ring_node_id, 4'h7}) fail("read-only write response");

    // Words that pass unchanged
    for (int node = 0; node < 4; node++) begin
      for (int op = 0; op < 4; op++) begin
        access(2'(op), 2'(node), 4'h0, 8'h5A, response);
        if (op == 1 || op == 2) begin
          if ((node == ring_node_id) != (response[15:14] == 2'b11)) fail("response op");
        end else if (response !== word(2'(op), 2'(node), 4'h0, 8'h5A)) begin
          fail($sformatf("word %h changed to %h", word(2'(op), 2'(node), 4'h0, 8'h5A), response));
        end
      end
    end
    check_at_rest("register map");

    // Latency with the handshake idle
    for (int trial = 0; trial < 40; trial++) begin
      #(200.0 + $urandom_range(1000) / 100.0);
      value = 7'($urandom);
      if (value == {cfg_enable, cfg_threshold}) value = ~value;
      ring_write(config_byte(value));
      start = last_config_write;
      wait_config(value, start, latency);
      latency_min = (latency < latency_min) ? latency : latency_min;
      latency_max = (latency > latency_max) ? latency : latency_max;
    end

    // Second write while the first is in flight, at every spacing
    for (int spacing = 0; spacing < 10; spacing++) begin
      for (int trial = 0; trial < 4; trial++) begin
        #200.0;
        value = 7'($urandom);
        if (value == {cfg_enable, cfg_threshold}) value = ~value;
        queue_slot(word(2'b01, ring_node_id, 4'h0, config_byte(value ^ 7'h55)), 1'b1);
        repeat (spacing) queue_slot(16'h0000, 1'b0);
        ring_write(config_byte(value));
        start = last_config_write;
        wait_config(value, start, latency);
        latency_busy_max = (latency > latency_busy_max) ? latency : latency_busy_max;
      end
    end

    // Even and odd numbers of writes
    for (int count = 1; count <= 4; count++) begin
      for (int index = 0; index < count; index++) begin
        ring_write(config_byte(7'($urandom)));
      end
      check_at_rest($sformatf("%0d writes", count));
    end

    // Counters at rest
    stat_mode = 1;
    #3000.0;
    check_at_rest("sparse counts");

    // Capture rule: bytes 1 to 3 come from the value captured by byte 0
    stat_mode = 2;
    #300.0;
    stat_mode = 0;
    #300.0;
    ring_read(4'h4, data);
    first = model_count[0];
    stat_mode = 2;
    #500.0;
    stat_mode = 0;
    #300.0;
    later = 0;
    for (int byte_index = 1; byte_index < 4; byte_index++) begin
      ring_read(4'(4 + byte_index), data);
      later = later | (longint'(data) << (8 * byte_index));
    end
    if (later != (first & 64'hFFFF_FF00)) fail($sformatf("captured bytes %h, expected %h", later, first & 64'hFFFF_FF00));
    ring_read(4'h4, data);
    ring_read(4'h5, data);
    if (data !== 8'(model_count[0] >> 8)) fail("byte 1 after a new capture");

    // Torn reads while counting fast, up to byte 3
    stat_mode = 2;
    while (model_count[0] < 64'd17_000_000) begin
      for (int counter = 0; counter < 3; counter++) begin
        read_counter(counter, first);
        if (!held_since(counter, first, $realtime - 400.0)) fail($sformatf("counter %0d read %0d is torn or old", counter, first));
      end
      #($urandom_range(20000));
    end
    stat_mode = 0;
    check_at_rest("fast counts");
    if (model_count[0] < 64'h0100_0000) fail("byte 3 never reached");

    // Random traffic
    background = 1;
    stat_mode = 1;
    for (int round = 0; round < 20; round++) begin
      #2000.0;
      background = 0;
      check_at_rest("random traffic");
      background = 1;
    end
    background = 0;
    stat_mode = 0;
  endtask

  // --------------------------------------------------------------------------
  // Reset scenarios
  // --------------------------------------------------------------------------
  task automatic reset_scenario();
    logic [7:0] data;
    logic [6:0] value;
    int kind;

    // Resend after a core reset of minimum length
    ring_write(8'h9E);
    check_at_rest("before core reset");
    stat_mode = 1;
    #1000.0;
    fork
      pulse_core_reset(RESET_MIN);
      begin
        #20.0;
        if ({cfg_enable, cfg_threshold} !== 7'h48) fail("core configuration not reset");
        // Counter reads during the core reset as the ring sees it
        while (!ring_core_rst) @(posedge ring_clk);
        for (int address = 4; address < 16; address++) begin
          if (!ring_core_rst) break;
          ring_read(4'(address), data);
        end
      end
    join
    check_at_rest("after core reset");

    // Resend after a ring reset
    ring_write(8'h1D);
    check_at_rest("before ring reset");
    stat_mode = 1;
    pulse_ring_reset(RESET_MIN);
    check_at_rest("after ring reset");
    if (model_config !== 7'h48) fail("CONFIG not reset");

    // Forwarding in ring reset and the first word after release
    background = 0;
    fork
      pulse_ring_reset(RESET_MIN + 20.0);
      begin
        repeat (12) queue_slot(word(2'b10, ring_node_id, 4'h0, 8'h00), 1'b1);
      end
    join
    check_at_rest("forwarding in reset");

    // A reset in every nanosecond of a configuration transfer
    stat_mode = 1;
    for (int offset = 0; offset < 80; offset++) begin
      for (kind = 0; kind < 3; kind++) begin
        value = 7'($urandom);
        ring_write(config_byte(value));
        #(offset + $urandom_range(999) / 1000.0);
        case (kind)
          0: pulse_core_reset(RESET_MIN);
          1: pulse_ring_reset(RESET_MIN);
          default: pulse_both_resets(RESET_MIN);
        endcase
        check_at_rest($sformatf("reset kind %0d at %0d ns", kind, offset));
      end
    end

    // Random resets, alone and overlapping, with writes and traffic
    background = 1;
    for (int round = 0; round < 600; round++) begin
      fork
        begin
          #($urandom_range(200));
          if ($urandom_range(2) != 0) pulse_core_reset(RESET_MIN + $urandom_range(60));
        end
        begin
          #($urandom_range(200));
          if ($urandom_range(2) != 0) pulse_ring_reset(RESET_MIN + $urandom_range(60));
        end
        begin
          repeat ($urandom_range(3)) begin
            #($urandom_range(100));
            ring_write(config_byte(7'($urandom)));
          end
        end
      join
      background = 0;
      check_at_rest($sformatf("random resets round %0d", round));
      background = 1;
    end
    background = 0;
    stat_mode = 0;
  endtask

  // --------------------------------------------------------------------------
  // Capture scenarios
  // --------------------------------------------------------------------------
  int unserved_checked = 0;

  task automatic add_counts(int pulses, logic [4:0] corrected, logic [4:0] erasures, logic failed);
    stat_mode = 3;
    repeat (pulses) begin
      @(negedge clk);
      stat_valid     = 1'b1;
      stat_corrected = corrected;
      stat_erasures  = erasures;
      stat_failed    = failed;
      @(negedge clk);
      stat_valid = 1'b0;
    end
    stat_mode = 0;
    #400.0;
  endtask

  // Counts with byte 0 and byte 1 non-zero, copies settled
  task automatic make_counts();
    stat_mode = 2;
    #(300.0 + $urandom_range(200));
    stat_mode = 0;
    #400.0;
    while ((model_count[0] & 255) == 0 || (model_count[1] & 255) == 0 || (model_count[2] & 255) == 0) begin
      add_counts(1, 5'd1, 5'd1, 1'b1);
    end
  endtask

  task automatic wait_ring_released();
    while (ring_rst || ring_core_rst || rst) begin
      @(posedge ring_clk);
    end
    #400.0;
  endtask

  task automatic expect_unserved(logic [1:0] op, logic [3:0] address, string where);
    logic [15:0] response;
    access(op, ring_node_id, address, 8'h3C, response);
    unserved_checked++;
    if (response !== word(op, ring_node_id, address, 8'h3C)) begin
      fail($sformatf("%s: op %b to %h answered %h, expected it not served", where, op, address, response));
    end
  endtask

  task automatic expect_response(logic [1:0] op, logic [3:0] address, logic [7:0] data, string where);
    logic [15:0] response;
    access(op, ring_node_id, address, 8'h3C, response);
    if (response !== word(2'b11, ring_node_id, address, data)) begin
      fail($sformatf("%s: op %b to %h answered %h, expected %h", where, op, address, response, word(2'b11, ring_node_id, address, data)));
    end
  endtask

  task automatic expect_bytes_unserved(string where);
    for (int address = 5; address < 16; address++) begin
      if (address % 4 != 0) begin
        expect_unserved(2'b10, 4'(address), where);
      end
    end
  endtask

  // Byte 0 of every counter, from copies at rest
  task automatic capture_all(output longint unsigned value [3], input string where);
    for (int counter = 0; counter < 3; counter++) begin
      value[counter] = model_count[counter];
      expect_response(2'b10, 4'(4 * (counter + 1)), 8'(value[counter]), where);
    end
  endtask

  task automatic expect_captured(int counter, longint unsigned value, string where);
    for (int byte_index = 1; byte_index < 4; byte_index++) begin
      expect_response(2'b10, 4'(4 * (counter + 1) + byte_index), 8'(value >> (8 * byte_index)), where);
    end
  endtask

  // The master's retry from byte 0 returns the full count
  task automatic expect_retry(string where);
    longint unsigned value;
    for (int counter = 0; counter < 3; counter++) begin
      read_counter(counter, value);
      if (value != model_count[counter]) begin
        fail($sformatf("%s: counter %0d reads %h on a retry, expected %h", where, counter, value, model_count[counter]));
      end
    end
  endtask

  task automatic capture_scenario();
    longint unsigned value [3];
    longint unsigned later;
    realtime lengths [2] = '{RESET_MIN, 200.0};
    string where;

    // Nothing captured since the reset at start
    make_counts();
    expect_bytes_unserved("before any capture");
    expect_unserved(2'b01, 4'h6, "before any capture");
    expect_retry("before any capture");

    // Byte 0 read, one reset alone, then bytes 1 to 3
    for (int kind = 0; kind < 2; kind++) begin
      foreach (lengths[index]) begin
        where = $sformatf("%s reset of %0.0f ns after byte 0", (kind == 0) ? "core" : "ring", lengths[index]);
        make_counts();
        capture_all(value, where);
        if (kind == 0) begin
          pulse_core_reset(lengths[index]);
        end else begin
          pulse_ring_reset(lengths[index]);
        end
        expect_bytes_unserved({where, ", at the release"});
        wait_ring_released();
        expect_bytes_unserved(where);
        expect_unserved(2'b01, 4'h5, where);
        expect_unserved(2'b01, 4'hB, where);
        expect_retry(where);
        make_counts();
        capture_all(value, {where, ", fresh capture"});
        for (int counter = 0; counter < 3; counter++) begin
          expect_captured(counter, value[counter], {where, ", fresh capture"});
        end
      end
    end

    // CORRECTED at 0x180: byte 0 reads 0x80, the reset comes, byte 1 must
    // not complete 0x0000_0080
    for (int kind = 0; kind < 2; kind++) begin
      where = $sformatf("0x180 across a %s reset", (kind == 0) ? "core" : "ring");
      pulse_core_reset(RESET_MIN);
      wait_ring_released();
      add_counts(16, 5'd24, 5'd15, 1'b1);
      if (model_count[0] != 64'h180) fail($sformatf("stimulus: CORRECTED is %h", model_count[0]));
      expect_response(2'b10, 4'h4, 8'h80, where);
      if (kind == 0) begin
        pulse_core_reset(RESET_MIN);
      end else begin
        pulse_ring_reset(RESET_MIN);
      end
      wait_ring_released();
      for (int address = 5; address < 8; address++) begin
        expect_unserved(2'b10, 4'(address), where);
      end
      read_counter(0, later);
      if (later != model_count[0] || later == 64'h80) begin
        fail($sformatf("%s: retry reads %h, expected %h", where, later, model_count[0]));
      end
    end

    // Byte 0 in the ring view of the core reset reads 0 and validates nothing
    make_counts();
    capture_all(value, "before a long core reset");
    fork
      pulse_core_reset(300.0);
      begin
        while (!ring_core_rst) @(posedge ring_clk);
        @(posedge ring_clk);
        expect_response(2'b10, 4'h4, 8'h00, "byte 0 in the core reset");
        expect_response(2'b01, 4'h8, 8'h00, "byte 0 written in the core reset");
        expect_response(2'b10, 4'hC, 8'h00, "byte 0 in the core reset");
        expect_unserved(2'b10, 4'h5, "byte 1 in the core reset");
        expect_unserved(2'b10, 4'h9, "byte 1 in the core reset");
        expect_unserved(2'b01, 4'hE, "byte 2 written in the core reset");
        if (!ring_core_rst) fail("stimulus: core reset ended before its reads");
      end
    join

    // Byte 1 in every ring cycle around the release, byte 0 among them
    for (int slot = 0; slot < 8; slot++) begin
      queue_slot(word(2'b10, ring_node_id, 4'h5, 8'h00), 1'b1);
      queue_slot(word(2'b10, ring_node_id, 4'h4, 8'h00), 1'b1);
    end
    while (ring_core_rst) @(posedge ring_clk);
    for (int slot = 0; slot < 4; slot++) begin
      queue_slot(word(2'b10, ring_node_id, 4'h9, 8'h00), 1'b1);
    end
    wait_ring_released();
    expect_unserved(2'b10, 4'h9, "after the release, capture taken in reset");
    expect_unserved(2'b10, 4'hF, "after the release, capture taken in reset");
    make_counts();
    capture_all(value, "after the release");
    for (int counter = 0; counter < 3; counter++) begin
      expect_captured(counter, value[counter], "after the release");
    end

    // Repeated bytes 1 to 3 return one capture while the counters run
    make_counts();
    capture_all(value, "repeated reads");
    stat_mode = 2;
    for (int round = 0; round < 3; round++) begin
      #300.0;
      for (int counter = 0; counter < 3; counter++) begin
        expect_captured(counter, value[counter], $sformatf("repeated reads, round %0d", round));
      end
    end
    stat_mode = 0;
    #400.0;
    if (model_count[0] - value[0] < 256) fail("stimulus: counters did not move during the repeated reads");

    // Each counter has its own capture flag, a write to byte 0 captures
    pulse_ring_reset(RESET_MIN);
    wait_ring_released();
    value[0] = model_count[0];
    value[1] = model_count[1];
    expect_response(2'b10, 4'h4, 8'(value[0]), "own flag");
    expect_unserved(2'b10, 4'h9, "own flag");
    expect_unserved(2'b10, 4'hD, "own flag");
    expect_captured(0, value[0], "own flag");
    expect_response(2'b01, 4'h8, 8'(value[1]), "write to byte 0");
    expect_response(2'b01, 4'hA, 8'(value[1] >> 16), "write to byte 2 after a capture");
    expect_captured(1, value[1], "write to byte 0");
    expect_unserved(2'b10, 4'hD, "own flag");

    // Master reads across a reset at a random time: restarts, no torn value
    for (int round = 0; round < 40; round++) begin
      realtime since;
      make_counts();
      since = $realtime;
      fork
        begin
          #($urandom_range(120));
          if (round % 2 == 0) begin
            pulse_core_reset(RESET_MIN + $urandom_range(40));
          end else begin
            pulse_ring_reset(RESET_MIN + $urandom_range(40));
          end
        end
        begin
          repeat (6) begin
            read_counter(round % 3, later);
            if (later != 0 && !held_since(round % 3, later, since)) begin
              fail($sformatf("counter %0d read %h across a reset, a value it never held", round % 3, later));
            end
          end
        end
      join
      wait_ring_released();
    end
    if (restarts == 0) fail("no master restart reached");

    check_at_rest("capture cases");
    $display("directed unserved words %0d, master restarts %0d", unserved_checked, restarts);
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  string test_name;
  int    node;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "protocol";
    if (!$value$plusargs("node=%d", node)) node = 2;
    ring_node_id = 2'(node);
    config_seen[7'h48] = 1'b1;
    $display("test %s, node %0d", test_name, ring_node_id);

    #100.0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #200.0;
    check_copies = 1'b1;

    if (test_name == "protocol") begin
      protocol_scenario();
    end else if (test_name == "capture") begin
      capture_scenario();
    end else begin
      reset_scenario();
    end

    $display("responses %0d, forwarded in reset %0d, acted on after release %0d, zero reads in core reset %0d, unserved %0d",
             responses, forwarded_in_reset, acted_after_release, zero_reads_in_core_reset, unserved);
    $display("configuration latency idle %0.3f to %0.3f ns, behind an open transfer up to %0.3f ns",
             latency_min, latency_max, latency_busy_max);
    if (test_name == "resets" && (forwarded_in_reset == 0 || acted_after_release == 0 || zero_reads_in_core_reset == 0)) begin
      fail("a reset case was not reached");
    end
    if (test_name == "capture" && (unserved_checked < 100 || zero_reads_in_core_reset < 3)) begin
      fail("a capture case was not reached");
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
