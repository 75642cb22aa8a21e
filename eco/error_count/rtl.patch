--- a/design.json
+++ b/design.json
@@ -6,6 +6,7 @@
     "rtl/tcam_bist_sequencer.sv",
     "rtl/tcam_clock_gate.sv",
     "rtl/tcam_command.sv",
+    "rtl/tcam_error_count.sv",
     "rtl/tcam_key_input.sv",
     "rtl/tcam_mem_collar.sv",
     "rtl/tcam_merge.sv",
--- a/rtl/tcam_error_count.sv
+++ b/rtl/tcam_error_count.sv
@@ -0,0 +1,40 @@
+// ============================================================================
+// tcam_error_count.sv  Flagged result counters of ERROR_COUNT
+// ============================================================================
+
+module tcam_error_count
+  import tcam_pkg::*;
+(
+  input  logic                  clk,
+  input  logic                  rst_n,
+
+  // Flagged result at the result port, by cause
+  input  logic                  parity_error,
+  input  logic                  bist_error,
+
+  // Clearing write
+  input  logic                  clear,
+
+  output logic [COUNT_BITS-1:0] parity_count,
+  output logic [COUNT_BITS-1:0] bist_count
+);
+
+  // A result presented at the clearing edge is counted after the clear
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      parity_count <= '0;
+      bist_count   <= '0;
+    end else if (clear) begin
+      parity_count <= COUNT_BITS'(parity_error);
+      bist_count   <= COUNT_BITS'(bist_error);
+    end else begin
+      if (parity_error && parity_count != '1) begin
+        parity_count <= parity_count + 1'b1;
+      end
+      if (bist_error && bist_count != '1) begin
+        bist_count <= bist_count + 1'b1;
+      end
+    end
+  end
+
+endmodule
--- a/rtl/tcam_merge.sv
+++ b/rtl/tcam_merge.sv
@@ -33,6 +33,10 @@
   output logic [TILES-1:0]                                   report_valid,
   output logic [TILES-1:0][BUCKET_BITS-1:0]                  report_bucket,
 
+  // Flagged result by cause, at the result registers' inputs
+  output logic                                               count_parity,
+  output logic                                               count_bist,
+
   // Result port, edge 10
   output logic                                               result_valid,
   output logic                                               result_hit,
@@ -76,6 +80,7 @@
   logic                                  valid_edge9_q;
   logic                                  hit_edge9_q;
   logic                                  error_edge9_q;
+  logic                                  bist_edge9_q;
   logic [RULE_BITS-1:0]                  rule_edge9_q;
   logic [TAG_BITS-1:0]                   tag_edge9_q;
 
@@ -220,17 +225,23 @@
       valid_edge9_q <= 1'b0;
       hit_edge9_q   <= 1'b0;
       error_edge9_q <= 1'b0;
+      bist_edge9_q  <= 1'b0;
       rule_edge9_q  <= '0;
       tag_edge9_q   <= '0;
     end else begin
       valid_edge9_q <= valid_edge8_q;
       hit_edge9_q   <= counted & (|group_hit_q);
       error_edge9_q <= valid_edge8_q & error_any_q;
+      bist_edge9_q  <= valid_edge8_q & bist_any_q;
       rule_edge9_q  <= counted ? final_rule : '0;
       tag_edge9_q   <= valid_edge8_q ? tag_edge8_q : '0;
     end
   end
 
+  // A BIST-marked lookup counts as a BIST error whatever its parity
+  assign count_parity = error_edge9_q & ~bist_edge9_q;
+  assign count_bist   = bist_edge9_q;
+
   // --------------------------------------------------------------------------
   // Result output registers, edge 10
   // --------------------------------------------------------------------------
--- a/rtl/tcam_pkg.sv
+++ b/rtl/tcam_pkg.sv
@@ -142,7 +142,7 @@
   // Cycles from rsp_copy_done to the release of a spill slot
   localparam int FREE_DELAY      = 8;
 
-  // Saturating counters of REPAIR_COUNT and BIST_CYCLES
+  // Saturating counters of REPAIR_COUNT, BIST_CYCLES and ERROR_COUNT
   localparam int COUNT_BITS      = 16;
 
   // --------------------------------------------------------------------------
@@ -156,6 +156,7 @@
   localparam logic [ADDR_BITS-1:0] REG_BIST_CONTROL     = 16'h0004;
   localparam logic [ADDR_BITS-1:0] REG_BIST_RESULT      = 16'h0005;
   localparam logic [ADDR_BITS-1:0] REG_BIST_CYCLES      = 16'h0006;
+  localparam logic [ADDR_BITS-1:0] REG_ERROR_COUNT      = 16'h0007;
   localparam logic [ADDR_BITS-1:0] REG_ENTRY_0          = 16'h0010;
   localparam logic [ADDR_BITS-1:0] REG_ENTRY_1          = 16'h0011;
   localparam logic [ADDR_BITS-1:0] REG_ENTRY_2          = 16'h0012;
--- a/rtl/tcam_reg_core.sv
+++ b/rtl/tcam_reg_core.sv
@@ -55,6 +55,11 @@
   output logic                        counts_clear,
   output logic                        shadow_clear,
 
+  // Error counts
+  input  logic [COUNT_BITS-1:0]       parity_errors,
+  input  logic [COUNT_BITS-1:0]       bist_errors,
+  output logic                        error_clear,
+
   // BIST
   output logic                        bist_request,
   input  logic                        bist_started,
@@ -86,7 +91,8 @@
     TARGET_READBACK_COMMAND = 4'd10,
     TARGET_READBACK         = 4'd11,
     TARGET_FENCE            = 4'd12,
-    TARGET_SELECT           = 4'd13
+    TARGET_SELECT           = 4'd13,
+    TARGET_ERROR_COUNT      = 4'd14
   } target_t;
 
   typedef enum logic [1:0] {
@@ -243,6 +249,7 @@
       REG_BIST_CONTROL:     target = TARGET_BIST_CONTROL;
       REG_BIST_RESULT:      target = TARGET_BIST_RESULT;
       REG_BIST_CYCLES:      target = TARGET_BIST_CYCLES;
+      REG_ERROR_COUNT:      target = TARGET_ERROR_COUNT;
       REG_RULE_COMMAND:     target = TARGET_RULE_COMMAND;
       REG_READBACK_COMMAND: target = TARGET_READBACK_COMMAND;
       REG_FENCE:            target = TARGET_FENCE;
@@ -306,6 +313,7 @@
       TARGET_BIST_CONTROL:     read_value[0] = bist_running;
       TARGET_BIST_RESULT:      read_value = DATA_BITS'(bist_result);
       TARGET_BIST_CYCLES:      read_value = DATA_BITS'(bist_cycles);
+      TARGET_ERROR_COUNT:      read_value = {bist_errors, parity_errors};
       TARGET_ENTRY:            read_value = entry_word;
       TARGET_RULE_COMMAND: begin
         read_value[REG_TILE_LSB +: TILE_BITS]                     = rule_tile_q;
@@ -382,12 +390,14 @@
       counts_clear <= 1'b0;
       shadow_clear <= 1'b0;
       rule_done    <= 1'b0;
+      error_clear  <= 1'b0;
     end else begin
       fence_start  <= 1'b0;
       bist_request <= 1'b0;
       counts_clear <= 1'b0;
       shadow_clear <= 1'b0;
       rule_done    <= 1'b0;
+      error_clear  <= 1'b0;
 
       if (job_grant) begin
         job_valid <= 1'b0;
@@ -416,6 +426,9 @@
       if (state_q == ACCESS_EXECUTE && write_q && target_q == TARGET_SHADOW_ERROR) begin
         shadow_clear <= 1'b1;
       end
+      if (state_q == ACCESS_EXECUTE && write_q && target_q == TARGET_ERROR_COUNT) begin
+        error_clear  <= 1'b1;
+      end
       if (state_q == ACCESS_WAIT && wait_q == WAIT_JOB && job_done && job_kind == JOB_RULE_WRITE) begin
         rule_done <= 1'b1;
       end
--- a/rtl/tcam_spine.sv
+++ b/rtl/tcam_spine.sv
@@ -143,6 +143,13 @@
   logic                                         repair_active;
   logic                                         repair_busy;
 
+  // Error counts
+  logic                                         count_parity;
+  logic                                         count_bist;
+  logic                                         error_clear;
+  logic [COUNT_BITS-1:0]                        parity_errors;
+  logic [COUNT_BITS-1:0]                        bist_errors;
+
   // Parity reports
   logic [TILES-1:0]                             report_valid;
   logic [TILES-1:0][BUCKET_BITS-1:0]            report_bucket;
@@ -293,6 +300,9 @@
     .shadow_bucket  (shadow_bucket),
     .counts_clear   (counts_clear),
     .shadow_clear   (shadow_clear),
+    .parity_errors  (parity_errors),
+    .bist_errors    (bist_errors),
+    .error_clear    (error_clear),
     .bist_request   (bist_request),
     .bist_started   (bist_started),
     .bist_running   (bist_running),
@@ -448,6 +458,8 @@
     .merge_tag     (merge_tag),
     .report_valid  (report_valid),
     .report_bucket (report_bucket),
+    .count_parity  (count_parity),
+    .count_bist    (count_bist),
     .result_valid  (result_valid),
     .result_hit    (result_hit),
     .result_error  (result_error),
@@ -456,6 +468,20 @@
   );
 
   // --------------------------------------------------------------------------
+  // Error counts
+  // --------------------------------------------------------------------------
+
+  tcam_error_count u_error_count (
+    .clk          (core_clk),
+    .rst_n        (core_rst_n_q),
+    .parity_error (count_parity),
+    .bist_error   (count_bist),
+    .clear        (error_clear),
+    .parity_count (parity_errors),
+    .bist_count   (bist_errors)
+  );
+
+  // --------------------------------------------------------------------------
   // BIST sequencer
   // --------------------------------------------------------------------------
 
