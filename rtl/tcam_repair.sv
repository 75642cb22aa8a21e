// ============================================================================
// tcam_repair.sv  Parity repair, software fences and spill slot use
// ============================================================================

module tcam_repair
  import tcam_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  // Parity reports, edge 7
  input  logic [TILES-1:0]                          report_valid,
  input  logic [TILES-1:0][BUCKET_BITS-1:0]         report_bucket,

  // Register command in progress
  input  logic [TILE_BITS-1:0]                      command_tile,
  input  logic [BUCKET_BITS-1:0]                    command_bucket,
  input  logic [SLOT_BITS-1:0]                      command_slot,
  output logic                                      rule_hold,
  input  logic                                      rule_busy,
  input  logic                                      rule_done,
  input  logic                                      fence_start,
  input  logic                                      fence_set,
  output logic                                      fence_done,
  output logic                                      fence_rejected,
  output logic                                      fence_failed,

  // Register contents
  input  logic                                      counts_clear,
  input  logic                                      shadow_clear,
  output logic                                      fence_held,
  output logic [TILE_BITS-1:0]                      held_tile,
  output logic [BUCKET_BITS-1:0]                    held_bucket,
  output logic [COUNT_BITS-1:0]                     repair_count,
  output logic [COUNT_BITS-1:0]                     shadow_count,
  output logic                                      shadow_valid,
  output logic [TILE_BITS-1:0]                      shadow_tile,
  output logic [BUCKET_BITS-1:0]                    shadow_bucket,
  output logic                                      shadow_parity,
  output logic                                      repair_active,

  // BIST
  input  logic                                      bist_hold,
  input  logic                                      bist_clear,
  output logic                                      busy,

  // Command jobs
  output logic                                      job_valid,
  output job_t                                      job_kind,
  output logic                                      job_urgent,
  output logic [TILE_BITS-1:0]                      job_tile,
  output logic [BUCKET_BITS-1:0]                    job_bucket,
  output logic                                      job_owner,
  output logic [SPILL_BITS-1:0]                     job_index,
  input  logic                                      job_grant,
  input  logic                                      load_last,
  input  logic                                      load_fail,
  input  logic [SLOTS-1:0]                          load_failed_words,
  input  logic [TILES-1:0]                          copy_done,
  input  logic [TILES-1:0]                          copy_pending,

  // Spill slots
  output logic [SPILL_BITS-1:0]                     load_slot,
  output logic [SPILL_BUCKETS-1:0]                  slot_loaded,
  output logic [SPILL_BUCKETS-1:0][TILE_BITS-1:0]   slot_tile,
  output logic [SPILL_BUCKETS-1:0][BUCKET_BITS-1:0] slot_bucket
);

  typedef enum logic [1:0] {
    SLOT_FREE    = 2'd0,
    SLOT_LOADING = 2'd1,
    SLOT_ACTIVE  = 2'd2,
    SLOT_DRAIN   = 2'd3
  } slot_state_t;

  // The drain count starts two cycles after the tile's rsp_copy_done pulse
  // and the slot is taken again one cycle after it ends.
  localparam logic [2:0] DRAIN_START = 3'(FREE_DELAY - 3);

  // Buckets whose shadow words failed a load and are not rewritten yet
  localparam int BAD_BUCKETS = 4;
  localparam int BAD_BITS    = $clog2(BAD_BUCKETS);

  // Spill slots
  slot_state_t [SPILL_BUCKETS-1:0]                 state_q;
  logic [SPILL_BUCKETS-1:0][TILE_BITS-1:0]         tile_q;
  logic [SPILL_BUCKETS-1:0][BUCKET_BITS-1:0]       bucket_q;
  logic [SPILL_BUCKETS-1:0]                        repair_bit_q;
  logic [SPILL_BUCKETS-1:0]                        software_bit_q;
  logic [SPILL_BUCKETS-1:0]                        copy_wanted_q;
  logic [SPILL_BUCKETS-1:0]                        copy_sent_q;
  logic [SPILL_BUCKETS-1:0]                        copy_owner_q;
  logic [SPILL_BUCKETS-1:0][2:0]                   drain_q;

  // Loader
  logic                                            loader_busy_q;
  logic                                            loader_owner_q;
  logic [SPILL_BITS-1:0]                           load_slot_q;

  // Pending reports
  logic                                            pending_valid_q;
  logic [TILE_BITS-1:0]                            pending_tile_q;
  logic [BUCKET_BITS-1:0]                          pending_bucket_q;
  logic                                            pending_conflict_q;
  logic                                            second_valid_q;
  logic [TILE_BITS-1:0]                            second_tile_q;
  logic [BUCKET_BITS-1:0]                          second_bucket_q;

  // Buckets with bad shadow words
  logic [BAD_BUCKETS-1:0]                          bad_valid_q;
  logic [BAD_BUCKETS-1:0][TILE_BITS-1:0]           bad_tile_q;
  logic [BAD_BUCKETS-1:0][BUCKET_BITS-1:0]         bad_bucket_q;
  logic [BAD_BUCKETS-1:0][SLOTS-1:0]               bad_slots_q;
  logic [BAD_BITS-1:0]                             bad_next_q;
  logic [BAD_BUCKETS-1:0]                          bad_load_match;
  logic                                            bad_load_any;
  logic [BAD_BITS-1:0]                             bad_place;
  logic                                            bad_pending;
  logic                                            bad_second;

  // Software fence
  logic                                            fence_op_q;
  logic                                            fence_op_set_q;
  logic                                            unfence_sent_q;
  logic                                            held_q;
  logic [SPILL_BITS-1:0]                           held_slot_q;
  logic [TILE_BITS-1:0]                            held_tile_q;
  logic [BUCKET_BITS-1:0]                          held_bucket_q;

  // Slot lookups
  logic [SPILL_BUCKETS-1:0]                        available;
  logic                                            any_available;
  logic [SPILL_BITS-1:0]                           free_slot;
  logic [SPILL_BUCKETS-1:0]                        fence_match;
  logic                                            fence_match_any;
  logic                                            fence_match_active;
  logic [SPILL_BITS-1:0]                           fence_match_slot;
  logic [SPILL_BUCKETS-1:0]                        copy_ready;
  logic [SPILL_BITS-1:0]                           copy_slot;

  // Job requests
  logic                                            rule_meets_load;
  logic                                            request_copy;
  logic                                            request_mark;
  logic                                            request_unfence;
  logic                                            request_fence_load;
  logic                                            request_repair_load;
  logic                                            choose_copy;
  logic                                            choose_mark;
  logic                                            choose_unfence;
  logic                                            choose_fence_load;
  logic                                            choose_repair_load;
  logic                                            grant_copy;
  logic                                            grant_mark;
  logic                                            grant_unfence;
  logic                                            grant_load;
  logic                                            grant_repair_load;

  // Load end and copy done
  logic                                            load_pass;
  logic                                            load_error;
  logic [SPILL_BUCKETS-1:0]                        copy_finished;
  logic [SPILL_BUCKETS-1:0]                        repair_bit_next;
  logic [SPILL_BUCKETS-1:0]                        software_bit_next;

  // Report intake
  logic [TILES-1:0]                                report_conflict;
  logic [TILES-1:0]                                report_accept;
  logic                                            report_any;
  logic [TILE_BITS-1:0]                            report_tile;
  logic                                            report_two;
  logic [TILE_BITS-1:0]                            report_next_tile;
  logic                                            repair_next;
  logic                                            pending_leaves;
  logic                                            pending_stays;
  logic                                            pending_take;
  logic                                            second_take;
  logic                                            pending_clash;
  logic                                            second_clash;

  // --------------------------------------------------------------------------
  // Slot lookups
  // --------------------------------------------------------------------------

  always_comb begin
    any_available = 1'b0;
    free_slot     = '0;
    for (int slot = SPILL_BUCKETS - 1; slot >= 0; slot--) begin
      available[slot] = (state_q[slot] == SLOT_FREE) | ((state_q[slot] == SLOT_DRAIN) & (drain_q[slot] == '0));
      if (available[slot]) begin
        any_available = 1'b1;
        free_slot     = SPILL_BITS'(slot);
      end
    end
  end

  // Slot that already holds the register command's bucket
  always_comb begin
    fence_match_any    = 1'b0;
    fence_match_active = 1'b0;
    fence_match_slot   = '0;
    for (int slot = 0; slot < SPILL_BUCKETS; slot++) begin
      fence_match[slot] = (state_q[slot] != SLOT_FREE) &
                          (tile_q[slot] == command_tile) &
                          (bucket_q[slot] == command_bucket);
      if (fence_match[slot]) begin
        fence_match_any    = 1'b1;
        fence_match_active = state_q[slot] == SLOT_ACTIVE;
        fence_match_slot   = SPILL_BITS'(slot);
      end
    end
  end

  always_comb begin
    copy_slot = '0;
    for (int slot = SPILL_BUCKETS - 1; slot >= 0; slot--) begin
      copy_ready[slot] = copy_wanted_q[slot] & ~copy_pending[tile_q[slot]];
      if (copy_ready[slot]) begin
        copy_slot = SPILL_BITS'(slot);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Job requests
  // --------------------------------------------------------------------------

  // A repair load waits while a rule write to its bucket still has beats to
  // send, because a READ_BUCKET ahead of the WRITE would load the old shadow
  // word and serve it from the spill slot after the write was acknowledged.
  // The rule write on the bus is the register command in progress.
  assign rule_meets_load = rule_busy & (pending_tile_q == command_tile) & (pending_bucket_q == command_bucket);

  // A repair copy first, then the software fence, then a new repair
  assign request_copy        = |copy_ready;
  assign request_mark        = fence_op_q & fence_op_set_q & fence_match_active;
  assign request_unfence     = fence_op_q & ~fence_op_set_q & ~unfence_sent_q & ~copy_pending[held_tile_q];
  assign request_fence_load  = fence_op_q & fence_op_set_q & ~fence_match_any & any_available & ~loader_busy_q;
  assign request_repair_load = pending_valid_q & ~pending_conflict_q & any_available & ~loader_busy_q &
                               ~bist_hold & ~fence_op_q & ~rule_meets_load;

  assign choose_copy        = request_copy;
  assign choose_mark        = ~request_copy & request_mark;
  assign choose_unfence     = ~request_copy & ~request_mark & request_unfence;
  assign choose_fence_load  = ~request_copy & ~request_mark & ~request_unfence & request_fence_load;
  assign choose_repair_load = ~request_copy & ~request_mark & ~request_unfence & ~request_fence_load &
                              request_repair_load;

  always_comb begin
    job_valid  = choose_copy | choose_mark | choose_unfence | choose_fence_load | choose_repair_load;
    job_kind   = JOB_LOAD;
    job_urgent = 1'b1;
    job_tile   = command_tile;
    job_bucket = command_bucket;
    job_owner  = OWNER_SOFTWARE;
    job_index  = free_slot;
    if (choose_copy) begin
      job_kind   = JOB_COPY_CLEAR;
      job_tile   = tile_q[copy_slot];
      job_bucket = bucket_q[copy_slot];
      job_owner  = OWNER_REPAIR;
      job_index  = copy_slot;
    end else if (choose_mark) begin
      job_kind   = JOB_FENCE_SET;
      job_index  = fence_match_slot;
    end else if (choose_unfence) begin
      job_kind   = JOB_COPY_CLEAR;
      job_tile   = held_tile_q;
      job_bucket = held_bucket_q;
      job_index  = held_slot_q;
    end else if (choose_repair_load) begin
      job_urgent = 1'b0;
      job_tile   = pending_tile_q;
      job_bucket = pending_bucket_q;
      job_owner  = OWNER_REPAIR;
    end
  end

  assign grant_copy        = job_grant & choose_copy;
  assign grant_mark        = job_grant & choose_mark;
  assign grant_unfence     = job_grant & choose_unfence;
  assign grant_repair_load = job_grant & choose_repair_load;
  assign grant_load        = job_grant & (choose_fence_load | choose_repair_load);

  // --------------------------------------------------------------------------
  // Load end and copy done
  // --------------------------------------------------------------------------

  assign load_pass  = load_last & ~load_fail;
  assign load_error = load_last & load_fail;

  // One copy at a time waits in each tile, so rsp_copy_done names its slot
  always_comb begin
    for (int slot = 0; slot < SPILL_BUCKETS; slot++) begin
      copy_finished[slot]     = copy_sent_q[slot] & copy_done[tile_q[slot]];
      repair_bit_next[slot]   = repair_bit_q[slot];
      software_bit_next[slot] = software_bit_q[slot];
      if (load_pass && load_slot_q == SPILL_BITS'(slot)) begin
        repair_bit_next[slot]   = repair_bit_q[slot] | (loader_owner_q == OWNER_REPAIR);
        software_bit_next[slot] = software_bit_q[slot] | (loader_owner_q == OWNER_SOFTWARE);
      end
      if (grant_mark && fence_match_slot == SPILL_BITS'(slot)) begin
        software_bit_next[slot] = 1'b1;
      end
      if (copy_finished[slot] && copy_owner_q[slot] == OWNER_REPAIR) begin
        repair_bit_next[slot] = 1'b0;
      end
      if (copy_finished[slot] && copy_owner_q[slot] == OWNER_SOFTWARE) begin
        software_bit_next[slot] = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Spill slots
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      state_q        <= {SPILL_BUCKETS{SLOT_FREE}};
      repair_bit_q   <= '0;
      software_bit_q <= '0;
      copy_wanted_q  <= '0;
      copy_sent_q    <= '0;
      drain_q        <= '0;
    end else begin
      repair_bit_q   <= repair_bit_next;
      software_bit_q <= software_bit_next;
      for (int slot = 0; slot < SPILL_BUCKETS; slot++) begin
        case (state_q[slot])
          SLOT_FREE: begin
            if (grant_load && free_slot == SPILL_BITS'(slot)) begin
              state_q[slot] <= SLOT_LOADING;
            end
          end
          SLOT_LOADING: begin
            if (load_pass && load_slot_q == SPILL_BITS'(slot)) begin
              state_q[slot] <= SLOT_ACTIVE;
            end else if (load_error && load_slot_q == SPILL_BITS'(slot)) begin
              state_q[slot] <= SLOT_FREE;
            end
          end
          SLOT_ACTIVE: begin
            if (!repair_bit_next[slot] && !software_bit_next[slot]) begin
              state_q[slot] <= SLOT_DRAIN;
              drain_q[slot] <= DRAIN_START;
            end
          end
          default: begin
            if (grant_load && free_slot == SPILL_BITS'(slot)) begin
              state_q[slot] <= SLOT_LOADING;
            end else if (drain_q[slot] == '0) begin
              state_q[slot] <= SLOT_FREE;
            end else begin
              drain_q[slot] <= drain_q[slot] - 1'b1;
            end
          end
        endcase

        if (load_pass && load_slot_q == SPILL_BITS'(slot) && loader_owner_q == OWNER_REPAIR) begin
          copy_wanted_q[slot] <= 1'b1;
        end else if (grant_copy && copy_slot == SPILL_BITS'(slot)) begin
          copy_wanted_q[slot] <= 1'b0;
        end

        if ((grant_copy && copy_slot == SPILL_BITS'(slot)) ||
            (grant_unfence && held_slot_q == SPILL_BITS'(slot))) begin
          copy_sent_q[slot]  <= 1'b1;
          copy_owner_q[slot] <= grant_unfence ? OWNER_SOFTWARE : OWNER_REPAIR;
        end else if (copy_finished[slot]) begin
          copy_sent_q[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SPILL_BUCKETS; slot++) begin
      if (grant_load && free_slot == SPILL_BITS'(slot)) begin
        tile_q[slot]   <= job_tile;
        bucket_q[slot] <= job_bucket;
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < SPILL_BUCKETS; slot++) begin
      slot_loaded[slot] = (state_q[slot] == SLOT_ACTIVE) | (state_q[slot] == SLOT_DRAIN);
    end
  end

  assign slot_tile   = tile_q;
  assign slot_bucket = bucket_q;

  // --------------------------------------------------------------------------
  // Loader
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      loader_busy_q  <= 1'b0;
      loader_owner_q <= OWNER_REPAIR;
      load_slot_q    <= '0;
    end else if (grant_load) begin
      loader_busy_q  <= 1'b1;
      loader_owner_q <= job_owner;
      load_slot_q    <= free_slot;
    end else if (load_last) begin
      loader_busy_q  <= 1'b0;
    end
  end

  assign load_slot = load_slot_q;

  // --------------------------------------------------------------------------
  // Parity reports
  // --------------------------------------------------------------------------

  // A report is dropped for a bucket that holds a slot, is pending or has
  // bad shadow words
  always_comb begin
    report_any       = 1'b0;
    report_tile      = '0;
    report_two       = 1'b0;
    report_next_tile = '0;
    for (int tile = TILES - 1; tile >= 0; tile--) begin
      report_conflict[tile] = (shadow_valid &
                               (shadow_tile == TILE_BITS'(tile)) &
                               (shadow_bucket == report_bucket[tile])) |
                              (pending_valid_q &
                               (pending_tile_q == TILE_BITS'(tile)) &
                               (pending_bucket_q == report_bucket[tile])) |
                              (second_valid_q &
                               (second_tile_q == TILE_BITS'(tile)) &
                               (second_bucket_q == report_bucket[tile]));
      for (int entry = 0; entry < BAD_BUCKETS; entry++) begin
        if (bad_valid_q[entry] && bad_tile_q[entry] == TILE_BITS'(tile) && bad_bucket_q[entry] == report_bucket[tile]) begin
          report_conflict[tile] = 1'b1;
        end
      end
      for (int slot = 0; slot < SPILL_BUCKETS; slot++) begin
        if (state_q[slot] != SLOT_FREE && tile_q[slot] == TILE_BITS'(tile) &&
            bucket_q[slot] == report_bucket[tile]) begin
          report_conflict[tile] = 1'b1;
        end
      end
      report_accept[tile] = report_valid[tile] & ~report_conflict[tile];
      if (report_accept[tile]) begin
        report_two       = report_any;
        report_next_tile = report_tile;
        report_any       = 1'b1;
        report_tile      = TILE_BITS'(tile);
      end
    end
  end

  // Two reports are held while no repair load runs, the first to start its
  // repair and the second to wait for it, and one while a load runs. Of
  // reports in one cycle the lowest tiles' are taken.
  assign repair_next    = grant_repair_load | (loader_busy_q & (loader_owner_q == OWNER_REPAIR) & ~load_last);
  assign pending_leaves = grant_repair_load | pending_conflict_q;
  assign pending_stays  = pending_valid_q & ~pending_leaves;
  assign pending_take   = ~pending_stays & ~second_valid_q;
  assign second_take    = ~repair_next & (pending_stays | second_valid_q | report_two) & ~(pending_stays & second_valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      pending_valid_q <= 1'b0;
      second_valid_q  <= 1'b0;
    end else begin
      if (!pending_stays) begin
        pending_valid_q <= second_valid_q | report_any;
      end
      if (second_take) begin
        second_valid_q <= (pending_take ? report_two : report_any);
      end else if (!pending_stays) begin
        second_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!pending_stays && second_valid_q) begin
      pending_tile_q   <= second_tile_q;
      pending_bucket_q <= second_bucket_q;
    end else if (pending_take && report_any) begin
      pending_tile_q   <= report_tile;
      pending_bucket_q <= report_bucket[report_tile];
    end
    if (second_take && pending_take) begin
      second_tile_q   <= report_next_tile;
      second_bucket_q <= report_bucket[report_next_tile];
    end else if (second_take) begin
      second_tile_q   <= report_tile;
      second_bucket_q <= report_bucket[report_tile];
    end
  end

  // A held bucket may meanwhile have been loaded or found bad
  always_comb begin
    pending_clash = (shadow_valid & (shadow_tile == pending_tile_q) & (shadow_bucket == pending_bucket_q)) | bad_pending;
    second_clash  = (shadow_valid & (shadow_tile == second_tile_q) & (shadow_bucket == second_bucket_q)) | bad_second;
    for (int slot = 0; slot < SPILL_BUCKETS; slot++) begin
      if (state_q[slot] != SLOT_FREE && tile_q[slot] == pending_tile_q && bucket_q[slot] == pending_bucket_q) begin
        pending_clash = 1'b1;
      end
      if (state_q[slot] != SLOT_FREE && tile_q[slot] == second_tile_q && bucket_q[slot] == second_bucket_q) begin
        second_clash = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_conflict_q <= 1'b0;
    end else if (pending_stays) begin
      pending_conflict_q <= pending_clash;
    end else begin
      pending_conflict_q <= second_valid_q & second_clash;
    end
  end

  // --------------------------------------------------------------------------
  // Software fence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      fence_op_q     <= 1'b0;
      fence_op_set_q <= 1'b0;
      unfence_sent_q <= 1'b0;
      held_q         <= 1'b0;
      held_slot_q    <= '0;
      fence_done     <= 1'b0;
      fence_rejected <= 1'b0;
      fence_failed   <= 1'b0;
    end else begin
      fence_done     <= 1'b0;
      fence_rejected <= 1'b0;
      fence_failed   <= 1'b0;

      if (fence_start) begin
        if (fence_set ? held_q : (!held_q || held_tile_q != command_tile || held_bucket_q != command_bucket)) begin
          fence_done     <= 1'b1;
          fence_rejected <= 1'b1;
        end else begin
          fence_op_q     <= 1'b1;
          fence_op_set_q <= fence_set;
        end
      end

      // Set on a slot that a repair already holds
      if (grant_mark) begin
        fence_op_q  <= 1'b0;
        fence_done  <= 1'b1;
        held_q      <= 1'b1;
        held_slot_q <= fence_match_slot;
      end

      // Set after a load of its own
      if (load_last && loader_owner_q == OWNER_SOFTWARE) begin
        fence_op_q   <= 1'b0;
        fence_done   <= 1'b1;
        fence_failed <= load_fail;
        held_q       <= ~load_fail;
        held_slot_q  <= load_slot_q;
      end

      // Unfence ends with the copy that clears the software bit
      if (grant_unfence) begin
        unfence_sent_q <= 1'b1;
      end
      if (unfence_sent_q && copy_finished[held_slot_q] && copy_owner_q[held_slot_q] == OWNER_SOFTWARE) begin
        fence_op_q     <= 1'b0;
        unfence_sent_q <= 1'b0;
        fence_done     <= 1'b1;
        held_q         <= 1'b0;
      end
    end
  end

  // The fenced bucket stays readable after the unfence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_tile_q   <= '0;
      held_bucket_q <= '0;
    end else if (grant_mark || (load_pass && loader_owner_q == OWNER_SOFTWARE)) begin
      held_tile_q   <= command_tile;
      held_bucket_q <= command_bucket;
    end
  end

  assign fence_held  = held_q;
  assign held_tile   = held_tile_q;
  assign held_bucket = held_bucket_q;

  // --------------------------------------------------------------------------
  // Rule write hold
  // --------------------------------------------------------------------------

  // A rule write waits while its bucket is loading or carries a repair bit.
  // A load granted in this cycle counts too, because its slot shows the load
  // only from the next cycle, in which a waiting rule write can start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rule_hold <= 1'b0;
    end else begin
      rule_hold <= grant_load & (job_tile == command_tile) & (job_bucket == command_bucket);
      for (int slot = 0; slot < SPILL_BUCKETS; slot++) begin
        if (tile_q[slot] == command_tile && bucket_q[slot] == command_bucket &&
            (state_q[slot] == SLOT_LOADING || repair_bit_q[slot])) begin
          rule_hold <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Buckets with bad shadow words
  // --------------------------------------------------------------------------

  // SHADOW_ERROR keeps only the last bucket, so two bad buckets would push
  // each other out and be loaded again and again. The table keeps up to four
  // with the slots that failed, until a rule write rewrites those slots.
  always_comb begin
    bad_load_any = 1'b0;
    bad_place    = bad_next_q;
    bad_pending  = 1'b0;
    bad_second   = 1'b0;
    for (int entry = BAD_BUCKETS - 1; entry >= 0; entry--) begin
      if (!bad_valid_q[entry]) begin
        bad_place = BAD_BITS'(entry);
      end
    end
    for (int entry = 0; entry < BAD_BUCKETS; entry++) begin
      bad_load_match[entry] = bad_valid_q[entry] &
                              (bad_tile_q[entry] == tile_q[load_slot_q]) &
                              (bad_bucket_q[entry] == bucket_q[load_slot_q]);
      if (bad_load_match[entry]) begin
        bad_load_any = 1'b1;
        bad_place    = BAD_BITS'(entry);
      end
      if (bad_valid_q[entry] && bad_tile_q[entry] == pending_tile_q && bad_bucket_q[entry] == pending_bucket_q) begin
        bad_pending = 1'b1;
      end
      if (bad_valid_q[entry] && bad_tile_q[entry] == second_tile_q && bad_bucket_q[entry] == second_bucket_q) begin
        bad_second = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear || shadow_clear) begin
      bad_valid_q <= '0;
      bad_next_q  <= '0;
    end else if (load_error) begin
      bad_valid_q[bad_place] <= 1'b1;
      if (!bad_load_any && bad_valid_q[bad_place]) begin
        bad_next_q <= bad_place + 1'b1;
      end
    end else if (rule_done) begin
      for (int entry = 0; entry < BAD_BUCKETS; entry++) begin
        if (bad_valid_q[entry] && bad_tile_q[entry] == command_tile && bad_bucket_q[entry] == command_bucket &&
            bad_slots_q[entry] == (SLOTS'(1) << command_slot)) begin
          bad_valid_q[entry] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_error) begin
      bad_tile_q[bad_place]   <= tile_q[load_slot_q];
      bad_bucket_q[bad_place] <= bucket_q[load_slot_q];
      bad_slots_q[bad_place]  <= load_failed_words | (bad_load_any ? bad_slots_q[bad_place] : '0);
    end else if (rule_done) begin
      for (int entry = 0; entry < BAD_BUCKETS; entry++) begin
        if (bad_tile_q[entry] == command_tile && bad_bucket_q[entry] == command_bucket) begin
          bad_slots_q[entry] <= bad_slots_q[entry] & ~(SLOTS'(1) << command_slot);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shadow error and counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_valid  <= 1'b0;
      shadow_tile   <= '0;
      shadow_bucket <= '0;
      shadow_parity <= 1'b0;
    end else begin
      shadow_parity <= load_error;
      if (load_error) begin
        shadow_valid  <= 1'b1;
        shadow_tile   <= tile_q[load_slot_q];
        shadow_bucket <= bucket_q[load_slot_q];
      end else if (shadow_clear ||
                   (rule_done && shadow_tile == command_tile && shadow_bucket == command_bucket)) begin
        shadow_valid  <= 1'b0;
        shadow_tile   <= '0;
        shadow_bucket <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || counts_clear) begin
      repair_count <= '0;
      shadow_count <= '0;
    end else begin
      if (load_pass && loader_owner_q == OWNER_REPAIR && repair_count != '1) begin
        repair_count <= repair_count + 1'b1;
      end
      if (load_error && shadow_count != '1) begin
        shadow_count <= shadow_count + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // State for the BIST and STATUS
  // --------------------------------------------------------------------------

  always_comb begin
    busy          = loader_busy_q;
    repair_active = loader_busy_q & (loader_owner_q == OWNER_REPAIR);
    for (int slot = 0; slot < SPILL_BUCKETS; slot++) begin
      busy          = busy | (state_q[slot] == SLOT_LOADING) | (state_q[slot] == SLOT_DRAIN) |
                      repair_bit_q[slot] | copy_wanted_q[slot] | copy_sent_q[slot];
      repair_active = repair_active | repair_bit_q[slot] | copy_wanted_q[slot];
    end
  end

endmodule
