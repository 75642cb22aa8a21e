--- a/tb/tcam_model.sv
+++ b/tb/tcam_model.sv
@@ -291,6 +291,10 @@
     int              global_observed;
     int              global_reached [$];
 
+    // Marking that explains the last result checked
+    bit              explained_marked;
+    bit              explained_unmarked;
+
     function new();
       select_t reset_fields;
       reset_fields = select_reset();
@@ -568,9 +572,11 @@
       bit         all_error   [TILES];
       outcome_t   options [$];
 
-      allowed      = "";
-      matched      = 1'b0;
-      global_match = -1;
+      allowed            = "";
+      matched            = 1'b0;
+      global_match       = -1;
+      explained_marked   = 1'b0;
+      explained_unmarked = 1'b0;
       options.delete();
       from = record.global_low;
       if (global_observed > from) begin
@@ -593,6 +599,9 @@
           options.push_back(fixed);
           if (fixed == seen) begin
             matched = 1'b1;
+            if (globals[g] == G_MARKED) begin
+              explained_marked = 1'b1;
+            end
             if (global_match < 0) begin
               global_match = g;
             end
@@ -614,7 +623,8 @@
               options.push_back(merged);
             end
             if (merged == seen) begin
-              matched = 1'b1;
+              matched            = 1'b1;
+              explained_unmarked = 1'b1;
               if (global_match < 0) begin
                 global_match = g;
               end
@@ -685,6 +695,116 @@
   endclass
 
   // --------------------------------------------------------------------------
+  // ERROR_COUNT
+  // --------------------------------------------------------------------------
+
+  typedef enum int {
+    CAUSE_PARITY = 0,
+    CAUSE_BIST   = 1,
+    CAUSE_EITHER = 2
+  } cause_e;
+
+  localparam int ERROR_COUNT_LIMIT = 16'hffff;
+
+  typedef struct {
+    int parity_low;
+    int parity_high;
+    int bist_low;
+    int bist_high;
+    int total_low;
+    int total_high;
+  } count_range_t;
+
+  // Flagged results by the edge at which they were presented, since the
+  // last clear. A clear took effect at one edge from clear_low to
+  // clear_high, and the result presented at that edge counts after it.
+  class error_count_c;
+    int     edges  [$];
+    cause_e causes [$];
+    int     clear_low;
+    int     clear_high;
+
+    function new();
+      edges.delete();
+      causes.delete();
+      clear_low  = 0;
+      clear_high = 0;
+    endfunction
+
+    function void add(int edge_number, cause_e cause);
+      if (edge_number >= clear_low) begin
+        edges.push_back(edge_number);
+        causes.push_back(cause);
+      end
+    endfunction
+
+    function void clear(int low, int high);
+      while (edges.size() > 0 && edges[0] < low) begin
+        void'(edges.pop_front());
+        void'(causes.pop_front());
+      end
+      clear_low  = low;
+      clear_high = high;
+    endfunction
+
+    function int saturate(int count);
+      return (count > ERROR_COUNT_LIMIT) ? ERROR_COUNT_LIMIT : count;
+    endfunction
+
+    // Both fields as they stood at one edge from low to high
+    function count_range_t range(int low, int high);
+      count_range_t counts;
+      counts = '{default: 0};
+      foreach (edges[i]) begin
+        bit sure;
+        bit possible;
+        sure     = edges[i] >= clear_high && edges[i] < low;
+        possible = edges[i] >= clear_low && edges[i] <= high;
+        if (sure) begin
+          counts.total_low++;
+          if (causes[i] == CAUSE_PARITY) begin
+            counts.parity_low++;
+          end
+          if (causes[i] == CAUSE_BIST) begin
+            counts.bist_low++;
+          end
+        end
+        if (possible) begin
+          counts.total_high++;
+          if (causes[i] != CAUSE_BIST) begin
+            counts.parity_high++;
+          end
+          if (causes[i] != CAUSE_PARITY) begin
+            counts.bist_high++;
+          end
+        end
+      end
+      return counts;
+    endfunction
+
+    function bit allows(logic [31:0] value, int low, int high, output string expected);
+      count_range_t counts;
+      int           parity;
+      int           bist;
+      bit           good;
+      counts   = range(low, high);
+      parity   = int'(value[15:0]);
+      bist     = int'(value[31:16]);
+      good     = parity >= saturate(counts.parity_low) && parity <= saturate(counts.parity_high) &&
+                 bist >= saturate(counts.bist_low) && bist <= saturate(counts.bist_high);
+      // Without saturation the fields add up to the flagged results
+      if (counts.parity_high < ERROR_COUNT_LIMIT && counts.bist_high < ERROR_COUNT_LIMIT &&
+          (parity + bist < counts.total_low || parity + bist > counts.total_high)) begin
+        good = 1'b0;
+      end
+      expected = $sformatf("PARITY_ERRORS %0d to %0d, BIST_ERRORS %0d to %0d, together %0d to %0d",
+                           saturate(counts.parity_low), saturate(counts.parity_high), saturate(counts.bist_low),
+                           saturate(counts.bist_high), counts.total_low, counts.total_high);
+      return good;
+    endfunction
+  endclass
+
+  // --------------------------------------------------------------------------
   // Register state
   // --------------------------------------------------------------------------
 
