--- a/rtl/tcam_command.sv
+++ b/rtl/tcam_command.sv
@@ -23,7 +23,6 @@
   // Repair jobs
   input  logic                            repair_job_valid,
   input  job_t                            repair_job_kind,
-  input  logic                            repair_job_urgent,
   input  logic [TILE_BITS-1:0]            repair_job_tile,
   input  logic [BUCKET_BITS-1:0]          repair_job_bucket,
   input  logic                            repair_job_owner,
@@ -34,7 +33,7 @@
   output logic                            beat_valid,
   output logic                            beat_load,
   output logic [LOAD_BEAT_BITS-1:0]       beat_index,
-  output logic [DATA_BITS-1:0]            beat_data,
+  output logic [RSP_BITS-1:0]             beat_data,
   output logic                            load_last,
   input  logic                            load_fail,
 
@@ -48,7 +47,7 @@
   output logic [OPCODE_BITS-1:0]          cmd_opcode,
   output logic [DATA_BITS-1:0]            cmd_data,
   input  logic [TILES-1:0]                rsp_valid,
-  input  logic [TILES-1:0][DATA_BITS-1:0] rsp_data,
+  input  logic [TILES-1:0][RSP_BITS-1:0]  rsp_data,
   input  logic [TILES-1:0]                rsp_write_done,
   input  logic [TILES-1:0]                rsp_copy_done
 );
@@ -57,10 +56,10 @@
 
   // Response registers
   logic                         rsp_valid_q;
-  logic [DATA_BITS-1:0]         rsp_data_q;
+  logic [RSP_BITS-1:0]          rsp_data_q;
   logic [TILES-1:0]             write_done_q;
   logic [TILES-1:0]             copy_done_q;
-  logic [DATA_BITS-1:0]         rsp_merged;
+  logic [RSP_BITS-1:0]          rsp_merged;
 
   // Read in progress
   logic                         read_busy_q;
@@ -85,9 +84,7 @@
   // Beat choice
   logic                         repair_allowed;
   logic                         reg_allowed;
-  logic                         reg_read;
   logic                         take_fence;
-  logic                         take_urgent;
   logic                         take_reg;
   logic                         take_repair;
   logic                         take_rule;
@@ -108,7 +105,7 @@
   always_comb begin
     rsp_merged = '0;
     for (int tile = 0; tile < TILES; tile++) begin
-      rsp_merged = rsp_merged | (rsp_data[tile] & {DATA_BITS{rsp_valid[tile]}});
+      rsp_merged = rsp_merged | (rsp_data[tile] & {RSP_BITS{rsp_valid[tile]}});
     end
   end
 
@@ -135,7 +132,7 @@
   always_comb begin
     case (read_kind_q)
       JOB_LOAD:      read_last_count = LOAD_BEAT_BITS'(LOAD_BEATS - 1);
-      JOB_READ_SLOT: read_last_count = LOAD_BEAT_BITS'(BEATS_PER_WORD - 1);
+      JOB_READ_SLOT: read_last_count = LOAD_BEAT_BITS'(RSP_BEATS - 1);
       default:       read_last_count = '0;
     endcase
   end
@@ -171,19 +168,18 @@
   end
 
   // The FENCE_SET of a clean load goes out at the edge that marks the slot
-  // loaded. A new repair waits for a waiting rule or select write and
-  // pauses a rule write already on the bus. It goes ahead of a waiting
-  // register read only once, so that repeating loads never hold a read off.
-  assign reg_read    = (reg_job_kind == JOB_SELECT_READ) | (reg_job_kind == JOB_READ_SLOT);
+  // loaded. Every repair and fence job goes ahead of a waiting register job
+  // and pauses a rule write already on the bus, but only one new load goes
+  // ahead of a waiting register job, so that repeating loads never hold it
+  // off.
   assign take_fence  = load_last & ~load_fail;
