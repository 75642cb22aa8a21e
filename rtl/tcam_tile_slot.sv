// ============================================================================
// tcam_tile_slot.sv  Active and shadow memory of one slot
// ============================================================================

module tcam_tile_slot
  import tcam_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  // Lookup, key at edge 4 and result at edge 5
  input  logic [KEY_BITS-1:0]     key,
  output logic                    match,
  output logic                    parity_error,
  output logic [RULE_BITS-1:0]    rule,

  // Active copy
  input  logic                    active_enable,
  input  logic                    active_write,
  input  logic                    active_copy,
  input  logic [BUCKET_BITS-1:0]  active_address,
  input  logic [WORD_BITS-1:0]    write_word,

  // Shadow copy
  input  logic                    shadow_enable,
  input  logic                    shadow_write,
  input  logic [BUCKET_BITS-1:0]  shadow_address,
  input  logic [BEAT_BITS-1:0]    beat,
  output logic [DATA_BITS-1:0]    shadow_beat,

  // BIST
  input  logic                    bist_select,
  input  logic                    bist_enable,
  input  logic                    bist_write,
  input  logic [BUCKET_BITS-1:0]  bist_address,
  input  logic [PATTERN_BITS-1:0] bist_pattern,
  input  logic                    bist_compare,
  input  logic [PATTERN_BITS-1:0] bist_expect,
  input  logic                    bist_clear,
  output logic                    active_fail,
  output logic                    shadow_fail
);

  logic [WORD_BITS-1:0]   active_word;
  logic [WORD_BITS-1:0]   shadow_word;
  logic [WORD_BITS-1:0]   active_data;

  logic [KEY_BITS-1:0]    value;
  logic [KEY_BITS-1:0]    mask;
  logic [PARITY_BITS-1:0] parity;
  logic                   parity_bad;
  logic                   key_equal;

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------

  // Copies take the shadow word held in the shadow read-data register
  assign active_data = active_copy ? shadow_word : write_word;

  tcam_mem_collar #(
    .GATE_CLOCK (1'b0)
  ) u_active (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .func_enable  (active_enable),
    .func_write   (active_write),
    .func_address (active_address),
    .func_data    (active_data),
    .read_data    (active_word),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (active_fail)
  );

  tcam_mem_collar #(
    .GATE_CLOCK (1'b1)
  ) u_shadow (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .func_enable  (shadow_enable),
    .func_write   (shadow_write),
    .func_address (shadow_address),
    .func_data    (write_word),
    .read_data    (shadow_word),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (shadow_fail)
  );

  // Readback beat of the held shadow word
  assign shadow_beat = shadow_word[beat*DATA_BITS +: DATA_BITS];

  // --------------------------------------------------------------------------
  // Slot compare
  // --------------------------------------------------------------------------

  assign value      = active_word[VALUE_LSB +: KEY_BITS];
  assign mask       = active_word[MASK_LSB +: KEY_BITS];
  assign parity     = active_word[PARITY_LSB +: PARITY_BITS];
  assign parity_bad = |(entry_parity(active_word[ENTRY_BITS-1:0]) ^ parity);
  assign key_equal  = ~|((key ^ value) & mask);

  // Edge 5, qualified by the lookup's valid in the priority stage
  always_ff @(posedge clk) begin
    match        <= active_word[VALID_BIT] & ~parity_bad & key_equal;
    parity_error <= parity_bad;
    rule         <= active_word[RULE_LSB +: RULE_BITS];
  end

endmodule
