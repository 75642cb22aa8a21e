// ============================================================================
// tcam_tile.sv  Lookup tile with its memories and BIST
// ============================================================================

module tcam_tile
  import tcam_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,

  // Key
  input  logic                         key_valid,
  input  logic [KEY_BITS-1:0]          key_value,

  // Lookup result
  output logic                         lookup_valid,
  output logic                         lookup_hit,
  output logic [RULE_BITS-1:0]         lookup_rule,
  output logic                         lookup_error,
  output logic                         lookup_fenced,
  output logic                         lookup_bist,
  output logic [BUCKET_BITS-1:0]       lookup_bucket,

  // Command bus
  input  logic                         cmd_valid,
  input  logic [OPCODE_BITS-1:0]       cmd_opcode,
  input  logic [DATA_BITS-1:0]         cmd_data,
  output logic                         rsp_valid,
  output logic [DATA_BITS-1:0]         rsp_data,
  output logic                         rsp_write_done,
  output logic                         rsp_copy_done,

  // BIST
  input  logic                         bist_start,
  output logic                         bist_done,
  output logic [MACROS_PER_TILE-1:0]   bist_fail,

  // Test
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [TILE_CHAINS-1:0]       scan_in,
  output logic [TILE_CHAINS-1:0]       scan_out
);

  logic                                      rst_n_q;
  logic                                      test_enable;

  // Index and select
  logic                                      select_low_write;
  logic                                      select_high_write;
  logic [DATA_BITS-1:0]                      select_data;
  logic [SELECT_FIELDS-1:0][SELECT_BITS-1:0] select;
  logic                                      key_valid_q;
  logic                                      edge2_valid;
  logic [BUCKET_BITS-1:0]                    edge2_bucket;
  logic [KEY_BITS-1:0]                       compare_key;

  // Active port
  logic                                      active_issue;
  logic                                      active_copy;
  logic [SLOTS-1:0]                          active_slots;
  logic [BUCKET_BITS-1:0]                    active_bucket;
  logic [SLOTS-1:0]                          slot_enable;
  logic [SLOTS-1:0]                          slot_write;
  logic [SLOTS-1:0]                          slot_copy;
  logic [SLOTS-1:0][BUCKET_BITS-1:0]         slot_address;
  logic [WORD_BITS-1:0]                      write_word;

  // Shadow port
  logic [SLOTS-1:0]                          shadow_enable;
  logic                                      shadow_write;
  logic [BUCKET_BITS-1:0]                    shadow_address;
  logic [BEAT_BITS-1:0]                      beat_word;
  logic [SLOTS-1:0][DATA_BITS-1:0]           shadow_beat;

  // Slot results
  logic [SLOTS-1:0]                          slot_match;
  logic [SLOTS-1:0]                          slot_parity_error;
  logic [SLOTS-1:0][RULE_BITS-1:0]           slot_rule;
  logic                                      fence_hit;

  // BIST
  logic                                      bist_select_q;
  logic                                      bist_enable;
  logic                                      bist_write;
  logic [BUCKET_BITS-1:0]                    bist_address;
  logic [PATTERN_BITS-1:0]                   bist_pattern;
  logic                                      bist_compare;
  logic [PATTERN_BITS-1:0]                   bist_expect;
  logic                                      bist_clear;
  logic                                      bist_finish;
  logic [SLOTS-1:0]                          active_fail;
  logic [SLOTS-1:0]                          shadow_fail;

  logic                                      unused_scan;

  // --------------------------------------------------------------------------
  // Reset and test
  // --------------------------------------------------------------------------

  // Register R2 of the core reset, the reset of every tile register
  always_ff @(posedge core_clk) begin
    rst_n_q <= core_rst_n;
  end

  assign test_enable = scan_en | test_mode;

  // The layout flow stitches the chains and drives these ports
  assign scan_out    = '0;
  assign unused_scan = ^scan_in;

  // --------------------------------------------------------------------------
  // Select register and bucket index
  // --------------------------------------------------------------------------

  tcam_tile_index u_index (
    .clk               (core_clk),
    .rst_n             (rst_n_q),
    .key_valid         (key_valid),
    .key_value         (key_value),
    .select_low_write  (select_low_write),
    .select_high_write (select_high_write),
    .select_data       (select_data),
    .select            (select),
    .key_valid_q       (key_valid_q),
    .active_issue      (active_issue),
    .active_copy       (active_copy),
    .active_slots      (active_slots),
    .active_bucket     (active_bucket),
    .slot_enable       (slot_enable),
    .slot_write        (slot_write),
    .slot_copy         (slot_copy),
    .slot_address      (slot_address),
    .lookup_valid      (edge2_valid),
    .lookup_bucket     (edge2_bucket),
    .compare_key       (compare_key)
  );

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------

  // Instance array, so that each memory's path reads g_slot[i].u_active
  tcam_tile_slot g_slot [SLOTS-1:0] (
    .clk            (core_clk),
    .rst_n          (rst_n_q),
    .test_enable    (test_enable),
    .key            (compare_key),
    .match          (slot_match),
    .parity_error   (slot_parity_error),
    .rule           (slot_rule),
    .active_enable  (slot_enable),
    .active_write   (slot_write),
    .active_copy    (slot_copy),
    .active_address (slot_address),
    .write_word     (write_word),
    .shadow_enable  (shadow_enable),
    .shadow_write   (shadow_write),
    .shadow_address (shadow_address),
    .beat           (beat_word),
    .shadow_beat    (shadow_beat),
    .bist_select    (bist_select_q),
    .bist_enable    (bist_enable),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_pattern   (bist_pattern),
    .bist_compare   (bist_compare),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .active_fail    (active_fail),
    .shadow_fail    (shadow_fail)
  );

  // --------------------------------------------------------------------------
  // Priority and tile result
  // --------------------------------------------------------------------------

  tcam_tile_priority u_priority (
    .clk               (core_clk),
    .rst_n             (rst_n_q),
    .lookup_valid      (edge2_valid),
    .lookup_bucket     (edge2_bucket),
    .fence_hit         (fence_hit),
    .bist_select       (bist_select_q),
    .slot_match        (slot_match),
    .slot_parity_error (slot_parity_error),
    .slot_rule         (slot_rule),
    .result_valid      (lookup_valid),
    .result_hit        (lookup_hit),
    .result_rule       (lookup_rule),
    .result_error      (lookup_error),
    .result_fenced     (lookup_fenced),
    .result_bist       (lookup_bist),
    .result_bucket     (lookup_bucket)
  );

  // --------------------------------------------------------------------------
  // Tile control
  // --------------------------------------------------------------------------

  tcam_tile_control u_control (
    .clk               (core_clk),
    .rst_n             (rst_n_q),
    .cmd_valid         (cmd_valid),
    .cmd_opcode        (cmd_opcode),
    .cmd_data          (cmd_data),
    .select_low_write  (select_low_write),
    .select_high_write (select_high_write),
    .select_data       (select_data),
    .select            (select),
    .key_valid_q       (key_valid_q),
    .active_issue      (active_issue),
    .active_copy       (active_copy),
    .active_slots      (active_slots),
    .active_bucket     (active_bucket),
    .write_word        (write_word),
    .shadow_enable     (shadow_enable),
    .shadow_write      (shadow_write),
    .shadow_address    (shadow_address),
    .beat_word         (beat_word),
    .shadow_beat       (shadow_beat),
    .lookup_bucket     (edge2_bucket),
    .fence_hit         (fence_hit),
    .bist_finish       (bist_finish),
    .rsp_valid         (rsp_valid),
    .rsp_data          (rsp_data),
    .rsp_write_done    (rsp_write_done),
    .rsp_copy_done     (rsp_copy_done)
  );

  // --------------------------------------------------------------------------
  // BIST engine
  // --------------------------------------------------------------------------

  tcam_bist_engine u_bist (
    .clk           (core_clk),
    .rst_n         (rst_n_q),
    .start         (bist_start),
    .done          (bist_done),
    .bist_select_q (bist_select_q),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_pattern  (bist_pattern),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .finish        (bist_finish)
  );

  // Bit c x SLOTS + s for copy c (0 active, 1 shadow) and slot s
  assign bist_fail = {shadow_fail, active_fail};

endmodule
