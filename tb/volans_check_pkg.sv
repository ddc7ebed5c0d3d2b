// =============================================================================
// volans_check_pkg.sv
// Register map, model driver and record checker
// =============================================================================

`timescale 1ns/1ps

package volans_check_pkg;

  import volans_model_pkg::*;

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [15:0] ADDR_ID             = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG         = 16'h0001;
  localparam logic [15:0] ADDR_CTRL           = 16'h0002;
  localparam logic [15:0] ADDR_STATUS         = 16'h0003;
  localparam logic [15:0] ADDR_ERROR          = 16'h0004;
  localparam logic [15:0] ADDR_IRQ_STATUS     = 16'h0005;
  localparam logic [15:0] ADDR_IRQ_ENABLE     = 16'h0006;
  localparam logic [15:0] ADDR_DUMP_IRQ_LEVEL = 16'h0007;
  localparam logic [15:0] ADDR_BLOCK_CYCLES   = 16'h0008;
  localparam logic [15:0] ADDR_BLOCK_COUNT    = 16'h0009;
  localparam logic [15:0] ADDR_BLOCK_TAG_SEC  = 16'h000A;
  localparam logic [15:0] ADDR_BLOCK_TAG_FRAC = 16'h000B;
  localparam logic [15:0] ADDR_DUMP_POP       = 16'h0010;
  localparam logic [15:0] ADDR_DUMP_LEVEL     = 16'h0011;
  localparam logic [15:0] ADDR_DUMP_DROPS     = 16'h0012;
  localparam logic [15:0] ADDR_DUMP_CLEAR     = 16'h0013;
  localparam logic [15:0] ADDR_CH_ENABLE0     = 16'h0018;
  localparam logic [15:0] ADDR_CH_ENABLE1     = 16'h0019;
  localparam logic [15:0] ADDR_CH_RESTART0    = 16'h001A;
  localparam logic [15:0] ADDR_CH_RESTART1    = 16'h001B;
  localparam logic [15:0] ADDR_STALE0         = 16'h001C;
  localparam logic [15:0] ADDR_STALE1         = 16'h001D;
  localparam logic [15:0] ADDR_TS_SEC         = 16'h0020;
  localparam logic [15:0] ADDR_TS_FRAC        = 16'h0021;
  localparam logic [15:0] ADDR_TS_INC_HI      = 16'h0022;
  localparam logic [15:0] ADDR_TS_INC_LO      = 16'h0023;
  localparam logic [15:0] ADDR_TS_STEP_SEC    = 16'h0024;
  localparam logic [15:0] ADDR_TS_STEP_FRAC   = 16'h0025;
  localparam logic [15:0] ADDR_TS_STEP_GO     = 16'h0026;
  localparam logic [15:0] ADDR_PPS_WIDTH      = 16'h0027;
  localparam logic [15:0] ADDR_TP_CTRL        = 16'h0028;
  localparam logic [15:0] ADDR_FILT_CTRL      = 16'h0030;
  localparam logic [15:0] ADDR_FILT_Q11       = 16'h0031;
  localparam logic [15:0] ADDR_FILT_Q22       = 16'h0032;
  localparam logic [15:0] ADDR_FILT_P11_INIT  = 16'h0033;
  localparam logic [15:0] ADDR_FILT_P22_INIT  = 16'h0034;
  localparam logic [15:0] ADDR_FILT_SLEW_MAX  = 16'h0035;
  localparam logic [15:0] ADDR_FILT_PHASE     = 16'h0036;
  localparam logic [15:0] ADDR_FILT_FREQ      = 16'h0037;
  localparam logic [15:0] ADDR_FILT_TRIM      = 16'h0038;
  localparam logic [15:0] ADDR_FILT_UPDATES   = 16'h0039;
  localparam logic [15:0] ADDR_FILT_DROPS     = 16'h003A;
  localparam logic [15:0] ADDR_FILT_SEL0      = 16'h003B;
  localparam logic [15:0] ADDR_FILT_SEL1      = 16'h003C;
  localparam logic [15:0] ADDR_FILT_P11       = 16'h003D;
  localparam logic [15:0] ADDR_BIST_CTRL      = 16'h0040;
  localparam logic [15:0] ADDR_BIST_STATUS    = 16'h0041;
  localparam logic [15:0] ADDR_DUMP_WINDOW    = 16'h0200;
  localparam logic [15:0] ADDR_DELAY_TABLE    = 16'h0400;
  localparam logic [15:0] ADDR_LANE_STATE     = 16'h1000;

  localparam logic [31:0] CTRL_SMP_RST = 32'h01;
  localparam logic [31:0] CTRL_TRK_RST = 32'h02;
  localparam logic [31:0] CTRL_FILT_EN = 32'h04;
  localparam logic [31:0] CTRL_PPS_EN  = 32'h08;
  localparam logic [31:0] CTRL_TP_EN   = 32'h10;

  localparam logic [31:0] ERROR_DUMP_OVERFLOW  = 32'h01;
  localparam logic [31:0] ERROR_RECORD_OVERRUN = 32'h02;
  localparam logic [31:0] ERROR_FILT_DROP      = 32'h04;
  localparam logic [31:0] ERROR_BIST_REFUSED   = 32'h08;
  localparam logic [31:0] ERROR_BIST_ACCESS    = 32'h10;

  localparam logic [31:0] STATUS_BIST_BUSY  = 32'h01;
  localparam logic [31:0] STATUS_FILT_BUSY  = 32'h02;
  localparam logic [31:0] STATUS_LANES_BUSY = 32'h04;
  localparam logic [31:0] STATUS_RING_EMPTY = 32'h08;

  // Masks are built from shifts, because the simulator drops a bit write
  // into a 48-bit vector through an index it cannot bound.
  function automatic logic [47:0] channel_bit(int channel);
    return 48'd1 << channel;
  endfunction

  function automatic logic [15:0] state_address(int channel, int word, int half);
    return ADDR_LANE_STATE + 16'(32'h80 * (channel / 6) + 2 * (10 * (channel % 6) + word) + half);
  endfunction

  // ===========================================================================
  // Clock and pins
  // ===========================================================================

  localparam int SAMPLE_DEPTH = 1 << 17;

  real        core_period = 8.51;
  longint     cycle       = 0;
  longint     pps_rise [$];
  longint     pps_fall [$];
  longint     tp_edge [$];
  longint     irq_rise [$];

  logic       bench_rst_n = 1'b0;
  logic       bench_test_mode = 1'b0;
  logic       bench_scan_en   = 1'b0;
  logic [3:0] bench_scan_clk  = 4'h0;
  logic       pin_host_irq;
  logic       pin_pps_out;
  logic       pin_tp_out;
  logic       core_hold = 1'b0;

  // ===========================================================================
  // SPI frames
  // ===========================================================================

  realtime spi_half_period  = 25.0;
  realtime spi_mosi_delay   = 5.0;
  realtime spi_cs_rise      = 5.0;
  realtime spi_cs_high      = 60.0;
  int      spi_pause_bit    = -1;
  realtime spi_pause_length = 0.0;
  int      spi_rising_edges = 0;
  int      spi_rise_samples = 0;
  logic    spi_cs_force     = 1'b0;
  int      spi_requests     = 0;
  int      spi_replies      = 0;
  logic    spi_request_bits [$];
  logic    spi_reply_bits [$];

  // Shifts out the bits MSB first and returns the bits seen on spi_miso at
  // each rising edge; the frame ends after the falling edge of the last bit
  task automatic spi_shift(input logic out_bits [$], output logic in_bits [$]);
    int ticket;
    spi_request_bits = out_bits;
    spi_requests++;
    ticket = spi_requests;
    wait (spi_replies == ticket);
    in_bits = spi_reply_bits;
  endtask

  function automatic void push_field(inout logic bits [$], input logic [31:0] value, input int width);
    for (int i = width - 1; i >= 0; i--) bits.push_back(value[i]);
  endfunction

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data [$]);
    logic bits [$];
    logic seen [$];
    push_field(bits, 32'h02, 8);
    push_field(bits, 32'(address), 16);
    foreach (data[i]) push_field(bits, data[i], 32);
    spi_shift(bits, seen);
  endtask

  task automatic spi_read(input logic [15:0] address, input int words, output logic [31:0] data [$]);
    logic        bits [$];
    logic        seen [$];
    logic [31:0] word;
    push_field(bits, 32'h03, 8);
    push_field(bits, 32'(address), 16);
    push_field(bits, 32'h0, 16);
    for (int n = 0; n < words; n++) push_field(bits, 32'h0, 32);
    spi_shift(bits, seen);
    data.delete();
    for (int n = 0; n < words; n++) begin
      for (int i = 0; i < 32; i++) word[31 - i] = seen[40 + 32 * n + i];
      data.push_back(word);
    end
  endtask

  // ===========================================================================
  // Sample stream
  // ===========================================================================

  logic [7:0] sample_bytes [];
  longint     edge_cycle [];
  int         smp_edges;

  // ===========================================================================
  // Chip model
  // ===========================================================================

  typedef enum int {CHANGE_WORD, CHANGE_ENABLE, CHANGE_RESTART} change_kind_t;

  typedef struct {
    int           segment;
    int           block;
    change_kind_t kind;
    int           channel;
    int           word;
    logic [63:0]  value;
  } change_t;

  class chip_model;
    logic [63:0]    words [CHANNELS][5];
    logic           enabled [CHANNELS];
    logic           restart_pending [CHANNELS];
    logic           stale [CHANNELS];
    channel_state_t state [CHANNELS];
    logic           overrun [LANES];

    function new();
      for (int c = 0; c < CHANNELS; c++) begin
        enabled[c]         = 1'b0;
        restart_pending[c] = 1'b0;
        stale[c]           = 1'b0;
        for (int w = 0; w < 5; w++) words[c][w] = '0;
      end
      for (int l = 0; l < LANES; l++) overrun[l] = 1'b0;
    endfunction

    function chip_model copy();
      chip_model m;
      m = new();
      m.words           = words;
      m.enabled         = enabled;
      m.restart_pending = restart_pending;
      m.stale           = stale;
      m.state           = state;
      m.overrun         = overrun;
      return m;
    endfunction

    function void apply(change_t ch);
      case (ch.kind)
        CHANGE_WORD:    words[ch.channel][ch.word] = ch.value;
        CHANGE_ENABLE:  for (int c = 0; c < CHANNELS; c++) enabled[c] = ch.value[c];
        CHANGE_RESTART: for (int c = 0; c < CHANNELS; c++) if (ch.value[c]) restart_pending[c] = 1'b1;
        default: ;
      endcase
    endfunction

    // One block of six passes. Channels outside select are left out, which
    // only the sample alignment search uses. The channel state goes through
    // locals, because the simulator hands an array element with an index it
    // cannot bound to an inout argument as a zero value.
    function void process_block(const ref logic [7:0] samples [], input int base,
                                input logic [63:0] start_tag, input logic [63:0] duration, input logic gap,
                                input logic stepped, input int block, input logic select [CHANNELS],
                                ref record_t out [$]);
      logic           invalid_block;
      channel_param_t p;
      channel_state_t current;
      logic           lane_overrun;
      int             c;
      invalid_block = stepped || (duration >= 64'h1000000);
      if (gap) for (int n = 0; n < CHANNELS; n++) stale[n] = 1'b1;
      for (int slot = 0; slot < 6; slot++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          c = 6 * lane + slot;
          if (!enabled[c] || !select[c]) continue;
          p = decode_params(words[c]);
          if (restart_pending[c]) begin
            state[c]           = restart_state(p);
            stale[c]           = 1'b0;
            restart_pending[c] = 1'b0;
          end
          current      = state[c];
          lane_overrun = overrun[lane];
          run_pass(p, current, samples, base, start_tag, duration, c, block,
                   stale[c] || invalid_block, lane_overrun, out);
          state[c]      = current;
          overrun[lane] = lane_overrun;
        end
      end
    endfunction
  endclass

  // ===========================================================================
  // Segments of the sample stream
  // ===========================================================================

  localparam int MAX_SEGMENTS = 16;
  localparam int MAX_BLOCKS   = 64;

  chip_model   model;
  change_t     changes [$];
  int          segments = 0;
  int          seg_s0 [MAX_SEGMENTS];
  int          seg_earliest [MAX_SEGMENTS];
  int          seg_lo [MAX_SEGMENTS];
  int          seg_hi [MAX_SEGMENTS];
  int          seg_tags [MAX_SEGMENTS];
  int          seg_next [MAX_SEGMENTS];
  logic        seg_failed [MAX_SEGMENTS];
  logic [63:0] seg_tag [MAX_SEGMENTS][MAX_BLOCKS];
  logic        block_skip [MAX_SEGMENTS][MAX_BLOCKS];
  logic        block_stepped [MAX_SEGMENTS][MAX_BLOCKS];

  // Samples lost while clk_core was stopped. Gap i of segment g follows
  // sample gap_last, and the stream resumes at sample gap_next, which is -1
  // until the records have shown it.
  localparam int MAX_GAPS   = 8;
  localparam int FIFO_DEPTH = 16;

  int          gaps [MAX_SEGMENTS];
  int          gap_last [MAX_SEGMENTS][MAX_GAPS];
  int          gap_next [MAX_SEGMENTS][MAX_GAPS];
  int          gap_lo [MAX_SEGMENTS][MAX_GAPS];
  int          gap_hi [MAX_SEGMENTS][MAX_GAPS];

  // ===========================================================================
  // Records
  // ===========================================================================

  // The queue arrays have a power-of-two size, because the simulator
  // changes an element reached through an index it cannot bound on a copy
  // that starts empty.
  localparam int QUEUES = 64;

  record_t expected [QUEUES][$];
  record_t received [QUEUES][$];
  record_t unresolved [$];
  record_t modelled [$];
  logic    keep_modelled = 1'b0;
  int      matched [CHANNELS];
  int      matched_valid [CHANNELS];
  int      errors   = 0;
  int      lost     = 0;
  logic    lossy    = 1'b0;
  logic    overrun_mode = 1'b0;
  int      overrun_seen = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("CHECK FAIL at %0.1f ns (cycle %0d): %s", $realtime, cycle, text);
  endfunction

  function automatic void model_init();
    model = new();
    changes.delete();
    segments = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      expected[c].delete();
      received[c].delete();
      matched[c]       = 0;
      matched_valid[c] = 0;
    end
    unresolved.delete();
  endfunction

  function automatic void schedule(int segment, int block, change_kind_t kind, int channel, int word,
                                   logic [63:0] value);
    change_t ch;
    if (segment < segments && block < seg_next[segment])
      fail($sformatf("change for block %0d of segment %0d made after the model ran it", block, segment));
    ch.segment = segment;
    ch.block   = block;
    ch.kind    = kind;
    ch.channel = channel;
    ch.word    = word;
    ch.value   = value;
    changes.push_back(ch);
  endfunction

  // Applies the changes due at a block. Changes made before tracking runs act
  // on the first block of the segment.
  function automatic void apply_changes(chip_model m, int segment, int block, logic consume);
    change_t keep [$];
    logic    due;
    logic    earlier;
    foreach (changes[i]) begin
      due     = changes[i].segment < segment ||
                (changes[i].segment == segment && changes[i].block <= block);
      earlier = changes[i].segment < segment ||
                (changes[i].segment == segment && changes[i].block < block);
      if (due && (consume || block == 0 || !earlier)) m.apply(changes[i]);
      if (!due) keep.push_back(changes[i]);
    end
    if (consume) changes = keep;
  endfunction

  function automatic int segment_start(int lowest, int highest);
    int g;
    g = segments;
    segments++;
    seg_s0[g]   = -1;
    seg_earliest[g] = -1;
    seg_lo[g]   = lowest;
    seg_hi[g]   = highest;
    seg_tags[g] = 0;
    seg_next[g] = 0;
    seg_failed[g] = 1'b0;
    gaps[g]       = 0;
    for (int b = 0; b < MAX_BLOCKS; b++) begin
      block_skip[g][b]    = 1'b0;
      block_stepped[g][b] = 1'b0;
    end
    return g;
  endfunction

  function automatic void tag_seen(logic [63:0] tag);
    int g;
    g = segments - 1;
    if (g < 0 || seg_tags[g] >= MAX_BLOCKS) begin
      fail("start tag outside a segment");
      return;
    end
    seg_tag[g][seg_tags[g]] = tag;
    seg_tags[g]++;
  endfunction

  // ===========================================================================
  // Model advance
  // ===========================================================================

  function automatic void advance();
    logic       select [CHANNELS];
    logic [7:0] bytes [];
    record_t    out [$];
    record_t    record;
    int         b;
    for (int c = 0; c < CHANNELS; c++) select[c] = 1'b1;
    for (int g = 0; g < segments; g++) begin
      if (seg_s0[g] < 0) return;
      while (seg_next[g] + 1 < seg_tags[g]) begin
        b = seg_next[g];
        if (!gaps_resolved(g, b)) return;
        apply_changes(model, g, b, 1'b1);
        if (!block_skip[g][b]) begin
          out.delete();
          void'(block_samples(g, b, bytes));
          model.process_block(bytes, 0, seg_tag[g][b],
                              seg_tag[g][b + 1] - seg_tag[g][b], b == 0, block_stepped[g][b],
                              b, select, out);
          foreach (out[i]) begin
            record = out[i];
            record.block = b;
            expected[record.channel].push_back(record);
            if (keep_modelled) modelled.push_back(record);
          end
        end
        seg_next[g]++;
      end
    end
  endfunction

  function automatic logic records_equal(record_t a, record_t b);
    if (!overrun_mode) return a.word == b.word;
    return {a.word[0][31:27], a.word[0][25:0]} == {b.word[0][31:27], b.word[0][25:0]} &&
           a.word[4] == b.word[4] && a.word[5] == b.word[5];
  endfunction

  // Finds the first sample of a segment from the records read so far. The
  // front end's latency after a sample-path release is not specified to the
  // sample, so every start in the window is modelled and exactly one must
  // match every record read from the first blocks.
  function automatic int resolve(int g);
    logic      select [CHANNELS];
    record_t   out [$];
    chip_model trial;
    int        blocks;
    int        found;
    int        count;
    int        compared;
    int        informative;
    int        mismatched;
    int        index;
    logic      first;
    logic      ok;
    if (seg_s0[g] >= 0) return 1;
    if (seg_tags[g] < 2 || unresolved.size() == 0) return 0;
    blocks = seg_tags[g] - 1;
    if (blocks > 4) blocks = 4;
    for (int c = 0; c < CHANNELS; c++) select[c] = 1'b0;
    foreach (unresolved[i]) select[unresolved[i].channel] = 1'b1;
    found      = -1;
    count      = 0;
    mismatched = 0;
    for (int candidate = seg_lo[g]; candidate <= seg_hi[g]; candidate++) begin
      trial = model.copy();
      out.delete();
      for (int b = 0; b < blocks; b++) begin
        apply_changes(trial, g, b, 1'b0);
        if (block_skip[g][b]) continue;
        trial.process_block(sample_bytes, candidate + BLOCK_SAMPLES * b, seg_tag[g][b],
                            seg_tag[g][b + 1] - seg_tag[g][b], b == 0, block_stepped[g][b], b,
                            select, out);
      end
      ok          = 1'b1;
      compared    = 0;
      informative = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (!select[c]) continue;
        index = 0;
        first = 1'b1;
        foreach (unresolved[i]) begin
          if (unresolved[i].channel != c) continue;
          while (index < out.size() && out[index].channel != c) index++;

          // Lost records leave gaps in the epoch counts. A channel's first
          // record is never behind a loss, so it is compared in full.
          if (lossy || overrun_mode) begin
            while (index < out.size() && (out[index].channel != c ||
                   out[index].word[0][23:8] != unresolved[i].word[0][23:8])) begin
              index++;
              first = 1'b0;
            end
          end
          if (index >= out.size()) break;
          compared++;
          if (first || !overrun_mode) begin
            if (out[index].sample >= 8) informative++;
            if (out[index].word != unresolved[i].word) ok = 1'b0;
          end else if (!records_equal(out[index], unresolved[i])) ok = 1'b0;
          first = 1'b0;
          index++;
        end
      end
      if (compared > 0 && !ok) mismatched++;
      if (ok && informative > 0) begin
        found = candidate;
        count++;
      end
    end
    if (count == 1) begin
      seg_s0[g] = found;
      $display("segment %0d starts at sample %0d (window %0d to %0d, earliest %0d)", g, found, seg_lo[g],
               seg_hi[g], seg_earliest[g]);
      if (found < seg_earliest[g])
        fail($sformatf("segment %0d starts at sample %0d, before the earliest sample %0d that the release allows",
                       g, found, seg_earliest[g]));
      foreach (unresolved[i]) received[unresolved[i].channel].push_back(unresolved[i]);
      unresolved.delete();
      return 1;
    end
    if (count == 0 && mismatched == seg_hi[g] - seg_lo[g] + 1 && !seg_failed[g]) begin
      seg_failed[g] = 1'b1;
      fail($sformatf("segment %0d: no sample start in %0d to %0d matches the first record %s",
                     g, seg_lo[g], seg_hi[g], record_text(unresolved[0])));
      return -1;
    end
    return 0;
  endfunction

  // ===========================================================================
  // Record matching
  // ===========================================================================

  function automatic void record_read(logic [31:0] word [6]);
    record_t r;
    int      c;
    c         = int'(word[0][5:0]);
    r.channel = c;
    r.block   = -1;
    r.sample  = -1;
    for (int i = 0; i < 6; i++) r.word[i] = word[i];
    if (c >= CHANNELS || word[0][7:6] != 2'b00 || word[0][31:29] != 3'h0 ||
        (word[0][23:8] == 16'h0 && word[4] == 32'h0 && word[5] == 32'h0)) begin
      fail($sformatf("malformed record %s", record_text(r)));
      return;
    end
    if (segments > 0 && seg_s0[segments - 1] < 0) unresolved.push_back(r);
    else received[c].push_back(r);
  endfunction

  function automatic void compare();
    record_t e;
    record_t r;
    for (int c = 0; c < CHANNELS; c++) begin
      while (expected[c].size() > 0 && received[c].size() > 0) begin
        e = expected[c][0];
        r = received[c][0];
        if (lossy || overrun_mode) begin
          // records lost whole leave gaps in the epoch counts
          if (e.word[0][23:8] != r.word[0][23:8]) begin
            void'(expected[c].pop_front());
            lost++;
            continue;
          end
        end
        void'(expected[c].pop_front());
        void'(received[c].pop_front());
        tag_offset_add(e, r);
        if (!records_equal(e, r)) begin
          fail($sformatf("record of block %0d sample %0d\n    expected %s\n    read     %s",
                         e.block, e.sample, record_text(e), record_text(r)));
          continue;
        end
        if (r.word[0][26]) overrun_seen++;
        matched[c]++;
        if (!r.word[0][25]) matched_valid[c]++;
      end
    end
  endfunction

  function automatic int pending_expected();
    int n;
    n = 0;
    for (int c = 0; c < CHANNELS; c++) n += expected[c].size();
    return n;
  endfunction

  function automatic int pending_received();
    int n;
    n = unresolved.size();
    for (int c = 0; c < CHANNELS; c++) n += received[c].size();
    return n;
  endfunction

  function automatic int channels_valid();
    int n;
    n = 0;
    for (int c = 0; c < CHANNELS; c++) if (matched_valid[c] > 0) n++;
    return n;
  endfunction

  // ===========================================================================
  // Tag capture
  // ===========================================================================

  // Samples between a record's epoch and the sample whose time its tag holds,
  // from the tag read against the model's. A pass takes one sample a cycle,
  // so this is the capture delay's error in cycles.
  real              tag_sample_lsb;
  int               tag_records    = 0;
  int               tag_offset_min = 0;
  int               tag_offset_max = 0;
  logic [LANES-1:0] tag_lanes      = '0;

  function automatic void tag_offset_add(record_t e, record_t r);
    logic signed [63:0] difference;
    real                samples;
    int                 offset;
    difference = $signed({r.word[4], r.word[5]} - {e.word[4], e.word[5]});
    samples    = real'(difference) / tag_sample_lsb;
    if (samples > 1.0e6) samples = 1.0e6;
    if (samples < -1.0e6) samples = -1.0e6;
    offset = int'(samples);
    if (tag_records == 0 || offset < tag_offset_min) tag_offset_min = offset;
    if (tag_records == 0 || offset > tag_offset_max) tag_offset_max = offset;
    tag_records++;
    tag_lanes = tag_lanes | (LANES'(1) << (e.channel / 6));
  endfunction

  // ===========================================================================
  // Gaps in the sample stream
  // ===========================================================================

  function automatic void gap_add(int g, int last, int lo, int hi);
    if (gaps[g] >= MAX_GAPS) begin
      fail("too many sample gaps in one segment");
      return;
    end
    gap_last[g][gaps[g]] = last;
    gap_next[g][gaps[g]] = -1;
    gap_lo[g][gaps[g]]   = lo;
    gap_hi[g][gaps[g]]   = hi;
    gaps[g]++;
  endfunction

  // Sample at position d of the stream that the writer took in segment g,
  // or -1 behind a gap that is not yet resolved
  function automatic int sample_index(int g, int d);
    int n;
    n = seg_s0[g] + d;
    for (int i = 0; i < gaps[g]; i++) begin
      if (n <= gap_last[g][i]) break;
      if (gap_next[g][i] < 0) return -1;
      n += gap_next[g][i] - gap_last[g][i] - 1;
    end
    return n;
  endfunction

  // Position in the written stream of sample n, which must follow every
  // resolved gap before gap i
  function automatic int stream_position(int g, int n, int i);
    int d;
    d = n - seg_s0[g];
    for (int j = 0; j < i; j++) d -= gap_next[g][j] - gap_last[g][j] - 1;
    return d;
  endfunction

  function automatic int samples_dropped(int g);
    int n;
    n = 0;
    if (g < 0) return 0;
    for (int i = 0; i < gaps[g]; i++)
      n += ((gap_next[g][i] >= 0) ? gap_next[g][i] : (gap_lo[g][i] + gap_hi[g][i]) / 2) - gap_last[g][i] - 1;
    return n;
  endfunction

  // Fills the samples of block b and returns how many lie before the first
  // unresolved gap
  function automatic int block_samples(int g, int b, ref logic [7:0] bytes []);
    int n;
    int known;
    bytes = new[BLOCK_SAMPLES];
    known = BLOCK_SAMPLES;
    for (int k = 0; k < BLOCK_SAMPLES; k++) begin
      n = sample_index(g, BLOCK_SAMPLES * b + k);
      if (n < 0 || n >= SAMPLE_DEPTH) begin
        if (known == BLOCK_SAMPLES) known = k;
        bytes[k] = 8'h00;
      end else bytes[k] = sample_bytes[n];
    end
    return known;
  endfunction

  // Models block b with each start of the stream after gap i in its window
  // and compares the records formed before the next gap with those read.
  // Returns 1 once resolved, 0 while records are still missing and -1 when
  // no restart matches.
  function automatic int resolve_gap(int g, int b, int i, int last);
    logic       select [CHANNELS];
    logic [7:0] bytes [];
    record_t    out [$];
    chip_model  trial;
    int         known;
    int         start;
    int         index;
    int         compared;
    int         after;
    int         found;
    int         count;
    logic       ok;
    for (int c = 0; c < CHANNELS; c++) select[c] = 1'b1;
    start = stream_position(g, last, i) + 1 - BLOCK_SAMPLES * b;
    found = -1;
    count = 0;
    for (int candidate = gap_lo[g][i]; candidate <= gap_hi[g][i]; candidate++) begin
      if (candidate <= last) continue;
      gap_last[g][i] = last;
      gap_next[g][i] = candidate;
      known = block_samples(g, b, bytes);
      trial = model.copy();
      apply_changes(trial, g, b, 1'b0);
      out.delete();
      trial.process_block(bytes, 0, seg_tag[g][b], seg_tag[g][b + 1] - seg_tag[g][b], b == 0,
                          block_stepped[g][b], b, select, out);
      ok       = 1'b1;
      compared = 0;
      after    = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        index = 0;
        foreach (out[r]) begin
          if (out[r].channel != c || out[r].sample >= known) continue;
          if (expected[c].size() > 0 || index >= received[c].size()) begin
            gap_next[g][i] = -1;
            return 0;
          end
          compared++;
          if (out[r].sample >= start) after++;
          if (!records_equal(out[r], received[c][index])) ok = 1'b0;
          index++;
        end
      end
      if (ok && after > 0) begin
        found = candidate;
        count++;
      end
    end
    gap_next[g][i] = found;
    if (count == 1) return 1;
    if (count > 1) begin
      fail($sformatf("segment %0d gap %0d: %0d restarts of the stream match the records", g, i, count));
      return 1;
    end
    if (after == 0) begin
      fail($sformatf("segment %0d gap %0d: no record follows the gap in block %0d", g, i, b));
      gap_next[g][i] = (gap_lo[g][i] + gap_hi[g][i]) / 2;
      return 1;
    end
    return -1;
  endfunction

  // Resolves the gaps that end in block b. The samples kept through a gap
  // are first taken as given; if no restart of the stream then matches,
  // other counts are tried to report what the writer kept.
  function automatic logic gaps_resolved(int g, int b);
    int last;
    int result;
    for (int i = 0; i < gaps[g]; i++) begin
      if (gap_next[g][i] >= 0) continue;
      if (stream_position(g, gap_last[g][i], i) + 1 >= BLOCK_SAMPLES * (b + 1)) return 1'b1;
      compare();
      last   = gap_last[g][i];
      result = resolve_gap(g, b, i, last);
      if (result == 0) begin
        gap_last[g][i] = last;
        return 1'b0;
      end
      if (result < 0) begin
        for (int shift = -3; shift <= 3 && result < 0; shift++) begin
          if (shift == 0) continue;
          result = resolve_gap(g, b, i, last + shift);
          if (result > 0)
            fail($sformatf("segment %0d gap %0d: the stream goes on after sample %0d, not %0d, so %0d samples were kept",
                           g, i, last + shift, last, FIFO_DEPTH + shift));
        end
        if (result <= 0) begin
          fail($sformatf("segment %0d gap %0d: no stream kept in order up to a sample from %0d to %0d matches the records",
                         g, i, last - 3, last + 3));
          gap_last[g][i] = last;
          gap_next[g][i] = (gap_lo[g][i] + gap_hi[g][i]) / 2;
        end
      end
      $display("segment %0d gap %0d: stream resumes at sample %0d after sample %0d", g, i, gap_next[g][i],
               gap_last[g][i]);
    end
    return 1'b1;
  endfunction

endpackage