-  assign take_urgent = ~take_fence & repair_job_valid & repair_job_urgent & repair_allowed;
-  assign take_repair = ~take_fence & ~take_urgent & repair_job_valid & ~repair_job_urgent & repair_allowed &
-                       ~(reg_job_valid & (~reg_read | load_ahead_q));
-  assign take_reg    = ~take_fence & ~take_urgent & ~take_repair & reg_job_valid & reg_allowed;
-  assign take_rule   = ~take_fence & ~take_urgent & ~take_reg & ~take_repair & rule_busy_q;
-  assign take_any    = take_fence | take_urgent | take_reg | take_repair | take_rule;
+  assign take_repair = ~take_fence & repair_job_valid & repair_allowed &
+                       ~(reg_job_valid & load_ahead_q & (repair_job_kind == JOB_LOAD));
+  assign take_reg    = ~take_fence & ~take_repair & reg_job_valid & reg_allowed;
+  assign take_rule   = ~take_fence & ~take_reg & ~take_repair & rule_busy_q;
+  assign take_any    = take_fence | take_reg | take_repair | take_rule;
 
-  assign repair_job_grant = take_urgent | take_repair;
+  assign repair_job_grant = take_repair;
   assign reg_job_grant    = take_reg;
 
   // A load went ahead of the waiting register job
@@ -224,7 +220,7 @@
       beat_tile   = read_tile_q;
       beat_opcode = CMD_FENCE_SET;
       beat_word   = fence_word(read_bucket_q, read_owner_q, read_index_q);
-    end else if (take_urgent || take_repair) begin
+    end else if (take_repair) begin
       beat_tile = repair_job_tile;
       beat_word = fence_word(repair_job_bucket, repair_job_owner, repair_job_index);
       case (repair_job_kind)
@@ -352,7 +348,7 @@
         end else if (write_done_q[tile]) begin
           write_pending_q[tile] <= 1'b0;
         end
