// ============================================================================
// tcam_pkg.sv  Sizes, field positions and codes of the lookup block
// ============================================================================

package tcam_pkg;

  // --------------------------------------------------------------------------
  // Sizing
  // --------------------------------------------------------------------------

  // Entry slots per bucket; the specification accepts 3 or 4
  localparam int SLOTS           = 4;

  localparam int TILES           = 4;
  localparam int TILE_BITS       = 2;
  localparam int BUCKETS         = 256;
  localparam int BUCKET_BITS     = 8;
  localparam int SLOT_BITS       = 3;
  localparam int MACROS_PER_TILE = 2 * SLOTS;
  localparam int MACROS          = TILES * MACROS_PER_TILE;

  // --------------------------------------------------------------------------
  // Key, result and entry
  // --------------------------------------------------------------------------

  localparam int KEY_BITS        = 52;
  localparam int TAG_BITS        = 12;
  localparam int RULE_BITS       = 15;
  localparam int SELECT_FIELDS   = 8;
  localparam int SELECT_BITS     = 6;

  localparam int ENTRY_BITS      = 120;
  localparam int PARITY_BITS     = 8;
  localparam int PARITY_GROUP    = 15;
  localparam int WORD_BITS       = 128;
  localparam int BEATS_PER_WORD  = 4;

  localparam int VALUE_LSB       = 0;
  localparam int MASK_LSB        = 52;
  localparam int RULE_LSB        = 104;
  localparam int VALID_BIT       = 119;
  localparam int PARITY_LSB      = 120;

  // --------------------------------------------------------------------------
  // Spill table
  // --------------------------------------------------------------------------

  localparam int SPILL_ENTRIES   = 8;
  localparam int SPILL_BUCKETS   = SPILL_ENTRIES / SLOTS;
  localparam int SPILL_BITS      = 1;

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  localparam int ADDR_BITS       = 16;
  localparam int DATA_BITS       = 32;

  // --------------------------------------------------------------------------
  // Scan chains
  // --------------------------------------------------------------------------

  // Set from the trial synthesis: flops times 1.15 over 400, rounded up
  localparam int TILE_CHAINS     = 6;
  localparam int SPINE_CHAINS    = 8;
  localparam int REG_CHAINS      = 1;
  localparam int SCAN_CHAINS     = TILES * TILE_CHAINS + SPINE_CHAINS + REG_CHAINS;

  // --------------------------------------------------------------------------
  // Tile command bus
  // --------------------------------------------------------------------------

  localparam int OPCODE_BITS     = 4;

  typedef enum logic [OPCODE_BITS-1:0] {
    CMD_NONE        = 4'h0,
    CMD_SELECT_LOW  = 4'h1,
    CMD_SELECT_HIGH = 4'h2,
    CMD_SELECT_READ = 4'h3,
    CMD_ENTRY_0     = 4'h4,
    CMD_ENTRY_1     = 4'h5,
    CMD_ENTRY_2     = 4'h6,
    CMD_ENTRY_3     = 4'h7,
    CMD_WRITE       = 4'h8,
    CMD_READ_BUCKET = 4'h9,
    CMD_READ_SLOT   = 4'ha,
    CMD_FENCE_SET   = 4'hb,
    CMD_COPY_CLEAR  = 4'hc
  } opcode_t;

  // Command data fields
  localparam int CMD_BUCKET_LSB  = 0;
  localparam int CMD_SLOT_LSB    = 8;
  localparam int CMD_OWNER_BIT   = 12;
  localparam int CMD_INDEX_BIT   = 13;

  // Fence owners
  localparam logic OWNER_REPAIR  = 1'b0;
  localparam logic OWNER_SOFTWARE = 1'b1;

  // SELECT_LOW carries fields 0 to 4, and SELECT_READ picks its half by data [0]
  localparam int SELECT_LOW_FIELDS = 5;
  localparam int CMD_HALF_BIT      = 0;

  // Response beats of one 128-bit word
  localparam int BEAT_BITS         = 2;

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------

  // Pattern code {odd bits, even bits} of a March word
  localparam int PATTERN_BITS      = 2;
  localparam int MARCH_ELEMENTS    = 6;
  localparam int ELEMENT_BITS      = 3;

  // --------------------------------------------------------------------------
  // Spine command jobs
  // --------------------------------------------------------------------------

  // Response beats of one READ_BUCKET
  localparam int LOAD_BEATS      = BEATS_PER_WORD * SLOTS;
  localparam int LOAD_BEAT_BITS  = $clog2(LOAD_BEATS);

  typedef enum logic [2:0] {
    JOB_SELECT_WRITE = 3'd0,
    JOB_SELECT_READ  = 3'd1,
    JOB_RULE_WRITE   = 3'd2,
    JOB_READ_SLOT    = 3'd3,
    JOB_LOAD         = 3'd4,
    JOB_FENCE_SET    = 3'd5,
    JOB_COPY_CLEAR   = 3'd6
  } job_t;

  // Pairs of entries in one spill slot, ordered at edge 7
  localparam int SLOT_PAIRS      = SLOTS * (SLOTS - 1) / 2;

  function automatic int pair_index(input int first, input int second);
    return first * SLOTS - first * (first + 1) / 2 + second - first - 1;
  endfunction

  // Cycles from rsp_copy_done to the release of a spill slot
  localparam int FREE_DELAY      = 8;

  // Saturating counters of REPAIR_COUNT and BIST_CYCLES
  localparam int COUNT_BITS      = 16;

  // --------------------------------------------------------------------------
  // Register map (word addresses)
  // --------------------------------------------------------------------------

  localparam logic [ADDR_BITS-1:0] REG_CONFIG           = 16'h0000;
  localparam logic [ADDR_BITS-1:0] REG_STATUS           = 16'h0001;
  localparam logic [ADDR_BITS-1:0] REG_REPAIR_COUNT     = 16'h0002;
  localparam logic [ADDR_BITS-1:0] REG_SHADOW_ERROR     = 16'h0003;
  localparam logic [ADDR_BITS-1:0] REG_BIST_CONTROL     = 16'h0004;
  localparam logic [ADDR_BITS-1:0] REG_BIST_RESULT      = 16'h0005;
  localparam logic [ADDR_BITS-1:0] REG_BIST_CYCLES      = 16'h0006;
  localparam logic [ADDR_BITS-1:0] REG_ENTRY_0          = 16'h0010;
  localparam logic [ADDR_BITS-1:0] REG_ENTRY_1          = 16'h0011;
  localparam logic [ADDR_BITS-1:0] REG_ENTRY_2          = 16'h0012;
  localparam logic [ADDR_BITS-1:0] REG_ENTRY_3          = 16'h0013;
  localparam logic [ADDR_BITS-1:0] REG_RULE_COMMAND     = 16'h0014;
  localparam logic [ADDR_BITS-1:0] REG_READBACK_COMMAND = 16'h0015;
  localparam logic [ADDR_BITS-1:0] REG_READBACK_0       = 16'h0018;
  localparam logic [ADDR_BITS-1:0] REG_READBACK_1       = 16'h0019;
  localparam logic [ADDR_BITS-1:0] REG_READBACK_2       = 16'h001a;
  localparam logic [ADDR_BITS-1:0] REG_READBACK_3       = 16'h001b;
  localparam logic [ADDR_BITS-1:0] REG_FENCE            = 16'h0020;
  localparam logic [ADDR_BITS-1:0] REG_SELECT_BASE      = 16'h0030;

  // Status bits
  localparam int ST_BIST_RUNNING    = 0;
  localparam int ST_BIST_DONE       = 1;
  localparam int ST_BIST_FAIL       = 2;
  localparam int ST_REPAIR_ACTIVE   = 3;
  localparam int ST_FENCE_HELD      = 4;
  localparam int ST_SHADOW_PARITY   = 8;
  localparam int ST_FENCE_FAILED    = 9;
  localparam int ST_FENCE_REJECTED  = 10;
  localparam int ST_COMMAND_REJECTED = 11;
  localparam int ST_UNSTAGED        = 12;

  // Register fields: command registers, FENCE and SHADOW_ERROR
  localparam int REG_BUCKET_LSB     = 0;
  localparam int REG_SLOT_LSB       = 8;
  localparam int REG_TILE_LSB       = 12;
  localparam int REG_FENCE_BIT      = 16;
  localparam int REG_HELD_BIT       = 31;
  localparam int REG_SHADOW_TILE_LSB = 8;
  localparam int REG_SHADOW_VALID_BIT = 16;
  localparam int REG_ENTRY_3_BITS   = ENTRY_BITS - 3 * DATA_BITS;

  // --------------------------------------------------------------------------
  // Entry parity
  // --------------------------------------------------------------------------

  function automatic logic [PARITY_BITS-1:0] entry_parity(input logic [ENTRY_BITS-1:0] entry);
    logic [PARITY_BITS-1:0] parity;
    for (int group = 0; group < PARITY_BITS; group++) begin
      parity[group] = ^entry[group*PARITY_GROUP +: PARITY_GROUP];
    end
    return parity;
  endfunction

endpackage
