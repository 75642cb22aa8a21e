// ============================================================================
// tcam_command.sv  Command bus to the tiles and response collection
// ============================================================================

module tcam_command
  import tcam_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // Register jobs, with select fields or bucket and slot as data
  input  logic                            reg_job_valid,
  input  job_t                            reg_job_kind,
  input  logic [TILE_BITS-1:0]            reg_job_tile,
  input  logic                            reg_job_high,
  input  logic [DATA_BITS-1:0]            reg_job_data,
  input  logic [ENTRY_BITS-1:0]           reg_entry,
  input  logic                            rule_hold,
  output logic                            reg_job_grant,
  output logic                            reg_job_done,
  output logic                            rule_busy,

  // Repair jobs
  input  logic                            repair_job_valid,
  input  job_t                            repair_job_kind,
  input  logic                            repair_job_urgent,
  input  logic [TILE_BITS-1:0]            repair_job_tile,
  input  logic [BUCKET_BITS-1:0]          repair_job_bucket,
  input  logic                            repair_job_owner,
  input  logic [SPILL_BITS-1:0]           repair_job_index,
  output logic                            repair_job_grant,

  // Read beats
  output logic                            beat_valid,
  output logic                            beat_load,
  output logic [LOAD_BEAT_BITS-1:0]       beat_index,
  output logic [DATA_BITS-1:0]            beat_data,
  output logic                            load_last,
  input  logic                            load_fail,

  // Tile state
  output logic [TILES-1:0]                copy_done,
  output logic [TILES-1:0]                copy_pending,
  output logic                            busy,

  // Tile command and response pins
  output logic [TILES-1:0]                cmd_valid,
  output logic [OPCODE_BITS-1:0]          cmd_opcode,
  output logic [DATA_BITS-1:0]            cmd_data,
  input  logic [TILES-1:0]                rsp_valid,
  input  logic [TILES-1:0][DATA_BITS-1:0] rsp_data,
  input  logic [TILES-1:0]                rsp_write_done,
  input  logic [TILES-1:0]                rsp_copy_done
);

  localparam logic [2:0] WRITE_STEP = 3'd4;

  // Response registers
  logic                         rsp_valid_q;
  logic [DATA_BITS-1:0]         rsp_data_q;
  logic [TILES-1:0]             write_done_q;
  logic [TILES-1:0]             copy_done_q;
  logic [DATA_BITS-1:0]         rsp_merged;

  // Read in progress
  logic                         read_busy_q;
  job_t                         read_kind_q;
  logic [TILE_BITS-1:0]         read_tile_q;
  logic [LOAD_BEAT_BITS-1:0]    read_count_q;
  logic [BUCKET_BITS-1:0]       read_bucket_q;
  logic                         read_owner_q;
  logic [SPILL_BITS-1:0]        read_index_q;
  logic [LOAD_BEAT_BITS-1:0]    read_last_count;
  logic                         read_end;

  // Rule write in progress
  logic                         rule_busy_q;
  logic [2:0]                   rule_step_q;
  logic [TILE_BITS-1:0]         rule_tile_q;
  logic [SLOT_BITS+BUCKET_BITS-1:0] rule_location_q;
  logic                         write_wait_q;
  logic [TILES-1:0]             write_pending_q;
  logic [TILES-1:0]             copy_pending_q;

  // Beat choice
  logic                         repair_allowed;
  logic                         reg_allowed;
  logic                         reg_read;
  logic                         take_fence;
  logic                         take_urgent;
  logic                         take_reg;
  logic                         take_repair;
  logic                         take_rule;
  logic                         take_any;
  logic                         load_ahead_q;
  logic [TILE_BITS-1:0]         beat_tile;
  opcode_t                      beat_opcode;
  logic [DATA_BITS-1:0]         beat_word;
  logic                         start_read;
  job_t                         start_kind;
  logic [BEATS_PER_WORD-1:0][DATA_BITS-1:0] entry_beats;

  // --------------------------------------------------------------------------
  // Response registers
  // --------------------------------------------------------------------------

  // Only one tile answers at a time, so the beats are ORed
  always_comb begin
    rsp_merged = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      rsp_merged = rsp_merged | (rsp_data[tile] & {DATA_BITS{rsp_valid[tile]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q  <= 1'b0;
      write_done_q <= '0;
      copy_done_q  <= '0;
    end else begin
      rsp_valid_q  <= |rsp_valid;
      write_done_q <= rsp_write_done;
      copy_done_q  <= rsp_copy_done;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data_q <= rsp_merged;
  end

  // --------------------------------------------------------------------------
  // Read beats
  // --------------------------------------------------------------------------

  always_comb begin
    case (read_kind_q)
      JOB_LOAD:      read_last_count = LOAD_BEAT_BITS'(LOAD_BEATS - 1);
      JOB_READ_SLOT: read_last_count = LOAD_BEAT_BITS'(BEATS_PER_WORD - 1);
      default:       read_last_count = '0;
    endcase
  end

  assign beat_valid = read_busy_q & rsp_valid_q;
  assign beat_load  = read_kind_q == JOB_LOAD;
  assign beat_index = read_count_q;
  assign beat_data  = rsp_data_q;
  assign read_end   = beat_valid & (read_count_q == read_last_count);
  assign load_last  = read_end & beat_load;

  // --------------------------------------------------------------------------
  // Beat choice
  // --------------------------------------------------------------------------

  // A copy re-reads the shadow words, so it never meets a read of its tile
  always_comb begin
    case (repair_job_kind)
      JOB_LOAD:       repair_allowed = ~read_busy_q & ~copy_pending_q[repair_job_tile];
      JOB_COPY_CLEAR: repair_allowed = ~copy_pending_q[repair_job_tile] &
                                       ~(read_busy_q & (read_tile_q == repair_job_tile));
      default:        repair_allowed = 1'b1;
    endcase
  end

  always_comb begin
    case (reg_job_kind)
      JOB_RULE_WRITE:  reg_allowed = ~rule_busy_q & ~write_pending_q[reg_job_tile] & ~rule_hold;
      JOB_READ_SLOT:   reg_allowed = ~read_busy_q & ~copy_pending_q[reg_job_tile];
      JOB_SELECT_READ: reg_allowed = ~read_busy_q;
      default:         reg_allowed = 1'b1;
    endcase
  end

  // The FENCE_SET of a clean load goes out at the edge that marks the slot
  // loaded. A new repair waits for a waiting rule or select write and
  // pauses a rule write already on the bus. It goes ahead of a waiting
  // register read only once, so that repeating loads never hold a read off.
  assign reg_read    = (reg_job_kind == JOB_SELECT_READ) | (reg_job_kind == JOB_READ_SLOT);
  assign take_fence  = load_last & ~load_fail;
  assign take_urgent = ~take_fence & repair_job_valid & repair_job_urgent & repair_allowed;
  assign take_repair = ~take_fence & ~take_urgent & repair_job_valid & ~repair_job_urgent & repair_allowed &
                       ~(reg_job_valid & (~reg_read | load_ahead_q));
  assign take_reg    = ~take_fence & ~take_urgent & ~take_repair & reg_job_valid & reg_allowed;
  assign take_rule   = ~take_fence & ~take_urgent & ~take_reg & ~take_repair & rule_busy_q;
  assign take_any    = take_fence | take_urgent | take_reg | take_repair | take_rule;

  assign repair_job_grant = take_urgent | take_repair;
  assign reg_job_grant    = take_reg;

  // A load went ahead of the waiting register job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_ahead_q <= 1'b0;
    end else begin
      load_ahead_q <= reg_job_valid & ~take_reg & (load_ahead_q | start_read);
    end
  end

  // --------------------------------------------------------------------------
  // Beat contents
  // --------------------------------------------------------------------------

  // Bucket, owner and spill index of a fence or spill command
  function automatic logic [DATA_BITS-1:0] fence_word(input logic [BUCKET_BITS-1:0] bucket,
                                                      input logic                   owner,
                                                      input logic [SPILL_BITS-1:0]  index);
    logic [DATA_BITS-1:0] word;
    word                                = '0;
    word[CMD_BUCKET_LSB +: BUCKET_BITS] = bucket;
    word[CMD_OWNER_BIT]                 = owner;
    word[CMD_INDEX_BIT +: SPILL_BITS]   = index;
    return word;
  endfunction

  assign entry_beats = (BEATS_PER_WORD*DATA_BITS)'(reg_entry);

  always_comb begin
    beat_tile   = '0;
    beat_opcode = CMD_NONE;
    beat_word   = '0;
    start_read  = 1'b0;
    start_kind  = JOB_LOAD;

    if (take_fence) begin
      beat_tile   = read_tile_q;
      beat_opcode = CMD_FENCE_SET;
      beat_word   = fence_word(read_bucket_q, read_owner_q, read_index_q);
    end else if (take_urgent || take_repair) begin
      beat_tile = repair_job_tile;
      beat_word = fence_word(repair_job_bucket, repair_job_owner, repair_job_index);
      case (repair_job_kind)
        JOB_LOAD: begin
          beat_opcode = CMD_READ_BUCKET;
          start_read  = 1'b1;
        end
        JOB_FENCE_SET:  beat_opcode = CMD_FENCE_SET;
        default:        beat_opcode = CMD_COPY_CLEAR;
      endcase
    end else if (take_reg) begin
      beat_tile  = reg_job_tile;
      start_kind = reg_job_kind;
      case (reg_job_kind)
        JOB_SELECT_WRITE: begin
          beat_opcode = reg_job_high ? CMD_SELECT_HIGH : CMD_SELECT_LOW;
          beat_word   = reg_job_data;
        end
        JOB_SELECT_READ: begin
          beat_opcode               = CMD_SELECT_READ;
          beat_word[CMD_HALF_BIT]   = reg_job_high;
          start_read                = 1'b1;
        end
        JOB_RULE_WRITE: begin
          beat_opcode = CMD_ENTRY_0;
          beat_word   = entry_beats[0];
        end
        default: begin
          beat_opcode = CMD_READ_SLOT;
          beat_word   = reg_job_data;
          start_read  = 1'b1;
        end
      endcase
    end else if (take_rule) begin
      beat_tile = rule_tile_q;
      if (rule_step_q == WRITE_STEP) begin
        beat_opcode = CMD_WRITE;
        beat_word   = DATA_BITS'(rule_location_q);
      end else begin
        beat_opcode = opcode_t'(CMD_ENTRY_0 + OPCODE_BITS'(rule_step_q));
        beat_word   = entry_beats[rule_step_q[BEAT_BITS-1:0]];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Command registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= '0;
    end else begin
      for (int tile = 0; tile < TILES; tile++) begin
        cmd_valid[tile] <= take_any & (beat_tile == TILE_BITS'(tile));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_any) begin
      cmd_opcode <= beat_opcode;
      cmd_data   <= beat_word;
    end
  end

  // --------------------------------------------------------------------------
  // Read tracking
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy_q  <= 1'b0;
      read_count_q <= '0;
    end else if (start_read) begin
      read_busy_q  <= 1'b1;
      read_count_q <= '0;
    end else if (beat_valid) begin
      read_count_q <= read_count_q + 1'b1;
      if (read_end) begin
        read_busy_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_read) begin
      read_kind_q   <= start_kind;
      read_tile_q   <= beat_tile;
      read_bucket_q <= repair_job_bucket;
      read_owner_q  <= repair_job_owner;
      read_index_q  <= repair_job_index;
    end
  end

  // --------------------------------------------------------------------------
  // Rule write sequence and pending tile work
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rule_busy_q     <= 1'b0;
      rule_step_q     <= '0;
      write_wait_q    <= 1'b0;
      write_pending_q <= '0;
      copy_pending_q  <= '0;
      reg_job_done    <= 1'b0;
    end else begin
      reg_job_done <= 1'b0;

      if (take_reg && reg_job_kind == JOB_RULE_WRITE) begin
        rule_busy_q <= 1'b1;
        rule_step_q <= 3'd1;
      end else if (take_rule) begin
        rule_step_q <= rule_step_q + 1'b1;
        if (rule_step_q == WRITE_STEP) begin
          rule_busy_q  <= 1'b0;
          write_wait_q <= 1'b1;
        end
      end

      for (int tile = 0; tile < TILES; tile++) begin
        if (take_rule && rule_step_q == WRITE_STEP && rule_tile_q == TILE_BITS'(tile)) begin
          write_pending_q[tile] <= 1'b1;
        end else if (write_done_q[tile]) begin
          write_pending_q[tile] <= 1'b0;
        end
        if ((take_urgent || take_repair) && repair_job_kind == JOB_COPY_CLEAR &&
            repair_job_tile == TILE_BITS'(tile)) begin
          copy_pending_q[tile] <= 1'b1;
        end else if (copy_done_q[tile]) begin
          copy_pending_q[tile] <= 1'b0;
        end
      end

      // A register job is done after its one beat, its last read beat or
      // the tile's rsp_write_done
      if (write_wait_q && write_done_q[rule_tile_q]) begin
        write_wait_q <= 1'b0;
        reg_job_done <= 1'b1;
      end
      if (take_reg && reg_job_kind == JOB_SELECT_WRITE) begin
        reg_job_done <= 1'b1;
      end
      if (read_end && !beat_load) begin
        reg_job_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_reg && reg_job_kind == JOB_RULE_WRITE) begin
      rule_tile_q     <= reg_job_tile;
      rule_location_q <= reg_job_data[SLOT_BITS+BUCKET_BITS-1:0];
    end
  end

  assign rule_busy    = rule_busy_q;
  assign copy_done    = copy_done_q;
  assign copy_pending = copy_pending_q;
  assign busy         = read_busy_q | rule_busy_q | write_wait_q | (|write_pending_q) | (|copy_pending_q);

endmodule
