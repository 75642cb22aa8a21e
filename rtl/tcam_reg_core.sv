// ============================================================================
// tcam_reg_core.sv  Register decode and staging on the core clock
// ============================================================================

module tcam_reg_core
  import tcam_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Handshake with the register port clock
  input  logic                        request_level,
  input  logic                        hold_write,
  input  logic [ADDR_BITS-1:0]        hold_addr,
  input  logic [DATA_BITS-1:0]        hold_wdata,
  output logic                        ack_level,
  output logic [DATA_BITS-1:0]        read_data,

  // Register jobs on the command bus
  output logic [ENTRY_BITS-1:0]       entry,
  output logic                        job_valid,
  output job_t                        job_kind,
  output logic [TILE_BITS-1:0]        job_tile,
  output logic                        job_high,
  output logic [DATA_BITS-1:0]        job_data,
  input  logic                        job_grant,
  input  logic                        job_done,
  input  logic                        beat_valid,
  input  logic                        beat_load,
  input  logic [BEAT_BITS-1:0]        beat_index,
  input  logic [DATA_BITS-1:0]        beat_data,

  // Rule writes and fences
  output logic [TILE_BITS-1:0]        command_tile,
  output logic [BUCKET_BITS-1:0]      command_bucket,
  output logic [SLOT_BITS-1:0]        command_slot,
  output logic                        rule_done,
  output logic                        fence_start,
  output logic                        fence_set,
  input  logic                        fence_done,
  input  logic                        fence_rejected,
  input  logic                        fence_failed,
  input  logic                        fence_held,
  input  logic [TILE_BITS-1:0]        held_tile,
  input  logic [BUCKET_BITS-1:0]      held_bucket,

  // Repair state
  input  logic                        repair_active,
  input  logic                        shadow_parity,
  input  logic [COUNT_BITS-1:0]       repair_count,
  input  logic [COUNT_BITS-1:0]       shadow_count,
  input  logic                        shadow_valid,
  input  logic [TILE_BITS-1:0]        shadow_tile,
  input  logic [BUCKET_BITS-1:0]      shadow_bucket,
  output logic                        counts_clear,
  output logic                        shadow_clear,

  // BIST
  output logic                        bist_request,
  input  logic                        bist_started,
  input  logic                        bist_running,
  input  logic                        bist_done,
  input  logic [MACROS-1:0]           bist_result,
  input  logic [COUNT_BITS-1:0]       bist_cycles
);

  typedef enum logic [2:0] {
    ACCESS_IDLE    = 3'd0,
    ACCESS_DECODE  = 3'd1,
    ACCESS_EXECUTE = 3'd2,
    ACCESS_WAIT    = 3'd3,
    ACCESS_ACK     = 3'd4
  } access_state_t;

  typedef enum logic [3:0] {
    TARGET_NONE             = 4'd0,
    TARGET_CONFIG           = 4'd1,
    TARGET_STATUS           = 4'd2,
    TARGET_REPAIR_COUNT     = 4'd3,
    TARGET_SHADOW_ERROR     = 4'd4,
    TARGET_BIST_CONTROL     = 4'd5,
    TARGET_BIST_RESULT      = 4'd6,
    TARGET_BIST_CYCLES      = 4'd7,
    TARGET_ENTRY            = 4'd8,
    TARGET_RULE_COMMAND     = 4'd9,
    TARGET_READBACK_COMMAND = 4'd10,
    TARGET_READBACK         = 4'd11,
    TARGET_FENCE            = 4'd12,
    TARGET_SELECT           = 4'd13
  } target_t;

  typedef enum logic [1:0] {
    WAIT_JOB   = 2'd0,
    WAIT_FENCE = 2'd1,
    WAIT_BIST  = 2'd2
  } wait_t;

  // Slot and bucket, as the tile's command data carries them
  localparam logic [DATA_BITS-1:0] LOCATION_MASK = DATA_BITS'(
      ((2 ** SLOT_BITS - 1) << REG_SLOT_LSB) | ((2 ** BUCKET_BITS - 1) << REG_BUCKET_LSB));
  localparam logic [DATA_BITS-1:0] SELECT_LOW_MASK  = DATA_BITS'((2 ** (SELECT_LOW_FIELDS * SELECT_BITS)) - 1);
  localparam logic [DATA_BITS-1:0] SELECT_HIGH_MASK =
      DATA_BITS'((2 ** ((SELECT_FIELDS - SELECT_LOW_FIELDS) * SELECT_BITS)) - 1);

  logic                              request_seen;
  access_state_t                     state_q;
  access_state_t                     state_next;
  logic                              withdrawn_q;
  logic                              withdrawn_next;
  logic                              finish;

  // Access
  logic                              write_q;
  logic [ADDR_BITS-1:0]              addr_q;
  logic [DATA_BITS-1:0]              wdata_q;
  target_t                           target;
  target_t                           target_q;
  logic [2:0]                        index_q;
  wait_t                             wait_q;
  logic [DATA_BITS-1:0]              read_value;
  logic [SLOT_BITS-1:0]              access_slot;
  logic                              access_rejected;
  logic                              access_unstaged;

  // Registers
  logic [ENTRY_BITS-1:0]                    entry_q;
  logic [BEATS_PER_WORD-1:0]                staged_q;
  logic [BEATS_PER_WORD-1:0][DATA_BITS-1:0] readback_q;
  logic [TILE_BITS-1:0]                     rule_tile_q;
  logic [SLOT_BITS+BUCKET_BITS-1:0]         rule_location_q;
  logic [TILE_BITS-1:0]                     readback_tile_q;
  logic [SLOT_BITS+BUCKET_BITS-1:0]         readback_location_q;
  logic [DATA_BITS-1:0]                     entry_word;
  logic                                     shadow_parity_q;
  logic                                     fence_failed_q;
  logic                                     fence_rejected_q;
  logic                                     command_rejected_q;
  logic                                     unstaged_q;
  logic [DATA_BITS-1:0]                     status_word;
  logic                                     status_clear;
  logic                                     set_fence_failed;
  logic                                     set_fence_rejected;
  logic                                     set_command_rejected;
  logic                                     set_unstaged;

  // --------------------------------------------------------------------------
  // Request synchronizer
  // --------------------------------------------------------------------------

  tcam_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request_level),
    .data_out (request_seen)
  );

  // --------------------------------------------------------------------------
  // Access state
  // --------------------------------------------------------------------------

  // An access whose request falls before its end was withdrawn by a
  // register port reset. It runs to its end with the acknowledge level
  // high, so the other side forwards no request meanwhile, and is never
  // acknowledged.
  always_comb begin
    state_next     = state_q;
    withdrawn_next = withdrawn_q;
    case (state_q)
      ACCESS_IDLE: begin
        withdrawn_next = 1'b0;
        if (request_seen) begin
          state_next = ACCESS_DECODE;
        end
      end
      ACCESS_ACK: begin
        if (!request_seen) begin
          state_next = ACCESS_IDLE;
        end
      end
      default: begin
        if (!request_seen) begin
          withdrawn_next = 1'b1;
        end
        if (state_q == ACCESS_DECODE) begin
          state_next = ACCESS_EXECUTE;
        end
        if (finish) begin
          state_next = withdrawn_next ? ACCESS_IDLE : ACCESS_ACK;
        end else if (state_q == ACCESS_EXECUTE) begin
          state_next = ACCESS_WAIT;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q     <= ACCESS_IDLE;
      withdrawn_q <= 1'b0;
      ack_level   <= 1'b0;
    end else begin
      state_q     <= state_next;
      withdrawn_q <= withdrawn_next;
      ack_level   <= (state_next == ACCESS_ACK) |
                     (state_next != ACCESS_IDLE & withdrawn_next);
    end
  end

  // The holding registers were written two core cycles before the
  // synchronized request could rise, and stay until the acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      addr_q  <= '0;
      wdata_q <= '0;
    end else if (state_q == ACCESS_IDLE && request_seen) begin
      write_q <= hold_write;
      addr_q  <= hold_addr;
      wdata_q <= hold_wdata;
    end
  end

  assign command_tile   = wdata_q[REG_TILE_LSB +: TILE_BITS];
  assign command_bucket = wdata_q[REG_BUCKET_LSB +: BUCKET_BITS];
  assign access_slot    = wdata_q[REG_SLOT_LSB +: SLOT_BITS];
  assign command_slot   = access_slot;
  assign fence_set      = wdata_q[REG_FENCE_BIT];

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  always_comb begin
    target = TARGET_NONE;
    case (addr_q)
      REG_CONFIG:           target = TARGET_CONFIG;
      REG_STATUS:           target = TARGET_STATUS;
      REG_REPAIR_COUNT:     target = TARGET_REPAIR_COUNT;
      REG_SHADOW_ERROR:     target = TARGET_SHADOW_ERROR;
      REG_BIST_CONTROL:     target = TARGET_BIST_CONTROL;
      REG_BIST_RESULT:      target = TARGET_BIST_RESULT;
      REG_BIST_CYCLES:      target = TARGET_BIST_CYCLES;
      REG_RULE_COMMAND:     target = TARGET_RULE_COMMAND;
      REG_READBACK_COMMAND: target = TARGET_READBACK_COMMAND;
      REG_FENCE:            target = TARGET_FENCE;
      default: begin
        if (addr_q[ADDR_BITS-1:2] == REG_ENTRY_0[ADDR_BITS-1:2]) begin
          target = TARGET_ENTRY;
        end
        if (addr_q[ADDR_BITS-1:2] == REG_READBACK_0[ADDR_BITS-1:2]) begin
          target = TARGET_READBACK;
        end
        if (addr_q[ADDR_BITS-1:3] == REG_SELECT_BASE[ADDR_BITS-1:3]) begin
          target = TARGET_SELECT;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_q <= TARGET_NONE;
      index_q  <= '0;
    end else if (state_q == ACCESS_DECODE) begin
      target_q <= target;
      index_q  <= addr_q[2:0];
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  always_comb begin
    status_word                      = '0;
    status_word[ST_BIST_RUNNING]     = bist_running;
    status_word[ST_BIST_DONE]        = bist_done;
    status_word[ST_BIST_FAIL]        = |bist_result;
    status_word[ST_REPAIR_ACTIVE]    = repair_active;
    status_word[ST_FENCE_HELD]       = fence_held;
    status_word[ST_SHADOW_PARITY]    = shadow_parity_q;
    status_word[ST_FENCE_FAILED]     = fence_failed_q;
    status_word[ST_FENCE_REJECTED]   = fence_rejected_q;
    status_word[ST_COMMAND_REJECTED] = command_rejected_q;
    status_word[ST_UNSTAGED]         = unstaged_q;
  end

  always_comb begin
    read_value = '0;
    case (target_q)
      TARGET_CONFIG: begin
        read_value[3:0]  = 4'(SLOTS);
        read_value[7:4]  = 4'(TILES);
        read_value[15:8] = 8'(SPILL_ENTRIES);
      end
      TARGET_STATUS:       read_value = status_word;
      TARGET_REPAIR_COUNT: read_value = {shadow_count, repair_count};
      TARGET_SHADOW_ERROR: begin
        read_value[REG_SHADOW_VALID_BIT]                 = shadow_valid;
        read_value[REG_SHADOW_TILE_LSB +: TILE_BITS]     = shadow_tile;
        read_value[REG_BUCKET_LSB +: BUCKET_BITS]        = shadow_bucket;
      end
      TARGET_BIST_CONTROL:     read_value[0] = bist_running;
      TARGET_BIST_RESULT:      read_value = DATA_BITS'(bist_result);
      TARGET_BIST_CYCLES:      read_value = DATA_BITS'(bist_cycles);
      TARGET_ENTRY:            read_value = entry_word;
      TARGET_RULE_COMMAND: begin
        read_value[REG_TILE_LSB +: TILE_BITS]                     = rule_tile_q;
        read_value[REG_BUCKET_LSB +: SLOT_BITS + BUCKET_BITS]     = rule_location_q;
      end
      TARGET_READBACK_COMMAND: begin
        read_value[REG_TILE_LSB +: TILE_BITS]                     = readback_tile_q;
        read_value[REG_BUCKET_LSB +: SLOT_BITS + BUCKET_BITS]     = readback_location_q;
      end
      TARGET_READBACK:         read_value = readback_q[index_q[BEAT_BITS-1:0]];
      TARGET_FENCE: begin
        read_value[REG_HELD_BIT]                 = fence_held;
        read_value[REG_TILE_LSB +: TILE_BITS]    = held_tile;
        read_value[REG_BUCKET_LSB +: BUCKET_BITS] = held_bucket;
      end
      default: read_value = '0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Execute
  // --------------------------------------------------------------------------

  // Rule and readback commands are refused during the BIST and for a slot
  // beyond SLOTS. A rule command also needs all four staging registers.
  assign access_rejected = bist_running | (access_slot >= SLOT_BITS'(SLOTS));
  assign access_unstaged = ~&staged_q;

  always_comb begin
    finish = 1'b0;
    if (state_q == ACCESS_EXECUTE) begin
      finish = 1'b1;
      if (write_q) begin
        case (target_q)
          TARGET_BIST_CONTROL:     finish = ~wdata_q[0] | bist_running;
          TARGET_RULE_COMMAND:     finish = access_rejected | access_unstaged;
          TARGET_READBACK_COMMAND: finish = access_rejected;
          TARGET_FENCE:            finish = bist_running;
          TARGET_SELECT:           finish = 1'b0;
          default:                 finish = 1'b1;
        endcase
      end else if (target_q == TARGET_SELECT) begin
        finish = 1'b0;
      end
    end else if (state_q == ACCESS_WAIT) begin
      case (wait_q)
        WAIT_FENCE: finish = fence_done;
        WAIT_BIST:  finish = bist_started;
        default:    finish = job_done;
      endcase
    end
  end

  // Job fields come from the access registers, which hold still until the end
  always_comb begin
    case (target_q)
      TARGET_SELECT:       job_kind = write_q ? JOB_SELECT_WRITE : JOB_SELECT_READ;
      TARGET_RULE_COMMAND: job_kind = JOB_RULE_WRITE;
      default:             job_kind = JOB_READ_SLOT;
    endcase
  end

  assign job_tile = (target_q == TARGET_SELECT) ? index_q[2:1] : command_tile;
  assign job_high = index_q[0];
  assign job_data = (target_q == TARGET_SELECT) ? wdata_q & (job_high ? SELECT_HIGH_MASK : SELECT_LOW_MASK)
                                                : wdata_q & LOCATION_MASK;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_q       <= WAIT_JOB;
      job_valid    <= 1'b0;
      fence_start  <= 1'b0;
      bist_request <= 1'b0;
      counts_clear <= 1'b0;
      shadow_clear <= 1'b0;
      rule_done    <= 1'b0;
    end else begin
      fence_start  <= 1'b0;
      bist_request <= 1'b0;
      counts_clear <= 1'b0;
      shadow_clear <= 1'b0;
      rule_done    <= 1'b0;

      if (job_grant) begin
        job_valid <= 1'b0;
      end

      if (state_q == ACCESS_EXECUTE && !finish) begin
        wait_q <= WAIT_JOB;
        case (target_q)
          TARGET_SELECT, TARGET_RULE_COMMAND, TARGET_READBACK_COMMAND: begin
            job_valid <= 1'b1;
          end
          TARGET_FENCE: begin
            wait_q      <= WAIT_FENCE;
            fence_start <= 1'b1;
          end
          default: begin
            wait_q       <= WAIT_BIST;
            bist_request <= 1'b1;
          end
        endcase
      end

      if (state_q == ACCESS_EXECUTE && write_q && target_q == TARGET_REPAIR_COUNT) begin
        counts_clear <= 1'b1;
      end
      if (state_q == ACCESS_EXECUTE && write_q && target_q == TARGET_SHADOW_ERROR) begin
        shadow_clear <= 1'b1;
      end
      if (state_q == ACCESS_WAIT && wait_q == WAIT_JOB && job_done && job_kind == JOB_RULE_WRITE) begin
        rule_done <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data register
  // --------------------------------------------------------------------------

  // Held from the acknowledge level's rise until the next access, 0 after a write
  always_ff @(posedge clk) begin
    if (state_q == ACCESS_EXECUTE) begin
      read_data <= write_q ? '0 : read_value;
    end else if (state_q == ACCESS_WAIT && wait_q == WAIT_JOB && beat_valid && !beat_load &&
                 job_kind == JOB_SELECT_READ) begin
      read_data <= beat_data & (job_high ? SELECT_HIGH_MASK : SELECT_LOW_MASK);
    end
  end

  // --------------------------------------------------------------------------
  // Staging, command and readback registers
  // --------------------------------------------------------------------------

  for (genvar part = 0; part < BEATS_PER_WORD; part++) begin : g_entry

    localparam int LSB   = part * DATA_BITS;
    localparam int WIDTH = (ENTRY_BITS - LSB < DATA_BITS) ? ENTRY_BITS - LSB : DATA_BITS;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_q[LSB +: WIDTH] <= '0;
        staged_q[part]        <= 1'b0;
      end else if (state_q == ACCESS_EXECUTE && write_q && target_q == TARGET_ENTRY &&
                   index_q[BEAT_BITS-1:0] == BEAT_BITS'(part)) begin
        entry_q[LSB +: WIDTH] <= wdata_q[WIDTH-1:0];
        staged_q[part]        <= 1'b1;
      end
    end

  end

  assign entry      = entry_q;
  assign entry_word = DATA_BITS'(entry_q >> (index_q[BEAT_BITS-1:0] * DATA_BITS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rule_tile_q         <= '0;
      rule_location_q     <= '0;
      readback_tile_q     <= '0;
      readback_location_q <= '0;
    end else if (state_q == ACCESS_EXECUTE && write_q) begin
      if (target_q == TARGET_RULE_COMMAND) begin
        rule_tile_q     <= command_tile;
        rule_location_q <= wdata_q[REG_BUCKET_LSB +: SLOT_BITS + BUCKET_BITS];
      end
      if (target_q == TARGET_READBACK_COMMAND) begin
        readback_tile_q     <= command_tile;
        readback_location_q <= wdata_q[REG_BUCKET_LSB +: SLOT_BITS + BUCKET_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readback_q <= '0;
    end else if (state_q == ACCESS_WAIT && wait_q == WAIT_JOB && beat_valid && !beat_load &&
                 job_kind == JOB_READ_SLOT) begin
      readback_q[beat_index] <= beat_data;
    end
  end

  // --------------------------------------------------------------------------
  // Sticky status bits
  // --------------------------------------------------------------------------

  // An event in the same cycle as a clearing write stays set
  assign status_clear         = state_q == ACCESS_EXECUTE && write_q && target_q == TARGET_STATUS;
  assign set_fence_failed     = fence_done & fence_failed;
  assign set_fence_rejected   = (fence_done & fence_rejected) |
                                (state_q == ACCESS_EXECUTE && write_q && target_q == TARGET_FENCE && bist_running);
  assign set_command_rejected = state_q == ACCESS_EXECUTE && write_q && access_rejected &&
                                (target_q == TARGET_RULE_COMMAND || target_q == TARGET_READBACK_COMMAND);
  assign set_unstaged         = state_q == ACCESS_EXECUTE && write_q && access_unstaged &&
                                target_q == TARGET_RULE_COMMAND;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_parity_q    <= 1'b0;
      fence_failed_q     <= 1'b0;
      fence_rejected_q   <= 1'b0;
      command_rejected_q <= 1'b0;
      unstaged_q         <= 1'b0;
    end else begin
      shadow_parity_q    <= (shadow_parity_q    & ~(status_clear & wdata_q[ST_SHADOW_PARITY]))    | shadow_parity;
      fence_failed_q     <= (fence_failed_q     & ~(status_clear & wdata_q[ST_FENCE_FAILED]))     | set_fence_failed;
      fence_rejected_q   <= (fence_rejected_q   & ~(status_clear & wdata_q[ST_FENCE_REJECTED]))   | set_fence_rejected;
      command_rejected_q <= (command_rejected_q & ~(status_clear & wdata_q[ST_COMMAND_REJECTED])) | set_command_rejected;
      unstaged_q         <= (unstaged_q         & ~(status_clear & wdata_q[ST_UNSTAGED]))         | set_unstaged;
    end
  end

endmodule
