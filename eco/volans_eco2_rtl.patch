diff -ru a/rtl/volans_regfile.sv b/rtl/volans_regfile.sv
--- a/rtl/volans_regfile.sv	2026-12-24 10:53:06.719649913 +0000
+++ b/rtl/volans_regfile.sv	2026-12-24 10:53:06.727705762 +0000
@@ -78,7 +78,7 @@
   localparam logic [31:0] CHIP_ID  = 32'h564F_4C41;
   localparam logic [7:0]  LANES_8  = 8'(LANES);
   localparam logic [7:0]  CHANS_8  = 8'(CHANNELS);
-  localparam logic [7:0]  REVISION = 8'd1;
+  localparam logic [7:0]  REVISION = 8'd2;
 
   typedef enum logic [1:0] {
     ST_IDLE,
diff -ru a/rtl/volans_sram_check.sv b/rtl/volans_sram_check.sv
--- a/rtl/volans_sram_check.sv	2026-12-24 10:53:06.719558222 +0000
+++ b/rtl/volans_sram_check.sv	2026-12-24 10:53:06.732038462 +0000
@@ -50,9 +50,9 @@
 
   assign guard          = (bist_en ^ bist_en_q) | (bist_en_q ^ bist_en_qq);
   assign in_range       = (32'(bist_addr) < DEPTH);
-  assign macro_bist_en  = bist_en_q;
+  assign macro_bist_en  = bist_en_q & ~test_mode;
   assign macro_men      = men & ~test_mode & ~bist_active & ~guard;
-  assign macro_bist_men = bist_men & in_range & ~guard;
+  assign macro_bist_men = bist_men & in_range & ~guard & ~test_mode;
 
   // ---------------------------------------------------------------------------
   // Result check
