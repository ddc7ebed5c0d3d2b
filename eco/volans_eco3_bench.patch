diff -ru a/tb/volans_bench_pkg.sv b/tb/volans_bench_pkg.sv
--- a/tb/volans_bench_pkg.sv
+++ b/tb/volans_bench_pkg.sv
@@ -602,7 +602,7 @@
     // to a cycle. The clock runs again 1 ns after an edge, so that every
     // restart meets smp_clk at the same phase. The FIFO then holds the 16
     // samples after the last one taken.
-    task stop_core_clock(input int g, input int periods);
+    task stop_core_clock(input int g, input int periods, input logic drops = 1'b1);
       longint stop_cycle;
       int     stop_edge;
       int     resume_edge;
@@ -635,6 +635,7 @@
       if (early < 1.5 || late < 1.5)
         fail($sformatf("clock stop at cycle %0d: sample %0d taken %0.1f cycles before it, sample %0d %0.1f after",
                        stop_cycle, last, early, last + 1, late));
+      if (!drops) return;
       stop_taken[gaps[g]]  = last;
       stop_resume[gaps[g]] = resume_edge;
       gap_add(g, last + FIFO_DEPTH, resume_edge - 4, resume_edge + 8);
@@ -668,6 +669,97 @@
     endfunction
 
     // ===========================================================================
+    // Sample loss
+    // ===========================================================================
+
+    // Core edges from the sample edge that drops a sample to the rise of
+    // host_irq: two or three to ERROR.SMP_LOSS, one to IRQ_STATUS.ERROR and
+    // one to the pin. After a stop with drops in it the pin rises at the
+    // fourth edge after the restart.
+    localparam int LOSS_IRQ_FIRST = 4;
+    localparam int LOSS_IRQ_LAST  = 5;
+
+    // Core cycle after whose edge host_irq is first seen high, or -1
+    task watch_irq(input int cycles, output longint rise);
+      longint seen;
+      rise = -1;
+      repeat (cycles) begin
+        seen = cycle;
+        wait (cycle != seen);
+        #(core_period / 4.0);
+        if (pin_host_irq) begin
+          rise = cycle;
+          break;
+        end
+      end
+    endtask
+
+    // The write side sees the read pointer two sample edges late, so after a
+    // stop of n periods it writes 16 entries at most by edge 2 after the
+    // restart. It drops in the stop itself for n above 16, at edge 1 after
+    // the restart for n of 16 or more, only at edge 2 for n = 15, and never
+    // for n = 14. SMP_LOSS must be clear and the error interrupt enabled.
+    task loss_stop(input int g, input int periods);
+      longint restart;
+      longint rise;
+      longint drop_cycle;
+      int     resume;
+      int     drop_edge;
+      string  name;
+
+      name = $sformatf("clock stop of %0d sample periods", periods);
+      if (pin_host_irq) fail($sformatf("%s: host_irq high before the stop, SMP_LOSS not clear", name));
+      stop_core_clock(g, periods, periods >= 15);
+      restart = cycle;
+      resume  = smp_edges - 1;
+      watch_irq(60, rise);
+      if (periods < 15) begin
+        if (rise >= 0) fail($sformatf("%s: host_irq rises %0d cycles after the restart without a dropped sample (SMP_LOSS)",
+                                      name, rise - restart));
+        expect_reg(ADDR_ERROR, 32'h0, '1, {name, ": ERROR.SMP_LOSS with the FIFO filled but no sample dropped"});
+        expect_reg(ADDR_IRQ_STATUS, 32'h0, IRQ_ERROR, {name, ": IRQ_STATUS.ERROR without SMP_LOSS"});
+        return;
+      end
+
+      drop_edge  = (periods > 16) ? -1 : resume + ((periods == 15) ? 2 : 1);
+      drop_cycle = (drop_edge < 0) ? restart : edge_cycle[drop_edge];
+      if (rise < 0) begin
+        fail($sformatf("%s: host_irq still low 60 cycles after the restart, SMP_LOSS interrupt enabled", name));
+        return;
+      end
+      $display("%s: first drop %0s cycle %0d, host_irq rises at cycle %0d", name,
+               (drop_edge < 0) ? "in the stop, restart at" : "at", drop_cycle, rise);
+      if (drop_edge < 0 && rise != restart + LOSS_IRQ_FIRST)
+        fail($sformatf("%s: host_irq rises %0d cycles after the restart, SMP_LOSS gives %0d", name, rise - restart,
+                       LOSS_IRQ_FIRST));
+      if (drop_edge >= 0 && (rise < drop_cycle + LOSS_IRQ_FIRST || rise > drop_cycle + LOSS_IRQ_LAST))
+        fail($sformatf("%s: host_irq rises %0d cycles after the dropping sample edge, SMP_LOSS gives %0d to %0d",
+                       name, rise - drop_cycle, LOSS_IRQ_FIRST, LOSS_IRQ_LAST));
+      expect_reg(ADDR_ERROR, ERROR_SMP_LOSS, '1, {name, ": ERROR.SMP_LOSS"});
+      expect_reg(ADDR_IRQ_STATUS, IRQ_ERROR, IRQ_ERROR, {name, ": IRQ_STATUS.ERROR after SMP_LOSS"});
+    endtask
+
+    // A write to ERROR leaves SMP_LOSS set, and IRQ_STATUS.ERROR is set
+    // again at once while it is
+    task loss_kept(input string name);
+      reg_write(ADDR_ERROR, '1);
+      expect_reg(ADDR_ERROR, ERROR_SMP_LOSS, '1, {name, ": ERROR.SMP_LOSS after a W1C of every bit"});
+      reg_write(ADDR_IRQ_STATUS, IRQ_ERROR);
+      expect_reg(ADDR_IRQ_STATUS, IRQ_ERROR, IRQ_ERROR, {name, ": IRQ_STATUS.ERROR after its W1C with SMP_LOSS set"});
+      if (!pin_host_irq) fail($sformatf("%s: host_irq low with SMP_LOSS set and its interrupt enabled", name));
+    endtask
+
+    // The sample-path reset clears SMP_LOSS and the FIFO at once, and no
+    // sample is dropped after the release
+    task loss_after_hold(input longint hold_start);
+      string name;
+      name = $sformatf("sample-path reset held %0d cycles", cycle - hold_start);
+      expect_reg(ADDR_ERROR, 32'h0, ERROR_SMP_LOSS, {name, ": ERROR.SMP_LOSS in the frame after the release"});
+      wait_cycles(2000);
+      expect_reg(ADDR_ERROR, 32'h0, ERROR_SMP_LOSS, {name, ": ERROR.SMP_LOSS with the stream running"});
+    endtask
+
+    // ===========================================================================
     // Test: workload
     // ===========================================================================
 
@@ -888,9 +980,12 @@
       logic [31:0] value;
       logic [63:0] tag;
       logic [47:0] mask;
+      longint      hold_start;
       int          g;
       int          count;
 
+      expect_reg(ADDR_CONFIG, 32'h00033008, '1, "CONFIG of revision 3, which has SMP_LOSS");
+
       mask = block_channel_mask(8);
       block_channels(8, 2);
       start_tracking(mask, 32'h0);
@@ -899,6 +994,7 @@
       // sample-path reset while the lanes read a block
       service_until_phase(900);
       stop_samples();
+      hold_start = cycle;
       reg_read(ADDR_STATUS, value);
       if (!(value & STATUS_LANES_BUSY)) fail("lanes idle in the block under read");
       g = segments - 1;
@@ -920,6 +1016,7 @@
       reg_write(ADDR_CTRL, ctrl);
       open_segment();
       expect_reg(ADDR_CTRL, ctrl, '1, "CTRL read in the frame after the release");
+      loss_after_hold(hold_start);
       quiet_window();
       quiet_window();
       expect_reg(ADDR_STALE0, 32'hFFFFFFFF, '1, "STALE0 after the gap block");
@@ -935,6 +1032,7 @@
       finish_tracking();
       for (int c = 0; c < 16; c++)
         if (mask[c] && matched_valid[c] == 0) fail($sformatf("channel %0d gave no valid record", c));
+      expect_reg(ADDR_ERROR, 32'h0, '1, "ERROR after the sample-path reset");
       clock_stops();
     endtask
 
@@ -957,6 +1055,9 @@
       stop_channels();
       start_tracking(mask, 32'h0);
       g = segments - 1;
+      reg_write(ADDR_IRQ_ENABLE, IRQ_ERROR);
+      reg_write(ADDR_IRQ_STATUS, '1);
+      expect_reg(ADDR_ERROR, 32'h0, '1, "ERROR.SMP_LOSS after the release of the sample path");
       quiet_window();
       wait_phase(700);
       guard = 0;
@@ -976,8 +1077,10 @@
       foreach (STOP_STEP[i]) begin
         target += STOP_STEP[i];
         wait (smp_edges >= target);
-        stop_core_clock(g, 24);
+        if (i == 0) loss_stop(g, 24);
+        else stop_core_clock(g, 24);
       end
+      loss_kept("clock stops");
       $display("clock stops %0.1f cycles or more from a sample take", stop_margin);
       service_until_phase(200);
       finish_tracking();
@@ -997,7 +1100,40 @@
       if (covered != 4'hF) fail($sformatf("clock stops met the read pointer at positions %b modulo 4 only", covered));
       for (int c = 0; c < CHANNELS; c++)
         if (mask[c] && matched_valid[c] == 0) fail($sformatf("channel %0d gave no valid record", c));
-      expect_reg(ADDR_ERROR, 32'h0, '1, "ERROR after the clock stops");
+      expect_reg(ADDR_ERROR, 32'h0, '1, "ERROR.SMP_LOSS after the clock stops, sample path held in reset");
+      reg_write(ADDR_IRQ_ENABLE, 32'h0);
+      single_loss_stops();
+    endtask
+
+    // The longest stop without a drop, then one with a single drop, in a
+    // segment without channels
+    task single_loss_stops();
+      int g;
+      model_init();
+      start_tracking('0, 32'h0);
+      g = segments - 1;
+      reg_write(ADDR_IRQ_STATUS, '1);
+      reg_write(ADDR_IRQ_ENABLE, IRQ_ERROR);
+      wait_cycles(1000);
+      loss_stop(g, 14);
+      wait_cycles(1000);
+      loss_stop(g, 15);
+      loss_kept("single drop");
+
+      // cleared by the sample-path reset, and clear after its release
+      ctrl = ctrl | CTRL_SMP_RST;
+      reg_write(ADDR_CTRL, ctrl);
+      tags_open = 1'b0;
+      expect_reg(ADDR_ERROR, 32'h0, '1, "ERROR.SMP_LOSS in the frame after the sample-path reset");
+      wait_cycles(1000);
+      expect_reg(ADDR_ERROR, 32'h0, '1, "ERROR.SMP_LOSS with the sample path held in reset");
+      ctrl = ctrl & ~CTRL_SMP_RST;
+      reg_write(ADDR_CTRL, ctrl);
+      reg_write(ADDR_IRQ_STATUS, '1);
+      wait_cycles(1000);
+      expect_reg(ADDR_ERROR, 32'h0, '1, "ERROR.SMP_LOSS after the release of the sample path");
+      if (pin_host_irq) fail("host_irq high after the sample-path reset cleared SMP_LOSS");
+      reg_write(ADDR_IRQ_ENABLE, 32'h0);
     endtask
 
     task test_track_reset();
diff -ru a/tb/volans_check_pkg.sv b/tb/volans_check_pkg.sv
--- a/tb/volans_check_pkg.sv
+++ b/tb/volans_check_pkg.sv
@@ -76,13 +76,15 @@
   localparam logic [31:0] ERROR_FILT_DROP      = 32'h04;
   localparam logic [31:0] ERROR_BIST_REFUSED   = 32'h08;
   localparam logic [31:0] ERROR_BIST_ACCESS    = 32'h10;
+  localparam logic [31:0] ERROR_SMP_LOSS       = 32'h20;
 
   localparam logic [31:0] STATUS_BIST_BUSY  = 32'h01;
   localparam logic [31:0] STATUS_FILT_BUSY  = 32'h02;
   localparam logic [31:0] STATUS_LANES_BUSY = 32'h04;
   localparam logic [31:0] STATUS_RING_EMPTY = 32'h08;
 
-  localparam logic [31:0] IRQ_PPS = 32'h10;
+  localparam logic [31:0] IRQ_ERROR = 32'h02;
+  localparam logic [31:0] IRQ_PPS   = 32'h10;
 
   // Masks are built from shifts, because the simulator drops a bit write
   // into a 48-bit vector through an index it cannot bound.
