diff -ru a/model/volans_model_pkg.sv b/model/volans_model_pkg.sv
--- a/model/volans_model_pkg.sv
+++ b/model/volans_model_pkg.sv
@@ -16,7 +16,7 @@
   localparam int BLOCK_SAMPLES = 4092;
 
   // CONFIG reads lanes, channels and the design revision
-  localparam logic [7:0]  REVISION    = 8'd2;
+  localparam logic [7:0]  REVISION    = 8'd3;
   localparam logic [31:0] CONFIG_WORD = {8'd0, REVISION, 8'(CHANNELS), 8'(LANES)};
 
   localparam logic [10:0] B1_G1_FEEDBACK = 11'h7C1;
diff -ru a/rtl/volans_async_fifo.sv b/rtl/volans_async_fifo.sv
--- a/rtl/volans_async_fifo.sv
+++ b/rtl/volans_async_fifo.sv
@@ -9,6 +9,7 @@
   input  logic       wrst_n,
   input  logic       push,
   input  logic [7:0] wdata,
+  output logic       overflow,
 
   // Read side
   input  logic       rclk,
@@ -36,6 +37,7 @@
   logic       full;
 
   assign full = (wgray == {~rgray_wsync[4:3], rgray_wsync[2:0]});
+  assign overflow = push && full;
   assign wbin_next = wbin + 5'd1;
 
   always_ff @(posedge wclk or negedge wrst_n) begin
diff -ru a/rtl/volans_core.sv b/rtl/volans_core.sv
--- a/rtl/volans_core.sv
+++ b/rtl/volans_core.sv
@@ -45,6 +45,7 @@
   logic                clk_spi;
   logic                rst_core_n;
   logic                rst_smp_n;
+  logic                smp_loss;
   logic                rst_spi_n;
   logic                rst_frame_n;
 
@@ -194,6 +195,7 @@
     .clk_smp   (clk_smp),
     .rst_smp_n (rst_smp_n),
     .smp_data  (smp_data),
+    .loss      (smp_loss),
     .clk       (clk_group[0]),
     .rst_n     (rst_core_n),
     .smp_rst   (smp_rst),
@@ -503,6 +505,7 @@
     .filt_drop       (filt_drop),
     .bist_refused    (bist_refused),
     .bist_access     (access_measure | access_filter | (|access_lane)),
+    .smp_loss        (smp_loss),
     .filt_update     (filt_update),
     .bist_done       (bist_done),
     .pps_event       (pps_event),
diff -ru a/rtl/volans_regfile.sv b/rtl/volans_regfile.sv
--- a/rtl/volans_regfile.sv
+++ b/rtl/volans_regfile.sv
@@ -65,6 +65,7 @@
   input  logic               filt_drop,
   input  logic               bist_refused,
   input  logic               bist_access,
+  input  logic               smp_loss,
   input  logic               filt_update,
   input  logic               bist_done,
   input  logic               pps_event,
@@ -78,7 +79,7 @@
   localparam logic [31:0] CHIP_ID  = 32'h564F_4C41;
   localparam logic [7:0]  LANES_8  = 8'(LANES);
   localparam logic [7:0]  CHANS_8  = 8'(CHANNELS);
-  localparam logic [7:0]  REVISION = 8'd2;
+  localparam logic [7:0]  REVISION = 8'd3;
 
   typedef enum logic [1:0] {
     ST_IDLE,
@@ -108,6 +109,7 @@
   logic [CHANNELS-1:0] restart_bits;
   logic [CHANNELS-1:0] stale_bits;
   logic [4:0]          error_set;
+  logic                loss_sync;
   logic [4:0]          irq_set;
 
   // ---------------------------------------------------------------------------
@@ -226,7 +228,7 @@
       ADDR_CONFIG:         own_rdata = {8'd0, REVISION, CHANS_8, LANES_8};
       ADDR_CTRL:           own_rdata = {27'd0, ctrl};
       ADDR_STATUS:         own_rdata = {28'd0, ring_empty, lanes_busy, filt_busy, bist_busy};
-      ADDR_ERROR:          own_rdata = {27'd0, error};
+      ADDR_ERROR:          own_rdata = {26'd0, loss_sync, error};
       ADDR_IRQ_STATUS:     own_rdata = {27'd0, irq_status};
       ADDR_IRQ_ENABLE:     own_rdata = {27'd0, irq_enable};
       ADDR_DUMP_IRQ_LEVEL: own_rdata = {22'd0, dump_irq_level};
@@ -246,10 +248,19 @@
 
   assign error_set = {bist_access, bist_refused, filt_drop, record_overrun, dump_overflow};
 
+  // Sample loss, a level from the sample domain that the sample-path reset
+  // clears; it is read as ERROR[5] and takes no W1C
+  volans_sync u_loss_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (smp_loss),
+    .q     (loss_sync)
+  );
+
   assign irq_set = {pps_event,
                     bist_done,
                     filt_update,
-                    |error,
+                    |error || loss_sync,
                     (dump_irq_level != 10'd0) && (dump_level >= dump_irq_level)};
 
   always_ff @(posedge clk or negedge rst_n) begin
diff -ru a/rtl/volans_sample_frontend.sv b/rtl/volans_sample_frontend.sv
--- a/rtl/volans_sample_frontend.sv
+++ b/rtl/volans_sample_frontend.sv
@@ -8,6 +8,7 @@
   input  logic       clk_smp,
   input  logic       rst_smp_n,
   input  logic [7:0] smp_data,
+  output logic       loss,
 
   // Core domain
   input  logic       clk,
@@ -44,17 +45,30 @@
   // Crossing into the core
   // ---------------------------------------------------------------------------
 
+  // A dropped sample sets the flag, and only the sample domain's reset clears
+  // it. A level, unlike a toggle, keeps every drop while clk_core is stopped.
+  logic overflow;
+
+  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
+    if (!rst_smp_n) begin
+      loss <= 1'b0;
+    end else if (overflow) begin
+      loss <= 1'b1;
+    end
+  end
+
   volans_async_fifo u_fifo (
-    .wclk   (clk_smp),
-    .wrst_n (rst_smp_n),
-    .push   (sample_valid),
-    .wdata  (sample),
-    .rclk   (clk),
-    .rrst_n (rst_n),
-    .rclear (smp_rst),
-    .pop    (pop),
-    .empty  (empty),
-    .rdata  (data)
+    .wclk     (clk_smp),
+    .wrst_n   (rst_smp_n),
+    .push     (sample_valid),
+    .wdata    (sample),
+    .overflow (overflow),
+    .rclk     (clk),
+    .rrst_n   (rst_n),
+    .rclear   (smp_rst),
+    .pop      (pop),
+    .empty    (empty),
+    .rdata    (data)
   );
 
 endmodule
