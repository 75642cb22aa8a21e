// ============================================================================
// tcam_merge.sv  Merge of tile and spill results, output registers
// ============================================================================

module tcam_merge
  import tcam_pkg::*;
(
  input  logic                                               clk,
  input  logic                                               rst_n,

  // Tile result pins, edge 6
  input  logic [TILES-1:0]                                   lookup_valid,
  input  logic [TILES-1:0]                                   lookup_hit,
  input  logic [TILES-1:0][RULE_BITS-1:0]                    lookup_rule,
  input  logic [TILES-1:0]                                   lookup_error,
  input  logic [TILES-1:0]                                   lookup_fenced,
  input  logic [TILES-1:0]                                   lookup_bist,
  input  logic [TILES-1:0][BUCKET_BITS-1:0]                  lookup_bucket,

  // Spill table, edge 7
  input  logic [SPILL_BUCKETS-1:0][SLOTS-1:0]                spill_match,
  input  logic [SPILL_BUCKETS-1:0][SLOTS-1:0][RULE_BITS-1:0] spill_rule,
  input  logic [SPILL_BUCKETS-1:0][SLOT_PAIRS-1:0]           spill_order,
  input  logic [SPILL_BUCKETS-1:0]                           spill_loaded,
  input  logic [SPILL_BUCKETS-1:0][TILE_BITS-1:0]            spill_tile,
  input  logic [SPILL_BUCKETS-1:0][BUCKET_BITS-1:0]          spill_bucket,

  // Valid and tag, edge 7
  input  logic                                               merge_valid,
  input  logic [TAG_BITS-1:0]                                merge_tag,

  // Parity reports to the repair, edge 7
  output logic [TILES-1:0]                                   report_valid,
  output logic [TILES-1:0][BUCKET_BITS-1:0]                  report_bucket,

  // Result port, edge 10
  output logic                                               result_valid,
  output logic                                               result_hit,
  output logic                                               result_error,
  output logic [RULE_BITS-1:0]                               result_rule,
  output logic [TAG_BITS-1:0]                                result_tag
);

  // The tiles form one group and each spill slot another
  localparam int GROUPS = SPILL_BUCKETS + 1;
  localparam int TILE_GROUP = SPILL_BUCKETS;

  // Edge 7
  logic [TILES-1:0]                  valid_q;
  logic [TILES-1:0]                  hit_q;
  logic [TILES-1:0][RULE_BITS-1:0]   rule_q;
  logic [TILES-1:0]                  error_q;
  logic [TILES-1:0]                  fenced_q;
  logic [TILES-1:0]                  bist_q;
  logic [TILES-1:0][BUCKET_BITS-1:0] bucket_q;

  // Edge 8
  logic [SPILL_BUCKETS-1:0]              owned;
  logic [SPILL_BUCKETS-1:0][SLOTS-1:0]   spill_candidate;
  logic [SPILL_BUCKETS-1:0][SLOTS-1:0]   spill_lowest;
  logic [TILES-1:0]                      tile_candidate;
  logic [TILES-1:0]                      tile_lowest;
  logic [GROUPS-1:0]                     group_hit;
  logic [GROUPS-1:0][RULE_BITS-1:0]      group_rule;
  logic [GROUPS-1:0]                     group_hit_q;
  logic [GROUPS-1:0][RULE_BITS-1:0]      group_rule_q;
  logic                                  error_any_q;
  logic                                  bist_any_q;
  logic                                  valid_edge8_q;
  logic [TAG_BITS-1:0]                   tag_edge8_q;

  // Edge 9
  logic [GROUPS-1:0]                     final_lowest;
  logic [RULE_BITS-1:0]                  final_rule;
  logic                                  counted;
  logic                                  valid_edge9_q;
  logic                                  hit_edge9_q;
  logic                                  error_edge9_q;
  logic [RULE_BITS-1:0]                  rule_edge9_q;
  logic [TAG_BITS-1:0]                   tag_edge9_q;

  // --------------------------------------------------------------------------
  // Tile results, edge 7
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q  <= '0;
      hit_q    <= '0;
      error_q  <= '0;
      fenced_q <= '0;
      bist_q   <= '0;
    end else begin
      valid_q  <= lookup_valid;
      hit_q    <= lookup_hit;
      error_q  <= lookup_error;
      fenced_q <= lookup_fenced;
      bist_q   <= lookup_bist;
    end
  end

  always_ff @(posedge clk) begin
    rule_q   <= lookup_rule;
    bucket_q <= lookup_bucket;
  end

  // A fenced lookup's error is covered by the spill slot
  assign report_valid  = valid_q & error_q & ~fenced_q;
  assign report_bucket = bucket_q;

  // --------------------------------------------------------------------------
  // Owner check and first merge level, edge 8
  // --------------------------------------------------------------------------

  // A spill slot serves a lookup whose owner tile was fenced in that bucket
  always_comb begin
    for (int slot = 0; slot < SPILL_BUCKETS; slot++) begin
      owned[slot] = spill_loaded[slot] &
                    fenced_q[spill_tile[slot]] &
                    (bucket_q[spill_tile[slot]] == spill_bucket[slot]);
      spill_candidate[slot] = spill_match[slot] & {SLOTS{owned[slot]}};
    end
  end

  assign tile_candidate = hit_q & ~fenced_q;

  // Lowest within each spill slot from the order found at edge 7
  always_comb begin
    for (int slot = 0; slot < SPILL_BUCKETS; slot++) begin
      for (int entry = 0; entry < SLOTS; entry++) begin
        spill_lowest[slot][entry] = spill_candidate[slot][entry];
        for (int other = 0; other < SLOTS; other++) begin
          if (other < entry && spill_candidate[slot][other] && spill_order[slot][pair_index(other, entry)]) begin
            spill_lowest[slot][entry] = 1'b0;
          end
          if (other > entry && spill_candidate[slot][other] && !spill_order[slot][pair_index(entry, other)]) begin
            spill_lowest[slot][entry] = 1'b0;
          end
        end
      end
    end
  end

  // Lowest over the tiles, every pair compared at once
  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      tile_lowest[tile] = tile_candidate[tile];
      for (int other = 0; other < TILES; other++) begin
        if (other < tile && tile_candidate[other] && rule_q[other] <= rule_q[tile]) begin
          tile_lowest[tile] = 1'b0;
        end
        if (other > tile && tile_candidate[other] && rule_q[other] < rule_q[tile]) begin
          tile_lowest[tile] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < SPILL_BUCKETS; slot++) begin
      group_hit[slot]  = |spill_candidate[slot];
      group_rule[slot] = '0;
      for (int entry = 0; entry < SLOTS; entry++) begin
        group_rule[slot] = group_rule[slot] | (spill_rule[slot][entry] & {RULE_BITS{spill_lowest[slot][entry]}});
      end
    end
    group_hit[TILE_GROUP]  = |tile_candidate;
    group_rule[TILE_GROUP] = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      group_rule[TILE_GROUP] = group_rule[TILE_GROUP] | (rule_q[tile] & {RULE_BITS{tile_lowest[tile]}});
    end
  end

  always_ff @(posedge clk) begin
    group_hit_q  <= group_hit;
    group_rule_q <= group_rule;
    error_any_q  <= |((error_q & ~fenced_q) | bist_q);
    bist_any_q   <= |bist_q;
    tag_edge8_q  <= merge_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_edge8_q <= 1'b0;
    end else begin
      valid_edge8_q <= merge_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Final merge and error flag, edge 9
  // --------------------------------------------------------------------------

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      final_lowest[group] = group_hit_q[group];
      for (int other = 0; other < GROUPS; other++) begin
        if (other < group && group_hit_q[other] && group_rule_q[other] <= group_rule_q[group]) begin
          final_lowest[group] = 1'b0;
        end
        if (other > group && group_hit_q[other] && group_rule_q[other] < group_rule_q[group]) begin
          final_lowest[group] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    final_rule = '0;
    for (int group = 0; group < GROUPS; group++) begin
      final_rule = final_rule | (group_rule_q[group] & {RULE_BITS{final_lowest[group]}});
    end
  end

  // Every field is 0 without a valid lookup, and a BIST-marked lookup has no hit
  assign counted = valid_edge8_q & ~bist_any_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_edge9_q <= 1'b0;
      hit_edge9_q   <= 1'b0;
      error_edge9_q <= 1'b0;
      rule_edge9_q  <= '0;
      tag_edge9_q   <= '0;
    end else begin
      valid_edge9_q <= valid_edge8_q;
      hit_edge9_q   <= counted & (|group_hit_q);
      error_edge9_q <= valid_edge8_q & error_any_q;
      rule_edge9_q  <= counted ? final_rule : '0;
      tag_edge9_q   <= valid_edge8_q ? tag_edge8_q : '0;
    end
  end

  // --------------------------------------------------------------------------
  // Result output registers, edge 10
  // --------------------------------------------------------------------------

  // Nothing but the synchronous reset lies on the path across the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_hit   <= 1'b0;
      result_error <= 1'b0;
      result_rule  <= '0;
      result_tag   <= '0;
    end else begin
      result_valid <= valid_edge9_q;
      result_hit   <= hit_edge9_q;
      result_error <= error_edge9_q;
      result_rule  <= rule_edge9_q;
      result_tag   <= tag_edge9_q;
    end
  end

endmodule
