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
+  logic                smp_loss_toggle;
   logic                rst_spi_n;
   logic                rst_frame_n;
 
@@ -191,16 +192,17 @@
   // ---------------------------------------------------------------------------
 
   volans_sample_frontend u_smpfe (
-    .clk_smp   (clk_smp),
-    .rst_smp_n (rst_smp_n),
-    .smp_data  (smp_data),
-    .clk       (clk_group[0]),
-    .rst_n     (rst_core_n),
-    .smp_rst   (smp_rst),
-    .test_mode (test_mode),
-    .pop       (fifo_pop),
-    .empty     (fifo_empty),
-    .data      (fifo_data)
+    .clk_smp     (clk_smp),
+    .rst_smp_n   (rst_smp_n),
+    .smp_data    (smp_data),
+    .loss_toggle (smp_loss_toggle),
+    .clk         (clk_group[0]),
+    .rst_n       (rst_core_n),
+    .smp_rst     (smp_rst),
+    .test_mode   (test_mode),
+    .pop         (fifo_pop),
+    .empty       (fifo_empty),
+    .data        (fifo_data)
   );
 
   volans_sample_buffer #(
@@ -503,6 +505,7 @@
     .filt_drop       (filt_drop),
     .bist_refused    (bist_refused),
     .bist_access     (access_measure | access_filter | (|access_lane)),
+    .smp_loss_toggle (smp_loss_toggle),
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
+  input  logic               smp_loss_toggle,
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
@@ -100,14 +101,16 @@
   logic                own_write;
 
   logic [4:0]          ctrl;
-  logic [4:0]          error;
+  logic [5:0]          error;
   logic [4:0]          irq_status;
   logic [4:0]          irq_enable;
   logic [9:0]          dump_irq_level;
   logic [CHANNELS-1:0] enable_bits;
   logic [CHANNELS-1:0] restart_bits;
   logic [CHANNELS-1:0] stale_bits;
-  logic [4:0]          error_set;
+  logic [5:0]          error_set;
+  logic                loss_sync;
+  logic                loss_seen;
   logic [4:0]          irq_set;
 
   // ---------------------------------------------------------------------------
@@ -226,7 +229,7 @@
       ADDR_CONFIG:         own_rdata = {8'd0, REVISION, CHANS_8, LANES_8};
       ADDR_CTRL:           own_rdata = {27'd0, ctrl};
       ADDR_STATUS:         own_rdata = {28'd0, ring_empty, lanes_busy, filt_busy, bist_busy};
-      ADDR_ERROR:          own_rdata = {27'd0, error};
+      ADDR_ERROR:          own_rdata = {26'd0, error};
       ADDR_IRQ_STATUS:     own_rdata = {27'd0, irq_status};
       ADDR_IRQ_ENABLE:     own_rdata = {27'd0, irq_enable};
       ADDR_DUMP_IRQ_LEVEL: own_rdata = {22'd0, dump_irq_level};
@@ -244,7 +247,24 @@
   // Control, errors and interrupts
   // ---------------------------------------------------------------------------
 
-  assign error_set = {bist_access, bist_refused, filt_drop, record_overrun, dump_overflow};
+  // Sample loss, from the front end's toggle
+  volans_sync u_loss_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (smp_loss_toggle),
+    .q     (loss_sync)
+  );
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      loss_seen <= 1'b0;
+    end else begin
+      loss_seen <= loss_sync;
+    end
+  end
+
+  assign error_set = {loss_sync ^ loss_seen, bist_access, bist_refused, filt_drop, record_overrun,
+                      dump_overflow};
 
   assign irq_set = {pps_event,
                     bist_done,
@@ -273,7 +293,7 @@
 
       // W1C, a new event wins over the clear
       if (own_write && unit_addr == ADDR_ERROR) begin
-        error <= (error & ~unit_wdata[4:0]) | error_set;
+        error <= (error & ~unit_wdata[5:0]) | error_set;
       end else begin
         error <= error | error_set;
       end
diff -ru a/rtl/volans_sample_frontend.sv b/rtl/volans_sample_frontend.sv
--- a/rtl/volans_sample_frontend.sv
+++ b/rtl/volans_sample_frontend.sv
@@ -8,6 +8,7 @@
   input  logic       clk_smp,
   input  logic       rst_smp_n,
   input  logic [7:0] smp_data,
+  output logic       loss_toggle,
 
   // Core domain
   input  logic       clk,
@@ -44,17 +45,31 @@
   // Crossing into the core
   // ---------------------------------------------------------------------------
 
+  // Each dropped sample flips the toggle, which the register file takes
+  // through a two-stage synchronizer. Drops come at most once a sample
+  // period, several core cycles apart, so no flip is missed.
+  logic overflow;
+
+  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
+    if (!rst_smp_n) begin
+      loss_toggle <= 1'b0;
+    end else if (overflow) begin
+      loss_toggle <= !loss_toggle;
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
