--- a/rtl/tcam_pkg.sv
+++ b/rtl/tcam_pkg.sv
@@ -190,6 +190,7 @@
   localparam int REG_HELD_BIT       = 31;
   localparam int REG_SHADOW_TILE_LSB = 8;
   localparam int REG_SHADOW_VALID_BIT = 16;
+  localparam int REG_SHADOW_SLOTS_LSB = 20;
   localparam int REG_ENTRY_3_BITS   = ENTRY_BITS - 3 * DATA_BITS;
 
   // --------------------------------------------------------------------------
--- a/rtl/tcam_repair.sv
+++ b/rtl/tcam_repair.sv
@@ -36,6 +36,7 @@
   output logic                                      shadow_valid,
   output logic [TILE_BITS-1:0]                      shadow_tile,
   output logic [BUCKET_BITS-1:0]                    shadow_bucket,
+  output logic [SLOTS-1:0]                          shadow_slots,
   output logic                                      shadow_parity,
   output logic                                      repair_active,
 
@@ -686,6 +687,8 @@
   // Shadow error and counters
   // --------------------------------------------------------------------------
 
+  // shadow_slots takes no reset and no clear. It is loaded with every
+  // record, and SHADOW_ERROR shows it only while shadow_valid is set.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       shadow_valid  <= 1'b0;
@@ -698,6 +701,7 @@
         shadow_valid  <= 1'b1;
         shadow_tile   <= tile_q[load_slot_q];
         shadow_bucket <= bucket_q[load_slot_q];
+        shadow_slots  <= load_failed_words;
       end else if (shadow_clear ||
                    (rule_done && shadow_tile == command_tile && shadow_bucket == command_bucket)) begin
         shadow_valid  <= 1'b0;
--- a/rtl/tcam_reg_core.sv
+++ b/rtl/tcam_reg_core.sv
@@ -52,6 +52,7 @@
   input  logic                        shadow_valid,
   input  logic [TILE_BITS-1:0]        shadow_tile,
   input  logic [BUCKET_BITS-1:0]      shadow_bucket,
+  input  logic [SLOTS-1:0]            shadow_slots,
   output logic                        counts_clear,
   output logic                        shadow_clear,
 
@@ -306,6 +307,7 @@
       TARGET_STATUS:       read_value = status_word;
       TARGET_REPAIR_COUNT: read_value = {shadow_count, repair_count};
       TARGET_SHADOW_ERROR: begin
+        read_value[REG_SHADOW_SLOTS_LSB +: SLOTS]        = shadow_valid ? shadow_slots : '0;
         read_value[REG_SHADOW_VALID_BIT]                 = shadow_valid;
         read_value[REG_SHADOW_TILE_LSB +: TILE_BITS]     = shadow_tile;
         read_value[REG_BUCKET_LSB +: BUCKET_BITS]        = shadow_bucket;
--- a/rtl/tcam_spine.sv
+++ b/rtl/tcam_spine.sv
@@ -139,6 +139,7 @@
   logic                                         shadow_valid;
   logic [TILE_BITS-1:0]                         shadow_tile;
   logic [BUCKET_BITS-1:0]                       shadow_bucket;
+  logic [SLOTS-1:0]                             shadow_slots;
   logic                                         shadow_parity;
   logic                                         repair_active;
   logic                                         repair_busy;
@@ -298,6 +299,7 @@
     .shadow_valid   (shadow_valid),
     .shadow_tile    (shadow_tile),
     .shadow_bucket  (shadow_bucket),
+    .shadow_slots   (shadow_slots),
     .counts_clear   (counts_clear),
     .shadow_clear   (shadow_clear),
     .parity_errors  (parity_errors),
@@ -384,6 +386,7 @@
     .shadow_valid      (shadow_valid),
     .shadow_tile       (shadow_tile),
     .shadow_bucket     (shadow_bucket),
+    .shadow_slots      (shadow_slots),
     .shadow_parity     (shadow_parity),
     .repair_active     (repair_active),
     .bist_hold         (bist_hold),
