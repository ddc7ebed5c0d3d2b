diff -ru a/model/volans_model_pkg.sv b/model/volans_model_pkg.sv
--- a/model/volans_model_pkg.sv
+++ b/model/volans_model_pkg.sv
@@ -15,6 +15,10 @@
   localparam int CHANNELS      = 6 * LANES;
   localparam int BLOCK_SAMPLES = 4092;
 
+  // CONFIG reads lanes, channels and the design revision
+  localparam logic [7:0]  REVISION    = 8'd2;
+  localparam logic [31:0] CONFIG_WORD = {8'd0, REVISION, 8'(CHANNELS), 8'(LANES)};
+
   localparam logic [10:0] B1_G1_FEEDBACK = 11'h7C1;
   localparam logic [10:0] B1_G2_FEEDBACK = 11'h59F;
   localparam logic [10:0] B1_G1_OUTPUT   = 11'h400;
diff -ru a/tb/volans_bench_pkg.sv b/tb/volans_bench_pkg.sv
--- a/tb/volans_bench_pkg.sv
+++ b/tb/volans_bench_pkg.sv
@@ -697,7 +697,7 @@
       int          last_matched [CHANNELS];
 
       expect_reg(ADDR_ID, 32'h564F4C41, '1, "ID");
-      expect_reg(ADDR_CONFIG, 32'h00013008, '1, "CONFIG");
+      expect_reg(ADDR_CONFIG, CONFIG_WORD, '1, "CONFIG");
       expect_reg(ADDR_CTRL, 32'h00000003, '1, "CTRL after reset");
       workload_channels();
       start_tracking({48{1'b1}}, 32'h0);
@@ -1189,7 +1189,7 @@
 
       // reads of every kind of target in one burst
       spi_read(ADDR_ID, 3, back);
-      check_words("ID, CONFIG and CTRL", back, '{32'h564F4C41, 32'h00013008, 32'h00000003});
+      check_words("ID, CONFIG and CTRL", back, '{32'h564F4C41, CONFIG_WORD, 32'h00000003});
 
       // frame resets held off in shift
       shift_during_frame(ADDR_PPS_WIDTH, 32'h2468ACE1, 1'b0);
@@ -1310,6 +1310,7 @@
         fail("1PPS or time pulse active with its enable off");
 
       pps_latency();
+      increment_latency();
     endtask
 
     // ===========================================================================
@@ -1395,6 +1396,66 @@
     endtask
 
     // ===========================================================================
+    // Increment latency
+    // ===========================================================================
+
+    // Edges of tp_out after a one-word frame started 0.3 periods after an
+    // edge, counted from that edge
+    task aligned_write(input logic [15:0] address, input logic [31:0] data, output longint edges [$]);
+      longint start;
+      longint seen;
+      seen = cycle;
+      wait (cycle != seen);
+      start = cycle;
+      tp_edge.delete();
+      #(core_period * 0.3);
+      reg_write(address, data);
+      wait_cycles(60);
+      edges = tp_edge;
+      foreach (edges[i]) edges[i] -= start;
+    endtask
+
+    // A whole increment leaves bit 32 of the time scale still, a step of one
+    // LSB flips it once and an odd increment toggles it every cycle, so with
+    // TP_CTRL at 0 tp_out shows the cycle in which each lands. The trim
+    // product restarts on an increment write, which is added 35 cycles after
+    // a step written by a frame of the same shape.
+    task increment_latency();
+      longint step_edges [$];
+      longint rate_edges [$];
+
+      reg_write(ADDR_TS_INC_LO, 32'h0);
+      reg_write(ADDR_TS_INC_HI, 32'd36);
+      reg_write(ADDR_TP_CTRL, 32'd0);
+      reg_write(ADDR_TS_STEP_SEC, 32'h0);
+      reg_write(ADDR_TS_STEP_FRAC, 32'h1);
+      ctrl = ctrl | CTRL_TP_EN;
+      reg_write(ADDR_CTRL, ctrl);
+      wait_cycles(60);
+
+      aligned_write(ADDR_TS_STEP_GO, 32'h1, step_edges);
+      aligned_write(ADDR_TS_INC_HI, 32'd37, rate_edges);
+      if (step_edges.size() != 1) begin
+        fail($sformatf("%0d tp_out edges after a step of one LSB at a whole increment, expected 1",
+                       step_edges.size()));
+        return;
+      end
+      if (rate_edges.size() < 10) begin
+        fail($sformatf("%0d tp_out edges after an odd increment was written", rate_edges.size()));
+        return;
+      end
+      $display("step shows at cycle %0d, increment at cycle %0d of the frame", step_edges[0], rate_edges[0]);
+      if (rate_edges[0] - step_edges[0] != 35)
+        fail($sformatf("increment written shows %0d cycles after a step, expected 35",
+                       rate_edges[0] - step_edges[0]));
+      foreach (rate_edges[i])
+        if (i > 0 && rate_edges[i] != rate_edges[i - 1] + 1) begin
+          fail($sformatf("tp_out edges at cycles %0d and %0d with an odd increment", rate_edges[i - 1], rate_edges[i]));
+          break;
+        end
+    endtask
+
+    // ===========================================================================
     // Output trace and timed writes
     // ===========================================================================
 
@@ -2263,7 +2324,7 @@
       expect_reg(ADDR_PPS_DELAY, 32'h12345678, '1, "PPS_DELAY before rst_n");
       chip_reset(1'b1);
       output_start();
-      expect_reg(ADDR_CONFIG, 32'h00013008, '1, "CONFIG");
+      expect_reg(ADDR_CONFIG, CONFIG_WORD, '1, "CONFIG");
       expect_reg(ADDR_PPS_DELAY, 32'h0, '1, "PPS_DELAY after rst_n");
       spi_read(ADDR_PPS_WIDTH, 4, back);
       check_words("PPS_WIDTH to 0x002A after rst_n", back, '{32'h1999999A, 32'h0000001F, 32'h0, 32'h0});
