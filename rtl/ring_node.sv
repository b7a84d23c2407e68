// ============================================================================
// ring_node.sv  Register ring node with configuration and counters
// ============================================================================

module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_core_rst,
  input  logic        clk,
  input  logic        rst,

  input  logic [1:0]  ring_node_id,
  input  logic [15:0] ring_in,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out,
  output logic        ring_out_valid,

  output logic [5:0]  cfg_threshold,
  output logic        cfg_enable,

  input  logic        stat_valid,
  input  logic [4:0]  stat_corrected,
  input  logic [4:0]  stat_erasures,
  input  logic        stat_failed
);

  // --------------------------------------------------------------------------
  // Word fields and register map
  // --------------------------------------------------------------------------
  localparam logic [1:0] OP_WRITE    = 2'b01;
  localparam logic [1:0] OP_READ     = 2'b10;
  localparam logic [1:0] OP_RESPONSE = 2'b11;

  localparam logic [3:0] ADDRESS_CONFIG  = 4'h0;
  localparam logic [1:0] GROUP_RESERVED  = 2'd0;
  localparam logic [1:0] GROUP_CORRECTED = 2'd1;
  localparam logic [1:0] GROUP_ERASURES  = 2'd2;
  localparam logic [1:0] GROUP_FAILED    = 2'd3;

  localparam logic       ENABLE_RESET    = 1'b1;
  localparam logic [5:0] THRESHOLD_RESET = 6'd8;

  logic [1:0]  word_op;
  logic [1:0]  word_node;
  logic [3:0]  word_address;
  logic [7:0]  word_data;
  logic [1:0]  word_group;
  logic [1:0]  word_byte;
  logic        request_hit;
  logic        request_served;
  logic        capture_missing;
  logic        config_written;
  logic        capture_hit;

  logic        config_enable;
  logic [5:0]  config_threshold;
  logic [6:0]  config_next;

  logic [31:0] copy_corrected;
  logic [31:0] copy_erasures;
  logic [31:0] copy_failed;
  logic [31:8] captured_corrected;
  logic [31:8] captured_erasures;
  logic [31:8] captured_failed;
  logic        captured_valid_corrected;
  logic        captured_valid_erasures;
  logic        captured_valid_failed;
  logic        captured_valid;
  logic [7:0]  read_value;

  assign word_op      = ring_in[15:14];
  assign word_node    = ring_in[13:12];
  assign word_address = ring_in[11:8];
  assign word_data    = ring_in[7:0];
  assign word_group   = word_address[3:2];
  assign word_byte    = word_address[1:0];

  // Nothing is decoded while the ring reset is asserted
  assign request_hit    = ring_in_valid & ~ring_rst & (word_op == OP_WRITE || word_op == OP_READ) & (word_node == ring_node_id);
  assign config_written = request_hit & (word_op == OP_WRITE) & (word_address == ADDRESS_CONFIG);

  // Byte 0 of a counter is read from the copy itself, so only bytes 1 to 3
  // are captured. Writes to read-only registers act as reads, capture included.
  assign capture_hit = request_hit & (word_group != GROUP_RESERVED) & (word_byte == 2'd0);

  // A read of byte 1 to 3 is served only while its counter's capture is
  // valid: set by a byte 0 read, cleared by either reset, and never valid
  // while the ring view of the core reset is active. Otherwise the word goes
  // on unchanged, op still 01 or 10, and the master starts again at byte 0,
  // so that it never assembles bytes of two different captures.
  always_comb begin
    case (word_group)
      GROUP_CORRECTED: captured_valid = captured_valid_corrected;
      GROUP_ERASURES:  captured_valid = captured_valid_erasures;
      GROUP_FAILED:    captured_valid = captured_valid_failed;
      default:         captured_valid = 1'b1;
    endcase
  end

  assign capture_missing = (word_group != GROUP_RESERVED) & (word_byte != 2'd0) & (~captured_valid | ring_core_rst);
  assign request_served  = request_hit & ~capture_missing;

  // --------------------------------------------------------------------------
  // CONFIG register
  // --------------------------------------------------------------------------
  assign config_next = config_written ? {word_data[7], word_data[5:0]} : {config_enable, config_threshold};

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      config_enable    <= ENABLE_RESET;
      config_threshold <= THRESHOLD_RESET;
    end else begin
      config_enable    <= config_next[6];
      config_threshold <= config_next[5:0];
    end
  end

  // --------------------------------------------------------------------------
  // Counter capture
  // --------------------------------------------------------------------------
  always_ff @(posedge ring_clk) begin
    if (ring_rst | ring_core_rst) begin
      captured_corrected <= 24'd0;
      captured_erasures  <= 24'd0;
      captured_failed    <= 24'd0;
    end else if (capture_hit) begin
      if (word_group == GROUP_CORRECTED) begin
        captured_corrected <= copy_corrected[31:8];
      end
      if (word_group == GROUP_ERASURES) begin
        captured_erasures <= copy_erasures[31:8];
      end
      if (word_group == GROUP_FAILED) begin
        captured_failed <= copy_failed[31:8];
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst | ring_core_rst) begin
      captured_valid_corrected <= 1'b0;
      captured_valid_erasures  <= 1'b0;
      captured_valid_failed    <= 1'b0;
    end else if (capture_hit) begin
      if (word_group == GROUP_CORRECTED) begin
        captured_valid_corrected <= 1'b1;
      end
      if (word_group == GROUP_ERASURES) begin
        captured_valid_erasures <= 1'b1;
      end
      if (word_group == GROUP_FAILED) begin
        captured_valid_failed <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read value, after the write for a write
  // --------------------------------------------------------------------------
  // Counter byte 0 reads 0 from the first ring cycle of a core reset, before
  // the copies are cleared; bytes 1 to 3 are not served then
  always_comb begin
    case (word_address)
      4'h0:    read_value = {config_next[6], 1'b0, config_next[5:0]};
      4'h4:    read_value = copy_corrected[7:0];
      4'h5:    read_value = captured_corrected[15:8];
      4'h6:    read_value = captured_corrected[23:16];
      4'h7:    read_value = captured_corrected[31:24];
      4'h8:    read_value = copy_erasures[7:0];
      4'h9:    read_value = captured_erasures[15:8];
      4'hA:    read_value = captured_erasures[23:16];
      4'hB:    read_value = captured_erasures[31:24];
      4'hC:    read_value = copy_failed[7:0];
      4'hD:    read_value = captured_failed[15:8];
      4'hE:    read_value = captured_failed[23:16];
      4'hF:    read_value = captured_failed[31:24];
      default: read_value = 8'd0;
    endcase
    if (ring_core_rst && word_group != GROUP_RESERVED) begin
      read_value = 8'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  // No reset: in ring reset the node still forwards every word one cycle later
  always_ff @(posedge ring_clk) begin
    ring_out_valid <= ring_in_valid;
    if (request_served) begin
      ring_out <= {OP_RESPONSE, word_node, word_address, read_value};
    end else begin
      ring_out <= ring_in;
    end
  end

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------
  config_sync u_config (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_core_rst  (ring_core_rst),
    .config_value   (config_next),
    .config_written (config_written),
    .clk            (clk),
    .rst            (rst),
    .cfg_threshold  (cfg_threshold),
    .cfg_enable     (cfg_enable)
  );

  status_sync u_status (
    .clk            (clk),
    .rst            (rst),
    .stat_valid     (stat_valid),
    .stat_corrected (stat_corrected),
    .stat_erasures  (stat_erasures),
    .stat_failed    (stat_failed),
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_core_rst  (ring_core_rst),
    .copy_corrected (copy_corrected),
    .copy_erasures  (copy_erasures),
    .copy_failed    (copy_failed)
  );

endmodule
