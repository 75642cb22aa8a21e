// ============================================================================
// tcam_tile_priority.sv  Lowest matching rule and tile result register
// ============================================================================

module tcam_tile_priority
  import tcam_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // Lookup at edge 2 and its marks
  input  logic                            lookup_valid,
  input  logic [BUCKET_BITS-1:0]          lookup_bucket,
  input  logic                            fence_hit,
  input  logic                            bist_select,

  // Slot results, edge 5
  input  logic [SLOTS-1:0]                slot_match,
  input  logic [SLOTS-1:0]                slot_parity_error,
  input  logic [SLOTS-1:0][RULE_BITS-1:0] slot_rule,

  // Tile result, edge 6
  output logic                            result_valid,
  output logic                            result_hit,
  output logic [RULE_BITS-1:0]            result_rule,
  output logic                            result_error,
  output logic                            result_fenced,
  output logic                            result_bist,
  output logic [BUCKET_BITS-1:0]          result_bucket
);

  // Edges 3 to 5, where each mark implies the valid
  logic [2:0]                  valid_q;
  logic [2:0]                  fenced_q;
  logic [2:0]                  bist_q;
  logic [2:0][BUCKET_BITS-1:0] bucket_q;

  logic [SLOTS-1:0]            lowest;
  logic [RULE_BITS-1:0]        lowest_rule;
  logic                        counted;

  // --------------------------------------------------------------------------
  // Lookup marks, sampled at edge 3
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q  <= '0;
      fenced_q <= '0;
      bist_q   <= '0;
    end else begin
      valid_q  <= {valid_q[1:0], lookup_valid};
      fenced_q <= {fenced_q[1:0], lookup_valid & fence_hit};
      bist_q   <= {bist_q[1:0], lookup_valid & bist_select};
    end
  end

  always_ff @(posedge clk) begin
    bucket_q <= {bucket_q[1:0], lookup_bucket};
  end

  // --------------------------------------------------------------------------
  // Lowest matching rule
  // --------------------------------------------------------------------------

  // Every pair is compared at once, and equal rules go to the lower slot
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      lowest[slot] = slot_match[slot];
      for (int other = 0; other < SLOTS; other++) begin
        if (other < slot && slot_match[other] && slot_rule[other] <= slot_rule[slot]) begin
          lowest[slot] = 1'b0;
        end
        if (other > slot && slot_match[other] && slot_rule[other] < slot_rule[slot]) begin
          lowest[slot] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    lowest_rule = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      lowest_rule = lowest_rule | (slot_rule[slot] & {RULE_BITS{lowest[slot]}});
    end
  end

  // --------------------------------------------------------------------------
  // Tile result register, edge 6
  // --------------------------------------------------------------------------

  // A BIST-marked lookup reports nothing but its mark
  assign counted = valid_q[2] & ~bist_q[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid  <= 1'b0;
      result_hit    <= 1'b0;
      result_rule   <= '0;
      result_error  <= 1'b0;
      result_fenced <= 1'b0;
      result_bist   <= 1'b0;
      result_bucket <= '0;
    end else begin
      result_valid  <= valid_q[2];
      result_hit    <= counted & (|slot_match);
      result_rule   <= counted ? lowest_rule : '0;
      result_error  <= counted & (|slot_parity_error);
      result_fenced <= fenced_q[2] & ~bist_q[2];
      result_bist   <= bist_q[2];
      result_bucket <= valid_q[2] ? bucket_q[2] : '0;
    end
  end

endmodule