--- a/tb/tcam_tb.sv
+++ b/tb/tcam_tb.sv
@@ -119,8 +119,9 @@
     // Model and scoreboard state
     // --------------------------------------------------------------------------
 
-    tcam_state_c state;
-    regs_c       regs;
+    tcam_state_c  state;
+    regs_c        regs;
+    error_count_c error_counts;
 
     lookup_c     pending [$];
     int          core_edges;
@@ -192,6 +193,21 @@
     int          reg_ack_core_edge;
     logic [31:0] status_dontcare;
 
+    // Core edges that bound where an access can act: after the request,
+    // and before the reg_clk edge that raised reg_ack
+    int          reg_request_core_edge;
+    int          reg_posedge_core_edge;
+    int          reg_ack_edge_bound;
+
+    // Core edges counted at the last four reg_clk edges, and the last core
+    // edge at which an access can act before its acknowledge came through
+    // the two-flop synchronizer (Mafikeng-TCAM Design Specification, section
+    // 4.4): its acknowledge level rose before the first of those flops
+    // sampled it, two reg_clk edges before reg_ack, and it acts at most one
+    // edge after that level rose
+    int          reg_edge_core_edges [4];
+    int          reg_ack_act_bound;
+
     // --------------------------------------------------------------------------
     // Failure reporting
     // --------------------------------------------------------------------------
@@ -448,6 +464,7 @@
           end
           state.core_reset();
           regs.reset();
+          error_counts.clear(fall + 6, fall + 6);
         end
       join_none
     endtask
@@ -527,7 +544,9 @@
     endfunction
 
     function void reg_posedge();
-      reg_edges = reg_edges + 1;
+      reg_edges             = reg_edges + 1;
+      reg_posedge_core_edge = core_edges;
+      reg_edge_core_edges[reg_edges % 4] = core_edges;
     endfunction
 
     // Each clock toggles after whole picoseconds, the bench's time
@@ -694,6 +713,9 @@
         int      latency;
         if (pending.size() == 0) begin
           fail($sformatf("edge %0d: result (tag %0d) with no lookup outstanding", e, bus.result_tag));
+          if (bus.result_error) begin
+            error_counts.add(e, CAUSE_EITHER);
+          end
           return;
         end
         record  = pending.pop_front();
@@ -713,6 +735,21 @@
         if (!state.check(record, seen, allowed) && !stale_lookup(record, seen)) begin
           fail($sformatf("edge %0d: lookup of edge %0d key %h tag %0d gave %s, allowed: %s%s",
                          e, record.edge_number, record.key, record.tag, outcome_text(seen), allowed, state.describe(record)));
