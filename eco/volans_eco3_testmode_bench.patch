diff -ruN a/tb/volans_bench_pkg.sv b/tb/volans_bench_pkg.sv
--- a/tb/volans_bench_pkg.sv
+++ b/tb/volans_bench_pkg.sv
@@ -2597,6 +2597,296 @@
     endtask
 
     // ===========================================================================
+    // Test mode from the pins
+    // ===========================================================================
+
+    // Pulses the groups together in the middle of a 20 ns tester cycle
+    task scan_pulse(input logic [3:0] groups, input int count = 1);
+      repeat (count) begin
+        #5;
+        bench_scan_clk = groups;
+        #10;
+        bench_scan_clk = 4'h0;
+        #5;
+      end
+    endtask
+
+    // Shift cycles of all four groups, staggered by 5 ns
+    task scan_shift(input int count);
+      repeat (count) begin
+        for (int g = 0; g < 4; g++) begin
+          bench_scan_clk[g] = 1'b1;
+          #5;
+          if (g > 0) bench_scan_clk[g - 1] = 1'b0;
+        end
+        #5;
+        bench_scan_clk[3] = 1'b0;
+        #5;
+      end
+    endtask
+
+    // The core clock stops low before any mux changes its select
+    task enter_capture();
+      core_hold = 1'b1;
+      #(2.0 * core_period);
+      bench_test_mode = 1'b1;
+      #20;
+    endtask
+
+    task leave_capture();
+      #20;
+      bench_test_mode = 1'b0;
+      #20;
+      core_hold = 1'b0;
+    endtask
+
+    // In test mode the SPI slave and the register file run on scan_clk3, so
+    // the pin follows SCLK through the frame and then carries the request
+    // through the synchronizers with spi_cs_n high
+    task scan_frame_write(input logic [15:0] address, input logic [31:0] data);
+      logic [31:0] words [$];
+      int          seen;
+      words.push_back(data);
+      spi_rising_edges = 0;
+      fork
+        spi_write(address, words);
+        begin
+          seen = 0;
+          while (seen < 56) begin
+            #1;
+            if (spi_rising_edges > seen) begin
+              seen = spi_rising_edges;
+              bench_scan_clk[3] = 1'b1;
+              #10;
+              bench_scan_clk[3] = 1'b0;
+            end
+          end
+        end
+      join
+      scan_pulse(4'b1000, 8);
+    endtask
+
+    // ===========================================================================
+    // Test: reset in capture mode with the time scale's clock held
+    // ===========================================================================
+
+    // A write to TS_STEP_GO is acknowledged just before rst_n pulses, and no
+    // scan_clk2 edge follows until the register file, on scan_clk3 alone, has
+    // issued the next write to the time scale. An acknowledge kept through
+    // the reset would end that write unseen, and a kept step start would step
+    // the filter by the new TS_STEP_FRAC.
+    task scan_reset_stale();
+      enter_capture();
+      scan_pulse(4'b1000, 4);
+      scan_frame_write(ADDR_TS_STEP_GO, 32'h1);
+      scan_pulse(4'b0100);
+      bench_rst_n = 1'b0;
+      #100;
+      bench_rst_n = 1'b1;
+      #20;
+      scan_pulse(4'b1000, 4);
+      scan_frame_write(ADDR_TS_STEP_FRAC, 32'h40000000);
+      scan_pulse(4'b0100);
+      scan_pulse(4'b1000, 4);
+      scan_pulse(4'b0100, 8);
+      leave_capture();
+      wait_cycles(8);
+      expect_reg(ADDR_TS_STEP_FRAC, 32'h40000000, '1, "TS_STEP_FRAC written in capture mode after a reset");
+      expect_reg(ADDR_FILT_PHASE, 32'h0, '1, "FILT_PHASE after a reset in capture mode");
+    endtask
+
+    // The FIFO's read side is left 21 samples on, then rst_n pulses with
+    // scan_clk0 held and the sample path is released again in test mode. A
+    // read pointer or pointer synchronizer kept through the reset puts the
+    // FIFO's two sides out of step, so a stop of the core clock for eight
+    // sample periods, which the FIFO rides out from its true level, overflows
+    // it and sets ERROR.SMP_LOSS.
+    task scan_reset_fifo();
+      enter_capture();
+      scan_pulse(4'b1000, 4);
+      scan_frame_write(ADDR_CTRL, CTRL_TRK_RST);
+      scan_pulse(4'b0001, 24);
+      bench_rst_n = 1'b0;
+      #100;
+      bench_rst_n = 1'b1;
+      #20;
+      scan_pulse(4'b1000, 4);
+      scan_frame_write(ADDR_CTRL, CTRL_TRK_RST);
+      scan_pulse(4'b0001, 4);
+      #20;
+      bench_test_mode = 1'b0;
+      #(8.0 * 61.09);
+      core_hold = 1'b0;
+      wait_cycles(200);
+      expect_reg(ADDR_ERROR, 32'h0, '1, "ERROR after the sample path ran through a reset in capture mode");
+      ctrl = CTRL_SMP_RST | CTRL_TRK_RST;
+      reg_write(ADDR_CTRL, ctrl);
+    endtask
+
+    task test_scan_reset();
+      scan_reset_stale();
+      scan_reset_fifo();
+    endtask
+
+    // ===========================================================================
+    // Test: BIST cut by test mode (Design Review, R30)
+    // ===========================================================================
+
+    // The run is void after shifting; test mode is left as integration notes
+    // 7.1 order it, and a new run after the reset must pass
+    task bist_cut();
+      logic [31:0] value;
+      reg_write(ADDR_BIST_CTRL, 32'h1);
+      wait_cycles(1200);
+      enter_capture();
+      bench_scan_en = 1'b1;
+      #20;
+      scan_shift(200);
+      #20;
+      bench_scan_en = 1'b0;
+      #20;
+      bench_rst_n = 1'b0;
+      #20;
+      bench_test_mode = 1'b0;
+      #20;
+      core_hold = 1'b0;
+      chip_reset();
+      expect_reg(ADDR_CTRL, 32'h3, '1, "CTRL after the reset that ends a cut BIST run");
+      reg_write(ADDR_BIST_CTRL, 32'h1);
+      wait_bist(value);
+      if (value != 32'h2) fail($sformatf("BIST_STATUS %08h after a run cut by test mode and a reset", value));
+      expect_reg(ADDR_ERROR, 32'h0, '1, "ERROR after the BIST run that follows a cut one");
+    endtask
+
+    task test_bist_cut();
+      bist_cut();
+    endtask
+
+    // ===========================================================================
+    // Tests: survivors of the mutant draw of change 2
+    // ===========================================================================
+
+    // Every interval bit is written both ways and read back
+    task filter_ctrl_readback();
+      logic [31:0] values [3];
+      values = '{32'h0000001D, 32'h00000002, 32'h00000000};
+      foreach (values[i]) begin
+        reg_write(ADDR_FILT_CTRL, values[i]);
+        expect_reg(ADDR_FILT_CTRL, values[i], '1, "FILT_CTRL after a write");
+      end
+    endtask
+
+    // Records every fifth epoch, so lanes 0 to 2 (one or two epochs a block)
+    // give no record of block 0, the only block that they finish
+    task dump_interval_five();
+      block_channels(3, 5);
+      start_tracking(block_channel_mask(3), 32'h0);
+      quiet_window();
+      service_until_phase(1000);
+      finish_tracking();
+    endtask
+
+    // A host step in the middle of blocks 0 and 1, which the sample buffer
+    // writes into its two halves; the records of both blocks are invalid
+    task step_both_buffers();
+      int g;
+      block_channels(4, 1);
+      start_tracking(block_channel_mask(4), 32'h0);
+      g = segments - 1;
+      duration_check = 1'b0;
+      for (int b = 0; b <= 1; b++) begin
+        if (b > 0) quiet_window();
+        service_until_phase(1800);
+        if (block_number() != b) fail($sformatf("host step in block %0d, expected block %0d", block_number(), b));
+        block_stepped[g][b] = 1'b1;
+        reg_write(ADDR_TS_STEP_SEC, 32'h0);
+        reg_write(ADDR_TS_STEP_FRAC, 32'd12345);
+        reg_write(ADDR_TS_STEP_GO, 32'h1);
+      end
+      quiet_window();
+      service_until_phase(1000);
+      finish_tracking();
+      duration_check = 1'b1;
+    endtask
+
+    // The sample path starts in capture mode with ts_step held at 1 by the
+    // time scale's stopped clock. The FIFO's first word reaches the sample
+    // buffer at the fifth scan_clk0 edge (one to validate the sample, one to
+    // write it, two through the pointer synchronizer), which starts block 0,
+    // and one scan_clk2 edge after it ends the step. Block 0 is then
+    // finished in functional mode, and every record of it is invalid.
+    task step_at_block_start();
+      logic [31:0] level;
+      logic [31:0] words [$];
+      int          count;
+      block_channels(4, 1);
+      write_mask(ADDR_CH_ENABLE0, block_channel_mask(4));
+      write_mask(ADDR_CH_RESTART0, block_channel_mask(4));
+      enter_capture();
+      scan_pulse(4'b1000, 4);
+      scan_frame_write(ADDR_CTRL, 32'h0);
+      scan_frame_write(ADDR_TS_STEP_GO, 32'h1);
+      scan_pulse(4'b0100);
+      scan_pulse(4'b1000, 4);
+      scan_pulse(4'b0100);
+      scan_pulse(4'b0001, 5);
+      scan_pulse(4'b0100);
+      leave_capture();
+      wait_cycles(54000);
+
+      reg_read(ADDR_DUMP_LEVEL, level);
+      count = int'(level) / 6;
+      if (count < 4) fail($sformatf("%0d records of block 0 in the ring, expected one a lane at least", count));
+      if (count == 0) return;
+      spi_read(ADDR_DUMP_WINDOW, 6 * count, words);
+      for (int n = 0; n < count; n++)
+        if (!words[6 * n][25])
+          fail($sformatf("record %0d of block 0 (%08h) valid after a host step at the block's start", n, words[6 * n]));
+      ctrl = CTRL_SMP_RST | CTRL_TRK_RST;
+      reg_write(ADDR_CTRL, ctrl);
+    endtask
+
+    task test_block_start_step();
+      step_at_block_start();
+    endtask
+
+    // Lane 1 alone on a 4-chip code at 4/9 chip a sample, with a record
+    // every epoch: each record epoch falls in the cycle in which the arbiter
+    // releases the slot that holds the record before, which frees the slot
+    // for the new record, so none is lost. The ring overflows and is cleared.
+    task records_at_release();
+      logic [63:0] words [5];
+      channel_words(6, 1'b1, 0, 32'h71C71C72, 32'h11700007, 4, 7, 1, 0, 0, 0, 1'b0, words);
+      write_channel(6, words);
+      write_mask(ADDR_CH_ENABLE0, channel_bit(6));
+      write_mask(ADDR_CH_RESTART0, channel_bit(6));
+      ctrl = 32'h0;
+      reg_write(ADDR_CTRL, ctrl);
+      wait_cycles(35000);
+      expect_reg(ADDR_ERROR, 32'h0, ERROR_RECORD_OVERRUN, "ERROR.RECORD_OVERRUN with a record epoch at each release");
+      ctrl = CTRL_SMP_RST | CTRL_TRK_RST;
+      reg_write(ADDR_CTRL, ctrl);
+      reg_write(ADDR_DUMP_CLEAR, 32'h0);
+      reg_write(ADDR_ERROR, '1);
+    endtask
+
+    task test_record_release();
+      records_at_release();
+    endtask
+
+    task test_filter_ctrl();
+      filter_ctrl_readback();
+    endtask
+
+    task test_dump_interval();
+      dump_interval_five();
+    endtask
+
+    task test_block_step();
+      step_both_buffers();
+    endtask
+
+    // ===========================================================================
     // Test: dump-ring overflow
     // ===========================================================================
 
@@ -2948,6 +3238,13 @@
         "overrun":      test_overrun();
         "filter":       test_filter();
         "pps_delay":    test_pps_delay();
+        "scan_reset":   test_scan_reset();
+        "bist_cut":     test_bist_cut();
+        "filter_ctrl":  test_filter_ctrl();
+        "dump_interval": test_dump_interval();
+        "block_step":   test_block_step();
+        "block_start_step": test_block_start_step();
+        "record_release": test_record_release();
         default:        fail($sformatf("unknown test %s", test_name));
       endcase
       if (tag_records > 0) report_tag_capture();
