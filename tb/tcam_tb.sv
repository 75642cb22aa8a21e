// ============================================================================
// tcam_tb.sv  Self-checking top-level testbench of the lookup block
// ============================================================================

`timescale 1ns/1ps

// Pins of the block, shared by the bench class and the instance
interface tcam_tb_bus;

  import tcam_pkg::*;

  logic                   core_clk;
  logic                   reg_clk;
  logic                   core_rst_n;
  logic                   reg_rst_n;
  logic                   key_valid;
  logic [KEY_BITS-1:0]    key_value;
  logic [TAG_BITS-1:0]    key_tag;
  logic                   result_valid;
  logic                   result_hit;
  logic                   result_error;
  logic [RULE_BITS-1:0]   result_rule;
  logic [TAG_BITS-1:0]    result_tag;
  logic                   reg_req;
  logic                   reg_write;
  logic [ADDR_BITS-1:0]   reg_addr;
  logic [DATA_BITS-1:0]   reg_wdata;
  logic                   reg_ack;
  logic [DATA_BITS-1:0]   reg_rdata;
  logic                   scan_en;
  logic                   test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

endinterface

module tcam_tb;

  import tcam_pkg::*;
  import tcam_model::*;

  tcam_tb_bus bus ();

  tcam_top dut (
    .core_clk     (bus.core_clk),
    .reg_clk      (bus.reg_clk),
    .core_rst_n   (bus.core_rst_n),
    .reg_rst_n    (bus.reg_rst_n),
    .key_valid    (bus.key_valid),
    .key_value    (bus.key_value),
    .key_tag      (bus.key_tag),
    .result_valid (bus.result_valid),
    .result_hit   (bus.result_hit),
    .result_error (bus.result_error),
    .result_rule  (bus.result_rule),
    .result_tag   (bus.result_tag),
    .reg_req      (bus.reg_req),
    .reg_write    (bus.reg_write),
    .reg_addr     (bus.reg_addr),
    .reg_wdata    (bus.reg_wdata),
    .reg_ack      (bus.reg_ack),
    .reg_rdata    (bus.reg_rdata),
    .scan_en      (bus.scan_en),
    .test_mode    (bus.test_mode),
    .scan_in      (bus.scan_in),
    .scan_out     (bus.scan_out)
  );

  // ==========================================================================
  // Bench
  // ==========================================================================

  bit clocks_running = 1'b0;
  bit test_mode_request = 1'b0;

  class tcam_bench_c;

    virtual tcam_tb_bus bus;

    function new(virtual tcam_tb_bus pins);
      bus = pins;
    endfunction

    // --------------------------------------------------------------------------
    // Run settings
    // --------------------------------------------------------------------------

    localparam int KEY_OFF    = 0;
    localparam int KEY_RANDOM = 1;
    localparam int KEY_TARGET = 2;

    localparam int LATENCY    = 11;
    localparam int FRAME      = 32;

    // Fail bits 32 and up, mapped only with more than 32 macros
    localparam logic [15:0] REG_BIST_RESULT_HIGH = 16'h0008;

    string test_name;
    int    seed;
    real   core_period;
    real   core_low;
    real   core_high;
    real   reg_period;
    real   reg_high;
    real   reg_low;
    real   reg_phase;
    real   reg_drift;
    real   reg_shift;
    int    core_reset_minimum;
    int    watchdog_us;
    bit    trace;
    bit    reset_done;
    int    errors;
    bit    finished;

    string tile_names [TILES] = '{"u_tile_sw", "u_tile_nw", "u_tile_se", "u_tile_ne"};

    // --------------------------------------------------------------------------
    // Model and scoreboard state
    // --------------------------------------------------------------------------

    tcam_state_c state;
    regs_c       regs;

    lookup_c     pending [$];
    int          core_edges;
    int          core_edge_ps;
    int          reg_edges;
    bit          core_check_en;
    bit          reg_check_en;

    // Memories with their power-up contents: lookups are sent but not
    // judged, and every key may start a repair
    bit          contents_unknown;
    bit          results_unjudged;

    // Reset history of each domain, edges counted from the start
    int          core_falls [$];
    int          core_rises [$];
    real         core_held_from [$];
    real         core_held_until [$];
    int          reg_falls [$];
    int          reg_rises [$];

    // Key source
    int          key_mode;
    int          target_tile [$];
    int          target_bucket [$];
    int          target_next;
    bit          excluded [int];
    int          locations [$];
    bit          located [int];
    int          idle_per_mille;
    int          next_tag;
    int          next_rule;

    // Aimed keys start at this edge, and the key of the joint edge is
    // steered into every aimed bucket at once
    int          aim_from_edge;
    int          joint_edge;
    bit          joint_error;

    // Aimed keys end after this edge when it is not negative, and the key
    // builder also leaves this edge idle
    int          aim_until_edge;
    int          idle_edge;

    // Figures
    int          results_seen;
    int          results_hit;
    int          first_key_edge;
    bit          first_key_seen;
    int          results_error;
    int          latency_max;
    int          measure_from_edge;
    int          measure_to_edge;
    real         measure_from_time;
    real         measure_to_time;
    int          measured_results;
    int          repair_worst;
    int          repair_bounds;

    // Register port driver
    bit          reg_busy;
    bit          reg_outstanding;
    int          reg_request_edge;
    int          reg_withdrawn_until;
    bit          reg_ack_seen_last;
    bit          reg_abort;
    real         reg_request_time;
    real         reg_ack_time;
    int          reg_ack_core_edge;
    logic [31:0] status_dontcare;

    // --------------------------------------------------------------------------
    // Failure reporting
    // --------------------------------------------------------------------------

    // A scan that lists its failing rounds gathers the failing lookups of
    // each round into one line, and the error limit leaves them out, so
    // that every round is run. Lookups sampled after edge collect_after are
    // also counted apart.
    int    grouped;
    bit    collecting;
    string collect_label;
    int    collect_after;
    int    collected;
    int    collected_after;
    int    collected_other;
    string collected_first;
    string collected_after_first;

    function void fail(string message);
      int checked;
      int sampled;
      errors++;
      if (collecting && $sscanf(message, "edge %d: lookup of edge %d", checked, sampled) == 2) begin
        if (collected == 0) begin
          collected_first = $sformatf("at %0.3f ns: %s", $realtime, message);
        end
        collected++;
        grouped++;
        if (collect_after >= 0 && sampled > collect_after) begin
          if (collected_after == 0) begin
            collected_after_first = $sformatf("at %0.3f ns: %s", $realtime, message);
          end
          collected_after++;
        end
        return;
      end
      $display("BENCH ERROR at %0.3f ns (%s): %s", $realtime, test_name, message);
      if (collecting) begin
        collected_other++;
      end
      if (errors - grouped >= 12 && !finished) begin
        if (collecting) begin
          void'(collect_end());
        end
        finished = 1'b1;
        $display("SUMMARY %s: stopped after %0d errors", test_name, errors);
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    function void collect_start(string label);
      collecting      = 1'b1;
      collect_label   = label;
      collect_after   = -1;
      collected       = 0;
      collected_after = 0;
      collected_other = 0;
    endfunction

    // Returns the number of failures of the round, lookups and others
    function int collect_end();
      collecting = 1'b0;
      if (collected > 0) begin
        $display("BENCH ERROR at %0.3f ns (%s): %s: %0d lookups failed, %0d of them sampled after edge %0d; the first %s",
                 $realtime, test_name, collect_label, collected, collected_after, collect_after, collected_first);
      end
      if (collected_after > 0 && collected_after < collected) begin
        $display("BENCH ERROR at %0.3f ns (%s): %s: the first lookup sampled after edge %0d to fail %s", $realtime,
                 test_name, collect_label, collect_after, collected_after_first);
      end
      return collected + collected_other;
    endfunction

    task finish_bench();
      if (finished) begin
        return;
      end
      if (collecting) begin
        void'(collect_end());
      end
      finished = 1'b1;
      memory_summary();
      $display("SUMMARY %s: %0d results checked (%0d hits, %0d with result_error), %0d errors", test_name,
               results_seen, results_hit, results_error, errors);
      if (errors == 0) begin
        $display("BENCH PASS");
      end
      else begin
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    // --------------------------------------------------------------------------
    // Utilities
    // --------------------------------------------------------------------------

    function int urange(int low, int high);
      return low + int'($urandom % (high - low + 1));
    endfunction

    // The time is read into a variable before any product, because one
    // simulator multiplies $realtime as whole nanoseconds
    function int time_ps();
      real now;
      now = $realtime;
      return int'(now * 1000.0);
    endfunction

    function key_t random_key();
      return {$urandom, $urandom};
    endfunction

    function string macro_pattern(int t, int s, bit shadow_copy);
      return $sformatf("%s.g_slot[%0d].%s", tile_names[t], s, shadow_copy ? "u_shadow" : "u_active");
    endfunction

    function select_t tile_select(int t);
      return state.selects[t].current();
    endfunction

    function bit reachable(int t, int b);
      select_t fields;
      fields = tile_select(t);
      for (int i = 0; i < SELECT_FIELDS; i++) begin
        int position;
        position = select_field(fields, i);
        if (position >= KEY_BITS && b[i]) begin
          return 1'b0;
        end
        for (int j = 0; j < i; j++) begin
          if (select_field(fields, j) == position && b[i] != b[j]) begin
            return 1'b0;
          end
        end
      end
      return 1'b1;
    endfunction

    function int reachable_bucket(int t);
      int b;
      for (int tries = 0; tries < 1000; tries++) begin
        b = urange(0, BUCKETS - 1);
        if (reachable(t, b)) begin
          return b;
        end
      end
      return 0;
    endfunction

    // Force the key bits that tile t selects to give bucket b
    function key_t steer_key(key_t key, int t, int b);
      select_t fields;
      fields = tile_select(t);
      for (int i = 0; i < SELECT_FIELDS; i++) begin
        int position;
        position = select_field(fields, i);
        if (position < KEY_BITS) begin
          key[position] = b[i];
        end
      end
      return key;
    endfunction

    function key_t key_for_word(word_t word);
      key_t key;
      key_t mask;
      key  = random_key();
      mask = word[MASK_LSB +: KEY_BITS];
      return (key & ~mask) | (word[VALUE_LSB +: KEY_BITS] & mask);
    endfunction

    // A rule for bucket b of tile t; density is the share of cared key bits
    function entry_t make_rule(int t, int b, int density_pct);
      key_t    value;
      key_t    mask;
      select_t fields;
      value  = random_key();
      mask   = '0;
      fields = tile_select(t);
      for (int i = 0; i < KEY_BITS; i++) begin
        mask[i] = (urange(0, 99) < density_pct);
      end
      for (int i = 0; i < SELECT_FIELDS; i++) begin
        int position;
        position = select_field(fields, i);
        if (position < KEY_BITS) begin
          value[position] = b[i];
        end
      end
      next_rule = next_rule + urange(1, 37);
      if (next_rule > 32000) begin
        next_rule = urange(1, 40);
      end
      return make_entry(value, mask, next_rule, 1'b1);
    endfunction

    function int random_density();
      int choice;
      choice = urange(0, 9);
      if (choice < 2) begin
        return 0;
      end
      if (choice < 4) begin
        return 4;
      end
      if (choice < 7) begin
        return 15;
      end
      return 35;
    endfunction

    // --------------------------------------------------------------------------
    // Reset bookkeeping
    // --------------------------------------------------------------------------

    function bit core_in_reset(int e);
      for (int i = 0; i < core_falls.size(); i++) begin
        if (e >= core_falls[i] + 5 && (core_rises[i] < 0 || e <= core_rises[i] + 6)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit reg_in_reset(int e);
      for (int i = 0; i < reg_falls.size(); i++) begin
        if (e >= reg_falls[i] + 5 && (reg_rises[i] < 0 || e <= reg_rises[i] + 6)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit core_running_at(int e);
      return core_check_en && !core_in_reset(e);
    endfunction

    // Asserted and released away from the rising edges; the model takes
    // the core reset when the logic enters it, at edge 5
    task core_reset_assert();
      int fall;
      bus.core_rst_n = 1'b0;
      fall           = core_edges;
      core_falls.push_back(core_edges);
      core_rises.push_back(-1);
      core_held_from.push_back(-1.0);
      core_held_until.push_back(-1.0);
      fork
        begin
          while (core_edges < fall + 5) begin
            @(negedge bus.core_clk);
          end
          state.core_reset();
          regs.reset();
        end
      join_none
    endtask

    task core_reset_release();
      bus.core_rst_n = 1'b1;
      core_rises[core_rises.size() - 1] = core_edges;
    endtask

    task reg_reset_assert();
      bus.reg_rst_n = 1'b0;
      reg_falls.push_back(reg_edges);
      reg_rises.push_back(-1);
    endtask

    task reg_reset_release();
      bus.reg_rst_n = 1'b1;
      reg_rises[reg_rises.size() - 1] = reg_edges;
    endtask

    task core_reset_pulse(int cycles);
      @(negedge bus.core_clk);
      core_reset_assert();
      repeat (cycles) @(negedge bus.core_clk);
      core_reset_release();
    endtask

    task reg_reset_pulse(int cycles);
      @(negedge bus.reg_clk);
      reg_reset_assert();
      repeat (cycles) @(negedge bus.reg_clk);
      reg_reset_release();
    endtask

    task wait_core_running();
      while (!(core_rises.size() > 0 && core_rises[core_rises.size() - 1] >= 0 &&
               core_edges >= core_rises[core_rises.size() - 1] + 7)) begin
        @(negedge bus.core_clk);
      end
    endtask

    task wait_reg_running();
      while (!(reg_rises.size() > 0 && reg_rises[reg_rises.size() - 1] >= 0 &&
               reg_edges >= reg_rises[reg_rises.size() - 1] + 5)) begin
        @(negedge bus.reg_clk);
      end
    endtask

    task core_cycles(int count);
      repeat (count) @(negedge bus.core_clk);
    endtask

    // --------------------------------------------------------------------------
    // Clocks and edge counters
    // --------------------------------------------------------------------------

    function void core_posedge();
      int last;
      core_edges   = core_edges + 1;
      core_edge_ps = time_ps();
      last         = core_falls.size() - 1;
      memory_posedge();
      if (core_edges == measure_from_edge) begin
        measure_from_time = $realtime;
      end
      if (core_edges == measure_to_edge) begin
        measure_to_time = $realtime;
      end
      if (last >= 0) begin
        if (core_edges == core_falls[last] + 5) begin
          core_held_from[last] = $realtime;
        end
        if (core_rises[last] >= 0 && core_edges == core_rises[last] + 7) begin
          core_held_until[last] = $realtime;
        end
      end
    endfunction

    function void reg_posedge();
      reg_edges = reg_edges + 1;
    endfunction

    // Each clock toggles after whole picoseconds, the bench's time
    // precision. A half period rounded on its own would stretch 0.833 ns to
    // 0.834 ns, so the two halves are rounded to add up to the period.
    function int whole_ps(real period, string clock);
      int period_ps;
      period_ps = int'(period * 1000.0);
      if (period_ps < 2 || period * 1000.0 - period_ps > 1.0e-6 || period_ps - period * 1000.0 > 1.0e-6) begin
        fail($sformatf("%s period %0.6f ns is not a whole number of picoseconds", clock, period));
      end
      return period_ps;
    endfunction

    function void set_half_periods();
      int core_ps;
      int reg_ps;
      core_ps   = whole_ps(core_period, "core_clk");
      reg_ps    = whole_ps(reg_period + reg_drift, "reg_clk");
      core_low  = ((core_ps + 1) / 2) / 1000.0;
      core_high = (core_ps / 2) / 1000.0;
      reg_high  = ((reg_ps + 1) / 2) / 1000.0;
      reg_low   = (reg_ps / 2) / 1000.0;
    endfunction

    // --------------------------------------------------------------------------
    // Key source
    // --------------------------------------------------------------------------

    function bit key_is_clear(key_t key, int skip_tile);
      for (int t = 0; t < TILES; t++) begin
        if (t != skip_tile) begin
          int b;
          b = int'(bucket_of(tile_select(t), key));
          if (excluded.exists(t * BUCKETS + b)) begin
            return 1'b0;
          end
        end
      end
      return 1'b1;
    endfunction

    // Excluded buckets of the tiles not aimed at
    function bit joint_key_is_clear(key_t key);
      for (int t = 0; t < TILES; t++) begin
        bit aimed;
        aimed = 1'b0;
        foreach (target_tile[i]) begin
          aimed = aimed || target_tile[i] == t;
        end
        if (!aimed && excluded.exists(t * BUCKETS + int'(bucket_of(tile_select(t), key)))) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function bit make_key(int e, output key_t key);
      for (int tries = 0; tries < 12; tries++) begin
        if (key_mode == KEY_TARGET && target_tile.size() > 0 && e >= aim_from_edge &&
            (aim_until_edge < 0 || e <= aim_until_edge)) begin
          int t;
          int b;
          int s;
          t   = target_tile[target_next % target_tile.size()];
          b   = target_bucket[target_next % target_tile.size()];
          s   = urange(0, SLOTS - 1);
          key = (urange(0, 9) < 8) ? key_for_word(state.shadow[t][s][b]) : random_key();
          key = steer_key(key, t, b);
          if (quiet_others) begin
            key = quiet_key(key, t);
          end
          if (e == joint_edge) begin
            // The aimed tiles select disjoint key bits
            foreach (target_tile[i]) begin
              key = steer_key(key, target_tile[i], target_bucket[i]);
            end
            if (joint_key_is_clear(key)) begin
              target_next++;
              return 1'b1;
            end
          end
          else if (key_is_clear(key, t)) begin
            target_next++;
            return 1'b1;
          end
        end
        else begin
          if (locations.size() > 0 && urange(0, 3) != 0) begin
            int code;
            int t;
            int s;
            int b;
            code = locations[urange(0, locations.size() - 1)];
            t    = code / (SLOTS * BUCKETS);
            s    = (code / BUCKETS) % SLOTS;
            b    = code % BUCKETS;
            key  = steer_key(key_for_word(state.shadow[t][s][b]), t, b);
          end
          else begin
            key = random_key();
          end
          if (key_is_clear(key, -1)) begin
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    function void drive_key(int e);
      key_t key;
      bit   idle;
      bit   made;
      idle = (key_mode == KEY_OFF) || ((e % FRAME) == FRAME - 1) || e == idle_edge;
      if (!idle && idle_per_mille > 0 && urange(0, 999) < idle_per_mille) begin
        idle = 1'b1;
      end
      made = 1'b0;
      if (!idle) begin
        made = make_key(e, key);
      end
      if (!made) begin
        bus.key_valid = 1'b0;
        bus.key_value = random_key();
        bus.key_tag   = $urandom;
      end
      else begin
        bus.key_valid = 1'b1;
        bus.key_value = key;
        bus.key_tag   = next_tag[TAG_BITS-1:0];
        next_tag  = next_tag + 1;
        if (core_running_at(e) && !contents_unknown) begin
          pending.push_back(state.sample(key, next_tag[TAG_BITS-1:0] - 1'b1, e));
        end
      end
    endfunction

    // --------------------------------------------------------------------------
    // Result checker, every cycle
    // --------------------------------------------------------------------------

    function void check_results(int e);
      outcome_t seen;
      string    allowed;
      if ($isunknown({bus.result_valid, bus.result_hit, bus.result_error, bus.result_rule, bus.result_tag})) begin
        fail($sformatf("edge %0d: unknown value on a result output", e));
        return;
      end
      if (!bus.result_valid && (bus.result_hit || bus.result_error || bus.result_rule != '0 || bus.result_tag != '0)) begin
        fail($sformatf("edge %0d: result fields not 0 while result_valid is 0 (hit %0d error %0d rule %0d tag %0d)",
                       e, bus.result_hit, bus.result_error, bus.result_rule, bus.result_tag));
      end
      if (!bus.result_hit && bus.result_rule != '0) begin
        fail($sformatf("edge %0d: result_rule %0d without result_hit", e, bus.result_rule));
      end

      while (pending.size() > 0 && pending[0].lost) begin
        void'(pending.pop_front());
      end

      if (bus.result_valid) begin
        lookup_c record;
        int      latency;
        if (pending.size() == 0) begin
          fail($sformatf("edge %0d: result (tag %0d) with no lookup outstanding", e, bus.result_tag));
          return;
        end
        record  = pending.pop_front();
        latency = e - record.edge_number;
        if (latency > latency_max) begin
          latency_max = latency;
        end
        assert (latency == LATENCY)
        else fail($sformatf("edge %0d: latency %0d for the lookup sampled at edge %0d, expected exactly %0d",
                            e, latency, record.edge_number, LATENCY));
        if (bus.result_tag != record.tag) begin
          fail($sformatf("edge %0d: result_tag %0d, expected %0d (results out of order or lost)", e, bus.result_tag, record.tag));
        end
        seen.hit   = bus.result_hit;
        seen.error = bus.result_error;
        seen.rule  = bus.result_rule;
        if (!state.check(record, seen, allowed) && !stale_lookup(record, seen)) begin
          fail($sformatf("edge %0d: lookup of edge %0d key %h tag %0d gave %s, allowed: %s%s",
                         e, record.edge_number, record.key, record.tag, outcome_text(seen), allowed, state.describe(record)));
        end
        results_seen++;
        if (record.edge_number == first_key_edge) begin
          first_key_seen = 1'b1;
        end
        if (seen.hit) begin
          results_hit++;
          if (rule_counting && int'(bucket_of(tile_select(count_tile), record.key)) == count_bucket) begin
            rule_hits[int'(seen.rule)] = rule_hits.exists(int'(seen.rule)) ? rule_hits[int'(seen.rule)] + 1 : 1;
          end
        end
        if (seen.error) begin
          results_error++;
        end
        if (e >= measure_from_edge && e < measure_to_edge) begin
          measured_results++;
        end
      end
      else if (pending.size() > 0 && pending[0].edge_number + LATENCY <= e) begin
        fail($sformatf("edge %0d: no result for the lookup sampled at edge %0d (tag %0d)",
                       e, pending[0].edge_number, pending[0].tag));
        void'(pending.pop_front());
      end
    endfunction

    function void core_negedge();
      int e;
      check_memories();
      e = core_edges + 1;
      if (core_in_reset(e - 1)) begin
        core_check_en = 1'b1;
        for (int i = 0; i < pending.size(); i++) begin
          pending[i].lost = 1'b1;
        end
      end
      if (core_check_en && !results_unjudged) begin
        check_results(e);
      end
      if (e == joint_edge + LATENCY) begin
        joint_error = bus.result_valid && bus.result_error;
      end
      drive_key(e);
    endfunction

    // --------------------------------------------------------------------------
    // Register port monitor, every reg_clk cycle
    // --------------------------------------------------------------------------

    function void reg_negedge();
      int  e;
      real sample_time;
      e           = reg_edges + 1;
      sample_time = $realtime + reg_period / 2.0;
      if (reg_in_reset(e - 1)) begin
        reg_check_en = 1'b1;
      end
      if (reg_check_en) begin
        if ($isunknown({bus.reg_ack, bus.reg_rdata})) begin
          fail($sformatf("reg edge %0d: unknown value on reg_ack or reg_rdata", e));
        end
        if (reg_in_reset(e - 1) && (bus.reg_ack || bus.reg_rdata != '0)) begin
          fail($sformatf("reg edge %0d: reg_ack %0d reg_rdata %h while the reg_clk logic is in reset", e, bus.reg_ack, bus.reg_rdata));
        end
        if (!bus.reg_ack && bus.reg_rdata != '0) begin
          fail($sformatf("reg edge %0d: reg_rdata %h outside reg_ack", e, bus.reg_rdata));
        end
        if (bus.reg_ack) begin
          if (reg_ack_seen_last) begin
            fail($sformatf("reg edge %0d: reg_ack high for more than one cycle", e));
          end
          if (!(reg_outstanding && e > reg_request_edge + 1) && !(e <= reg_withdrawn_until)) begin
            fail($sformatf("reg edge %0d: reg_ack without an outstanding request", e));
          end
          for (int i = 0; i < core_falls.size(); i++) begin
            if (core_held_from[i] >= 0.0 && sample_time - 5.0 * reg_period >= core_held_from[i] &&
                (core_held_until[i] < 0.0 || sample_time - reg_period <= core_held_until[i])) begin
              fail($sformatf("reg edge %0d: reg_ack while the core logic has been held in reset since %0.3f ns",
                             e, core_held_from[i]));
            end
          end
          reg_outstanding = 1'b0;
        end
      end
      reg_ack_seen_last = reg_check_en && bus.reg_ack;
    endfunction

    // --------------------------------------------------------------------------
    // Register port driver
    // --------------------------------------------------------------------------

    // Raise a request at the next drive point; reg_req has been low for at least one edge
    task reg_begin(bit write, logic [15:0] address, logic [31:0] data);
      while (reg_busy) begin
        @(negedge bus.reg_clk);
      end
      reg_busy = 1'b1;
      @(negedge bus.reg_clk);
      bus.reg_write        = write;
      bus.reg_addr         = address;
      bus.reg_wdata        = write ? data : $urandom;
      bus.reg_req          = 1'b1;
      reg_request_edge = reg_edges + 1;
      reg_request_time = $realtime;
      reg_outstanding  = 1'b1;
    endtask

    // Wait for reg_ack, then drop the request for exactly one edge before the next
    task reg_end(output logic [31:0] data, output bit acked, input int timeout, input bit hold = 1'b0);
      int waited;
      acked  = 1'b0;
      data   = '0;
      waited = 0;
      while (!acked) begin
        @(negedge bus.reg_clk);
        if (bus.reg_ack === 1'b1 && reg_check_en) begin
          acked             = 1'b1;
          data              = bus.reg_rdata;
          reg_ack_time      = $realtime;
          reg_ack_core_edge = core_edges;
        end
        else if (reg_abort) begin
          break;
        end
        else begin
          waited++;
          if (waited > timeout) begin
            fail($sformatf("no reg_ack within %0d reg_clk cycles for %s of address %h",
                           timeout, bus.reg_write ? "a write" : "a read", bus.reg_addr));
            finish_bench();
          end
        end
      end
      if (trace) begin
        $display("TRACE %0.3f ns: %s %h data %h -> %s %h", $realtime, bus.reg_write ? "write" : "read", bus.reg_addr,
                 bus.reg_wdata, acked ? "ack" : "no ack", data);
      end
      if (acked && hold) begin
        repeat (4) @(negedge bus.reg_clk);
      end
      if (acked) begin
        @(negedge bus.reg_clk);
      end
      bus.reg_req   = 1'b0;
      bus.reg_write = $urandom;
      bus.reg_addr  = $urandom;
      bus.reg_wdata = $urandom;
      reg_busy  = 1'b0;
    endtask

    task reg_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data,
                              input int timeout = 1500);
      bit acked;
      reg_begin(write, address, data);
      reg_end(read_data, acked, timeout);
      if (acked && write && read_data != '0) begin
        fail($sformatf("reg_rdata %h with the acknowledge of a write to %h", read_data, address));
      end
    endtask

    task reg_read(logic [15:0] address, output logic [31:0] data);
      reg_access(1'b0, address, '0, data);
    endtask

    task reg_store(logic [15:0] address, logic [31:0] data);
      logic [31:0] unused;
      reg_access(1'b1, address, data, unused);
    endtask

    // --------------------------------------------------------------------------
    // Register model
    // --------------------------------------------------------------------------

    function void expected_read(logic [15:0] address, output logic [31:0] value, output logic [31:0] care);
      care  = '1;
      value = '0;
      if (address == REG_CONFIG) begin
        value = CONFIG_VALUE;
      end
      else if (address == REG_STATUS) begin
        value = regs.status();
        care  = ~status_dontcare;
      end
      else if (address == REG_REPAIR_COUNT) begin
        value = regs.repair_count();
      end
      else if (address == REG_SHADOW_ERROR) begin
        value = regs.shadow_error;
      end
      else if (address == REG_BIST_CONTROL) begin
        value = {31'b0, regs.bist_running};
      end
      else if (address == REG_BIST_RESULT) begin
        value = regs.bist_result[31:0];
      end
      else if (address == REG_BIST_RESULT_HIGH && MACROS > 32) begin
        value = regs.bist_result[63:32];
      end
      else if (address == REG_BIST_CYCLES) begin
        value = {16'b0, regs.bist_cycles};
      end
      else if (address >= REG_ENTRY_0 && address <= REG_ENTRY_3) begin
        value = regs.entry[address - REG_ENTRY_0];
      end
      else if (address == REG_RULE_COMMAND) begin
        value = regs.rule_command;
      end
      else if (address == REG_READBACK_COMMAND) begin
        value = regs.readback_command;
      end
      else if (address >= REG_READBACK_0 && address <= REG_READBACK_3) begin
        value = regs.readback[address - REG_READBACK_0];
      end
      else if (address == REG_FENCE) begin
        value = regs.fence_read();
        if (!regs.fence_held) begin
          // Which bucket a free FENCE register names is not specified
          care = ~32'h0000_30ff;
        end
      end
      else if (address >= REG_SELECT_BASE && address < REG_SELECT_BASE + 2 * TILES) begin
        int      t;
        select_t fields;
        t      = (address - REG_SELECT_BASE) / 2;
        fields = tile_select(t);
        if ((address - REG_SELECT_BASE) % 2 == 0) begin
          value = {2'b0, fields[29:0]};
        end
        else begin
          value = {14'b0, fields[47:30]};
        end
      end
    endfunction

    task check_read(logic [15:0] address, string label);
      logic [31:0] data;
      logic [31:0] value;
      logic [31:0] care;
      reg_read(address, data);
      expected_read(address, value, care);
      if ((data & care) != (value & care)) begin
        fail($sformatf("%s: read of %h gave %h, expected %h (bits %h compared)", label, address, data, value, care));
      end
    endtask

    task check_status(string label);
      check_read(REG_STATUS, label);
    endtask

    task expect_status_idle(string label);
      logic [31:0] saved;
      saved           = status_dontcare;
      status_dontcare = '0;
      check_read(REG_STATUS, label);
      status_dontcare = saved;
    endtask

    task clear_sticky(logic [31:0] bits);
      reg_store(REG_STATUS, bits);
      regs.sticky = regs.sticky & ~(bits & STICKY_MASK);
    endtask

    task stage_entry(entry_t entry, bit all);
      for (int k = 0; k < BEATS_PER_WORD; k++) begin
        logic [31:0] value;
        value = (k == 3) ? {8'b0, entry[119:96]} : entry[32*k +: 32];
        if (all || !regs.staged[k] || regs.entry[k] != value) begin
          reg_store(REG_ENTRY_0 + k, value);
          regs.entry[k]  = value;
          regs.staged[k] = 1'b1;
        end
      end
    endtask

    // --------------------------------------------------------------------------
    // Rule, fence, select and readback operations
    // --------------------------------------------------------------------------

    // Send RULE_COMMAND for the staged entry, or for what is staged
    task rule_command(int t, int s, int b, int timeout = 1500);
      logic [31:0] command;
      logic [31:0] data;
      timeline_c   line;
      int          index;
      bit          acked;
      bit          effect;
      entry_t      entry;
      command = (t << 12) | (s << 8) | b;
      effect  = regs.all_staged() && !regs.bist_running && s < SLOTS;
      entry   = {regs.entry[3][23:0], regs.entry[2], regs.entry[1], regs.entry[0]};
      mark_counts();
      reg_begin(1'b1, REG_RULE_COMMAND, command);
      index = -1;
      line  = null;
      if (effect) begin
        line  = state.line(t, b);
        index = state.write_rule(t, s, b, make_word(entry));
        if (entry[VALID_BIT] && !located.exists(t * SLOTS * BUCKETS + s * BUCKETS + b)) begin
          located[t * SLOTS * BUCKETS + s * BUCKETS + b] = 1'b1;
          locations.push_back(t * SLOTS * BUCKETS + s * BUCKETS + b);
        end
      end
      reg_end(data, acked, timeout);
      if (acked && data != '0) begin
        fail($sformatf("reg_rdata %h with the acknowledge of RULE_COMMAND", data));
      end
      if (acked) begin
        check_rule_counts(t, s, effect, $sformatf("RULE_COMMAND tile %0d slot %0d bucket %0d", t, s, b));
        if (effect) begin
          rule_written(t, s, b);
        end
      end
      if (index >= 0) begin
        line.commit(index);
      end
      regs.rule_command = command & COMMAND_READ_MASK;
      if (!regs.all_staged()) begin
        regs.sticky[ST_UNSTAGED] = 1'b1;
      end
      else if (regs.bist_running || s >= SLOTS) begin
        regs.sticky[ST_COMMAND_REJECTED] = 1'b1;
      end
      else if (regs.shadow_error[16] && regs.shadow_error[9:8] == t && regs.shadow_error[7:0] == b) begin
        regs.shadow_error = '0;
      end
    endtask

    task write_rule(int t, int s, int b, entry_t entry);
      stage_entry(entry, 1'b0);
      rule_command(t, s, b);
    endtask

    task write_new_rule(int t, int s, int b, int density_pct);
      write_rule(t, s, b, make_rule(t, b, density_pct));
    endtask

    task fill_bucket(int t, int b);
      int densities [SLOTS];
      for (int s = 0; s < SLOTS; s++) begin
        densities[s] = (s == SLOTS - 1) ? 0 : urange(1, 30);
      end
      for (int s = 0; s < SLOTS; s++) begin
        int k;
        int swap;
        k            = urange(0, SLOTS - 1);
        swap         = densities[s];
        densities[s] = densities[k];
        densities[k] = swap;
      end
      for (int s = 0; s < SLOTS; s++) begin
        write_new_rule(t, s, b, densities[s]);
      end
    endtask

    task populate(int count);
      for (int i = 0; i < count; i++) begin
        int t;
        t = urange(0, TILES - 1);
        write_new_rule(t, urange(0, SLOTS - 1), reachable_bucket(t), random_density());
      end
    endtask

    task readback_check(int t, int s, int b);
      logic [31:0] command;
      logic [31:0] data;
      word_t       word;
      bit          effect;
      command = (t << 12) | (s << 8) | b;
      effect  = s < SLOTS && !regs.bist_running;
      mark_counts();
      reg_store(REG_READBACK_COMMAND, command);
      check_readback_counts(t, s, effect, $sformatf("READBACK_COMMAND tile %0d slot %0d bucket %0d", t, s, b));
      regs.readback_command = command & COMMAND_READ_MASK;
      if (s >= SLOTS || regs.bist_running) begin
        regs.sticky[ST_COMMAND_REJECTED] = 1'b1;
        return;
      end
      word = state.shadow[t][s][b];
      for (int k = 0; k < BEATS_PER_WORD; k++) begin
        regs.readback[k] = word[32*k +: 32];
        reg_read(REG_READBACK_0 + k, data);
        if (data != word[32*k +: 32]) begin
          fail($sformatf("READBACK_%0d of tile %0d slot %0d bucket %0d gave %h, expected %h",
                         k, t, s, b, data, word[32*k +: 32]));
        end
      end
    endtask

    // Software fence that loads and holds
    task fence_hold(int t, int b, int timeout = 1500);
      logic [31:0] data;
      timeline_c   line;
      int          index;
      bit          acked;
      bit          effect;
      effect = !regs.fence_held;
      mark_counts();
      reg_begin(1'b1, REG_FENCE, (1 << 16) | (t << 12) | b);
      line  = state.line(t, b);
      index = state.fence_bucket(t, b);
      reg_end(data, acked, timeout);
      if (acked) begin
        check_fence_counts(t, effect, 1'b0, $sformatf("fence of tile %0d bucket %0d", t, b));
      end
      line.commit(index);
      regs.fence_held   = 1'b1;
      regs.fence_tile   = t;
      regs.fence_bucket = b;
    endtask

    task fence_release(int t, int b, int timeout = 1500);
      logic [31:0] data;
      timeline_c   line;
      int          index;
      bit          acked;
      bit          effect;
      effect = regs.fence_held && regs.fence_tile == t && regs.fence_bucket == b;
      mark_counts();
      reg_begin(1'b1, REG_FENCE, (t << 12) | b);
      line  = state.line(t, b);
      index = state.unfence_bucket(t, b);
      reg_end(data, acked, timeout);
      if (acked) begin
        check_fence_counts(t, effect, 1'b1, $sformatf("unfence of tile %0d bucket %0d", t, b));
      end
      line.commit(index);
      regs.fence_held = 1'b0;
    endtask

    // A fence command that must be acknowledged without effect
    task fence_rejected(int t, int b, bit set, string label);
      logic [31:0] data;
      bit          acked;
      int          start;
      reg_begin(1'b1, REG_FENCE, (set << 16) | (t << 12) | b);
      start = reg_edges;
      reg_end(data, acked, 200);
      if (reg_edges - start > 40) begin
        fail($sformatf("%s: rejected fence took %0d reg_clk cycles, expected an acknowledge at once", label, reg_edges - start));
      end
      regs.sticky[ST_FENCE_REJECTED] = 1'b1;
    endtask

    task select_write(int t, bit high, logic [31:0] data);
      logic [31:0]     unused;
      bit              acked;
      select_t         fields;
      select_history_c history;
      int              index;
      fields = tile_select(t);
      if (high) begin
        fields[47:30] = data[17:0];
      end
      else begin
        fields[29:0] = data[29:0];
      end
      reg_begin(1'b1, REG_SELECT_BASE + 2 * t + high, data);
      history = state.selects[t];
      index   = history.push(fields);
      reg_end(unused, acked, 1500);
      history.commit(index);
    endtask

    task set_select(int t, int fields [SELECT_FIELDS]);
      logic [31:0] low;
      logic [31:0] high;
      low  = '0;
      high = '0;
      for (int i = 0; i < 5; i++) begin
        low[i*6 +: 6] = fields[i];
      end
      for (int i = 5; i < 8; i++) begin
        high[(i-5)*6 +: 6] = fields[i];
      end
      select_write(t, 1'b0, low);
      select_write(t, 1'b1, high);
    endtask

    // Tiles 1 to 3 draw distinct key bits 8 to 51 once a run, and tile 3 has one
    // constant field, so that the tiles never share a key bit
    int run_fields [TILES][SELECT_FIELDS];
    bit run_fields_drawn;

    task configure_selects();
      if (!run_fields_drawn) begin
        int pool [$];
        for (int position = 8; position < KEY_BITS; position++) begin
          pool.push_back(position);
        end
        pool.shuffle();
        for (int t = 1; t < TILES; t++) begin
          for (int i = 0; i < SELECT_FIELDS; i++) begin
            run_fields[t][i] = pool.pop_front();
          end
        end
        run_fields[TILES - 1][urange(0, SELECT_FIELDS - 1)] = urange(KEY_BITS, 63);
        run_fields_drawn = 1'b1;
      end
      for (int t = 1; t < TILES; t++) begin
        int fields [SELECT_FIELDS];
        for (int i = 0; i < SELECT_FIELDS; i++) begin
          fields[i] = run_fields[t][i];
        end
        set_select(t, fields);
      end
    endtask

    // --------------------------------------------------------------------------
    // Fault planting
    // --------------------------------------------------------------------------

    // Flip one bit of an active entry; the bucket must have been kept out of traffic
    task flip_active(int t, int s, int b, int position, output int bad_index, output int spill_index,
                               output int fixed_index);
      timeline_c line;
      line = state.line(t, b);
      tcam_sram_fault::flip_bit(macro_pattern(t, s, 1'b0), b, position);
      bad_index = state.flip_active(t, s, b, position);
      line.first_error_edge = -1;
      line.commit(bad_index);
      spill_index = -1;
      fixed_index = -1;
      if (state.shadow_good(t, b)) begin
        spill_index = state.fence_bucket(t, b);
        fixed_index = state.unfence_bucket(t, b);
      end
    endtask

    task flip_shadow(int t, int s, int b, int position);
      tcam_sram_fault::flip_bit(macro_pattern(t, s, 1'b1), b, position);
      state.flip_shadow(t, s, b, position);
    endtask

    // A bit of parity group g, or its parity bit
    function int group_position(int g);
      if (urange(0, 3) == 0) begin
        return PARITY_LSB + g;
      end
      return urange(g * PARITY_GROUP, g * PARITY_GROUP + PARITY_GROUP - 1);
    endfunction

    function int random_position();
      int choice;
      choice = urange(0, 5);
      if (choice == 0) begin
        return urange(VALUE_LSB, VALUE_LSB + KEY_BITS - 1);
      end
      if (choice == 1) begin
        return urange(MASK_LSB, MASK_LSB + KEY_BITS - 1);
      end
      if (choice == 2) begin
        return urange(RULE_LSB, RULE_LSB + RULE_BITS - 1);
      end
      if (choice == 3) begin
        return VALID_BIT;
      end
      return urange(PARITY_LSB, WORD_BITS - 1);
    endfunction

    task exclude(int t, int b);
      excluded[t * BUCKETS + b] = 1'b1;
    endtask

    task readmit(int t, int b);
      if (excluded.exists(t * BUCKETS + b)) begin
        excluded.delete(t * BUCKETS + b);
      end
    endtask

    task aim(int tiles [$], int buckets [$]);
      target_tile   = tiles;
      target_bucket = buckets;
      target_next   = 0;
      key_mode      = KEY_TARGET;
    endtask

    // Wait until REPAIR_COUNT shows count more repairs, or up to extra more
    // where the order allows them, and no repair is active
    task wait_repairs(int count, string label, int timeout_cycles = 3000, int extra = 0);
      logic [31:0] data;
      int          start;
      int          goal;
      int          seen;
      goal  = regs.repairs + count;
      seen  = goal;
      start = core_edges;
      forever begin
        reg_read(REG_REPAIR_COUNT, data);
        if (data[15:0] > goal + extra) begin
          fail($sformatf("%s: REPAIR_COUNT shows %0d repairs, expected %0d%s", label, data[15:0], goal,
                         (extra > 0) ? $sformatf(" to %0d", goal + extra) : ""));
          break;
        end
        if (data[15:0] >= goal) begin
          seen = data[15:0];
          reg_read(REG_STATUS, data);
          if (!data[ST_REPAIR_ACTIVE]) begin
            break;
          end
        end
        if (core_edges - start > timeout_cycles) begin
          fail($sformatf("%s: repairs not finished after %0d cycles (REPAIR_COUNT %h, expected %0d repairs)",
                         label, timeout_cycles, data, goal));
          break;
        end
      end
      regs.repairs = seen;
    endtask

    // From the first lookup that reported the error to the first served from
    // the spill table; a scan judges only its worst against the limit
    function int repair_bound(int t, int b, int spill_index, string label, bit judged = 1'b1);
      timeline_c line;
      int        reported;
      int        served;
      line     = state.lines[t][b];
      reported = (line == null) ? -1 : line.first_error_edge;
      served   = (line == null) ? -1 : line.edge_reaching(spill_index);
      if (reported < 0 || served < 0) begin
        fail($sformatf("%s: repair of tile %0d bucket %0d not seen by the lookups (reported %0d, served %0d)",
                       label, t, b, reported, served));
        return -1;
      end
      if (judged && served - reported > 100) begin
        fail($sformatf("%s: tile %0d bucket %0d served from the spill table %0d cycles after the first error report, limit 100",
                       label, t, b, served - reported));
      end
      if (served - reported > repair_worst) begin
        repair_worst = served - reported;
      end
      repair_bounds++;
      return served - reported;
    endfunction

    // --------------------------------------------------------------------------
    // BIST
    // --------------------------------------------------------------------------

    task run_bist(logic [31:0] expected_fail, string label, bit report_figure, bit traffic_checks = 1'b0);
      logic [31:0] data;
      bit          acked;
      int          marked;
      int          post;
      int          start_edge;
      real         start_time;
      real         previous_ack;
      real         done_time;
      real         running_time;
      int          polls;
      bit          done;

      marked = state.push_global(G_MARKED);
      post   = -1;
      reg_begin(1'b1, REG_BIST_CONTROL, 32'h1);
      reg_end(data, acked, 30000);
      state.commit_global(marked);
      start_time        = reg_ack_time;
      start_edge        = reg_ack_core_edge;
      regs.bist_running = 1'b1;
      regs.bist_done    = 1'b0;

      // Done cannot come earlier than the 5,120 operation cycles after the start
      done         = 1'b0;
      polls        = 0;
      previous_ack = start_time;
      done_time    = start_time;
      running_time = -1.0;
      while (!done) begin
        if (post < 0 && core_edges - start_edge >= 5000) begin
          post = state.push_global(G_POST);
        end
        previous_ack = done_time;
        reg_read(REG_STATUS, data);
        done_time = reg_ack_time;
        polls++;
        if (data[ST_BIST_DONE]) begin
          done = 1'b1;
        end
        else if (!data[ST_BIST_RUNNING]) begin
          fail($sformatf("%s: STATUS %h during the BIST shows neither BIST_RUNNING nor BIST_DONE", label, data));
        end
        else begin
          running_time = reg_request_time;
        end
        if (core_edges - start_edge > 8000) begin
          fail($sformatf("%s: BIST not done after 8000 cycles", label));
          break;
        end
        if (traffic_checks && polls == 3) begin
          bist_side_checks(label);
        end
      end
      if (post < 0) begin
        fail($sformatf("%s: BIST_DONE after %0d cycles, before the 5,120 operation cycles", label, core_edges - start_edge));
        post = state.push_global(G_POST);
      end
      if (data[ST_BIST_RUNNING]) begin
        fail($sformatf("%s: STATUS %h shows BIST_RUNNING with BIST_DONE", label, data));
      end
      state.commit_global(post);
      state.bist_done();
      state.commit_global(state.push_global(G_NORMAL));
      regs.bist_running = 1'b0;
      regs.bist_done    = 1'b1;
      regs.bist_fail    = (expected_fail != '0) || (expected_fail_high != '0);
      regs.bist_result  = {expected_fail_high, expected_fail};
      regs.fence_held   = 1'b0;
      expected_fail_high = '0;

      if ((data & ~status_dontcare) != (regs.status() & ~status_dontcare)) begin
        fail($sformatf("%s: STATUS %h at BIST done, expected %h", label, data, regs.status()));
      end
      check_read(REG_BIST_RESULT, {label, " BIST_RESULT"});
      check_bist_result(label);
      reg_read(REG_BIST_CYCLES, data);
      regs.bist_cycles = data[15:0];
      begin
        int measured;
        int granularity;
        measured    = int'((done_time - start_time) / core_period);
        granularity = int'((done_time - previous_ack) / core_period);
        $display("NOTE %s: BIST_CYCLES %0d, measured %0d cycles from the start's acknowledge to the first STATUS with BIST_DONE, polling every %0d cycles",
                 label, data[15:0], measured, granularity);
        if (data[31:16] != '0 || data[15:0] < 5120 || data[15:0] > 6000) begin
          fail($sformatf("%s: BIST_CYCLES %h, expected 5,120 to 6,000", label, data));
        end
        if (measured - int'(data[15:0]) > granularity + 24 || int'(data[15:0]) - measured > 24) begin
          fail($sformatf("%s: BIST_CYCLES %0d and the measured %0d cycles disagree beyond the polling interval of %0d",
                         label, data[15:0], measured, granularity));
        end
        if (report_figure) begin
          $display("FIGURE mbist_cycles %0d", data[15:0]);
          march_window(start_time, running_time, label);
        end
      end
      check_read(REG_BIST_CONTROL, {label, " BIST_CONTROL"});
      check_read(REG_FENCE, {label, " FENCE after BIST"});
    endtask

    // Fail bits from bit 32 on that the next run must report
    logic [31:0] expected_fail_high;

    // Each macro's fail bit, from BIST_RESULT and above 32 macros BIST_RESULT_HIGH
    task check_bist_result(string label);
      logic [31:0] low;
      logic [31:0] high;
      logic [63:0] seen;
      reg_read(REG_BIST_RESULT, low);
      high = '0;
      if (MACROS > 32) begin
        reg_read(REG_BIST_RESULT_HIGH, high);
      end
      seen = {high, low};
      for (int m = 0; m < 64; m++) begin
        if (seen[m] !== regs.bist_result[m]) begin
          if (m < MACROS) begin
            fail($sformatf("%s: fail bit %0d of %s reads %0d, expected %0d", label, m, macro_name(m), seen[m],
                           regs.bist_result[m]));
          end
          else begin
            fail($sformatf("%s: BIST_RESULT_HIGH bit %0d set, beyond the %0d macros", label, m - 32, MACROS));
          end
        end
      end
    endtask

    // The March runs from before the start's acknowledge until after the
    // request of the last STATUS read that showed BIST_RUNNING, so the time
    // between them lies inside the March. Power and drop of the BIST
    // workload are taken over this window.
    function void march_window(real start_time, real running_time, string label);
      if (running_time <= start_time) begin
        fail($sformatf("%s: no STATUS read showed BIST_RUNNING, so the March window is not known", label));
        return;
      end
      $display("FIGURE march_start_ns %0.3f", start_time);
      $display("FIGURE march_end_ns %0.3f", running_time);
      $display("NOTE %s: March window %0.3f ns to %0.3f ns, %0d core_clk cycles", label, start_time, running_time,
               int'((running_time - start_time) / core_period));
    endfunction

    // Commands while the BIST runs are acknowledged without effect
    task bist_side_checks(string label);
      logic [31:0] data;
      logic [31:0] saved_readback [BEATS_PER_WORD];
      for (int k = 0; k < BEATS_PER_WORD; k++) begin
        saved_readback[k] = regs.readback[k];
      end
      rule_command(1, 2, 3);
      reg_store(REG_READBACK_COMMAND, (2 << 12) | (1 << 8) | 9);
      regs.readback_command               = ((2 << 12) | (1 << 8) | 9) & COMMAND_READ_MASK;
      regs.sticky[ST_COMMAND_REJECTED]    = 1'b1;
      for (int k = 0; k < BEATS_PER_WORD; k++) begin
        check_read(REG_READBACK_0 + k, {label, " READBACK during the BIST"});
      end
      fence_rejected(0, 7, 1'b1, {label, " fence during the BIST"});
      fence_rejected(0, 7, 1'b0, {label, " unfence during the BIST"});
      reg_store(REG_BIST_CONTROL, 32'h1);
      check_read(REG_BIST_CONTROL, {label, " BIST_CONTROL while running"});
      check_status({label, " STATUS while running"});
      clear_sticky(32'h1 << ST_COMMAND_REJECTED);
      check_status({label, " STATUS after clearing COMMAND_REJECTED"});
    endtask

    // --------------------------------------------------------------------------
    // Memory pins
    // --------------------------------------------------------------------------

    // The memory models count their own clock edges, enables and writes.
    // Each core_clk edge is judged at the falling edge after it, against
    // the lookups, commands and BIST runs that the bench itself sent.
    localparam int EDGE_RING         = 64;
    localparam int MARCH_ACCESSES    = 2 * 10 * BUCKETS;
    localparam int COMMAND_MARGIN    = 0;
    localparam int QUIET_EDGES       = 16;

    // Repair window of a tile, restarted by every lookup that can report a
    // parity error there: report at edge 9, the worst case to a fenced and
    // loaded bucket, then that repair's own copy, which waits up to 33
    // cycles for an idle cycle and takes one more. The worst case is 91
    // cycles at four slots and 89 in the five-slot derivative, whose
    // 64-bit responses halve a load's beats.
    localparam int REPORT_EDGES      = 10;
    localparam int REPAIR_BUDGET     = (SLOTS > 4) ? 89 : 91;
    localparam int COPY_WAIT         = 33;
    localparam int REPAIR_MARGIN     = 8;
    localparam int REPAIR_SETTLE     = REPORT_EDGES + REPAIR_BUDGET + COPY_WAIT + 1 + REPAIR_MARGIN;

    // A request withdrawn by a register port reset is still carried out by
    // the core. At worst it waits behind a repair, then for its own idle
    // cycle after the repair's copy, and the core sees the request fall
    // through two synchronizer flops.
    localparam int WITHDRAWN_MARGIN  = REPAIR_SETTLE + COPY_WAIT + 3;

    // Register commands by kind
    localparam int KIND_OTHER        = 0;
    localparam int KIND_RULE         = 1;
    localparam int KIND_READBACK     = 2;
    localparam int KIND_FENCE        = 3;
    localparam int KIND_UNFENCE      = 4;

    // Models, macros and counts seen at the last edge
    bit          memories_mapped;
    bit          memories_usable;
    int          macro_model [MACROS];
    int          seen_clock  [MACROS];
    int          seen_enable [MACROS];
    int          seen_write  [MACROS];

    // What the bench drove at each rising edge
    bit          key_ring     [EDGE_RING];
    bit          test_ring    [EDGE_RING];
    bit          request_ring [EDGE_RING];

    // Register command that accesses the memories, seen at the pins, and
    // the last edge of each kind of access that a command allows
    bit          command_open;
    int          command_kind;
    int          command_tile;
    int          command_slot;
    bit          command_acked;
    int          command_until;
    int          rule_until     [TILES][SLOTS];
    int          readback_until [TILES][SLOTS];
    int          load_until     [TILES];
    int          copy_until     [TILES];

    // Active words with a planted flip, by macro and address, with the edge
    // at which the flip was noted, and the last edge at which a repair may
    // still act in each tile
    int          suspect [int];
    int          flips_noted;
    int          repair_until [TILES];

    // Memory pins X or Z after the first reset
    int          seen_unknown [MACROS];
    int          unknown_edges;

    // BIST window, from the start's request to the model's end of the run
    bit          bist_open;
    bit          bist_seen_running;
    bit          bist_keys;
    int          bist_from;
    int          bist_enable_from [MACROS];
    int          bist_write_from  [MACROS];
    int          bist_windows;
    int          bist_counted;

    // Accesses by kind since the start
    int          lookup_edges;
    int          rule_writes    [MACROS];
    int          slot_reads     [MACROS];
    int          bucket_reads   [TILES];
    int          bucket_copies  [TILES];

    // Exact counts made and quiet stretches seen
    int          commands_counted;
    int          judged_edges;
    int          test_clock_edges;
    int          quiet_length;
    int          quiet_longest;
    int          quiet_stretches;

    function void memory_reset();
      memories_mapped   = 1'b0;
      memories_usable   = 1'b0;
      command_open      = 1'b0;
      command_kind      = KIND_OTHER;
      command_tile      = 0;
      command_slot      = 0;
      command_acked     = 1'b0;
      command_until     = -1;
      flips_noted       = 0;
      unknown_edges     = 0;
      bist_open         = 1'b0;
      bist_seen_running = 1'b0;
      bist_keys         = 1'b0;
      bist_from         = 0;
      bist_windows      = 0;
      bist_counted      = 0;
      lookup_edges      = 0;
      commands_counted  = 0;
      judged_edges      = 0;
      test_clock_edges  = 0;
      quiet_length      = 0;
      quiet_longest     = 0;
      quiet_stretches   = 0;
      suspect.delete();
      for (int m = 0; m < MACROS; m++) begin
        macro_model[m]      = -1;
        seen_clock[m]       = 0;
        seen_enable[m]      = 0;
        seen_write[m]       = 0;
        bist_enable_from[m] = 0;
        bist_write_from[m]  = 0;
        rule_writes[m]      = 0;
        slot_reads[m]       = 0;
        seen_unknown[m]     = 0;
      end
      for (int t = 0; t < TILES; t++) begin
        bucket_reads[t]  = 0;
        bucket_copies[t] = 0;
        load_until[t]    = -1;
        copy_until[t]    = -1;
        repair_until[t]  = -1;
        for (int s = 0; s < SLOTS; s++) begin
          rule_until[t][s]     = -1;
          readback_until[t][s] = -1;
        end
      end
      for (int i = 0; i < EDGE_RING; i++) begin
        key_ring[i]     = 1'b0;
        test_ring[i]    = 1'b0;
        request_ring[i] = 1'b0;
      end
    endfunction

    // Macro m is BIST_RESULT bit m: tile, then copy, then slot
    function string macro_name(int m);
      return macro_pattern(m / MACROS_PER_TILE, m % SLOTS, (m / SLOTS) % 2 != 0);
    endfunction

    function int macro_of(int t, bit shadow_copy, int s);
      return t * MACROS_PER_TILE + shadow_copy * SLOTS + s;
    endfunction

    // Every model must stand for exactly one macro and every macro have one
    function void map_memories();
      int models;
      memories_mapped = 1'b1;
      models          = tcam_sram_fault::activity_key.size();
      if (models != MACROS) begin
        fail($sformatf("memory pins: %0d memory models started, expected %0d", models, MACROS));
        return;
      end
      for (int i = 0; i < models; i++) begin
        int found;
        found = -1;
        for (int m = 0; m < MACROS; m++) begin
          if (tcam_sram_fault::path_matches(tcam_sram_fault::activity_key[i], macro_name(m))) begin
            if (found >= 0 || macro_model[m] >= 0) begin
              fail($sformatf("memory pins: model %s does not name one macro alone", tcam_sram_fault::activity_key[i]));
              return;
            end
            found          = m;
            macro_model[m] = i;
          end
        end
        if (found < 0) begin
          fail($sformatf("memory pins: model %s matches no macro", tcam_sram_fault::activity_key[i]));
          return;
        end
      end
      for (int m = 0; m < MACROS; m++) begin
        seen_clock[m]  = tcam_sram_fault::activity_clock[macro_model[m]];
        seen_enable[m] = tcam_sram_fault::activity_enable[macro_model[m]];
        seen_write[m]  = tcam_sram_fault::activity_write[macro_model[m]];
        seen_unknown[m] = tcam_sram_fault::activity_unknown[macro_model[m]];
      end
      memories_usable = 1'b1;
    endfunction

    // Tile logic in reset: edge 6 after the fall to edge 7 after the rise
    function bit tile_in_reset(int e);
      for (int i = core_falls.size() - 1; i >= 0; i--) begin
        if (e >= core_falls[i] + 6 && (core_rises[i] < 0 || e <= core_rises[i] + 7)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // --------------------------------------------------------------------------
    // Stimulus at each rising edge
    // --------------------------------------------------------------------------

    // Lookups read only the active macros, so a flip in a shadow macro can
    // start no repair and is not noted
    function void note_flips();
      while (flips_noted < tcam_sram_fault::flip_pattern.size()) begin
        for (int m = 0; m < MACROS; m++) begin
          if ((m / SLOTS) % 2 == 0 && tcam_sram_fault::flip_pattern[flips_noted] == macro_name(m)) begin
            suspect[m * BUCKETS + tcam_sram_fault::flip_address[flips_noted]] = core_edges;
          end
        end
        flips_noted++;
      end
    endfunction

    // A rule write rewrites both copies of its word, so a flip noted before
    // its request is gone once it is acknowledged
    function void rule_written(int t, int s, int b);
      int key;
      key = macro_of(t, 1'b0, s) * BUCKETS + b;
      if (suspect.exists(key) && suspect[key] <= mark_edge) begin
        suspect.delete(key);
      end
    endfunction

    // Tiles in which a lookup can report a parity error, and so start a
    // repair: it reads a flipped word under any select still possible
    function bit [TILES-1:0] key_suspect(key_t key);
      bit [TILES-1:0] tiles;
      if (contents_unknown) begin
        return '1;
      end
      tiles = '0;
      for (int t = 0; t < TILES; t++) begin
        select_history_c history;
        for (int s = 0; s < SLOTS; s++) begin
          if (tcam_sram_fault::stuck_in(macro_pattern(t, s, 1'b0))) begin
            tiles[t] = 1'b1;
          end
        end
        if (tiles[t] || suspect.size() == 0) begin
          continue;
        end
        history = state.selects[t];
        for (int i = history.floor; i < history.values.size(); i++) begin
          for (int s = 0; s < SLOTS; s++) begin
            if (suspect.exists(macro_of(t, 1'b0, s) * BUCKETS + int'(bucket_of(history.values[i], key)))) begin
              tiles[t] = 1'b1;
            end
          end
        end
      end
      return tiles;
    endfunction

    function bit memory_request();
      logic [15:0] address;
      address = bus.reg_addr;
      if (bus.reg_req !== 1'b1 || bus.reg_write !== 1'b1) begin
        return 1'b0;
      end
      return address == REG_RULE_COMMAND || address == REG_READBACK_COMMAND || address == REG_FENCE ||
             (address == REG_BIST_CONTROL && bus.reg_wdata[0] === 1'b1);
    endfunction

    // Kind, tile and slot of a command, from the request on the bus
    function void command_decode();
      logic [15:0] address;
      logic [31:0] data;
      address      = bus.reg_addr;
      data         = bus.reg_wdata;
      command_tile = int'(data[13:12]) % TILES;
      command_slot = int'(data[10:8]);
      if (address == REG_RULE_COMMAND) begin
        command_kind = KIND_RULE;
      end
      else if (address == REG_READBACK_COMMAND) begin
        command_kind = KIND_READBACK;
      end
      else if (address == REG_FENCE) begin
        command_kind = data[16] ? KIND_FENCE : KIND_UNFENCE;
      end
      else begin
        command_kind = KIND_OTHER;
      end
      if ($isunknown(data[13:8]) || command_slot >= SLOTS) begin
        command_slot = SLOTS;
      end
    endfunction

    // The windows that the command in flight opens, up to edge last
    function void command_window(int last);
      int t;
      int s;
      t = command_tile;
      s = command_slot;
      case (command_kind)
        KIND_RULE:     if (s < SLOTS) rule_until[t][s] = last;
        KIND_READBACK: if (s < SLOTS) readback_until[t][s] = last;
        KIND_FENCE:    load_until[t] = last;
        KIND_UNFENCE: begin
          load_until[t] = last;
          copy_until[t] = last;
        end
        default: ;
      endcase
    endfunction

    function int last_repair_edge();
      int last;
      last = -1;
      for (int t = 0; t < TILES; t++) begin
        if (repair_until[t] > last) begin
          last = repair_until[t];
        end
      end
      return last;
    endfunction

    function void memory_posedge();
      int             x;
      bit             key;
      bit [TILES-1:0] tiles;
      x   = core_edges;
      key = bus.key_valid === 1'b1;
      key_ring[x % EDGE_RING]     = key;
      test_ring[x % EDGE_RING]    = bus.test_mode === 1'b1;
      request_ring[x % EDGE_RING] = bus.reg_req === 1'b1;
      note_flips();
      tiles = key ? key_suspect(bus.key_value) : '0;
      for (int t = 0; t < TILES; t++) begin
        if (tiles[t] && repair_until[t] < x + REPAIR_SETTLE) begin
          repair_until[t] = x + REPAIR_SETTLE;
        end
      end

      // Commands that access the memories
      if (memory_request()) begin
        if (!command_open) begin
          command_open  = 1'b1;
          command_acked = 1'b0;
          command_decode();
          if (bus.reg_addr == REG_BIST_CONTROL && !bist_open) begin
            bist_open         = 1'b1;
            bist_seen_running = 1'b0;
            bist_from         = x;
            bist_keys         = 1'b0;
            for (int i = 0; i < 4; i++) begin
              bist_keys = bist_keys | key_ring[(x - i + EDGE_RING) % EDGE_RING];
            end
            for (int m = 0; m < MACROS; m++) begin
              bist_enable_from[m] = seen_enable[m];
              bist_write_from[m]  = seen_write[m];
            end
          end
        end
        command_window(x);
        if (bus.reg_ack === 1'b1) begin
          command_acked = 1'b1;
        end
      end
      else if (command_open) begin
        command_open  = 1'b0;
        command_until = x + (command_acked ? COMMAND_MARGIN : WITHDRAWN_MARGIN);
        command_window(command_until);
      end

      // A command that goes ahead of a waiting repair delays it
      for (int t = 0; t < TILES; t++) begin
        if ((command_open || x <= command_until) && x <= repair_until[t]) begin
          repair_until[t] = x + REPAIR_SETTLE;
        end
      end

      if (bist_open) begin
        bist_keys = bist_keys | key;
        if (regs.bist_running) begin
          bist_seen_running = 1'b1;
        end
      end
    endfunction

    // --------------------------------------------------------------------------
    // Judgement at each falling edge
    // --------------------------------------------------------------------------

    // A March C- run makes 5,120 accesses to every macro, half of them
    // writes. Lookups read the active macros before and after the run, and a
    // repair may read and copy before it, so the counts are exact only
    // without them.
    function void close_bist(int x);
      bist_open = 1'b0;
      bist_windows++;
      suspect.delete();
      if (last_repair_edge() >= bist_from) begin
        return;
      end
      bist_counted++;
      for (int m = 0; m < MACROS; m++) begin
        int  enables;
        int  writes;
        bit  active_copy;
        enables     = seen_enable[m] - bist_enable_from[m];
        writes      = seen_write[m] - bist_write_from[m];
        active_copy = (m / SLOTS) % 2 == 0;
        if (writes != MARCH_ACCESSES / 2 || (!(active_copy && bist_keys) && enables != MARCH_ACCESSES)) begin
          fail($sformatf("memory enable: %s made %0d accesses, %0d of them writes, from edge %0d to edge %0d around a BIST run, expected the March's %0d and %0d%s",
                         macro_name(m), enables, writes, bist_from, x, MARCH_ACCESSES, MARCH_ACCESSES / 2,
                         (active_copy && bist_keys) ? " (accesses not counted: lookups ran)" : ""));
        end
      end
    endfunction

    function void check_memories();
      int x;
      bit sent;
      bit expected;
      bit uncertain;
      bit command;
      bit test;
      bit quiet;
      int clocks   [MACROS];
      int enables  [MACROS];
      int writes   [MACROS];
      int unknowns [MACROS];

      x = core_edges;
      if (!memories_mapped) begin
        map_memories();
      end
      if (!memories_usable) begin
        return;
      end
      for (int m = 0; m < MACROS; m++) begin
        int i;
        i              = macro_model[m];
        clocks[m]      = tcam_sram_fault::activity_clock[i] - seen_clock[m];
        enables[m]     = tcam_sram_fault::activity_enable[i] - seen_enable[m];
        writes[m]      = tcam_sram_fault::activity_write[i] - seen_write[m];
        seen_clock[m]  = tcam_sram_fault::activity_clock[i];
        seen_enable[m] = tcam_sram_fault::activity_enable[i];
        seen_write[m]  = tcam_sram_fault::activity_write[i];
        unknowns[m]    = tcam_sram_fault::activity_unknown[i] - seen_unknown[m];
        seen_unknown[m] = tcam_sram_fault::activity_unknown[i];
      end

      // Nothing is judged before the first reset has acted
      if (core_falls.size() == 0 || x < core_falls[0] + 8) begin
        return;
      end

      // Enables known at every edge, BIST runs included
      for (int m = 0; m < MACROS; m++) begin
        if (unknowns[m] > 0) begin
          unknown_edges++;
          fail($sformatf("memory pins: %s has ce_in, or we_in with ce_in not 0, at X or Z at edge %0d", macro_name(m), x));
        end
      end
      if (bist_open) begin
        if (bist_seen_running && !regs.bist_running) begin
          close_bist(x);
        end
        quiet_length = 0;
        return;
      end
      judged_edges++;

      sent      = key_ring[(x - 3) % EDGE_RING];
      expected  = sent && !core_in_reset(x - 3) && !tile_in_reset(x - 2) && !tile_in_reset(x - 1);
      uncertain = sent && !expected;
      command   = command_open || x <= command_until;
      test      = test_ring[x % EDGE_RING];
      if (expected) begin
        lookup_edges++;
      end

      for (int t = 0; t < TILES; t++) begin
        bit [SLOTS-1:0] active_read;
        bit [SLOTS-1:0] active_write;
        bit [SLOTS-1:0] shadow_read;
        bit [SLOTS-1:0] shadow_write;
        active_read  = '0;
        active_write = '0;
        shadow_read  = '0;
        shadow_write = '0;
        for (int s = 0; s < SLOTS; s++) begin
          int a;
          int h;
          a = macro_of(t, 1'b0, s);
          h = macro_of(t, 1'b1, s);
          active_read[s]  = enables[a] > writes[a];
          active_write[s] = writes[a] > 0;
          shadow_read[s]  = enables[h] > writes[h];
          shadow_write[s] = writes[h] > 0;
          if (enables[a] > 1 || enables[h] > 1 || clocks[h] > 1) begin
            fail($sformatf("memory clock: %s or %s clocked more than once at edge %0d", macro_name(a), macro_name(h), x));
          end

          // Shadow clock gate, held open in test mode
          if (clocks[h] > 0 && enables[h] == 0) begin
            if (test) begin
              test_clock_edges++;
            end
            else begin
              fail($sformatf("memory clock: %s clocked at edge %0d without a shadow access or a BIST run", macro_name(h), x));
            end
          end
        end

        // Active copy: read at edge 3 of every lookup, written only at an
        // edge 3 without one
        if (expected) begin
          for (int s = 0; s < SLOTS; s++) begin
            if (!active_read[s]) begin
              string access;
              access = active_write[s] ? string'("written") : string'("not read");
              fail($sformatf("memory enable: %s %s at edge %0d, which carries the lookup sampled at edge %0d",
                             macro_name(macro_of(t, 1'b0, s)), access, x, x - 3));
            end
          end
        end
        else if (!uncertain) begin
          for (int s = 0; s < SLOTS; s++) begin
            if (active_read[s]) begin
              fail($sformatf("memory enable: %s read at edge %0d, which carries no lookup", macro_name(macro_of(t, 1'b0, s)), x));
            end
          end
          if (active_write != '0) begin
            if (active_write == '1) begin
              if (x > copy_until[t] && x > repair_until[t]) begin
                fail($sformatf("memory enable: active macros of %s written together at edge %0d with no unfence of the tile or repair in it under way",
                               tile_names[t], x));
              end
              bucket_copies[t]++;
              pin_log(x, t, 1'b1);
            end
            else if ($countones(active_write) == 1) begin
              if (x > rule_until[t][$clog2(active_write)]) begin
                fail($sformatf("memory enable: %s written at edge %0d with no rule write to its slot under way",
                               macro_name(macro_of(t, 1'b0, $clog2(active_write))), x));
              end
              rule_writes[macro_of(t, 1'b0, $clog2(active_write))]++;
            end
            else begin
              fail($sformatf("memory enable: active macros of %s written together as slots %b at edge %0d; a rule write writes one slot and a copy all",
                             tile_names[t], active_write, x));
            end
          end
        end

        // Shadow copy: one slot written by a rule write, one slot read by a
        // readback, every slot read by a load or a copy
        if (shadow_read != '0 || shadow_write != '0) begin
          if (shadow_write != '0) begin
            if ($countones(shadow_write) == 1 && x > rule_until[t][$clog2(shadow_write)]) begin
              fail($sformatf("memory enable: %s written at edge %0d with no rule write to its slot under way",
                             macro_name(macro_of(t, 1'b1, $clog2(shadow_write))), x));
            end
            if ($countones(shadow_write) != 1 || shadow_read != '0) begin
              fail($sformatf("memory enable: shadow macros of %s written as slots %b and read as slots %b at edge %0d; a rule write writes one slot",
                             tile_names[t], shadow_write, shadow_read, x));
            end
            else begin
              rule_writes[macro_of(t, 1'b1, $clog2(shadow_write))]++;
            end
          end
          else if ($countones(shadow_read) == 1) begin
            if (x > readback_until[t][$clog2(shadow_read)]) begin
              fail($sformatf("memory enable: %s read alone at edge %0d with no readback of its slot under way",
                             macro_name(macro_of(t, 1'b1, $clog2(shadow_read))), x));
            end
            slot_reads[macro_of(t, 1'b1, $clog2(shadow_read))]++;
          end
          else if (shadow_read == '1) begin
            if (x > load_until[t] && x > repair_until[t]) begin
              fail($sformatf("memory enable: shadow macros of %s read together at edge %0d with no fence, unfence or repair of the tile under way",
                             tile_names[t], x));
            end
            bucket_reads[t]++;
            pin_log(x, t, 1'b0);
          end
          else begin
            fail($sformatf("memory enable: shadow macros of %s read together as slots %b at edge %0d; a command reads one slot or all",
                           tile_names[t], shadow_read, x));
          end
        end
      end

      // Quiet stretch: no key, register access, BIST or repair, tiles running
      quiet = !test && !command && x > last_repair_edge() && !tile_in_reset(x) && !tile_in_reset(x - 1);
      for (int i = 0; i < 8; i++) begin
        quiet = quiet && !key_ring[(x - i) % EDGE_RING] && !request_ring[(x - i) % EDGE_RING];
      end
      if (quiet) begin
        quiet_length++;
        if (quiet_length == QUIET_EDGES) begin
          quiet_stretches++;
        end
        if (quiet_length > quiet_longest) begin
          quiet_longest = quiet_length;
        end
      end
      else begin
        quiet_length = 0;
      end
    endfunction

    // --------------------------------------------------------------------------
    // Exact counts of one command
    // --------------------------------------------------------------------------

    // Counts at the request of the command being counted
    int          mark_edge;
    int          mark_resets;
    bit          mark_bist;
    int          mark_rule_writes  [MACROS];
    int          mark_slot_reads   [MACROS];
    int          mark_bucket_reads [TILES];
    int          mark_copies       [TILES];

    function void mark_counts();
      mark_edge         = core_edges;
      mark_resets       = core_falls.size();
      mark_bist         = bist_open || regs.bist_running;
      mark_rule_writes  = rule_writes;
      mark_slot_reads   = slot_reads;
      mark_bucket_reads = bucket_reads;
      mark_copies       = bucket_copies;
    endfunction

    // A count is exact when the command ran alone: no BIST, no repair and no
    // core reset from its request to its acknowledge
    function bit counts_apply();
      return memories_usable && !mark_bist && !bist_open && !regs.bist_running && mark_resets == core_falls.size() &&
             last_repair_edge() < mark_edge && !reg_abort;
    endfunction

    function void expect_count(string what, string name, int seen, int wanted, string label);
      if (seen != wanted) begin
        fail($sformatf("memory enable: %s: %s made %0d %s, expected %0d", label, name, seen, what, wanted));
      end
    endfunction

    // No access of the kinds that the command does not make
    function void expect_none(bit rule, bit readback, bit load, bit copy, string label);
      for (int m = 0; m < MACROS; m++) begin
        if (rule) begin
          expect_count("one-slot writes", macro_name(m), rule_writes[m] - mark_rule_writes[m], 0, label);
        end
        if (readback) begin
          expect_count("one-slot reads", macro_name(m), slot_reads[m] - mark_slot_reads[m], 0, label);
        end
      end
      for (int u = 0; u < TILES; u++) begin
        if (load) begin
          expect_count("reads of the whole bucket", tile_names[u], bucket_reads[u] - mark_bucket_reads[u], 0, label);
        end
        if (copy) begin
          expect_count("copies", tile_names[u], bucket_copies[u] - mark_copies[u], 0, label);
        end
      end
    endfunction

    // Rule write: the slot's shadow macro at once and its active macro in
    // an idle cycle, and no other macro written alone
    function void check_rule_counts(int t, int s, bit effect, string label);
      if (!counts_apply()) begin
        return;
      end
      commands_counted++;
      for (int m = 0; m < MACROS; m++) begin
        bit target;
        target = effect && m / MACROS_PER_TILE == t && m % SLOTS == s;
        expect_count("one-slot writes", macro_name(m), rule_writes[m] - mark_rule_writes[m], int'(target), label);
      end
      expect_none(1'b0, 1'b1, 1'b1, 1'b1, label);
    endfunction

    // Readback (READ_SLOT): one read of the slot's shadow macro
    function void check_readback_counts(int t, int s, bit effect, string label);
      if (!counts_apply()) begin
        return;
      end
      commands_counted++;
      for (int m = 0; m < MACROS; m++) begin
        bit target;
        target = effect && m == macro_of(t, 1'b1, s);
        expect_count("one-slot reads", macro_name(m), slot_reads[m] - mark_slot_reads[m], int'(target), label);
      end
      expect_none(1'b1, 1'b0, 1'b1, 1'b1, label);
    endfunction

    // Fence (READ_BUCKET) and unfence (COPY_CLEAR): one read of every shadow
    // macro of the tile, and for the unfence one write of every active macro
    function void check_fence_counts(int t, bit effect, bit copy, string label);
      if (!counts_apply()) begin
        return;
      end
      commands_counted++;
      for (int u = 0; u < TILES; u++) begin
        expect_count("reads of the whole bucket", tile_names[u], bucket_reads[u] - mark_bucket_reads[u],
                     int'(effect && u == t), label);
        expect_count("copies", tile_names[u], bucket_copies[u] - mark_copies[u], int'(effect && copy && u == t), label);
      end
      expect_none(1'b1, 1'b1, 1'b0, 1'b0, label);
    endfunction

    // Closing stretch: once the register port and any repair are done,
    // 40 cycles with no key and no register access
    task quiet_end();
      key_mode = KEY_OFF;
      while (reg_busy) begin
        @(negedge bus.reg_clk);
      end
      while (core_edges <= last_repair_edge() || core_edges <= command_until || bist_open) begin
        @(negedge bus.core_clk);
      end
      core_cycles(40);
      if (memories_usable && quiet_length < QUIET_EDGES) begin
        fail($sformatf("memory pins: the closing stretch held only %0d quiet edges", quiet_length));
      end
    endtask

    function void memory_summary();
      if (!memories_usable) begin
        return;
      end
      $display("NOTE memory pins: %0d edges judged, %0d lookups read every active macro at their edge 3, %0d commands and %0d of %0d BIST runs counted exactly, %0d macro edges with unknown enables",
               judged_edges, lookup_edges, commands_counted, bist_counted, bist_windows, unknown_edges);
      $display("NOTE memory pins: longest quiet stretch %0d edges, %0d stretches of %0d or more; shadow clocks ran without an access at %0d macro edges in test mode",
               quiet_longest, quiet_stretches, QUIET_EDGES, test_clock_edges);
      if (quiet_stretches == 0) begin
        fail($sformatf("memory pins: no quiet stretch of %0d edges, with no key, register access, BIST or repair, was checked", QUIET_EDGES));
      end
    endfunction

    // --------------------------------------------------------------------------
    // Start of every run
    // --------------------------------------------------------------------------

    task check_reset_values(string label);
      logic [15:0] addresses [$];
      addresses = '{REG_CONFIG, REG_STATUS, REG_REPAIR_COUNT, REG_SHADOW_ERROR, REG_BIST_CONTROL, REG_BIST_RESULT,
                    REG_BIST_CYCLES, REG_ENTRY_0, REG_ENTRY_1, REG_ENTRY_2, REG_ENTRY_3, REG_RULE_COMMAND,
                    REG_READBACK_COMMAND, REG_READBACK_0, REG_READBACK_1, REG_READBACK_2, REG_READBACK_3, REG_FENCE};
      for (int t = 0; t < 2 * TILES; t++) begin
        addresses.push_back(REG_SELECT_BASE + t);
      end
      if (MACROS > 32) begin
        addresses.push_back(REG_BIST_RESULT_HIGH);
      end
      foreach (addresses[i]) begin
        check_read(addresses[i], {label, " reset value"});
      end
    endtask

    task startup(bit reset_values = 1'b0);
      #0.25;
      core_reset_assert();
      reg_reset_assert();
      repeat (10) @(negedge bus.reg_clk);
      @(negedge bus.core_clk);
      core_reset_release();
      @(negedge bus.reg_clk);
      reg_reset_release();
      wait_reg_running();
      wait_core_running();
      if (reset_values) begin
        check_reset_values("after power-up");
      end
      else begin
        check_read(REG_CONFIG, "CONFIG");
      end
      run_bist('0, "power-up BIST", 1'b0);
      expect_status_idle("after the power-up BIST");
    endtask

    task drain();
      key_mode = KEY_OFF;
      core_cycles(LATENCY + 4);
      if (pending.size() != 0) begin
        fail($sformatf("%0d lookups without a result at the end", pending.size()));
      end
    endtask

    // --------------------------------------------------------------------------
    // Run 1: sustained workload
    // --------------------------------------------------------------------------

    bit workload_stop;

    task workload_writer();
      int count;
      count = 0;
      while (!workload_stop) begin
        int t;
        int s;
        int b;
        t = urange(0, TILES - 1);
        s = urange(0, SLOTS - 1);
        if (locations.size() > 0 && urange(0, 1) == 0) begin
          int code;
          code = locations[urange(0, locations.size() - 1)];
          t    = code / (SLOTS * BUCKETS);
          s    = (code / BUCKETS) % SLOTS;
          b    = code % BUCKETS;
        end
        else begin
          b = reachable_bucket(t);
        end
        if (urange(0, 15) == 0) begin
          entry_t entry;
          entry            = make_rule(t, b, random_density());
          entry[VALID_BIT] = 1'b0;
          write_rule(t, s, b, entry);
        end
        else begin
          write_new_rule(t, s, b, random_density());
        end
        count++;
        if (count % 6 == 0) begin
          readback_check(t, s, b);
        end
        if (count % 10 == 0) begin
          check_status("workload STATUS");
        end
      end
      $display("NOTE workload: %0d rule writes during the traffic", count);
    endtask

    task test_workload();
      int  frames;
      real rate;
      startup();
      configure_selects();
      populate(48);
      key_mode = KEY_RANDOM;
      core_cycles(4 * FRAME);
      workload_stop = 1'b0;
      fork
        workload_writer();
      join_none
      @(negedge bus.core_clk);
      while ((core_edges + 1) % FRAME != 0) begin
        @(negedge bus.core_clk);
      end
      measure_from_edge = core_edges + 1 + 2 * FRAME;
      frames            = 136;
      measure_to_edge   = measure_from_edge + frames * FRAME;
      while (core_edges + 1 < measure_to_edge + LATENCY) begin
        @(negedge bus.core_clk);
      end
      workload_stop = 1'b1;
      while (reg_busy) begin
        @(negedge bus.reg_clk);
      end
      core_cycles(2 * FRAME);
      drain();
      // The rate is taken over simulated time, so a clock that runs slower
      // than the period asked for shows in the figure and fails below
      rate = measured_results / (measure_to_time - measure_from_time);
      $display("FIGURE lookup_rate_gps %0.5f", rate);
      $display("NOTE workload: %0d core_clk cycles in %0.3f ns, a period of %0.4f ns", frames * FRAME,
               measure_to_time - measure_from_time, (measure_to_time - measure_from_time) / (frames * FRAME));
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("NOTE workload: %0d results over %0d frames of %0d cycles", measured_results, frames, FRAME);
      if (rate < 0.96875 / core_period - 1.0e-9) begin
        fail($sformatf("lookup rate %0.5f per ns, below 31/32 of the clock", rate));
      end
      if (latency_max != LATENCY) begin
        fail($sformatf("latency %0d, expected %0d", latency_max, LATENCY));
      end
      expect_status_idle("end of the workload");
    endtask

    // --------------------------------------------------------------------------
    // Run 2: parity error repair with lookups into the bucket in every cycle
    // --------------------------------------------------------------------------

    task test_repair();
      int buckets [TILES];
      int repairs;
      startup();
      configure_selects();
      for (int t = 0; t < TILES; t++) begin
        buckets[t] = reachable_bucket(t);
        fill_bucket(t, buckets[t]);
      end
      populate(16);
      key_mode = KEY_RANDOM;
      core_cycles(40);
      repairs = 0;

      for (int i = 0; i < 16; i++) begin
        int t;
        int s;
        int b;
        int position;
        int bad;
        int spill;
        int fixed;
        int bound;
        t = i % TILES;
        b = buckets[t];
        s = urange(0, SLOTS - 1);
        position = group_position(i % PARITY_BITS);
        if (i == 9) begin
          // An empty bucket of all-zero words
          for (int tries = 0; tries < 200; tries++) begin
            bit empty;
            b     = reachable_bucket(t);
            empty = 1'b1;
            for (int k = 0; k < SLOTS; k++) begin
              if (state.shadow[t][k][b] != '0 || state.active[t][k][b] != '0) begin
                empty = 1'b0;
              end
            end
            if (empty) begin
              break;
            end
          end
        end
        key_mode = KEY_RANDOM;
        exclude(t, b);
        core_cycles(LATENCY + 6 + urange(0, FRAME - 1));
        flip_active(t, s, b, position, bad, spill, fixed);
        readmit(t, b);
        aim('{t}, '{b});
        if (i % 4 == 1) begin
          // A rule write that arrives during the repair waits for its copy
          while (state.lines[t][b].first_error_edge < 0) begin
            @(negedge bus.core_clk);
          end
          write_new_rule(t, (s + 1) % SLOTS, b, random_density());
        end
        else begin
          // A select read of some tile and a readback of the bucket, issued
          // over a range of delays so that some meet the repair's load
          core_cycles(i % 12);
          check_read(REG_SELECT_BASE + i % (2 * TILES), $sformatf("SELECT during repair %0d", i));
          readback_check(t, s, b);
        end
        wait_repairs(1, $sformatf("repair %0d", i));
        state.lines[t][b].commit(fixed);
        repairs++;
        bound = repair_bound(t, b, spill, $sformatf("repair %0d", i));
        $display("NOTE repair %0d: tile %0d slot %0d bucket %0d bit %0d served from the spill table %0d cycles after the first report",
                 i, t, s, b, position, bound);
        if (i % 3 == 2) begin
          // Rewrite with lookups into the bucket in every cycle
          write_new_rule(t, urange(0, SLOTS - 1), b, random_density());
        end
        core_cycles(20);
      end

      // Software fence, rewrite of every slot and unfence around the same traffic
      for (int t = 0; t < TILES; t += 3) begin
        aim('{t}, '{buckets[t]});
        core_cycles(urange(0, FRAME));
        fence_hold(t, buckets[t]);
        for (int s = 0; s < SLOTS; s++) begin
          write_new_rule(t, s, buckets[t], random_density());
        end
        core_cycles(urange(0, FRAME));
        fence_release(t, buckets[t]);
        core_cycles(40);
      end

      key_mode = KEY_RANDOM;
      check_read(REG_REPAIR_COUNT, "REPAIR_COUNT after the repairs");
      expect_status_idle("after the repairs");
      reg_store(REG_REPAIR_COUNT, 32'h0);
      regs.repairs = 0;
      check_read(REG_REPAIR_COUNT, "REPAIR_COUNT after a write");
      drain();
      $display("NOTE repair: worst %0d cycles from the first error report to the spill table", repair_worst);

      readback_held();
      repair_active_reads();

      // Last, so that the checks above are judged before their rounds
      write_meets_repair();
      drain();
      write_before_report();
      drain();
    endtask

    // --------------------------------------------------------------------------
    // Readback registers and REPAIR_ACTIVE around repairs
    // --------------------------------------------------------------------------

    // READBACK_0 to 3 keep the word of the last READBACK_COMMAND while a
    // repair and then a software fence send whole buckets of the same tile
    // to the spine
    task readback_held();
      for (int t = 0; t < TILES; t++) begin
        int          b;
        int          other;
        int          fixed;
        int          report_edge;
        int          sample_ps;
        string       label;
        tile_round_t seen;
        label = $sformatf("READBACK after loads in tile %0d", t);
        b     = reachable_bucket(t);
        other = reachable_bucket(t);
        while (other == b) begin
          other = reachable_bucket(t);
        end
        fill_bucket(t, b);
        fill_bucket(t, other);
        choose_quiet();
        readback_check(t, urange(0, SLOTS - 1), b);
        tile_round_plant(t, other, urange(0, SLOTS - 1), urange(0, FRAME - 2), 0, -1, report_edge, sample_ps, fixed);
        tile_round_close(t, other, 1, 0, label, report_edge, seen);
        state.lines[t][other].commit(fixed);
        for (int k = 0; k < BEATS_PER_WORD; k++) begin
          check_read(REG_READBACK_0 + k, {label, ", a repair"});
        end
        fence_hold(t, other);
        fence_release(t, other);
        for (int k = 0; k < BEATS_PER_WORD; k++) begin
          check_read(REG_READBACK_0 + k, {label, ", a fence and its unfence"});
        end
      end
    endtask

    logic [31:0] timed_status;

    // STATUS reads whose request and acknowledge both fall between a
    // repair's load and its copy at the pins must show REPAIR_ACTIVE. The
    // reads are scanned over that span, at the frame position that makes the
    // copy wait longest, with the repair alone and with a software fence
    // held in another tile, so that the repair takes each spill slot.
    task repair_active_reads();
      int          t;
      int          b;
      int          fence_tile;
      int          fence_bucket;
      int          phase;
      int          judged;
      int          fixed;
      int          report_edge;
      int          sample_ps;
      tile_round_t calibration;
      tile_round_t seen;

      t = urange(0, TILES - 1);
      b = reachable_bucket(t);
      while (state.fenced[t][b]) begin
        b = reachable_bucket(t);
      end
      fence_tile   = (t + 1) % TILES;
      fence_bucket = reachable_bucket(fence_tile);
      fill_bucket(t, b);
      choose_quiet();

      phase = urange(0, FRAME - 2);
      for (int i = 0; i < 2; i++) begin
        tile_round_plant(t, b, urange(0, SLOTS - 1), phase, 0, -1, report_edge, sample_ps, fixed);
        tile_round_close(t, b, 1, 0, "REPAIR_ACTIVE, calibration", report_edge, calibration);
        state.lines[t][b].commit(fixed);
        if (calibration.load < 0 || calibration.copy < 0) begin
          fail("REPAIR_ACTIVE: the repair's load or copy was not seen at the pins");
          return;
        end

        // The idle cycle just before the fence, so that the copy waits for the next
        phase = idle_phase(calibration.load, 14);
      end
      $display("NOTE REPAIR_ACTIVE: tile %0d bucket %0d, reports at frame position %0d, load at +%0d and copy at +%0d",
               t, b, phase, calibration.load, calibration.copy);

      judged = 0;
      for (int held = 0; held < 2; held++) begin
        if (held) begin
          fence_hold(fence_tile, fence_bucket);
        end
        for (int take = calibration.load - REPORT_EDGE; take <= calibration.copy - REPORT_EDGE - 12; take += 2) begin
          string label;
          bit    timed;
          int    request_edge;
          int    ack_edge;
          label = $sformatf("REPAIR_ACTIVE, STATUS taken at +%0d%s", REPORT_EDGE + take,
                            held ? string'(", a fence held in another tile") : string'(""));
          tile_round_plant(t, b, urange(0, SLOTS - 1), phase, take, -1, report_edge, sample_ps, fixed);
          time_request(sample_ps, timed);
          fork
            reg_read(REG_STATUS, timed_status);
          join_none
          wait (bus.reg_req === 1'b1);
          request_edge = core_edges - report_edge;
          while (reg_busy) begin
            @(negedge bus.reg_clk);
          end
          ack_edge = reg_ack_core_edge - report_edge;
          tile_round_close(t, b, 1, 0, label, report_edge, seen);
          state.lines[t][b].commit(fixed);
          if (request_edge >= seen.load && seen.copy >= 0 && ack_edge <= seen.copy) begin
            judged++;
            if (!timed_status[ST_REPAIR_ACTIVE]) begin
              fail($sformatf("%s: STATUS %h without REPAIR_ACTIVE, read from edge +%0d to +%0d while the load at +%0d and the copy at +%0d were under way",
                             label, timed_status, request_edge, ack_edge, seen.load, seen.copy));
            end
          end
        end
        if (held) begin
          fence_release(fence_tile, fence_bucket);
        end
      end
      if (judged == 0) begin
        fail("REPAIR_ACTIVE: no STATUS read fell between a repair's load and its copy");
      end
      $display("NOTE REPAIR_ACTIVE: %0d STATUS reads between a repair's load and its copy", judged);
    endtask

    // --------------------------------------------------------------------------
    // Repair rounds in one tile, with a register access timed against them
    // --------------------------------------------------------------------------

    // One round: the edge of the joint lookup that reports the error, and in
    // edges after it the edge at which the core takes the timed request, the
    // first whole-bucket shadow read and the first copy in the tile at the
    // pins, the last edge before reg_ack rose, and the reads and copies up
    // to the end of the round
    typedef struct {
      int report_edge;
      int take;
      int load;
      int copy;
      int ack;
      int reads;
      int copies;
    } tile_round_t;

    // A parity error in slot s of bucket b of tile t, reported by the joint
    // lookup at position phase of its frame, from which a request can still
    // be timed to reach the core lead edges after the report is taken.
    // Lookups run into the bucket in every cycle from then on, and also into
    // bucket also_bucket of the tile when it is not negative, with the other
    // tiles quiet.
    task tile_round_plant(int t, int b, int s, int phase, int lead, int also_bucket, output int report_edge,
                          output int sample_ps, output int fixed);
      int bad;
      int spill;
      key_mode = KEY_RANDOM;
      exclude(t, b);
      core_cycles(LATENCY + 6 + urange(0, FRAME - 1));
      flip_active(t, s, b, random_position(), bad, spill, fixed);
      pin_log_edge.delete();
      pin_log_tile.delete();
      pin_log_copy.delete();
      pin_log_on = 1'b1;
      plan_reports(phase, lead, report_edge, sample_ps);
      quiet_others = 1'b1;
      if (also_bucket >= 0) begin
        // The joint key is steered into the last bucket aimed at
        aim('{t, t}, '{also_bucket, b});
      end
      else begin
        aim('{t}, '{b});
      end
      aim_from_edge = report_edge;
      joint_edge    = report_edge;
      joint_error   = 1'b0;
    endtask

    // The register port free, repairs more repairs counted (up to extra
    // more) and the lookups already sampled judged, the pins are read
    task tile_round_close(int t, int b, int repairs, int extra, string label, int report_edge, output tile_round_t seen);
      while (reg_busy) begin
        @(negedge bus.reg_clk);
      end
      wait_repairs(repairs, label, 3000, extra);
      key_mode = KEY_RANDOM;
      core_cycles(LATENCY + 2);
      pin_log_on = 1'b0;
      if (!joint_error) begin
        fail($sformatf("%s: no result_error for the lookup of edge %0d into the bucket", label, report_edge));
      end
      seen.report_edge = report_edge;
      seen.load        = pin_log_first(report_edge, t, 1'b0);
      seen.copy        = pin_log_first(report_edge, t, 1'b1);
      seen.load        = (seen.load < 0) ? -1 : seen.load - report_edge;
      seen.copy        = (seen.copy < 0) ? -1 : seen.copy - report_edge;
      seen.reads       = 0;
      seen.copies      = 0;
      foreach (pin_log_edge[i]) begin
        if (pin_log_tile[i] == t) begin
          if (pin_log_copy[i]) begin
            seen.copies++;
          end
          else begin
            seen.reads++;
          end
        end
      end
      quiet_others  = 1'b0;
      aim_from_edge = 0;
      joint_edge    = -1;
      readmit(t, b);
    endtask

    // Frame position at which the key builder's idle cycle reaches the
    // macros offset edges after the load
    function int idle_phase(int load, int offset);
      int phase;
      phase = ((FRAME - 1 - load - offset + 3) % FRAME + FRAME) % FRAME;
      return (phase == FRAME - 1) ? 0 : phase;
    endfunction

    // --------------------------------------------------------------------------
    // Rule write meeting a repair of its own bucket
    // --------------------------------------------------------------------------

    // Rule IDs of the bucket: its first rules at the top, and each round's
    // rule lower than every rule before it, so that every lookup tells the
    // new entry from the old
    localparam int MEETING_RULE = 30000;

    // Lookups into stale_line sampled after edge stale_after that give the
    // result of its view stale_view, the old entry, where the model allows
    // only the new one (after reg_ack, or after a lookup has seen the new
    // entry), are counted, not failed
    timeline_c stale_line;
    int        stale_view;
    int        stale_after;
    int        stale_lookups;

    // The lookup is judged again with that one view allowed for the bucket,
    // also where an earlier lookup has seen the new entry
    function bit stale_lookup(lookup_c record, outcome_t seen);
      string allowed;
      int    low  [$];
      int    high [$];
      int    observed;
      int    found;
      bit    old;
      if (stale_line == null || stale_view < 0 || record.edge_number <= stale_after) begin
        return 1'b0;
      end
      found = 0;
      for (int t = 0; t < TILES; t++) begin
        for (int j = 0; j < record.lines[t].size(); j++) begin
          if (record.lines[t][j] == stale_line) begin
            low.push_back(record.low[t][j]);
            high.push_back(record.high[t][j]);
            record.low[t][j]  = stale_view;
            record.high[t][j] = stale_view;
            found++;
          end
        end
      end
      if (found == 0) begin
        return 1'b0;
      end
      observed            = stale_line.observed;
      stale_line.observed = stale_view;
      old                 = state.check(record, seen, allowed);
      stale_line.observed = observed;
      for (int t = 0; t < TILES; t++) begin
        for (int j = 0; j < record.lines[t].size(); j++) begin
          if (record.lines[t][j] == stale_line) begin
            record.low[t][j]  = low.pop_front();
            record.high[t][j] = high.pop_front();
          end
        end
      end
      if (old) begin
        stale_lookups++;
      end
      return old;
    endfunction

    // Lookups sampled after reg_ack rose see view or a later one. A lookup
    // sampled at the next edge was recorded at the falling edge before.
    function void floor_at_ack(timeline_c line, int view, int t);
      line.commit(view);
      foreach (pending[i]) begin
        if (pending[i].edge_number > core_edges) begin
          for (int j = 0; j < pending[i].lines[t].size(); j++) begin
            if (pending[i].lines[t][j] == line && pending[i].low[t][j] < view) begin
              pending[i].low[t][j] = view;
            end
          end
        end
      end
    endfunction

    // A parity error in slot s of bucket b of tile t and a rule write of
    // entry to the same slot that the core takes at edge take after the
    // report is taken. The model's floor moves to the write's view at the
    // edge at which reg_ack rises, so every lookup sampled later is judged
    // against the new entry. One that gives exactly the old entry's result
    // is counted in stale_lookups, and any other result fails. Without a
    // timed write the round only shows where the load and the copy land.
    task meeting_round(int t, int b, int s, entry_t entry, bit write_timed, int take, int phase, string label,
                       output tile_round_t seen);
      timeline_c line;
      int        fixed;
      int        report_edge;
      int        sample_ps;
      int        view;
      int        ack;

      ack = -1;
      if (write_timed) begin
        stage_entry(entry, 1'b0);
      end
      tile_round_plant(t, b, s, phase, write_timed ? take : 0, -1, report_edge, sample_ps, fixed);
      line = state.line(t, b);
      if (write_timed) begin
        timed_access(TIMED_WRITE, t, b, sample_ps, label, s);
        view = line.last();
        stale_line  = line;
        stale_view  = fixed;
        stale_after = -1;
        if (view <= fixed) begin
          fail($sformatf("%s: the rule write left the model's view of the bucket as it was", label));
        end
        @(posedge bus.reg_ack);
        ack           = core_edges - report_edge;
        collect_after = core_edges;
        floor_at_ack(line, view, t);
      end
      tile_round_close(t, b, 1, 0, label, report_edge, seen);
      stale_line = null;
      line.commit(fixed);
      seen.take = write_timed ? REPORT_EDGE + take : -1;
      seen.ack  = ack;
    endtask

    // Rounds so far, which also give each write its rule ID
    int meetings;

    // One round with a write to the next slot in turn; count is the number
    // of failures in it and stale the lookups that gave the old entry
    task meeting_write(int t, int b, int take, int phase, output tile_round_t seen, output int count,
                       output int stale);
      int    s;
      string label;
      s     = meetings % SLOTS;
      label = $sformatf("rule write meeting a repair, slot %0d, reports at frame position %0d, write taken at +%0d", s,
                        phase, REPORT_EDGE + take);
      stale_lookups = 0;
      collect_start(label);
      meeting_round(t, b, s, make_entry(random_key(), '0, MEETING_RULE - meetings, 1'b1), 1'b1, take, phase, label,
                    seen);
      count = collect_end();
      stale = stale_lookups;
      $display("NOTE %s: load at +%0d, copy at +%0d, reg_ack at +%0d; %0d lookups failed, %0d of them sampled after reg_ack; %0d gave the old entry where only the new one is allowed",
               label, seen.load, seen.copy, seen.ack, collected, collected_after, stale);
      meetings++;
    endtask

    // The write is scanned from before the repair's load, through its fence,
    // to after its copy, where calibration rounds without a write showed
    // them at the pins. A load that reads the shadow copy just before the
    // write's WRITE beat would serve the old entry from the spill table
    // after the acknowledge, when the write's active macro takes an idle
    // cycle before the fence (Mafikeng-TCAM Design Review, section 9,
    // R14). Lookups that give it are counted over both scans, so that the
    // run's other checks and figures still stand, and reported as
    // write_repair_stale_lookups. A single one fails the run.
    task write_meets_repair();
      int          t;
      int          b;
      int          phase;
      int          take;
      int          first;
      int          last;
      int          ahead;
      int          between;
      int          count;
      int          stale;
      int          stale_total;
      int          stale_rounds;
      string       failing;
      string       stale_takes;
      string       stale_phases;
      tile_round_t calibration;
      tile_round_t seen;

      t = urange(0, TILES - 1);
      b = reachable_bucket(t);
      while (state.fenced[t][b]) begin
        b = reachable_bucket(t);
      end
      choose_quiet();
      for (int s = 0; s < SLOTS; s++) begin
        write_rule(t, s, b, make_entry(random_key(), '0, MEETING_RULE + 1 + s, 1'b1));
      end
      meetings = 0;

      // The key builder's idle cycle reaches the macros 10 edges after the load
      phase = urange(0, FRAME - 2);
      meeting_round(t, b, 0, '0, 1'b0, 0, phase, "rule write meeting a repair, first calibration", calibration);
      if (calibration.load < 0) begin
        fail("rule write meeting a repair: the repair's load was not seen at the pins");
        return;
      end
      phase = idle_phase(calibration.load, 10);
      meeting_round(t, b, 1, '0, 1'b0, 0, phase, "rule write meeting a repair, calibration", calibration);
      $display("NOTE rule write meeting a repair: tile %0d bucket %0d, reports at frame position %0d, load at +%0d and copy at +%0d without a write",
               t, b, phase, calibration.load, calibration.copy);
      if (calibration.load < 0 || calibration.copy < 0) begin
        fail("rule write meeting a repair: the repair's load or copy was not seen at the pins");
        return;
      end

      // Every take edge from 12 before the load to 4 after the copy
      first   = calibration.load - REPORT_EDGE - 12;
      first   = (first < -REPORT_EDGE) ? -REPORT_EDGE : first;
      last    = calibration.copy - REPORT_EDGE + 4;
      ahead        = 0;
      between      = 0;
      failing      = "";
      stale_total  = 0;
      stale_rounds = 0;
      stale_takes  = "";
      stale_phases = "";
      for (take = first; take <= last; take++) begin
        meeting_write(t, b, take, phase, seen, count, stale);
        if (count > 0) begin
          failing = {failing, $sformatf(" +%0d", seen.take)};
        end
        if (stale > 0) begin
          stale_takes = {stale_takes, $sformatf(" +%0d", seen.take)};
          stale_total += stale;
          stale_rounds++;
        end
        if (seen.load >= 0 && seen.take < seen.load) begin
          ahead++;
        end
        else if (seen.copy >= 0 && seen.take < seen.copy) begin
          between++;
        end
      end
      if (ahead == 0) begin
        fail("rule write meeting a repair: no write reached the core before the repair's load");
      end
      if (between == 0) begin
        fail("rule write meeting a repair: no write reached the core between the repair's load and its copy");
      end
      $display("NOTE rule write meeting a repair: %0d rounds, %0d writes ahead of the load, %0d between the load and the copy; failing with the write at%s",
               last - first + 1, ahead, between, (failing == "") ? string'(" none") : failing);

      // A write 6 edges ahead of the load at every frame position, which
      // moves the idle cycle that its active write and the copy wait for
      take    = calibration.load - REPORT_EDGE - 6;
      ahead   = 0;
      failing = "";
      for (phase = 0; phase < FRAME - 1; phase++) begin
        meeting_write(t, b, take, phase, seen, count, stale);
        if (count > 0) begin
          failing = {failing, $sformatf(" %0d", phase)};
        end
        if (stale > 0) begin
          stale_phases = {stale_phases, $sformatf(" %0d", phase)};
          stale_total += stale;
          stale_rounds++;
        end
        if (seen.load >= 0 && seen.take < seen.load) begin
          ahead++;
        end
      end
      if (ahead == 0) begin
        fail("rule write meeting a repair: no write at the frame positions reached the core before the repair's load");
      end
      $display("NOTE rule write meeting a repair: %0d frame positions, write at +%0d, %0d writes ahead of the load; failing at frame positions%s",
               FRAME - 1, REPORT_EDGE + take, ahead, (failing == "") ? string'(" none") : failing);

      // Lookups after reg_ack that gave the old entry, limit 0
      $display("NOTE rule write meeting a repair: %0d lookups gave the old entry where only the new one is allowed, in %0d of %0d rounds (write at%s; frame positions%s), judged on write_repair_stale_lookups",
               stale_total, stale_rounds, last - first + FRAME, (stale_takes == "") ? string'(" none") : stale_takes,
               (stale_phases == "") ? string'(" none") : stale_phases);
      $display("FIGURE write_repair_stale_lookups %0d", stale_total);
      if (stale_total > 0) begin
        fail($sformatf("rule write meeting a repair: %0d lookups after reg_ack gave the old entry from the spill table, in %0d rounds (write at%s; frame positions%s)",
                       stale_total, stale_rounds, (stale_takes == "") ? string'(" none") : stale_takes,
                       (stale_phases == "") ? string'(" none") : stale_phases));
      end
    endtask

    // --------------------------------------------------------------------------
    // Rule write requested just before the report of its bucket
    // --------------------------------------------------------------------------

    // Every slot of the bucket matches every key. The top slot's active word
    // fails parity and the others hold rules from 0x100 up. Slot 0 is then
    // rewritten with rule 0x20, requested lead core_clk edges before the
    // first lookup into the bucket, whose report starts a repair. Every
    // lookup sampled after reg_ack must return rule 0x20, until the fence
    // also with the bad word's result_error.
    localparam int EARLY_RULE = 'h20;
    localparam int LATE_RULE  = 'h100;

    task write_before_report();
      int    t;
      int    b;
      int    failing;
      string leads;

      t = urange(0, TILES - 1);
      b = reachable_bucket(t);
      while (state.fenced[t][b]) begin
        b = reachable_bucket(t);
      end
      choose_quiet();
      failing = 0;
      leads   = "";

      for (int lead = 1; lead <= 8; lead++) begin
        timeline_c line;
        int        bad;
        int        spill;
        int        fixed;
        int        view;
        int        first_edge;
        int        count;
        word_t     good;
        string     label;
        label = $sformatf("rule write to slot 0 requested %0d cycles before the first lookup of tile %0d bucket %0d", lead,
                          t, b);

        // Old rules, and the top slot's active word failing parity
        for (int s = 0; s < SLOTS; s++) begin
          write_rule(t, s, b, make_entry(random_key(), '0, LATE_RULE + 'h10 * s, 1'b1));
        end
        key_mode = KEY_RANDOM;
        exclude(t, b);
        core_cycles(LATENCY + 6 + urange(0, FRAME - 1));
        flip_active(t, SLOTS - 1, b, random_position(), bad, spill, fixed);
        stage_entry(make_entry(random_key(), '0, EARLY_RULE, 1'b1), 1'b0);
        line = state.line(t, b);
        good = state.active[t][SLOTS - 1][b];

        // The write's view keeps the bad word, which the repair's copy
        // replaces in the view after it
        state.active[t][SLOTS - 1][b] = line.views[bad].words[SLOTS - 1];
        view = line.last() + 1;

        // The request, then lookups into the bucket at the full rate
        collect_start(label);
        fork
          rule_command(t, 0, b);
        join_none
        wait (bus.reg_req === 1'b1);
        first_edge = core_edges + lead;
        if (line.last() != view) begin
          fail($sformatf("%s: bench: the rule write's view was not taken at the request", label));
        end
        state.active[t][SLOTS - 1][b] = good;
        void'(state.push_visible(t, b));
        quiet_others   = 1'b1;
        aim('{t}, '{b});
        aim_from_edge  = first_edge;
        @(posedge bus.reg_ack);
        collect_after = core_edges;
        floor_at_ack(line, view, t);
        while (reg_busy) begin
          @(negedge bus.reg_clk);
        end
        wait_repairs(1, label);
        core_cycles(FRAME);
        key_mode      = KEY_RANDOM;
        quiet_others  = 1'b0;
        aim_from_edge = 0;
        core_cycles(LATENCY + 2);
        readmit(t, b);
        line.commit(fixed);
        count = collect_end();
        $display("NOTE %s: first lookup at edge %0d, reg_ack before edge %0d; %0d lookups failed, %0d of them sampled after reg_ack",
                 label, first_edge, collect_after + 1, collected, collected_after);
        if (count > 0) begin
          failing++;
          leads = {leads, $sformatf(" %0d", lead)};
        end
      end
      if (failing > 0) begin
        fail($sformatf("rule write requested before the first lookup of a bucket with a bad active word: lookups after reg_ack failed with the request at%s cycles ahead",
                       leads));
      end
    endtask

    // --------------------------------------------------------------------------
    // Run 3: several errors at once and the worst case of the 100-cycle bound
    // --------------------------------------------------------------------------

    task repair_group(int tiles [$], int buckets [$], string label, bit with_write, int write_tile,
                                int write_bucket, int head_start);
      int spills [$];
      int fixeds [$];
      key_mode = KEY_RANDOM;
      foreach (tiles[i]) begin
        exclude(tiles[i], buckets[i]);
      end
      core_cycles(LATENCY + 6 + urange(0, FRAME - 1));
      foreach (tiles[i]) begin
        int bad;
        int spill;
        int fixed;
        flip_active(tiles[i], urange(0, SLOTS - 1), buckets[i], random_position(), bad, spill, fixed);
        spills.push_back(spill);
        fixeds.push_back(fixed);
      end
      if (with_write) begin
        // The rule write is on its way while the errors are first reported
        stage_entry(make_rule(write_tile, write_bucket, random_density()), 1'b0);
        fork
          rule_command(write_tile, urange(0, SLOTS - 1), write_bucket);
        join_none
        core_cycles(head_start);
      end
      foreach (tiles[i]) begin
        readmit(tiles[i], buckets[i]);
      end
      aim(tiles, buckets);
      core_cycles(30);
      wait_repairs(tiles.size(), label);
      foreach (tiles[i]) begin
        int bound;
        state.lines[tiles[i]][buckets[i]].commit(fixeds[i]);
        bound = repair_bound(tiles[i], buckets[i], spills[i], label);
        $display("NOTE %s: tile %0d bucket %0d served from the spill table %0d cycles after the first report",
                 label, tiles[i], buckets[i], bound);
      end
      core_cycles(16);
    endtask

    // --------------------------------------------------------------------------
    // Register requests timed against two reports
    // --------------------------------------------------------------------------

    // The core takes a register request at the third core_clk edge after the
    // reg_clk edge that samples reg_req (two synchronizer flops, then the
    // capture), and the spine takes a parity report at edge 7 of its lookup
    localparam int REQUEST_EDGES = 3;
    localparam int REPORT_EDGE   = 7;

    // Accesses that a case can time
    localparam int TIMED_FENCE   = 0;
    localparam int TIMED_UNFENCE = 1;
    localparam int TIMED_WRITE   = 2;

    // Requests of one case, each taken by the core the given number of edges
    // after the reports are taken, before them when negative. Without a timed
    // fence the fence is held from before the reports, and without a timed
    // unfence it is released after both repairs.
    typedef struct {
      bit fence_timed;
      int fence_take;
      bit unfence_timed;
      int unfence_take;
      bit write_timed;
      int write_tile;
      int write_bucket;
      int write_take;
    } race_t;

    // Outcome of one case: the bounds of the repair served first (X) and of
    // the one served second (Y), and, in edges after the joint lookup, X's
    // copy and the first whole-bucket read in Y's tile at the pins
    typedef struct {
      int report_edge;
      int x_tile;
      int y_tile;
      int x_bound;
      int y_bound;
      int x_copy;
      int y_load;
    } race_seen_t;

    // Copies and whole-bucket reads at the memory pins while a case runs
    bit pin_log_on;
    int pin_log_edge [$];
    int pin_log_tile [$];
    bit pin_log_copy [$];

    function void pin_log(int x, int t, bit copy);
      if (pin_log_on) begin
        pin_log_edge.push_back(x);
        pin_log_tile.push_back(t);
        pin_log_copy.push_back(copy);
      end
    endfunction

    function int pin_log_first(int after_edge, int t, bit copy);
      foreach (pin_log_edge[i]) begin
        if (pin_log_edge[i] > after_edge && pin_log_tile[i] == t && pin_log_copy[i] == copy) begin
          return pin_log_edge[i];
        end
      end
      return -1;
    endfunction

    // Time of the reg_clk edge that must sample a request for the core to
    // take it at take_edge, mid-way between two core_clk edges
    function int request_sample_ps(int take_edge);
      int core_ps;
      core_ps = int'((core_low + core_high) * 1000.0);
      return core_edge_ps + (take_edge - REQUEST_EDGES - core_edges) * core_ps + core_ps / 2;
    endfunction

    // From a reg_clk rising edge with the register port free: the request
    // rises at the falling edge after waits more rising edges, and the low
    // phase after it is stretched so that its sampling edge comes at
    // sample_ps. Nothing is waited for when that edge is less than one
    // reg_clk cycle away.
    task time_request(int sample_ps, output bit timed);
      int reg_ps;
      int waits;
      int stretch_ps;
      reg_ps = int'((reg_low + reg_high) * 1000.0);
      timed  = sample_ps >= time_ps() + reg_ps;
      if (!timed) begin
        return;
      end
      waits      = (sample_ps - time_ps() - reg_ps) / reg_ps;
      stretch_ps = sample_ps - time_ps() - (waits + 1) * reg_ps;
      repeat (waits) begin
        @(posedge bus.reg_clk);
      end
      reg_shift = stretch_ps / 1000.0;
    endtask

    // One access whose request is sampled at sample_ps; a rule write goes
    // to slot, or to any slot when slot is negative
    task timed_access(int kind, int t, int b, int sample_ps, string label, int slot = -1);
      bit    timed;
      string name;
      name = (kind == TIMED_FENCE) ? "fence" : (kind == TIMED_UNFENCE) ? "unfence" : "rule write";
      time_request(sample_ps, timed);
      if (!timed) begin
        fail($sformatf("%s: the %s request could not be timed for %0.3f ns, less than one reg_clk cycle ahead",
                       label, name, sample_ps / 1000.0));
      end
      fork
        case (kind)
          TIMED_FENCE:   fence_hold(t, b);
          TIMED_UNFENCE: fence_release(t, b);
          default:       rule_command(t, (slot < 0) ? urange(0, SLOTS - 1) : slot, b);
        endcase
      join_none
      wait (bus.reg_req === 1'b1);
      @(posedge bus.reg_clk);
      if (timed && time_ps() != sample_ps) begin
        fail($sformatf("%s: %s request sampled at %0.3f ns, planned at %0.3f ns", label, name, $realtime,
                       sample_ps / 1000.0));
      end
    endtask

    // The next request of a case, once the register port is free
    task next_request(int report_edge, int take, output int sample_ps);
      while (reg_busy) begin
        @(negedge bus.reg_clk);
      end
      @(posedge bus.reg_clk);
      sample_ps = request_sample_ps(report_edge + REPORT_EDGE + take);
    endtask

    // Errors planted in two tiles, whose buckets stay out of the traffic
    // until one lookup reports both
    task plant_reports(int tiles [$], int buckets [$], output int spills [$], output int fixeds [$]);
      key_mode = KEY_RANDOM;
      foreach (tiles[i]) begin
        exclude(tiles[i], buckets[i]);
      end
      core_cycles(LATENCY + 6 + urange(0, FRAME - 1));
      foreach (tiles[i]) begin
        int bad;
        int spill;
        int fixed;
        flip_active(tiles[i], urange(0, SLOTS - 1), buckets[i], random_position(), bad, spill, fixed);
        spills.push_back(spill);
        fixeds.push_back(fixed);
      end
    endtask

    // The joint lookup at position phase of its frame, at the first such
    // edge from which a request can still be timed to reach the core lead
    // edges after the reports are taken. Returns at a reg_clk rising edge
    // with the register port free.
    task plan_reports(int phase, int lead, output int report_edge, output int sample_ps);
      int reg_ps;
      while (reg_busy) begin
        @(negedge bus.reg_clk);
      end
      @(posedge bus.reg_clk);
      reg_ps      = int'((reg_low + reg_high) * 1000.0);
      report_edge = core_edges + 3 + ((phase - core_edges - 3) % FRAME + FRAME) % FRAME;
      forever begin
        sample_ps = request_sample_ps(report_edge + REPORT_EDGE + lead);
        if (sample_ps >= time_ps() + reg_ps) begin
          break;
        end
        report_edge += FRAME;
      end
    endtask

    // Errors in two tiles that one lookup reports first, with a software
    // fence taken or released and a rule write sent at the edges of race.
    // The bound of each bucket is measured from the joint lookup; a scan
    // judges only its worst.
    task repair_race(int tiles [$], int buckets [$], int fence_tile, int fence_bucket, int phase, race_t race,
                     string label, output race_seen_t seen);
      int spills [$];
      int fixeds [$];
      int bounds [$];
      int report_edge;
      int sample_ps;
      int lead;
      int x;
      if (!race.fence_timed && !regs.fence_held) begin
        fence_hold(fence_tile, fence_bucket);
      end
      if (race.write_timed) begin
        stage_entry(make_rule(race.write_tile, race.write_bucket, random_density()), 1'b0);
      end
      plant_reports(tiles, buckets, spills, fixeds);
      pin_log_edge.delete();
      pin_log_tile.delete();
      pin_log_copy.delete();
      pin_log_on = 1'b1;

      // The first timed request sets the joint lookup's edge
      lead = 0;
      if (race.fence_timed) begin
        lead = race.fence_take;
      end
      else if (race.unfence_timed) begin
        lead = race.unfence_take;
      end
      else if (race.write_timed) begin
        lead = race.write_take;
      end
      plan_reports(phase, lead, report_edge, sample_ps);
      aim(tiles, buckets);
      aim_from_edge = report_edge;
      joint_edge    = report_edge;
      joint_error   = 1'b0;

      if (race.fence_timed) begin
        timed_access(TIMED_FENCE, fence_tile, fence_bucket, sample_ps, label);
        while (!regs.fence_held) begin
          @(negedge bus.core_clk);
        end
        if (race.unfence_timed || race.write_timed) begin
          next_request(report_edge, race.unfence_timed ? race.unfence_take : race.write_take, sample_ps);
        end
      end
      if (race.unfence_timed) begin
        timed_access(TIMED_UNFENCE, fence_tile, fence_bucket, sample_ps, label);
        if (race.write_timed) begin
          next_request(report_edge, race.write_take, sample_ps);
        end
      end
      if (race.write_timed) begin
        timed_access(TIMED_WRITE, race.write_tile, race.write_bucket, sample_ps, label);
      end

      // A fence not released on time holds its slot until both repairs are done
      wait_repairs(tiles.size(), label);
      while (reg_busy) begin
        @(negedge bus.reg_clk);
      end
      if (regs.fence_held) begin
        fence_release(fence_tile, fence_bucket);
      end
      pin_log_on = 1'b0;

      // The joint lookup's error names no tile, so the model leaves it
      // unattributed. Both buckets were out of traffic until then, so it is
      // the first report of each.
      if (!joint_error) begin
        fail($sformatf("%s: no result_error for the lookup of edge %0d into both buckets", label, report_edge));
      end
      foreach (tiles[i]) begin
        int        bound;
        timeline_c line;
        line = state.lines[tiles[i]][buckets[i]];
        line.commit(fixeds[i]);
        if (line.first_error_edge >= 0 && line.first_error_edge < report_edge) begin
          fail($sformatf("%s: tile %0d bucket %0d reported by the lookup of edge %0d, before the joint lookup of edge %0d",
                         label, tiles[i], buckets[i], line.first_error_edge, report_edge));
        end
        if (joint_error) begin
          line.first_error_edge = report_edge;
        end
        bound = repair_bound(tiles[i], buckets[i], spills[i], label, 1'b0);
        bounds.push_back(bound);
        readmit(tiles[i], buckets[i]);
      end
      $display("NOTE %s: tiles %0d and %0d served from the spill table %0d and %0d cycles after the first report",
               label, tiles[0], tiles[1], bounds[0], bounds[1]);
      aim_from_edge = 0;
      joint_edge    = -1;

      x                = (bounds[0] <= bounds[1]) ? 0 : 1;
      seen.report_edge = report_edge;
      seen.x_tile      = tiles[x];
      seen.y_tile      = tiles[1 - x];
      seen.x_bound     = bounds[x];
      seen.y_bound     = bounds[1 - x];
      seen.x_copy      = pin_log_first(report_edge, seen.x_tile, 1'b1);
      seen.y_load      = pin_log_first(report_edge, seen.y_tile, 1'b0);
      seen.x_copy      = (seen.x_copy < 0) ? -1 : seen.x_copy - report_edge;
      seen.y_load      = (seen.y_load < 0) ? -1 : seen.y_load - report_edge;
      core_cycles(16);
    endtask

    // The worst of a scan against the limit of 100 cycles. The sign-off
    // judges it through repair_worst_cycles, so that a miss leaves the
    // run's other checks and figures standing. At four slots the order of
    // the command unit misses the limit in these races, a listed miss. The
    // five-slot derivative's order keeps every race within it
    // (Mafikeng-TCAM Design Specification, section 17.5), so there a
    // longer wait also fails the run.
    function void race_figure(string figure, string title, int worst, string where);
      $display("NOTE %s: worst %0d cycles, %s", title, worst, where);
      $display("FIGURE %s %0d", figure, worst);
      $display("NOTE %s %0d, limit 100 cycles from the first error report to the spill table, judged on repair_worst_cycles",
               figure, worst);
      if (SLOTS > 4 && worst > 100) begin
        fail($sformatf("%s: a bucket served from the spill table %0d cycles after the first error report, limit 100 (%s)",
                       title, worst, where));
      end
    endfunction

    function race_t no_race();
      race_t race;
      race = '{default: 0};
      return race;
    endfunction

    task test_multi();
      int b1;
      int b2;
      int b3;
      int fenced_bucket;
      int write_bucket;
      startup();
      configure_selects();
      b1            = reachable_bucket(1);
      b2            = reachable_bucket(2);
      b3            = reachable_bucket(3);
      fenced_bucket = reachable_bucket(0);
      write_bucket  = reachable_bucket(0);
      while (write_bucket == fenced_bucket) begin
        write_bucket = reachable_bucket(0);
      end
      fill_bucket(1, b1);
      fill_bucket(2, b2);
      fill_bucket(3, b3);
      fill_bucket(0, fenced_bucket);
      fill_bucket(0, write_bucket);
      populate(12);
      key_mode = KEY_RANDOM;
      core_cycles(40);

      repair_group('{1, 2}, '{b1, b2}, "two errors", 1'b0, 0, 0, 0);
      repair_group('{2, 1}, '{b2, b1}, "two errors reversed", 1'b0, 0, 0, 0);
      repair_group('{1, 2, 3}, '{b1, b2, b3}, "three errors", 1'b0, 0, 0, 0);

      // A fence that waits behind a repair of another bucket in the same tile,
      // and whose own bucket reports an error only after the fence arrived.
      // At four slots the waiting fence goes ahead of the waiting report, so
      // the bucket is never repaired. At five slots a repair load goes ahead
      // of a waiting fence, so the bucket is repaired first when its report
      // waited for the loader, and the fence then sets its bit on that slot.
      // In odd rounds a repair in tile 1 comes first, so that the same-tile
      // repair and the fence use the other spill slot.
      begin
        int waiting_bucket;
        int leads [6];
        leads          = '{8, 28, 14, 32, 20, 36};
        waiting_bucket = reachable_bucket(3);
        while (waiting_bucket == b3) begin
          waiting_bucket = reachable_bucket(3);
        end
        fill_bucket(3, waiting_bucket);
        for (int round = 0; round < 6; round++) begin
          int    tiles [$];
          int    buckets [$];
          int    spills [$];
          int    fixeds [$];
          int    bad;
          int    spill;
          int    fixed;
          string label;
          label = $sformatf("fence %0d cycles after an error in the same tile%s", leads[round],
                            (round % 2 == 1) ? ", another tile first" : "");
          if (round % 2 == 1) begin
            tiles   = '{1, 3};
            buckets = '{b1, b3};
          end
          else begin
            tiles   = '{3};
            buckets = '{b3};
          end
          key_mode = KEY_RANDOM;
          foreach (tiles[i]) begin
            exclude(tiles[i], buckets[i]);
          end
          exclude(3, waiting_bucket);
          core_cycles(LATENCY + 6 + urange(0, FRAME - 1));
          foreach (tiles[i]) begin
            flip_active(tiles[i], urange(0, SLOTS - 1), buckets[i], random_position(), bad, spill, fixed);
            spills.push_back(spill);
            fixeds.push_back(fixed);
          end
          flip_active(3, urange(0, SLOTS - 1), waiting_bucket, random_position(), bad, spill, fixed);
          foreach (tiles[i]) begin
            readmit(tiles[i], buckets[i]);
          end
          aim(tiles, buckets);
          core_cycles(leads[round]);
          fork
            fence_hold(3, waiting_bucket);
          join_none
          // Keys into the fenced bucket start 12 cycles after the fence
          // request, by when the request has crossed into the core
          core_cycles(12);
          readmit(3, waiting_bucket);
          tiles.push_back(3);
          buckets.push_back(waiting_bucket);
          aim(tiles, buckets);
          @(negedge bus.reg_clk);
          while (reg_busy) begin
            @(negedge bus.reg_clk);
          end
          core_cycles(urange(20, 60));
          fence_release(3, waiting_bucket);
          wait_repairs(spills.size(), label, 3000, (SLOTS > 4) ? 1 : 0);
          core_cycles(200);
          check_read(REG_REPAIR_COUNT, {label, ": REPAIR_COUNT"});
          foreach (spills[i]) begin
            state.lines[tiles[i]][buckets[i]].commit(fixeds[i]);
            void'(repair_bound(tiles[i], buckets[i], spills[i], label));
          end
          expect_status_idle(label);
        end
      end

      // A fence while both slots are in use by repairs waits for one
      begin
        int spills [$];
        int fixeds [$];
        key_mode = KEY_RANDOM;
        exclude(1, b1);
        exclude(2, b2);
        core_cycles(LATENCY + 6);
        for (int i = 0; i < 2; i++) begin
          int bad;
          int spill;
          int fixed;
          flip_active(i + 1, urange(0, SLOTS - 1), (i == 0) ? b1 : b2, random_position(), bad, spill, fixed);
          spills.push_back(spill);
          fixeds.push_back(fixed);
        end
        readmit(1, b1);
        readmit(2, b2);
        aim('{1, 2, 0}, '{b1, b2, fenced_bucket});
        while (state.lines[2][b2].first_error_edge < 0) begin
          @(negedge bus.core_clk);
        end
        core_cycles(12);
        fence_hold(0, fenced_bucket);
        wait_repairs(2, "fence waiting for a slot");
        state.lines[1][b1].commit(fixeds[0]);
        state.lines[2][b2].commit(fixeds[1]);
        void'(repair_bound(1, b1, spills[0], "fence waiting for a slot"));
        void'(repair_bound(2, b2, spills[1], "fence waiting for a slot"));
        check_read(REG_FENCE, "FENCE after waiting for a slot");
        core_cycles(30);
        fence_release(0, fenced_bucket);
      end

      // Worst case: software holds one slot, two repairs and a rule write
      fence_hold(0, fenced_bucket);
      for (int i = 0; i < 32; i++) begin
        repair_group('{1, 2}, '{b1, b2}, $sformatf("fence held, two repairs and a rule write, head start %0d", i), 1'b1,
                     0, write_bucket, i);
        while (reg_busy) begin
          @(negedge bus.reg_clk);
        end
      end
      fence_release(0, fenced_bucket);

      // Fence ahead of two reports: the fence's load takes the loader
      // first, so the second repair also waits for the first repair's load,
      // its copy and the release of its slot. The fence's arrival is scanned
      // over a few cycles either side of the reports, and the reports over
      // every position in the frame, which sets the copy's wait for an idle
      // cycle. The worst of the scan is the figure that is judged.
      begin
        race_t      race;
        race_seen_t seen;
        race_seen_t worst_seen;
        int         fence_worst;
        int         worst_offset;
        int         worst_phase;
        int         side_buckets [TILES];
        fence_worst      = 0;
        worst_offset     = 0;
        worst_phase      = 0;
        worst_seen       = '{default: -1};
        race             = no_race();
        race.fence_timed = 1'b1;
        for (int offset = -4; offset <= 1; offset++) begin
          for (int phase = 0; phase < FRAME - 1; phase++) begin
            race.fence_take = offset;
            repair_race('{1, 2}, '{b1, b2}, 0, fenced_bucket, phase, race,
                        $sformatf("fence ahead, offset %0d, frame position %0d", offset, phase), seen);
            if (seen.y_bound > fence_worst) begin
              fence_worst  = seen.y_bound;
              worst_offset = offset;
              worst_phase  = phase;
              worst_seen   = seen;
            end
          end
        end
        race_figure("fence_ahead_repair_cycles", "fence ahead of two reports", fence_worst,
                    $sformatf("fence at offset %0d, reports at frame position %0d", worst_offset, worst_phase));

        // A bucket of each reporting tile for a rule write and for a fence
        for (int t = 1; t <= 2; t++) begin
          side_buckets[t] = reachable_bucket(t);
          while (side_buckets[t] == ((t == 1) ? b1 : b2)) begin
            side_buckets[t] = reachable_bucket(t);
          end
          fill_bucket(t, side_buckets[t]);
        end

        // A rule write to the second repair's tile that reaches the core
        // just ahead of that repair's load, with the fence and the reports
        // of the worst case above. The write is scanned over the cycles
        // before the load that the pins showed there.
        if (worst_seen.y_load < 0) begin
          fail("rule write ahead of the second repair: its load was not seen at the pins in the fence-ahead case");
        end
        else begin
          int write_worst;
          int aimed;
          write_worst       = 0;
          aimed             = 0;
          race.write_timed  = 1'b1;
          race.write_tile   = worst_seen.y_tile;
          race.write_bucket = side_buckets[worst_seen.y_tile];
          race.fence_take   = worst_offset;
          for (int lead = -14; lead <= 2; lead++) begin
            race.write_take = worst_seen.y_load - REPORT_EDGE + lead;
            repair_race('{1, 2}, '{b1, b2}, 0, fenced_bucket, worst_phase, race,
                        $sformatf("fence ahead and a rule write %0d cycles from the second load", lead), seen);
            if (seen.y_load < 0 || REPORT_EDGE + race.write_take < seen.y_load) begin
              aimed++;
            end
            if (seen.y_bound > write_worst) begin
              write_worst = seen.y_bound;
            end
          end
          if (aimed == 0) begin
            fail("rule write ahead of the second repair: no write reached the core before that repair's load");
          end
          race_figure("write_ahead_repair_cycles", "fence ahead and a rule write ahead of the second repair", write_worst,
                      $sformatf("%0d of 17 writes before the second load", aimed));
        end

        // The fence loaded first is on a bucket of the second repair's tile,
        // and its unfence reaches the core once the first repair has copied,
        // so that the unfence's copy waits for the next idle cycle while the
        // second repair waits. One case with the unfence after both repairs
        // shows where the first copy lands, and the unfence is scanned from
        // 12 cycles before it to 10 after.
        begin
          race_seen_t calibration;
          int         fence_tile;
          int         unfence_worst;
          int         aimed;
          fence_tile         = worst_seen.y_tile;
          race.write_timed   = 1'b0;
          race.fence_take    = worst_offset;
          race.unfence_timed = 1'b0;
          repair_race('{1, 2}, '{b1, b2}, fence_tile, side_buckets[fence_tile], worst_phase, race,
                      "fence ahead in the second repair's tile, unfence after both repairs", calibration);
          if (calibration.x_copy < 0) begin
            fail("fence ahead and its unfence: the first repair's copy was not seen at the pins");
          end
          else begin
            unfence_worst      = 0;
            aimed              = 0;
            race.unfence_timed = 1'b1;
            for (int lead = -12; lead <= 10; lead++) begin
              race.unfence_take = calibration.x_copy - REPORT_EDGE + lead;
              repair_race('{1, 2}, '{b1, b2}, fence_tile, side_buckets[fence_tile], worst_phase, race,
                          $sformatf("fence ahead and its unfence %0d cycles from the first copy", lead), seen);
              if (seen.y_tile == fence_tile && race.unfence_take > 0 && REPORT_EDGE + race.unfence_take < seen.y_bound) begin
                aimed++;
              end
              if (seen.y_bound > unfence_worst) begin
                unfence_worst = seen.y_bound;
              end
            end
            if (aimed == 0) begin
              fail("fence ahead and its unfence: no unfence in the second repair's tile reached the core while that repair waited");
            end
            race_figure("fence_unfence_repair_cycles", "fence ahead and its unfence while the second repair waits",
                        unfence_worst, $sformatf("%0d of 23 unfences while the second repair waited", aimed));
          end
        end
      end

      report_after_report(b1, b2);

      // Two reports of one lookup, in every pair of tiles, then two reports
      // held behind a fence's load
      begin
        int joint_bucket;
        joint_bucket = reachable_bucket(0);
        while (joint_bucket == fenced_bucket || joint_bucket == write_bucket) begin
          joint_bucket = reachable_bucket(0);
        end
        fill_bucket(0, joint_bucket);
        reports_of_one_lookup('{joint_bucket, b1, b2, b3});
        reports_behind_fence(fenced_bucket, '{joint_bucket, b1, b2, b3});
      end

      key_mode = KEY_RANDOM;
      core_cycles(40);
      check_read(REG_REPAIR_COUNT, "REPAIR_COUNT after the repairs");
      expect_status_idle("after the repairs");
      drain();
      $display("NOTE %0d repairs measured", repair_bounds);
      $display("FIGURE repair_worst_cycles %0d", repair_worst);
    endtask

    // Bucket X of one tile is looked up at edge n and bucket Y of another
    // at n + 1, each with a bad active word, and Y again from n + 91 in
    // every cycle. Y's report must wait for X's repair rather than be
    // dropped, so that Y is served from the spill slot within 100 cycles
    // of its first flagged lookup. The frame position of n goes round, and
    // the last rounds give X and Y the same bucket index.
    task report_after_report(int b1, int b2);
      int shared;
      int tries;
      shared = reachable_bucket(1);
      for (tries = 0; tries < 1000 && (!reachable(2, shared) || shared == b1 || shared == b2); tries++) begin
        shared = reachable_bucket(1);
      end
      if (tries == 1000) begin
        fail("report in the cycle after another: bench: no bucket index reachable in tiles 1 and 2");
        return;
      end
      fill_bucket(1, shared);
      fill_bucket(2, shared);

      for (int round = 0; round < 6; round++) begin
        int    tiles [2];
        int    buckets [2];
        int    spills [2];
        int    fixeds [2];
        int    first;
        int    bound;
        string label;
        tiles   = (round % 2 == 0) ? '{1, 2} : '{2, 1};
        buckets = (round >= 4) ? '{shared, shared} : (round % 2 == 0) ? '{b1, b2} : '{b2, b1};
        label   = $sformatf("report in the cycle after another, tile %0d bucket %0d after tile %0d bucket %0d", tiles[1],
                            buckets[1], tiles[0], buckets[0]);

        key_mode = KEY_RANDOM;
        foreach (tiles[i]) begin
          exclude(tiles[i], buckets[i]);
        end
        core_cycles(LATENCY + 6);
        foreach (tiles[i]) begin
          int bad;
          flip_active(tiles[i], urange(0, SLOTS - 1), buckets[i], random_position(), bad, spills[i], fixeds[i]);
        end

        // X at n and Y at n + 1, away from the idle cycle
        first = core_edges + 2 * FRAME;
        first = first - first % FRAME + 8 * (round % 4) + 3;
        aim('{tiles[0], tiles[1]}, '{buckets[0], buckets[1]});
        aim_from_edge  = first;
        aim_until_edge = first + 1;
        while (core_edges < first + 4) begin
          @(negedge bus.core_clk);
        end

        // Y alone from n + 91
        aim('{tiles[1]}, '{buckets[1]});
        aim_from_edge  = first + 91;
        aim_until_edge = -1;
        while (core_edges < first + 91 + 140) begin
          @(negedge bus.core_clk);
        end
        wait_repairs(2, label);
        key_mode      = KEY_RANDOM;
        aim_from_edge = 0;
        core_cycles(LATENCY + 2);

        foreach (tiles[i]) begin
          timeline_c line;
          line = state.lines[tiles[i]][buckets[i]];
          line.commit(fixeds[i]);
          if (line.first_error_edge != first + i) begin
            fail($sformatf("%s: bench: tile %0d bucket %0d first reported by the lookup of edge %0d, planned at edge %0d",
                           label, tiles[i], buckets[i], line.first_error_edge, first + i));
          end
          readmit(tiles[i], buckets[i]);
        end
        bound = repair_bound(tiles[1], buckets[1], spills[1], label);
        $display("NOTE %s: first lookups at edges %0d and %0d, the second bucket served from the spill table %0d cycles after its first flagged lookup",
                 label, first, first + 1, bound);
        core_cycles(16);
      end
    endtask

    // A software fence's load holds the first pending report, so the
    // report of the next cycle waits in the second register. X of an even
    // tile is looked up at edge n and Y of an odd tile at n + 1, with the
    // fence taken lead edges before X's report. The key into Y selects
    // another bucket index in the even tile below it, so a report stored
    // with that tile's index would repair a healthy bucket. Each bucket
    // must be repaired once. At five slots each is served from the spill
    // slot within 100 cycles of its first flagged lookup; at four slots the
    // fence's load ahead of both is the listed miss of that limit.
    task reports_behind_fence(int fenced_bucket, int buckets [TILES]);
      int rounds_tile [4];
      int leads [4];
      rounds_tile = '{1, 3, 1, 3};
      leads       = '{-6, -6, -3, -3};
      for (int round = 0; round < 4; round++) begin
        int    tiles [2];
        int    spills [2];
        int    fixeds [2];
        int    report_edge;
        int    sample_ps;
        int    fence_read;
        int    first_read;
        int    bound;
        string label;
        tiles = '{rounds_tile[round] ^ 3, rounds_tile[round]};
        label = $sformatf("report behind a fence load, tile %0d bucket %0d after tile %0d bucket %0d, fence %0d edges ahead",
                          tiles[1], buckets[tiles[1]], tiles[0], buckets[tiles[0]], -leads[round]);

        key_mode = KEY_RANDOM;
        exclude(tiles[0], buckets[tiles[0]]);
        exclude(tiles[1], buckets[tiles[1]]);
        exclude(tiles[1] - 1, buckets[tiles[1]]);
        core_cycles(LATENCY + 6);
        foreach (tiles[i]) begin
          int bad;
          flip_active(tiles[i], urange(0, SLOTS - 1), buckets[tiles[i]], random_position(), bad, spills[i], fixeds[i]);
        end

        // X at n and Y at n + 1, away from the idle cycle
        pin_log_edge.delete();
        pin_log_tile.delete();
        pin_log_copy.delete();
        pin_log_on = 1'b1;
        plan_reports(3 + 8 * round, leads[round], report_edge, sample_ps);
        aim('{tiles[0], tiles[1]}, '{buckets[tiles[0]], buckets[tiles[1]]});
        aim_from_edge  = report_edge;
        aim_until_edge = report_edge + 1;
        timed_access(TIMED_FENCE, 0, fenced_bucket, sample_ps, label);
        while (core_edges < report_edge + 4) begin
          @(negedge bus.core_clk);
        end

        // Both buckets in turn from n + 91
        aim('{tiles[1], tiles[0]}, '{buckets[tiles[1]], buckets[tiles[0]]});
        aim_from_edge  = report_edge + 91;
        aim_until_edge = -1;
        while (core_edges < report_edge + 91 + 60) begin
          @(negedge bus.core_clk);
        end
        while (reg_busy) begin
          @(negedge bus.reg_clk);
        end
        wait_repairs(2, label);
        key_mode      = KEY_RANDOM;
        aim_from_edge = 0;
        core_cycles(LATENCY + 2);
        pin_log_on = 1'b0;
        fence_read = pin_log_first(report_edge - 20, 0, 1'b0);
        first_read = pin_log_first((tiles[0] == 0) ? fence_read : report_edge, tiles[0], 1'b0);
        if (fence_read < 0 || first_read < 0) begin
          fail($sformatf("%s: the fence's load or the first repair's load was not seen at the pins (edges %0d and %0d)",
                         label, fence_read, first_read));
        end

        foreach (tiles[i]) begin
          timeline_c line;
          line = state.lines[tiles[i]][buckets[tiles[i]]];
          line.commit(fixeds[i]);
          if (line.first_error_edge != report_edge + i) begin
            fail($sformatf("%s: bench: tile %0d bucket %0d first reported by the lookup of edge %0d, planned at edge %0d",
                           label, tiles[i], buckets[tiles[i]], line.first_error_edge, report_edge + i));
          end
          bound = repair_bound(tiles[i], buckets[tiles[i]], spills[i], label, SLOTS > 4);
          readmit(tiles[i], buckets[tiles[i]]);
        end
        readmit(tiles[1] - 1, buckets[tiles[1]]);
        $display("NOTE %s: whole-bucket reads of the fence and of the first repair %0d and %0d edges from n, the second bucket served from the spill table %0d cycles after its first flagged lookup",
                 label, fence_read - report_edge, first_read - report_edge, bound);
        check_read(REG_REPAIR_COUNT, {label, ": REPAIR_COUNT"});
        fence_release(0, fenced_bucket);
        core_cycles(16);
      end
    endtask

    // One lookup at edge n reports a bad active word in a bucket of each of
    // two tiles, and keys go only to other buckets until n + 90. From then on
    // the two buckets are looked up in turn, buckets[first] at n + 90. Both
    // reports must be kept, one waiting for the other's repair, so that each
    // bucket is served from the spill slot within 100 cycles of edge n.
    task joint_reports(int tiles [$], int buckets [$], int first, int phase, string label, output int bounds [$]);
      int spills [$];
      int fixeds [$];
      int joint;
      bounds.delete();
      plant_reports(tiles, buckets, spills, fixeds);

      // The joint lookup at position phase of its frame
      joint = core_edges + 2 * FRAME;
      joint = joint - joint % FRAME + phase;
      aim(tiles, buckets);
      aim_from_edge  = joint;
      aim_until_edge = joint;
      joint_edge     = joint;
      joint_error    = 1'b0;
      while (core_edges < joint + 4) begin
        @(negedge bus.core_clk);
      end

      // Both buckets in turn from n + 90
      aim('{tiles[first], tiles[1 - first]}, '{buckets[first], buckets[1 - first]});
      aim_from_edge  = joint + 90;
      aim_until_edge = -1;
      while (core_edges < joint + 90 + 100) begin
        @(negedge bus.core_clk);
      end
      wait_repairs(2, label);
      key_mode      = KEY_RANDOM;
      aim_from_edge = 0;
      joint_edge    = -1;
      core_cycles(LATENCY + 2);

      if (!joint_error) begin
        fail($sformatf("%s: no result_error for the lookup of edge %0d into both buckets", label, joint));
      end
      foreach (tiles[i]) begin
        timeline_c line;
        line = state.lines[tiles[i]][buckets[i]];
        line.commit(fixeds[i]);
        if (line.first_error_edge >= 0 && line.first_error_edge < joint) begin
          fail($sformatf("%s: tile %0d bucket %0d reported by the lookup of edge %0d, before the joint lookup of edge %0d",
                         label, tiles[i], buckets[i], line.first_error_edge, joint));
        end
        if (joint_error) begin
          line.first_error_edge = joint;
        end
        bounds.push_back(repair_bound(tiles[i], buckets[i], spills[i], label, 1'b0));
        readmit(tiles[i], buckets[i]);
      end
      $display("NOTE %s: joint lookup at edge %0d, tile %0d bucket %0d served from the spill table %0d cycles after it, tile %0d bucket %0d %0d cycles",
               label, joint, tiles[0], buckets[0], bounds[0], tiles[1], buckets[1], bounds[1]);
      core_cycles(16);
    endtask

    // Every pair of tiles, either bucket first from n + 90, with the frame
    // position of n going round. Only the worst bucket is judged, so that a
    // miss does not use up the run's error limit before its figures are
    // printed. The rounds run in one loop over a list of the pairs, because
    // the simulator loses the figures kept across nested loops that wait.
    task reports_of_one_lookup(int buckets [TILES]);
      int    lows [$];
      int    highs [$];
      int    worst;
      int    worst_tile;
      int    worst_bucket;
      int    over;
      string worst_label;
      for (int low = 0; low < TILES; low++) begin
        for (int high = low + 1; high < TILES; high++) begin
          lows.push_back(low);
          highs.push_back(high);
        end
      end
      worst = -1;
      over  = 0;
      for (int round = 0; round < 2 * lows.size(); round++) begin
        int    tiles [$];
        int    bounds [$];
        int    first;
        string label;
        tiles = '{lows[round / 2], highs[round / 2]};
        first = round % 2;
        label = $sformatf("two reports of one lookup, tiles %0d and %0d, tile %0d looked up first", tiles[0], tiles[1],
                          tiles[first]);
        joint_reports(tiles, '{buckets[tiles[0]], buckets[tiles[1]]}, first, (7 * round + 3) % (FRAME - 1), label,
                      bounds);
        foreach (bounds[i]) begin
          if (bounds[i] > 100) begin
            over++;
          end
          if (bounds[i] > worst) begin
            worst        = bounds[i];
            worst_tile   = tiles[i];
            worst_bucket = buckets[tiles[i]];
            worst_label  = label;
          end
        end
      end
      $display("NOTE two reports of one lookup: worst %0d cycles, tile %0d bucket %0d, %0d of %0d buckets over 100 cycles",
               worst, worst_tile, worst_bucket, over, 4 * lows.size());
      if (worst > 100) begin
        fail($sformatf("%s: tile %0d bucket %0d served from the spill table %0d cycles after the first error report, limit 100 (%0d of %0d buckets over it)",
                       worst_label, worst_tile, worst_bucket, worst, over, 4 * lows.size()));
      end
    endtask

    // Parity errors in both copies of slot s of bucket b, so that its load
    // fails and enters the failed-load table
    task fail_both_copies(input int t, input int b, output int s);
      int          bad;
      int          spill;
      int          fixed;
      logic [31:0] data;
      s = urange(0, SLOTS - 1);
      exclude(t, b);
      core_cycles(LATENCY + 6);
      flip_shadow(t, s, b, random_position());
      flip_active(t, s, b, random_position(), bad, spill, fixed);
      readmit(t, b);
      aim('{t}, '{b});
      for (int wait_loop = 0; wait_loop < 40; wait_loop++) begin
        reg_read(REG_SHADOW_ERROR, data);
        if (data[16]) begin
          break;
        end
      end
      regs.shadow_loads             = 1;
      regs.shadow_error             = (1 << 16) | (t << 8) | b;
      regs.sticky[ST_SHADOW_PARITY] = 1'b1;
    endtask

    // --------------------------------------------------------------------------
    // Rule write to another bucket while a repair's copy waits
    // --------------------------------------------------------------------------

    // A waiting copy holds the bucket's shadow words in the read-data
    // registers, and a rule write to another bucket of the tile may write a
    // shadow macro meanwhile. The written bucket held no entry and slot s of
    // the repaired bucket holds the lowest of rules that match every key, so
    // a copy that takes the written macro's old word instead loses that rule
    // from every later lookup. The written slot goes round all the slots.
    task write_meets_copy();
      int          t;
      int          b;
      int          phase;
      int          first;
      int          last;
      int          rounds;
      int          waiting;
      int          fixed;
      int          report_edge;
      int          sample_ps;
      tile_round_t calibration;
      tile_round_t seen;

      t = urange(0, TILES - 1);
      b = reachable_bucket(t);
      while (state.fenced[t][b]) begin
        b = reachable_bucket(t);
      end
      choose_quiet();
      write_priority(t, b, 0);

      // The idle cycle just before the fence, so that the copy waits for the next
      phase = urange(0, FRAME - 2);
      for (int i = 0; i < 2; i++) begin
        tile_round_plant(t, b, urange(0, SLOTS - 1), phase, 0, -1, report_edge, sample_ps, fixed);
        tile_round_close(t, b, 1, 0, "rule write meeting a copy, calibration", report_edge, calibration);
        state.lines[t][b].commit(fixed);
        if (calibration.load < 0 || calibration.copy < 0) begin
          fail("rule write meeting a copy: the repair's load or copy was not seen at the pins");
          return;
        end
        phase = idle_phase(calibration.load, 14);
      end
      $display("NOTE rule write meeting a copy: tile %0d bucket %0d, reports at frame position %0d, load at +%0d and copy at +%0d",
               t, b, phase, calibration.load, calibration.copy);

      // Writes taken from the load to just before the copy
      first   = calibration.load - REPORT_EDGE;
      first   = (first < -REPORT_EDGE) ? -REPORT_EDGE : first;
      last    = calibration.copy - REPORT_EDGE - 2;
      rounds  = 0;
      waiting = 0;
      for (int take = first; take <= last; take += 3) begin
        int    s;
        int    w;
        string label;
        s     = rounds % SLOTS;
        label = $sformatf("rule write meeting a copy, slot %0d, write taken at +%0d", s, REPORT_EDGE + take);
        write_priority(t, b, s);
        w = empty_bucket(t);
        stage_entry(make_rule(t, w, random_density()), 1'b0);
        tile_round_plant(t, b, urange(0, SLOTS - 1), phase, take, -1, report_edge, sample_ps, fixed);
        timed_access(TIMED_WRITE, t, w, sample_ps, label, s);
        tile_round_close(t, b, 1, 0, label, report_edge, seen);
        state.lines[t][b].commit(fixed);
        count_rules(1'b1, t, b);
        lookups_into(t, b, FRAME);
        expect_rule_hit(priority_rule(s, s), label);
        count_rules(1'b0, t, b);
        if (seen.load >= 0 && seen.copy >= 0 && REPORT_EDGE + take > seen.load && REPORT_EDGE + take < seen.copy) begin
          waiting++;
        end
        rounds++;
      end
      if (waiting == 0) begin
        fail("rule write meeting a copy: no write reached the core between the repair's load and its copy");
      end
      $display("NOTE rule write meeting a copy: %0d rounds, %0d writes taken between the load and the copy", rounds,
               waiting);
    endtask

    // --------------------------------------------------------------------------
    // Run 4: shadow parity errors
    // --------------------------------------------------------------------------

    task test_shadow();
      int          t;
      int          b;
      int          s;
      int          bad;
      int          spill;
      int          fixed;
      int          b2;
      logic [31:0] data;
      startup();
      configure_selects();
      t = 3;
      b = reachable_bucket(t);
      fill_bucket(t, b);
      b2 = reachable_bucket(2);
      fill_bucket(2, b2);
      populate(12);
      key_mode = KEY_RANDOM;
      core_cycles(40);

      // Errors in both copies of one slot: the load fails and the errors go on
      fail_both_copies(t, b, s);
      check_read(REG_SHADOW_ERROR, "SHADOW_ERROR after the failed load");
      core_cycles(300);
      check_read(REG_REPAIR_COUNT, "REPAIR_COUNT: the bucket is not loaded again");
      expect_status_idle("after the failed load");
      check_read(REG_FENCE, "FENCE after the failed load");
      readback_check(t, s, b);

      // A rewrite of the slot cures both copies
      write_new_rule(t, s, b, random_density());
      check_read(REG_SHADOW_ERROR, "SHADOW_ERROR after the rewrite");
      core_cycles(100);
      readback_check(t, s, b);
      check_read(REG_REPAIR_COUNT, "REPAIR_COUNT after the rewrite");

      // A shadow error in each parity group, the active error in any slot
      for (int g = 0; g < PARITY_BITS; g++) begin
        int shadow_slot;
        int active_slot;
        shadow_slot = urange(0, SLOTS - 1);
        active_slot = urange(0, SLOTS - 1);
        key_mode    = KEY_RANDOM;
        exclude(t, b);
        core_cycles(LATENCY + 6);
        flip_shadow(t, shadow_slot, b, group_position(g));
        flip_active(t, active_slot, b, random_position(), bad, spill, fixed);
        readmit(t, b);
        aim('{t}, '{b});
        for (int wait_loop = 0; wait_loop < 40; wait_loop++) begin
          reg_read(REG_SHADOW_ERROR, data);
          if (data[16]) begin
            break;
          end
        end
        regs.shadow_loads++;
        regs.shadow_error = (1 << 16) | (t << 8) | b;
        check_read(REG_SHADOW_ERROR, $sformatf("SHADOW_ERROR for parity group %0d", g));
        core_cycles(40);
        check_read(REG_REPAIR_COUNT, $sformatf("REPAIR_COUNT for parity group %0d", g));
        key_mode = KEY_RANDOM;
        exclude(t, b);
        core_cycles(LATENCY + 2);
        write_new_rule(t, shadow_slot, b, random_density());
        if (active_slot != shadow_slot) begin
          write_new_rule(t, active_slot, b, random_density());
        end
        check_read(REG_SHADOW_ERROR, $sformatf("SHADOW_ERROR after the rewrite for parity group %0d", g));
        readmit(t, b);
        aim('{t}, '{b});
        core_cycles(40);
      end
      check_read(REG_REPAIR_COUNT, "REPAIR_COUNT after the parity groups");

      // W1C and write-to-clear behaviour
      clear_sticky(32'h1 << ST_SHADOW_PARITY);
      expect_status_idle("after clearing SHADOW_PARITY");
      reg_store(REG_REPAIR_COUNT, 32'h1234_5678);
      regs.shadow_loads = 0;
      check_read(REG_REPAIR_COUNT, "REPAIR_COUNT after a write");

      // Errors in both copies with a rule write to another slot waiting for the load
      s = urange(0, SLOTS - 1);
      key_mode = KEY_RANDOM;
      exclude(t, b);
      core_cycles(LATENCY + 6);
      flip_shadow(t, s, b, random_position());
      flip_active(t, s, b, random_position(), bad, spill, fixed);
      readmit(t, b);
      aim('{t}, '{b});
      core_cycles(urange(0, 6));
      write_new_rule(t, (s + 1) % SLOTS, b, random_density());
      core_cycles(200);
      regs.shadow_loads             = 1;
      regs.sticky[ST_SHADOW_PARITY] = 1'b1;
      reg_read(REG_SHADOW_ERROR, data);
      if (data != 0 && data != ((1 << 16) | (t << 8) | b)) begin
        fail($sformatf("SHADOW_ERROR %h after a load failure with a rule write waiting", data));
      end
      regs.shadow_error = data;
      check_read(REG_REPAIR_COUNT, "REPAIR_COUNT with a rule write waiting");
      expect_status_idle("after the load with a rule write waiting");

      // A software fence waiting on the same kind of bucket fails
      key_mode = KEY_RANDOM;
      exclude(2, b2);
      core_cycles(LATENCY + 6);
      begin
        int s2;
        s2 = urange(0, SLOTS - 1);
        flip_shadow(2, s2, b2, random_position());
        flip_active(2, s2, b2, random_position(), bad, spill, fixed);
        readmit(2, b2);
        aim('{2}, '{b2});
        core_cycles(urange(0, 6));
        reg_store(REG_FENCE, (1 << 16) | (2 << 12) | b2);
        core_cycles(200);
        regs.sticky[ST_SHADOW_PARITY] = 1'b1;
        regs.sticky[ST_FENCE_FAILED]  = 1'b1;
        regs.shadow_error             = (1 << 16) | (2 << 8) | b2;
        expect_status_idle("after a fence whose load found a shadow error");
        check_read(REG_SHADOW_ERROR, "SHADOW_ERROR after the failed fence");
        check_read(REG_FENCE, "FENCE after the failed fence");
        reg_read(REG_REPAIR_COUNT, data);
        if (data[15:0] != 0 || data[31:16] < 2 || data[31:16] > 3) begin
          fail($sformatf("REPAIR_COUNT %h after the failed fence, expected no repairs and 2 or 3 failed loads", data));
        end
        regs.shadow_loads = data[31:16];

        // Rewrite cures the bucket; the fence then holds
        write_new_rule(2, s2, b2, random_density());
        write_new_rule(t, s, b, random_density());
        regs.shadow_error = '0;
        check_read(REG_SHADOW_ERROR, "SHADOW_ERROR after the rewrites");
        clear_sticky((32'h1 << ST_FENCE_FAILED) | (32'h1 << ST_SHADOW_PARITY));
        fence_hold(2, b2);
        check_read(REG_FENCE, "FENCE held");
        expect_status_idle("fence held after the cure");
        core_cycles(60);
        fence_release(2, b2);
        expect_status_idle("after the unfence");
      end

      reg_store(REG_SHADOW_ERROR, 32'h0);
      check_read(REG_SHADOW_ERROR, "SHADOW_ERROR after a write");
      write_meets_copy();
      key_mode = KEY_RANDOM;
      core_cycles(60);
      drain();
      starved_accesses();
      drain();
    endtask

    // --------------------------------------------------------------------------
    // Register accesses while failed repair loads repeat
    // --------------------------------------------------------------------------

    // Longest wait of each access, from the reg_clk edge that samples the
    // request to the one that raises reg_ack, as reg_clk cycles plus
    // core_clk cycles (Mafikeng-TCAM Interface Specification, sections 1.3
    // and 7)
    localparam int READBACK_WAIT_REG     = 10;
    localparam int READBACK_WAIT_CORE    = (SLOTS > 4) ? 141 : 149;
    localparam int SELECT_READ_WAIT_REG  = 10;
    localparam int SELECT_READ_WAIT_CORE = (SLOTS > 4) ? 39 : 51;
    localparam int FENCE_WAIT_REG        = 10;
    localparam int FENCE_WAIT_CORE       = (SLOTS > 4) ? 150 : 101;
    localparam int UNFENCE_WAIT_REG      = 10;
    localparam int UNFENCE_WAIT_CORE     = (SLOTS > 4) ? 182 : 119;

    // An access still waiting this long with keys running is taken as hung,
    // and the keys stop so that it can complete
    localparam int STALL_CORE_CYCLES     = 2000;

    // Accesses that are timed
    localparam int TIMED_READBACK        = 0;
    localparam int TIMED_SELECT_READ     = 1;
    localparam int TIMED_FENCE_SET       = 2;
    localparam int TIMED_FENCE_CLEAR     = 3;

    bit bounded_done;

    // One access of kind against its bound. A readback's words are checked
    // only when the memories' contents are known.
    task bounded_access(int kind, int t, int s, int b, string label);
      string name;
      int    wait_reg;
      int    wait_core;
      int    keys;
      real   bound;
      real   sample_time;
      real   edge_time;
      real   waited;
      bit    acked;
      bit    stalled;
      case (kind)
        TIMED_READBACK: begin
          name      = $sformatf("READBACK_COMMAND of tile %0d slot %0d bucket %0d", t, s, b);
          wait_reg  = READBACK_WAIT_REG;
          wait_core = READBACK_WAIT_CORE;
        end
        TIMED_SELECT_READ: begin
          name      = $sformatf("read of SELECT_LOW(%0d)", t);
          wait_reg  = SELECT_READ_WAIT_REG;
          wait_core = SELECT_READ_WAIT_CORE;
        end
        TIMED_FENCE_SET: begin
          name      = $sformatf("fence of tile %0d bucket %0d", t, b);
          wait_reg  = FENCE_WAIT_REG;
          wait_core = FENCE_WAIT_CORE;
        end
        default: begin
          name      = $sformatf("unfence of tile %0d bucket %0d", t, b);
          wait_reg  = UNFENCE_WAIT_REG;
          wait_core = UNFENCE_WAIT_CORE;
        end
      endcase
      bound = wait_reg * reg_period + wait_core * core_period;
      keys  = key_mode;

      bounded_done = 1'b0;
      fork
        begin
          case (kind)
            TIMED_READBACK: begin
              if (contents_unknown) begin
                reg_store(REG_READBACK_COMMAND, (t << 12) | (s << 8) | b);
                regs.readback_command = ((t << 12) | (s << 8) | b) & COMMAND_READ_MASK;
              end
              else begin
                readback_check(t, s, b);
              end
            end
            TIMED_SELECT_READ: check_read(REG_SELECT_BASE + 2 * t, label);
            TIMED_FENCE_SET:   fence_hold(t, b, 3000);
            default:           fence_release(t, b, 3000);
          endcase
          bounded_done = 1'b1;
        end
      join_none

      // From the edge that samples the request to the first reg_ack
      wait (bus.reg_req === 1'b1);
      @(posedge bus.reg_clk);
      sample_time = $realtime;
      acked       = 1'b0;
      stalled     = 1'b0;
      waited      = 0.0;
      while (!acked) begin
        @(posedge bus.reg_clk);
        edge_time = $realtime;
        @(negedge bus.reg_clk);
        if (bus.reg_ack === 1'b1) begin
          acked  = 1'b1;
          waited = edge_time - sample_time;
        end
        else if (!stalled && $realtime - sample_time > STALL_CORE_CYCLES * core_period) begin
          stalled = 1'b1;
          fail($sformatf("%s: time-out, no reg_ack for the %s %0d core_clk cycles after its request, bound %0d reg_clk and %0d core_clk cycles (%0.1f ns); key_valid is held low from here",
                         label, name, STALL_CORE_CYCLES, wait_reg, wait_core, bound));
          key_mode = KEY_OFF;
        end
      end
      $display("NOTE %s: %s acknowledged %0.1f ns after its request, %0d reg_clk and %0d core_clk cycles%s",
               label, name, waited, int'(waited / (reg_period + reg_drift)), int'(waited / core_period),
               stalled ? string'(", once key_valid was held low") : string'(""));
      if (!stalled && waited > bound + 0.001) begin
        fail($sformatf("%s: %s acknowledged %0.1f ns after its request, bound %0d reg_clk and %0d core_clk cycles (%0.1f ns)",
                       label, name, waited, wait_reg, wait_core, bound));
      end
      while (!bounded_done) begin
        @(negedge bus.reg_clk);
      end
      key_mode = keys;
    endtask

    // Six buckets from 192 to 255 whose active and shadow words of one slot
    // fail parity, three in tile 0 indexed by key bits [7:0] and three in
    // tile 1 by key bits [15:8], or all six in tile 2 by key bits [7:0],
    // the tile of the fence. The other tiles index by constant 0. Keys
    // cycle over the six buckets at 31 of every 32 cycles, so that failed
    // loads push each other out of the failed-load table and repeat.
    task starved_accesses();
      int low_fields [SELECT_FIELDS];
      int high_fields [SELECT_FIELDS];
      int none_fields [SELECT_FIELDS];
      for (int i = 0; i < SELECT_FIELDS; i++) begin
        low_fields[i]  = i;
        high_fields[i] = 8 + i;
        none_fields[i] = 63;
      end

      for (int layout = 0; layout < 2; layout++) begin
        int    tiles [$];
        int    buckets [$];
        int    slots [$];
        int    readback_bucket;
        int    fence_bucket;
        string label;
        label = (layout == 0) ? "accesses while failed loads repeat in tiles 0 and 1" :
                                "accesses while failed loads repeat in tile 2, the tile of the fence";
        key_mode = KEY_RANDOM;
        if (layout == 0) begin
          set_select(0, low_fields);
          set_select(1, high_fields);
          set_select(2, none_fields);
        end
        else begin
          set_select(0, none_fields);
          set_select(1, none_fields);
          set_select(2, low_fields);
        end
        set_select(3, none_fields);

        // Bad buckets, kept out of the traffic until both copies fail
        for (int i = 0; i < 6; i++) begin
          int t;
          int b;
          bit taken;
          t = (layout == 0) ? i / 3 : 2;
          do begin
            b     = urange(192, 255);
            taken = 1'b0;
            foreach (tiles[j]) begin
              taken = taken || (tiles[j] == t && buckets[j] == b);
            end
          end while (taken || state.fenced[t][b]);
          tiles.push_back(t);
          buckets.push_back(b);
          slots.push_back(urange(0, SLOTS - 1));
          exclude(t, b);
        end
        core_cycles(LATENCY + 6);
        foreach (tiles[i]) begin
          int bad;
          int spill;
          int fixed;
          flip_shadow(tiles[i], slots[i], buckets[i], random_position());
          flip_active(tiles[i], slots[i], buckets[i], random_position(), bad, spill, fixed);
        end
        foreach (tiles[i]) begin
          readmit(tiles[i], buckets[i]);
        end
        aim(tiles, buckets);
        core_cycles(300);

        // One access at a time, each with the loads repeating again
        readback_bucket = urange(0, 191);
        fence_bucket    = (layout == 0) ? 0 : urange(0, 191);
        bounded_access(TIMED_READBACK, 3, 1, readback_bucket, label);
        core_cycles(100);
        bounded_access(TIMED_FENCE_SET, 2, 0, fence_bucket, label);
        core_cycles(100);
        bounded_access(TIMED_FENCE_CLEAR, 2, 0, fence_bucket, label);
        core_cycles(100);
        bounded_access(TIMED_SELECT_READ, 1, 0, 0, label);

        // The bad slots rewritten with no keys running
        key_mode = KEY_OFF;
        core_cycles(LATENCY + REPAIR_SETTLE);
        foreach (tiles[i]) begin
          write_new_rule(tiles[i], slots[i], buckets[i], random_density());
        end
      end

      // Registers and selects as before
      reg_store(REG_SHADOW_ERROR, 32'h0);
      reg_store(REG_REPAIR_COUNT, 32'h0);
      regs.shadow_error = '0;
      regs.repairs      = 0;
      regs.shadow_loads = 0;
      clear_sticky(32'h1 << ST_SHADOW_PARITY);
      expect_status_idle("after the accesses while failed loads repeat");
      set_select(0, low_fields);
      configure_selects();
      key_mode = KEY_RANDOM;
      core_cycles(60);
    endtask

    // --------------------------------------------------------------------------
    // Every slot and the priority among them
    // --------------------------------------------------------------------------

    // Rule IDs of the hits of lookups into one bucket, while a check needs them
    bit rule_counting;
    int count_tile;
    int count_bucket;
    int rule_hits [int];

    // Aimed keys also steer the other tiles into buckets with no valid entry,
    // so that the aimed bucket's rule is the one at the result pins
    bit quiet_others;
    int quiet_bucket [TILES];

    function void count_rules(bit on, int t, int b);
      rule_counting = on;
      count_tile    = t;
      count_bucket  = b;
      rule_hits.delete();
    endfunction

    function int empty_bucket(int u);
      for (int tries = 0; tries < 1000; tries++) begin
        int b;
        bit empty;
        b     = reachable_bucket(u);
        empty = !excluded.exists(u * BUCKETS + b) && !state.fenced[u][b];
        for (int s = 0; s < SLOTS; s++) begin
          if (state.active[u][s][b][VALID_BIT] || state.shadow[u][s][b][VALID_BIT]) begin
            empty = 1'b0;
          end
        end
        if (empty) begin
          return b;
        end
      end
      fail($sformatf("bench: no empty bucket found in tile %0d", u));
      return 0;
    endfunction

    function key_t quiet_key(key_t key, int t);
      for (int u = 0; u < TILES; u++) begin
        if (u != t) begin
          key = steer_key(key, u, quiet_bucket[u]);
        end
      end
      return key;
    endfunction

    function void choose_quiet();
      for (int u = 0; u < TILES; u++) begin
        quiet_bucket[u] = empty_bucket(u);
      end
    endfunction

    // Quiet lookups into bucket b of tile t for a while, then until their
    // results are in
    task lookups_into(int t, int b, int cycles);
      quiet_others = 1'b1;
      aim('{t}, '{b});
      core_cycles(cycles);
      key_mode     = KEY_RANDOM;
      quiet_others = 1'b0;
      core_cycles(LATENCY + 2);
    endtask

    function void expect_rule_hit(int rule, string label);
      if (!rule_hits.exists(rule)) begin
        fail($sformatf("%s: no lookup into the bucket returned rule %0d", label, rule));
      end
      else begin
        $display("NOTE %s: %0d lookups returned rule %0d", label, rule_hits[rule], rule);
      end
    endfunction

    // Every slot of the bucket gets a rule that only its own value matches,
    // is read back and is looked up
    task every_slot(int t, int b);
      choose_quiet();
      for (int s = 0; s < SLOTS; s++) begin
        entry_t entry;
        entry                        = make_rule(t, b, 100);
        entry[VALUE_LSB +: KEY_BITS] = quiet_key(entry[VALUE_LSB +: KEY_BITS], t);
        write_rule(t, s, b, entry);
      end
      for (int s = 0; s < SLOTS; s++) begin
        readback_check(t, s, b);
      end
      count_rules(1'b1, t, b);
      lookups_into(t, b, 8 * FRAME);
      for (int s = 0; s < SLOTS; s++) begin
        expect_rule_hit(int'(state.shadow[t][s][b][RULE_LSB +: RULE_BITS]),
                        $sformatf("every slot, tile %0d bucket %0d slot %0d", t, b, s));
      end
      count_rules(1'b0, t, b);
    endtask

    // Rules of the bucket that match every key, the lowest rule ID in slot
    // low and the others in turn after it
    function int priority_rule(int low, int s);
      return 1 + low * SLOTS + (s - low + SLOTS) % SLOTS;
    endfunction

    task write_priority(int t, int b, int low);
      for (int s = 0; s < SLOTS; s++) begin
        write_rule(t, s, b, make_entry(random_key(), '0, priority_rule(low, s), 1'b1));
      end
    endtask

    // The lowest rule ID wins among all slots, with the lowest in each slot
    // in turn, from the tile and from the spill table. The next order is
    // written while the bucket is fenced, so the unfence shows it at once.
    task slot_priority(int t, int b);
      choose_quiet();
      write_priority(t, b, 0);
      for (int low = 0; low < SLOTS; low++) begin
        string label;
        label = $sformatf("priority of tile %0d bucket %0d, lowest rule in slot %0d", t, b, low);
        count_rules(1'b1, t, b);
        lookups_into(t, b, 2 * FRAME);
        expect_rule_hit(priority_rule(low, low), {label, " from the tile"});
        fence_hold(t, b);
        count_rules(1'b1, t, b);
        lookups_into(t, b, 2 * FRAME);
        expect_rule_hit(priority_rule(low, low), {label, " from the spill table"});
        write_priority(t, b, (low + 1) % SLOTS);
        fence_release(t, b);
      end
      count_rules(1'b0, t, b);
    endtask

    // --------------------------------------------------------------------------
    // Run 5: software fences
    // --------------------------------------------------------------------------

    task test_fence();
      int t;
      int b;
      int other_tile;
      int other_bucket;
      int with_repair;
      startup();
      configure_selects();
      t = 0;
      b = reachable_bucket(t);
      fill_bucket(t, b);
      other_tile   = 2;
      other_bucket = reachable_bucket(other_tile);
      fill_bucket(other_tile, other_bucket);
      populate(12);

      // Every slot, and the priority among them
      begin
        int slot_bucket;
        int priority_bucket;
        slot_bucket = reachable_bucket(1);
        every_slot(1, slot_bucket);
        priority_bucket = reachable_bucket(3);
        slot_priority(3, priority_bucket);
      end

      // Two buckets in the spill table: software holds a fence on one and
      // updates it unseen, while a repair loads a bucket of another tile
      // into the other slot. Lookups into both are checked throughout.
      begin
        string label;
        int    bad;
        int    spill;
        int    fixed;
        label = "two buckets in the spill table";
        fence_hold(t, b);
        for (int s = 0; s < SLOTS; s++) begin
          write_new_rule(t, s, b, random_density());
        end
        key_mode = KEY_RANDOM;
        exclude(other_tile, other_bucket);
        core_cycles(LATENCY + 6 + urange(0, FRAME - 1));
        flip_active(other_tile, urange(0, SLOTS - 1), other_bucket, random_position(), bad, spill, fixed);
        readmit(other_tile, other_bucket);
        aim('{t, other_tile}, '{b, other_bucket});
        wait_repairs(1, label);
        state.lines[other_tile][other_bucket].commit(fixed);
        void'(repair_bound(other_tile, other_bucket, spill, label));
        core_cycles(40);
        fence_release(t, b);
        expect_status_idle({label, ": STATUS after the unfence"});
      end

      // Atomic update under full-rate traffic into the bucket
      aim('{t}, '{b});
      core_cycles(40);
      for (int i = 0; i < 3; i++) begin
        core_cycles(urange(0, FRAME));
        fence_hold(t, b);
        check_read(REG_FENCE, "FENCE held");
        check_status("fence held");
        for (int s = 0; s < SLOTS; s++) begin
          write_new_rule(t, s, b, random_density());
        end
        readback_check(t, urange(0, SLOTS - 1), b);
        core_cycles(urange(0, 40));
        fence_release(t, b);
        check_read(REG_FENCE, "FENCE released");
        core_cycles(30);
      end

      // A second fence while one is held, and unfences of buckets not held
      fence_hold(t, b);
      aim('{t, other_tile}, '{b, other_bucket});
      fence_rejected(other_tile, other_bucket, 1'b1, "second fence");
      check_status("after the second fence");
      check_read(REG_FENCE, "FENCE after the second fence");
      fence_rejected(t, b, 1'b1, "fence of the held bucket again");
      fence_rejected(other_tile, other_bucket, 1'b0, "unfence of a bucket not held");
      check_status("after the rejected fences");
      clear_sticky(32'h1 << ST_FENCE_REJECTED);
      check_status("after clearing FENCE_REJECTED");
      write_new_rule(other_tile, 1, other_bucket, random_density());
      fence_release(t, b);
      fence_rejected(t, b, 1'b0, "unfence with no fence held");
      clear_sticky(32'h1 << ST_FENCE_REJECTED);
      expect_status_idle("after the fence checks");

      // Fence of a bucket under repair, with rewrites made visible at the unfence
      with_repair = 0;
      for (int i = 0; i < 10; i++) begin
        int          s;
        int          bad;
        int          spill;
        int          fixed;
        logic [31:0] data;
        int          count_before;
        s        = urange(0, SLOTS - 1);
        key_mode = KEY_RANDOM;
        exclude(t, b);
        core_cycles(LATENCY + 6 + urange(0, FRAME - 1));
        flip_active(t, s, b, random_position(), bad, spill, fixed);
        readmit(t, b);
        aim('{t}, '{b});
        core_cycles(3 * i);
        fence_hold(t, b);
        if (i % 4 != 3) begin
          for (int k = 0; k < SLOTS; k++) begin
            write_new_rule(t, k, b, random_density());
          end
        end
        core_cycles(urange(0, 30));
        fence_release(t, b);
        core_cycles(80);
        count_before = regs.repairs;
        reg_read(REG_REPAIR_COUNT, data);
        if (data[15:0] != count_before && data[15:0] != count_before + 1) begin
          fail($sformatf("REPAIR_COUNT %h after a fence on a bucket with an error, expected %0d or %0d repairs",
                         data, count_before, count_before + 1));
        end
        if (data[15:0] == count_before + 1) begin
          with_repair++;
        end
        regs.repairs = data[15:0];
        expect_status_idle($sformatf("after fence on a bucket under repair %0d", i));
      end
      $display("NOTE fence on a bucket under repair: %0d of 10 rounds had a repair of their own", with_repair);

      // An unfence issued while a repair of another bucket in the same tile
      // loads, over a range of delays after the error
      begin
        int repair_bucket;
        repair_bucket = reachable_bucket(t);
        while (repair_bucket == b) begin
          repair_bucket = reachable_bucket(t);
        end
        fill_bucket(t, repair_bucket);
        for (int head_start = 4; head_start <= 20; head_start += 4) begin
          int    s;
          int    bad;
          int    spill;
          int    fixed;
          string label;
          label = $sformatf("unfence %0d cycles after an error in the same tile", head_start);
          s     = urange(0, SLOTS - 1);
          fence_hold(t, b);
          key_mode = KEY_RANDOM;
          exclude(t, repair_bucket);
          core_cycles(LATENCY + 6 + urange(0, FRAME - 1));
          flip_active(t, s, repair_bucket, random_position(), bad, spill, fixed);
          readmit(t, repair_bucket);
          aim('{t, t}, '{repair_bucket, b});
          core_cycles(head_start);
          fence_release(t, b);
          wait_repairs(1, label);
          state.lines[t][repair_bucket].commit(fixed);
          void'(repair_bound(t, repair_bucket, spill, label));
          readback_check(t, s, repair_bucket);
          expect_status_idle(label);
        end
      end

      // Unfence while a second repair waits: software holds a fence on a
      // bucket of one of two tiles whose errors one lookup reports, so the
      // first repair takes the free slot and the second waits for it. The
      // unfence reaches the core after the first repair's copy, so that its
      // own copy waits for the next idle cycle. The reports are first placed
      // at every position of the frame with the unfence after both repairs,
      // which shows at the pins where the first copy lands. At the position
      // with the latest copy the unfence's arrival is then scanned from 12
      // cycles before that copy to 10 after, with the fence in the second
      // repair's tile.
      begin
        int         report_buckets [$];
        int         fence_buckets [TILES];
        race_t      race;
        race_seen_t seen;
        race_seen_t latest;
        int         latest_phase;
        for (int u = 1; u <= 2; u++) begin
          int report_bucket;
          report_bucket = reachable_bucket(u);
          while (u == other_tile && report_bucket == other_bucket) begin
            report_bucket = reachable_bucket(u);
          end
          fence_buckets[u] = reachable_bucket(u);
          while (fence_buckets[u] == report_bucket || (u == other_tile && fence_buckets[u] == other_bucket)) begin
            fence_buckets[u] = reachable_bucket(u);
          end
          report_buckets.push_back(report_bucket);
          fill_bucket(u, report_bucket);
          fill_bucket(u, fence_buckets[u]);
        end
        race         = no_race();
        latest       = '{default: -1};
        latest_phase = 0;
        for (int phase = 0; phase < FRAME - 1; phase++) begin
          repair_race('{1, 2}, report_buckets, 2, fence_buckets[2], phase, race,
                      $sformatf("fence held, unfence after both repairs, frame position %0d", phase), seen);
          if (seen.x_copy > latest.x_copy) begin
            latest       = seen;
            latest_phase = phase;
          end
        end
        if (latest.x_copy < 0) begin
          fail("unfence while a second repair waits: the first repair's copy was not seen at the pins");
        end
        else begin
          int unfence_worst;
          int aimed;
          unfence_worst      = 0;
          aimed              = 0;
          race.unfence_timed = 1'b1;
          for (int lead = -12; lead <= 10; lead++) begin
            race.unfence_take = latest.x_copy - REPORT_EDGE + lead;
            repair_race('{1, 2}, report_buckets, latest.y_tile, fence_buckets[latest.y_tile], latest_phase, race,
                        $sformatf("fence held, unfence %0d cycles from the first copy", lead), seen);
            if (seen.y_tile == latest.y_tile && race.unfence_take > 0 && REPORT_EDGE + race.unfence_take < seen.y_bound) begin
              aimed++;
            end
            if (seen.y_bound > unfence_worst) begin
              unfence_worst = seen.y_bound;
            end
          end
          if (aimed == 0) begin
            fail("unfence while a second repair waits: no unfence in the second repair's tile reached the core while that repair waited");
          end
          race_figure("unfence_repair_cycles", "unfence while a second repair waits", unfence_worst,
                      $sformatf("reports at frame position %0d, %0d of 23 unfences while the second repair waited", latest_phase,
                                aimed));
        end
      end

      unfence_meets_copy();
      fence_meets_report();

      key_mode = KEY_RANDOM;
      core_cycles(40);
      drain();
      $display("FIGURE repair_worst_cycles %0d", repair_worst);
    endtask

    // --------------------------------------------------------------------------
    // Software fences meeting a repair in their own tile
    // --------------------------------------------------------------------------

    // Software holds a fence on bucket a of a tile and gives it a new rule,
    // and its unfence reaches the core while a repair of bucket b of the same
    // tile is between its load and its copy. The spine sends no second
    // COPY_CLEAR to a tile before the first is done, so both copies are made,
    // one after the other. The unfence is scanned from the load to 2 edges
    // after the copy, at the frame position that makes the copy wait longest.
    task unfence_meets_copy();
      int          t;
      int          a;
      int          b;
      int          phase;
      int          between;
      int          fixed;
      int          report_edge;
      int          sample_ps;
      tile_round_t calibration;
      tile_round_t seen;

      t = urange(0, TILES - 1);
      a = reachable_bucket(t);
      b = reachable_bucket(t);
      while (b == a) begin
        b = reachable_bucket(t);
      end
      fill_bucket(t, a);
      fill_bucket(t, b);
      choose_quiet();

      phase = urange(0, FRAME - 2);
      for (int i = 0; i < 2; i++) begin
        fence_hold(t, a);
        tile_round_plant(t, b, urange(0, SLOTS - 1), phase, 0, a, report_edge, sample_ps, fixed);
        tile_round_close(t, b, 1, 0, "unfence meeting a copy, calibration", report_edge, calibration);
        state.lines[t][b].commit(fixed);
        fence_release(t, a);
        if (calibration.load < 0 || calibration.copy < 0) begin
          fail("unfence meeting a copy: the repair's load or copy was not seen at the pins");
          return;
        end
        phase = idle_phase(calibration.load, 14);
      end
      $display("NOTE unfence meeting a copy: tile %0d buckets %0d and %0d, reports at frame position %0d, load at +%0d and copy at +%0d",
               t, a, b, phase, calibration.load, calibration.copy);

      between = 0;
      for (int take = calibration.load - REPORT_EDGE; take <= calibration.copy - REPORT_EDGE + 2; take++) begin
        string label;
        label = $sformatf("unfence of tile %0d bucket %0d taken at +%0d, a repair of bucket %0d", t, a, REPORT_EDGE + take, b);
        fence_hold(t, a);
        write_new_rule(t, urange(0, SLOTS - 1), a, random_density());
        tile_round_plant(t, b, urange(0, SLOTS - 1), phase, take, a, report_edge, sample_ps, fixed);
        timed_access(TIMED_UNFENCE, t, a, sample_ps, label);
        tile_round_close(t, b, 1, 0, label, report_edge, seen);
        state.lines[t][b].commit(fixed);
        if (seen.copies != 2 || seen.reads != 3) begin
          fail($sformatf("%s: %0d whole-bucket reads and %0d copies in the tile, expected the repair's load and the two copies, 3 and 2",
                         label, seen.reads, seen.copies));
        end
        if (REPORT_EDGE + take > seen.load && REPORT_EDGE + take < seen.copy) begin
          between++;
        end
      end
      if (between == 0) begin
        fail("unfence meeting a copy: no unfence reached the core between the repair's load and its copy");
      end
      $display("NOTE unfence meeting a copy: %0d unfences between the repair's load and its copy", between);
    endtask

    // A software fence of a bucket whose first parity report is taken from
    // 8 edges after the fence to 8 edges before it. Whichever comes first,
    // the bucket is loaded once: a repair load leaves the fence to set its
    // bit on that slot, and a fence load leaves the report nothing to
    // repair. A repair also copies, so up to the unfence each round has one
    // whole-bucket read more than copies, and a copy for each repair counted.
    task fence_meets_report();
      int t;
      int b;
      int phase;
      int with_repair;

      t = urange(0, TILES - 1);
      b = reachable_bucket(t);
      fill_bucket(t, b);
      choose_quiet();
      phase       = urange(0, FRAME - 2);
      with_repair = 0;
      for (int take = -8; take <= 8; take++) begin
        string       label;
        int          fixed;
        int          report_edge;
        int          sample_ps;
        int          repairs;
        int          reads;
        int          copies;
        tile_round_t seen;
        label   = $sformatf("fence of tile %0d bucket %0d taken %0d edges from its first report", t, b, take);
        repairs = regs.repairs;
        tile_round_plant(t, b, urange(0, SLOTS - 1), phase, take, -1, report_edge, sample_ps, fixed);
        timed_access(TIMED_FENCE, t, b, sample_ps, label);
        while (reg_busy) begin
          @(negedge bus.reg_clk);
        end
        wait_repairs(0, label, 3000, 1);
        repairs = regs.repairs - repairs;
        reads   = 0;
        copies  = 0;
        foreach (pin_log_edge[i]) begin
          if (pin_log_tile[i] == t) begin
            if (pin_log_copy[i]) begin
              copies++;
            end
            else begin
              reads++;
            end
          end
        end
        if (reads - copies != 1 || copies != repairs) begin
          fail($sformatf("%s: %0d whole-bucket reads, %0d copies and %0d repairs counted before the unfence, expected one load and a copy for each repair",
                         label, reads, copies, repairs));
        end
        with_repair += repairs;
        fence_release(t, b);
        tile_round_close(t, b, 0, 0, label, report_edge, seen);
      end
      $display("NOTE fence meeting its bucket's first report: %0d of 17 rounds repaired the bucket first", with_repair);
    endtask

    // --------------------------------------------------------------------------
    // Run 6: BIST under traffic and with a repair in progress
    // --------------------------------------------------------------------------

    task test_bist();
      int          t;
      int          b;
      int          bad;
      int          spill;
      int          fixed;
      int          fenced_bucket;
      int          stuck_tile;
      int          stuck_copy;
      int          stuck_slot;
      logic [31:0] expected;
      startup();
      configure_selects();
      t = 1;
      b = reachable_bucket(t);
      fill_bucket(t, b);
      fenced_bucket = reachable_bucket(3);
      fill_bucket(3, fenced_bucket);
      populate(24);
      key_mode = KEY_RANDOM;
      core_cycles(40);
      fence_hold(3, fenced_bucket);

      // A repair in progress when the start arrives
      exclude(t, b);
      core_cycles(LATENCY + 6);
      flip_active(t, urange(0, SLOTS - 1), b, random_position(), bad, spill, fixed);
      readmit(t, b);
      aim('{t, 0, 2}, '{b, reachable_bucket(0), reachable_bucket(2)});
      while (state.lines[t][b].first_error_edge < 0) begin
        @(negedge bus.core_clk);
      end

      stuck_tile = 2;
      stuck_copy = 1;
      stuck_slot = 1;
      tcam_sram_fault::plant_stuck(macro_pattern(stuck_tile, stuck_slot, stuck_copy), 37, 1'b0);
      expected = 32'h1 << (stuck_tile * MACROS_PER_TILE + stuck_copy * SLOTS + stuck_slot);

      // The last macro fails too, the top bit of BIST_RESULT or of BIST_RESULT_HIGH
      tcam_sram_fault::plant_stuck(macro_name(MACROS - 1), 37, 1'b0);
      if (MACROS > 32) begin
        expected_fail_high = 32'h1 << (MACROS - 1 - 32);
      end
      else begin
        expected = expected | (32'h1 << (MACROS - 1));
      end
      status_dontcare = status_dontcare | (32'h1 << ST_BIST_FAIL);
      run_bist(expected, "BIST under traffic", 1'b1, 1'b1);
      status_dontcare = 32'h1 << ST_REPAIR_ACTIVE;
      tcam_sram_fault::clear_stuck();
      regs.repairs = -1;
      begin
        logic [31:0] data;
        reg_read(REG_REPAIR_COUNT, data);
        if (data != 32'h1 && data != 32'h0) begin
          fail($sformatf("REPAIR_COUNT %h after the BIST, expected the one repair before it (or 0)", data));
        end
        regs.repairs = data[15:0];
      end
      expect_status_idle("after the BIST");

      // The March leaves all-zero words, read back from the shadow copy
      for (int u = 0; u < TILES; u++) begin
        int c;
        c = reachable_bucket(u);
        for (int s = 0; s < SLOTS; s++) begin
          readback_check(u, s, c);
        end
      end

      // Lookups after the BIST miss without error
      key_mode = KEY_RANDOM;
      locations.delete();
      located.delete();
      core_cycles(200);
      aim('{t, 3}, '{b, fenced_bucket});
      core_cycles(100);

      // Fence and rules work again
      fill_bucket(t, b);
      fence_hold(t, b);
      core_cycles(40);
      fence_release(t, b);

      // A second run clears the results
      key_mode = KEY_RANDOM;
      run_bist('0, "second BIST", 1'b0, 1'b0);
      expect_status_idle("after the second BIST");
      core_cycles(100);
      drain();
    endtask

    // --------------------------------------------------------------------------
    // Run 7: register port
    // --------------------------------------------------------------------------

    task check_all_registers(string label);
      logic [15:0] addresses [$];
      addresses = '{REG_CONFIG, REG_STATUS, REG_REPAIR_COUNT, REG_SHADOW_ERROR, REG_BIST_CONTROL, REG_BIST_RESULT,
                    REG_BIST_CYCLES, REG_ENTRY_0, REG_ENTRY_1, REG_ENTRY_2, REG_ENTRY_3, REG_RULE_COMMAND,
                    REG_READBACK_COMMAND, REG_READBACK_0, REG_READBACK_1, REG_READBACK_2, REG_READBACK_3, REG_FENCE};
      for (int t = 0; t < 2 * TILES; t++) begin
        addresses.push_back(REG_SELECT_BASE + t);
      end
      if (MACROS > 32) begin
        addresses.push_back(REG_BIST_RESULT_HIGH);
      end
      foreach (addresses[i]) begin
        check_read(addresses[i], label);
      end
    endtask

    task test_regport();
      logic [31:0] patterns [$];
      logic [15:0] unmapped [$];
      logic [15:0] mapped [$];
      logic [31:0] data;
      startup(1'b1);
      key_mode = KEY_RANDOM;
      patterns = '{32'hffff_ffff, 32'h0000_0000, 32'ha5a5_a5a5, 32'h5a5a_5a5a, 32'h0f0f_f0f0, 32'h8000_0001};

      // Staging registers
      for (int k = 0; k < BEATS_PER_WORD; k++) begin
        foreach (patterns[i]) begin
          reg_store(REG_ENTRY_0 + k, patterns[i]);
          regs.entry[k]  = (k == 3) ? (patterns[i] & 32'h00ff_ffff) : patterns[i];
          regs.staged[k] = 1'b1;
          check_read(REG_ENTRY_0 + k, "ENTRY read back");
        end
      end

      // Select registers, which steer the lookups
      for (int t = 0; t < TILES; t++) begin
        foreach (patterns[i]) begin
          select_write(t, i % 2, patterns[i] ^ (t * 32'h0101_0101));
          check_read(REG_SELECT_BASE + 2 * t + i % 2, "SELECT read back");
        end
      end
      configure_selects();
      begin
        int fields [SELECT_FIELDS];
        for (int i = 0; i < 8; i++) begin
          fields[i] = i;
        end
        set_select(0, fields);
      end

      // Read-only registers ignore writes
      mapped = '{REG_CONFIG, REG_BIST_RESULT, REG_BIST_CYCLES, REG_READBACK_0, REG_READBACK_1, REG_READBACK_2,
                 REG_READBACK_3};
      if (MACROS > 32) begin
        mapped.push_back(REG_BIST_RESULT_HIGH);
      end
      foreach (mapped[i]) begin
        reg_store(mapped[i], 32'hffff_ffff);
        check_read(mapped[i], "read-only register after a write");
        reg_store(mapped[i], 32'h0000_0000);
        check_read(mapped[i], "read-only register after a write");
      end

      // Commands: rejected slots, unstaged after reset, readback
      populate(8);
      rule_command(1, 5, 17);
      check_status("RULE_COMMAND with slot 5");
      check_read(REG_RULE_COMMAND, "RULE_COMMAND read back");
      reg_store(REG_READBACK_COMMAND, (3 << 12) | (7 << 8) | 200);
      regs.readback_command            = ((3 << 12) | (7 << 8) | 200) & COMMAND_READ_MASK;
      regs.sticky[ST_COMMAND_REJECTED] = 1'b1;
      check_read(REG_READBACK_COMMAND, "READBACK_COMMAND read back");
      check_status("READBACK_COMMAND with slot 7");
      for (int s = SLOTS; s < 8; s++) begin
        clear_sticky(32'h1 << ST_COMMAND_REJECTED);
        rule_command(s % TILES, s, 40 + s);
        check_status($sformatf("RULE_COMMAND with slot %0d", s));
        clear_sticky(32'h1 << ST_COMMAND_REJECTED);
        readback_check((s + 1) % TILES, s, 40 + s);
        check_status($sformatf("READBACK_COMMAND with slot %0d", s));
      end
      begin
        int code;
        code = locations[0];
        readback_check(code / (SLOTS * BUCKETS), (code / BUCKETS) % SLOTS, code % BUCKETS);
        check_read(REG_READBACK_COMMAND, "READBACK_COMMAND read back");
      end
      fence_rejected(2, 44, 1'b0, "unfence with no fence held");
      check_status("after the rejected unfence");

      // W1C: writing 0 clears nothing, each 1 clears its own bit
      reg_store(REG_STATUS, 32'h0000_0000);
      check_status("STATUS after writing 0");
      reg_store(REG_STATUS, 32'hffff_ffff & ~(32'h1 << ST_FENCE_REJECTED) & ~(32'h1 << ST_COMMAND_REJECTED));
      regs.sticky = regs.sticky & ((32'h1 << ST_FENCE_REJECTED) | (32'h1 << ST_COMMAND_REJECTED));
      check_status("STATUS after clearing the other bits");
      clear_sticky(32'h1 << ST_COMMAND_REJECTED);
      check_status("STATUS after clearing COMMAND_REJECTED");
      clear_sticky(32'h1 << ST_FENCE_REJECTED);
      expect_status_idle("STATUS after clearing FENCE_REJECTED");

      // REPAIR_COUNT and SHADOW_ERROR keep 0 on writes
      reg_store(REG_REPAIR_COUNT, 32'hffff_ffff);
      check_read(REG_REPAIR_COUNT, "REPAIR_COUNT after a write");
      reg_store(REG_SHADOW_ERROR, 32'hffff_ffff);
      check_read(REG_SHADOW_ERROR, "SHADOW_ERROR after a write");
      reg_store(REG_BIST_CONTROL, 32'hffff_fffe);
      check_read(REG_BIST_CONTROL, "BIST_CONTROL after a write without bit 0");
      expect_status_idle("STATUS after the BIST_CONTROL write without bit 0");

      // Unmapped addresses read 0 and ignore writes, including one-bit aliases of mapped ones
      for (int a = 0; a < 16'h40; a++) begin
        if (!(a <= 6 || (a >= 16'h10 && a <= 16'h15) || (a >= 16'h18 && a <= 16'h1b) || a == 16'h20 ||
              (a >= 16'h30 && a <= 16'h37))) begin
          unmapped.push_back(a);
        end
      end
      for (int k = 6; k < 16; k++) begin
        unmapped.push_back(REG_SELECT_BASE ^ (16'h1 << k));
        unmapped.push_back(REG_ENTRY_1 ^ (16'h1 << k));
        unmapped.push_back(REG_STATUS ^ (16'h1 << k));
      end
      unmapped.push_back(16'hffff);
      unmapped.push_back(16'h8020);
      if (MACROS > 32) begin
        logic [15:0] kept [$];
        foreach (unmapped[i]) begin
          if (unmapped[i] != REG_BIST_RESULT_HIGH) begin
            kept.push_back(unmapped[i]);
          end
        end
        unmapped = kept;
      end
      foreach (unmapped[i]) begin
        reg_store(unmapped[i], $urandom | 32'h1);
        reg_read(unmapped[i], data);
        if (data != '0) begin
          fail($sformatf("unmapped address %h read %h", unmapped[i], data));
        end
      end
      check_all_registers("after the writes to unmapped addresses");

      // A request held high after its acknowledge is carried out once
      begin
        bit acked;
        reg_begin(1'b0, REG_CONFIG, '0);
        reg_end(data, acked, 1500, 1'b1);
        if (data != CONFIG_VALUE) begin
          fail($sformatf("CONFIG read %h with the request held", data));
        end
      end

      // Back-to-back accesses over a sweep of clock phases
      for (int phase = 0; phase < 24; phase++) begin
        reg_shift = core_period * (phase % 8) / 8.0 + 0.013 * phase;
        for (int k = 0; k < 6; k++) begin
          logic [31:0] value;
          value = $urandom;
          reg_store(REG_ENTRY_0 + (k % 3), value);
          regs.entry[k % 3] = value;
          check_read(REG_ENTRY_0 + (k % 3), $sformatf("back-to-back at phase step %0d", phase));
          check_read(REG_CONFIG, $sformatf("back-to-back at phase step %0d", phase));
        end
      end
      check_all_registers("after the phase sweep");
      drain();
    endtask

    // --------------------------------------------------------------------------
    // Runs 8 to 11: resets
    // --------------------------------------------------------------------------

    // Read a select register whose value may be one of two after an interrupted access
    task settle_select(int t, bit high, logic [31:0] first, logic [31:0] second, string label);
      logic [31:0]     data;
      select_t         fields;
      select_history_c history;
      reg_read(REG_SELECT_BASE + 2 * t + high, data);
      if (data != first && data != second) begin
        fail($sformatf("%s: SELECT %0d read %h, expected %h or %h", label, 2 * t + high, data, first, second));
      end
      fields = tile_select(t);
      if (high) begin
        fields[47:30] = data[17:0];
      end
      else begin
        fields[29:0] = data[29:0];
      end
      history = state.selects[t];
      history.commit(history.push(fields));
    endtask

    function logic [31:0] select_low_of(select_t fields);
      return {2'b0, fields[29:0]};
    endfunction

    // Both values are possible for the lookups while the outcome is open
    task open_select(int t, logic [31:0] low_value);
      select_t fields;
      fields       = tile_select(t);
      fields[29:0] = low_value[29:0];
      void'(state.selects[t].push(fields));
    endtask

    // Start the key at the first edge after a core reset ends
    task core_reset_at(int cycles);
      core_reset_assert();
      repeat (cycles) @(negedge bus.core_clk);
      while ((core_edges + 7) % FRAME == FRAME - 1) begin
        @(negedge bus.core_clk);
      end
      core_reset_release();
    endtask

    task test_core_reset();
      logic [31:0] x_value;
      logic [31:0] y_value;
      logic [31:0] data;
      logic [31:0] reset_low;
      bit          acked;
      startup();
      configure_selects();
      populate(32);
      key_mode = KEY_RANDOM;
      core_cycles(60);
      reset_low = select_low_of(select_reset());

      // Core reset alone in mid-traffic, minimum length, then an access at once
      for (int i = 0; i < 4; i++) begin
        core_cycles(urange(0, FRAME));
        @(negedge bus.core_clk);
        core_reset_at(core_reset_minimum);
        first_key_edge = core_rises[core_rises.size() - 1] + 7;
        first_key_seen = 1'b0;
        fork
          begin
            core_cycles(LATENCY + 12);
            if (!first_key_seen) begin
              fail($sformatf("no result for the key sampled at edge %0d, the first after the core reset", first_key_edge));
            end
          end
        join_none
        reg_begin(1'b0, REG_SELECT_BASE + 2, '0);
        reg_end(data, acked, 1500);
        if (data != reset_low) begin
          fail($sformatf("SELECT_LOW(1) read %h right after core reset, expected the reset value %h", data, reset_low));
        end
        check_read(REG_STATUS, "STATUS right after core reset");
        configure_selects();
        core_cycles(40);
      end

      // A rule command that finds the staging registers unwritten since the reset
      begin
        int t;
        int b;
        t = 1;
        b = reachable_bucket(t);
        fill_bucket(t, b);
        aim('{t}, '{b});
        core_cycles(20);
        @(negedge bus.core_clk);
        core_reset_at(core_reset_minimum);
        rule_command(t, 2, b);
        check_status("RULE_COMMAND after core reset");
        readback_check(t, 2, b);
        stage_entry(make_rule(t, b, 10), 1'b1);
        core_reset_pulse(core_reset_minimum);
        reg_store(REG_ENTRY_0, 32'h1234_5678);
        regs.entry[0]  = 32'h1234_5678;
        regs.staged[0] = 1'b1;
        reg_store(REG_ENTRY_3, 32'h0080_0001);
        regs.entry[3]  = 32'h0080_0001;
        regs.staged[3] = 1'b1;
        rule_command(t, 0, b);
        check_status("RULE_COMMAND with two of four staging registers written");
        clear_sticky(32'h1 << ST_UNSTAGED);
        stage_entry(make_rule(t, b, 10), 1'b1);
        rule_command(t, 0, b);
        expect_status_idle("RULE_COMMAND fully staged");
        readback_check(t, 0, b);

        // Each staging register in turn left unwritten since a core reset
        for (int k = 0; k < BEATS_PER_WORD; k++) begin
          entry_t entry;
          entry = make_rule(t, b, 10);
          core_reset_pulse(core_reset_minimum);
          for (int j = 0; j < BEATS_PER_WORD; j++) begin
            if (j != k) begin
              logic [31:0] value;
              value = (j == 3) ? {8'b0, entry[119:96]} : entry[32*j +: 32];
              reg_store(REG_ENTRY_0 + j, value);
              regs.entry[j]  = value;
              regs.staged[j] = 1'b1;
            end
          end
          check_read(REG_ENTRY_0 + k, $sformatf("ENTRY_%0d unwritten since the core reset", k));
          rule_command(t, k % SLOTS, b);
          check_status($sformatf("RULE_COMMAND with ENTRY_%0d unwritten", k));
          readback_check(t, k % SLOTS, b);
          clear_sticky(32'h1 << ST_UNSTAGED);
        end
        stage_entry(make_rule(t, b, 10), 1'b1);
        rule_command(t, 3, b);
        expect_status_idle("RULE_COMMAND staged again");
        readback_check(t, 3, b);

        // A rule command raised while the core is held in reset
        stage_entry(make_rule(t, b, 10), 1'b1);
        @(negedge bus.core_clk);
        core_reset_assert();
        core_cycles(6);
        fork
          rule_command(t, 1, b, 3000);
        join_none
        core_cycles(20);
        core_reset_release();
        while (reg_busy) begin
          @(negedge bus.reg_clk);
        end
        check_status("RULE_COMMAND held over a core reset");
        clear_sticky(32'h1 << ST_UNSTAGED);
        readback_check(t, 1, b);
        configure_selects();
      end

      // Core reset in each cycle of a register access, short and long
      key_mode = KEY_RANDOM;
      x_value  = 32'h0a0b_0c0d & 32'h3fff_ffff;
      y_value  = 32'h1234_4321 & 32'h3fff_ffff;
      for (int k = 0; k < 56; k++) begin
        bit write;
        int length;
        write  = k % 2;
        length = (k % 7 == 6) ? 40 : core_reset_minimum;
        select_write(1, 1'b0, x_value);
        reg_begin(write, REG_SELECT_BASE + 2, y_value);
        if (write) begin
          open_select(1, y_value);
        end
        reset_done = 1'b0;
        fork
          begin
            repeat (k) @(negedge bus.core_clk);
            core_reset_assert();
            repeat (length) @(negedge bus.core_clk);
            core_reset_release();
            if (write) begin
              open_select(1, y_value);
            end
            reset_done = 1'b1;
          end
        join_none
        reg_end(data, acked, 3000);
        while (!reset_done || core_edges < core_rises[core_rises.size() - 1] + 7) begin
          @(negedge bus.core_clk);
        end
        if (!write && data != x_value && data != reset_low) begin
          fail($sformatf("read across a core reset at cycle %0d gave %h, expected %h or %h", k, data, x_value, reset_low));
        end
        settle_select(1, 1'b0, write ? y_value : reset_low, write ? reset_low : x_value,
                      $sformatf("core reset at cycle %0d of an access", k));
        if (!write) begin
          settle_select(1, 1'b0, reset_low, x_value, "select after a read across a core reset");
        end
        check_read(REG_STATUS, "STATUS after the interrupted access");
        core_cycles(urange(0, 12));
      end
      configure_selects();
      core_cycles(60);
      drain();
    endtask

    task test_reg_reset();
      logic [31:0] x_value;
      logic [31:0] y_value;
      logic [31:0] data;
      bit          acked;
      int          b;
      startup();
      configure_selects();
      populate(24);
      b = reachable_bucket(2);
      fill_bucket(2, b);
      fence_hold(2, b);
      key_mode = KEY_RANDOM;
      core_cycles(60);

      // Register port reset alone in mid-traffic, then an access at once
      for (int i = 0; i < 3; i++) begin
        reg_reset_pulse(8);
        wait_reg_running();
        reg_begin(1'b0, REG_FENCE, '0);
        if (reg_request_edge != reg_rises[reg_rises.size() - 1] + 7) begin
          fail($sformatf("bench: request sampled at reg edge %0d, not edge 7 after the reset", reg_request_edge));
        end
        reg_end(data, acked, 1500);
        if (data != regs.fence_read()) begin
          fail($sformatf("FENCE read %h right after a reg_clk reset, expected %h", data, regs.fence_read()));
        end
        check_status("STATUS after a reg_clk reset");
        core_cycles(urange(0, 50));
      end

      // A request entirely inside the reset is ignored
      @(negedge bus.reg_clk);
      reg_reset_assert();
      repeat (6) @(negedge bus.reg_clk);
      bus.reg_write = 1'b1;
      bus.reg_addr  = REG_SELECT_BASE + 4;
      bus.reg_wdata = 32'h0123_4567;
      bus.reg_req   = 1'b1;
      repeat (2) @(negedge bus.reg_clk);
      bus.reg_req = 1'b0;
      repeat (2) @(negedge bus.reg_clk);
      reg_reset_release();
      wait_reg_running();
      check_read(REG_SELECT_BASE + 4, "SELECT_LOW(2) after a request inside the reset");

      // Register port reset in each cycle of an access
      x_value = 32'h0515_2535 & 32'h3fff_ffff;
      y_value = 32'h2a1b_0c3d & 32'h3fff_ffff;
      for (int k = 0; k < 36; k++) begin
        bit write;
        write = (k % 3) != 2;
        select_write(2, 1'b0, x_value);
        reg_begin(write, REG_SELECT_BASE + 4, y_value);
        if (write) begin
          open_select(2, y_value);
        end
        reset_done = 1'b0;
        fork
          begin
            repeat (k / 3 + (k % 3)) @(negedge bus.reg_clk);
            reg_reset_assert();
            reg_abort           = 1'b1;
            reg_withdrawn_until = reg_edges + 5;
            repeat (8) @(negedge bus.reg_clk);
            reg_reset_release();
            reset_done = 1'b1;
          end
        join_none
        reg_end(data, acked, 3000);
        while (!reset_done) begin
          @(negedge bus.reg_clk);
        end
        reg_abort = 1'b0;
        wait_reg_running();
        if (acked && !write && data != x_value) begin
          fail($sformatf("read before a reg_clk reset at cycle %0d gave %h, expected %h", k, data, x_value));
        end
        // The first access after the reset gets its own result
        reg_begin(1'b0, REG_SELECT_BASE + 4, '0);
        reg_end(data, acked, 1500);
        if (data != x_value && !(write && data == y_value)) begin
          fail($sformatf("first read after a reg_clk reset at cycle %0d gave %h, expected %h%s", k, data, x_value,
                         write ? $sformatf(" or %h", y_value) : ""));
        end
        settle_select(2, 1'b0, x_value, write ? y_value : x_value, "select after a withdrawn access");
        check_read(REG_FENCE, "FENCE held over the reg_clk reset");
        core_cycles(urange(0, 12));
      end
      configure_selects();
      fence_release(2, b);
      core_cycles(40);
      withdrawn_rule_write();
      drain();
    endtask

    // A rule write that waits for the idle key cycle after the longest run
    // of keys, withdrawn by a register port reset that falls after reg_clk
    // edge d from the edge that sampled the request. The active copy cannot
    // have been written before the reset, so no reg_ack may follow.
    task withdrawn_rule_write();
      int t;
      int s;
      int b;
      t = urange(0, TILES - 1);
      s = urange(0, SLOTS - 1);
      b = reachable_bucket(t);
      exclude(t, b);
      stage_entry(make_rule(t, b, random_density()), 1'b1);
      key_mode = KEY_RANDOM;

      for (int d = 0; d < 4; d++) begin
        string label;
        int    run_start;
        int    fall_edge;
        int    acks;
        real   fall_time;
        real   first_ack;
        label = $sformatf("register port reset %0d reg_clk edges after the request of a rule write to tile %0d slot %0d bucket %0d",
                          d, t, s, b);

        // Two idle cycles, then 31 keys
        run_start = (core_edges / FRAME + 2) * FRAME;
        idle_edge = run_start - 2;
        while (core_edges + 3 < run_start) begin
          @(negedge bus.core_clk);
        end

        // The request early in the run, the reset after edge d
        fork
          rule_command(t, s, b, 3000);
        join_none
        wait (bus.reg_req === 1'b1);
        while (reg_edges < reg_request_edge + d) begin
          @(posedge bus.reg_clk);
        end
        @(negedge bus.reg_clk);
        reg_reset_assert();
        reg_abort           = 1'b1;
        reg_outstanding     = 1'b0;
        reg_withdrawn_until = reg_edges;
        fall_edge           = core_edges;
        fall_time           = $realtime;
        if (fall_edge >= run_start + FRAME - 1) begin
          fail($sformatf("%s: bench: the reset fell at edge %0d, after the idle key cycle at edge %0d", label, fall_edge,
                         run_start + FRAME - 1));
        end

        // Ten cycles in reset and the edges until the port runs again
        acks      = 0;
        first_ack = 0.0;
        for (int k = 0; k < 17; k++) begin
          if (k == 10) begin
            reg_reset_release();
          end
          @(negedge bus.reg_clk);
          if (bus.reg_ack === 1'b1) begin
            if (acks == 0) begin
              first_ack = $realtime - fall_time;
            end
            acks++;
          end
        end
        if (acks > 0) begin
          fail($sformatf("%s: reg_ack %0.1f reg_clk cycles after reg_rst_n fell at core edge %0d, for an access withdrawn before the idle key cycle at edge %0d in which it can complete",
                         label, first_ack / reg_period, fall_edge, run_start + FRAME - 1));
        end
        while (reg_busy) begin
          @(negedge bus.reg_clk);
        end
        reg_abort = 1'b0;
        idle_edge = -1;
        wait_reg_running();

        // The same entry again, so that the bucket holds it whatever the core did
        rule_command(t, s, b);
        check_status({label, ": STATUS"});
      end
      readmit(t, b);
    endtask

    // Both resets together from one instant away from both rising edges, each
    // held for its minimum time
    task both_resets(int core_length, int reg_length, int reg_delay);
      @(negedge bus.reg_clk);
      #(reg_period / 8.0);
      for (int tries = 0; tries < 8; tries++) begin
        real into_core;
        into_core = $realtime - core_period * $floor($realtime / core_period);
        if (into_core < 0.3 * core_period || into_core > 0.7 * core_period) begin
          break;
        end
        #(0.13 * core_period);
      end
      core_reset_assert();
      if (reg_delay == 0) begin
        reg_reset_assert();
        reg_abort           = 1'b1;
        reg_withdrawn_until = reg_edges + 5;
      end
      fork
        begin
          #(core_length * core_period);
          core_reset_release();
        end
        begin
          if (reg_delay > 0) begin
            #(reg_delay * reg_period);
            @(negedge bus.reg_clk);
            reg_reset_assert();
            reg_abort           = 1'b1;
            reg_withdrawn_until = reg_edges + 5;
          end
          #(reg_length * (reg_period + reg_drift));
          reg_reset_release();
        end
      join
    endtask

    task test_both_reset();
      logic [31:0] x_value;
      logic [31:0] y_value;
      logic [31:0] data;
      logic [31:0] reset_low;
      bit          acked;
      startup();
      configure_selects();
      populate(24);
      key_mode  = KEY_RANDOM;
      reset_low = select_low_of(select_reset());
      core_cycles(60);

      // Together, each at its minimum, then an access and keys at once
      for (int i = 0; i < 4; i++) begin
        both_resets(core_reset_minimum, 8, 0);
        reg_abort = 1'b0;
        wait_reg_running();
        reg_begin(1'b0, REG_SELECT_BASE + 6, '0);
        reg_end(data, acked, 1500);
        if (data != reset_low) begin
          fail($sformatf("SELECT_LOW(3) read %h after both resets, expected %h", data, reset_low));
        end
        check_status("STATUS after both resets");
        configure_selects();
        core_cycles(urange(0, 40));
      end

      // Overlapping: the register reset inside a long core reset, and the other way round
      both_resets(60, 8, 3);
      reg_abort = 1'b0;
      wait_reg_running();
      wait_core_running();
      check_read(REG_SELECT_BASE + 6, "SELECT_LOW(3) after overlapping resets");
      configure_selects();
      core_cycles(30);

      // Both in each cycle of an access
      x_value = 32'h0316_2a05 & 32'h3fff_ffff;
      y_value = 32'h1c2d_3e0f & 32'h3fff_ffff;
      for (int k = 0; k < 16; k++) begin
        bit write;
        write = k % 2;
        select_write(3, 1'b0, x_value);
        reg_begin(write, REG_SELECT_BASE + 6, y_value);
        if (write) begin
          open_select(3, y_value);
        end
        reset_done = 1'b0;
        fork
          begin
            repeat (k) @(negedge bus.reg_clk);
            both_resets(core_reset_minimum, 8, 0);
            if (write) begin
              open_select(3, y_value);
            end
            reset_done = 1'b1;
          end
        join_none
        reg_end(data, acked, 3000);
        while (!reset_done) begin
          @(negedge bus.reg_clk);
        end
        reg_abort = 1'b0;
        wait_reg_running();
        wait_core_running();
        reg_begin(1'b0, REG_SELECT_BASE + 6, '0);
        reg_end(data, acked, 1500);
        if (data != reset_low && !(write && data == y_value)) begin
          fail($sformatf("first read after both resets at cycle %0d gave %h, expected %h%s", k, data, reset_low,
                         write ? $sformatf(" or %h", y_value) : ""));
        end
        settle_select(3, 1'b0, reset_low, write ? y_value : reset_low, "select after both resets");
        check_read(REG_STATUS, "STATUS after both resets in an access");
        configure_selects();
        core_cycles(urange(0, 12));
      end
      core_cycles(40);
      drain();
    endtask

    // At power-up both resets are held together for their minimum time and
    // the memories keep their power-up words, so that almost every bucket
    // fails parity in both copies. Keys run at 31 of every 32 cycles from
    // the first key cycle, and 300 cycles later a READBACK_COMMAND and a
    // select read must each be acknowledged within their bounds. The
    // lookups are not judged, and the run then starts afresh from reset.
    task powerup_accesses();
      string label;
      label = "accesses after power-up with the memories' power-up words";
      #0.25;
      core_reset_assert();
      reg_reset_assert();
      repeat (8) @(negedge bus.reg_clk);
      @(negedge bus.core_clk);
      core_reset_release();
      @(negedge bus.reg_clk);
      reg_reset_release();
      contents_unknown = 1'b1;
      results_unjudged = 1'b1;
      key_mode         = KEY_RANDOM;
      wait_reg_running();
      wait_core_running();
      core_cycles(300);

      bounded_access(TIMED_READBACK, urange(0, TILES - 1), urange(0, SLOTS - 1), urange(0, BUCKETS - 1), label);
      bounded_access(TIMED_SELECT_READ, urange(0, TILES - 1), 0, 0, label);

      key_mode = KEY_OFF;
      core_cycles(LATENCY + 4);
      results_unjudged = 1'b0;
      contents_unknown = 1'b0;
    endtask

    // From a random start state: nothing is assumed before the resets have acted
    task test_random_start();
      logic [31:0] data;
      bit          acked;
      powerup_accesses();
      startup(1'b1);
      configure_selects();
      populate(24);
      key_mode = KEY_RANDOM;
      workload_stop = 1'b0;
      fork
        workload_writer();
      join_none
      core_cycles(600);
      workload_stop = 1'b1;
      while (reg_busy) begin
        @(negedge bus.reg_clk);
      end
      core_reset_pulse(core_reset_minimum);
      core_cycles(100);
      reg_reset_pulse(8);
      reg_begin(1'b0, REG_CONFIG, '0);
      reg_end(data, acked, 1500);
      if (data != CONFIG_VALUE) begin
        fail($sformatf("CONFIG read %h after a reg_clk reset", data));
      end
      configure_selects();
      populate(8);
      core_cycles(200);
      drain();
    endtask

    // --------------------------------------------------------------------------
    // Run 12: test mode with scan_en low
    // --------------------------------------------------------------------------

    // In test mode the reset inputs act directly on the two register stages
    // behind the bypassed synchronizers. The edges of that path are not
    // specified, so no access or key comes within 16 cycles of a change.
    task test_test_mode();
      logic [31:0] low_value;
      startup();
      configure_selects();
      populate(12);
      key_mode = KEY_RANDOM;
      core_cycles(100);
      drain();

      // Both resets inactive: the register port and the core run
      @(negedge bus.core_clk);
      test_mode_request = 1'b1;
      core_cycles(16);
      check_all_registers("in test mode");
      low_value = 32'h0b1c_2d3e & 32'h3fff_ffff;
      select_write(2, 1'b0, low_value);
      check_read(REG_SELECT_BASE + 4, "SELECT_LOW(2) written in test mode");

      // A register port reset leaves the core state as it is
      reg_reset_pulse(8);
      repeat (16) @(negedge bus.reg_clk);
      check_read(REG_SELECT_BASE + 4, "SELECT_LOW(2) after a register port reset in test mode");
      check_all_registers("after a register port reset in test mode");

      // A core reset returns every core register to its reset value
      core_reset_pulse(core_reset_minimum);
      core_cycles(16);
      check_reset_values("after a core reset in test mode");

      // Functional operation again
      @(negedge bus.core_clk);
      test_mode_request = 1'b0;
      core_cycles(16);
      if (memories_usable && test_clock_edges == 0) begin
        fail("memory clock: no shadow clock ran without an access in test mode, so the clock gates' test enable never acted");
      end
      check_read(REG_CONFIG, "CONFIG after test mode");
      configure_selects();
      populate(8);
      key_mode = KEY_RANDOM;
      core_cycles(200);
      drain();
    endtask

    // --------------------------------------------------------------------------
    // Run 13: core reset with parity errors in flight
    // --------------------------------------------------------------------------

    task test_reset_error();
      int          t;
      int          b;
      int          s;
      int          fence_tile;
      int          fence_bucket;
      int          bad;
      int          spill;
      int          fixed;
      logic [31:0] data;
      startup();
      configure_selects();
      t            = 3;
      b            = reachable_bucket(t);
      fence_tile   = 0;
      fence_bucket = reachable_bucket(fence_tile);
      fill_bucket(t, b);
      fill_bucket(fence_tile, fence_bucket);
      populate(16);
      key_mode = KEY_RANDOM;
      core_cycles(40);

      // With both copies of one slot failing parity, every load of the
      // bucket fails and every lookup into it carries result_error
      fail_both_copies(t, b, s);
      check_read(REG_SHADOW_ERROR, "SHADOW_ERROR before the first core reset");
      check_read(REG_REPAIR_COUNT, "REPAIR_COUNT before the first core reset");

      for (int round = 0; round < 8; round++) begin
        string label;
        label = $sformatf("core reset %0d with errors in flight", round);

        // In even rounds a software fence with an update under it is held
        aim('{t, fence_tile}, '{b, fence_bucket});
        if (round % 2 == 0) begin
          fence_hold(fence_tile, fence_bucket);
          write_new_rule(fence_tile, urange(0, SLOTS - 1), fence_bucket, random_density());
        end

        // Lookups with result_error fill every rank when the reset arrives.
        // The last two rounds hold the reset for one cycle and for part of
        // one, which the synchronizer must still take in full.
        core_cycles(LATENCY + 3 * round + urange(0, FRAME - 1));
        @(negedge bus.core_clk);
        if (round < 6) begin
          key_mode = KEY_RANDOM;
          exclude(t, b);
          core_reset_at(core_reset_minimum);
        end
        else begin
          int hold_cycles;
          hold_cycles = 7 - round;
          while ((core_edges + hold_cycles + 7) % FRAME == FRAME - 1) begin
            @(negedge bus.core_clk);
          end
          key_mode = KEY_RANDOM;
          exclude(t, b);
          core_reset_assert();
          if (hold_cycles == 1) begin
            @(negedge bus.core_clk);
          end
          else begin
            #(0.3 * core_period);
          end
          core_reset_release();
        end
        first_key_edge = core_rises[core_rises.size() - 1] + 7;
        first_key_seen = 1'b0;
        fork
          begin
            core_cycles(LATENCY + 12);
            if (!first_key_seen) begin
              fail($sformatf("%s: no result for the key sampled at edge %0d, the first after the reset", label,
                             first_key_edge));
            end
          end
        join_none

        // Counters, shadow error, sticky bits and the fence read as after
        // reset, and the memories keep their words
        check_read(REG_REPAIR_COUNT, {label, ": REPAIR_COUNT"});
        check_read(REG_SHADOW_ERROR, {label, ": SHADOW_ERROR"});
        expect_status_idle({label, ": STATUS"});
        check_read(REG_FENCE, {label, ": FENCE"});
        readback_check(t, s, b);
        readback_check(fence_tile, urange(0, SLOTS - 1), fence_bucket);

        configure_selects();
        readmit(t, b);
      end

      aim('{t, fence_tile}, '{b, fence_bucket});
      core_cycles(60);
      drain();
    endtask

    task run();
      int phase_ps;
      int drift_ps;

      bus.core_clk          = 1'b0;
      bus.reg_clk           = 1'b0;
      bus.core_rst_n        = 1'b1;
      bus.reg_rst_n         = 1'b1;
      bus.key_valid         = 1'b0;
      bus.key_value         = '0;
      bus.key_tag           = '0;
      bus.reg_req           = 1'b0;
      bus.reg_write         = 1'b0;
      bus.reg_addr          = '0;
      bus.reg_wdata         = '0;
      bus.scan_en           = 1'b0;
      test_mode_request     = 1'b0;
      bus.scan_in           = '0;
      errors            = 0;
      finished          = 1'b0;
      grouped           = 0;
      collecting        = 1'b0;
      core_edges        = 0;
      core_edge_ps      = 0;
      reg_edges         = 0;
      core_check_en     = 1'b0;
      reg_check_en      = 1'b0;
      key_mode          = KEY_OFF;
      target_next       = 0;
      aim_from_edge     = 0;
      aim_until_edge    = -1;
      idle_edge         = -1;
      joint_edge        = -1;
      joint_error       = 1'b0;
      contents_unknown  = 1'b0;
      results_unjudged  = 1'b0;
      pin_log_on        = 1'b0;
      rule_counting     = 1'b0;
      quiet_others      = 1'b0;
      expected_fail_high = '0;
      idle_per_mille    = 0;
      next_tag          = 0;
      results_seen      = 0;
      results_hit       = 0;
      first_key_edge    = -1;
      first_key_seen    = 1'b0;
      results_error     = 0;
      latency_max       = 0;
      measure_from_edge = 0;
      measure_to_edge   = 0;
      measure_from_time = 0.0;
      measure_to_time   = 0.0;
      measured_results  = 0;
      repair_worst      = 0;
      repair_bounds     = 0;
      reg_busy          = 1'b0;
      reg_outstanding   = 1'b0;
      reg_request_edge  = 0;
      reg_withdrawn_until = -1;
      reg_ack_seen_last = 1'b0;
      reg_abort         = 1'b0;
      reg_request_time  = 0.0;
      reg_ack_time      = 0.0;
      reg_ack_core_edge = 0;
      reg_shift         = 0.0;
      workload_stop     = 1'b0;
      run_fields_drawn  = 1'b0;
      status_dontcare   = 32'h1 << ST_REPAIR_ACTIVE;
      pending.delete();
      core_falls.delete();
      core_rises.delete();
      core_held_from.delete();
      core_held_until.delete();
      reg_falls.delete();
      reg_rises.delete();
      target_tile.delete();
      target_bucket.delete();
      excluded.delete();
      locations.delete();
      located.delete();
      memory_reset();

      if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "workload";
      end
      if (!$value$plusargs("seed=%d", seed)) begin
        seed = 1;
        for (int i = 0; i < test_name.len(); i++) begin
          seed = (seed * 31 + test_name[i]) & 32'h7fff_ffff;
        end
      end
      if (!$value$plusargs("period_ns=%f", core_period)) begin
        core_period = 1.0;
      end
      void'($urandom(seed));
      next_rule  = urange(1, 500);
      reg_period = 4.0;
      if ($value$plusargs("reg_phase_ps=%d", phase_ps)) begin
        reg_phase = phase_ps / 1000.0;
      end
      else begin
        reg_phase = 0.05 + urange(0, 3900) / 1000.0;
      end
      if ($value$plusargs("reg_drift_ps=%d", drift_ps)) begin
        reg_drift = drift_ps / 1000.0;
      end
      else begin
        reg_drift = urange(1, 9) / 1000.0;
      end

      // Shortest core reset: 8 core_clk cycles and at least two reg_clk cycles
      core_reset_minimum = 8;
      while (core_reset_minimum * core_period < 2.0 * reg_period - 1.0e-6) begin
        core_reset_minimum++;
      end

      set_half_periods();
      watchdog_us = 400;
      trace       = $test$plusargs("trace");
      state       = new();
      regs        = new();
      $display("NOTE %s: seed %0d, core_clk %0.3f ns, reg_clk %0.3f ns, reg_clk phase %0.3f ns",
               test_name, seed, core_period, reg_period + reg_drift, reg_phase);

      clocks_running = 1'b1;

      fork
        begin
          #(watchdog_us * 1000.0);
          fail($sformatf("watchdog: the run did not end within %0d us", watchdog_us));
          finish_bench();
        end
      join_none

      case (test_name)
        "workload":     test_workload();
        "repair":       test_repair();
        "multi":        test_multi();
        "shadow":       test_shadow();
        "fence":        test_fence();
        "bist":         test_bist();
        "regport":      test_regport();
        "core_reset":   test_core_reset();
        "reg_reset":    test_reg_reset();
        "both_reset":   test_both_reset();
        "random_start": test_random_start();
        "test_mode":    test_test_mode();
        "reset_error":  test_reset_error();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase

      // The workload's power is taken over the whole run, so it keeps its
      // stimulus and its one quiet stretch, after reset
      if (test_name != "workload") begin
        quiet_end();
      end
      finish_bench();
    endtask

  endclass

  tcam_bench_c bench;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Both clocks are toggled here rather than in the class. A clock written
  // from a class through a virtual interface had its clock gates evaluated
  // only after the flops had taken their new values in one simulator, so
  // gated memories saw the next cycle's inputs.
  initial begin
    wait (clocks_running);
    forever begin
      #(bench.core_low);
      bus.core_clk = 1'b1;
      #(bench.core_high);
      bus.core_clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_running);
    #(bench.reg_phase);
    forever begin
      bus.reg_clk = 1'b1;
      #(bench.reg_high);
      bus.reg_clk = 1'b0;
      #(bench.reg_low + bench.reg_shift);
      bench.reg_shift = 0.0;
    end
  end

  // --------------------------------------------------------------------------
  // Test mode pin
  // --------------------------------------------------------------------------

  // test_mode is written here, at the falling edge after the request has been
  // sampled. Written from the class, it reached the tiles' ports but not their
  // clock gates' test enable in Verilator 5.046.
  bit test_mode_next = 1'b0;

  initial begin
    bus.test_mode = 1'b0;
  end

  always @(posedge bus.core_clk) begin
    test_mode_next <= test_mode_request;
  end

  always @(negedge bus.core_clk) begin
    bus.test_mode = test_mode_next;
  end

  always @(posedge bus.core_clk) begin
    if (bench != null) begin
      bench.core_posedge();
    end
  end

  always @(posedge bus.reg_clk) begin
    if (bench != null) begin
      bench.reg_posedge();
    end
  end

  always @(negedge bus.core_clk) begin
    if (bench != null) begin
      bench.core_negedge();
    end
  end

  always @(negedge bus.reg_clk) begin
    if (bench != null) begin
      bench.reg_negedge();
    end
  end

  initial begin
    bench = new(bus);
    bench.run();
  end

endmodule
