// ============================================================================
// tcam_model.sv  Reference model and scoreboard of the lookup block
// ============================================================================

package tcam_model;

  import tcam_pkg::*;

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------

  typedef logic [WORD_BITS-1:0]                 word_t;
  typedef logic [ENTRY_BITS-1:0]                entry_t;
  typedef logic [KEY_BITS-1:0]                  key_t;
  typedef logic [TAG_BITS-1:0]                  tag_t;
  typedef logic [SELECT_FIELDS*SELECT_BITS-1:0] select_t;

  typedef struct packed {
    logic                 hit;
    logic                 error;
    logic [RULE_BITS-1:0] rule;
  } outcome_t;

  // What every lookup sees apart from the buckets
  typedef enum int {
    G_NORMAL = 0,
    G_MARKED = 1,
    G_POST   = 2
  } global_e;

  localparam outcome_t OUTCOME_MISS   = '{hit: 1'b0, error: 1'b0, rule: '0};
  localparam outcome_t OUTCOME_MARKED = '{hit: 1'b0, error: 1'b1, rule: '0};

  // --------------------------------------------------------------------------
  // Entries and keys
  // --------------------------------------------------------------------------

  function automatic word_t make_word(entry_t entry);
    return {entry_parity(entry), entry};
  endfunction

  function automatic bit word_good(word_t word);
    return entry_parity(word[ENTRY_BITS-1:0]) == word[WORD_BITS-1:PARITY_LSB];
  endfunction

  function automatic entry_t make_entry(key_t value, key_t mask, int rule, bit valid);
    entry_t entry;
    entry = '0;
    entry[VALUE_LSB +: KEY_BITS]  = value;
    entry[MASK_LSB +: KEY_BITS]   = mask;
    entry[RULE_LSB +: RULE_BITS]  = rule[RULE_BITS-1:0];
    entry[VALID_BIT]              = valid;
    return entry;
  endfunction

  function automatic bit word_matches(word_t word, key_t key);
    key_t value;
    key_t mask;
    value = word[VALUE_LSB +: KEY_BITS];
    mask  = word[MASK_LSB +: KEY_BITS];
    return word[VALID_BIT] && (((key ^ value) & mask) == '0);
  endfunction

  function automatic select_t select_reset();
    select_t fields;
    for (int i = 0; i < SELECT_FIELDS; i++) begin
      fields[i*SELECT_BITS +: SELECT_BITS] = i[SELECT_BITS-1:0];
    end
    return fields;
  endfunction

  function automatic int select_field(select_t fields, int i);
    return int'(fields[i*SELECT_BITS +: SELECT_BITS]);
  endfunction

  function automatic logic [BUCKET_BITS-1:0] bucket_of(select_t fields, key_t key);
    logic [BUCKET_BITS-1:0] bucket;
    for (int i = 0; i < SELECT_FIELDS; i++) begin
      int position;
      position  = select_field(fields, i);
      bucket[i] = (position < KEY_BITS) ? key[position] : 1'b0;
    end
    return bucket;
  endfunction

  function automatic outcome_t merge_outcomes(outcome_t a, outcome_t b);
    outcome_t merged;
    merged.error = a.error | b.error;
    merged.hit   = a.hit | b.hit;
    if (a.hit && b.hit) begin
      merged.rule = (a.rule < b.rule) ? a.rule : b.rule;
    end
    else if (a.hit) begin
      merged.rule = a.rule;
    end
    else begin
      merged.rule = b.rule;
    end
    return merged;
  endfunction

  function automatic string outcome_text(outcome_t outcome);
    return $sformatf("hit %0d error %0d rule %0d", outcome.hit, outcome.error, outcome.rule);
  endfunction

  // --------------------------------------------------------------------------
  // Bucket view: what the lookups of one tile bucket see
  // --------------------------------------------------------------------------

  class view_c;
    word_t words [SLOTS];
    bit    fenced;

    function new();
      for (int s = 0; s < SLOTS; s++) begin
        words[s] = '0;
      end
      fenced = 1'b0;
    endfunction

    // A fenced view is served from the spill table, whose entries passed parity
    function outcome_t outcome(key_t key);
      outcome_t result;
      result = OUTCOME_MISS;
      for (int s = 0; s < SLOTS; s++) begin
        if (!word_good(words[s])) begin
          if (!fenced) begin
            result.error = 1'b1;
          end
        end
        else if (word_matches(words[s], key)) begin
          if (!result.hit || words[s][RULE_LSB +: RULE_BITS] < result.rule) begin
            result.rule = words[s][RULE_LSB +: RULE_BITS];
          end
          result.hit = 1'b1;
        end
      end
      return result;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Timeline of the views of one bucket
  // --------------------------------------------------------------------------

  // Views follow each other in order. A lookup may see any view from the
  // floor it was sampled with, or from the latest view already observed,
  // up to the last view pushed before it was sampled.
  class timeline_c;
    view_c views [$];
    int    floor;
    int    observed;
    int    reached_edge [$];
    int    first_error_edge;
    int    tile;
    int    bucket;

    function new(int tile_index, int bucket_index, view_c opening);
      views.delete();
      reached_edge.delete();
      views.push_back(opening);
      reached_edge.push_back(-1);
      floor            = 0;
      observed         = 0;
      first_error_edge = -1;
      tile             = tile_index;
      bucket           = bucket_index;
    endfunction

    function int last();
      return views.size() - 1;
    endfunction

    function int push(view_c view);
      views.push_back(view);
      reached_edge.push_back(-1);
      return views.size() - 1;
    endfunction

    function void commit(int index);
      if (index > floor) begin
        floor = index;
      end
    endfunction

    function void observe(int index, int edge_number);
      if (index > observed) begin
        for (int i = observed + 1; i <= index; i++) begin
          if (reached_edge[i] < 0) begin
            reached_edge[i] = edge_number;
          end
        end
        observed = index;
      end
    endfunction

    // Edge of the first lookup that saw view index or a later one
    function int edge_reaching(int index);
      if (index < reached_edge.size()) begin
        return reached_edge[index];
      end
      return -1;
    endfunction
  endclass

  // Select register history of one tile; either value is allowed while a write is open
  class select_history_c;
    select_t values [$];
    int      floor;

    function new(select_t opening);
      values.delete();
      values.push_back(opening);
      floor = 0;
    endfunction

    function int push(select_t value);
      values.push_back(value);
      return values.size() - 1;
    endfunction

    function void commit(int index);
      if (index > floor) begin
        floor = index;
      end
    endfunction

    function select_t current();
      return values[values.size() - 1];
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Lookup record taken when the key is sampled
  // --------------------------------------------------------------------------

  class lookup_c;
    int        edge_number;
    key_t      key;
    tag_t      tag;
    bit        lost;
    int        global_low;
    int        global_high;
    timeline_c lines [TILES][$];
    int        low   [TILES][$];
    int        high  [TILES][$];

    function new();
      edge_number = 0;
      key         = '0;
      tag         = '0;
      lost        = 1'b0;
      global_low  = 0;
      global_high = 0;
      for (int t = 0; t < TILES; t++) begin
        lines[t].delete();
        low[t].delete();
        high[t].delete();
      end
    endfunction
  endclass

  // One candidate of a tile: which timeline, which view, and its outcome
  typedef struct {
    int       option;
    int       index;
    outcome_t outcome;
  } candidate_t;

  typedef candidate_t candidate_q [$];

  // --------------------------------------------------------------------------
  // Block state
  // --------------------------------------------------------------------------

  class tcam_state_c;

    // Both copies of every entry
    word_t active [TILES][SLOTS][BUCKETS];
    word_t shadow [TILES][SLOTS][BUCKETS];

    // Visible fence state and spill contents
    bit    fenced [TILES][BUCKETS];
    word_t spill  [TILES][BUCKETS][SLOTS];

    timeline_c       lines     [TILES][BUCKETS];
    select_history_c selects   [TILES];
    global_e         globals   [$];
    int              global_floor;
    int              global_observed;
    int              global_reached [$];

    function new();
      select_t reset_fields;
      reset_fields = select_reset();
      for (int t = 0; t < TILES; t++) begin
        for (int b = 0; b < BUCKETS; b++) begin
          fenced[t][b] = 1'b0;
          lines[t][b]  = null;
          for (int s = 0; s < SLOTS; s++) begin
            active[t][s][b] = '0;
            shadow[t][s][b] = '0;
            spill[t][b][s]  = '0;
          end
        end
        selects[t] = new(reset_fields);
      end
      globals.delete();
      global_reached.delete();
      globals.push_back(G_NORMAL);
      global_reached.push_back(-1);
      global_floor    = 0;
      global_observed = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Views and timelines
    // ------------------------------------------------------------------------

    function view_c visible(int t, int b);
      view_c view;
      view = new();
      view.fenced = fenced[t][b];
      for (int s = 0; s < SLOTS; s++) begin
        view.words[s] = fenced[t][b] ? spill[t][b][s] : active[t][s][b];
      end
      return view;
    endfunction

    function timeline_c line(int t, int b);
      if (lines[t][b] == null) begin
        view_c opening;
        opening     = visible(t, b);
        lines[t][b] = new(t, b, opening);
      end
      return lines[t][b];
    endfunction

    function int push_visible(int t, int b);
      return line(t, b).push(visible(t, b));
    endfunction

    // Start of a new period: every later lookup sees the arrays as they are
    function void new_epoch();
      for (int t = 0; t < TILES; t++) begin
        for (int b = 0; b < BUCKETS; b++) begin
          lines[t][b] = null;
        end
      end
    endfunction

    function bit shadow_good(int t, int b);
      for (int s = 0; s < SLOTS; s++) begin
        if (!word_good(shadow[t][s][b])) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function bit active_good(int t, int b);
      for (int s = 0; s < SLOTS; s++) begin
        if (!word_good(active[t][s][b])) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Changes; each returns the index of the view it adds, or -1
    // ------------------------------------------------------------------------

    function int write_rule(int t, int s, int b, word_t word);
      void'(line(t, b));
      active[t][s][b] = word;
      shadow[t][s][b] = word;
      if (fenced[t][b]) begin
        return -1;
      end
      return push_visible(t, b);
    endfunction

    function int flip_active(int t, int s, int b, int position);
      void'(line(t, b));
      active[t][s][b][position] = ~active[t][s][b][position];
      if (fenced[t][b]) begin
        return -1;
      end
      return push_visible(t, b);
    endfunction

    function void flip_shadow(int t, int s, int b, int position);
      void'(line(t, b));
      shadow[t][s][b][position] = ~shadow[t][s][b][position];
    endfunction

    // Load from the shadow copy and fence
    function int fence_bucket(int t, int b);
      void'(line(t, b));
      for (int s = 0; s < SLOTS; s++) begin
        spill[t][b][s] = shadow[t][s][b];
      end
      fenced[t][b] = 1'b1;
      return push_visible(t, b);
    endfunction

    // Copy shadow to active and unfence
    function int unfence_bucket(int t, int b);
      void'(line(t, b));
      for (int s = 0; s < SLOTS; s++) begin
        active[t][s][b] = shadow[t][s][b];
      end
      fenced[t][b] = 1'b0;
      return push_visible(t, b);
    endfunction

    function void bist_done();
      for (int t = 0; t < TILES; t++) begin
        for (int b = 0; b < BUCKETS; b++) begin
          fenced[t][b] = 1'b0;
          for (int s = 0; s < SLOTS; s++) begin
            active[t][s][b] = '0;
            shadow[t][s][b] = '0;
          end
        end
      end
      new_epoch();
    endfunction

    function void core_reset();
      select_t reset_fields;
      reset_fields = select_reset();
      for (int t = 0; t < TILES; t++) begin
        for (int b = 0; b < BUCKETS; b++) begin
          fenced[t][b] = 1'b0;
        end
        selects[t] = new(reset_fields);
      end
      new_epoch();
    endfunction

    // ------------------------------------------------------------------------
    // Global state
    // ------------------------------------------------------------------------

    function int push_global(global_e state);
      globals.push_back(state);
      global_reached.push_back(-1);
      return globals.size() - 1;
    endfunction

    function void commit_global(int index);
      if (index > global_floor) begin
        global_floor = index;
      end
    endfunction

    function global_e global_now();
      return globals[globals.size() - 1];
    endfunction

    function int global_edge_reaching(int index);
      if (index < global_reached.size()) begin
        return global_reached[index];
      end
      return -1;
    endfunction

    // ------------------------------------------------------------------------
    // Lookups
    // ------------------------------------------------------------------------

    function lookup_c sample(key_t key, tag_t tag, int edge_number);
      lookup_c record;
      record             = new();
      record.edge_number = edge_number;
      record.key         = key;
      record.tag         = tag;
      record.global_low  = global_floor;
      record.global_high = globals.size() - 1;
      for (int t = 0; t < TILES; t++) begin
        select_history_c history;
        history = selects[t];
        for (int i = history.floor; i < history.values.size(); i++) begin
          int        b;
          timeline_c timeline;
          bit        seen;
          b        = int'(bucket_of(history.values[i], key));
          timeline = line(t, b);
          seen     = 1'b0;
          for (int j = 0; j < record.lines[t].size(); j++) begin
            if (record.lines[t][j] == timeline) begin
              seen = 1'b1;
            end
          end
          if (!seen) begin
            record.lines[t].push_back(timeline);
            record.low[t].push_back(timeline.floor);
            record.high[t].push_back(timeline.last());
          end
        end
      end
      return record;
    endfunction

    // Candidates of one tile for a lookup
    function candidate_q tile_candidates(lookup_c record, int t);
      candidate_q list;
      list.delete();
      for (int j = 0; j < record.lines[t].size(); j++) begin
        timeline_c timeline;
        int        from;
        timeline = record.lines[t][j];
        from     = record.low[t][j];
        if (timeline.observed > from) begin
          from = timeline.observed;
        end
        for (int i = from; i <= record.high[t][j]; i++) begin
          candidate_t candidate;
          candidate.option  = j;
          candidate.index   = i;
          candidate.outcome = timeline.views[i].outcome(record.key);
          list.push_back(candidate);
        end
      end
      return list;
    endfunction

    // Per tile: bucket, views in range and their outcomes
    function string describe(lookup_c record);
      string text;
      text = "";
      for (int t = 0; t < TILES; t++) begin
        for (int j = 0; j < record.lines[t].size(); j++) begin
          timeline_c timeline;
          timeline = record.lines[t][j];
          text = {text, $sformatf("\n    tile %0d bucket %0d views %0d..%0d (observed %0d):", t, timeline.bucket,
                                  record.low[t][j], record.high[t][j], timeline.observed)};
          for (int i = record.low[t][j]; i <= record.high[t][j]; i++) begin
            view_c view;
            view = timeline.views[i];
            text = {text, $sformatf(" [%0d%s %s:", i, view.fenced ? " fenced" : "",
                                    outcome_text(view.outcome(record.key)))};
            for (int s = 0; s < SLOTS; s++) begin
              text = {text, $sformatf(" r%0d%s%s", view.words[s][RULE_LSB +: RULE_BITS],
                                      view.words[s][VALID_BIT] ? "" : "i", word_good(view.words[s]) ? "" : "!")};
            end
            text = {text, "]"};
          end
        end
      end
      return text;
    endfunction

    // Compare one result; returns 1 when some allowed order explains it
    function bit check(lookup_c record, outcome_t seen, output string allowed);
      candidate_q list [TILES];
      int         count [TILES];
      int         pick  [TILES];
      int         from;
      bit         matched;
      int         global_match;
      int         best_option [TILES];
      int         best_index  [TILES];
      bit         one_option  [TILES];
      bit         all_error   [TILES];
      outcome_t   options [$];

      allowed      = "";
      matched      = 1'b0;
      global_match = -1;
      options.delete();
      from = record.global_low;
      if (global_observed > from) begin
        from = global_observed;
      end

      for (int t = 0; t < TILES; t++) begin
        list[t]        = tile_candidates(record, t);
        count[t]       = list[t].size();
        best_option[t] = -1;
        best_index[t]  = -1;
        one_option[t]  = 1'b1;
        all_error[t]   = 1'b1;
      end

      for (int g = from; g <= record.global_high; g++) begin
        if (globals[g] == G_MARKED || globals[g] == G_POST) begin
          outcome_t fixed;
          fixed = (globals[g] == G_MARKED) ? OUTCOME_MARKED : OUTCOME_MISS;
          options.push_back(fixed);
          if (fixed == seen) begin
            matched = 1'b1;
            if (global_match < 0) begin
              global_match = g;
            end
          end
        end
        else begin
          bit done;
          for (int t = 0; t < TILES; t++) begin
            pick[t] = 0;
          end
          done = 1'b0;
          while (!done) begin
            outcome_t merged;
            merged = OUTCOME_MISS;
            for (int t = 0; t < TILES; t++) begin
              merged = merge_outcomes(merged, list[t][pick[t]].outcome);
            end
            if (options.size() < 24) begin
              options.push_back(merged);
            end
            if (merged == seen) begin
              matched = 1'b1;
              if (global_match < 0) begin
                global_match = g;
              end
              for (int t = 0; t < TILES; t++) begin
                candidate_t c;
                c = list[t][pick[t]];
                if (best_option[t] < 0) begin
                  best_option[t] = c.option;
                  best_index[t]  = c.index;
                end
                else if (best_option[t] != c.option) begin
                  one_option[t] = 1'b0;
                end
                else if (c.index < best_index[t]) begin
                  best_index[t] = c.index;
                end
                if (!c.outcome.error) begin
                  all_error[t] = 1'b0;
                end
              end
            end
            done = 1'b1;
            for (int t = 0; t < TILES; t++) begin
              if (done) begin
                if (pick[t] + 1 < count[t]) begin
                  pick[t]++;
                  done = 1'b0;
                end
                else begin
                  pick[t] = 0;
                end
              end
            end
          end
        end
      end

      foreach (options[i]) begin
        allowed = {allowed, (i == 0) ? "" : " | ", outcome_text(options[i])};
      end

      if (!matched) begin
        return 1'b0;
      end

      // Later lookups may no longer see what this one has passed
      if (global_match > global_observed) begin
        for (int i = global_observed + 1; i <= global_match; i++) begin
          if (global_reached[i] < 0) begin
            global_reached[i] = record.edge_number;
          end
        end
        global_observed = global_match;
      end
      for (int t = 0; t < TILES; t++) begin
        if (best_option[t] >= 0 && one_option[t]) begin
          timeline_c timeline;
          timeline = record.lines[t][best_option[t]];
          timeline.observe(best_index[t], record.edge_number);
          if (all_error[t] && seen.error && timeline.first_error_edge < 0) begin
            timeline.first_error_edge = record.edge_number;
          end
        end
      end
      return 1'b1;
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Register state
  // --------------------------------------------------------------------------

  localparam logic [31:0] COMMAND_READ_MASK = 32'h0000_37ff;
  localparam logic [31:0] FENCE_READ_MASK   = 32'h8000_30ff;
  localparam logic [31:0] STICKY_MASK       = 32'h0000_1f00;

  // Spill table entries: 8, or two buckets of five slots
  localparam int          SPILL_TABLE       = (SLOTS > 4) ? 2 * SLOTS : 8;
  localparam logic [31:0] CONFIG_VALUE      = SLOTS | (TILES << 4) | (SPILL_TABLE << 8);

  class regs_c;
    logic [31:0] entry [BEATS_PER_WORD];
    bit          staged [BEATS_PER_WORD];
    logic [31:0] rule_command;
    logic [31:0] readback_command;
    logic [31:0] readback [BEATS_PER_WORD];
    bit          fence_held;
    int          fence_tile;
    int          fence_bucket;
    logic [31:0] sticky;
    bit          bist_running;
    bit          bist_done;
    bit          bist_fail;
    int          repairs;
    int          shadow_loads;
    logic [31:0] shadow_error;
    logic [63:0] bist_result;
    logic [15:0] bist_cycles;

    function new();
      reset();
    endfunction

    // Core reset
    function void reset();
      for (int k = 0; k < BEATS_PER_WORD; k++) begin
        entry[k]    = '0;
        staged[k]   = 1'b0;
        readback[k] = '0;
      end
      rule_command     = '0;
      readback_command = '0;
      fence_held       = 1'b0;
      fence_tile       = 0;
      fence_bucket     = 0;
      sticky           = '0;
      bist_running     = 1'b0;
      bist_done        = 1'b0;
      bist_fail        = 1'b0;
      repairs          = 0;
      shadow_loads     = 0;
      shadow_error     = '0;
      bist_result      = '0;
      bist_cycles      = '0;
    endfunction

    function bit all_staged();
      for (int k = 0; k < BEATS_PER_WORD; k++) begin
        if (!staged[k]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function logic [31:0] status();
      logic [31:0] value;
      value                   = sticky & STICKY_MASK;
      value[ST_BIST_RUNNING]  = bist_running;
      value[ST_BIST_DONE]     = bist_done;
      value[ST_BIST_FAIL]     = bist_fail;
      value[ST_FENCE_HELD]    = fence_held;
      return value;
    endfunction

    function logic [31:0] repair_count();
      logic [15:0] low;
      logic [15:0] high;
      low  = (repairs > 65535) ? 16'hffff : repairs[15:0];
      high = (shadow_loads > 65535) ? 16'hffff : shadow_loads[15:0];
      return {high, low};
    endfunction

    function logic [31:0] fence_read();
      logic [31:0] value;
      value = '0;
      if (fence_held) begin
        value[31]    = 1'b1;
        value[13:12] = fence_tile[1:0];
        value[7:0]   = fence_bucket[7:0];
      end
      return value;
    endfunction
  endclass

endpackage