-        if ((take_urgent || take_repair) && repair_job_kind == JOB_COPY_CLEAR &&
+        if (take_repair && repair_job_kind == JOB_COPY_CLEAR &&
             repair_job_tile == TILE_BITS'(tile)) begin
           copy_pending_q[tile] <= 1'b1;
         end else if (copy_done_q[tile]) begin
--- a/rtl/tcam_pkg.sv
+++ b/rtl/tcam_pkg.sv
@@ -8,8 +8,8 @@
   // Sizing
   // --------------------------------------------------------------------------
 
-  // Entry slots per bucket; the specification accepts 3 or 4
-  localparam int SLOTS           = 4;
+  // Entry slots per bucket
+  localparam int SLOTS           = 5;
 
   localparam int TILES           = 4;
   localparam int TILE_BITS       = 2;
@@ -33,6 +33,8 @@
   localparam int PARITY_BITS     = 8;
   localparam int PARITY_GROUP    = 15;
   localparam int WORD_BITS       = 128;
+
+  // 32-bit parts of a word on the register port and the command bus
   localparam int BEATS_PER_WORD  = 4;
 
   localparam int VALUE_LSB       = 0;
@@ -45,7 +47,8 @@
   // Spill table
   // --------------------------------------------------------------------------
 
-  localparam int SPILL_ENTRIES   = 8;
+  // Two buckets of five, so a software fence leaves one for a repair
+  localparam int SPILL_ENTRIES   = 10;
   localparam int SPILL_BUCKETS   = SPILL_ENTRIES / SLOTS;
   localparam int SPILL_BITS      = 1;
 
@@ -102,9 +105,15 @@
   localparam int SELECT_LOW_FIELDS = 5;
   localparam int CMD_HALF_BIT      = 0;
 
-  // Response beats of one 128-bit word
+  // 32-bit parts of one 128-bit word
   localparam int BEAT_BITS         = 2;
 
+  // Response bus: two 64-bit beats a word, low half first
+  localparam int RSP_BITS          = 64;
+  localparam int RSP_BEATS         = WORD_BITS / RSP_BITS;
+  localparam int RSP_BEAT_BITS     = $clog2(RSP_BEATS);
+  localparam int RSP_PARTS         = RSP_BITS / DATA_BITS;
+
   // --------------------------------------------------------------------------
   // Memory BIST
   // --------------------------------------------------------------------------
@@ -119,7 +128,7 @@
   // --------------------------------------------------------------------------
 
   // Response beats of one READ_BUCKET
-  localparam int LOAD_BEATS      = BEATS_PER_WORD * SLOTS;
+  localparam int LOAD_BEATS      = RSP_BEATS * SLOTS;
   localparam int LOAD_BEAT_BITS  = $clog2(LOAD_BEATS);
 
   typedef enum logic [2:0] {
@@ -157,6 +166,7 @@
   localparam logic [ADDR_BITS-1:0] REG_BIST_RESULT      = 16'h0005;
   localparam logic [ADDR_BITS-1:0] REG_BIST_CYCLES      = 16'h0006;
   localparam logic [ADDR_BITS-1:0] REG_ERROR_COUNT      = 16'h0007;
+  localparam logic [ADDR_BITS-1:0] REG_BIST_RESULT_HIGH = 16'h0008;
   localparam logic [ADDR_BITS-1:0] REG_ENTRY_0          = 16'h0010;
   localparam logic [ADDR_BITS-1:0] REG_ENTRY_1          = 16'h0011;
   localparam logic [ADDR_BITS-1:0] REG_ENTRY_2          = 16'h0012;
--- a/rtl/tcam_reg_core.sv
+++ b/rtl/tcam_reg_core.sv
@@ -27,8 +27,8 @@
   input  logic                        job_done,
   input  logic                        beat_valid,
   input  logic                        beat_load,
-  input  logic [BEAT_BITS-1:0]        beat_index,
-  input  logic [DATA_BITS-1:0]        beat_data,
+  input  logic [RSP_BEAT_BITS-1:0]    beat_index,
+  input  logic [RSP_BITS-1:0]         beat_data,
 
   // Rule writes and fences
   output logic [TILE_BITS-1:0]        command_tile,
@@ -93,7 +93,8 @@
     TARGET_READBACK         = 4'd11,
     TARGET_FENCE            = 4'd12,
     TARGET_SELECT           = 4'd13,
-    TARGET_ERROR_COUNT      = 4'd14
+    TARGET_ERROR_COUNT      = 4'd14,
+    TARGET_BIST_RESULT_HIGH = 4'd15
   } target_t;
 
   typedef enum logic [1:0] {
@@ -251,6 +252,7 @@
       REG_BIST_RESULT:      target = TARGET_BIST_RESULT;
       REG_BIST_CYCLES:      target = TARGET_BIST_CYCLES;
       REG_ERROR_COUNT:      target = TARGET_ERROR_COUNT;
+      REG_BIST_RESULT_HIGH: target = TARGET_BIST_RESULT_HIGH;
       REG_RULE_COMMAND:     target = TARGET_RULE_COMMAND;
       REG_READBACK_COMMAND: target = TARGET_READBACK_COMMAND;
       REG_FENCE:            target = TARGET_FENCE;
@@ -314,6 +316,7 @@
       end
       TARGET_BIST_CONTROL:     read_value[0] = bist_running;
       TARGET_BIST_RESULT:      read_value = DATA_BITS'(bist_result);
+      TARGET_BIST_RESULT_HIGH: read_value = DATA_BITS'(bist_result >> DATA_BITS);
       TARGET_BIST_CYCLES:      read_value = DATA_BITS'(bist_cycles);
       TARGET_ERROR_COUNT:      read_value = {bist_errors, parity_errors};
       TARGET_ENTRY:            read_value = entry_word;
@@ -447,7 +450,7 @@
       read_data <= write_q ? '0 : read_value;
     end else if (state_q == ACCESS_WAIT && wait_q == WAIT_JOB && beat_valid && !beat_load &&
                  job_kind == JOB_SELECT_READ) begin
-      read_data <= beat_data & (job_high ? SELECT_HIGH_MASK : SELECT_LOW_MASK);
+      read_data <= DATA_BITS'(beat_data) & (job_high ? SELECT_HIGH_MASK : SELECT_LOW_MASK);
     end
   end
 
@@ -494,12 +497,15 @@
     end
   end
 
+  // Each 64-bit beat fills two readback registers
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       readback_q <= '0;
     end else if (state_q == ACCESS_WAIT && wait_q == WAIT_JOB && beat_valid && !beat_load &&
                  job_kind == JOB_READ_SLOT) begin
-      readback_q[beat_index] <= beat_data;
+      for (int part = 0; part < RSP_PARTS; part++) begin
+        readback_q[beat_index * RSP_PARTS + part] <= beat_data[part * DATA_BITS +: DATA_BITS];
+      end
     end
   end
 
--- a/rtl/tcam_repair.sv
+++ b/rtl/tcam_repair.sv
@@ -48,7 +48,6 @@
   // Command jobs
   output logic                                      job_valid,
   output job_t                                      job_kind,
-  output logic                                      job_urgent,
   output logic [TILE_BITS-1:0]                      job_tile,
   output logic [BUCKET_BITS-1:0]                    job_bucket,
   output logic                                      job_owner,
@@ -123,6 +122,7 @@
   logic                                            fence_op_q;
   logic                                            fence_op_set_q;
   logic                                            unfence_sent_q;
+  logic                                            load_ahead_q;
   logic                                            held_q;
   logic [SPILL_BITS-1:0]                           held_slot_q;
   logic [TILE_BITS-1:0]                            held_tile_q;
@@ -141,6 +141,7 @@
 
   // Job requests
   logic                                            rule_meets_load;
+  logic                                            report_waits;
   logic                                            request_copy;
   logic                                            request_mark;
   logic                                            request_unfence;
@@ -232,25 +233,30 @@
   // The rule write on the bus is the register command in progress.
   assign rule_meets_load = rule_busy & (pending_tile_q == command_tile) & (pending_bucket_q == command_bucket);
 
-  // A repair copy first, then the software fence, then a new repair
+  // An unfence's copy would lock its tile against the READ_BUCKET of a
+  // waiting report until the copy's idle cycle, so it waits for that load
+  assign report_waits = pending_valid_q & (pending_tile_q == held_tile_q);
+
+  // A repair copy first, then a new repair, then the software fence. Only
+  // one new repair goes ahead of a waiting fence or unfence.
   assign request_copy        = |copy_ready;
+  assign request_repair_load = pending_valid_q & ~pending_conflict_q & any_available & ~loader_busy_q & ~bist_hold &
+                               ~rule_meets_load & ~load_ahead_q;
   assign request_mark        = fence_op_q & fence_op_set_q & fence_match_active;
-  assign request_unfence     = fence_op_q & ~fence_op_set_q & ~unfence_sent_q & ~copy_pending[held_tile_q];
   assign request_fence_load  = fence_op_q & fence_op_set_q & ~fence_match_any & any_available & ~loader_busy_q;
-  assign request_repair_load = pending_valid_q & ~pending_conflict_q & any_available & ~loader_busy_q &
-                               ~bist_hold & ~fence_op_q & ~rule_meets_load;
+  assign request_unfence     = fence_op_q & ~fence_op_set_q & ~unfence_sent_q & ~copy_pending[held_tile_q] &
+                               ~(report_waits & ~load_ahead_q);
 
   assign choose_copy        = request_copy;
-  assign choose_mark        = ~request_copy & request_mark;
-  assign choose_unfence     = ~request_copy & ~request_mark & request_unfence;
-  assign choose_fence_load  = ~request_copy & ~request_mark & ~request_unfence & request_fence_load;
-  assign choose_repair_load = ~request_copy & ~request_mark & ~request_unfence & ~request_fence_load &
-                              request_repair_load;
+  assign choose_repair_load = ~request_copy & request_repair_load;
+  assign choose_mark        = ~request_copy & ~request_repair_load & request_mark;
+  assign choose_fence_load  = ~request_copy & ~request_repair_load & ~request_mark & request_fence_load;
+  assign choose_unfence     = ~request_copy & ~request_repair_load & ~request_mark & ~request_fence_load &
+                              request_unfence;
 
   always_comb begin
     job_valid  = choose_copy | choose_mark | choose_unfence | choose_fence_load | choose_repair_load;
     job_kind   = JOB_LOAD;
-    job_urgent = 1'b1;
     job_tile   = command_tile;
     job_bucket = command_bucket;
     job_owner  = OWNER_SOFTWARE;
@@ -270,7 +276,6 @@
       job_bucket = held_bucket_q;
       job_index  = held_slot_q;
     end else if (choose_repair_load) begin
-      job_urgent = 1'b0;
       job_tile   = pending_tile_q;
       job_bucket = pending_bucket_q;
       job_owner  = OWNER_REPAIR;
@@ -580,6 +585,17 @@
     end
   end
 
+  // A repair load went ahead of the waiting fence or unfence
+  always_ff @(posedge clk) begin
+    if (!rst_n || bist_clear) begin
+      load_ahead_q <= 1'b0;
+    end else if (!fence_op_q || grant_mark || grant_unfence || (grant_load && choose_fence_load)) begin
+      load_ahead_q <= 1'b0;
+    end else if (grant_repair_load) begin
+      load_ahead_q <= 1'b1;
+    end
+  end
+
   // The fenced bucket stays readable after the unfence
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/tcam_spill.sv
+++ b/rtl/tcam_spill.sv
@@ -12,7 +12,7 @@
   input  logic                                         beat_valid,
   input  logic                                         beat_load,
   input  logic [LOAD_BEAT_BITS-1:0]                    beat_index,
-  input  logic [DATA_BITS-1:0]                         beat_data,
+  input  logic [RSP_BITS-1:0]                          beat_data,
   input  logic [SPILL_BITS-1:0]                        load_slot,
   output logic                                         load_fail,
   output logic [SLOTS-1:0]                             load_failed_words,
@@ -34,37 +34,37 @@
   output logic [SPILL_BUCKETS-1:0][BUCKET_BITS-1:0]    bucket_q
 );
 
-  localparam int LAST_BEAT = BEATS_PER_WORD - 1;
+  localparam int LAST_BEAT = RSP_BEATS - 1;
 
   logic [SPILL_BUCKETS-1:0][SLOTS-1:0][ENTRY_BITS-1:0] entry_q;
 
-  logic [BEAT_BITS-1:0]                     beat;
+  logic [RSP_BEAT_BITS-1:0]                 beat;
   logic [SLOT_BITS-1:0]                     word;
-  logic [BEATS_PER_WORD-1:0][PARITY_BITS-1:0] beat_parity;
+  logic [RSP_BEATS-1:0][PARITY_BITS-1:0]    beat_parity;
   logic [PARITY_BITS-1:0]                   group_parity;
   logic [PARITY_BITS-1:0]                   parity_q;
   logic                                     word_fail;
   logic [SLOTS-2:0]                         failed_q;
 
-  assign beat = beat_index[BEAT_BITS-1:0];
-  assign word = SLOT_BITS'(beat_index[LOAD_BEAT_BITS-1:BEAT_BITS]);
+  assign beat = beat_index[RSP_BEAT_BITS-1:0];
+  assign word = SLOT_BITS'(beat_index[LOAD_BEAT_BITS-1:RSP_BEAT_BITS]);
 
   // --------------------------------------------------------------------------
   // Entry registers
   // --------------------------------------------------------------------------
 
-  // Beat 3 carries entry bits [119:96] and the parity bits, which are only
+  // Beat 1 carries entry bits [119:64] and the parity bits, which are only
   // checked and never stored.
   for (genvar slot = 0; slot < SPILL_BUCKETS; slot++) begin : g_slot
     for (genvar entry = 0; entry < SLOTS; entry++) begin : g_entry
-      for (genvar part = 0; part < BEATS_PER_WORD; part++) begin : g_part
+      for (genvar part = 0; part < RSP_BEATS; part++) begin : g_part
 
-        localparam int LSB   = part * DATA_BITS;
-        localparam int WIDTH = (ENTRY_BITS - LSB < DATA_BITS) ? ENTRY_BITS - LSB : DATA_BITS;
+        localparam int LSB   = part * RSP_BITS;
+        localparam int WIDTH = (ENTRY_BITS - LSB < RSP_BITS) ? ENTRY_BITS - LSB : RSP_BITS;
 
         always_ff @(posedge clk) begin
           if (beat_valid && beat_load && load_slot == SPILL_BITS'(slot) &&
-              word == SLOT_BITS'(entry) && beat == BEAT_BITS'(part)) begin
+              word == SLOT_BITS'(entry) && beat == RSP_BEAT_BITS'(part)) begin
             entry_q[slot][entry][LSB +: WIDTH] <= beat_data[WIDTH-1:0];
           end
         end
@@ -77,13 +77,13 @@
   // Parity check of each word as it arrives
   // --------------------------------------------------------------------------
 
-  // Word bit 32 x beat + i belongs to parity group (32 x beat + i) / 15
+  // Word bit 64 x beat + i belongs to parity group (64 x beat + i) / 15
   always_comb begin
-    for (int part = 0; part < BEATS_PER_WORD; part++) begin
+    for (int part = 0; part < RSP_BEATS; part++) begin
       beat_parity[part] = '0;
-      for (int bit_index = 0; bit_index < DATA_BITS; bit_index++) begin
-        if (part * DATA_BITS + bit_index < ENTRY_BITS) begin
-          beat_parity[part][(part * DATA_BITS + bit_index) / PARITY_GROUP] ^= beat_data[bit_index];
+      for (int bit_index = 0; bit_index < RSP_BITS; bit_index++) begin
+        if (part * RSP_BITS + bit_index < ENTRY_BITS) begin
+          beat_parity[part][(part * RSP_BITS + bit_index) / PARITY_GROUP] ^= beat_data[bit_index];
         end
       end
     end
@@ -91,8 +91,8 @@
 
   assign group_parity = (beat == '0) ? beat_parity[beat] : parity_q ^ beat_parity[beat];
 
-  // Parity bits sit in beat 3 at [31:24]
-  assign word_fail = |(group_parity ^ beat_data[DATA_BITS-1 -: PARITY_BITS]);
+  // Parity bits sit in beat 1 at [63:56]
+  assign word_fail = |(group_parity ^ beat_data[RSP_BITS-1 -: PARITY_BITS]);
 
   always_ff @(posedge clk) begin
     if (beat_valid && beat_load) begin
@@ -103,7 +103,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       failed_q <= '0;
-    end else if (beat_valid && beat_load && beat == BEAT_BITS'(LAST_BEAT)) begin
+    end else if (beat_valid && beat_load && beat == RSP_BEAT_BITS'(LAST_BEAT)) begin
       for (int entry = 0; entry < SLOTS - 1; entry++) begin
         if (word == SLOT_BITS'(entry)) begin
           failed_q[entry] <= word_fail;
--- a/rtl/tcam_spine.sv
+++ b/rtl/tcam_spine.sv
@@ -51,7 +51,7 @@
   output logic [OPCODE_BITS-1:0]                cmd_opcode,
   output logic [DATA_BITS-1:0]                  cmd_data,
   input  logic [TILES-1:0]                      rsp_valid,
-  input  logic [TILES-1:0][DATA_BITS-1:0]       rsp_data,
+  input  logic [TILES-1:0][RSP_BITS-1:0]        rsp_data,
   input  logic [TILES-1:0]                      rsp_write_done,
   input  logic [TILES-1:0]                      rsp_copy_done,
 
@@ -98,7 +98,6 @@
   // Repair jobs
   logic                                         repair_job_valid;
   job_t                                         repair_job_kind;
-  logic                                         repair_job_urgent;
   logic [TILE_BITS-1:0]                         repair_job_tile;
   logic [BUCKET_BITS-1:0]                       repair_job_bucket;
   logic                                         repair_job_owner;
@@ -109,7 +108,7 @@
   logic                                         beat_valid;
   logic                                         beat_load;
   logic [LOAD_BEAT_BITS-1:0]                    beat_index;
-  logic [DATA_BITS-1:0]                         beat_data;
+  logic [RSP_BITS-1:0]                          beat_data;
   logic                                         load_last;
   logic                                         load_fail;
   logic [SLOTS-1:0]                             load_failed_words;
@@ -278,7 +277,7 @@
     .job_done       (reg_job_done),
     .beat_valid     (beat_valid),
     .beat_load      (beat_load),
-    .beat_index     (beat_index[BEAT_BITS-1:0]),
+    .beat_index     (beat_index[RSP_BEAT_BITS-1:0]),
     .beat_data      (beat_data),
     .command_tile   (command_tile),
     .command_bucket (command_bucket),
@@ -332,7 +331,6 @@
     .rule_busy         (rule_busy),
     .repair_job_valid  (repair_job_valid),
     .repair_job_kind   (repair_job_kind),
-    .repair_job_urgent (repair_job_urgent),
     .repair_job_tile   (repair_job_tile),
     .repair_job_bucket (repair_job_bucket),
     .repair_job_owner  (repair_job_owner),
@@ -394,7 +392,6 @@
     .busy              (repair_busy),
     .job_valid         (repair_job_valid),
     .job_kind          (repair_job_kind),
-    .job_urgent        (repair_job_urgent),
     .job_tile          (repair_job_tile),
     .job_bucket        (repair_job_bucket),
     .job_owner         (repair_job_owner),
--- a/rtl/tcam_tile.sv
+++ b/rtl/tcam_tile.sv
@@ -26,7 +26,7 @@
   input  logic [OPCODE_BITS-1:0]       cmd_opcode,
   input  logic [DATA_BITS-1:0]         cmd_data,
   output logic                         rsp_valid,
-  output logic [DATA_BITS-1:0]         rsp_data,
+  output logic [RSP_BITS-1:0]          rsp_data,
   output logic                         rsp_write_done,
   output logic                         rsp_copy_done,
 
@@ -70,8 +70,8 @@
   logic [SLOTS-1:0]                          shadow_enable;
   logic                                      shadow_write;
   logic [BUCKET_BITS-1:0]                    shadow_address;
-  logic [BEAT_BITS-1:0]                      beat_word;
-  logic [SLOTS-1:0][DATA_BITS-1:0]           shadow_beat;
+  logic [RSP_BEAT_BITS-1:0]                  beat_word;
+  logic [SLOTS-1:0][RSP_BITS-1:0]            shadow_beat;
 
   // Slot results
   logic [SLOTS-1:0]                          slot_match;
--- a/rtl/tcam_tile_control.sv
+++ b/rtl/tcam_tile_control.sv
@@ -31,8 +31,8 @@
   output logic [SLOTS-1:0]                          shadow_enable,
   output logic                                      shadow_write,
   output logic [BUCKET_BITS-1:0]                    shadow_address,
-  output logic [BEAT_BITS-1:0]                      beat_word,
-  input  logic [SLOTS-1:0][DATA_BITS-1:0]           shadow_beat,
+  output logic [RSP_BEAT_BITS-1:0]                  beat_word,
+  input  logic [SLOTS-1:0][RSP_BITS-1:0]            shadow_beat,
 
   // Fence table
   input  logic [BUCKET_BITS-1:0]                    lookup_bucket,
@@ -41,7 +41,7 @@
 
   // Response pins
   output logic                                      rsp_valid,
-  output logic [DATA_BITS-1:0]                      rsp_data,
+  output logic [RSP_BITS-1:0]                       rsp_data,
   output logic                                      rsp_write_done,
   output logic                                      rsp_copy_done
 );
@@ -97,9 +97,9 @@
   logic                               beat_active_q;
   logic                               beat_all_q;
   logic [SLOT_BITS-1:0]               beat_slot_q;
-  logic [BEAT_BITS-1:0]               beat_word_q;
-  logic [DATA_BITS-1:0]               beat_data;
-  logic [DATA_BITS-1:0]               select_word;
+  logic [RSP_BEAT_BITS-1:0]           beat_word_q;
+  logic [RSP_BITS-1:0]                beat_data;
+  logic [RSP_BITS-1:0]                select_word;
 
   // Fence table
   logic [SPILL_BUCKETS-1:0][BUCKET_BITS-1:0] fence_bucket_q;
@@ -364,9 +364,10 @@
     end
   end
 
+  // The select half stands in the low 32 bits of the beat
   assign select_word = cmd_data_q[CMD_HALF_BIT]
-                     ? DATA_BITS'(select[SELECT_FIELDS-1:SELECT_LOW_FIELDS])
-                     : DATA_BITS'(select[SELECT_LOW_FIELDS-1:0]);
+                     ? RSP_BITS'(select[SELECT_FIELDS-1:SELECT_LOW_FIELDS])
+                     : RSP_BITS'(select[SELECT_LOW_FIELDS-1:0]);
 
   // --------------------------------------------------------------------------
   // Response registers
--- a/rtl/tcam_tile_slot.sv
+++ b/rtl/tcam_tile_slot.sv
@@ -5,41 +5,41 @@
 module tcam_tile_slot
   import tcam_pkg::*;
 (
-  input  logic                    clk,
-  input  logic                    rst_n,
-  input  logic                    test_enable,
+  input  logic                     clk,
+  input  logic                     rst_n,
+  input  logic                     test_enable,
 
   // Lookup, key at edge 4 and result at edge 5
-  input  logic [KEY_BITS-1:0]     key,
-  output logic                    match,
-  output logic                    parity_error,
-  output logic [RULE_BITS-1:0]    rule,
+  input  logic [KEY_BITS-1:0]      key,
+  output logic                     match,
+  output logic                     parity_error,
+  output logic [RULE_BITS-1:0]     rule,
 
   // Active copy
-  input  logic                    active_enable,
-  input  logic                    active_write,
-  input  logic                    active_copy,
-  input  logic [BUCKET_BITS-1:0]  active_address,
-  input  logic [WORD_BITS-1:0]    write_word,
+  input  logic                     active_enable,
+  input  logic                     active_write,
+  input  logic                     active_copy,
+  input  logic [BUCKET_BITS-1:0]   active_address,
+  input  logic [WORD_BITS-1:0]     write_word,
 
   // Shadow copy
-  input  logic                    shadow_enable,
-  input  logic                    shadow_write,
-  input  logic [BUCKET_BITS-1:0]  shadow_address,
-  input  logic [BEAT_BITS-1:0]    beat,
-  output logic [DATA_BITS-1:0]    shadow_beat,
+  input  logic                     shadow_enable,
+  input  logic                     shadow_write,
+  input  logic [BUCKET_BITS-1:0]   shadow_address,
+  input  logic [RSP_BEAT_BITS-1:0] beat,
+  output logic [RSP_BITS-1:0]      shadow_beat,
 
   // BIST
-  input  logic                    bist_select,
-  input  logic                    bist_enable,
-  input  logic                    bist_write,
-  input  logic [BUCKET_BITS-1:0]  bist_address,
-  input  logic [PATTERN_BITS-1:0] bist_pattern,
-  input  logic                    bist_compare,
-  input  logic [PATTERN_BITS-1:0] bist_expect,
-  input  logic                    bist_clear,
-  output logic                    active_fail,
-  output logic                    shadow_fail
+  input  logic                     bist_select,
+  input  logic                     bist_enable,
+  input  logic                     bist_write,
+  input  logic [BUCKET_BITS-1:0]   bist_address,
+  input  logic [PATTERN_BITS-1:0]  bist_pattern,
+  input  logic                     bist_compare,
+  input  logic [PATTERN_BITS-1:0]  bist_expect,
+  input  logic                     bist_clear,
+  output logic                     active_fail,
+  output logic                     shadow_fail
 );
 
   logic [WORD_BITS-1:0]   active_word;
@@ -104,7 +104,7 @@
   );
 
   // Readback beat of the held shadow word
-  assign shadow_beat = shadow_word[beat*DATA_BITS +: DATA_BITS];
+  assign shadow_beat = shadow_word[beat*RSP_BITS +: RSP_BITS];
 
   // --------------------------------------------------------------------------
   // Slot compare
--- a/rtl/tcam_top.sv
+++ b/rtl/tcam_top.sv
@@ -54,7 +54,7 @@
   logic [OPCODE_BITS-1:0]                cmd_opcode;
   logic [DATA_BITS-1:0]                  cmd_data;
   logic [TILES-1:0]                      rsp_valid;
-  logic [TILES-1:0][DATA_BITS-1:0]       rsp_data;
+  logic [TILES-1:0][RSP_BITS-1:0]        rsp_data;
   logic [TILES-1:0]                      rsp_write_done;
   logic [TILES-1:0]                      rsp_copy_done;
   logic                                  bist_start;
