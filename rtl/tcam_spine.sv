// ============================================================================
// tcam_spine.sv  Spine of the lookup block
// ============================================================================

module tcam_spine
  import tcam_pkg::*;
(
  // Clocks, resets and test
  input  logic                                  core_clk,
  input  logic                                  reg_clk,
  input  logic                                  core_rst_n,
  input  logic                                  reg_rst_n,
  input  logic                                  test_mode,

  // Key port
  input  logic                                  key_valid,
  input  logic [KEY_BITS-1:0]                   key_value,
  input  logic [TAG_BITS-1:0]                   key_tag,

  // Result port
  output logic                                  result_valid,
  output logic                                  result_hit,
  output logic                                  result_error,
  output logic [RULE_BITS-1:0]                  result_rule,
  output logic [TAG_BITS-1:0]                   result_tag,

  // Register port
  input  logic                                  reg_req,
  input  logic                                  reg_write,
  input  logic [ADDR_BITS-1:0]                  reg_addr,
  input  logic [DATA_BITS-1:0]                  reg_wdata,
  output logic                                  reg_ack,
  output logic [DATA_BITS-1:0]                  reg_rdata,

  // Tile reset and key
  output logic                                  tile_rst_n,
  output logic                                  tile_key_valid,
  output logic [KEY_BITS-1:0]                   tile_key_value,

  // Tile results
  input  logic [TILES-1:0]                      lookup_valid,
  input  logic [TILES-1:0]                      lookup_hit,
  input  logic [TILES-1:0][RULE_BITS-1:0]       lookup_rule,
  input  logic [TILES-1:0]                      lookup_error,
  input  logic [TILES-1:0]                      lookup_fenced,
  input  logic [TILES-1:0]                      lookup_bist,
  input  logic [TILES-1:0][BUCKET_BITS-1:0]     lookup_bucket,

  // Tile command bus
  output logic [TILES-1:0]                      cmd_valid,
  output logic [OPCODE_BITS-1:0]                cmd_opcode,
  output logic [DATA_BITS-1:0]                  cmd_data,
  input  logic [TILES-1:0]                      rsp_valid,
  input  logic [TILES-1:0][DATA_BITS-1:0]       rsp_data,
  input  logic [TILES-1:0]                      rsp_write_done,
  input  logic [TILES-1:0]                      rsp_copy_done,

  // Tile BIST
  output logic                                  bist_start,
  input  logic [TILES-1:0]                      bist_done,
  input  logic [TILES-1:0][MACROS_PER_TILE-1:0] bist_fail
);

  // Resets
  logic                                         core_sync_rst_n;
  logic                                         core_r1_q;
  logic                                         core_rst_n_q;
  logic                                         reg_sync_rst_n;
  logic                                         reg_retimed_rst_n;
  logic                                         reg_early_rst_n;
  logic                                         request_to_core;
  logic                                         reg_r1_q;
  logic                                         reg_rst_n_q;

  // Key copies
  logic [KEY_BITS-1:0]                          spill_key;
  logic                                         merge_valid;
  logic [TAG_BITS-1:0]                          merge_tag;

  // Register handshake
  logic                                         request_level;
  logic                                         hold_write;
  logic [ADDR_BITS-1:0]                         hold_addr;
  logic [DATA_BITS-1:0]                         hold_wdata;
  logic                                         ack_level;
  logic [DATA_BITS-1:0]                         core_read_data;

  // Register jobs
  logic [ENTRY_BITS-1:0]                        entry;
  logic                                         reg_job_valid;
  job_t                                         reg_job_kind;
  logic [TILE_BITS-1:0]                         reg_job_tile;
  logic                                         reg_job_high;
  logic [DATA_BITS-1:0]                         reg_job_data;
  logic                                         reg_job_grant;
  logic                                         reg_job_done;

  // Repair jobs
  logic                                         repair_job_valid;
  job_t                                         repair_job_kind;
  logic                                         repair_job_urgent;
  logic [TILE_BITS-1:0]                         repair_job_tile;
  logic [BUCKET_BITS-1:0]                       repair_job_bucket;
  logic                                         repair_job_owner;
  logic [SPILL_BITS-1:0]                        repair_job_index;
  logic                                         repair_job_grant;

  // Read beats and tile state
  logic                                         beat_valid;
  logic                                         beat_load;
  logic [LOAD_BEAT_BITS-1:0]                    beat_index;
  logic [DATA_BITS-1:0]                         beat_data;
  logic                                         load_last;
  logic                                         load_fail;
  logic [SLOTS-1:0]                             load_failed_words;
  logic [TILES-1:0]                             copy_done;
  logic [TILES-1:0]                             copy_pending;
  logic                                         command_busy;

  // Register commands to the repair
  logic [TILE_BITS-1:0]                         command_tile;
  logic [BUCKET_BITS-1:0]                       command_bucket;
  logic [SLOT_BITS-1:0]                         command_slot;
  logic                                         rule_hold;
  logic                                         rule_busy;
  logic                                         rule_done;
  logic                                         fence_start;
  logic                                         fence_set;
  logic                                         fence_done;
  logic                                         fence_rejected;
  logic                                         fence_failed;
  logic                                         fence_held;
  logic [TILE_BITS-1:0]                         held_tile;
  logic [BUCKET_BITS-1:0]                       held_bucket;
  logic                                         counts_clear;
  logic                                         shadow_clear;
  logic [COUNT_BITS-1:0]                        repair_count;
  logic [COUNT_BITS-1:0]                        shadow_count;
  logic                                         shadow_valid;
  logic [TILE_BITS-1:0]                         shadow_tile;
  logic [BUCKET_BITS-1:0]                       shadow_bucket;
  logic                                         shadow_parity;
  logic                                         repair_active;
  logic                                         repair_busy;

  // Parity reports
  logic [TILES-1:0]                             report_valid;
  logic [TILES-1:0][BUCKET_BITS-1:0]            report_bucket;

  // Spill slots
  logic [SPILL_BITS-1:0]                        load_slot;
  logic [SPILL_BUCKETS-1:0]                     slot_loaded;
  logic [SPILL_BUCKETS-1:0][TILE_BITS-1:0]      slot_tile;
  logic [SPILL_BUCKETS-1:0][BUCKET_BITS-1:0]    slot_bucket;
  logic [SPILL_BUCKETS-1:0][SLOTS-1:0]          spill_match;
  logic [SPILL_BUCKETS-1:0][SLOTS-1:0][RULE_BITS-1:0] spill_rule;
  logic [SPILL_BUCKETS-1:0][SLOT_PAIRS-1:0]     spill_order;
  logic [SPILL_BUCKETS-1:0]                     spill_loaded;
  logic [SPILL_BUCKETS-1:0][TILE_BITS-1:0]      spill_tile;
  logic [SPILL_BUCKETS-1:0][BUCKET_BITS-1:0]    spill_bucket;

  // BIST
  logic                                         bist_request;
  logic                                         bist_started;
  logic                                         bist_running;
  logic                                         bist_complete;
  logic [MACROS-1:0]                            bist_result;
  logic [COUNT_BITS-1:0]                        bist_cycles;
  logic                                         bist_hold;
  logic                                         bist_clear;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // R2 drives the tiles, which register it once, so they leave reset one
  // edge after the spine. R1 feeds R2 alone: synthesis builds the test mode
  // bypass with a term that still reaches R1 from the raw reset with
  // test_mode at 0, and R1 and R2 then act as a two-flop synchronizer.
  tcam_reset_sync u_core_reset_sync (
    .clk           (core_clk),
    .rst_n_in      (core_rst_n),
    .test_mode     (test_mode),
    .rst_n_early   (),
    .rst_n_retimed (),
    .rst_n_out     (core_sync_rst_n)
  );

  always_ff @(posedge core_clk) begin
    core_r1_q    <= core_sync_rst_n;
    core_rst_n_q <= core_r1_q;
  end

  assign tile_rst_n = core_rst_n_q;

  tcam_reset_sync u_reg_reset_sync (
    .clk           (reg_clk),
    .rst_n_in      (reg_rst_n),
    .test_mode     (test_mode),
    .rst_n_early   (reg_early_rst_n),
    .rst_n_retimed (reg_retimed_rst_n),
    .rst_n_out     (reg_sync_rst_n)
  );

  always_ff @(posedge reg_clk) begin
    reg_r1_q    <= reg_sync_rst_n;
    reg_rst_n_q <= reg_r1_q;
  end

  // --------------------------------------------------------------------------
  // Key input
  // --------------------------------------------------------------------------

  tcam_key_input u_key_input (
    .clk            (core_clk),
    .rst_n          (core_rst_n_q),
    .key_valid      (key_valid),
    .key_value      (key_value),
    .key_tag        (key_tag),
    .tile_key_valid (tile_key_valid),
    .tile_key_value (tile_key_value),
    .spill_key      (spill_key),
    .merge_valid    (merge_valid),
    .merge_tag      (merge_tag)
  );

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  tcam_reg_port u_reg_port (
    .clk            (reg_clk),
    .rst_n          (reg_rst_n_q),
    .rst_n_retimed  (reg_retimed_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .request_level  (request_level),
    .hold_write     (hold_write),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .ack_level      (ack_level),
    .core_read_data (core_read_data)
  );

  // The request level is held low from the moment reg_rst_n falls. Until
  // the reg_clk logic has taken its reset, its request flop may hold any
  // value, and a core already running would carry out that request.
  assign request_to_core = request_level & reg_early_rst_n;

  tcam_reg_core u_reg_core (
    .clk            (core_clk),
    .rst_n          (core_rst_n_q),
    .request_level  (request_to_core),
    .hold_write     (hold_write),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .ack_level      (ack_level),
    .read_data      (core_read_data),
    .entry          (entry),
    .job_valid      (reg_job_valid),
    .job_kind       (reg_job_kind),
    .job_tile       (reg_job_tile),
    .job_high       (reg_job_high),
    .job_data       (reg_job_data),
    .job_grant      (reg_job_grant),
    .job_done       (reg_job_done),
    .beat_valid     (beat_valid),
    .beat_load      (beat_load),
    .beat_index     (beat_index[BEAT_BITS-1:0]),
    .beat_data      (beat_data),
    .command_tile   (command_tile),
    .command_bucket (command_bucket),
    .command_slot   (command_slot),
    .rule_done      (rule_done),
    .fence_start    (fence_start),
    .fence_set      (fence_set),
    .fence_done     (fence_done),
    .fence_rejected (fence_rejected),
    .fence_failed   (fence_failed),
    .fence_held     (fence_held),
    .held_tile      (held_tile),
    .held_bucket    (held_bucket),
    .repair_active  (repair_active),
    .shadow_parity  (shadow_parity),
    .repair_count   (repair_count),
    .shadow_count   (shadow_count),
    .shadow_valid   (shadow_valid),
    .shadow_tile    (shadow_tile),
    .shadow_bucket  (shadow_bucket),
    .counts_clear   (counts_clear),
    .shadow_clear   (shadow_clear),
    .bist_request   (bist_request),
    .bist_started   (bist_started),
    .bist_running   (bist_running),
    .bist_done      (bist_complete),
    .bist_result    (bist_result),
    .bist_cycles    (bist_cycles)
  );

  // --------------------------------------------------------------------------
  // Command bus
  // --------------------------------------------------------------------------

  tcam_command u_command (
    .clk               (core_clk),
    .rst_n             (core_rst_n_q),
    .reg_job_valid     (reg_job_valid),
    .reg_job_kind      (reg_job_kind),
    .reg_job_tile      (reg_job_tile),
    .reg_job_high      (reg_job_high),
    .reg_job_data      (reg_job_data),
    .reg_entry         (entry),
    .rule_hold         (rule_hold),
    .reg_job_grant     (reg_job_grant),
    .reg_job_done      (reg_job_done),
    .rule_busy         (rule_busy),
    .repair_job_valid  (repair_job_valid),
    .repair_job_kind   (repair_job_kind),
    .repair_job_urgent (repair_job_urgent),
    .repair_job_tile   (repair_job_tile),
    .repair_job_bucket (repair_job_bucket),
    .repair_job_owner  (repair_job_owner),
    .repair_job_index  (repair_job_index),
    .repair_job_grant  (repair_job_grant),
    .beat_valid        (beat_valid),
    .beat_load         (beat_load),
    .beat_index        (beat_index),
    .beat_data         (beat_data),
    .load_last         (load_last),
    .load_fail         (load_fail),
    .copy_done         (copy_done),
    .copy_pending      (copy_pending),
    .busy              (command_busy),
    .cmd_valid         (cmd_valid),
    .cmd_opcode        (cmd_opcode),
    .cmd_data          (cmd_data),
    .rsp_valid         (rsp_valid),
    .rsp_data          (rsp_data),
    .rsp_write_done    (rsp_write_done),
    .rsp_copy_done     (rsp_copy_done)
  );

  // --------------------------------------------------------------------------
  // Repair and software fences
  // --------------------------------------------------------------------------

  tcam_repair u_repair (
    .clk               (core_clk),
    .rst_n             (core_rst_n_q),
    .report_valid      (report_valid),
    .report_bucket     (report_bucket),
    .command_tile      (command_tile),
    .command_bucket    (command_bucket),
    .command_slot      (command_slot),
    .rule_hold         (rule_hold),
    .rule_busy         (rule_busy),
    .rule_done         (rule_done),
    .fence_start       (fence_start),
    .fence_set         (fence_set),
    .fence_done        (fence_done),
    .fence_rejected    (fence_rejected),
    .fence_failed      (fence_failed),
    .counts_clear      (counts_clear),
    .shadow_clear      (shadow_clear),
    .fence_held        (fence_held),
    .held_tile         (held_tile),
    .held_bucket       (held_bucket),
    .repair_count      (repair_count),
    .shadow_count      (shadow_count),
    .shadow_valid      (shadow_valid),
    .shadow_tile       (shadow_tile),
    .shadow_bucket     (shadow_bucket),
    .shadow_parity     (shadow_parity),
    .repair_active     (repair_active),
    .bist_hold         (bist_hold),
    .bist_clear        (bist_clear),
    .busy              (repair_busy),
    .job_valid         (repair_job_valid),
    .job_kind          (repair_job_kind),
    .job_urgent        (repair_job_urgent),
    .job_tile          (repair_job_tile),
    .job_bucket        (repair_job_bucket),
    .job_owner         (repair_job_owner),
    .job_index         (repair_job_index),
    .job_grant         (repair_job_grant),
    .load_last         (load_last),
    .load_fail         (load_fail),
    .load_failed_words (load_failed_words),
    .copy_done         (copy_done),
    .copy_pending      (copy_pending),
    .load_slot         (load_slot),
    .slot_loaded       (slot_loaded),
    .slot_tile         (slot_tile),
    .slot_bucket       (slot_bucket)
  );

  // --------------------------------------------------------------------------
  // Spill table
  // --------------------------------------------------------------------------

  tcam_spill u_spill (
    .clk               (core_clk),
    .rst_n             (core_rst_n_q),
    .beat_valid        (beat_valid),
    .beat_load         (beat_load),
    .beat_index        (beat_index),
    .beat_data         (beat_data),
    .load_slot         (load_slot),
    .load_fail         (load_fail),
    .load_failed_words (load_failed_words),
    .slot_loaded       (slot_loaded),
    .slot_tile         (slot_tile),
    .slot_bucket       (slot_bucket),
    .key               (spill_key),
    .match_q           (spill_match),
    .rule_q            (spill_rule),
    .order_q           (spill_order),
    .loaded_q          (spill_loaded),
    .tile_q            (spill_tile),
    .bucket_q          (spill_bucket)
  );

  // --------------------------------------------------------------------------
  // Merge and result
  // --------------------------------------------------------------------------

  tcam_merge u_merge (
    .clk           (core_clk),
    .rst_n         (core_rst_n_q),
    .lookup_valid  (lookup_valid),
    .lookup_hit    (lookup_hit),
    .lookup_rule   (lookup_rule),
    .lookup_error  (lookup_error),
    .lookup_fenced (lookup_fenced),
    .lookup_bist   (lookup_bist),
    .lookup_bucket (lookup_bucket),
    .spill_match   (spill_match),
    .spill_rule    (spill_rule),
    .spill_order   (spill_order),
    .spill_loaded  (spill_loaded),
    .spill_tile    (spill_tile),
    .spill_bucket  (spill_bucket),
    .merge_valid   (merge_valid),
    .merge_tag     (merge_tag),
    .report_valid  (report_valid),
    .report_bucket (report_bucket),
    .result_valid  (result_valid),
    .result_hit    (result_hit),
    .result_error  (result_error),
    .result_rule   (result_rule),
    .result_tag    (result_tag)
  );

  // --------------------------------------------------------------------------
  // BIST sequencer
  // --------------------------------------------------------------------------

  tcam_bist_sequencer u_bist_sequencer (
    .clk           (core_clk),
    .rst_n         (core_rst_n_q),
    .start_request (bist_request),
    .started       (bist_started),
    .running       (bist_running),
    .done          (bist_complete),
    .result        (bist_result),
    .cycles        (bist_cycles),
    .repair_busy   (repair_busy),
    .command_busy  (command_busy),
    .hold          (bist_hold),
    .clear         (bist_clear),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

endmodule
