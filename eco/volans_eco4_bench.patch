diff -ruN a/tb/volans_bench_pkg.sv b/tb/volans_bench_pkg.sv
--- a/tb/volans_bench_pkg.sv
+++ b/tb/volans_bench_pkg.sv
@@ -984,7 +984,9 @@
       int          g;
       int          count;
 
-      expect_reg(ADDR_CONFIG, 32'h00033008, '1, "CONFIG of revision 3, which has SMP_LOSS");
+      // revision 3 and later have SMP_LOSS
+      if (REVISION < 3) fail($sformatf("model of revision %0d, which has no SMP_LOSS", REVISION));
+      expect_reg(ADDR_CONFIG, CONFIG_WORD, '1, $sformatf("CONFIG of revision %0d, which has SMP_LOSS", REVISION));
 
       mask = block_channel_mask(8);
       block_channels(8, 2);
@@ -1171,6 +1173,7 @@
       service_until_phase(2046);
       first = block_number();
       for (int b = aborted; b < first; b++) block_skip[g][b] = 1'b1;
+      schedule(g, first, CHANGE_STALE, 0, 0, '0);
       schedule(g, first, CHANGE_RESTART, 0, 0, 64'(mask));
       ctrl = ctrl & ~CTRL_TRK_RST;
       reg_write(ADDR_CTRL, ctrl);
@@ -2927,6 +2930,551 @@
       finish_tracking();
     endtask
 
+    // ===========================================================================
+    // Test: reads that the host does not take
+    // ===========================================================================
+
+    // Read frame with the given number of clocks after the address field,
+    // dummy clocks included: 16 + 32 n clocks read n words, and one clock
+    // more takes the word after them
+    task read_clocks(input logic [15:0] address, input int clocks, output logic [31:0] words [$]);
+      logic        bits [$];
+      logic        seen [$];
+      logic [31:0] word;
+      push_field(bits, 32'h03, 8);
+      push_field(bits, 32'(address), 16);
+      for (int i = 0; i < clocks; i++) bits.push_back(1'b0);
+      spi_shift(bits, seen);
+      words.delete();
+      for (int n = 0; 72 + 32 * n <= seen.size(); n++) begin
+        for (int i = 0; i < 32; i++) word[31 - i] = seen[40 + 32 * n + i];
+        words.push_back(word);
+      end
+    endtask
+
+    // Memory BIST with reads that end next to a macro's range, so that the
+    // slave reads a macro word ahead and the frame ends before it
+    task bist_untaken(input logic [15:0] address, input int clocks, input logic [15:0] ahead);
+      logic [31:0] words [$];
+      logic [31:0] value;
+      read_clocks(address, clocks, words);
+      reg_read(ADDR_ERROR, value);
+      if ((value & ERROR_BIST_ACCESS) != 0) begin
+        fail($sformatf("ERROR.BIST_ACCESS set by a frame from %04h of %0d clocks during BIST, %04h not taken",
+                       address, clocks, ahead));
+        reg_write(ADDR_ERROR, ERROR_BIST_ACCESS);
+      end
+    endtask
+
+    task bist_taken(input logic [15:0] address, input int clocks, input logic [15:0] taken);
+      logic [31:0] words [$];
+      read_clocks(address, clocks, words);
+      if (clocks >= 48 && words[0] != 32'h0)
+        fail($sformatf("read of %04h during BIST returns %08h", address, words[0]));
+      expect_reg(ADDR_ERROR, ERROR_BIST_ACCESS, ERROR_BIST_ACCESS,
+                 $sformatf("ERROR.BIST_ACCESS after a frame from %04h of %0d clocks during BIST, %04h taken",
+                           address, clocks, taken));
+      reg_write(ADDR_ERROR, ERROR_BIST_ACCESS);
+    endtask
+
+    task bist_run(input string name);
+      logic [31:0] value;
+      expect_reg(ADDR_STATUS, STATUS_BIST_BUSY, STATUS_BIST_BUSY, {"STATUS.BIST_BUSY after the frames ", name});
+      wait_bist(value);
+      if (value != 32'h2) fail($sformatf("BIST_STATUS %08h at the end of the run with frames %s", value, name));
+      reg_write(ADDR_ERROR, '1);
+    endtask
+
+    task bist_reads();
+
+      // frames beside the ring window and the state macro of lane 0
+      reg_write(ADDR_ERROR, '1);
+      reg_write(ADDR_BIST_CTRL, 32'h1);
+      wait_cycles(40);
+      bist_untaken(16'h01FF, 48, ADDR_DUMP_WINDOW);
+      bist_untaken(16'h0FFF, 48, ADDR_LANE_STATE);
+      bist_run("beside the macros");
+
+      // frames into each macro that end before the first data clock
+      reg_write(ADDR_BIST_CTRL, 32'h1);
+      wait_cycles(40);
+      bist_untaken(ADDR_DUMP_WINDOW, 16, ADDR_DUMP_WINDOW);
+      bist_untaken(ADDR_DELAY_TABLE, 16, ADDR_DELAY_TABLE);
+      bist_untaken(ADDR_LANE_STATE, 0, ADDR_LANE_STATE);
+      bist_run("cut before the data");
+
+      // the same macros with their words taken, and a write
+      reg_write(ADDR_BIST_CTRL, 32'h1);
+      wait_cycles(40);
+      bist_taken(16'h01FF, 49, ADDR_DUMP_WINDOW);
+      bist_taken(ADDR_DELAY_TABLE, 48, ADDR_DELAY_TABLE);
+      bist_run("into the ring and table");
+      reg_write(ADDR_BIST_CTRL, 32'h1);
+      wait_cycles(40);
+      bist_taken(16'h0FFF, 49, ADDR_LANE_STATE);
+      reg_write(ADDR_DELAY_TABLE, 32'h12345678);
+      expect_reg(ADDR_ERROR, ERROR_BIST_ACCESS, '1, "ERROR after a delay-table write during BIST");
+      bist_run("into the state macro");
+    endtask
+
+    // Time scale from the chip reset with the host steps made since
+    logic [95:0] scale_offset = '0;
+
+    function logic [63:0] scale_at(longint n);
+      logic [95:0] t;
+      t = ts_at(scale_offset, n);
+      return t[95:32];
+    endfunction
+
+    // A time read in a frame lies between the time scale at its start and
+    // at its end
+    function void check_frame_time(logic [63:0] t, longint first, longint last, string name);
+      logic [63:0] low;
+      logic [63:0] high;
+      low  = scale_at(first);
+      high = scale_at(last);
+      if (t < low || t > high)
+        fail($sformatf("%s: %08h.%08h, the frame ran from %08h.%08h to %08h.%08h", name, t[63:32], t[31:0],
+                       low[63:32], low[31:0], high[63:32], high[31:0]));
+    endfunction
+
+    // TS_FRAC still holds the fraction of the last TS_SEC read. After a
+    // miss the latch is set again, so that each frame is judged alone.
+    task expect_kept(inout logic [31:0] kept, input string name);
+      logic [31:0] value;
+      reg_read(ADDR_TS_FRAC, value);
+      if (value == kept) return;
+      fail($sformatf("TS_FRAC after %s reads %08h, the last TS_SEC read latched %08h", name, value, kept));
+      reg_read(ADDR_TS_SEC, value);
+      reg_read(ADDR_TS_FRAC, kept);
+    endtask
+
+    task timescale_reads();
+      logic [31:0] seconds;
+      logic [31:0] fraction;
+      logic [31:0] kept;
+      logic [31:0] value;
+      logic [31:0] words [$];
+      logic [63:0] t;
+      logic [63:0] step;
+      longint      first;
+      longint      last;
+      longint      start;
+
+      // a TS_SEC read alone latches the fraction of its own frame
+      first = cycle;
+      reg_read(ADDR_TS_SEC, seconds);
+      last = cycle;
+      reg_read(ADDR_TS_FRAC, fraction);
+      check_frame_time({seconds, fraction}, first, last, "TS_SEC and TS_FRAC read alone");
+      kept = fraction;
+
+      // frames that end before the TS_SEC word is taken
+      wait_cycles(500);
+      spi_read(ADDR_CH_ENABLE0, 8, words);
+      expect_kept(kept, "a burst of eight words from 0018, TS_SEC not taken");
+      wait_cycles(3000);
+      reg_read(16'h001F, value);
+      expect_kept(kept, "a read of 001F alone, TS_SEC not taken");
+      read_clocks(ADDR_TS_SEC, 16, words);
+      expect_kept(kept, "a TS_SEC frame that ends with its dummy clocks");
+      read_clocks(ADDR_TS_SEC, 0, words);
+      expect_kept(kept, "a TS_SEC frame that ends with its address");
+
+      // one clock of the TS_SEC data field takes the word
+      first = cycle;
+      read_clocks(16'h001F, 49, words);
+      last = cycle;
+      reg_read(ADDR_TS_FRAC, fraction);
+      t = scale_at(last);
+      check_frame_time({t[63:32], fraction}, first, last, "TS_FRAC after a read of 001F and one clock of TS_SEC");
+      first = cycle;
+      read_clocks(ADDR_TS_SEC, 17, words);
+      last = cycle;
+      reg_read(ADDR_TS_FRAC, fraction);
+      t = scale_at(last);
+      check_frame_time({t[63:32], fraction}, first, last, "TS_FRAC after one clock of TS_SEC data");
+
+      // A burst of TS_SEC and TS_FRAC gives one time when the seconds change
+      // between the frame's address and its first data clock. A host step
+      // puts the change 190 cycles into the frame.
+      start = cycle + 1500;
+      t     = scale_at(start + 190);
+      step  = {t[63:32] + 32'd1, 32'h0} - t;
+      reg_write(ADDR_TS_STEP_SEC, step[63:32]);
+      reg_write(ADDR_TS_STEP_FRAC, step[31:0]);
+      reg_write(ADDR_TS_STEP_GO, 32'h1);
+      scale_offset = scale_offset + {step, 32'h0};
+      if (cycle >= start) fail("time-scale step for the burst written too late");
+      wait (cycle >= start);
+      spi_read(ADDR_TS_SEC, 2, words);
+      last = cycle;
+      check_frame_time({words[0], words[1]}, start, last, "TS_SEC and TS_FRAC read in one burst across a second");
+    endtask
+
+    // One B1 channel tracks. BLOCK_TAG_FRAC holds the fraction of the last
+    // start tag whose BLOCK_TAG_SEC word the host took.
+    task tag_reads();
+      logic [31:0] words [$];
+      logic [31:0] seconds;
+      logic [31:0] fraction;
+      logic [31:0] value;
+      logic [63:0] taken_tag;
+
+      block_channels(1, 1);
+      start_tracking(block_channel_mask(1), 32'h0);
+      service_until_phase(300);
+      reg_read(ADDR_BLOCK_TAG_SEC, seconds);
+      reg_read(ADDR_BLOCK_TAG_FRAC, fraction);
+      poll_tag();
+      if ({seconds, fraction} != last_tag)
+        fail($sformatf("BLOCK_TAG_SEC and BLOCK_TAG_FRAC read alone give %08h.%08h, the burst %08h.%08h", seconds,
+                       fraction, last_tag[63:32], last_tag[31:0]));
+      taken_tag = last_tag;
+
+      // next block, with no BLOCK_TAG_SEC word taken since
+      wait_phase(2000);
+      wait_phase(300);
+      reg_read(ADDR_BLOCK_COUNT, value);
+      expect_reg(ADDR_BLOCK_TAG_FRAC, taken_tag[31:0], '1,
+                 "BLOCK_TAG_FRAC after a read of BLOCK_COUNT alone in the next block, BLOCK_TAG_SEC not taken");
+      spi_read(ADDR_BLOCK_CYCLES, 2, words);
+      expect_reg(ADDR_BLOCK_TAG_FRAC, taken_tag[31:0], '1,
+                 "BLOCK_TAG_FRAC after a burst of BLOCK_CYCLES and BLOCK_COUNT, BLOCK_TAG_SEC not taken");
+      read_clocks(ADDR_BLOCK_TAG_SEC, 16, words);
+      expect_reg(ADDR_BLOCK_TAG_FRAC, taken_tag[31:0], '1,
+                 "BLOCK_TAG_FRAC after a BLOCK_TAG_SEC frame that ends with its dummy clocks");
+
+      // one clock of the BLOCK_TAG_SEC data field takes the word
+      read_clocks(ADDR_BLOCK_COUNT, 49, words);
+      reg_read(ADDR_BLOCK_TAG_FRAC, fraction);
+      poll_tag();
+      if (last_tag == taken_tag) fail("no new start tag in the block after the one read");
+      if (fraction != last_tag[31:0])
+        fail($sformatf("BLOCK_TAG_FRAC %08h after a read of BLOCK_COUNT and one clock of BLOCK_TAG_SEC, tag %08h.%08h",
+                       fraction, last_tag[63:32], last_tag[31:0]));
+    endtask
+
+    task test_read_ahead();
+      bist_reads();
+      timescale_reads();
+      tag_reads();
+    endtask
+
+    // ===========================================================================
+    // Test: channels after a tracking reset
+    // ===========================================================================
+
+    // B1 channels in pass 2 of lanes 0, 3, 5 and 7 with one record a block.
+    // Channel 2's epoch comes first in the pass, and its record, the ring's
+    // first, times the lane's write-back of its state words.
+    localparam int STALE_LANES [4] = '{0, 3, 5, 7};
+    localparam int STALE_SLOT      = 2;
+    localparam int CUT_CHANNEL     = STALE_SLOT;
+
+    // Core cycles from the rise of host_irq for channel 2's record to the
+    // first of its five state writes, and from the start of a CTRL write
+    // frame to the cycle in which TRK_RST is 1, both taken from release 1.4.
+    // The write also sets TP_EN, so that tp_out shows where TRK_RST landed.
+    localparam longint WRITEBACK_LAG = 4068;
+    localparam longint CTRL_LAG      = 331;
+
+    function logic [47:0] stale_mask();
+      logic [47:0] mask;
+      mask = '0;
+      foreach (STALE_LANES[i]) mask = mask | channel_bit(6 * STALE_LANES[i] + STALE_SLOT);
+      return mask;
+    endfunction
+
+    task stale_channels();
+      logic [63:0] words [5];
+      int          c;
+      foreach (STALE_LANES[i]) begin
+        c = 6 * STALE_LANES[i] + STALE_SLOT;
+        filter_delay[c] = 32'd1000 + 32'(c * 4099);
+        channel_words(c, 1'b0, 9 + i, 32'h80000000, 32'h0F000000 + 32'(i * 32'h00312345), B1_LENGTH,
+                      (i == 0) ? 20 : 300 + 20 * i, 1, 1, 0, 0, 1'b0, words);
+        setup_channel(c, words);
+        write_delays(c);
+      end
+    endtask
+
+    // State words 5 to 9 of a channel, as the lane saves them
+    function void state_words(input channel_state_t s, output logic [63:0] words [5]);
+      words[0] = {s.code_frac, s.carrier_phase};
+      words[1] = {13'd0, s.frame_count, s.since_record, s.previous_chip, s.chip_index, s.g2, s.g1};
+      words[2] = {s.epoch_count, s.acc[1], s.acc[0]};
+      words[3] = {16'd0, s.acc[3], s.acc[2]};
+      words[4] = {16'd0, s.acc[5], s.acc[4]};
+    endfunction
+
+    task read_state_words(input int c, output logic [63:0] words [5]);
+      logic [31:0] halves [$];
+      spi_read(state_address(c, 5, 0), 10, halves);
+      for (int w = 0; w < 5; w++) words[w] = {halves[2 * w + 1], halves[2 * w]};
+    endtask
+
+    // Records after the tracking reset and the filter's interval ends. An
+    // interval that ends before the first valid record after the restart
+    // takes no measurement.
+    int            stale_first;
+    longint        stale_last_record;
+    longint        valid_first_record;
+    longint        valid_last_record;
+    longint        last_interval_end;
+    int            stale_intervals;
+
+    function void note_records();
+      longint at;
+      while (modelled.size() > 0) begin
+        if (modelled[0].block >= stale_first && filter_select[modelled[0].channel] && modelled[0].word[0][25]) begin
+          at = record_cycle(modelled[0]);
+          if (at > stale_last_record) stale_last_record = at;
+        end
+        void'(modelled.pop_front());
+      end
+    endfunction
+
+    task interval_end();
+      logic [31:0] updates;
+      longint      at;
+      at = irq_rise.pop_front();
+      last_interval_end = at;
+      wait_until(at + 450);
+      reg_read(ADDR_FILT_UPDATES, updates);
+      while (filter.updates < updates)
+        filter_interval(filter, filter_shift, 32'h100, 32'h10, 1'b0, filter_slew_max);
+      reg_write(ADDR_IRQ_STATUS, IRQ_FILTER);
+      check_filter($sformatf("interval end at cycle %0d with only stale channels' tags", at));
+      if (stale_last_record >= 0 && at > stale_last_record + 300) stale_intervals++;
+    endtask
+
+    // Services the host loop into the quiet window of the given block
+    task stale_service(input int block);
+      logic [31:0] status;
+      while (block_number() < block || block_phase() < QUIET_FIRST) begin
+        service();
+        note_records();
+        while (irq_rise.size() > 0) interval_end();
+      end
+      quiet_block = block_number();
+      reg_read(ADDR_STATUS, status);
+      if ((status & STATUS_LANES_BUSY) != 0)
+        fail($sformatf("STATUS %08h shows the lanes busy %0d samples into block %0d", status, block_phase(),
+                       quiet_block));
+    endtask
+
+    // Case 2a: a tracking reset held over two block ends with the lanes idle
+    // and released without a restart
+    task skipped_blocks(input logic [47:0] mask);
+      int     invalid_before [CHANNELS];
+      longint hold_start;
+      longint hold;
+      int     g;
+      int     skipped;
+
+      g = segments - 1;
+      for (int b = 0; b < 2; b++) quiet_window();
+      drain_ring();
+      expect_reg(ADDR_STALE0, ~mask[31:0], '1, "STALE0 before the tracking reset");
+      skipped = block_number();
+      if (seg_next[g] > skipped) fail("tracking reset: the block filling is already modelled");
+      block_skip[g][skipped]     = 1'b1;
+      block_skip[g][skipped + 1] = 1'b1;
+      hold_start = cycle;
+      ctrl = ctrl | CTRL_TRK_RST;
+      reg_write(ADDR_CTRL, ctrl);
+      expect_reg(ADDR_STALE0, 32'hFFFFFFFF, '1, "STALE0 during TRK_RST");
+      expect_reg(ADDR_STALE1, 32'h0000FFFF, '1, "STALE1 during TRK_RST");
+      reg_write(ADDR_FILT_CTRL, 32'h20 | 32'(filter_shift));
+      filter = filter_reset(32'h00100000, 32'h00010000);
+      service_until_phase(2000);
+      service_until_phase(700);
+
+      // the block now filling is the first that the lanes take
+      stale_first = block_number();
+      hold = cycle - hold_start;
+      $display("TRK_RST held %0d cycles, from block %0d to block %0d", hold, skipped, stale_first);
+      if (stale_first != skipped + 2) fail($sformatf("TRK_RST released in block %0d, not %0d", stale_first, skipped + 2));
+      if (hold < 30000 || hold > 40000) fail($sformatf("TRK_RST held %0d cycles, not 30,000 to 40,000", hold));
+      schedule(g, stale_first, CHANGE_STALE, 0, 0, '0);
+      for (int c = 0; c < CHANNELS; c++) invalid_before[c] = matched[c] - matched_valid[c];
+      stale_last_record = -1;
+      last_interval_end = -1;
+      stale_intervals   = 0;
+      modelled.delete();
+      reg_write(ADDR_IRQ_STATUS, '1);
+      reg_write(ADDR_IRQ_ENABLE, IRQ_FILTER);
+      irq_rise.delete();
+      ctrl = (ctrl & ~CTRL_TRK_RST) | CTRL_FILT_EN;
+      reg_write(ADDR_CTRL, ctrl);
+      expect_reg(ADDR_STALE0, 32'hFFFFFFFF, '1, "STALE0 after the release of TRK_RST without CH_RESTART");
+      expect_reg(ADDR_STALE1, 32'h0000FFFF, '1, "STALE1 after the release of TRK_RST without CH_RESTART");
+
+      // the channels go on from their saved state with their tags invalid
+      stale_service(stale_first + 1);
+      for (int c = 0; c < CHANNELS; c++)
+        if (mask[c] && matched[c] - matched_valid[c] == invalid_before[c])
+          fail($sformatf("channel %0d gave no record with tag-invalid after TRK_RST without CH_RESTART", c));
+      expect_reg(ADDR_STALE0, 32'hFFFFFFFF, '1, "STALE0 a block after the release of TRK_RST");
+      if (stale_intervals == 0) fail("no interval end of the filter after the stale channels' records");
+
+      // restart in the next pass
+      quiet_write(ADDR_CH_RESTART0, mask[31:0]);
+      quiet_write(ADDR_CH_RESTART1, {16'h0, mask[47:32]});
+      schedule(g, quiet_block, CHANGE_RESTART, 0, 0, 64'(mask));
+    endtask
+
+    // Case 2b: a tracking reset in the lane's write-back of channel 2 after
+    // the restart pass
+    task cut_writeback(input logic [47:0] mask);
+      logic [63:0] prior [5];
+      logic [63:0] later [5];
+      logic [63:0] seen [5];
+      logic [63:0] in_pass [5];
+      logic [31:0] stale;
+      logic [7:0]  bytes [];
+      logic        select [CHANNELS];
+      record_t     out [$];
+      chip_model   trial;
+      longint      rise;
+      longint      start;
+      longint      at;
+      int          g;
+      int          b;
+      int          set_at;
+      int          from_after;
+      int          from_before;
+      string       text;
+
+      // the ring's first record of the pass interrupts, and tp_out shows the
+      // CTRL write, with O[30] at 1
+      g = segments - 1;
+      b = block_number();
+      block_skip[g][b] = 1'b1;
+      reg_write(ADDR_PPS_DELAY, 32'h40000000);
+      reg_write(ADDR_TP_CTRL, 32'd30);
+      reg_write(ADDR_DUMP_IRQ_LEVEL, 32'd6);
+      drain_ring();
+      reg_write(ADDR_IRQ_ENABLE, IRQ_DUMP);
+      reg_write(ADDR_IRQ_STATUS, '1);
+      irq_rise.delete();
+      state_words(model.state[CUT_CHANNEL], prior);
+
+      // the pass from a copy of the model, for the state after it and the
+      // cycles of the channels' valid records
+      while (seg_tags[g] <= b + 1) poll_tag();
+      for (int c = 0; c < CHANNELS; c++) select[c] = mask[c];
+      trial = model.copy();
+      checks::apply_changes(trial, g, b, 1'b0);
+      void'(checks::block_samples(g, b, bytes));
+      trial.process_block(bytes, 0, seg_tag[g][b], seg_tag[g][b + 1] - seg_tag[g][b], 1'b0, block_stepped[g][b], b,
+                          select, out);
+      state_words(trial.state[CUT_CHANNEL], later);
+      valid_first_record = -1;
+      valid_last_record  = -1;
+      foreach (out[i]) begin
+        out[i].block = b;
+        at = record_cycle(out[i]);
+        if (out[i].word[0][25]) fail($sformatf("model: record of channel %0d after CH_RESTART with tag-invalid", out[i].channel));
+        if (valid_first_record < 0 || at < valid_first_record) valid_first_record = at;
+        if (at > valid_last_record) valid_last_record = at;
+      end
+      if (valid_first_record < 0)
+        fail($sformatf("model: no record of the restarted channels in block %0d", b));
+      else if (last_interval_end > valid_first_record - 300)
+        fail($sformatf("interval end at cycle %0d checked too near the valid record at cycle %0d",
+                       last_interval_end, valid_first_record));
+
+      // words before the write-back, read in the pass
+      wait (irq_rise.size() > 0);
+      rise = irq_rise[0];
+      expect_reg(ADDR_STALE0, ~mask[31:0], '1, "STALE0 in the pass after CH_RESTART");
+      expect_reg(ADDR_STALE1, ~{16'h0, mask[47:32]} & 32'h0000FFFF, '1, "STALE1 in the pass after CH_RESTART");
+      read_state_words(CUT_CHANNEL, in_pass);
+      for (int w = 0; w < 5; w++)
+        if (in_pass[w] != prior[w])
+          fail($sformatf("channel %0d state word %0d reads %016h in its pass, model %016h", CUT_CHANNEL, w + 5,
+                         in_pass[w], prior[w]));
+
+      // TRK_RST aimed at the second of the five writes
+      start = rise + WRITEBACK_LAG + 1 - CTRL_LAG;
+      if (cycle >= start) fail("tracking reset for the write-back started late");
+      wait_until(start - 1);
+      #(core_period * 0.3);
+      tp_edge.delete();
+      ctrl = ctrl | CTRL_TRK_RST | CTRL_TP_EN;
+      reg_write(ADDR_CTRL, ctrl);
+      wait_cycles(20);
+      set_at = (tp_edge.size() > 0) ? int'(tp_edge[0] - 1 - rise - WRITEBACK_LAG) : -1000;
+      reg_read(ADDR_STALE0, stale);
+      read_state_words(CUT_CHANNEL, seen);
+
+      from_after  = 0;
+      from_before = 0;
+      text        = "";
+      for (int w = 0; w < 5; w++) begin
+        if (seen[w] == later[w]) from_after++;
+        else if (seen[w] == prior[w]) from_before++;
+        text = {text, $sformatf(" %0d %s", w + 5, (seen[w] == later[w]) ? "after" :
+                                                  (seen[w] == prior[w]) ? "before" : "neither")};
+      end
+      $display("TRK_RST set %0d cycles into channel %0d's write-back: state words%s, STALE0 %08h", set_at,
+               CUT_CHANNEL, text, stale);
+      if (set_at < 0 || set_at > 3)
+        fail($sformatf("TRK_RST set %0d cycles from the first of channel %0d's state writes, not 0 to 3",
+                       set_at, CUT_CHANNEL));
+      if (!stale[CUT_CHANNEL])
+        fail($sformatf("channel %0d not stale after TRK_RST cut its write-back", CUT_CHANNEL));
+      if (!stale[CUT_CHANNEL] && from_after != 5 && from_before != 5)
+        fail($sformatf("channel %0d not stale with state words of two passes after TRK_RST:%s", CUT_CHANNEL, text));
+    endtask
+
+    task test_track_stale();
+      logic [63:0] increment;
+      logic [47:0] mask;
+      logic [31:0] updates;
+      logic [31:0] p11;
+      longint      interval;
+      longint      at;
+
+      // an interval of 2^-10 s lasts one block
+      increment = 64'((128'(1) << 54) * 128'(1000000) /
+                      128'(longint'(real'(BLOCK_SAMPLES) * 61.09 / core_period * 1.0e6)));
+      ts_increment = increment;
+      set_nominal_duration();
+      reg_write(ADDR_TS_INC_LO, increment[31:0]);
+      reg_write(ADDR_TS_INC_HI, increment[63:32]);
+      filter_period = 48'd281474976711;
+      mask = stale_mask();
+      filter_select = mask;
+      stale_channels();
+      write_mask(ADDR_FILT_SEL0, mask);
+      keep_modelled = 1'b1;
+      start_tracking(mask, 32'h0);
+      skipped_blocks(mask);
+      keep_modelled = 1'b0;
+      cut_writeback(mask);
+
+      // the filter took the restarted channels' tags in the interval that
+      // ends after their records
+      if (last_interval_end < 0) begin
+        fail("no interval end of the filter seen");
+        return;
+      end
+      interval = longint'(4194304.0 * 4294967296.0 / real'(ts_increment));
+      at = last_interval_end;
+      while (at < valid_last_record + 300) at += interval;
+      wait_until(at + 450);
+      reg_read(ADDR_FILT_UPDATES, updates);
+      reg_read(ADDR_FILT_P11, p11);
+      while (filter.updates < updates)
+        filter_interval(filter, filter_shift, 32'h100, 32'h10, 1'b0, filter_slew_max);
+      if (p11 >= filter.p11)
+        fail($sformatf("FILT_P11 %0d after %0d intervals, %0d without measurements: no tag taken after CH_RESTART",
+                       p11, updates, filter.p11));
+    endtask
+
     // =========================================================================
     // Run selection
     // =========================================================================
@@ -2948,6 +3496,8 @@
         "overrun":      test_overrun();
         "filter":       test_filter();
         "pps_delay":    test_pps_delay();
+        "read_ahead":   test_read_ahead();
+        "track_stale":  test_track_stale();
         default:        fail($sformatf("unknown test %s", test_name));
       endcase
       if (tag_records > 0) report_tag_capture();
diff -ruN a/tb/volans_check_pkg.sv b/tb/volans_check_pkg.sv
--- a/tb/volans_check_pkg.sv
+++ b/tb/volans_check_pkg.sv
@@ -83,8 +83,10 @@
   localparam logic [31:0] STATUS_LANES_BUSY = 32'h04;
   localparam logic [31:0] STATUS_RING_EMPTY = 32'h08;
 
-  localparam logic [31:0] IRQ_ERROR = 32'h02;
-  localparam logic [31:0] IRQ_PPS   = 32'h10;
+  localparam logic [31:0] IRQ_DUMP   = 32'h01;
+  localparam logic [31:0] IRQ_ERROR  = 32'h02;
+  localparam logic [31:0] IRQ_FILTER = 32'h04;
+  localparam logic [31:0] IRQ_PPS    = 32'h10;
 
   // Masks are built from shifts, because the simulator drops a bit write
   // into a 48-bit vector through an index it cannot bound.
@@ -152,7 +154,7 @@
   // Chip model
   // ===========================================================================
 
-  typedef enum int {CHANGE_WORD, CHANGE_ENABLE, CHANGE_RESTART} change_kind_t;
+  typedef enum int {CHANGE_WORD, CHANGE_ENABLE, CHANGE_RESTART, CHANGE_STALE} change_kind_t;
 
   typedef struct {
     int           segment;
@@ -192,6 +194,7 @@
         CHANGE_WORD:    words[ch.channel][ch.word] = ch.value;
         CHANGE_ENABLE:  for (int c = 0; c < CHANNELS; c++) enabled[c] = ch.value[c];
         CHANGE_RESTART: for (int c = 0; c < CHANNELS; c++) if (ch.value[c]) restart_pending[c] = 1'b1;
+        CHANGE_STALE:   for (int c = 0; c < CHANNELS; c++) stale[c] = 1'b1;
         default: ;
       endcase
     endfunction
@@ -672,6 +675,7 @@
     static function void compare();
       record_t e;
       record_t r;
+      record_t flag_only;
       for (int c = 0; c < CHANNELS; c++) begin
         while (expected[c].size() > 0 && received[c].size() > 0) begin
           e = expected[c][0];
@@ -688,8 +692,15 @@
           void'(received[c].pop_front());
           tag_offset_add(e, r);
           if (!records_equal(e, r)) begin
-            fail($sformatf("record of block %0d sample %0d\n    expected %s\n    read     %s",
-                           e.block, e.sample, record_text(e), record_text(r)));
+            // a record that differs only in its tag-invalid flag is named as such
+            flag_only = e;
+            flag_only.word[0][25] = r.word[0][25];
+            if (records_equal(flag_only, r))
+              fail($sformatf("record of channel %0d, block %0d sample %0d: tag-invalid %0d, model %0d",
+                             c, e.block, e.sample, r.word[0][25], e.word[0][25]));
+            else
+              fail($sformatf("record of block %0d sample %0d\n    expected %s\n    read     %s",
+                             e.block, e.sample, record_text(e), record_text(r)));
             continue;
           end
           if (r.word[0][26]) overrun_seen++;
diff -ruN a/tb/volans_tb.sv b/tb/volans_tb.sv
--- a/tb/volans_tb.sv
+++ b/tb/volans_tb.sv
@@ -123,6 +123,7 @@
 
   bench  host;
   string test_name;
+  string then_name;
 
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
@@ -136,6 +137,13 @@
     #1;
     host = new();
     host.run(test_name);
+
+    // A second test in the same run, after its own chip reset, so that the
+    // bench keeps to twelve runs
+    if ($value$plusargs("then=%s", then_name)) begin
+      host.run(then_name);
+      test_name = {test_name, "+", then_name};
+    end
     $display("run %s: %0d errors, %0d core cycles", test_name, errors, cycle);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
