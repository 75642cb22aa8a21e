// ============================================================================
// tcam_key_input.sv  Key input registers, tile fan-out and delayed copies
// ============================================================================

module tcam_key_input
  import tcam_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Key port
  input  logic                key_valid,
  input  logic [KEY_BITS-1:0] key_value,
  input  logic [TAG_BITS-1:0] key_tag,

  // Tile key pins, edge 0
  output logic                tile_key_valid,
  output logic [KEY_BITS-1:0] tile_key_value,

  // Spill compare key, edge 6
  output logic [KEY_BITS-1:0] spill_key,

  // Valid and tag for the merge, edge 7
  output logic                merge_valid,
  output logic [TAG_BITS-1:0] merge_tag
);

  localparam int KEY_STAGES = 6;
  localparam int TAG_STAGES = 7;

  logic                                 valid_q;
  logic [KEY_BITS-1:0]                  key_q;
  logic [TAG_BITS-1:0]                  tag_q;
  logic [KEY_STAGES-1:0][KEY_BITS-1:0]  key_delay_q;
  logic [TAG_STAGES-1:0]                valid_delay_q;
  logic [TAG_STAGES-1:0][TAG_BITS-1:0]  tag_delay_q;

  // --------------------------------------------------------------------------
  // Input registers, edge 0
  // --------------------------------------------------------------------------

  // Held in reset through edge 6, so the first key is taken at edge 7
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= key_valid;
    end
  end

  always_ff @(posedge clk) begin
    key_q <= key_value;
    tag_q <= key_tag;
  end

  // The tiles' key registers are driven straight from edge 0
  assign tile_key_valid = valid_q;
  assign tile_key_value = key_q;

  // --------------------------------------------------------------------------
  // Key delayed to edge 6
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    key_delay_q <= {key_delay_q[KEY_STAGES-2:0], key_q};
  end

  assign spill_key = key_delay_q[KEY_STAGES-1];

  // --------------------------------------------------------------------------
  // Valid and tag delayed to edge 7
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay_q <= '0;
    end else begin
      valid_delay_q <= {valid_delay_q[TAG_STAGES-2:0], valid_q};
    end
  end

  always_ff @(posedge clk) begin
    tag_delay_q <= {tag_delay_q[TAG_STAGES-2:0], tag_q};
  end

  assign merge_valid = valid_delay_q[TAG_STAGES-1];
  assign merge_tag   = tag_delay_q[TAG_STAGES-1];

endmodule
