// ============================================================================
// tcam_top.sv  Lookup block top with the spine and four tiles
// ============================================================================

module tcam_top
  import tcam_pkg::*;
(
  // Clocks and resets
  input  logic                   core_clk,
  input  logic                   reg_clk,
  input  logic                   core_rst_n,
  input  logic                   reg_rst_n,

  // Key
  input  logic                   key_valid,
  input  logic [KEY_BITS-1:0]    key_value,
  input  logic [TAG_BITS-1:0]    key_tag,

  // Result
  output logic                   result_valid,
  output logic                   result_hit,
  output logic                   result_error,
  output logic [RULE_BITS-1:0]   result_rule,
  output logic [TAG_BITS-1:0]    result_tag,

  // Register port
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [ADDR_BITS-1:0]   reg_addr,
  input  logic [DATA_BITS-1:0]   reg_wdata,
  output logic                   reg_ack,
  output logic [DATA_BITS-1:0]   reg_rdata,

  // Test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int TILE_SCAN = TILES * TILE_CHAINS;

  logic                                  tile_rst_n;
  logic                                  tile_key_valid;
  logic [KEY_BITS-1:0]                   tile_key_value;
  logic [TILES-1:0]                      lookup_valid;
  logic [TILES-1:0]                      lookup_hit;
  logic [TILES-1:0][RULE_BITS-1:0]       lookup_rule;
  logic [TILES-1:0]                      lookup_error;
  logic [TILES-1:0]                      lookup_fenced;
  logic [TILES-1:0]                      lookup_bist;
  logic [TILES-1:0][BUCKET_BITS-1:0]     lookup_bucket;
  logic [TILES-1:0]                      cmd_valid;
  logic [OPCODE_BITS-1:0]                cmd_opcode;
  logic [DATA_BITS-1:0]                  cmd_data;
  logic [TILES-1:0]                      rsp_valid;
  logic [TILES-1:0][DATA_BITS-1:0]       rsp_data;
  logic [TILES-1:0]                      rsp_write_done;
  logic [TILES-1:0]                      rsp_copy_done;
  logic                                  bist_start;
  logic [TILES-1:0]                      bist_done;
  logic [TILES-1:0][MACROS_PER_TILE-1:0] bist_fail;
  logic                                  unused_spine_scan;

  // --------------------------------------------------------------------------
  // Spine
  // --------------------------------------------------------------------------

  tcam_spine u_spine (
    .core_clk       (core_clk),
    .reg_clk        (reg_clk),
    .core_rst_n     (core_rst_n),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (test_mode),
    .key_valid      (key_valid),
    .key_value      (key_value),
    .key_tag        (key_tag),
    .result_valid   (result_valid),
    .result_hit     (result_hit),
    .result_error   (result_error),
    .result_rule    (result_rule),
    .result_tag     (result_tag),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .tile_rst_n     (tile_rst_n),
    .tile_key_valid (tile_key_valid),
    .tile_key_value (tile_key_value),
    .lookup_valid   (lookup_valid),
    .lookup_hit     (lookup_hit),
    .lookup_rule    (lookup_rule),
    .lookup_error   (lookup_error),
    .lookup_fenced  (lookup_fenced),
    .lookup_bist    (lookup_bist),
    .lookup_bucket  (lookup_bucket),
    .cmd_valid      (cmd_valid),
    .cmd_opcode     (cmd_opcode),
    .cmd_data       (cmd_data),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_write_done (rsp_write_done),
    .rsp_copy_done  (rsp_copy_done),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // The layout flow inserts and stitches the spine's chains
  assign scan_out[SCAN_CHAINS-1:TILE_SCAN] = '0;
  assign unused_spine_scan                 = ^scan_in[SCAN_CHAINS-1:TILE_SCAN];

  // --------------------------------------------------------------------------
  // Tiles, index 0 to 3
  // --------------------------------------------------------------------------

  tcam_tile u_tile_sw (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n),
    .key_valid      (tile_key_valid),
    .key_value      (tile_key_value),
    .lookup_valid   (lookup_valid[0]),
    .lookup_hit     (lookup_hit[0]),
    .lookup_rule    (lookup_rule[0]),
    .lookup_error   (lookup_error[0]),
    .lookup_fenced  (lookup_fenced[0]),
    .lookup_bist    (lookup_bist[0]),
    .lookup_bucket  (lookup_bucket[0]),
    .cmd_valid      (cmd_valid[0]),
    .cmd_opcode     (cmd_opcode),
    .cmd_data       (cmd_data),
    .rsp_valid      (rsp_valid[0]),
    .rsp_data       (rsp_data[0]),
    .rsp_write_done (rsp_write_done[0]),
    .rsp_copy_done  (rsp_copy_done[0]),
    .bist_start     (bist_start),
    .bist_done      (bist_done[0]),
    .bist_fail      (bist_fail[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[0*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out       (scan_out[0*TILE_CHAINS +: TILE_CHAINS])
  );

  tcam_tile u_tile_nw (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n),
    .key_valid      (tile_key_valid),
    .key_value      (tile_key_value),
    .lookup_valid   (lookup_valid[1]),
    .lookup_hit     (lookup_hit[1]),
    .lookup_rule    (lookup_rule[1]),
    .lookup_error   (lookup_error[1]),
    .lookup_fenced  (lookup_fenced[1]),
    .lookup_bist    (lookup_bist[1]),
    .lookup_bucket  (lookup_bucket[1]),
    .cmd_valid      (cmd_valid[1]),
    .cmd_opcode     (cmd_opcode),
    .cmd_data       (cmd_data),
    .rsp_valid      (rsp_valid[1]),
    .rsp_data       (rsp_data[1]),
    .rsp_write_done (rsp_write_done[1]),
    .rsp_copy_done  (rsp_copy_done[1]),
    .bist_start     (bist_start),
    .bist_done      (bist_done[1]),
    .bist_fail      (bist_fail[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[1*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out       (scan_out[1*TILE_CHAINS +: TILE_CHAINS])
  );

  tcam_tile u_tile_se (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n),
    .key_valid      (tile_key_valid),
    .key_value      (tile_key_value),
    .lookup_valid   (lookup_valid[2]),
    .lookup_hit     (lookup_hit[2]),
    .lookup_rule    (lookup_rule[2]),
    .lookup_error   (lookup_error[2]),
    .lookup_fenced  (lookup_fenced[2]),
    .lookup_bist    (lookup_bist[2]),
    .lookup_bucket  (lookup_bucket[2]),
    .cmd_valid      (cmd_valid[2]),
    .cmd_opcode     (cmd_opcode),
    .cmd_data       (cmd_data),
    .rsp_valid      (rsp_valid[2]),
    .rsp_data       (rsp_data[2]),
    .rsp_write_done (rsp_write_done[2]),
    .rsp_copy_done  (rsp_copy_done[2]),
    .bist_start     (bist_start),
    .bist_done      (bist_done[2]),
    .bist_fail      (bist_fail[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[2*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out       (scan_out[2*TILE_CHAINS +: TILE_CHAINS])
  );

  tcam_tile u_tile_ne (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n),
    .key_valid      (tile_key_valid),
    .key_value      (tile_key_value),
    .lookup_valid   (lookup_valid[3]),
    .lookup_hit     (lookup_hit[3]),
    .lookup_rule    (lookup_rule[3]),
    .lookup_error   (lookup_error[3]),
    .lookup_fenced  (lookup_fenced[3]),
    .lookup_bist    (lookup_bist[3]),
    .lookup_bucket  (lookup_bucket[3]),
    .cmd_valid      (cmd_valid[3]),
    .cmd_opcode     (cmd_opcode),
    .cmd_data       (cmd_data),
    .rsp_valid      (rsp_valid[3]),
    .rsp_data       (rsp_data[3]),
    .rsp_write_done (rsp_write_done[3]),
    .rsp_copy_done  (rsp_copy_done[3]),
    .bist_start     (bist_start),
    .bist_done      (bist_done[3]),
    .bist_fail      (bist_fail[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out       (scan_out[3*TILE_CHAINS +: TILE_CHAINS])
  );

endmodule