+          if (seen.error) begin
+            error_counts.add(e, CAUSE_EITHER);
+          end
+        end
+        else if (seen.error) begin
+          // Marked when only the BIST explains it, open between the start's request and acknowledge
+          if (state.explained_marked && state.explained_unmarked) begin
+            error_counts.add(e, CAUSE_EITHER);
+          end
+          else if (state.explained_marked) begin
+            error_counts.add(e, CAUSE_BIST);
+          end
+          else begin
+            error_counts.add(e, CAUSE_PARITY);
+          end
         end
         results_seen++;
         if (record.edge_number == first_key_edge) begin
@@ -814,9 +851,10 @@
       bus.reg_addr         = address;
       bus.reg_wdata        = write ? data : $urandom;
       bus.reg_req          = 1'b1;
-      reg_request_edge = reg_edges + 1;
-      reg_request_time = $realtime;
-      reg_outstanding  = 1'b1;
+      reg_request_edge      = reg_edges + 1;
+      reg_request_time      = $realtime;
+      reg_outstanding       = 1'b1;
+      reg_request_core_edge = core_edges;
     endtask
 
     // Wait for reg_ack, then drop the request for exactly one edge before the next
@@ -830,8 +868,10 @@
         if (bus.reg_ack === 1'b1 && reg_check_en) begin
           acked             = 1'b1;
           data              = bus.reg_rdata;
-          reg_ack_time      = $realtime;
-          reg_ack_core_edge = core_edges;
+          reg_ack_time       = $realtime;
+          reg_ack_core_edge  = core_edges;
+          reg_ack_edge_bound = reg_posedge_core_edge;
+          reg_ack_act_bound  = reg_edge_core_edges[(reg_edges + 2) % 4] + 1;
         end
         else if (reg_abort) begin
           break;
@@ -950,6 +990,11 @@
       logic [31:0] data;
       logic [31:0] value;
       logic [31:0] care;
+      if (address == REG_ERROR_COUNT) begin
+        string expected;
+        check_error_count(label, data, expected);
+        return;
+      end
       reg_read(address, data);
       expected_read(address, value, care);
       if ((data & care) != (value & care)) begin
@@ -957,6 +1002,39 @@
       end
     endtask
 
+    // The read acts at one core edge after the request and before the acknowledge
+    task check_error_count(string label, output logic [31:0] data, output string expected);
+      int low;
+      int high;
+      reg_read(REG_ERROR_COUNT, data);
+      low  = reg_request_core_edge + 1;
+      high = reg_ack_edge_bound;
+      if (!error_counts.allows(data, low, high, expected)) begin
+        fail($sformatf("%s: ERROR_COUNT read %h (PARITY_ERRORS %0d, BIST_ERRORS %0d) at an edge from %0d to %0d, expected %s",
+                       label, data, data[15:0], data[31:16], low, high, expected));
+      end
+      if (trace) begin
+        $display("TRACE %s: ERROR_COUNT %h at an edge from %0d to %0d, expected %s", label, data, low, high, expected);
+      end
+    endtask
+
+    task report_error_count(string label);
+      logic [31:0] data;
+      string       expected;
+      check_error_count(label, data, expected);
+      $display("NOTE %s: PARITY_ERRORS %0d, BIST_ERRORS %0d; the model allows %s", label, data[15:0], data[31:16],
+               expected);
+    endtask
+
+    // Any value clears both fields at one core edge from the request to the
+    // last edge at which the write can act. The bench files a result under
+    // the edge at which it samples it, one after the edge that counts it,
+    // so the window's last edge is one later in the bench's numbering.
+    task clear_error_count(logic [31:0] value);
+      reg_store(REG_ERROR_COUNT, value);
+      error_counts.clear(reg_request_core_edge + 1, reg_ack_act_bound + 1);
+    endtask
+
     task check_status(string label);
       check_read(REG_STATUS, label);
     endtask
@@ -1350,7 +1428,8 @@
     // BIST
     // --------------------------------------------------------------------------
 
-    task run_bist(logic [31:0] expected_fail, string label, bit report_figure, bit traffic_checks = 1'b0);
+    task run_bist(logic [31:0] expected_fail, string label, bit report_figure, bit traffic_checks = 1'b0,
+                  bit count_read = 1'b0);
       logic [31:0] data;
       bit          acked;
       int          marked;
@@ -1403,6 +1482,9 @@
         if (traffic_checks && polls == 3) begin
           bist_side_checks(label);
         end
+        if (count_read && polls == 60) begin
+          check_read(REG_ERROR_COUNT, {label, ": ERROR_COUNT while the BIST counts"});
+        end
       end
       if (post < 0) begin
         fail($sformatf("%s: BIST_DONE after %0d cycles, before the 5,120 operation cycles", label, core_edges - start_edge));
@@ -2270,7 +2352,8 @@
       logic [15:0] addresses [$];
       addresses = '{REG_CONFIG, REG_STATUS, REG_REPAIR_COUNT, REG_SHADOW_ERROR, REG_BIST_CONTROL, REG_BIST_RESULT,
                     REG_BIST_CYCLES, REG_ENTRY_0, REG_ENTRY_1, REG_ENTRY_2, REG_ENTRY_3, REG_RULE_COMMAND,
-                    REG_READBACK_COMMAND, REG_READBACK_0, REG_READBACK_1, REG_READBACK_2, REG_READBACK_3, REG_FENCE};
+                    REG_READBACK_COMMAND, REG_READBACK_0, REG_READBACK_1, REG_READBACK_2, REG_READBACK_3, REG_FENCE,
+                    REG_ERROR_COUNT};
       for (int t = 0; t < 2 * TILES; t++) begin
         addresses.push_back(REG_SELECT_BASE + t);
       end
@@ -2309,6 +2392,7 @@
       if (pending.size() != 0) begin
         fail($sformatf("%0d lookups without a result at the end", pending.size()));
       end
+      check_read(REG_ERROR_COUNT, "ERROR_COUNT with no result in flight");
     endtask
 
     // --------------------------------------------------------------------------
@@ -5103,6 +5187,7 @@
       run_bist(expected, "BIST under traffic", 1'b1, 1'b1);
       status_dontcare = 32'h1 << ST_REPAIR_ACTIVE;
       tcam_sram_fault::clear_stuck();
+      report_error_count("ERROR_COUNT after the BIST under traffic");
       regs.repairs = -1;
       begin
         logic [31:0] data;
@@ -5141,6 +5226,7 @@
       key_mode = KEY_RANDOM;
       run_bist('0, "second BIST", 1'b0, 1'b0);
       expect_status_idle("after the second BIST");
+      report_error_count("ERROR_COUNT after the second BIST");
       core_cycles(100);
       drain();
     endtask
@@ -5153,7 +5239,8 @@
       logic [15:0] addresses [$];
       addresses = '{REG_CONFIG, REG_STATUS, REG_REPAIR_COUNT, REG_SHADOW_ERROR, REG_BIST_CONTROL, REG_BIST_RESULT,
                     REG_BIST_CYCLES, REG_ENTRY_0, REG_ENTRY_1, REG_ENTRY_2, REG_ENTRY_3, REG_RULE_COMMAND,
-                    REG_READBACK_COMMAND, REG_READBACK_0, REG_READBACK_1, REG_READBACK_2, REG_READBACK_3, REG_FENCE};
+                    REG_READBACK_COMMAND, REG_READBACK_0, REG_READBACK_1, REG_READBACK_2, REG_READBACK_3, REG_FENCE,
+                    REG_ERROR_COUNT};
       for (int t = 0; t < 2 * TILES; t++) begin
         addresses.push_back(REG_SELECT_BASE + t);
       end
