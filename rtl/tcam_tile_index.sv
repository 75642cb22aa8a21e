// ============================================================================
// tcam_tile_index.sv  Select register, bucket index and slot addresses
// ============================================================================

module tcam_tile_index
  import tcam_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  // Key pins
  input  logic                                     key_valid,
  input  logic [KEY_BITS-1:0]                      key_value,

  // Select register
  input  logic                                     select_low_write,
  input  logic                                     select_high_write,
  input  logic [DATA_BITS-1:0]                     select_data,
  output logic [SELECT_FIELDS-1:0][SELECT_BITS-1:0] select,

  // Active writes in idle cycles
  output logic                                     key_valid_q,
  input  logic                                     active_issue,
  input  logic                                     active_copy,
  input  logic [SLOTS-1:0]                         active_slots,
  input  logic [BUCKET_BITS-1:0]                   active_bucket,

  // Slot address registers, edge 2
  output logic [SLOTS-1:0]                         slot_enable,
  output logic [SLOTS-1:0]                         slot_write,
  output logic [SLOTS-1:0]                         slot_copy,
  output logic [SLOTS-1:0][BUCKET_BITS-1:0]        slot_address,

  // Lookup pipeline
  output logic                                     lookup_valid,
  output logic [BUCKET_BITS-1:0]                   lookup_bucket,
  output logic [KEY_BITS-1:0]                      compare_key
);

  localparam int KEY_SPAN = 2 ** SELECT_BITS;

  logic [KEY_BITS-1:0]    key_q;
  logic [KEY_BITS-1:0]    key_edge2;
  logic [KEY_BITS-1:0]    key_edge3;
  logic [KEY_SPAN-1:0]    key_padded;
  logic [BUCKET_BITS-1:0] index;

  // --------------------------------------------------------------------------
  // Tile key register, edge 1
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid_q <= 1'b0;
    end else begin
      key_valid_q <= key_valid;
    end
  end

  always_ff @(posedge clk) begin
    key_q <= key_value;
  end

  // --------------------------------------------------------------------------
  // Select register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int field = 0; field < SELECT_FIELDS; field++) begin
        select[field] <= SELECT_BITS'(field);
      end
    end else begin
      for (int field = 0; field < SELECT_LOW_FIELDS; field++) begin
        if (select_low_write) begin
          select[field] <= select_data[field*SELECT_BITS +: SELECT_BITS];
        end
      end
      for (int field = SELECT_LOW_FIELDS; field < SELECT_FIELDS; field++) begin
        if (select_high_write) begin
          select[field] <= select_data[(field-SELECT_LOW_FIELDS)*SELECT_BITS +: SELECT_BITS];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bucket index
  // --------------------------------------------------------------------------

  // Fields above the key's top bit select a constant 0
  assign key_padded = {{(KEY_SPAN-KEY_BITS){1'b0}}, key_q};

  always_comb begin
    for (int field = 0; field < SELECT_FIELDS; field++) begin
      index[field] = key_padded[select[field]];
    end
  end

  // --------------------------------------------------------------------------
  // Slot address registers, edge 2
  // --------------------------------------------------------------------------

  // A cycle without a lookup carries the waiting active write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_enable <= '0;
      slot_write  <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_enable[slot] <= key_valid_q | (active_issue & active_slots[slot]);
        slot_write[slot]  <= active_issue & active_slots[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_copy[slot]    <= active_copy;
      slot_address[slot] <= key_valid_q ? index : active_bucket;
    end
  end

  // --------------------------------------------------------------------------
  // Lookup pipeline
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= key_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    lookup_bucket <= index;
    key_edge2     <= key_q;
    key_edge3     <= key_edge2;
    compare_key   <= key_edge3;
  end

endmodule
