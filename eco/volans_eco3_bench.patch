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
@@ -134,46 +136,10 @@
   logic    spi_request_bits [$];
   logic    spi_reply_bits [$];
 
-  // Shifts out the bits MSB first and returns the bits seen on spi_miso at
-  // each rising edge; the frame ends after the falling edge of the last bit
-  task automatic spi_shift(input logic out_bits [$], output logic in_bits [$]);
-    int ticket;
-    spi_request_bits = out_bits;
-    spi_requests++;
-    ticket = spi_requests;
-    wait (spi_replies == ticket);
-    in_bits = spi_reply_bits;
-  endtask
-
   function automatic void push_field(inout logic bits [$], input logic [31:0] value, input int width);
     for (int i = width - 1; i >= 0; i--) bits.push_back(value[i]);
   endfunction
 
-  task automatic spi_write(input logic [15:0] address, input logic [31:0] data [$]);
-    logic bits [$];
-    logic seen [$];
-    push_field(bits, 32'h02, 8);
-    push_field(bits, 32'(address), 16);
-    foreach (data[i]) push_field(bits, data[i], 32);
-    spi_shift(bits, seen);
-  endtask
-
-  task automatic spi_read(input logic [15:0] address, input int words, output logic [31:0] data [$]);
-    logic        bits [$];
-    logic        seen [$];
-    logic [31:0] word;
-    push_field(bits, 32'h03, 8);
-    push_field(bits, 32'(address), 16);
-    push_field(bits, 32'h0, 16);
-    for (int n = 0; n < words; n++) push_field(bits, 32'h0, 32);
-    spi_shift(bits, seen);
-    data.delete();
-    for (int n = 0; n < words; n++) begin
-      for (int i = 0; i < 32; i++) word[31 - i] = seen[40 + 32 * n + i];
-      data.push_back(word);
-    end
-  endtask
-
   // ===========================================================================
   // Sample stream
   // ===========================================================================
@@ -217,13 +183,7 @@
 
     function chip_model copy();
       chip_model m;
-      m = new();
-      m.words           = words;
-      m.enabled         = enabled;
-      m.restart_pending = restart_pending;
-      m.stale           = stale;
-      m.state           = state;
-      m.overrun         = overrun;
+      m = new this;
       return m;
     endfunction
 
@@ -237,39 +197,49 @@
     endfunction
 
     // One block of six passes. Channels outside select are left out, which
-    // only the sample alignment search uses. The channel state goes through
-    // locals, because the simulator hands an array element with an index it
-    // cannot bound to an inout argument as a zero value.
+    // only the sample alignment search uses.
     function void process_block(const ref logic [7:0] samples [], input int base,
                                 input logic [63:0] start_tag, input logic [63:0] duration, input logic gap,
                                 input logic stepped, input int block, input logic select [CHANNELS],
                                 ref record_t out [$]);
-      logic           invalid_block;
-      channel_param_t p;
-      channel_state_t current;
-      logic           lane_overrun;
-      int             c;
+      logic invalid_block;
+      int   c;
       invalid_block = stepped || (duration >= 64'h1000000);
       if (gap) for (int n = 0; n < CHANNELS; n++) stale[n] = 1'b1;
       for (int slot = 0; slot < 6; slot++) begin
         for (int lane = 0; lane < LANES; lane++) begin
           c = 6 * lane + slot;
-          if (!enabled[c] || !select[c]) continue;
-          p = decode_params(words[c]);
-          if (restart_pending[c]) begin
-            state[c]           = restart_state(p);
-            stale[c]           = 1'b0;
-            restart_pending[c] = 1'b0;
-          end
-          current      = state[c];
-          lane_overrun = overrun[lane];
-          run_pass(p, current, samples, base, start_tag, duration, c, block,
-                   stale[c] || invalid_block, lane_overrun, out);
-          state[c]      = current;
-          overrun[lane] = lane_overrun;
+          if (enabled[c] && select[c])
+            process_pass(samples, base, start_tag, duration, c, lane, block, invalid_block, out);
         end
       end
     endfunction
+
+    // The pass is a method of its own because the simulator unrolls the
+    // loops above, which would otherwise copy the model's pass 48 times. The
+    // channel state goes through locals, because the simulator hands an
+    // array element with an index it cannot bound to an inout argument as a
+    // zero value.
+    function void process_pass(const ref logic [7:0] samples [], input int base,
+                               input logic [63:0] start_tag, input logic [63:0] duration, input int c,
+                               input int lane, input int block, input logic invalid_block,
+                               ref record_t out [$]);
+      channel_param_t p;
+      channel_state_t current;
+      logic           lane_overrun;
+      p = decode_params(words[c]);
+      if (restart_pending[c]) begin
+        state[c]           = restart_state(p);
+        stale[c]           = 1'b0;
+        restart_pending[c] = 1'b0;
+      end
+      current      = state[c];
+      lane_overrun = overrun[lane];
+      run_pass(p, current, samples, base, start_tag, duration, c, block, stale[c] || invalid_block,
+               lane_overrun, out);
+      state[c]      = current;
+      overrun[lane] = lane_overrun;
+    endfunction
   endclass
 
   // ===========================================================================
@@ -327,11 +297,6 @@
   logic    overrun_mode = 1'b0;
   int      overrun_seen = 0;
 
-  function automatic void fail(string text);
-    errors++;
-    if (errors <= 40) $display("CHECK FAIL at %0.1f ns (cycle %0d): %s", $realtime, cycle, text);
-  endfunction
-
   function automatic void model_init();
     model = new();
     changes.delete();
@@ -345,37 +310,6 @@
     unresolved.delete();
   endfunction
 
-  function automatic void schedule(int segment, int block, change_kind_t kind, int channel, int word,
-                                   logic [63:0] value);
-    change_t ch;
-    if (segment < segments && block < seg_next[segment])
-      fail($sformatf("change for block %0d of segment %0d made after the model ran it", block, segment));
-    ch.segment = segment;
-    ch.block   = block;
-    ch.kind    = kind;
-    ch.channel = channel;
-    ch.word    = word;
-    ch.value   = value;
-    changes.push_back(ch);
-  endfunction
-
-  // Applies the changes due at a block. Changes made before tracking runs act
-  // on the first block of the segment.
-  function automatic void apply_changes(chip_model m, int segment, int block, logic consume);
-    change_t keep [$];
-    logic    due;
-    logic    earlier;
-    foreach (changes[i]) begin
-      due     = changes[i].segment < segment ||
-                (changes[i].segment == segment && changes[i].block <= block);
-      earlier = changes[i].segment < segment ||
-                (changes[i].segment == segment && changes[i].block < block);
-      if (due && (consume || block == 0 || !earlier)) m.apply(changes[i]);
-      if (!due) keep.push_back(changes[i]);
-    end
-    if (consume) changes = keep;
-  endfunction
-
   function automatic int segment_start(int lowest, int highest);
     int g;
     g = segments;
@@ -407,189 +341,9 @@
   endfunction
 
   // ===========================================================================
-  // Model advance
-  // ===========================================================================
-
-  function automatic void advance();
-    logic       select [CHANNELS];
-    logic [7:0] bytes [];
-    record_t    out [$];
-    record_t    record;
-    int         b;
-    for (int c = 0; c < CHANNELS; c++) select[c] = 1'b1;
-    for (int g = 0; g < segments; g++) begin
-      if (seg_s0[g] < 0) return;
-      while (seg_next[g] + 1 < seg_tags[g]) begin
-        b = seg_next[g];
-        if (!gaps_resolved(g, b)) return;
-        apply_changes(model, g, b, 1'b1);
-        if (!block_skip[g][b]) begin
-          out.delete();
-          void'(block_samples(g, b, bytes));
-          model.process_block(bytes, 0, seg_tag[g][b],
-                              seg_tag[g][b + 1] - seg_tag[g][b], b == 0, block_stepped[g][b],
-                              b, select, out);
-          foreach (out[i]) begin
-            record = out[i];
-            record.block = b;
-            expected[record.channel].push_back(record);
-            if (keep_modelled) modelled.push_back(record);
-          end
-        end
-        seg_next[g]++;
-      end
-    end
-  endfunction
-
-  function automatic logic records_equal(record_t a, record_t b);
-    if (!overrun_mode) return a.word == b.word;
-    return {a.word[0][31:27], a.word[0][25:0]} == {b.word[0][31:27], b.word[0][25:0]} &&
-           a.word[4] == b.word[4] && a.word[5] == b.word[5];
-  endfunction
-
-  // Finds the first sample of a segment from the records read so far. The
-  // front end's latency after a sample-path release is not specified to the
-  // sample, so every start in the window is modelled and exactly one must
-  // match every record read from the first blocks.
-  function automatic int resolve(int g);
-    logic      select [CHANNELS];
-    record_t   out [$];
-    chip_model trial;
-    int        blocks;
-    int        found;
-    int        count;
-    int        compared;
-    int        informative;
-    int        mismatched;
-    int        index;
-    logic      first;
-    logic      ok;
-    if (seg_s0[g] >= 0) return 1;
-    if (seg_tags[g] < 2 || unresolved.size() == 0) return 0;
-    blocks = seg_tags[g] - 1;
-    if (blocks > 4) blocks = 4;
-    for (int c = 0; c < CHANNELS; c++) select[c] = 1'b0;
-    foreach (unresolved[i]) select[unresolved[i].channel] = 1'b1;
-    found      = -1;
-    count      = 0;
-    mismatched = 0;
-    for (int candidate = seg_lo[g]; candidate <= seg_hi[g]; candidate++) begin
-      trial = model.copy();
-      out.delete();
-      for (int b = 0; b < blocks; b++) begin
-        apply_changes(trial, g, b, 1'b0);
-        if (block_skip[g][b]) continue;
-        trial.process_block(sample_bytes, candidate + BLOCK_SAMPLES * b, seg_tag[g][b],
-                            seg_tag[g][b + 1] - seg_tag[g][b], b == 0, block_stepped[g][b], b,
-                            select, out);
-      end
-      ok          = 1'b1;
-      compared    = 0;
-      informative = 0;
-      for (int c = 0; c < CHANNELS; c++) begin
-        if (!select[c]) continue;
-        index = 0;
-        first = 1'b1;
-        foreach (unresolved[i]) begin
-          if (unresolved[i].channel != c) continue;
-          while (index < out.size() && out[index].channel != c) index++;
-
-          // Lost records leave gaps in the epoch counts. A channel's first
-          // record is never behind a loss, so it is compared in full.
-          if (lossy || overrun_mode) begin
-            while (index < out.size() && (out[index].channel != c ||
-                   out[index].word[0][23:8] != unresolved[i].word[0][23:8])) begin
-              index++;
-              first = 1'b0;
-            end
-          end
-          if (index >= out.size()) break;
-          compared++;
-          if (first || !overrun_mode) begin
-            if (out[index].sample >= 8) informative++;
-            if (out[index].word != unresolved[i].word) ok = 1'b0;
-          end else if (!records_equal(out[index], unresolved[i])) ok = 1'b0;
-          first = 1'b0;
-          index++;
-        end
-      end
-      if (compared > 0 && !ok) mismatched++;
-      if (ok && informative > 0) begin
-        found = candidate;
-        count++;
-      end
-    end
-    if (count == 1) begin
-      seg_s0[g] = found;
-      $display("segment %0d starts at sample %0d (window %0d to %0d, earliest %0d)", g, found, seg_lo[g],
-               seg_hi[g], seg_earliest[g]);
-      if (found < seg_earliest[g])
-        fail($sformatf("segment %0d starts at sample %0d, before the earliest sample %0d that the release allows",
-                       g, found, seg_earliest[g]));
-      foreach (unresolved[i]) received[unresolved[i].channel].push_back(unresolved[i]);
-      unresolved.delete();
-      return 1;
-    end
-    if (count == 0 && mismatched == seg_hi[g] - seg_lo[g] + 1 && !seg_failed[g]) begin
-      seg_failed[g] = 1'b1;
-      fail($sformatf("segment %0d: no sample start in %0d to %0d matches the first record %s",
-                     g, seg_lo[g], seg_hi[g], record_text(unresolved[0])));
-      return -1;
-    end
-    return 0;
-  endfunction
-
-  // ===========================================================================
   // Record matching
   // ===========================================================================
 
-  function automatic void record_read(logic [31:0] word [6]);
-    record_t r;
-    int      c;
-    c         = int'(word[0][5:0]);
-    r.channel = c;
-    r.block   = -1;
-    r.sample  = -1;
-    for (int i = 0; i < 6; i++) r.word[i] = word[i];
-    if (c >= CHANNELS || word[0][7:6] != 2'b00 || word[0][31:29] != 3'h0 ||
-        (word[0][23:8] == 16'h0 && word[4] == 32'h0 && word[5] == 32'h0)) begin
-      fail($sformatf("malformed record %s", record_text(r)));
-      return;
-    end
-    if (segments > 0 && seg_s0[segments - 1] < 0) unresolved.push_back(r);
-    else received[c].push_back(r);
-  endfunction
-
-  function automatic void compare();
-    record_t e;
-    record_t r;
-    for (int c = 0; c < CHANNELS; c++) begin
-      while (expected[c].size() > 0 && received[c].size() > 0) begin
-        e = expected[c][0];
-        r = received[c][0];
-        if (lossy || overrun_mode) begin
-          // records lost whole leave gaps in the epoch counts
-          if (e.word[0][23:8] != r.word[0][23:8]) begin
-            void'(expected[c].pop_front());
-            lost++;
-            continue;
-          end
-        end
-        void'(expected[c].pop_front());
-        void'(received[c].pop_front());
-        tag_offset_add(e, r);
-        if (!records_equal(e, r)) begin
-          fail($sformatf("record of block %0d sample %0d\n    expected %s\n    read     %s",
-                         e.block, e.sample, record_text(e), record_text(r)));
-          continue;
-        end
-        if (r.word[0][26]) overrun_seen++;
-        matched[c]++;
-        if (!r.word[0][25]) matched_valid[c]++;
-      end
-    end
-  endfunction
-
   function automatic int pending_expected();
     int n;
     n = 0;
@@ -624,21 +378,6 @@
   int               tag_offset_max = 0;
   logic [LANES-1:0] tag_lanes      = '0;
 
-  function automatic void tag_offset_add(record_t e, record_t r);
-    logic signed [63:0] difference;
-    real                samples;
-    int                 offset;
-    difference = $signed({r.word[4], r.word[5]} - {e.word[4], e.word[5]});
-    samples    = real'(difference) / tag_sample_lsb;
-    if (samples > 1.0e6) samples = 1.0e6;
-    if (samples < -1.0e6) samples = -1.0e6;
-    offset = int'(samples);
-    if (tag_records == 0 || offset < tag_offset_min) tag_offset_min = offset;
-    if (tag_records == 0 || offset > tag_offset_max) tag_offset_max = offset;
-    tag_records++;
-    tag_lanes = tag_lanes | (LANES'(1) << (e.channel / 6));
-  endfunction
-
   // ===========================================================================
   // Gaps in the sample stream
   // ===========================================================================
@@ -686,125 +425,460 @@
     return n;
   endfunction
 
-  // Fills the samples of block b and returns how many lie before the first
-  // unresolved gap
-  function automatic int block_samples(int g, int b, ref logic [7:0] bytes []);
-    int n;
-    int known;
-    bytes = new[BLOCK_SAMPLES];
-    known = BLOCK_SAMPLES;
-    for (int k = 0; k < BLOCK_SAMPLES; k++) begin
-      n = sample_index(g, BLOCK_SAMPLES * b + k);
-      if (n < 0 || n >= SAMPLE_DEPTH) begin
-        if (known == BLOCK_SAMPLES) known = k;
-        bytes[k] = 8'h00;
-      end else bytes[k] = sample_bytes[n];
-    end
-    return known;
-  endfunction
+  // ===========================================================================
+  // Checking procedures
+  // ===========================================================================
+
+  // The simulator copies a package subroutine into every caller, and the
+  // copies made up most of the bench's build time. The SPI frames and the
+  // larger checks are therefore static methods of a class, built once,
+  // and the package subroutines of the same names pass their calls on.
+  class checks;
+
+    // ===========================================================================
+    // SPI frames
+    // ===========================================================================
+
+    // Shifts out the bits MSB first and returns the bits seen on spi_miso at
+    // each rising edge; the frame ends after the falling edge of the last bit
+    static task spi_shift(input logic out_bits [$], output logic in_bits [$]);
+      int ticket;
+      spi_request_bits = out_bits;
+      spi_requests++;
+      ticket = spi_requests;
+      wait (spi_replies == ticket);
+      in_bits = spi_reply_bits;
+    endtask
+
+    static task spi_write(input logic [15:0] address, input logic [31:0] data [$]);
+      logic bits [$];
+      logic seen [$];
+      push_field(bits, 32'h02, 8);
+      push_field(bits, 32'(address), 16);
+      foreach (data[i]) push_field(bits, data[i], 32);
+      spi_shift(bits, seen);
+    endtask
+
+    static task spi_read(input logic [15:0] address, input int words, output logic [31:0] data [$]);
+      logic        bits [$];
+      logic        seen [$];
+      logic [31:0] word;
+      push_field(bits, 32'h03, 8);
+      push_field(bits, 32'(address), 16);
+      push_field(bits, 32'h0, 16);
+      for (int n = 0; n < words; n++) push_field(bits, 32'h0, 32);
+      spi_shift(bits, seen);
+      data.delete();
+      for (int n = 0; n < words; n++) begin
+        for (int i = 0; i < 32; i++) word[31 - i] = seen[40 + 32 * n + i];
+        data.push_back(word);
+      end
+    endtask
+
+    // ===========================================================================
+    // Failures and model changes
+    // ===========================================================================
+
+    static function void fail(string text);
+      errors++;
+      if (errors <= 40) $display("CHECK FAIL at %0.1f ns (cycle %0d): %s", $realtime, cycle, text);
+    endfunction
+
+    static function void schedule(int segment, int block, change_kind_t kind, int channel, int word,
+                                  logic [63:0] value);
+      change_t ch;
+      if (segment < segments && block < seg_next[segment])
+        fail($sformatf("change for block %0d of segment %0d made after the model ran it", block, segment));
+      ch.segment = segment;
+      ch.block   = block;
+      ch.kind    = kind;
+      ch.channel = channel;
+      ch.word    = word;
+      ch.value   = value;
+      changes.push_back(ch);
+    endfunction
 
-  // Models block b with each start of the stream after gap i in its window
-  // and compares the records formed before the next gap with those read.
-  // Returns 1 once resolved, 0 while records are still missing and -1 when
-  // no restart matches.
-  function automatic int resolve_gap(int g, int b, int i, int last);
-    logic       select [CHANNELS];
-    logic [7:0] bytes [];
-    record_t    out [$];
-    chip_model  trial;
-    int         known;
-    int         start;
-    int         index;
-    int         compared;
-    int         after;
-    int         found;
-    int         count;
-    logic       ok;
-    for (int c = 0; c < CHANNELS; c++) select[c] = 1'b1;
-    start = stream_position(g, last, i) + 1 - BLOCK_SAMPLES * b;
-    found = -1;
-    count = 0;
-    for (int candidate = gap_lo[g][i]; candidate <= gap_hi[g][i]; candidate++) begin
-      if (candidate <= last) continue;
-      gap_last[g][i] = last;
-      gap_next[g][i] = candidate;
-      known = block_samples(g, b, bytes);
-      trial = model.copy();
-      apply_changes(trial, g, b, 1'b0);
-      out.delete();
-      trial.process_block(bytes, 0, seg_tag[g][b], seg_tag[g][b + 1] - seg_tag[g][b], b == 0,
-                          block_stepped[g][b], b, select, out);
-      ok       = 1'b1;
-      compared = 0;
-      after    = 0;
+    // Applies the changes due at a block. Changes made before tracking runs act
+    // on the first block of the segment.
+    static function void apply_changes(chip_model m, int segment, int block, logic consume);
+      change_t keep [$];
+      logic    due;
+      logic    earlier;
+      foreach (changes[i]) begin
+        due     = changes[i].segment < segment ||
+                  (changes[i].segment == segment && changes[i].block <= block);
+        earlier = changes[i].segment < segment ||
+                  (changes[i].segment == segment && changes[i].block < block);
+        if (due && (consume || block == 0 || !earlier)) m.apply(changes[i]);
+        if (!due) keep.push_back(changes[i]);
+      end
+      if (consume) changes = keep;
+    endfunction
+
+    // ===========================================================================
+    // Model advance
+    // ===========================================================================
+
+    static function void advance();
+      logic       select [CHANNELS];
+      logic [7:0] bytes [];
+      record_t    out [$];
+      record_t    record;
+      int         b;
+      for (int c = 0; c < CHANNELS; c++) select[c] = 1'b1;
+      for (int g = 0; g < segments; g++) begin
+        if (seg_s0[g] < 0) return;
+        while (seg_next[g] + 1 < seg_tags[g]) begin
+          b = seg_next[g];
+          if (!gaps_resolved(g, b)) return;
+          apply_changes(model, g, b, 1'b1);
+          if (!block_skip[g][b]) begin
+            out.delete();
+            void'(block_samples(g, b, bytes));
+            model.process_block(bytes, 0, seg_tag[g][b],
+                                seg_tag[g][b + 1] - seg_tag[g][b], b == 0, block_stepped[g][b],
+                                b, select, out);
+            foreach (out[i]) begin
+              record = out[i];
+              record.block = b;
+              expected[record.channel].push_back(record);
+              if (keep_modelled) modelled.push_back(record);
+            end
+          end
+          seg_next[g]++;
+        end
+      end
+    endfunction
+
+    static function logic records_equal(record_t a, record_t b);
+      if (!overrun_mode) return a.word == b.word;
+      return {a.word[0][31:27], a.word[0][25:0]} == {b.word[0][31:27], b.word[0][25:0]} &&
+             a.word[4] == b.word[4] && a.word[5] == b.word[5];
+    endfunction
+
+    // Finds the first sample of a segment from the records read so far. The
+    // front end's latency after a sample-path release is not specified to the
+    // sample, so every start in the window is modelled and exactly one must
+    // match every record read from the first blocks.
+    static function int resolve(int g);
+      logic      select [CHANNELS];
+      record_t   out [$];
+      chip_model trial;
+      int        blocks;
+      int        found;
+      int        count;
+      int        compared;
+      int        informative;
+      int        mismatched;
+      int        index;
+      logic      first;
+      logic      ok;
+      if (seg_s0[g] >= 0) return 1;
+      if (seg_tags[g] < 2 || unresolved.size() == 0) return 0;
+      blocks = seg_tags[g] - 1;
+      if (blocks > 4) blocks = 4;
+      for (int c = 0; c < CHANNELS; c++) select[c] = 1'b0;
+      foreach (unresolved[i]) select[unresolved[i].channel] = 1'b1;
+      found      = -1;
+      count      = 0;
+      mismatched = 0;
+      for (int candidate = seg_lo[g]; candidate <= seg_hi[g]; candidate++) begin
+        trial = model.copy();
+        out.delete();
+        for (int b = 0; b < blocks; b++) begin
+          apply_changes(trial, g, b, 1'b0);
+          if (block_skip[g][b]) continue;
+          trial.process_block(sample_bytes, candidate + BLOCK_SAMPLES * b, seg_tag[g][b],
+                              seg_tag[g][b + 1] - seg_tag[g][b], b == 0, block_stepped[g][b], b,
+                              select, out);
+        end
+        ok          = 1'b1;
+        compared    = 0;
+        informative = 0;
+        for (int c = 0; c < CHANNELS; c++) begin
+          if (!select[c]) continue;
+          index = 0;
+          first = 1'b1;
+          foreach (unresolved[i]) begin
+            if (unresolved[i].channel != c) continue;
+            while (index < out.size() && out[index].channel != c) index++;
+
+            // Lost records leave gaps in the epoch counts. A channel's first
+            // record is never behind a loss, so it is compared in full.
+            if (lossy || overrun_mode) begin
+              while (index < out.size() && (out[index].channel != c ||
+                     out[index].word[0][23:8] != unresolved[i].word[0][23:8])) begin
+                index++;
+                first = 1'b0;
+              end
+            end
+            if (index >= out.size()) break;
+            compared++;
+            if (first || !overrun_mode) begin
+              if (out[index].sample >= 8) informative++;
+              if (out[index].word != unresolved[i].word) ok = 1'b0;
+            end else if (!records_equal(out[index], unresolved[i])) ok = 1'b0;
+            first = 1'b0;
+            index++;
+          end
+        end
+        if (compared > 0 && !ok) mismatched++;
+        if (ok && informative > 0) begin
+          found = candidate;
+          count++;
+        end
+      end
+      if (count == 1) begin
+        seg_s0[g] = found;
+        $display("segment %0d starts at sample %0d (window %0d to %0d, earliest %0d)", g, found, seg_lo[g],
+                 seg_hi[g], seg_earliest[g]);
+        if (found < seg_earliest[g])
+          fail($sformatf("segment %0d starts at sample %0d, before the earliest sample %0d that the release allows",
+                         g, found, seg_earliest[g]));
+        foreach (unresolved[i]) received[unresolved[i].channel].push_back(unresolved[i]);
+        unresolved.delete();
+        return 1;
+      end
+      if (count == 0 && mismatched == seg_hi[g] - seg_lo[g] + 1 && !seg_failed[g]) begin
+        seg_failed[g] = 1'b1;
+        fail($sformatf("segment %0d: no sample start in %0d to %0d matches the first record %s",
+                       g, seg_lo[g], seg_hi[g], record_text(unresolved[0])));
+        return -1;
+      end
+      return 0;
+    endfunction
+
+    // ===========================================================================
+    // Record matching
+    // ===========================================================================
+
+    static function void record_read(logic [31:0] word [6]);
+      record_t r;
+      int      c;
+      c         = int'(word[0][5:0]);
+      r.channel = c;
+      r.block   = -1;
+      r.sample  = -1;
+      for (int i = 0; i < 6; i++) r.word[i] = word[i];
+      if (c >= CHANNELS || word[0][7:6] != 2'b00 || word[0][31:29] != 3'h0 ||
+          (word[0][23:8] == 16'h0 && word[4] == 32'h0 && word[5] == 32'h0)) begin
+        fail($sformatf("malformed record %s", record_text(r)));
+        return;
+      end
+      if (segments > 0 && seg_s0[segments - 1] < 0) unresolved.push_back(r);
+      else received[c].push_back(r);
+    endfunction
+
+    static function void compare();
+      record_t e;
+      record_t r;
       for (int c = 0; c < CHANNELS; c++) begin
-        index = 0;
-        foreach (out[r]) begin
-          if (out[r].channel != c || out[r].sample >= known) continue;
-          if (expected[c].size() > 0 || index >= received[c].size()) begin
-            gap_next[g][i] = -1;
-            return 0;
+        while (expected[c].size() > 0 && received[c].size() > 0) begin
+          e = expected[c][0];
+          r = received[c][0];
+          if (lossy || overrun_mode) begin
+            // records lost whole leave gaps in the epoch counts
+            if (e.word[0][23:8] != r.word[0][23:8]) begin
+              void'(expected[c].pop_front());
+              lost++;
+              continue;
+            end
+          end
+          void'(expected[c].pop_front());
+          void'(received[c].pop_front());
+          tag_offset_add(e, r);
+          if (!records_equal(e, r)) begin
+            fail($sformatf("record of block %0d sample %0d\n    expected %s\n    read     %s",
+                           e.block, e.sample, record_text(e), record_text(r)));
+            continue;
           end
-          compared++;
-          if (out[r].sample >= start) after++;
-          if (!records_equal(out[r], received[c][index])) ok = 1'b0;
-          index++;
+          if (r.word[0][26]) overrun_seen++;
+          matched[c]++;
+          if (!r.word[0][25]) matched_valid[c]++;
         end
       end
-      if (ok && after > 0) begin
-        found = candidate;
-        count++;
+    endfunction
+
+    static function void tag_offset_add(record_t e, record_t r);
+      logic signed [63:0] difference;
+      real                samples;
+      int                 offset;
+      difference = $signed({r.word[4], r.word[5]} - {e.word[4], e.word[5]});
+      samples    = real'(difference) / tag_sample_lsb;
+      if (samples > 1.0e6) samples = 1.0e6;
+      if (samples < -1.0e6) samples = -1.0e6;
+      offset = int'(samples);
+      if (tag_records == 0 || offset < tag_offset_min) tag_offset_min = offset;
+      if (tag_records == 0 || offset > tag_offset_max) tag_offset_max = offset;
+      tag_records++;
+      tag_lanes = tag_lanes | (LANES'(1) << (e.channel / 6));
+    endfunction
+
+    // ===========================================================================
+    // Gaps in the sample stream
+    // ===========================================================================
+
+    // Fills the samples of block b and returns how many lie before the first
+    // unresolved gap
+    static function int block_samples(int g, int b, ref logic [7:0] bytes []);
+      int n;
+      int known;
+      bytes = new[BLOCK_SAMPLES];
+      known = BLOCK_SAMPLES;
+      for (int k = 0; k < BLOCK_SAMPLES; k++) begin
+        n = sample_index(g, BLOCK_SAMPLES * b + k);
+        if (n < 0 || n >= SAMPLE_DEPTH) begin
+          if (known == BLOCK_SAMPLES) known = k;
+          bytes[k] = 8'h00;
+        end else bytes[k] = sample_bytes[n];
       end
-    end
-    gap_next[g][i] = found;
-    if (count == 1) return 1;
-    if (count > 1) begin
-      fail($sformatf("segment %0d gap %0d: %0d restarts of the stream match the records", g, i, count));
-      return 1;
-    end
-    if (after == 0) begin
-      fail($sformatf("segment %0d gap %0d: no record follows the gap in block %0d", g, i, b));
-      gap_next[g][i] = (gap_lo[g][i] + gap_hi[g][i]) / 2;
-      return 1;
-    end
-    return -1;
-  endfunction
+      return known;
+    endfunction
 
-  // Resolves the gaps that end in block b. The samples kept through a gap
-  // are first taken as given; if no restart of the stream then matches,
-  // other counts are tried to report what the writer kept.
-  function automatic logic gaps_resolved(int g, int b);
-    int last;
-    int result;
-    for (int i = 0; i < gaps[g]; i++) begin
-      if (gap_next[g][i] >= 0) continue;
-      if (stream_position(g, gap_last[g][i], i) + 1 >= BLOCK_SAMPLES * (b + 1)) return 1'b1;
-      compare();
-      last   = gap_last[g][i];
-      result = resolve_gap(g, b, i, last);
-      if (result == 0) begin
+    // Models block b with each start of the stream after gap i in its window
+    // and compares the records formed before the next gap with those read.
+    // Returns 1 once resolved, 0 while records are still missing and -1 when
+    // no restart matches.
+    static function int resolve_gap(int g, int b, int i, int last);
+      logic       select [CHANNELS];
+      logic [7:0] bytes [];
+      record_t    out [$];
+      chip_model  trial;
+      int         known;
+      int         start;
+      int         index;
+      int         compared;
+      int         after;
+      int         found;
+      int         count;
+      logic       ok;
+      for (int c = 0; c < CHANNELS; c++) select[c] = 1'b1;
+      start = stream_position(g, last, i) + 1 - BLOCK_SAMPLES * b;
+      found = -1;
+      count = 0;
+      for (int candidate = gap_lo[g][i]; candidate <= gap_hi[g][i]; candidate++) begin
+        if (candidate <= last) continue;
         gap_last[g][i] = last;
-        return 1'b0;
-      end
-      if (result < 0) begin
-        for (int shift = -3; shift <= 3 && result < 0; shift++) begin
-          if (shift == 0) continue;
-          result = resolve_gap(g, b, i, last + shift);
-          if (result > 0)
-            fail($sformatf("segment %0d gap %0d: the stream goes on after sample %0d, not %0d, so %0d samples were kept",
-                           g, i, last + shift, last, FIFO_DEPTH + shift));
+        gap_next[g][i] = candidate;
+        known = block_samples(g, b, bytes);
+        trial = model.copy();
+        apply_changes(trial, g, b, 1'b0);
+        out.delete();
+        trial.process_block(bytes, 0, seg_tag[g][b], seg_tag[g][b + 1] - seg_tag[g][b], b == 0,
+                            block_stepped[g][b], b, select, out);
+        ok       = 1'b1;
+        compared = 0;
+        after    = 0;
+        for (int c = 0; c < CHANNELS; c++) begin
+          index = 0;
+          foreach (out[r]) begin
+            if (out[r].channel != c || out[r].sample >= known) continue;
+            if (expected[c].size() > 0 || index >= received[c].size()) begin
+              gap_next[g][i] = -1;
+              return 0;
+            end
+            compared++;
+            if (out[r].sample >= start) after++;
+            if (!records_equal(out[r], received[c][index])) ok = 1'b0;
+            index++;
+          end
+        end
+        if (ok && after > 0) begin
+          found = candidate;
+          count++;
         end
-        if (result <= 0) begin
-          fail($sformatf("segment %0d gap %0d: no stream kept in order up to a sample from %0d to %0d matches the records",
-                         g, i, last - 3, last + 3));
+      end
+      gap_next[g][i] = found;
+      if (count == 1) return 1;
+      if (count > 1) begin
+        fail($sformatf("segment %0d gap %0d: %0d restarts of the stream match the records", g, i, count));
+        return 1;
+      end
+      if (after == 0) begin
+        fail($sformatf("segment %0d gap %0d: no record follows the gap in block %0d", g, i, b));
+        gap_next[g][i] = (gap_lo[g][i] + gap_hi[g][i]) / 2;
+        return 1;
+      end
+      return -1;
+    endfunction
+
+    // Resolves the gaps that end in block b. The samples kept through a gap
+    // are first taken as given; if no restart of the stream then matches,
+    // other counts are tried to report what the writer kept.
+    static function logic gaps_resolved(int g, int b);
+      int last;
+      int result;
+      for (int i = 0; i < gaps[g]; i++) begin
+        if (gap_next[g][i] >= 0) continue;
+        if (stream_position(g, gap_last[g][i], i) + 1 >= BLOCK_SAMPLES * (b + 1)) return 1'b1;
+        compare();
+        last   = gap_last[g][i];
+        result = resolve_gap(g, b, i, last);
+        if (result == 0) begin
           gap_last[g][i] = last;
-          gap_next[g][i] = (gap_lo[g][i] + gap_hi[g][i]) / 2;
+          return 1'b0;
         end
+        if (result < 0) begin
+          for (int shift = -3; shift <= 3 && result < 0; shift++) begin
+            if (shift == 0) continue;
+            result = resolve_gap(g, b, i, last + shift);
+            if (result > 0)
+              fail($sformatf("segment %0d gap %0d: the stream goes on after sample %0d, not %0d, so %0d samples were kept",
+                             g, i, last + shift, last, FIFO_DEPTH + shift));
+          end
+          if (result <= 0) begin
+            fail($sformatf("segment %0d gap %0d: no stream kept in order up to a sample from %0d to %0d matches the records",
+                           g, i, last - 3, last + 3));
+            gap_last[g][i] = last;
+            gap_next[g][i] = (gap_lo[g][i] + gap_hi[g][i]) / 2;
+          end
+        end
+        $display("segment %0d gap %0d: stream resumes at sample %0d after sample %0d", g, i, gap_next[g][i],
+                 gap_last[g][i]);
       end
-      $display("segment %0d gap %0d: stream resumes at sample %0d after sample %0d", g, i, gap_next[g][i],
-               gap_last[g][i]);
-    end
-    return 1'b1;
+      return 1'b1;
+    endfunction
+  endclass
+
+  // ===========================================================================
+  // Package calls
+  // ===========================================================================
+
+  task automatic spi_shift(input logic out_bits [$], output logic in_bits [$]);
+    checks::spi_shift(out_bits, in_bits);
+  endtask
+
+  task automatic spi_write(input logic [15:0] address, input logic [31:0] data [$]);
+    checks::spi_write(address, data);
+  endtask
+
+  task automatic spi_read(input logic [15:0] address, input int words, output logic [31:0] data [$]);
+    checks::spi_read(address, words, data);
+  endtask
+
+  function automatic void fail(string text);
+    checks::fail(text);
+  endfunction
+
+  function automatic void schedule(int segment, int block, change_kind_t kind, int channel, int word,
+                                   logic [63:0] value);
+    checks::schedule(segment, block, kind, channel, word, value);
+  endfunction
+
+  function automatic void advance();
+    checks::advance();
+  endfunction
+
+  function automatic int resolve(int g);
+    return checks::resolve(g);
+  endfunction
+
+  function automatic void record_read(logic [31:0] word [6]);
+    checks::record_read(word);
+  endfunction
+
+  function automatic void compare();
+    checks::compare();
   endfunction
 
 endpackage
