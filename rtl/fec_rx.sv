// ============================================================================
// fec_rx.sv  RS(360,326) erasure decoder of one receive port
// ============================================================================

module fec_rx #(
  parameter int CHIEN_PAR = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [47:0] rx_sample,
  input  logic        rx_valid,
  input  logic        rx_cw_start,

  output logic [59:0] pcs_data,
  output logic        pcs_valid,
  output logic        pcs_uncorrectable,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [1:0]  ring_node_id,
  input  logic [15:0] ring_in,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out,
  output logic        ring_out_valid,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================
  logic core_reset_n;
  logic ring_core_reset_n;
  logic ring_reset_n;
  logic rst;
  logic ring_core_rst;
  logic ring_rst;

  sync_2ff u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_n)
  );

  sync_2ff u_ring_core_reset_sync (
    .clk (ring_clk),
    .d   (rst_n),
    .q   (ring_core_reset_n)
  );

  sync_2ff u_ring_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_reset_n)
  );

  assign rst           = ~core_reset_n;
  assign ring_core_rst = ~ring_core_reset_n;
  assign ring_rst      = ~ring_reset_n;

  // ==========================================================================
  // Scan, until insertion
  // ==========================================================================
  logic [7:0] unused_scan;

  assign unused_scan = scan_in;
  assign scan_out    = 8'd0;

  // The clock gates open in shift only, so that capture sees their enables
  logic gate_test_enable;

  assign gate_test_enable = scan_en & scan_mode;

  // ==========================================================================
  // Slicers and packer
  // ==========================================================================
  logic [11:0] dec_level;
  logic [35:0] dec_rel;
  logic        dec_valid;
  logic        dec_start;

  slicer_bank u_slicer_bank (
    .clk         (clk),
    .rst         (rst),
    .rx_sample   (rx_sample),
    .rx_valid    (rx_valid),
    .rx_cw_start (rx_cw_start),
    .dec_level   (dec_level),
    .dec_rel     (dec_rel),
    .dec_valid   (dec_valid),
    .dec_start   (dec_start)
  );

  logic [9:0]  sym_a;
  logic [9:0]  sym_b;
  logic        sym_a_valid;
  logic        sym_b_valid;
  logic [5:0]  rel_a;
  logic [5:0]  rel_b;
  logic [9:0]  x_a;
  logic [9:0]  x_b;
  logic        sym_first;
  logic        sym_last;
  logic [59:0] word;
  logic        word_valid;
  logic [5:0]  word_addr;

  symbol_packer u_symbol_packer (
    .clk         (clk),
    .rst         (rst),
    .dec_level   (dec_level),
    .dec_rel     (dec_rel),
    .dec_valid   (dec_valid),
    .dec_start   (dec_start),
    .sym_a       (sym_a),
    .sym_b       (sym_b),
    .sym_a_valid (sym_a_valid),
    .sym_b_valid (sym_b_valid),
    .rel_a       (rel_a),
    .rel_b       (rel_b),
    .x_a         (x_a),
    .x_b         (x_b),
    .sym_first   (sym_first),
    .sym_last    (sym_last),
    .word        (word),
    .word_valid  (word_valid),
    .word_addr   (word_addr)
  );

  // ==========================================================================
  // Erasure marking and list banks
  // ==========================================================================
  logic [5:0]  cfg_threshold;
  logic        cfg_enable;
  logic [20:0] drain_entry;
  logic        drain_valid;
  logic [3:0]  drain_index;
  logic        era_valid;
  logic [9:0]  era_x;

  erasure_marker u_erasure_marker (
    .clk           (clk),
    .rst           (rst),
    .sym_a_valid   (sym_a_valid),
    .sym_b_valid   (sym_b_valid),
    .rel_a         (rel_a),
    .rel_b         (rel_b),
    .x_a           (x_a),
    .x_b           (x_b),
    .sym_first     (sym_first),
    .sym_last      (sym_last),
    .cfg_threshold (cfg_threshold),
    .cfg_enable    (cfg_enable),
    .drain_entry   (drain_entry),
    .drain_valid   (drain_valid),
    .drain_index   (drain_index)
  );

  erasure_list_buffer u_erasure_list_buffer (
    .clk         (clk),
    .rst         (rst),
    .test_enable (gate_test_enable),
    .drain_entry (drain_entry),
    .drain_valid (drain_valid),
    .drain_index (drain_index),
    .era_valid   (era_valid),
    .era_x       (era_x)
  );

  // ==========================================================================
  // Symbol banks
  // ==========================================================================
  logic        rd_en;
  logic [5:0]  rd_addr;
  logic [59:0] rd_data;

  symbol_buffer u_symbol_buffer (
    .clk         (clk),
    .rst         (rst),
    .test_enable (gate_test_enable),
    .word        (word),
    .word_valid  (word_valid),
    .word_addr   (word_addr),
    .sym_last    (sym_last),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data)
  );

  // ==========================================================================
  // Decoder
  // ==========================================================================
  logic [339:0] syndromes;
  logic         solver_load;
  logic         decode_start;
  logic [259:0] lambda;
  logic [249:0] omega;
  logic [5:0]   length;
  logic [4:0]   erasure_count;
  logic         length_fail;
  logic [4:0]   lambda_degree;
  logic [8:0]   root_count;
  logic         decode_fail;
  logic [59:0]  word_data;
  logic         word_out_valid;
  logic         word_uncorrectable;
  logic         word_last;
  logic [8:0]   corrected_count;
  logic         stat_valid;
  logic [4:0]   stat_corrected;
  logic [4:0]   stat_erasures;
  logic         stat_failed;

  syndrome_unit u_syndrome_unit (
    .clk         (clk),
    .rst         (rst),
    .sym_a       (sym_a),
    .sym_b       (sym_b),
    .sym_a_valid (sym_a_valid),
    .sym_b_valid (sym_b_valid),
    .sym_first   (sym_first),
    .sym_last    (sym_last),
    .syndromes   (syndromes)
  );

  key_equation_solver u_key_equation_solver (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (gate_test_enable),
    .load          (solver_load),
    .syndromes     (syndromes),
    .era_valid     (era_valid),
    .era_x         (era_x),
    .lambda        (lambda),
    .omega         (omega),
    .length        (length),
    .erasure_count (erasure_count),
    .length_fail   (length_fail),
    .lambda_degree (lambda_degree)
  );

  root_counter u_root_counter (
    .clk         (clk),
    .rst         (rst),
    .test_enable (gate_test_enable),
    .start       (decode_start),
    .lambda      (lambda),
    .root_count  (root_count)
  );

  chien_forney #(
    .CHIEN_PAR (CHIEN_PAR)
  ) u_chien_forney (
    .clk                (clk),
    .rst                (rst),
    .test_enable        (gate_test_enable),
    .start              (decode_start),
    .lambda             (lambda),
    .omega              (omega),
    .decode_fail        (decode_fail),
    .rd_en              (rd_en),
    .rd_addr            (rd_addr),
    .rd_data            (rd_data),
    .word_data          (word_data),
    .word_valid         (word_out_valid),
    .word_uncorrectable (word_uncorrectable),
    .word_last          (word_last),
    .corrected_count    (corrected_count)
  );

  decode_control u_decode_control (
    .clk             (clk),
    .rst             (rst),
    .sym_last        (sym_last),
    .solver_load     (solver_load),
    .decode_start    (decode_start),
    .length_fail     (length_fail),
    .length          (length),
    .lambda_degree   (lambda_degree),
    .erasure_count   (erasure_count),
    .root_count      (root_count),
    .decode_fail     (decode_fail),
    .word_last       (word_last),
    .corrected_count (corrected_count),
    .stat_valid      (stat_valid),
    .stat_corrected  (stat_corrected),
    .stat_erasures   (stat_erasures),
    .stat_failed     (stat_failed)
  );

  output_packer u_output_packer (
    .clk                (clk),
    .rst                (rst),
    .word_data          (word_data),
    .word_valid         (word_out_valid),
    .word_uncorrectable (word_uncorrectable),
    .pcs_data           (pcs_data),
    .pcs_valid          (pcs_valid),
    .pcs_uncorrectable  (pcs_uncorrectable)
  );

  // ==========================================================================
  // Ring node
  // ==========================================================================
  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_core_rst  (ring_core_rst),
    .clk            (clk),
    .rst            (rst),
    .ring_node_id   (ring_node_id),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .cfg_threshold  (cfg_threshold),
    .cfg_enable     (cfg_enable),
    .stat_valid     (stat_valid),
    .stat_corrected (stat_corrected),
    .stat_erasures  (stat_erasures),
    .stat_failed    (stat_failed)
  );

endmodule
