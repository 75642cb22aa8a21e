--- a/rtl/tcam_pkg.sv
+++ b/rtl/tcam_pkg.sv
@@ -8,8 +8,8 @@
   // Sizing
   // --------------------------------------------------------------------------
 
-  // Entry slots per bucket; the specification accepts 3 or 4
-  localparam int SLOTS           = 4;
+  // Entry slots per bucket, five in the derivative
+  localparam int SLOTS           = 5;
 
   localparam int TILES           = 4;
   localparam int TILE_BITS       = 2;
@@ -45,7 +45,8 @@
   // Spill table
   // --------------------------------------------------------------------------
 
-  localparam int SPILL_ENTRIES   = 8;
+  // Two buckets, one of them always free for a repair
+  localparam int SPILL_ENTRIES   = 10;
   localparam int SPILL_BUCKETS   = SPILL_ENTRIES / SLOTS;
   localparam int SPILL_BITS      = 1;
 
