--- a/tb/tcam_model.sv
+++ b/tb/tcam_model.sv
@@ -29,6 +29,10 @@
     G_POST   = 2
   } global_e;
 
+  // SHADOW_ERROR fields
+  localparam logic [31:0] SHADOW_RECORD_VALID = 32'h0001_0000;
+  localparam int          SHADOW_SLOTS_LSB    = 20;
+
   localparam outcome_t OUTCOME_MISS   = '{hit: 1'b0, error: 1'b0, rule: '0};
   localparam outcome_t OUTCOME_MARKED = '{hit: 1'b0, error: 1'b1, rule: '0};
 
@@ -363,6 +367,17 @@
       return 1'b1;
     endfunction
 
+    // SHADOW_ERROR after a load of bucket b of tile t that finds a shadow
+    // word failing parity, with a SLOTS bit for each failing slot
+    function logic [31:0] shadow_record(int t, int b);
+      logic [31:0] record;
+      record = SHADOW_RECORD_VALID | (t << 8) | b;
+      for (int s = 0; s < SLOTS; s++) begin
+        record[SHADOW_SLOTS_LSB + s] = !word_good(shadow[t][s][b]);
+      end
+      return record;
+    endfunction
+
     function bit active_good(int t, int b);
       for (int s = 0; s < SLOTS; s++) begin
         if (!word_good(active[t][s][b])) begin
--- a/tb/tcam_tb.sv
+++ b/tb/tcam_tb.sv
@@ -4136,10 +4136,9 @@
     // Parity errors in both copies of slot s of bucket b, so that its load
     // fails and enters the failed-load table
     task fail_both_copies(input int t, input int b, output int s);
-      int          bad;
-      int          spill;
-      int          fixed;
-      logic [31:0] data;
+      int bad;
+      int spill;
+      int fixed;
       s = urange(0, SLOTS - 1);
       exclude(t, b);
       core_cycles(LATENCY + 6);
@@ -4147,15 +4146,28 @@
       flip_active(t, s, b, random_position(), bad, spill, fixed);
       readmit(t, b);
       aim('{t}, '{b});
+      wait_shadow_record(t, b, "failed load of both copies");
+      regs.shadow_loads             = 1;
+      regs.sticky[ST_SHADOW_PARITY] = 1'b1;
+    endtask
+
+    // Read SHADOW_ERROR until it holds the record of the failing load of
+    // bucket b of tile t; each read before must show the value held before
+    task wait_shadow_record(int t, int b, string label);
+      logic [31:0] data;
+      logic [31:0] record;
+      record = state.shadow_record(t, b);
       for (int wait_loop = 0; wait_loop < 40; wait_loop++) begin
         reg_read(REG_SHADOW_ERROR, data);
-        if (data[16]) begin
+        if (data == record) begin
           break;
         end
+        if (data != regs.shadow_error) begin
+          fail($sformatf("%s: SHADOW_ERROR read %h while the load of tile %0d bucket %0d was awaited, expected %h or its record %h",
+                         label, data, t, b, regs.shadow_error, record));
+        end
       end
-      regs.shadow_loads             = 1;
-      regs.shadow_error             = (1 << 16) | (t << 8) | b;
-      regs.sticky[ST_SHADOW_PARITY] = 1'b1;
+      regs.shadow_error = record;
     endtask
 
     // --------------------------------------------------------------------------
@@ -4293,14 +4305,8 @@
         flip_active(t, active_slot, b, random_position(), bad, spill, fixed);
         readmit(t, b);
         aim('{t}, '{b});
-        for (int wait_loop = 0; wait_loop < 40; wait_loop++) begin
-          reg_read(REG_SHADOW_ERROR, data);
-          if (data[16]) begin
-            break;
-          end
-        end
+        wait_shadow_record(t, b, $sformatf("load for parity group %0d", g));
         regs.shadow_loads++;
-        regs.shadow_error = (1 << 16) | (t << 8) | b;
         check_read(REG_SHADOW_ERROR, $sformatf("SHADOW_ERROR for parity group %0d", g));
         core_cycles(40);
         check_read(REG_REPAIR_COUNT, $sformatf("REPAIR_COUNT for parity group %0d", g));
@@ -4340,7 +4346,7 @@
       regs.shadow_loads             = 1;
       regs.sticky[ST_SHADOW_PARITY] = 1'b1;
       reg_read(REG_SHADOW_ERROR, data);
