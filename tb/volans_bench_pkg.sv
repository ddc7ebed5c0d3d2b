// =============================================================================
// volans_bench_pkg.sv
// Host procedures and tests of the testbench
// =============================================================================

`timescale 1ns/1ps

package volans_bench_pkg;

  import volans_model_pkg::*;
  import volans_check_pkg::*;

  localparam int QUIET_FIRST = 3540;
  localparam int QUIET_LAST  = 4040;

  // Six passes of 4,096 cycles, and at most 24,928 with the division and swaps
  localparam int BLOCK_CYCLES_MIN = 6 * 4096;
  localparam int BLOCK_CYCLES_MAX = 24928;

  // Increments within 5% of nominal, so that the durations, and with them
  // the quotient and remainder of the division, differ from block to block
  localparam logic [63:0] WORKLOAD_INCREMENTS [4] = '{64'h0000002500000000, 64'h0000002380000000,
                                                      64'h0000002640000000, 64'h00000024C0000000};

  class bench;

    // ===========================================================================
    // Register access
    // ===========================================================================

    logic [31:0] ctrl = 32'h3;

    task reg_write(input logic [15:0] address, input logic [31:0] data);
      logic [31:0] words [$];
      words.push_back(data);
      spi_write(address, words);
    endtask

    task reg_read(input logic [15:0] address, output logic [31:0] data);
      logic [31:0] words [$];
      spi_read(address, 1, words);
      data = words[0];
    endtask

    task expect_reg(input logic [15:0] address, input logic [31:0] value,
                              input logic [31:0] mask, input string name);
      logic [31:0] data;
      reg_read(address, data);
      if ((data & mask) != (value & mask))
        fail($sformatf("%s reads %08h, expected %08h under mask %08h", name, data, value, mask));
    endtask

    task wait_cycles(input int count);
      longint target;
      target = cycle + longint'(count);
      wait (cycle >= target);
    endtask

    // ===========================================================================
    // Block timing from the sample count
    // ===========================================================================

    int s0_estimate = 0;

    function int block_phase();
      int n;
      n = smp_edges - s0_estimate - samples_dropped(segments - 1);
      return ((n % BLOCK_SAMPLES) + BLOCK_SAMPLES) % BLOCK_SAMPLES;
    endfunction

    function int block_number();
      int n;
      n = smp_edges - s0_estimate - samples_dropped(segments - 1);
      return (n >= 0) ? n / BLOCK_SAMPLES : -1;
    endfunction

    function int phase_distance(int target);
      return ((target - block_phase()) % BLOCK_SAMPLES + BLOCK_SAMPLES) % BLOCK_SAMPLES;
    endfunction

    task wait_phase(input int target);
      int seen;
      while (block_phase() != target) begin
        seen = smp_edges;
        wait (smp_edges != seen);
      end
    endtask

    // Core cycle at which block b of the open segment started, within the
    // front end's latency of a few samples
    function longint block_start_cycle(int b);
      int n;
      n = sample_index(segments - 1, BLOCK_SAMPLES * b);
      if (n < 0 || n >= smp_edges || n >= SAMPLE_DEPTH) return -1;
      return edge_cycle[n];
    endfunction

    // ===========================================================================
    // Start tags, records and the model
    // ===========================================================================

    logic [63:0] last_tag       = '0;
    logic        tags_open      = 1'b0;
    logic        duration_check = 1'b1;
    real         nominal_duration;
    logic [63:0] ts_increment   = 64'h000000248D8BB779;

    function void set_nominal_duration();
      nominal_duration = real'(BLOCK_SAMPLES) * 61.09 / core_period * real'(ts_increment) / 4294967296.0;
      tag_sample_lsb   = nominal_duration / real'(BLOCK_SAMPLES);
    endfunction

    task poll_tag();
      logic [31:0] words [$];
      logic [63:0] tag;
      logic [63:0] delta;
      int          g;
      spi_read(ADDR_BLOCK_TAG_SEC, 2, words);
      tag = {words[0], words[1]};
      if (tag == last_tag) return;

      // the start-tag register reads zero while the sample path is held
      if ((ctrl & CTRL_SMP_RST) && tag == '0) return;
      last_tag = tag;
      if (!tags_open) begin
        fail($sformatf("start tag %016h while no block may start", tag));
        return;
      end
      g = segments - 1;
      if (duration_check && seg_tags[g] > 0) begin
        delta = tag - seg_tag[g][seg_tags[g] - 1];
        if (real'(delta) > 1.5 * nominal_duration || real'(delta) < 0.5 * nominal_duration)
          fail($sformatf("start tags %016h and %016h are not one block apart",
                         seg_tag[g][seg_tags[g] - 1], tag));
      end
      tag_seen(tag);
    endtask

    function void sync_model();
      if (segments > 0) begin
        void'(resolve(segments - 1));
        if (seg_s0[segments - 1] >= 0) s0_estimate = seg_s0[segments - 1];
      end
      advance();
      compare();
    endfunction

    int last_level;

    // Reads up to most whole records in one burst of the ring window and
    // removes them with DUMP_POP. The ring only grows between the level read
    // and the pop, so the pop removes exactly the words that were read.
    task read_records(input int most, output int count);
      logic [31:0] level;
      logic [31:0] words [$];
      logic [31:0] record [6];
      count = 0;
      reg_read(ADDR_DUMP_LEVEL, level);
      last_level = int'(level);
      if (level[9:0] % 6 != 0 || level[31:10] != 0 || level > 32'd510)
        fail($sformatf("DUMP_LEVEL %0d is not a count of whole records", level));
      count = int'(level[9:0]) / 6;
      if (count > most) count = most;
      if (count == 0) return;
      spi_read(ADDR_DUMP_WINDOW, 6 * count, words);
      for (int n = 0; n < count; n++) begin
        for (int i = 0; i < 6; i++) record[i] = words[6 * n + i];
        record_read(record);
      end
      reg_write(ADDR_DUMP_POP, 32'(6 * count));
    endtask

    task service(input int most = 4);
      int count;
      poll_tag();
      read_records(most, count);
      sync_model();
    endtask

    // Services the host loop until the block phase reaches the target. A
    // service takes about 230 samples and 157 more for each record, a tag
    // poll about 90.
    task service_until_phase(input int target);
      int distance;
      int most;
      if (block_phase() >= target && block_phase() < target + 200) return;
      forever begin
        distance = phase_distance(target);
        if (distance > 460) begin
          most = (distance - 300) / 160;
          if (most > 12) most = 12;
          service(most);
        end else if (distance > 120) begin
          poll_tag();
          sync_model();
        end else break;
      end
      wait_phase(target);
    endtask

    task poll_until_phase(input int target);
      while (phase_distance(target) > 120) poll_tag();
      wait_phase(target);
    endtask

    task service_cycles(input longint count);
      longint stop;
      stop = cycle + count;
      while (cycle < stop) service();
    endtask

    // ===========================================================================
    // Quiet window between the sixth pass and the next block
    // ===========================================================================

    int quiet_block = -1;

    // Six passes take at most 24,928 cycles (3,473 samples), so the lanes are
    // idle from phase 3,540 on, even with the sample start still unresolved.
    task quiet_window();
      logic [31:0] status;
      if (block_number() == quiet_block && block_phase() >= QUIET_FIRST) service_until_phase(100);
      service_until_phase(QUIET_FIRST);
      quiet_block = block_number();
      reg_read(ADDR_STATUS, status);
      if (status & STATUS_LANES_BUSY)
        fail($sformatf("STATUS %08h shows the lanes busy %0d samples into block %0d", status,
                       block_phase(), quiet_block));
    endtask

    function logic quiet_room(int frames);
      return block_number() == quiet_block && block_phase() + 48 * frames < QUIET_LAST;
    endfunction

    task quiet_write(input logic [15:0] address, input logic [31:0] data);
      if (!quiet_room(1)) fail($sformatf("write to %04h outside the quiet window", address));
      reg_write(address, data);
    endtask

    // ===========================================================================
    // Channels
    // ===========================================================================

    function int epoch_scale_for(logic [31:0] code_rate);
      real scale;
      scale = 4294967296.0 / 16.368e6 * 4294967296.0 / real'(code_rate);
      if (scale > 65535.0) scale = 65535.0;
      return int'(scale);
    endfunction

    // Parameter words of a channel whose first code epoch after its restart
    // falls on sample first_epoch, counted from the restart pass's first sample
    function void channel_words(input int c, input logic band, input int prn,
                                          input logic [31:0] code_rate, input logic [31:0] carrier_rate,
                                          input int code_length, input int first_epoch, input int dump,
                                          input int shift, input int frame_length, input int frame_restart,
                                          input logic two_way, output logic [63:0] words [5]);
      logic [10:0] f1;
      logic [10:0] f2;
      logic [10:0] o1;
      logic [10:0] o2;
      logic [10:0] start1;
      logic [10:0] start2;
      logic [10:0] g1;
      logic [10:0] g2;
      longint      excess;
      longint      total;
      longint      carries;
      longint      fraction;
      int          chip;

      if (band) begin
        f1     = 11'h7C1;
        f2     = 11'h59F ^ 11'((c * 6) & 11'h3FE);
        o1     = 11'h400;
        o2     = 11'(1 << (c % 11)) | 11'(1 << ((c + 4) % 11));
        start1 = 11'h2AA ^ 11'(c + 1);
        start2 = 11'h155 ^ 11'(3 * c + 7);
      end else begin
        f1     = B1_G1_FEEDBACK;
        f2     = B1_G2_FEEDBACK;
        o1     = B1_G1_OUTPUT;
        o2     = b1_g2_output(prn);
        start1 = B1_START;
        start2 = B1_START;
      end

      // code phase that puts the epoch on first_epoch
      excess   = longint'(code_rate) / 2 + (longint'(c) * 7919) % (longint'(code_rate) / 4 + 1);
      total    = longint'(first_epoch + 1) * longint'(code_rate) - excess;
      carries  = (total + 64'hFFFFFFFF) >>> 32;
      fraction = (carries <<< 32) - total;
      chip     = code_length - int'(carries);
      if (chip < 0 || chip >= code_length || fraction < 0 || fraction > 64'hFFFFFFFF)
        fail($sformatf("channel %0d: no code phase puts an epoch on sample %0d", c, first_epoch));
      code_state_at(start1, start2, f1, f2, chip, g1, g2);

      words[0] = chctrl_word(band, prn, two_way, dump, shift, frame_length, frame_restart,
                             epoch_scale_for(code_rate));
      words[1] = {code_rate, carrier_rate};
      words[2] = band ? scode_word(f1, f2, o1, o2, code_length) : 64'h0;
      words[3] = restart_word(band ? start1 : 11'h0, band ? start2 : 11'h0, g1, g2, chip);
      words[4] = {32'(fraction), 32'(c * 32'h9E3779B9)};
    endfunction

    logic [63:0] host_words [CHANNELS][5];

    task write_channel(input int c, input logic [63:0] words [5]);
      logic [31:0] data [$];
      for (int w = 0; w < 5; w++) begin
        data.push_back(words[w][31:0]);
        data.push_back(words[w][63:32]);
        host_words[c][w] = words[w];
      end
      spi_write(state_address(c, 0, 0), data);
    endtask

    // Writes a channel before tracking starts; the model takes it at block 0
    task setup_channel(input int c, input logic [63:0] words [5]);
      write_channel(c, words);
      for (int w = 0; w < 5; w++) schedule(segments, 0, CHANGE_WORD, c, w, words[w]);
    endtask

    task write_mask(input logic [15:0] address, input logic [47:0] mask);
      reg_write(address, mask[31:0]);
      reg_write(address + 16'd1, {16'h0, mask[47:32]});
    endtask

    // ===========================================================================
    // Tracking sessions
    // ===========================================================================

    // An aligned release comes half a period after an edge, so that the edge
    // at which the synchronizer lets the core run is known exactly
    task chip_reset(input logic aligned = 1'b0);
      longint start;
      bench_rst_n = 1'b0;
      #200;
      if (aligned) begin
        start = cycle;
        wait (cycle != start);
        #(core_period / 2.0);
      end
      bench_rst_n = 1'b1;
      release_cycle = cycle;
      ctrl         = 32'h3;
      last_tag     = '0;
      tags_open    = 1'b0;
      ts_increment = 64'h000000248D8BB779;
      set_nominal_duration();
      wait_cycles(8);
      model_init();
    endtask

    // Enables, restarts and releases both soft resets in one frame
    task start_tracking(input logic [47:0] enable, input logic [31:0] extra);
      write_mask(ADDR_CH_ENABLE0, enable);
      write_mask(ADDR_CH_RESTART0, enable);
      schedule(segments, 0, CHANGE_ENABLE, 0, 0, 64'(enable));
      schedule(segments, 0, CHANGE_RESTART, 0, 0, 64'(enable));
      ctrl = extra & ~(CTRL_SMP_RST | CTRL_TRK_RST);
      tags_open = 1'b1;
      reg_write(ADDR_CTRL, ctrl);
      open_segment();
    endtask

    // Opens a segment after the CTRL write that released the sample path.
    // The release cannot come before the write's last SCLK edge, and the
    // two-stage reset synchronizer holds the sample domain through the next
    // two sample edges, so the first sample kept is at least two edges on.
    task open_segment();
      int g;
      g = segment_start(smp_edges - 4, smp_edges + 24);
      seg_earliest[g] = spi_rise_samples + 2;
      s0_estimate = smp_edges;
    endtask

    // While tracking, reads the ring until a read finds it empty. With the
    // lanes idle the ring holds still, so the window and DUMP_POP are checked
    // word for word as it is emptied.
    task drain_ring();
      int count;
      int total;
      total = 0;
      if (!tags_open) begin
        drain_idle_ring();
        return;
      end
      do begin
        poll_tag();
        read_records(12, count);
        sync_model();
        total += count;
      end while (count > 0 && total < 200);
      if (total >= 200) fail("ring still not empty after 200 records were read");
    endtask

    task drain_idle_ring();
      logic [31:0] level;
      logic [31:0] words [$];
      logic [31:0] again [$];
      logic [31:0] record [6];
      int          count;
      poll_tag();
      sync_model();
      reg_read(ADDR_DUMP_LEVEL, level);
      last_level = int'(level);
      if (level[9:0] % 6 != 0 || level[31:10] != 0 || level > 32'd510) begin
        fail($sformatf("DUMP_LEVEL %0d with the lanes idle is not a count of whole records", level));
        return;
      end
      count = int'(level) / 6;
      expect_reg(ADDR_STATUS, (count > 0) ? 32'h0 : STATUS_RING_EMPTY, STATUS_RING_EMPTY,
                 $sformatf("STATUS.RING_EMPTY with DUMP_LEVEL %0d", level));

      // the whole ring and the word beyond its level, then the last record alone
      spi_read(ADDR_DUMP_WINDOW, 6 * count + 1, words);
      if (words[6 * count] != 32'h0)
        fail($sformatf("ring window word %0d reads %08h at DUMP_LEVEL %0d", 6 * count, words[6 * count], level));
      if (count == 0) return;
      spi_read(ADDR_DUMP_WINDOW + 16'(6 * count - 6), 6, again);
      for (int i = 0; i < 6; i++)
        if (again[i] != words[6 * count - 6 + i])
          fail($sformatf("ring window word %0d reads %08h, then %08h", 6 * count - 6 + i,
                         words[6 * count - 6 + i], again[i]));
      expect_reg(ADDR_DUMP_LEVEL, level, '1, "DUMP_LEVEL after reads of the ring window");
      for (int n = 0; n < count; n++) begin
        for (int i = 0; i < 6; i++) record[i] = words[6 * n + i];
        record_read(record);
      end
      sync_model();

      // one record popped, then more words than the ring holds
      if (count > 1) begin
        reg_write(ADDR_DUMP_POP, 32'd6);
        expect_reg(ADDR_DUMP_LEVEL, level - 32'd6, '1, "DUMP_LEVEL after a pop of six words");
        spi_read(ADDR_DUMP_WINDOW, 2, again);
        if (again[0] != words[6] || again[1] != words[7])
          fail($sformatf("ring window reads %08h %08h after a pop of six words, expected %08h %08h",
                         again[0], again[1], words[6], words[7]));
      end
      reg_write(ADDR_DUMP_POP, 32'd600);
      expect_reg(ADDR_DUMP_LEVEL, 32'h0, '1, "DUMP_LEVEL after a pop beyond the level");
      expect_reg(ADDR_STATUS, STATUS_RING_EMPTY, STATUS_RING_EMPTY, "STATUS.RING_EMPTY after the ring was popped");
      expect_reg(ADDR_DUMP_WINDOW, 32'h0, '1, "ring window after the ring was popped");
    endtask

    // Services the host loop until the lanes finish the block they hold,
    // which takes at most 24,928 cycles
    task wait_lanes_idle();
      logic [31:0] status;
      longint      start;
      start = cycle;
      forever begin
        reg_read(ADDR_STATUS, status);
        if (!(status & STATUS_LANES_BUSY)) break;
        if (cycle - start > 26000) begin
          fail("lanes still busy 26,000 cycles after the last block");
          break;
        end
        service();
      end
    endtask

    // Holds the sample path in reset. Its start-tag register then reads zero,
    // so the last tag is polled first, away from a block start.
    task stop_samples();
      if (block_phase() < 100 || block_phase() > 4000) service_until_phase(200);
      poll_tag();
      sync_model();
      ctrl = ctrl | CTRL_SMP_RST;
      reg_write(ADDR_CTRL, ctrl);
      tags_open = 1'b0;
    endtask

    // Stops the sample path, lets the lanes finish the block they hold and
    // reads every record left in the ring
    task finish_tracking();
      longint      start;
      logic [31:0] status;
      int          guard;
      stop_samples();
      wait_lanes_idle();
      drain_ring();
      drain_ring();
      if (pending_received() != 0) fail($sformatf("%0d records read that the model did not give", pending_received()));
      if (lossy) begin
        lost += pending_expected();
        for (int c = 0; c < CHANNELS; c++) expected[c].delete();
      end else if (pending_expected() != 0) begin
        for (int c = 0; c < CHANNELS; c++)
          if (expected[c].size() > 0)
            fail($sformatf("%0d records of channel %0d missing, first %s", expected[c].size(), c,
                           record_text(expected[c][0])));
      end
    endtask

    // ===========================================================================
    // Ring overflow
    // ===========================================================================

    // Stops the sample path with the ring full and checks the drop count
    // against the model without reading the ring out
    task finish_lossy(input logic identity);
      longint      start;
      logic [31:0] status;
      logic [31:0] level;
      logic [31:0] drops;
      int          unread;
      stop_samples();
      wait_lanes_idle();
      reg_read(ADDR_DUMP_LEVEL, level);
      reg_read(ADDR_DUMP_DROPS, drops);
      sync_model();
      unread = lost + pending_expected();
      $display("ring: %0d records formed, %0d read, %0d in the ring, DUMP_DROPS %0d",
               unread + records_matched(), records_matched(), level / 6, drops);
      if (identity && int'(drops) != unread - int'(level / 6))
        fail($sformatf("DUMP_DROPS %0d, model %0d lost", drops, unread - int'(level / 6)));
      if (pending_received() != 0)
        fail($sformatf("%0d records read that the model did not give", pending_received()));
      for (int c = 0; c < CHANNELS; c++) expected[c].delete();
      lost = 0;
      ctrl = ctrl | CTRL_TRK_RST;
      reg_write(ADDR_CTRL, ctrl);
      expect_reg(ADDR_DUMP_LEVEL, 32'h0, '1, "DUMP_LEVEL after TRK_RST");
      expect_reg(ADDR_DUMP_WINDOW, 32'h0, '1, "ring window after TRK_RST");
    endtask

    function int records_matched();
      int n;
      n = 0;
      for (int c = 0; c < CHANNELS; c++) n += matched[c];
      return n;
    endfunction

    // ===========================================================================
    // Core clock stops
    // ===========================================================================

    longint release_cycle = 0;
    real    take_latency  = 0.0;
    real    stop_margin;
    int     stop_taken [MAX_GAPS];
    int     stop_resume [MAX_GAPS];

    // Core cycle of a start tag. The time scale counts from zero behind the
    // two-stage synchronizer of rst_n.
    function real tag_cycle(logic [63:0] tag);
      return real'(release_cycle + 2) + real'(tag) * 4294967296.0 / real'(ts_increment);
    endfunction

    // Core cycles from a sample's edge to the cycle in which the writer takes
    // it, averaged over the start tags of the segment
    function real measure_take_latency(int g);
      real sum;
      int  count;
      int  first;
      sum   = 0.0;
      count = 0;
      for (int b = 0; b < seg_tags[g]; b++) begin
        first = sample_index(g, BLOCK_SAMPLES * b);
        if (first < 0 || first >= smp_edges) continue;
        sum += tag_cycle(seg_tag[g][b]) - real'(edge_cycle[first]);
        count++;
      end
      if (count == 0) begin
        fail("no start tag to measure the sample latency from");
        return 0.0;
      end
      return sum / real'(count);
    endfunction

    // Stops clk_core after the next sample edge, half a sample period from
    // the cycles in which the writer takes one sample and the next, so that
    // the last sample taken is known although the latency is measured only
    // to a cycle. The clock runs again 1 ns after an edge, so that every
    // restart meets smp_clk at the same phase. The FIFO then holds the 16
    // samples after the last one taken.
    task stop_core_clock(input int g, input int periods);
      longint stop_cycle;
      int     stop_edge;
      int     resume_edge;
      int     last;
      int     seen;
      real    early;
      real    late;
      seen = smp_edges;
      wait (smp_edges != seen);
      stop_edge  = smp_edges - 1;
      stop_cycle = edge_cycle[stop_edge] + longint'(take_latency - 61.09 / core_period / 2.0);
      wait (cycle >= stop_cycle);
      core_hold = 1'b1;
      #5;
      stop_cycle = cycle;
      repeat (periods) begin
        seen = smp_edges;
        wait (smp_edges != seen);
      end
      resume_edge = smp_edges - 1;
      #1;
      core_hold = 1'b0;

      last = resume_edge;
      while (real'(edge_cycle[last]) + take_latency > real'(stop_cycle)) last--;
      early = real'(stop_cycle) - real'(edge_cycle[last]) - take_latency;
      late  = real'(edge_cycle[last + 1]) + take_latency - real'(stop_cycle);
      if (early < stop_margin) stop_margin = early;
      if (late < stop_margin) stop_margin = late;
      if (early < 1.5 || late < 1.5)
        fail($sformatf("clock stop at cycle %0d: sample %0d taken %0.1f cycles before it, sample %0d %0.1f after",
                       stop_cycle, last, early, last + 1, late));
      stop_taken[gaps[g]]  = last;
      stop_resume[gaps[g]] = resume_edge;
      gap_add(g, last + FIFO_DEPTH, resume_edge - 4, resume_edge + 8);
    endtask

    // Short S-band codes with a record every 448 to 576 samples in lanes 0
    // to 3, and B1 with one every 2,047 samples in lanes 4 and 5
    task stop_channels();
      logic [63:0] words [5];
      int          c;
      for (int lane = 0; lane < 4; lane++) begin
        c = 6 * lane + lane % 2;
        channel_words(c, 1'b1, 0, 32'h80000000, 32'h0B000000 + 32'(lane * 32'h02345679), 64 + 16 * lane,
                      30 + 11 * lane, (lane == 0) ? 4 : (lane == 3) ? 2 : 3, 0, 0, 0, 1'b0, words);
        setup_channel(c, words);
      end
      for (int lane = 4; lane < 6; lane++) begin
        c = 6 * lane + lane - 2;
        channel_words(c, 1'b0, lane + 7, 32'hFFF00000, 32'h0D000000 - 32'(lane * 32'h00765432), B1_LENGTH,
                      300 + 700 * (lane - 4), 1, 0, 0, 0, 1'b0, words);
        setup_channel(c, words);
      end
    endtask

    function logic [47:0] stop_channel_mask();
      logic [47:0] mask;
      mask = '0;
      for (int lane = 0; lane < 4; lane++) mask = mask | channel_bit(6 * lane + lane % 2);
      for (int lane = 4; lane < 6; lane++) mask = mask | channel_bit(6 * lane + lane - 2);
      return mask;
    endfunction

    // ===========================================================================
    // Test: workload
    // ===========================================================================

    task workload_channels();
      logic [63:0] words [5];
      for (int c = 0; c < CHANNELS; c++) begin
        if (!c[0])
          channel_words(c, 1'b0, (c % 37) + 1, 32'h33333333 + 32'(c * 977), 32'h0C000000 + 32'(c * 32'h00123457),
                        B1_LENGTH, 300 + (c * 2731) % 8500, (c % 6 == 2) ? 20 : 1, c % 4, (c % 6 == 2) ? 3 : 0,
                        (c % 6 == 2) ? 2 : 0, 1'(c % 5 == 3), words);
        else
          channel_words(c, 1'b1, 0, 32'h1999999A + 32'(c * 1000), 32'h1A000000 - 32'(c * 32'h00054321),
                        1023 - c, 300 + (c * 1777) % 8500, 1, 2 + c % 3, 0, 0, 1'(c % 5 == 3), words);
        setup_channel(c, words);
      end
    endtask

    task test_workload();
      logic [31:0] value;
      logic [31:0] cycles;
      logic [31:0] count;
      logic [63:0] rates;
      logic [31:0] rate_words [$];
      int          most_cycles;
      int          updates;
      int          updated [$];
      int          last_matched [CHANNELS];

      expect_reg(ADDR_ID, 32'h564F4C41, '1, "ID");
      expect_reg(ADDR_CONFIG, 32'h00003008, '1, "CONFIG");
      expect_reg(ADDR_CTRL, 32'h00000003, '1, "CTRL after reset");
      workload_channels();
      start_tracking({48{1'b1}}, 32'h0);
      for (int c = 0; c < CHANNELS; c++) last_matched[c] = 0;

      most_cycles = 0;
      for (int b = 0; b < 4; b++) begin
        quiet_window();

        // loop closure: steer the carrier of channels with a new prompt record
        updates = 0;
        for (int c = 0; c < CHANNELS && quiet_room(1) && updates < 6; c++) begin
          if (matched[c] == last_matched[c]) continue;
          last_matched[c] = matched[c];
          rates = host_words[c][1];
          rates[31:0] = rates[31:0] + ((c % 3 == 0) ? 32'h00001000 : -32'h00000800);
          host_words[c][1] = rates;
          quiet_write(state_address(c, 1, 0), rates[31:0]);
          schedule(segments - 1, quiet_block, CHANGE_WORD, c, 1, rates);
          updates++;
        end

        if (quiet_room(2)) begin
          reg_read(ADDR_BLOCK_CYCLES, cycles);
          if (quiet_block > 0) begin
            if (cycles < 32'(BLOCK_CYCLES_MIN) || cycles > 32'(BLOCK_CYCLES_MAX))
              fail($sformatf("BLOCK_CYCLES %0d after block %0d, expected %0d to %0d", cycles,
                             quiet_block - 1, BLOCK_CYCLES_MIN, BLOCK_CYCLES_MAX));
            if (int'(cycles) > most_cycles) most_cycles = int'(cycles);
          end
          reg_read(ADDR_BLOCK_COUNT, count);
          if (quiet_block > 0 && count != 32'(quiet_block))
            fail($sformatf("BLOCK_COUNT %0d in block %0d", count, quiet_block));
        end

        // new rate for the next block
        rate_words = '{WORKLOAD_INCREMENTS[b][63:32], WORKLOAD_INCREMENTS[b][31:0]};
        spi_write(ADDR_TS_INC_HI, rate_words);
      end
      finish_tracking();

      $display("FIGURE block_cycles %0d", most_cycles);
      $display("FIGURE channels %0d", channels_valid());
      if (most_cycles == 0) fail("no BLOCK_CYCLES read");
      if (channels_valid() < CHANNELS)
        fail($sformatf("only %0d channels delivered valid records", channels_valid()));
      expect_reg(ADDR_ERROR, 32'h0, '1, "ERROR after the workload");
    endtask

    // ===========================================================================
    // Tests: resets
    // ===========================================================================

    // A few channels with one record a block
    task block_channels(input int count, input int dump);
      logic [63:0] words [5];
      logic [47:0] enable;
      int          c;
      enable = '0;
      for (int lane = 0; lane < count; lane++) begin
        c = 6 * lane + (lane % 6);
        channel_words(c, lane[0], lane + 3, 32'h80000000, 32'h10000000 + 32'(lane * 32'h01010101),
                      lane[0] ? 1023 : B1_LENGTH, 300 + (411 * lane) % 1700, dump, 1, 0, 0, 1'(lane == 2), words);
        setup_channel(c, words);
      end
    endtask

    // Masks are built in functions, apart from the loops that write the
    // channels, because the simulator passed a mask built in such a loop on
    // as its value before the loop.
    function logic [47:0] slot_mask(int slots);
      logic [47:0] mask;
      mask = '0;
      for (int lane = 0; lane < LANES; lane++)
        for (int slot = 0; slot < slots; slot++) mask = mask | channel_bit(6 * lane + slot);
      return mask;
    endfunction

    function logic [47:0] block_channel_mask(int count);
      logic [47:0] mask;
      mask = '0;
      for (int lane = 0; lane < count; lane++) mask = mask | channel_bit(6 * lane + (lane % 6));
      return mask;
    endfunction

    // bench_rst_n released at every bit of a frame whose remaining bits are a write
    task rst_release_frames();
      longint      start;
      logic [31:0] data [$];
      logic        bits [$];
      logic        seen [$];
      logic [31:0] value;
      int          position;
      for (position = 0; position < 56; position++) begin
        bench_rst_n = 1'b0;
        #20;
        bits.delete();
        for (int i = 0; i < position; i++) bits.push_back(1'b1);
        push_field(bits, 32'h02, 8);
        push_field(bits, 32'(ADDR_PPS_WIDTH), 16);
        push_field(bits, 32'h0BADF00D, 32);
        fork
          spi_shift(bits, seen);
          begin
            if (position == 0) #(spi_half_period / 2.0);
            else begin
              while (spi_rising_edges != position) #1;
              #(spi_half_period + 1.0);
            end
            bench_rst_n = 1'b1;
          end
        join
        reg_read(ADDR_PPS_WIDTH, value);
        if (value != 32'h1999999A)
          fail($sformatf("rst_n released at bit %0d: PPS_WIDTH reads %08h", position, value));
      end
      reg_write(ADDR_PPS_WIDTH, 32'h12345678);
      expect_reg(ADDR_PPS_WIDTH, 32'h12345678, '1, "PPS_WIDTH after the cut frames");

      // A frame that starts in the first core cycle after rst_n rises is
      // served, whatever the phase of the release against clk_core.
      for (int offset = 0; offset < 9; offset++) begin
        start = cycle;
        wait (cycle != start);
        bench_rst_n = 1'b0;
        #(50.0 + real'(offset));
        bench_rst_n = 1'b1;
        start = cycle;
        wait (cycle != start);
        #1;
        data.delete();
        data.push_back(32'h00000010 + 32'(offset));
        spi_write(ADDR_IRQ_ENABLE, data);
        expect_reg(ADDR_IRQ_ENABLE, 32'h10 + 32'(offset), '1,
                   $sformatf("IRQ_ENABLE written in the first frame after rst_n, release %0d ns after a clock edge",
                             offset));
      end
    endtask

    task test_chip_reset();
      longint      start;
      logic [31:0] value;
      logic [31:0] data [$];

      rst_release_frames();

      // mid-traffic
      chip_reset();
      block_channels(8, 1);
      start_tracking(block_channel_mask(8), 32'h0);
      for (int b = 0; b < 2; b++) quiet_window();
      service_until_phase(1200);
      bench_rst_n = 1'b0;
      #137;
      bench_rst_n = 1'b1;

      // first frame in the first core cycle after the reset ends
      start = cycle;
      wait (cycle != start);
      #1;
      data.delete();
      data.push_back(32'h0000001F);
      spi_write(ADDR_IRQ_ENABLE, data);
      expect_reg(ADDR_IRQ_ENABLE, 32'h1F, '1, "IRQ_ENABLE written in the first frame after rst_n");
      reg_write(ADDR_IRQ_ENABLE, 32'h0);
      expect_reg(ADDR_CTRL, 32'h3, '1, "CTRL after rst_n");
      expect_reg(ADDR_DUMP_LEVEL, 32'h0, '1, "DUMP_LEVEL after rst_n");
      expect_reg(ADDR_BLOCK_COUNT, 32'h0, '1, "BLOCK_COUNT after rst_n");
      expect_reg(ADDR_BLOCK_TAG_SEC, 32'h0, '1, "BLOCK_TAG_SEC after rst_n");
      expect_reg(ADDR_BLOCK_TAG_FRAC, 32'h0, '1, "BLOCK_TAG_FRAC after rst_n");
      expect_reg(ADDR_CH_ENABLE0, 32'h0, '1, "CH_ENABLE0 after rst_n");
      expect_reg(ADDR_TS_INC_LO, 32'h8D8BB779, '1, "TS_INC_LO after rst_n");
      expect_reg(ADDR_DUMP_WINDOW, 32'h0, '1, "ring window after rst_n");

      // tracking again from the reset state
      ctrl         = 32'h3;
      last_tag     = '0;
      tags_open    = 1'b0;
      model_init();
      block_channels(4, 1);
      start_tracking(block_channel_mask(4), 32'h0);
      for (int b = 0; b < 2; b++) quiet_window();
      finish_tracking();
      if (channels_valid() < 4) fail($sformatf("%0d channels valid after rst_n", channels_valid()));
    endtask

    task test_sample_reset();
      logic [31:0] value;
      logic [63:0] tag;
      logic [47:0] mask;
      int          g;
      int          count;

      mask = block_channel_mask(8);
      block_channels(8, 2);
      start_tracking(mask, 32'h0);
      for (int b = 0; b < 2; b++) quiet_window();

      // sample-path reset while the lanes read a block
      service_until_phase(900);
      stop_samples();
      reg_read(ADDR_STATUS, value);
      if (!(value & STATUS_LANES_BUSY)) fail("lanes idle in the block under read");
      g = segments - 1;
      wait_lanes_idle();
      drain_ring();
      if (pending_expected() != 0 || pending_received() != 0)
        fail($sformatf("block under read at the sample-path reset: %0d records missing, %0d extra",
                       pending_expected(), pending_received()));
      tag = last_tag;
      service_cycles(3000);
      if (last_tag != tag) fail("start tag moved while the sample path was in reset");
      // the first block carried the gap of the start, and only the enabled
      // channels were restarted out of it
      expect_reg(ADDR_STALE0, ~mask[31:0], '1, "STALE0 before the gap");

      // release: the next block carries the gap, every channel goes stale
      ctrl = ctrl & ~CTRL_SMP_RST;
      tags_open = 1'b1;
      reg_write(ADDR_CTRL, ctrl);
      open_segment();
      expect_reg(ADDR_CTRL, ctrl, '1, "CTRL read in the frame after the release");
      quiet_window();
      quiet_window();
      expect_reg(ADDR_STALE0, 32'hFFFFFFFF, '1, "STALE0 after the gap block");
      expect_reg(ADDR_STALE1, 32'h0000FFFF, '1, "STALE1 after the gap block");

      // restart the channels of lanes 0 to 2
      quiet_write(ADDR_CH_RESTART0, mask[31:0] & 32'h0000FFFF);
      schedule(segments - 1, quiet_block, CHANGE_RESTART, 0, 0, 64'(mask & 48'h00000000FFFF));
      expect_reg(ADDR_CH_RESTART0, mask[31:0] & 32'h0000FFFF, '1, "CH_RESTART0 before the pass");
      quiet_window();
      expect_reg(ADDR_CH_RESTART0, 32'h0, '1, "CH_RESTART0 after the pass");
      expect_reg(ADDR_STALE0, ~(mask[31:0] & 32'h0000FFFF), '1, "STALE0 after the restarts");
      finish_tracking();
      for (int c = 0; c < 16; c++)
        if (mask[c] && matched_valid[c] == 0) fail($sformatf("channel %0d gave no valid record", c));
      clock_stops();
    endtask

    // Seven stops of clk_core, each long enough to fill the FIFO, in one
    // block. Their spacing, a multiple of four edges plus 0, 0, 0, 0, 1, 2
    // and 3, puts the read pointer at every position modulo 4 whatever the
    // number of samples dropped at each stop.
    localparam int STOP_STEP [7] = '{0, 384, 384, 384, 385, 385, 385};

    task clock_stops();
      logic [47:0] mask;
      logic [3:0]  covered;
      int          g;
      int          target;
      int          position;
      int          resume;
      int          guard;

      mask = stop_channel_mask();
      stop_channels();
      start_tracking(mask, 32'h0);
      g = segments - 1;
      quiet_window();
      wait_phase(700);
      guard = 0;
      while (seg_s0[g] < 0 && guard < 4) begin
        service(2);
        guard++;
      end
      if (seg_s0[g] < 0) begin
        fail("clock stops: segment start not resolved");
        return;
      end
      take_latency = measure_take_latency(g);
      $display("samples are taken %0.1f cycles after their edge", take_latency);

      stop_margin = 100.0;
      target = smp_edges + 20;
      foreach (STOP_STEP[i]) begin
        target += STOP_STEP[i];
        wait (smp_edges >= target);
        stop_core_clock(g, 24);
      end
      $display("clock stops %0.1f cycles or more from a sample take", stop_margin);
      service_until_phase(200);
      finish_tracking();

      // one count kept and one restart of the stream at every pointer position
      covered = '0;
      for (int i = 0; i < gaps[g]; i++) begin
        position = stream_position(g, stop_taken[i], i) + 1;
        covered[position % 4] = 1'b1;
        resume = gap_next[g][i] - stop_resume[i];
        $display("clock stop %0d: %0d samples taken, %0d kept, %0d dropped, stream resumes %0d samples after the restart",
                 i, position, gap_last[g][i] - stop_taken[i], gap_next[g][i] - gap_last[g][i] - 1, resume);
        if (resume != gap_next[g][0] - stop_resume[0])
          fail($sformatf("clock stop %0d: stream resumes %0d samples after the restart, stop 0 %0d", i, resume,
                         gap_next[g][0] - stop_resume[0]));
      end
      if (covered != 4'hF) fail($sformatf("clock stops met the read pointer at positions %b modulo 4 only", covered));
      for (int c = 0; c < CHANNELS; c++)
        if (mask[c] && matched_valid[c] == 0) fail($sformatf("channel %0d gave no valid record", c));
      expect_reg(ADDR_ERROR, 32'h0, '1, "ERROR after the clock stops");
    endtask

    task test_track_reset();
      logic [31:0] value;
      logic [47:0] mask;
      int          g;
      int          first;
      int          aborted;

      mask = block_channel_mask(8);
      block_channels(8, 2);
      start_tracking(mask, 32'h0);
      for (int b = 0; b < 2; b++) quiet_window();
      drain_ring();

      // tracking reset in the middle of the block's passes; the block under
      // read gives no records, and no tag was polled since it became complete
      wait_phase(1500);
      g = segments - 1;
      aborted = block_number() - 1;
      if (seg_next[g] > aborted) fail("track reset: block under read already modelled");
      block_skip[g][aborted] = 1'b1;
      ctrl = ctrl | CTRL_TRK_RST;
      reg_write(ADDR_CTRL, ctrl);
      expect_reg(ADDR_DUMP_LEVEL, 32'h0, '1, "DUMP_LEVEL in the frame after TRK_RST");
      expect_reg(ADDR_DUMP_WINDOW, 32'h0, '1, "ring window during TRK_RST");
      expect_reg(ADDR_STATUS, STATUS_RING_EMPTY, STATUS_RING_EMPTY | STATUS_LANES_BUSY, "STATUS during TRK_RST");
      expect_reg(ADDR_BLOCK_COUNT, 32'h0, '1, "BLOCK_COUNT during TRK_RST");

      // the pass cut short leaves channel states unknown, so all restart
      write_mask(ADDR_CH_RESTART0, mask);
      service_until_phase(1900);

      // release mid-block: the block now filling is the first processed
      service_until_phase(2046);
      first = block_number();
      for (int b = aborted; b < first; b++) block_skip[g][b] = 1'b1;
      schedule(g, first, CHANGE_RESTART, 0, 0, 64'(mask));
      ctrl = ctrl & ~CTRL_TRK_RST;
      reg_write(ADDR_CTRL, ctrl);
      expect_reg(ADDR_CTRL, 32'h0, '1, "CTRL read in the frame after the release");
      for (int b = 0; b < 3; b++) quiet_window();
      expect_reg(ADDR_BLOCK_COUNT, 32'd2, '1, "BLOCK_COUNT two blocks after TRK_RST");
      finish_tracking();
      for (int c = 0; c < CHANNELS; c++)
        if (mask[c] && matched_valid[c] == 0) fail($sformatf("channel %0d gave no valid record", c));
    endtask

    // ===========================================================================
    // Test: SPI frames
    // ===========================================================================

    function void check_words(input string name, input logic [31:0] got [$],
                                        input logic [31:0] want [$]);
      if (got.size() != want.size()) begin
        fail($sformatf("%s: %0d words read, %0d expected", name, got.size(), want.size()));
        return;
      end
      foreach (want[i])
        if (got[i] !== want[i]) fail($sformatf("%s: word %0d reads %08h, expected %08h", name, i, got[i], want[i]));
    endfunction

    // A write stopped after bit 36 goes through shift mode, where rst_n low
    // or spi_cs_n high must leave the frame decoder alone, and is finished in
    // functional mode. The scan clocks stay low, so no flop changes.
    task shift_during_frame(input logic [15:0] address, input logic [31:0] data, input logic by_select);
      logic bits [$];
      logic seen [$];
      push_field(bits, 32'h02, 8);
      push_field(bits, 32'(address), 16);
      push_field(bits, data, 32);
      spi_pause_bit    = 36;
      spi_pause_length = 400.0;
      fork
        spi_shift(bits, seen);
        begin
          while (spi_rising_edges != 37) #1;
          #(spi_half_period + 20.0);
          bench_test_mode = 1'b1;
          #20;
          bench_scan_en = 1'b1;
          #20;
          if (by_select) spi_cs_force = 1'b1;
          else bench_rst_n = 1'b0;
          #100;
          spi_cs_force = 1'b0;
          bench_rst_n  = 1'b1;
          #20;
          bench_scan_en = 1'b0;
          #20;
          bench_test_mode = 1'b0;
        end
      join
      spi_pause_bit = -1;
    endtask

    task test_spi();
      logic [31:0] settings [$];
      logic [31:0] table_words [$];
      logic [31:0] state_words [$];
      logic [31:0] back [$];
      logic        bits [$];
      logic        seen [$];

      // earliest legal rise of spi_cs_n, single and burst writes
      spi_cs_rise = 0.0;
      reg_write(ADDR_IRQ_ENABLE, 32'h00000015);
      reg_write(ADDR_DUMP_IRQ_LEVEL, 32'h000002A5);
      reg_write(ADDR_TP_CTRL, 32'h0000002A);
      settings = '{32'h01234567, 32'h89ABCDEF, 32'h00C0FFEE, 32'h7FFFFFFF, 32'h00000055};
      spi_write(ADDR_FILT_Q11, settings);
      table_words = '{32'h11111111, 32'h22222222, 32'h33333333, 32'h0000FFFF,
                      32'hA5A5A5A5, 32'h5A5A5A5A, 32'hDEADBEEF, 32'h0000BEEF};
      spi_write(ADDR_DELAY_TABLE + 16'd8, table_words);
      state_words = '{32'h0F0F0F0F, 32'hF0F0F0F0, 32'h12121212, 32'h34343434};
      spi_write(state_address(13, 2, 0), state_words);
      spi_cs_rise = 5.0;

      expect_reg(ADDR_IRQ_ENABLE, 32'h15, '1, "IRQ_ENABLE");
      expect_reg(ADDR_DUMP_IRQ_LEVEL, 32'h2A5, '1, "DUMP_IRQ_LEVEL");
      expect_reg(ADDR_TP_CTRL, 32'h2A, '1, "TP_CTRL");
      spi_read(ADDR_FILT_Q11, 5, back);
      check_words("filter settings", back, settings);

      // FILT_CTRL read back after a write elsewhere has changed the bus data;
      // RESET reads 0
      reg_write(ADDR_FILT_CTRL, 32'h0000003A);
      reg_write(ADDR_FILT_SLEW_MAX, settings[4]);
      spi_read(ADDR_FILT_CTRL, 2, back);
      check_words("FILT_CTRL and FILT_Q11", back, '{32'h0000001A, settings[0]});
      expect_reg(ADDR_FILT_CTRL, 32'h0000001A, '1, "FILT_CTRL read again");
      reg_write(ADDR_FILT_CTRL, 32'h0);
      spi_read(ADDR_DELAY_TABLE + 16'd8, 8, back);
      check_words("delay table", back, table_words);
      spi_read(state_address(13, 2, 0), 4, back);
      check_words("lane state", back, state_words);

      // spi_cs_n raised mid-word: the partial word is dropped
      bits.delete();
      push_field(bits, 32'h02, 8);
      push_field(bits, 32'(ADDR_PPS_WIDTH), 16);
      push_field(bits, 32'hCAFEBABE, 31);
      spi_shift(bits, seen);
      expect_reg(ADDR_PPS_WIDTH, 32'h1999999A, '1, "PPS_WIDTH after a 31-bit word");
      bits.delete();
      push_field(bits, 32'h02, 8);
      push_field(bits, 32'(ADDR_FILT_Q11), 16);
      push_field(bits, 32'h00000777, 32);
      push_field(bits, 32'hFFFFFFFF, 17);
      spi_shift(bits, seen);
      expect_reg(ADDR_FILT_Q11, 32'h777, '1, "FILT_Q11, the whole word of a cut burst");
      expect_reg(ADDR_FILT_Q22, 32'h89ABCDEF, '1, "FILT_Q22, the partial word of a cut burst");
      bits.delete();
      push_field(bits, 32'h02, 8);
      push_field(bits, 32'(ADDR_TP_CTRL), 12);
      spi_shift(bits, seen);
      expect_reg(ADDR_TP_CTRL, 32'h2A, '1, "TP_CTRL after a cut address");

      // other commands, unlisted and read-only addresses
      bits.delete();
      push_field(bits, 32'h06, 8);
      push_field(bits, 32'(ADDR_TP_CTRL), 16);
      push_field(bits, 32'h00000011, 32);
      spi_shift(bits, seen);
      expect_reg(ADDR_TP_CTRL, 32'h2A, '1, "TP_CTRL after command 0x06");
      reg_write(16'h00FF, 32'h12345678);
      expect_reg(16'h00FF, 32'h0, '1, "unlisted address 0x00FF");
      reg_write(16'h0800, 32'h12345678);
      expect_reg(16'h0800, 32'h0, '1, "unlisted address 0x0800");
      reg_write(ADDR_ID, 32'h0);
      expect_reg(ADDR_ID, 32'h564F4C41, '1, "ID after a write");
      reg_write(ADDR_CTRL, 32'hFFFFFFE3);
      expect_reg(ADDR_CTRL, 32'h00000003, '1, "CTRL unlisted bits");
      reg_write(ADDR_CTRL, 32'h3);

      // slow clock, stopped in mid-frame
      spi_half_period = 400.0;
      reg_write(ADDR_PPS_WIDTH, 32'h0FEDCBA9);
      spi_half_period = 25.0;
      expect_reg(ADDR_PPS_WIDTH, 32'h0FEDCBA9, '1, "PPS_WIDTH written at 1.25 MHz");
      spi_half_period = 400.0;
      expect_reg(ADDR_TP_CTRL, 32'h2A, '1, "TP_CTRL read at 1.25 MHz");
      spi_half_period = 25.0;
      spi_pause_bit    = 30;
      spi_pause_length = 3000.0;
      reg_write(ADDR_DUMP_IRQ_LEVEL, 32'h00000123);
      spi_pause_bit    = -1;
      expect_reg(ADDR_DUMP_IRQ_LEVEL, 32'h123, '1, "DUMP_IRQ_LEVEL written with the clock stopped");

      // reads of every kind of target in one burst
      spi_read(ADDR_ID, 3, back);
      check_words("ID, CONFIG and CTRL", back, '{32'h564F4C41, 32'h00003008, 32'h00000003});

      // frame resets held off in shift
      shift_during_frame(ADDR_PPS_WIDTH, 32'h2468ACE1, 1'b0);
      expect_reg(ADDR_PPS_WIDTH, 32'h2468ACE1, '1, "PPS_WIDTH written across rst_n low in shift");
      shift_during_frame(ADDR_DUMP_IRQ_LEVEL, 32'h0000015A, 1'b1);
      expect_reg(ADDR_DUMP_IRQ_LEVEL, 32'h15A, '1, "DUMP_IRQ_LEVEL written across spi_cs_n high in shift");
      expect_reg(ADDR_TP_CTRL, 32'h2A, '1, "TP_CTRL after the frames through shift");
    endtask

    // ===========================================================================
    // Test: time scale, 1PPS and time pulse
    // ===========================================================================

    // Checks every edge from index first on against an exact spacing in
    // cycles times 2^32. The output latency is a fixed number of cycles, so
    // the span from the first edge to edge n must be the floor or ceiling of
    // n spacings, which also catches a rate error below one cycle an edge.
    function void check_spacing(longint edges [$], int first, longint unsigned spacing_q32,
                                int step, string name);
      longint low;
      longint span;
      if (edges.size() < first + 2 * step) begin
        fail($sformatf("%s: only %0d edges", name, edges.size()));
        return;
      end
      for (int i = first + step; i < edges.size(); i += step) begin
        span = edges[i] - edges[first];
        low  = longint'((64'((i - first) / step) * spacing_q32) >> 32);
        if (span < low || span > low + 1)
          fail($sformatf("%s: edge %0d at %0d cycles after the first, model %0.3f", name, i, span,
                         real'((i - first) / step) * real'(spacing_q32) / 4294967296.0));
      end
    endfunction

    task test_timescale();
      logic [31:0] value;
      logic [31:0] seconds;
      logic [63:0] increment;
      logic [31:0] step;
      logic [31:0] fraction;
      longint      start;
      longint unsigned spacing;
      int          first;

      expect_reg(ADDR_TS_INC_HI, 32'h24, '1, "TS_INC_HI");
      expect_reg(ADDR_TS_INC_LO, 32'h8D8BB779, '1, "TS_INC_LO");
      expect_reg(ADDR_PPS_WIDTH, 32'h1999999A, '1, "PPS_WIDTH");
      expect_reg(ADDR_TP_CTRL, 32'h1F, '1, "TP_CTRL");

      // A fast rate whose low word moves the second by two cycles. A host
      // step brings the next second close, so that one interval is measured.
      reg_write(ADDR_PPS_WIDTH, 32'h40000000);
      reg_write(ADDR_TP_CTRL, 32'd28);
      increment = {32'd46000, 32'hFFFFFFFF};
      reg_write(ADDR_TS_INC_LO, increment[31:0]);
      reg_write(ADDR_TS_INC_HI, increment[63:32]);
      ctrl = ctrl | CTRL_PPS_EN | CTRL_TP_EN;
      reg_write(ADDR_CTRL, ctrl);
      reg_read(ADDR_TS_SEC, seconds);
      reg_read(ADDR_TS_FRAC, value);
      step = 32'(64'h100000000 - 64'(value) - 64'd4000 * 64'd46001);
      reg_write(ADDR_TS_STEP_SEC, 32'h0);
      reg_write(ADDR_TS_STEP_FRAC, step);
      reg_write(ADDR_TS_STEP_GO, 32'h1);
      pps_rise.delete();
      pps_fall.delete();
      tp_edge.delete();
      start = cycle;
      while (pps_rise.size() < 2 && cycle - start < 200000) wait_cycles(500);
      if (pps_rise.size() > 0 && pps_rise[0] - start > 20000)
        fail($sformatf("first 1PPS %0d cycles after the step, expected about 3,000", pps_rise[0] - start));
      wait_cycles(200);

      spacing = cycles_per_second_q32(increment);
      check_spacing(pps_rise, 0, spacing, 1, "1PPS");
      check_spacing(tp_edge, 1, spacing >> 4, 1, "time pulse");
      for (int i = 0; i < pps_rise.size() && i < pps_fall.size(); i++) begin
        if (pps_fall[i] < pps_rise[i]) continue;
        if ((pps_fall[i] - pps_rise[i]) < longint'(spacing >> 34) - 3 ||
            (pps_fall[i] - pps_rise[i]) > longint'(spacing >> 34) + 3)
          fail($sformatf("1PPS high for %0d cycles, model %0d", pps_fall[i] - pps_rise[i], spacing >> 34));
      end

      // the seconds counter follows the pulses
      reg_read(ADDR_TS_SEC, seconds);
      reg_read(ADDR_TS_FRAC, value);
      if (seconds < 2 || seconds > 3) fail($sformatf("TS_SEC %0d after two pulses", seconds));

      // A host step into the start of the next second makes a pulse at once.
      // The step is aimed 2,000 cycles past the second, and the three frames
      // before it lands take about 1,000 cycles.
      while (pin_pps_out) wait_cycles(50);
      reg_read(ADDR_TS_SEC, seconds);
      reg_read(ADDR_TS_FRAC, value);
      step = 32'(64'h100000000 - 64'(value) - 64'd1000 * 64'd46001 + 64'd2000 * 64'd46001);
      reg_write(ADDR_TS_STEP_SEC, 32'h0);
      reg_write(ADDR_TS_STEP_FRAC, step);
      pps_rise.delete();
      reg_write(ADDR_TS_STEP_GO, 32'd1);
      start = cycle;
      wait_cycles(40);
      reg_read(ADDR_TS_SEC, value);
      reg_read(ADDR_TS_FRAC, fraction);
      if (pps_rise.size() != 1)
        fail($sformatf("%0d 1PPS rises within 40 cycles of a step over the second, to %0d.%08h",
                       pps_rise.size(), value, fraction));
      if (value != seconds + 1)
        fail($sformatf("TS_SEC %0d after a step over the second from %0d", value, seconds));

      // outputs low with their enables off
      ctrl = ctrl & ~(CTRL_PPS_EN | CTRL_TP_EN);
      reg_write(ADDR_CTRL, ctrl);
      wait_cycles(10);
      tp_edge.delete();
      pps_rise.delete();
      wait_cycles(12000);
      if (pin_pps_out || pin_tp_out || pps_rise.size() != 0 || tp_edge.size() != 0)
        fail("1PPS or time pulse active with its enable off");

      pps_latency();
    endtask

    // ===========================================================================
    // 1PPS latency
    // ===========================================================================

    logic [95:0] ts_offset;

    // Time scale after core edge n at the reset increment. The second stage
    // of the reset synchronizer rises at edge release_cycle + 2, and the first
    // increment is added at the next edge.
    function logic [95:0] ts_model(longint at);
      return 96'(at - release_cycle - 2) * 96'(ts_increment) + ts_offset;
    endfunction

    // First edge after which the seconds field reads the given second
    function longint rollover_edge(logic [31:0] second);
      logic [127:0] distance;
      distance = (128'(second) << 64) - 128'(ts_offset);
      return release_cycle + 2 + longint'((distance + 128'(ts_increment) - 128'd1) / 128'(ts_increment));
    endfunction

    // Host steps bring each of three seconds about 3,000 cycles ahead, and the
    // rise of pps_out is timed against the model's rollover. A step adds the
    // same amount whichever cycle it lands in, so the model needs only its
    // value. pps_out is read a quarter period after each edge.
    task pps_latency();
      logic [95:0] aim;
      logic [95:0] earlier;
      logic [95:0] later;
      logic [63:0] step;
      longint      rollover;
      longint      rise;
      longint      seen;
      int          latency;
      int          least;
      int          most;

      chip_reset(1'b1);
      ts_offset = '0;
      reg_write(ADDR_PPS_WIDTH, 32'd2000);
      ctrl = ctrl | CTRL_PPS_EN;
      reg_write(ADDR_CTRL, ctrl);
      least = 1000;
      most  = -1000;
      for (int second = 1; second <= 3; second++) begin
        aim  = ts_model(cycle + 3000);
        step = {32'(second), 32'h0} - aim[95:32];
        reg_write(ADDR_TS_STEP_SEC, step[63:32]);
        reg_write(ADDR_TS_STEP_FRAC, step[31:0]);
        reg_write(ADDR_TS_STEP_GO, 32'h1);
        ts_offset = ts_offset + {step, 32'h0};
        rollover  = rollover_edge(32'(second));
        earlier   = ts_model(rollover - 1);
        later     = ts_model(rollover);
        if (later[95:64] != 32'(second) || earlier[95:64] != 32'(second - 1))
          fail($sformatf("1PPS model: seconds %0d and %0d at edges %0d and %0d", earlier[95:64], later[95:64],
                         rollover - 1, rollover));
        if (rollover < cycle + 100) fail($sformatf("1PPS: second %0d rolls over before the step is done", second));

        rise = -1;
        while (cycle < rollover + 20) begin
          seen = cycle;
          wait (cycle != seen);
          #(core_period / 4.0);
          if (pin_pps_out && rise < 0) rise = cycle;
        end
        if (rise < 0) begin
          fail($sformatf("1PPS: no rise within 20 cycles of second %0d at edge %0d", second, rollover));
          continue;
        end
        latency = int'(rise - rollover);
        $display("second %0d at edge %0d, pps_out rises at edge %0d", second, rollover, rise);
        if (latency < least) least = latency;
        if (latency > most) most = latency;
      end

      $display("BENCH latency pps cycles=%0d min=%0d max=%0d rollovers=3 (limit 3)", most, least, most);
      if (least < 0 || most > 3) begin
        fail($sformatf("1PPS %0d to %0d cycles after the seconds rollover, limit 0 to 3", least, most));
        $error("1PPS latency %0d to %0d cycles outside 0 to 3", least, most);
      end
    endtask

    // ===========================================================================
    // Test: epochs on pass and block boundaries
    // ===========================================================================

    localparam int LONE_CHANNEL = 6 * (LANES - 1) + 4;

    task test_boundary();
      logic [63:0] words [5];
      logic [47:0] mask;
      int          c;
      int          epoch;

      // Slots 0 and 2 on the last sample of their pass, slots 1 and 3 on the
      // first; slot 2 of odd lanes on sample 7. A frame of eight epochs that
      // starts at count 6 gives each channel one record, in block 1.
      mask = slot_mask(4);
      for (int lane = 0; lane < LANES; lane++) begin
        for (int slot = 0; slot < 4; slot++) begin
          c = 6 * lane + slot;
          epoch = (slot % 2 == 0) ? 4091 : 0;
          if (slot == 2 && lane[0]) epoch = 7;
          if (slot % 2 == 0)
            channel_words(c, 1'b0, c % 37 + 1, 32'h80000000, 32'h0A000000 + 32'(c * 32'h00300001),
                          B1_LENGTH, epoch, 20, 2, 8, 6, 1'b0, words);
          else
            channel_words(c, 1'b1, 0, 32'h40000000, 32'h15000000 - 32'(c * 32'h00211111), 1023,
                          epoch, 20, 2, 8, 6, 1'b0, words);
          setup_channel(c, words);
        end
      end

      // Lane 7 alone in slot 4, with a record every 512 samples, so that the
      // record arbiter meets the lane it served last as the only request
      channel_words(LONE_CHANNEL, 1'b1, 0, 32'h80000000, 32'h13572468, 64, 40, 4, 2, 0, 0, 1'b0, words);
      setup_channel(LONE_CHANNEL, words);
      start_tracking(mask | channel_bit(LONE_CHANNEL), 32'h0);
      for (int b = 0; b < 3; b++) quiet_window();
      finish_tracking();
      if (matched_valid[LONE_CHANNEL] < 2 * (BLOCK_SAMPLES / 512))
        fail($sformatf("channel %0d gave %0d valid records", LONE_CHANNEL, matched_valid[LONE_CHANNEL]));
      for (int c = 0; c < CHANNELS; c++)
        if (mask[c] && matched_valid[c] != 1)
          fail($sformatf("channel %0d gave %0d valid records", c, matched_valid[c]));
      expect_reg(ADDR_ERROR, 32'h0, '1, "ERROR after boundary epochs");
    endtask

    // ===========================================================================
    // Test: memory BIST
    // ===========================================================================

    task test_bist();
      logic [31:0] value;

      block_channels(4, 1);
      start_tracking(block_channel_mask(4), 32'h0);
      quiet_window();
      service_until_phase(1500);
      reg_write(ADDR_BIST_CTRL, 32'h1);
      expect_reg(ADDR_ERROR, ERROR_BIST_REFUSED, '1, "ERROR after BIST during tracking");
      expect_reg(ADDR_BIST_STATUS, 32'h0, '1, "BIST_STATUS after a refused start");
      expect_reg(ADDR_STATUS, STATUS_LANES_BUSY, STATUS_BIST_BUSY | STATUS_LANES_BUSY,
                 "STATUS after a refused start");

      // refused with the filter enabled, accepted after both soft resets
      ctrl = CTRL_SMP_RST | CTRL_TRK_RST | CTRL_FILT_EN;
      reg_write(ADDR_CTRL, ctrl);
      reg_write(ADDR_ERROR, '1);
      reg_write(ADDR_BIST_CTRL, 32'h1);
      expect_reg(ADDR_ERROR, ERROR_BIST_REFUSED, '1, "ERROR after BIST with FILT_EN");
      ctrl = CTRL_SMP_RST | CTRL_TRK_RST;
      reg_write(ADDR_CTRL, ctrl);
      reg_write(ADDR_ERROR, '1);
      wait_cycles(500);
      reg_write(ADDR_IRQ_STATUS, '1);
      reg_write(ADDR_IRQ_ENABLE, 32'h08);
      reg_write(ADDR_BIST_CTRL, 32'h1);
      expect_reg(ADDR_STATUS, STATUS_BIST_BUSY, STATUS_BIST_BUSY, "STATUS.BIST_BUSY");
      expect_reg(ADDR_BIST_STATUS, 32'h1, 32'h3, "BIST_STATUS while busy");
      expect_reg(state_address(0, 0, 0), 32'h0, '1, "lane state read during BIST");
      expect_reg(ADDR_ERROR, ERROR_BIST_ACCESS, '1, "ERROR after a macro access during BIST");
      reg_write(ADDR_DELAY_TABLE, 32'h12345678);
      wait_bist(value);
      if (value != 32'h2) fail($sformatf("BIST_STATUS %08h at the end", value));
      if (!pin_host_irq) fail("pin_host_irq low after BIST with its interrupt enabled");
      expect_reg(ADDR_IRQ_STATUS, 32'h08, 32'h08, "IRQ_STATUS.BIST");
      expect_reg(ADDR_DELAY_TABLE, 32'h0, '1, "delay table after BIST");
      expect_reg(state_address(20, 3, 1), 32'h0, '1, "lane state after BIST");
      reg_write(ADDR_IRQ_STATUS, '1);
      reg_write(ADDR_ERROR, '1);
      wait_cycles(4);
      if (pin_host_irq) fail("pin_host_irq high after IRQ_STATUS was cleared");

      // the chip tracks again
      model_init();
      block_channels(4, 1);
      start_tracking(block_channel_mask(4), 32'h0);
      for (int b = 0; b < 2; b++) quiet_window();
      finish_tracking();
      if (channels_valid() < 4) fail("no valid records after BIST");

      // again, with the macros' read registers still holding tracking data
      ctrl = CTRL_SMP_RST | CTRL_TRK_RST;
      reg_write(ADDR_CTRL, ctrl);
      reg_write(ADDR_BIST_CTRL, 32'h1);
      wait_bist(value);
      if (value != 32'h2) fail($sformatf("BIST_STATUS %08h at the end of a second run after tracking", value));
      expect_reg(ADDR_ERROR, 32'h0, '1, "ERROR after the second BIST run");
    endtask

    task wait_bist(output logic [31:0] value);
      int guard;
      guard = 0;
      do begin
        wait_cycles(500);
        reg_read(ADDR_BIST_STATUS, value);
        guard++;
      end while (value[0] && guard < 40);
    endtask

    // ===========================================================================
    // Test: dump-ring overflow
    // ===========================================================================

    task test_overflow();
      logic [63:0] words [5];
      logic [47:0] mask;
      int          c;

      // Sixteen channels with a record every 256 samples fill the ring in one
      // pass.
      mask = slot_mask(2);
      for (int lane = 0; lane < LANES; lane++) begin
        for (int slot = 0; slot < 2; slot++) begin
          c = 6 * lane + slot;
          channel_words(c, 1'b1, 0, 32'h80000000, 32'h0E000000 + 32'(c * 32'h01000193), 128,
                        100 + (c * 37) % 150, 1, 3, 0, 0, 1'b0, words);
          setup_channel(c, words);
        end
      end
      reg_write(ADDR_IRQ_ENABLE, 32'h01);
      reg_write(ADDR_DUMP_IRQ_LEVEL, 32'd300);
      lossy = 1'b1;
      start_tracking(mask, 32'h0);
      for (int b = 0; b < 2; b++) quiet_window();

      // Only tags are polled while the next pass fills the ring, so it stops
      // at 85 whole records with two words free.
      poll_until_phase(2000);
      expect_reg(ADDR_ERROR, ERROR_DUMP_OVERFLOW, '1, "ERROR with the ring overflowing");
      expect_reg(ADDR_DUMP_LEVEL, 32'd510, '1, "DUMP_LEVEL with the ring overflowing");
      if (!pin_host_irq) fail("host_irq low with the ring above DUMP_IRQ_LEVEL");
      finish_lossy(1'b1);
      if (records_matched() < 20) fail($sformatf("only %0d records read", records_matched()));
      reg_write(ADDR_DUMP_CLEAR, 32'h0);
      expect_reg(ADDR_DUMP_DROPS, 32'h0, '1, "DUMP_DROPS after DUMP_CLEAR");
      reg_write(ADDR_ERROR, ERROR_DUMP_OVERFLOW);
      expect_reg(ADDR_ERROR, 32'h0, ERROR_DUMP_OVERFLOW, "ERROR after W1C");
    endtask

    // ===========================================================================
    // Test: short S-band codes and record overrun
    // ===========================================================================

    task short_code_channels(input int chips);
      logic [63:0] words [5];
      int          c;
      for (int lane = 0; lane < LANES; lane++) begin
        c = 6 * lane;
        channel_words(c, 1'b1, 0, 32'h80000000, 32'h11000000 + 32'(lane * 32'h00700007), chips,
                      2 * chips - 1, 1, 0, 0, 0, 1'b0, words);
        setup_channel(c, words);
      end
    endtask

    task test_overrun();
      logic [47:0] mask;
      logic [31:0] value;
      mask = slot_mask(1);

      // 64 samples a code period, all lanes on the same samples
      short_code_channels(32);
      lossy = 1'b1;
      start_tracking(mask, 32'h0);
      for (int b = 0; b < 2; b++) quiet_window();
      finish_lossy(1'b1);
      expect_reg(ADDR_ERROR, 32'h0, ERROR_RECORD_OVERRUN, "ERROR.RECORD_OVERRUN at 64 samples");
      if (overrun_seen != 0) fail("overrun flag in a record at 64 samples");
      if (channels_valid() < LANES) fail($sformatf("%0d lanes gave valid records at 64 samples", channels_valid()));

      // 32 samples a code period overruns the record slots
      ctrl = CTRL_SMP_RST | CTRL_TRK_RST;
      reg_write(ADDR_CTRL, ctrl);
      reg_write(ADDR_ERROR, '1);
      reg_write(ADDR_DUMP_CLEAR, 32'h0);
      model_init();
      overrun_mode = 1'b1;
      short_code_channels(16);
      start_tracking(mask, 32'h0);
      for (int b = 0; b < 2; b++) quiet_window();
      finish_lossy(1'b0);
      expect_reg(ADDR_ERROR, ERROR_RECORD_OVERRUN, ERROR_RECORD_OVERRUN, "ERROR.RECORD_OVERRUN at 32 samples");
      if (overrun_seen == 0) fail("no record with the overrun flag at 32 samples");
    endtask

    // ===========================================================================
    // Test: clock filter, steering and host step
    // ===========================================================================

    filter_state_t filter;
    logic [31:0]   filter_delay [CHANNELS];
    logic [47:0]   filter_period;
    logic [47:0]   filter_select;
    int            filter_shift = 10;

    // Just under one cycle's increment in the filter run (142.8 LSB), and
    // large enough that three slews add up to more than the start tags'
    // uncertainty of one increment
    logic [31:0]   filter_slew_max = 32'd142;
    longint        slew_cycle [3];
    logic [31:0]   slew_amount [3];
    logic [31:0]   slew_trim [3];

    // Core cycle at which the lanes form the record: the pass starts after the
    // division (at most 40 cycles) and a swap and slot wait for each earlier
    // pass, so the estimate is within a few hundred cycles.
    function longint record_cycle(record_t r);
      longint start;
      start = block_start_cycle(r.block + 1);
      if (start < 0) return -1;
      return start + 40 + (r.channel % 6) * 4150 + r.sample;
    endfunction

    task check_filter(input string when);
      logic [31:0] words [$];
      spi_read(ADDR_FILT_PHASE, 4, words);
      if (words[0] != filter.theta || words[1] != filter.phi || words[2] != filter.trim ||
          words[3] != filter.updates)
        fail($sformatf("%s: FILT_PHASE %0d FREQ %0d TRIM %0d UPDATES %0d, model %0d %0d %0d %0d", when,
                       $signed(words[0]), $signed(words[1]), $signed(words[2]), words[3],
                       filter.theta, filter.phi, filter.trim, filter.updates));
      expect_reg(ADDR_FILT_P11, filter.p11, '1, {when, ": FILT_P11"});
    endtask

    task write_delays(input int c);
      logic [31:0] data [$];
      data.push_back(filter_delay[c] - 32'd700);
      data.push_back(filter_delay[c]);
      data.push_back(filter_period[31:0]);
      data.push_back({16'h0, filter_period[47:32]});
      spi_write(ADDR_DELAY_TABLE + 16'(4 * c), data);
    endtask

    // Time-scale advance from the start of block first to the first block
    // after the last slew, against the model's increment, trims, slews and
    // host step. Block starts come from the sample edges, so each end is
    // known to one cycle.
    task check_slews(input int g, input int first, input longint step_cycle, input logic signed [63:0] step);
      longint             start;
      longint             stop;
      longint             from;
      int                 last;
      real                advance;
      real                measured;
      real                tolerance;
      real                slewed;
      logic signed [63:0] trim_increment;

      last = -1;
      while (last < 0) begin
        for (int b = first + 1; b < seg_tags[g]; b++) begin
          if (block_start_cycle(b) > slew_cycle[2] + 100) begin
            last = b;
            break;
          end
        end
        if (last < 0) service();
      end
      start = block_start_cycle(first);
      stop  = block_start_cycle(last);
      if (start < 0 || start > slew_cycle[0] - 100 || start > step_cycle - 100) begin
        fail($sformatf("filter run: block %0d starts at cycle %0d, not before the first slew", first, start));
        return;
      end

      // the trim is zero from the filter reset to the first slew
      advance = 0.0;
      from    = start;
      for (int i = 0; i <= 3; i++) begin
        trim_increment = (i == 0) ? 64'sd0
                                  : (64'($signed(slew_trim[i - 1])) * $signed({32'd0, ts_increment[47:16]})) >>> 24;
        advance += real'((i < 3) ? slew_cycle[i] - from : stop - from) *
                   (real'(ts_increment) - real'(trim_increment)) / 4294967296.0;
        if (i < 3) begin
          advance -= real'($signed(slew_amount[i]));
          from = slew_cycle[i];
        end
      end
      advance += real'(step);

      measured  = real'(seg_tag[g][last] - seg_tag[g][first]);
      tolerance = 2.0 + real'(ts_increment) / 4294967296.0;
      slewed    = real'($signed(slew_amount[0])) + real'($signed(slew_amount[1])) + real'($signed(slew_amount[2]));
      if (slewed < 2.0 * tolerance && slewed > -2.0 * tolerance)
        fail($sformatf("filter run: slews of %0.1f LSB in all are too small to be seen in the start tags", slewed));
      $display("time scale from block %0d to %0d: %0.1f LSB, model %0.1f with slews %0d %0d %0d", first, last,
               measured, advance, $signed(slew_amount[0]), $signed(slew_amount[1]), $signed(slew_amount[2]));
      if (measured > advance + tolerance || measured < advance - tolerance)
        fail($sformatf("time scale moved %0.1f LSB from block %0d to %0d, model %0.1f within %0.1f", measured,
                       first, last, advance, tolerance));
    endtask

    task test_filter();
      logic [63:0]        words [5];
      logic [63:0]        increment;
      logic [63:0]        tag;
      longint             interval_cycles;
      longint             phase;
      longint             target;
      longint             end_cycle;
      longint             measure_cycle;
      longint             step_cycle;
      int                 first_block;
      int                 boundary_sample;
      int                 slot;
      int                 sample;
      int                 channel [3];
      int                 seen;
      int                 used;
      int                 g;
      logic signed [31:0] z;

      // an interval of 2^-10 s lasts one block
      interval_cycles = longint'(real'(BLOCK_SAMPLES) * 61.09 / core_period);
      increment = 64'((128'(1) << 54) * 128'(1000000) /
                      128'(longint'(real'(BLOCK_SAMPLES) * 61.09 / core_period * 1.0e6)));
      ts_increment = increment;
      set_nominal_duration();
      reg_write(ADDR_TS_INC_LO, increment[31:0]);
      reg_write(ADDR_TS_INC_HI, increment[63:32]);
      filter_period = 48'd281474976711;

      // Interval ends keep their place in the block, so the first start tag
      // gives it, and the selected epochs are put half an interval away.
      start_tracking('0, 32'h0);
      keep_modelled = 1'b1;
      g = segments - 1;
      while (seg_tags[g] == 0) poll_tag();
      tag    = seg_tag[g][0];
      phase  = longint'(((64'd1 << 22) - (tag & ((64'd1 << 22) - 1))) * 64'd4294967296 / increment);
      target = (phase + interval_cycles / 2) % interval_cycles;
      if (target > 24000) target -= 6000;
      slot   = int'((target - 100) / 4150);
      if (slot > 5) slot = 5;
      sample = int'(target - 40 - slot * 4150);
      if (sample < 100 || sample > 4000) fail($sformatf("filter run: no slot for cycle %0d", target));
      boundary_sample = int'(real'(phase) * core_period / 61.09) % BLOCK_SAMPLES;
      $display("interval ends %0d cycles into a block, epochs on slot %0d sample %0d", phase, slot, sample);

      // lanes 0, 1 and 6 on that slot, lane 1 two-way
      filter_select = '0;
      channel = '{slot, 6 + slot, 36 + slot};
      foreach (channel[i]) begin
        filter_select = filter_select | channel_bit(channel[i]);
        filter_delay[channel[i]] = 32'd1000 + 32'(channel[i] * 4099);
        channel_words(channel[i], 1'b0, 5 + i, 32'h80000000, 32'h12345678 + 32'(i), B1_LENGTH, sample + 30 * i,
                      1, 1, 0, 0, 1'(i == 1), words);
        write_channel(channel[i], words);
        write_delays(channel[i]);
      end
      write_mask(ADDR_FILT_SEL0, filter_select);
      reg_write(ADDR_FILT_SLEW_MAX, filter_slew_max);
      quiet_window();
      foreach (channel[i])
        for (int w = 0; w < 5; w++) schedule(g, quiet_block, CHANGE_WORD, channel[i], w, host_words[channel[i]][w]);
      schedule(g, quiet_block, CHANGE_ENABLE, 0, 0, 64'(filter_select));
      schedule(g, quiet_block, CHANGE_RESTART, 0, 0, 64'(filter_select));
      write_mask(ADDR_CH_ENABLE0, filter_select);
      write_mask(ADDR_CH_RESTART0, filter_select);
      if (!quiet_room(0)) fail("filter run: quiet window too short");

      // filter on and reset a quarter interval after an end
      reg_write(ADDR_IRQ_STATUS, '1);
      reg_write(ADDR_IRQ_ENABLE, 32'h04);
      service_until_phase((boundary_sample + 1023) % BLOCK_SAMPLES);
      reg_write(ADDR_FILT_CTRL, 32'h30 | 32'(filter_shift));
      ctrl = ctrl | CTRL_FILT_EN;
      reg_write(ADDR_CTRL, ctrl);
      filter = filter_reset(32'h00100000, 32'h00010000);
      end_cycle = cycle;
      first_block = seg_tags[g] - 1;
      modelled.delete();
      irq_rise.delete();
      seen = 0;
      step_cycle = -1;

      // three interval ends
      while (seen < 3) begin
        service();
        if (irq_rise.size() == 0) continue;
        wait_cycles(450);
        poll_tag();
        sync_model();
        used = 0;
        while (modelled.size() > 0) begin
          measure_cycle = record_cycle(modelled[0]);
          if (measure_cycle < 0 || measure_cycle > irq_rise[0]) break;
          if (measure_cycle > end_cycle) begin
            if (measure_cycle > irq_rise[0] - 2000 || measure_cycle < end_cycle + 1500)
              fail($sformatf("filter run: record at cycle %0d too near an interval end", measure_cycle));
            if (filter_select[modelled[0].channel] && !modelled[0].word[0][25] &&
                (step_cycle < 0 || measure_cycle > step_cycle)) begin
              z = filter_measure({modelled[0].word[4], modelled[0].word[5]},
                                 (modelled[0].channel == channel[1]) ? filter_delay[modelled[0].channel]
                                                                     : filter_delay[modelled[0].channel] - 32'd700,
                                 filter_period);
              filter_add(filter, z);
              used++;
            end
          end
          void'(modelled.pop_front());
        end
        filter_interval(filter, filter_shift, 32'h100, 32'h10, 1'b1, filter_slew_max);
        slew_cycle[seen]  = irq_rise[0];
        slew_amount[seen] = filter.slew;
        slew_trim[seen]   = filter.trim;
        end_cycle = irq_rise[0];
        void'(irq_rise.pop_front());
        reg_write(ADDR_IRQ_STATUS, 32'h04);
        check_filter($sformatf("interval %0d with %0d measurements", seen, used));
        seen++;

        // host step three quarters into the second interval
        if (seen == 1) begin
          service_until_phase((boundary_sample + 3069) % BLOCK_SAMPLES);
          block_stepped[g][block_number()] = 1'b1;
          reg_write(ADDR_TS_STEP_SEC, 32'h0);
          reg_write(ADDR_TS_STEP_FRAC, 32'd12345);
          duration_check = 1'b0;
          reg_write(ADDR_TS_STEP_GO, 32'h1);
          step_cycle = cycle;
          filter_step(filter, 64'sd12345);
          expect_reg(ADDR_FILT_PHASE, filter.theta, '1, "FILT_PHASE after the host step");
        end
      end
      expect_reg(ADDR_FILT_DROPS, 32'h0, '1, "FILT_DROPS");
      keep_modelled = 1'b0;
      check_slews(g, first_block, step_cycle, 64'sd12345);
      finish_tracking();
    endtask

    // =========================================================================
    // Run selection
    // =========================================================================

    task run(input string test_name);
      set_nominal_duration();
      model_init();
      chip_reset();
      case (test_name)
        "workload":     test_workload();
        "chip_reset":   test_chip_reset();
        "sample_reset": test_sample_reset();
        "track_reset":  test_track_reset();
        "spi":          test_spi();
        "timescale":    test_timescale();
        "boundary":     test_boundary();
        "bist":         test_bist();
        "overflow":     test_overflow();
        "overrun":      test_overrun();
        "filter":       test_filter();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase
      if (tag_records > 0) report_tag_capture();
    endtask

    // The capture delay itself lies inside the chip, so the bench gives the
    // sample whose time each tag holds, against the epoch's own sample
    function void report_tag_capture();
      $display("BENCH latency epoch_to_tag offset_min=%0d offset_max=%0d records=%0d lanes=%0d (limit 6, constant)",
               tag_offset_min, tag_offset_max, tag_records, $countones(tag_lanes));
      if (tag_offset_min != 0 || tag_offset_max != 0) begin
        fail($sformatf("tags taken %0d to %0d samples from their epochs", tag_offset_min, tag_offset_max));
        $error("epoch to tag capture offset %0d to %0d cycles, not 0", tag_offset_min, tag_offset_max);
      end
    endfunction
  endclass

endpackage