@@ -5260,9 +5347,18 @@
       check_read(REG_BIST_CONTROL, "BIST_CONTROL after a write without bit 0");
       expect_status_idle("STATUS after the BIST_CONTROL write without bit 0");
 
+      // ERROR_COUNT stores no write data
+      foreach (patterns[i]) begin
+        clear_error_count(patterns[i]);
+        reg_read(REG_ERROR_COUNT, data);
+        if (data != '0) begin
+          fail($sformatf("ERROR_COUNT read %h after a write of %h with no flagged result", data, patterns[i]));
+        end
+      end
+
       // Unmapped addresses read 0 and ignore writes, including one-bit aliases of mapped ones
       for (int a = 0; a < 16'h40; a++) begin
-        if (!(a <= 6 || (a >= 16'h10 && a <= 16'h15) || (a >= 16'h18 && a <= 16'h1b) || a == 16'h20 ||
+        if (!(a <= 7 || (a >= 16'h10 && a <= 16'h15) || (a >= 16'h18 && a <= 16'h1b) || a == 16'h20 ||
               (a >= 16'h30 && a <= 16'h37))) begin
           unmapped.push_back(a);
         end
@@ -5271,6 +5367,7 @@
         unmapped.push_back(REG_SELECT_BASE ^ (16'h1 << k));
         unmapped.push_back(REG_ENTRY_1 ^ (16'h1 << k));
         unmapped.push_back(REG_STATUS ^ (16'h1 << k));
+        unmapped.push_back(REG_ERROR_COUNT ^ (16'h1 << k));
       end
       unmapped.push_back(16'hffff);
       unmapped.push_back(16'h8020);
@@ -6024,6 +6121,7 @@
         // Counters, shadow error, sticky bits and the fence read as after
         // reset, and the memories keep their words
         check_read(REG_REPAIR_COUNT, {label, ": REPAIR_COUNT"});
+        check_read(REG_ERROR_COUNT, {label, ": ERROR_COUNT"});
         check_read(REG_SHADOW_ERROR, {label, ": SHADOW_ERROR"});
         expect_status_idle({label, ": STATUS"});
         check_read(REG_FENCE, {label, ": FENCE"});
@@ -6039,6 +6137,195 @@
       drain();
     endtask
 
+    // --------------------------------------------------------------------------
+    // Run 14: ERROR_COUNT
+    // --------------------------------------------------------------------------
+
+    // Both copies of one slot fail parity, so the load fails and every lookup
+    // into the bucket stays flagged
+    task plant_failing_load(int t, int b);
+      int s;
+      int bad;
+      int spill;
+      int fixed;
+      s = urange(0, SLOTS - 1);
+      flip_shadow(t, s, b, random_position());
+      flip_active(t, s, b, random_position(), bad, spill, fixed);
+      regs.sticky[ST_SHADOW_PARITY] = 1'b1;
+    endtask
+
+    task plant_failing_buckets(int t, int buckets [$]);
+      key_mode = KEY_RANDOM;
+      foreach (buckets[i]) begin
+        exclude(t, buckets[i]);
+      end
+      core_cycles(LATENCY + 6);
+      foreach (buckets[i]) begin
+        plant_failing_load(t, buckets[i]);
+        readmit(t, buckets[i]);
+      end
+    endtask
+
+    task aim_failing(int t, int buckets [$]);
+      int tiles [$];
+      foreach (buckets[i]) begin
+        tiles.push_back(t);
+      end
+      aim(tiles, buckets);
+    endtask
+
+    // Flagged results presented since the last clear
+    function int flagged_since_clear();
+      return error_counts.edges.size();
+    endfunction
+
+    task test_error_count();
+      int          t;
+      int          b_low;
+      int          b_high;
+      int          failing [$];
+      int          runs;
+      logic [31:0] values [$];
+      logic [31:0] data;
+      startup();
+      configure_selects();
+
+      // Tile 0 keeps the reset select, so its bucket is key bits [7:0]. One
+      // failing bucket near each end of the address range, so that lookups
+      // marked by the BIST still read a bad entry before the March reaches
+      // it, in either address order.
+      t       = 0;
+      b_low   = urange(1, 15);
+      b_high  = urange(240, 254);
+      failing = '{b_low, b_high};
+      fill_bucket(t, b_low);
+      fill_bucket(t, b_high);
+      populate(12);
+      key_mode = KEY_RANDOM;
+      core_cycles(60);
+      check_read(REG_ERROR_COUNT, "ERROR_COUNT with no flagged result");
+
+      // Parity errors counted in [15:0], read while counting
+      plant_failing_buckets(t, failing);
+      aim_failing(t, failing);
+      for (int i = 0; i < 4; i++) begin
+        core_cycles(urange(50, 300));
+        check_read(REG_ERROR_COUNT, $sformatf("ERROR_COUNT %0d while parity errors are counted", i));
+      end
+      report_error_count("ERROR_COUNT after parity-flagged results");
+      if (flagged_since_clear() < 300) begin
+        fail($sformatf("bench: only %0d flagged results before the first clear", flagged_since_clear()));
+      end
+
+      // Meeting case: a clear with a flagged result in every cycle that the
+      // key builder fills. Each round shifts reg_clk by whole core cycles, so
+      // the clear's edge falls in a different place of the frame and meets a
+      // counted result in all rounds but those where it falls on the idle
+      // cycle. The value after the clear lies between the flagged results
+      // presented after the last edge at which the write can act and those
+      // presented from the request on. That window ends at most five edges
+      // after the clear, so a model whose clear came six edges early fails
+      // here. That the result at the clear's edge reads 1 cannot be seen at the
+      // ports: the edge of the clear is not visible, and a design that lost
+      // that result would read the same as a correct one that cleared one
+      // edge later. A property proof of the counting unit covers it.
+      values = '{32'h0000_0000, 32'hffff_ffff, 32'h0001_0001, 32'h8000_0000, 32'h0000_ffff, 32'hffff_0000};
+      for (int round = 0; round < 32; round++) begin
+        logic [31:0] value;
+        value = (round < values.size()) ? values[round] : $urandom;
+        aim_failing(t, failing);
+        core_cycles(LATENCY + urange(2, 40));
+        reg_shift = core_period * urange(0, 7);
+        clear_error_count(value);
+        key_mode = KEY_OFF;
+        core_cycles(LATENCY + 4);
+        check_read(REG_ERROR_COUNT, $sformatf("ERROR_COUNT after a clear of %h in round %0d of the meeting case", value,
+                                              round));
+      end
+      aim_failing(t, failing);
+      core_cycles(LATENCY + 2);
+      clear_error_count($urandom);
+      check_read(REG_ERROR_COUNT, "ERROR_COUNT read while counting after a clear");
+
+      // PARITY_ERRORS stops at 0xFFFF and holds there
+      clear_error_count(32'h0);
+      while (flagged_since_clear() < ERROR_COUNT_LIMIT - 400) begin
+        core_cycles(256);
+      end
+      check_read(REG_ERROR_COUNT, "ERROR_COUNT just before PARITY_ERRORS saturates");
+      while (flagged_since_clear() < ERROR_COUNT_LIMIT + 200) begin
+        core_cycles(64);
+      end
+      report_error_count("ERROR_COUNT with PARITY_ERRORS saturated");
+      core_cycles(2000);
+      check_read(REG_ERROR_COUNT, "ERROR_COUNT with PARITY_ERRORS held at 0xFFFF");
+
+      // Lookups marked by the BIST count in [31:16], also those that read a
+      // bad entry, which count in BIST_ERRORS only
+      clear_error_count(32'hffff_ffff);
+      aim_failing(t, failing);
+      run_bist('0, "BIST with lookups into the failing buckets", 1'b0, 1'b0, 1'b1);
+      report_error_count("ERROR_COUNT after the BIST over the failing buckets");
+      locations.delete();
+      located.delete();
+
+      // BIST_ERRORS stops at 0xFFFF, with lookups in every cycle across each run
+      key_mode = KEY_RANDOM;
+      runs     = 0;
+      while (error_counts.range(core_edges, core_edges).bist_low < ERROR_COUNT_LIMIT + 200) begin
+        run_bist('0, $sformatf("BIST %0d towards saturation", runs), 1'b0, 1'b0, runs % 4 == 3);
+        runs++;
+        if (runs > 20) begin
+          fail("bench: BIST_ERRORS not saturated after 20 runs");
+          break;
+        end
+      end
+      report_error_count($sformatf("ERROR_COUNT with BIST_ERRORS saturated after %0d more runs", runs));
+      run_bist('0, "BIST with BIST_ERRORS saturated", 1'b0);
+      check_read(REG_ERROR_COUNT, "ERROR_COUNT with BIST_ERRORS held at 0xFFFF");
+
+      // Parity errors count on while BIST_ERRORS stays saturated
+      fill_bucket(t, b_low);
+      fill_bucket(t, b_high);
+      plant_failing_buckets(t, failing);
+      aim_failing(t, failing);
+      core_cycles(400);
+      report_error_count("ERROR_COUNT with parity errors after the saturated BIST_ERRORS");
+
+      // Core reset clears both fields; no flagged result follows it at first
+      key_mode = KEY_RANDOM;
+      foreach (failing[i]) begin
+        exclude(t, failing[i]);
+      end
+      @(negedge bus.core_clk);
+      core_reset_at(core_reset_minimum);
+      wait_core_running();
+      check_read(REG_ERROR_COUNT, "ERROR_COUNT after a core reset in mid-count");
+      configure_selects();
+      foreach (failing[i]) begin
+        readmit(t, failing[i]);
+      end
+      aim_failing(t, failing);
+      core_cycles(600);
+      check_read(REG_ERROR_COUNT, "ERROR_COUNT counting again after the core reset");
+
+      // Register port reset in mid-count leaves both fields
+      core_cycles(400);
+      reg_reset_pulse(8);
+      wait_reg_running();
+      check_read(REG_ERROR_COUNT, "ERROR_COUNT after a register port reset in mid-count");
+      if (error_counts.range(reg_request_core_edge + 1, reg_ack_edge_bound).parity_low < 500) begin
+        fail("bench: fewer than 500 flagged results before the register port reset");
+      end
+
+      // A last clear with the traffic stopped at its acknowledge
+      core_cycles(urange(20, 60));
+      clear_error_count($urandom);
+      key_mode = KEY_OFF;
+      drain();
+      report_error_count("ERROR_COUNT at the end");
+    endtask
+
     task run();
       int phase_ps;
       int drift_ps;
@@ -6104,6 +6391,11 @@
       reg_ack_time      = 0.0;
       reg_ack_core_edge = 0;
       reg_shift         = 0.0;
+      reg_request_core_edge = 0;
+      reg_posedge_core_edge = 0;
+      reg_ack_edge_bound    = 0;
+      reg_ack_act_bound     = 0;
+      reg_edge_core_edges   = '{default: 0};
       workload_stop     = 1'b0;
       run_fields_drawn  = 1'b0;
       status_dontcare   = 32'h1 << ST_REPAIR_ACTIVE;
@@ -6158,8 +6450,9 @@
       set_half_periods();
       watchdog_us = 400;
       trace       = $test$plusargs("trace");
-      state       = new();
-      regs        = new();
+      state        = new();
+      regs         = new();
+      error_counts = new();
       $display("NOTE %s: seed %0d, core_clk %0.3f ns, reg_clk %0.3f ns, reg_clk phase %0.3f ns",
                test_name, seed, core_period, reg_period + reg_drift, reg_phase);
 
@@ -6187,6 +6480,7 @@
         "random_start": test_random_start();
         "test_mode":    test_test_mode();
         "reset_error":  test_reset_error();
+        "error_count":  test_error_count();
         default:        fail($sformatf("unknown test %s", test_name));
       endcase
 