-      if (data != 0 && data != ((1 << 16) | (t << 8) | b)) begin
+      if (data != 0 && data != state.shadow_record(t, b)) begin
         fail($sformatf("SHADOW_ERROR %h after a load failure with a rule write waiting", data));
       end
       regs.shadow_error = data;
@@ -4363,7 +4369,7 @@
         core_cycles(200);
         regs.sticky[ST_SHADOW_PARITY] = 1'b1;
         regs.sticky[ST_FENCE_FAILED]  = 1'b1;
-        regs.shadow_error             = (1 << 16) | (2 << 8) | b2;
+        regs.shadow_error             = state.shadow_record(2, b2);
         expect_status_idle("after a fence whose load found a shadow error");
         check_read(REG_SHADOW_ERROR, "SHADOW_ERROR after the failed fence");
         check_read(REG_FENCE, "FENCE after the failed fence");
@@ -6326,6 +6332,356 @@
       report_error_count("ERROR_COUNT at the end");
     endtask
 
+    // --------------------------------------------------------------------------
+    // Run 15: SHADOW_ERROR SLOTS
+    // --------------------------------------------------------------------------
+
+    // Shadow words of the slots in mask fail parity. Each flips one bit of a
+    // good word, since a second flip in the same parity group would undo it.
+    task plant_shadow(int t, int b, logic [SLOTS-1:0] mask);
+      for (int s = 0; s < SLOTS; s++) begin
+        if (mask[s]) begin
+          if (!word_good(state.shadow[t][s][b])) begin
+            fail($sformatf("bench: shadow word of tile %0d slot %0d bucket %0d already fails parity", t, s, b));
+          end
+          flip_shadow(t, s, b, random_position());
+        end
+      end
+    endtask
+
+    // A software fence whose load finds the shadow errors: no fence, and
+    // SHADOW_ERROR records the load by the acknowledge
+    task fence_load_fails(int t, int b, string label);
+      reg_store(REG_FENCE, (1 << 16) | (t << 12) | b);
+      regs.sticky[ST_SHADOW_PARITY] = 1'b1;
+      regs.sticky[ST_FENCE_FAILED]  = 1'b1;
+      regs.shadow_loads++;
+      regs.shadow_error = state.shadow_record(t, b);
+      check_read(REG_SHADOW_ERROR, {label, ": SHADOW_ERROR after the failed fence"});
+      check_read(REG_FENCE, {label, ": FENCE after the failed fence"});
+      check_read(REG_REPAIR_COUNT, {label, ": REPAIR_COUNT after the failed fence"});
+      check_status({label, ": STATUS after the failed fence"});
+    endtask
+
+    // Lookups into the bucket, whose active word in slot a then fails, start
+    // a repair whose load finds the shadow errors. The bucket is kept out of
+    // the traffic afterwards, so that it is not loaded again.
+    task repair_load_fails(int t, int b, int a, string label);
+      int bad;
+      int spill;
+      int fixed;
+      key_mode = KEY_RANDOM;
+      exclude(t, b);
+      core_cycles(LATENCY + 6);
+      flip_active(t, a, b, random_position(), bad, spill, fixed);
+      readmit(t, b);
+      aim('{t}, '{b});
+      wait_shadow_record(t, b, label);
+      key_mode = KEY_RANDOM;
+      exclude(t, b);
+      regs.shadow_loads++;
+      regs.sticky[ST_SHADOW_PARITY] = 1'b1;
+      check_read(REG_SHADOW_ERROR, {label, ": SHADOW_ERROR after the failed repair load"});
+      core_cycles(40);
+      check_read(REG_REPAIR_COUNT, {label, ": REPAIR_COUNT after the failed repair load"});
+    endtask
+
+    // Any value written clears the whole register
+    task write_shadow_error(logic [31:0] value, string label);
+      reg_store(REG_SHADOW_ERROR, value);
+      regs.shadow_error = '0;
+      check_read(REG_SHADOW_ERROR, $sformatf("%s: SHADOW_ERROR after a write of %h", label, value));
+    endtask
+
+    // Rewrite every slot of the bucket whose active or shadow word fails
+    task cure_bucket(int t, int b);
+      for (int s = 0; s < SLOTS; s++) begin
+        if (!word_good(state.shadow[t][s][b]) || !word_good(state.active[t][s][b])) begin
+          write_new_rule(t, s, b, random_density());
+        end
+      end
+    endtask
+
+    task settle_status(string label);
+      clear_sticky((32'h1 << ST_SHADOW_PARITY) | (32'h1 << ST_FENCE_FAILED) | (32'h1 << ST_COMMAND_REJECTED) |
+                   (32'h1 << ST_UNSTAGED));
+      expect_status_idle(label);
+    endtask
+
+    task test_shadow_slots();
+      int               t;
+      int               b;
+      int               other_bucket;
+      int               repair_bucket;
+      logic [SLOTS-1:0] masks [$];
+      startup(1'b1);
+      configure_selects();
+      populate(12);
+      key_mode = KEY_RANDOM;
+      core_cycles(40);
+
+      // Each slot failing alone, found by a software fence, and the causes
+      // that clear it; writes elsewhere and a rejected command leave it
+      t            = 1;
+      b            = reachable_bucket(t);
+      other_bucket = (b + 1) % BUCKETS;
+      fill_bucket(t, b);
+      for (int s = 0; s < SLOTS; s++) begin
+        string label;
+        label = $sformatf("slot %0d alone", s);
+        plant_shadow(t, b, 1 << s);
+        fence_load_fails(t, b, label);
+        write_new_rule((t + 1) % TILES, urange(0, SLOTS - 1), b, random_density());
+        write_new_rule(t, urange(0, SLOTS - 1), other_bucket, random_density());
+        rule_command(t, SLOTS + 1, b);
+        check_read(REG_SHADOW_ERROR, {label, ": SHADOW_ERROR after writes elsewhere and a rejected command"});
+        case (s)
+          0: write_new_rule(t, s, b, random_density());
+          1: write_new_rule(t, (s + 2) % SLOTS, b, random_density());
+          2: write_shadow_error(32'hffff_ffff, label);
+          default: write_shadow_error(32'h00f1_0000, label);
+        endcase
+        check_read(REG_SHADOW_ERROR, {label, ": SHADOW_ERROR after the clear"});
+        cure_bucket(t, b);
+        check_read(REG_SHADOW_ERROR, {label, ": SHADOW_ERROR after the bucket is rewritten"});
+        settle_status({label, ": STATUS"});
+      end
+
+      // Several slots failing at once, found by repairs, and the resets:
+      // the register port reset leaves the record, core reset and both
+      // resets together clear it. Tile 0 keeps the reset select, so its
+      // bucket stays reachable across a core reset.
+      repair_bucket = reachable_bucket(0);
+      fill_bucket(0, repair_bucket);
+      masks = '{4'b0101, 4'b1110, 4'b1111, 4'b1010, 4'b0011};
+      foreach (masks[i]) begin
+        string label;
+        label = $sformatf("slots %b together", masks[i]);
+        plant_shadow(0, repair_bucket, masks[i]);
+        repair_load_fails(0, repair_bucket, urange(0, SLOTS - 1), label);
+        case (i)
+          0: begin
+            write_new_rule(0, 0, repair_bucket, random_density());
+            check_read(REG_SHADOW_ERROR, {label, ": SHADOW_ERROR after a rule write to the bucket"});
+          end
+          1: begin
+            @(negedge bus.core_clk);
+            core_reset_at(core_reset_minimum);
+            wait_core_running();
+            check_read(REG_SHADOW_ERROR, {label, ": SHADOW_ERROR after a core reset"});
+            check_read(REG_REPAIR_COUNT, {label, ": REPAIR_COUNT after a core reset"});
+            expect_status_idle({label, ": STATUS after a core reset"});
+            configure_selects();
+
+            // A rule command that finds the staging registers unwritten since
+            // the reset leaves the record
+            plant_shadow(t, b, 4'b0010);
+            fence_load_fails(t, b, {label, ", then a fence after the core reset"});
+            rule_command(t, 1, b);
+            check_read(REG_SHADOW_ERROR, {label, ": SHADOW_ERROR after an unstaged rule command"});
+            check_status({label, ": STATUS after an unstaged rule command"});
+            cure_bucket(t, b);
+            check_read(REG_SHADOW_ERROR, {label, ": SHADOW_ERROR after the fenced bucket is rewritten"});
+          end
+          2: begin
+            both_resets(core_reset_minimum, 8, 0);
+            reg_abort = 1'b0;
+            wait_reg_running();
+            wait_core_running();
+            check_read(REG_SHADOW_ERROR, {label, ": SHADOW_ERROR after both resets"});
+            expect_status_idle({label, ": STATUS after both resets"});
+            configure_selects();
+          end
+          3: begin
+            reg_reset_pulse(8);
+            wait_reg_running();
+            check_read(REG_SHADOW_ERROR, {label, ": SHADOW_ERROR after a register port reset"});
+            write_shadow_error(32'h0000_0000, label);
+          end
+          default: begin
+            write_shadow_error($urandom, label);
+          end
+        endcase
+        cure_bucket(0, repair_bucket);
+        readmit(0, repair_bucket);
+        check_read(REG_SHADOW_ERROR, {label, ": SHADOW_ERROR after the bucket is rewritten"});
+        settle_status({label, ": STATUS"});
+      end
+
+      // A later failing load replaces the record whole, SLOTS too, and SLOTS
+      // reads 0 once the record is cleared
+      plant_shadow(t, b, 4'b1001);
+      fence_load_fails(t, b, "first of three loads");
+      plant_shadow(2, b, 4'b0010);
+      fence_load_fails(2, b, "second load, same bucket in another tile");
+      plant_shadow(t, other_bucket, 4'b0110);
+      fence_load_fails(t, other_bucket, "third load, another bucket in the first tile");
+      write_shadow_error(32'h0000_0000, "after three loads");
+      plant_shadow(2, other_bucket, 4'b0001);
+      fence_load_fails(2, other_bucket, "load after the clear");
+      cure_bucket(t, b);
+      cure_bucket(2, b);
+      cure_bucket(t, other_bucket);
+      check_read(REG_SHADOW_ERROR, "SHADOW_ERROR after rewrites of the earlier buckets");
+      cure_bucket(2, other_bucket);
+      check_read(REG_SHADOW_ERROR, "SHADOW_ERROR after the recorded bucket is rewritten");
+      settle_status("after the replacing loads");
+
+      // The BIST leaves the record, and a rule write after it still clears
+      plant_shadow(t, b, 4'b0100);
+      fence_load_fails(t, b, "before the BIST");
+      run_bist('0, "BIST with SHADOW_ERROR recorded", 1'b0);
+      locations.delete();
+      located.delete();
+      check_read(REG_SHADOW_ERROR, "SHADOW_ERROR after the BIST");
+      clear_sticky((32'h1 << ST_SHADOW_PARITY) | (32'h1 << ST_FENCE_FAILED));
+      write_new_rule(t, 3, b, random_density());
+      check_read(REG_SHADOW_ERROR, "SHADOW_ERROR after a rule write following the BIST");
+      fill_bucket(t, b);
+      fill_bucket(0, repair_bucket);
+      populate(12);
+
+      // Requests that meet a failing load at one core_clk edge
+      shadow_meetings(repair_bucket);
+
+      key_mode = KEY_RANDOM;
+      core_cycles(60);
+      drain();
+    endtask
+
+    // Lookups into the bucket for three cycles, one of which may be the
+    // idle cycle of the frame, start a repair
+    task trigger_repair(int t, int b);
+      readmit(t, b);
+      aim('{t}, '{b});
+      core_cycles(3);
+      key_mode = KEY_RANDOM;
+      exclude(t, b);
+    endtask
+
+    // Each round starts a repair whose load fails, a chosen number of core
+    // and reg_clk cycles before the meeting request, so that the request
+    // acts from before the load to after it, one core_clk edge a step
+    task align_trigger(int t, int b, int round);
+      @(negedge bus.reg_clk);
+      core_cycles(round % 5);
+      trigger_repair(t, b);
+      repeat (round / 5) @(negedge bus.reg_clk);
+    endtask
+
+    // The same with the repair started at a chosen place of the key frame,
+    // so that its load moves across the idle cycle in which a rule write ends
+    task frame_trigger(int t, int b, int position);
+      @(negedge bus.core_clk);
+      while ((core_edges + 1) % FRAME != position) begin
+        @(negedge bus.core_clk);
+      end
+      trigger_repair(t, b);
+    endtask
+
+    // Failed loads counted during the rounds: one a round, two where a
+    // request met the load and a waiting report loaded the bucket again
+    task settle_loads(int low, int high, string label);
+      logic [31:0] data;
+      reg_read(REG_REPAIR_COUNT, data);
+      if (data[15:0] != regs.repairs || data[31:16] < regs.shadow_loads + low ||
+          data[31:16] > regs.shadow_loads + high) begin
+        fail($sformatf("%s: REPAIR_COUNT %h, expected %0d repairs and %0d to %0d failed loads", label, data,
+                       regs.repairs, regs.shadow_loads + low, regs.shadow_loads + high));
+      end
+      regs.shadow_loads             = data[31:16];
+      regs.sticky[ST_SHADOW_PARITY] = 1'b1;
+    endtask
+
+    task shadow_meetings(int b);
+      localparam int ROUNDS = 40;
+      logic [31:0] record;
+      logic [31:0] data;
+      int          kept;
+      int          cleared;
+      int          fence_bucket;
+
+      // Tile 0's bucket fails in its active word and in two shadow words
+      key_mode = KEY_RANDOM;
+      exclude(0, b);
+      core_cycles(LATENCY + 6);
+      begin
+        int bad;
+        int spill;
+        int fixed;
+        plant_shadow(0, b, 4'b0110);
+        flip_active(0, 0, b, random_position(), bad, spill, fixed);
+      end
+      record = state.shadow_record(0, b);
+
+      // A write of SHADOW_ERROR and the load: the load's record when the
+      // write acts first or at the same edge, 0 when it acts after, and
+      // never a part of either
+      kept    = 0;
+      cleared = 0;
+      for (int round = 0; round < ROUNDS; round++) begin
+        align_trigger(0, b, round);
+        reg_store(REG_SHADOW_ERROR, $urandom);
+        core_cycles(80);
+        reg_read(REG_SHADOW_ERROR, data);
+        if (data == record) begin
+          kept++;
+        end
+        else if (data == '0) begin
+          cleared++;
+        end
+        else begin
+          fail($sformatf("write of SHADOW_ERROR meeting a load, round %0d: SHADOW_ERROR %h, expected %h or 0", round,
+                         data, record));
+        end
+        regs.shadow_error = data;
+        write_shadow_error(32'h0000_0000, $sformatf("write meeting a load, round %0d", round));
+        settle_loads(1, 2, $sformatf("write meeting a load, round %0d", round));
+      end
+      $display("NOTE write of SHADOW_ERROR meeting a load: %0d rounds kept the load's record, %0d cleared it", kept, cleared);
+      if (kept == 0 || cleared == 0) begin
+        fail("bench: the writes of SHADOW_ERROR never crossed the load");
+      end
+
+      // A rule write to the recorded bucket of tile 1 and the load of tile 0's
+      // bucket: the new load's record in either order and at the same edge
+      fence_bucket = reachable_bucket(1);
+      fill_bucket(1, fence_bucket);
+      for (int round = 0; round < ROUNDS; round++) begin
+        int slot;
+        slot = round % SLOTS;
+        plant_shadow(1, fence_bucket, 1 << slot);
+        fence_load_fails(1, fence_bucket, $sformatf("rule write meeting a load, round %0d", round));
+        stage_entry(make_rule(1, fence_bucket, random_density()), 1'b0);
+        frame_trigger(0, b, round % FRAME);
+        rule_command(1, slot, fence_bucket);
+        core_cycles(80);
+        regs.shadow_error = record;
+        check_read(REG_SHADOW_ERROR, $sformatf("rule write to the recorded bucket meeting a load, round %0d", round));
+        write_shadow_error(32'h0000_0000, $sformatf("rule write meeting a load, round %0d", round));
+        settle_loads(1, 2, $sformatf("rule write meeting a load, round %0d", round));
+      end
+      settle_status("after the rule writes meeting a load");
+
+      // Core reset and the load: reset wins, and every field reads 0
+      for (int round = 0; round < 24; round++) begin
+        string label;
+        label = $sformatf("core reset meeting a load, round %0d", round);
+        trigger_repair(0, b);
+        core_cycles(round + 16);
+        core_reset_at(core_reset_minimum);
+        wait_core_running();
+        check_read(REG_SHADOW_ERROR, {label, ": SHADOW_ERROR"});
+        check_read(REG_REPAIR_COUNT, {label, ": REPAIR_COUNT"});
+        expect_status_idle({label, ": STATUS"});
+        configure_selects();
+      end
+
+      cure_bucket(0, b);
+      readmit(0, b);
+      check_read(REG_SHADOW_ERROR, "SHADOW_ERROR after the meetings");
+    endtask
+
     task run();
       int phase_ps;
       int drift_ps;
@@ -6481,6 +6837,7 @@
         "test_mode":    test_test_mode();
         "reset_error":  test_reset_error();
         "error_count":  test_error_count();
+        "shadow_slots": test_shadow_slots();
         default:        fail($sformatf("unknown test %s", test_name));
       endcase
 
