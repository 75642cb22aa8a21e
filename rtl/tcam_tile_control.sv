// ============================================================================
// tcam_tile_control.sv  Tile commands, fence table and idle-cycle writes
// ============================================================================

module tcam_tile_control
  import tcam_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  // Command pins
  input  logic                                      cmd_valid,
  input  logic [OPCODE_BITS-1:0]                    cmd_opcode,
  input  logic [DATA_BITS-1:0]                      cmd_data,

  // Select register
  output logic                                      select_low_write,
  output logic                                      select_high_write,
  output logic [DATA_BITS-1:0]                      select_data,
  input  logic [SELECT_FIELDS-1:0][SELECT_BITS-1:0] select,

  // Active writes in idle cycles
  input  logic                                      key_valid_q,
  output logic                                      active_issue,
  output logic                                      active_copy,
  output logic [SLOTS-1:0]                          active_slots,
  output logic [BUCKET_BITS-1:0]                    active_bucket,
  output logic [WORD_BITS-1:0]                      write_word,

  // Shadow port
  output logic [SLOTS-1:0]                          shadow_enable,
  output logic                                      shadow_write,
  output logic [BUCKET_BITS-1:0]                    shadow_address,
  output logic [BEAT_BITS-1:0]                      beat_word,
  input  logic [SLOTS-1:0][DATA_BITS-1:0]           shadow_beat,

  // Fence table
  input  logic [BUCKET_BITS-1:0]                    lookup_bucket,
  output logic                                      fence_hit,
  input  logic                                      bist_finish,

  // Response pins
  output logic                                      rsp_valid,
  output logic [DATA_BITS-1:0]                      rsp_data,
  output logic                                      rsp_write_done,
  output logic                                      rsp_copy_done
);

  localparam int LAST_SLOT = SLOTS - 1;

  // Command register
  logic                               cmd_valid_q;
  logic [OPCODE_BITS-1:0]             cmd_opcode_q;
  logic [DATA_BITS-1:0]               cmd_data_q;

  // Shadow accesses decoded at the pins
  logic [SLOTS-1:0]                   pin_slots;
  logic                               pin_write;
  logic                               pin_read_bucket;
  logic                               pin_read_slot;
  logic                               pin_copy;
  logic                               pin_read;

  // Decoded command
  logic [BUCKET_BITS-1:0]             command_bucket;
  logic [SLOT_BITS-1:0]               command_slot;
  logic [SLOTS-1:0]                   command_slots;
  logic                               command_owner;
  logic [SPILL_BITS-1:0]              command_index;
  logic [BEATS_PER_WORD-1:0]          is_entry;
  logic                               is_write;
  logic                               is_select_read;
  logic                               is_fence_set;
  logic                               is_copy;

  // Entry and rule write
  logic [ENTRY_BITS-1:0]              entry_q;
  logic [ENTRY_BITS-1:0]              entry_next;
  logic [PARITY_BITS-1:0]             parity_q;
  logic                               write_pending_q;
  logic [BUCKET_BITS-1:0]             write_bucket_q;
  logic [SLOTS-1:0]                   write_slots_q;
  logic                               write_issue_q;

  // Shadow reads and copy
  logic [1:0]                         read_q;
  logic                               read_all_q;
  logic                               read_copy_q;
  logic [SLOT_BITS-1:0]               read_slot_q;
  logic                               copy_pending_q;
  logic [BUCKET_BITS-1:0]             copy_bucket_q;
  logic [SPILL_BITS-1:0]              copy_index_q;
  logic                               copy_owner_q;
  logic                               copy_issue_q;

  // Response beats
  logic                               beat_active_q;
  logic                               beat_all_q;
  logic [SLOT_BITS-1:0]               beat_slot_q;
  logic [BEAT_BITS-1:0]               beat_word_q;
  logic [DATA_BITS-1:0]               beat_data;
  logic [DATA_BITS-1:0]               select_word;

  // Fence table
  logic [SPILL_BUCKETS-1:0][BUCKET_BITS-1:0] fence_bucket_q;
  logic [SPILL_BUCKETS-1:0][1:0]             fence_owner_q;

  // --------------------------------------------------------------------------
  // Command register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmd_opcode_q <= cmd_opcode;
    cmd_data_q   <= cmd_data;
  end

  // --------------------------------------------------------------------------
  // Shadow access decode at the pins
  // --------------------------------------------------------------------------

  // Shadow accesses start from the pins, so that the first read beat leaves
  // four cycles after the command beat.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      pin_slots[slot] = (cmd_data[CMD_SLOT_LSB +: SLOT_BITS] == SLOT_BITS'(slot));
    end
  end

  assign pin_write       = cmd_valid & (cmd_opcode == CMD_WRITE);
  assign pin_read_bucket = cmd_valid & (cmd_opcode == CMD_READ_BUCKET);
  assign pin_read_slot   = cmd_valid & (cmd_opcode == CMD_READ_SLOT);
  assign pin_copy        = cmd_valid & (cmd_opcode == CMD_COPY_CLEAR);
  assign pin_read        = pin_read_bucket | pin_read_slot | pin_copy;

  // --------------------------------------------------------------------------
  // Command decode
  // --------------------------------------------------------------------------

  assign command_bucket = cmd_data_q[CMD_BUCKET_LSB +: BUCKET_BITS];
  assign command_slot   = cmd_data_q[CMD_SLOT_LSB +: SLOT_BITS];
  assign command_owner  = cmd_data_q[CMD_OWNER_BIT];
  assign command_index  = cmd_data_q[CMD_INDEX_BIT +: SPILL_BITS];

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      command_slots[slot] = (command_slot == SLOT_BITS'(slot));
    end
  end

  always_comb begin
    for (int beat = 0; beat < BEATS_PER_WORD; beat++) begin
      is_entry[beat] = cmd_valid_q & (cmd_opcode_q == CMD_ENTRY_0 + OPCODE_BITS'(beat));
    end
  end

  assign select_low_write  = cmd_valid_q & (cmd_opcode_q == CMD_SELECT_LOW);
  assign select_high_write = cmd_valid_q & (cmd_opcode_q == CMD_SELECT_HIGH);
  assign select_data       = cmd_data_q;
  assign is_select_read    = cmd_valid_q & (cmd_opcode_q == CMD_SELECT_READ);
  assign is_write          = cmd_valid_q & (cmd_opcode_q == CMD_WRITE);
  assign is_fence_set      = cmd_valid_q & (cmd_opcode_q == CMD_FENCE_SET);
  assign is_copy           = cmd_valid_q & (cmd_opcode_q == CMD_COPY_CLEAR);

  // --------------------------------------------------------------------------
  // Entry register and parity
  // --------------------------------------------------------------------------

  always_comb begin
    entry_next = entry_q;
    for (int beat = 0; beat < BEATS_PER_WORD; beat++) begin
      for (int bit_index = 0; bit_index < DATA_BITS; bit_index++) begin
        if (is_entry[beat] && beat * DATA_BITS + bit_index < ENTRY_BITS) begin
          entry_next[beat * DATA_BITS + bit_index] = cmd_data_q[bit_index];
        end
      end
    end
  end

  // Parity follows every ENTRY beat, so a WRITE can start at its pins
  always_ff @(posedge clk) begin
    if (is_entry != '0) begin
      entry_q  <= entry_next;
      parity_q <= entry_parity(entry_next);
    end
  end

  always_ff @(posedge clk) begin
    if (is_write) begin
      write_bucket_q <= command_bucket;
      write_slots_q  <= command_slots;
    end
  end

  assign write_word = {parity_q, entry_q};

  // --------------------------------------------------------------------------
  // Shadow port registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_enable <= '0;
      shadow_write  <= 1'b0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        shadow_enable[slot] <= ((pin_write | pin_read_slot) & pin_slots[slot]) | pin_read_bucket | pin_copy;
      end
      shadow_write <= pin_write;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      shadow_address <= cmd_data[CMD_BUCKET_LSB +: BUCKET_BITS];
    end
  end

  // --------------------------------------------------------------------------
  // Shadow reads
  // --------------------------------------------------------------------------

  // The read-data registers hold the words from the edge after read_q[1]
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= '0;
    end else begin
      read_q <= {read_q[0], pin_read};
    end
  end

  always_ff @(posedge clk) begin
    if (pin_read) begin
      read_all_q  <= pin_read_bucket;
      read_copy_q <= pin_copy;
      read_slot_q <= cmd_data[CMD_SLOT_LSB +: SLOT_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (is_copy) begin
      copy_bucket_q <= command_bucket;
      copy_index_q  <= command_index;
      copy_owner_q  <= command_owner;
    end
  end

  // --------------------------------------------------------------------------
  // Idle-cycle writes of the active copy
  // --------------------------------------------------------------------------

  // A waiting copy takes the first idle cycle and a waiting write the next
  assign active_issue  = ~key_valid_q & (copy_pending_q | write_pending_q);
  assign active_copy   = copy_pending_q;
  assign active_slots  = copy_pending_q ? {SLOTS{1'b1}} : write_slots_q;
  assign active_bucket = copy_pending_q ? copy_bucket_q : write_bucket_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending_q <= 1'b0;
      copy_pending_q  <= 1'b0;
      write_issue_q   <= 1'b0;
      copy_issue_q    <= 1'b0;
    end else begin
      if (is_write) begin
        write_pending_q <= 1'b1;
      end else if (active_issue && !copy_pending_q) begin
        write_pending_q <= 1'b0;
      end
      if (read_q[1] && read_copy_q) begin
        copy_pending_q <= 1'b1;
      end else if (active_issue) begin
        copy_pending_q <= 1'b0;
      end
      write_issue_q <= active_issue & ~copy_pending_q;
      copy_issue_q  <= active_issue & copy_pending_q;
    end
  end

  // --------------------------------------------------------------------------
  // Fence table
  // --------------------------------------------------------------------------

  // A copy clears its fence bit at the edge at which its active write is
  // latched, so no lookup reads the old active words unfenced.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_owner_q <= '0;
    end else if (bist_finish) begin
      fence_owner_q <= '0;
    end else begin
      if (copy_issue_q) begin
        fence_owner_q[copy_index_q][copy_owner_q] <= 1'b0;
      end
      if (is_fence_set) begin
        fence_owner_q[command_index][command_owner] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_bucket_q <= '0;
    end else if (is_fence_set) begin
      fence_bucket_q[command_index] <= command_bucket;
    end
  end

  always_comb begin
    fence_hit = 1'b0;
    for (int entry = 0; entry < SPILL_BUCKETS; entry++) begin
      if (fence_bucket_q[entry] == lookup_bucket && fence_owner_q[entry] != 2'b00) begin
        fence_hit = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Response beats
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_active_q <= 1'b0;
    end else if (read_q[1] && !read_copy_q) begin
      beat_active_q <= 1'b1;
    end else if (beat_active_q && beat_word_q == '1 && (!beat_all_q || beat_slot_q == SLOT_BITS'(LAST_SLOT))) begin
      beat_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_all_q  <= 1'b0;
      beat_slot_q <= '0;
      beat_word_q <= '0;
    end else if (read_q[1] && !read_copy_q) begin
      beat_all_q  <= read_all_q;
      beat_slot_q <= read_all_q ? '0 : read_slot_q;
      beat_word_q <= '0;
    end else if (beat_active_q) begin
      beat_word_q <= beat_word_q + 1'b1;
      if (beat_word_q == '1) begin
        beat_slot_q <= beat_slot_q + 1'b1;
      end
    end
  end

  assign beat_word = beat_word_q;

  always_comb begin
    beat_data = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (beat_slot_q == SLOT_BITS'(slot)) begin
        beat_data = shadow_beat[slot];
      end
    end
  end

  assign select_word = cmd_data_q[CMD_HALF_BIT]
                     ? DATA_BITS'(select[SELECT_FIELDS-1:SELECT_LOW_FIELDS])
                     : DATA_BITS'(select[SELECT_LOW_FIELDS-1:0]);

  // --------------------------------------------------------------------------
  // Response registers
  // --------------------------------------------------------------------------

  // Beats of a read and a SELECT_READ never meet, because the spine waits
  // for the last beat. The beats would win.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid      <= 1'b0;
      rsp_data       <= '0;
      rsp_write_done <= 1'b0;
      rsp_copy_done  <= 1'b0;
    end else begin
      rsp_valid      <= beat_active_q | is_select_read;
      rsp_data       <= beat_active_q ? beat_data : (is_select_read ? select_word : '0);
      rsp_write_done <= write_issue_q;
      rsp_copy_done  <= copy_issue_q;
    end
  end

endmodule
