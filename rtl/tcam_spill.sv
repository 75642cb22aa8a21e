// ============================================================================
// tcam_spill.sv  Spill table, load parity check and edge-7 compare
// ============================================================================

module tcam_spill
  import tcam_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,

  // Load beats of a READ_BUCKET
  input  logic                                         beat_valid,
  input  logic                                         beat_load,
  input  logic [LOAD_BEAT_BITS-1:0]                    beat_index,
  input  logic [DATA_BITS-1:0]                         beat_data,
  input  logic [SPILL_BITS-1:0]                        load_slot,
  output logic                                         load_fail,
  output logic [SLOTS-1:0]                             load_failed_words,

  // Slot state from the repair
  input  logic [SPILL_BUCKETS-1:0]                     slot_loaded,
  input  logic [SPILL_BUCKETS-1:0][TILE_BITS-1:0]      slot_tile,
  input  logic [SPILL_BUCKETS-1:0][BUCKET_BITS-1:0]    slot_bucket,

  // Key delayed to edge 6
  input  logic [KEY_BITS-1:0]                          key,

  // Entry match, rule and order, slot loaded flag and owner, edge 7
  output logic [SPILL_BUCKETS-1:0][SLOTS-1:0]          match_q,
  output logic [SPILL_BUCKETS-1:0][SLOTS-1:0][RULE_BITS-1:0] rule_q,
  output logic [SPILL_BUCKETS-1:0][SLOT_PAIRS-1:0]     order_q,
  output logic [SPILL_BUCKETS-1:0]                     loaded_q,
  output logic [SPILL_BUCKETS-1:0][TILE_BITS-1:0]      tile_q,
  output logic [SPILL_BUCKETS-1:0][BUCKET_BITS-1:0]    bucket_q
);

  localparam int LAST_BEAT = BEATS_PER_WORD - 1;

  logic [SPILL_BUCKETS-1:0][SLOTS-1:0][ENTRY_BITS-1:0] entry_q;

  logic [BEAT_BITS-1:0]                     beat;
  logic [SLOT_BITS-1:0]                     word;
  logic [BEATS_PER_WORD-1:0][PARITY_BITS-1:0] beat_parity;
  logic [PARITY_BITS-1:0]                   group_parity;
  logic [PARITY_BITS-1:0]                   parity_q;
  logic                                     word_fail;
  logic [SLOTS-2:0]                         failed_q;

  assign beat = beat_index[BEAT_BITS-1:0];
  assign word = SLOT_BITS'(beat_index[LOAD_BEAT_BITS-1:BEAT_BITS]);

  // --------------------------------------------------------------------------
  // Entry registers
  // --------------------------------------------------------------------------

  // Beat 3 carries entry bits [119:96] and the parity bits, which are only
  // checked and never stored.
  for (genvar slot = 0; slot < SPILL_BUCKETS; slot++) begin : g_slot
    for (genvar entry = 0; entry < SLOTS; entry++) begin : g_entry
      for (genvar part = 0; part < BEATS_PER_WORD; part++) begin : g_part

        localparam int LSB   = part * DATA_BITS;
        localparam int WIDTH = (ENTRY_BITS - LSB < DATA_BITS) ? ENTRY_BITS - LSB : DATA_BITS;

        always_ff @(posedge clk) begin
          if (beat_valid && beat_load && load_slot == SPILL_BITS'(slot) &&
              word == SLOT_BITS'(entry) && beat == BEAT_BITS'(part)) begin
            entry_q[slot][entry][LSB +: WIDTH] <= beat_data[WIDTH-1:0];
          end
        end

      end
    end
  end

  // --------------------------------------------------------------------------
  // Parity check of each word as it arrives
  // --------------------------------------------------------------------------

  // Word bit 32 x beat + i belongs to parity group (32 x beat + i) / 15
  always_comb begin
    for (int part = 0; part < BEATS_PER_WORD; part++) begin
      beat_parity[part] = '0;
      for (int bit_index = 0; bit_index < DATA_BITS; bit_index++) begin
        if (part * DATA_BITS + bit_index < ENTRY_BITS) begin
          beat_parity[part][(part * DATA_BITS + bit_index) / PARITY_GROUP] ^= beat_data[bit_index];
        end
      end
    end
  end

  assign group_parity = (beat == '0) ? beat_parity[beat] : parity_q ^ beat_parity[beat];

  // Parity bits sit in beat 3 at [31:24]
  assign word_fail = |(group_parity ^ beat_data[DATA_BITS-1 -: PARITY_BITS]);

  always_ff @(posedge clk) begin
    if (beat_valid && beat_load) begin
      parity_q <= group_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      failed_q <= '0;
    end else if (beat_valid && beat_load && beat == BEAT_BITS'(LAST_BEAT)) begin
      for (int entry = 0; entry < SLOTS - 1; entry++) begin
        if (word == SLOT_BITS'(entry)) begin
          failed_q[entry] <= word_fail;
        end
      end
    end
  end

  // Valid at the last beat of the load, whose word is checked in that cycle
  always_comb begin
    load_failed_words = {word_fail, failed_q};
  end

  assign load_fail = |load_failed_words;

  // --------------------------------------------------------------------------
  // Edge 7
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SPILL_BUCKETS; slot++) begin
      for (int entry = 0; entry < SLOTS; entry++) begin
        match_q[slot][entry] <= entry_q[slot][entry][VALID_BIT] &
                                ~|((key ^ entry_q[slot][entry][VALUE_LSB +: KEY_BITS]) &
                                   entry_q[slot][entry][MASK_LSB +: KEY_BITS]);
        rule_q[slot][entry]  <= entry_q[slot][entry][RULE_LSB +: RULE_BITS];
      end
    end
  end

  // The order of the loaded rules is static, so it is compared here and not
  // in the merge. Bit (i, j) is set when entry i beats entry j, i < j.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SPILL_BUCKETS; slot++) begin
      for (int entry = 0; entry < SLOTS; entry++) begin
        for (int other = entry + 1; other < SLOTS; other++) begin
          order_q[slot][pair_index(entry, other)] <= entry_q[slot][entry][RULE_LSB +: RULE_BITS] <=
                                                    entry_q[slot][other][RULE_LSB +: RULE_BITS];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded_q <= '0;
    end else begin
      loaded_q <= slot_loaded;
    end
  end

  always_ff @(posedge clk) begin
    tile_q   <= slot_tile;
    bucket_q <= slot_bucket;
  end

endmodule
