diff -ru a/model/volans_model_pkg.sv b/model/volans_model_pkg.sv
--- a/model/volans_model_pkg.sv
+++ b/model/volans_model_pkg.sv
@@ -405,6 +405,53 @@
   endfunction
 
   // ===========================================================================
+  // 1PPS and time pulse
+  // ===========================================================================
+
+  // Output state of one core cycle: the output seconds of the cycle before,
+  // the pulse state and the two registered outputs
+  typedef struct packed {
+    logic [31:0] seconds_last;
+    logic        pulse;
+    logic        pps_out;
+    logic        tp_out;
+  } output_state_t;
+
+  function automatic logic [63:0] output_time(logic [63:0] ts, logic [31:0] delay);
+    return ts + {{32{delay[31]}}, delay};
+  endfunction
+
+  // State of cycle n + 1 from the state and the inputs of cycle n
+  function automatic output_state_t output_cycle(output_state_t s, logic [63:0] ts, logic [31:0] delay,
+                                                 logic [31:0] width, logic [5:0] select,
+                                                 logic pps_en, logic tp_en);
+    output_state_t next;
+    logic [63:0]   o;
+    o = output_time(ts, delay);
+    next.seconds_last = o[63:32];
+    next.pps_out      = pps_en && s.pulse;
+    next.tp_out       = tp_en && o[select];
+    if (o[63:32] != s.seconds_last) next.pulse = 1'b1;
+    else if (o[31:0] >= width)      next.pulse = 1'b0;
+    else                            next.pulse = s.pulse;
+    return next;
+  endfunction
+
+  // Release 1.1 drives both outputs from the time scale itself, which is
+  // output_cycle with a delay of 0
+  function automatic output_state_t release11_cycle(output_state_t s, logic [63:0] ts, logic [31:0] width,
+                                                    logic [5:0] select, logic pps_en, logic tp_en);
+    output_state_t next;
+    next.seconds_last = ts[63:32];
+    next.pps_out      = pps_en && s.pulse;
+    next.tp_out       = tp_en && ts[select];
+    if (ts[63:32] != s.seconds_last) next.pulse = 1'b1;
+    else if (ts[31:0] >= width)      next.pulse = 1'b0;
+    else                             next.pulse = s.pulse;
+    return next;
+  endfunction
+
+  // ===========================================================================
   // Clock filter
   // ===========================================================================
 
diff -ru a/tb/volans_bench_pkg.sv b/tb/volans_bench_pkg.sv
--- a/tb/volans_bench_pkg.sv
+++ b/tb/volans_bench_pkg.sv
@@ -22,6 +22,31 @@
   localparam logic [63:0] WORKLOAD_INCREMENTS [4] = '{64'h0000002500000000, 64'h0000002380000000,
                                                       64'h0000002640000000, 64'h00000024C0000000};
 
+  // Host writes that change an input of the output rules
+  typedef enum int {WRITE_DELAY, WRITE_WIDTH, WRITE_SELECT, WRITE_CTRL, WRITE_STEP} write_kind_t;
+
+  // A write lands in one cycle from its last SCLK rise to WRITE_WINDOW
+  // cycles later, and the output trace decides which
+  localparam int WRITE_WINDOW = 30;
+
+  typedef struct {
+    write_kind_t kind;
+    logic [63:0] value;
+    int          word;
+    longint      earliest;
+    longint      latest;
+    longint      landed;
+  } timed_write_t;
+
+  typedef struct packed {
+    logic [95:0] offset;
+    logic [31:0] delay;
+    logic [31:0] width;
+    logic [5:0]  select;
+    logic        pps_en;
+    logic        tp_en;
+  } output_inputs_t;
+
   class bench;
 
     // ===========================================================================
@@ -672,7 +697,7 @@
       int          last_matched [CHANNELS];
 
       expect_reg(ADDR_ID, 32'h564F4C41, '1, "ID");
-      expect_reg(ADDR_CONFIG, 32'h00003008, '1, "CONFIG");
+      expect_reg(ADDR_CONFIG, 32'h00013008, '1, "CONFIG");
       expect_reg(ADDR_CTRL, 32'h00000003, '1, "CTRL after reset");
       workload_channels();
       start_tracking({48{1'b1}}, 32'h0);
@@ -1164,7 +1189,7 @@
 
       // reads of every kind of target in one burst
       spi_read(ADDR_ID, 3, back);
-      check_words("ID, CONFIG and CTRL", back, '{32'h564F4C41, 32'h00003008, 32'h00000003});
+      check_words("ID, CONFIG and CTRL", back, '{32'h564F4C41, 32'h00013008, 32'h00000003});
 
       // frame resets held off in shift
       shift_during_frame(ADDR_PPS_WIDTH, 32'h2468ACE1, 1'b0);
@@ -1370,6 +1395,892 @@
     endtask
 
     // ===========================================================================
+    // Output trace and timed writes
+    // ===========================================================================
+
+    logic [2:0]     trace [$];
+    longint         trace_first;
+    int             unknown_pins;
+    timed_write_t   writes [$];
+    int             write_next;
+    int             last_write;
+    int             lags [int];
+    output_inputs_t plan;
+    logic [63:0]    plan_step;
+
+    // The pins are read a quarter period after each edge, as pps_latency does
+    task record_outputs();
+      longint seen;
+      forever begin
+        seen = cycle;
+        wait (cycle != seen);
+        #(core_period / 4.0);
+        if (cycle != trace_first + longint'(trace.size())) begin
+          fail($sformatf("output trace at cycle %0d holds %0d cycles from %0d", cycle, trace.size(), trace_first));
+          trace_first = cycle - longint'(trace.size());
+        end
+        if ($isunknown({pin_host_irq, pin_tp_out, pin_pps_out})) begin
+          if (unknown_pins < 10)
+            fail($sformatf("host_irq, tp_out and pps_out read %b at cycle %0d",
+                           {pin_host_irq, pin_tp_out, pin_pps_out}, cycle));
+          unknown_pins++;
+        end
+        trace.push_back({pin_host_irq, pin_tp_out, pin_pps_out});
+      end
+    endtask
+
+    function logic trace_bit(longint n, int b);
+      if (n < trace_first || n >= trace_first + longint'(trace.size())) return 1'b0;
+      return trace[n - trace_first][b];
+    endfunction
+
+    // First cycle after from at which the bit changes to level, or -1
+    function longint next_edge(int b, logic level, longint from);
+      for (longint n = from + 1; n < trace_first + longint'(trace.size()); n++)
+        if (trace_bit(n, b) == level && trace_bit(n - 1, b) != level) return n;
+      return -1;
+    endfunction
+
+    function int rises(int b, longint from, longint to);
+      int count;
+      count = 0;
+      for (longint n = from + 1; n <= to; n++)
+        if (trace_bit(n, b) && !trace_bit(n - 1, b)) count++;
+      return count;
+    endfunction
+
+    task wait_until(input longint n);
+      wait (cycle > n);
+    endtask
+
+    // Time scale after core edge n, with the steps in offset
+    function logic [95:0] ts_at(logic [95:0] offset, longint n);
+      longint steps;
+      steps = n - release_cycle - 2;
+      if (steps < 0) steps = 0;
+      return 96'(steps) * 96'(ts_increment) + offset;
+    endfunction
+
+    function output_inputs_t applied(output_inputs_t in, timed_write_t w);
+      case (w.kind)
+        WRITE_DELAY:  in.delay  = w.value[31:0];
+        WRITE_WIDTH:  in.width  = w.value[31:0];
+        WRITE_SELECT: in.select = w.value[5:0];
+        WRITE_CTRL: begin
+          in.pps_en = |(w.value[31:0] & CTRL_PPS_EN);
+          in.tp_en  = |(w.value[31:0] & CTRL_TP_EN);
+        end
+        WRITE_STEP:   in.offset = in.offset + {w.value, 32'h0};
+        default:      ;
+      endcase
+      return in;
+    endfunction
+
+    // Cycle of the last SCLK rise of a frame word, for a frame started 0.3
+    // periods after edge start. No write can land before it.
+    function longint word_earliest(longint start, int word);
+      real t;
+      t = spi_half_period + 2.0 * spi_half_period * real'(55 + 32 * word);
+      return start + longint'($floor(t / core_period + 0.3));
+    endfunction
+
+    function int lag_key(write_kind_t kind, int word);
+      return 8 * int'(kind) + word;
+    endfunction
+
+    function int landing_lag(write_kind_t kind, int word);
+      if (lags.exists(lag_key(kind, word))) return lags[lag_key(kind, word)];
+      return 8;
+    endfunction
+
+    function void note_write(logic [15:0] address, logic [31:0] value, longint earliest, int word);
+      timed_write_t w;
+      w.value = 64'(value);
+      case (address)
+        ADDR_PPS_DELAY:    w.kind = WRITE_DELAY;
+        ADDR_PPS_WIDTH:    w.kind = WRITE_WIDTH;
+        ADDR_TP_CTRL:      w.kind = WRITE_SELECT;
+        ADDR_CTRL:         w.kind = WRITE_CTRL;
+        ADDR_TS_STEP_GO: begin
+          w.kind  = WRITE_STEP;
+          w.value = plan_step;
+        end
+        ADDR_TS_STEP_SEC: begin
+          plan_step[63:32] = value;
+          return;
+        end
+        ADDR_TS_STEP_FRAC: begin
+          plan_step[31:0] = value;
+          return;
+        end
+        default:           return;
+      endcase
+      w.word     = word;
+      w.earliest = earliest;
+      w.latest   = earliest + WRITE_WINDOW;
+      w.landed   = -1;
+      writes.push_back(w);
+      last_write = writes.size() - 1;
+      plan = applied(plan, w);
+    endfunction
+
+    // Starts the frame 0.3 periods after edge start, or after the next edge,
+    // so that frames of one shape take equally long to land
+    task timed_write(input logic [15:0] address, input logic [31:0] data [$], input longint start = -1);
+      longint seen;
+      if (start < 0) begin
+        seen = cycle;
+        wait (cycle != seen);
+      end else begin
+        check_now();
+        if (cycle >= start) fail($sformatf("write to %04h planned for cycle %0d starts late", address, start));
+        wait (cycle >= start);
+      end
+      #(core_period * 0.3);
+      foreach (data[j]) note_write(address + 16'(j), data[j], word_earliest(cycle, j), j);
+      spi_write(address, data);
+    endtask
+
+    // PPS_DELAY write whose value reaches the rules in cycle land
+    task delay_write_at(input logic [31:0] value, input longint land);
+      check_now();
+      timed_write(ADDR_PPS_DELAY, '{value}, land - longint'(landing_lag(WRITE_DELAY, 0)) - word_earliest(0, 0));
+    endtask
+
+    task host_step(input logic [63:0] step);
+      timed_write(ADDR_TS_STEP_SEC, '{step[63:32], step[31:0]});
+      timed_write(ADDR_TS_STEP_GO, '{32'h1});
+    endtask
+
+    // ===========================================================================
+    // Output time plan
+    // ===========================================================================
+
+    function logic [95:0] plan_output96(longint n);
+      return ts_at(plan.offset, n) + {{32{plan.delay[31]}}, plan.delay, 32'h0};
+    endfunction
+
+    function logic [63:0] plan_output(longint n);
+      logic [95:0] o;
+      o = plan_output96(n);
+      return o[95:32];
+    endfunction
+
+    function logic [63:0] plan_time(longint n);
+      logic [95:0] t;
+      t = ts_at(plan.offset, n);
+      return t[95:32];
+    endfunction
+
+    // First cycle from n on in which the output time has reached target
+    function longint plan_reach(logic [63:0] target, longint n);
+      logic [95:0] distance;
+      distance = {target, 32'h0} - plan_output96(n);
+      return n + longint'((128'(distance) + 128'(ts_increment) - 128'd1) / 128'(ts_increment));
+    endfunction
+
+    // Delay that puts the output fraction at the given value in cycle n,
+    // taking the output seconds within one of the time scale's
+    function logic [31:0] delay_for(logic [31:0] fraction, longint n);
+      logic [63:0]        t;
+      logic signed [63:0] difference;
+      t = plan_time(n);
+      difference = $signed({t[63:32], fraction} - t);
+      if (difference >= 64'sh80000000) difference -= 64'sh100000000;
+      if (difference < -64'sh80000000) difference += 64'sh100000000;
+      return difference[31:0];
+    endfunction
+
+    // Host steps that bring the output time or the time scale to target in
+    // cycle at, which must leave room for the two frames
+    task place_output(input logic [63:0] target, input longint at);
+      host_step(target - plan_output(at));
+    endtask
+
+    task place_time(input logic [63:0] target, input longint at);
+      host_step(target - plan_time(at));
+    endtask
+
+    // ===========================================================================
+    // Output checker
+    // ===========================================================================
+
+    // The model runs cycle by cycle over the trace. Where a write may land,
+    // every cycle of its window is tried, and the landings that explain the
+    // trace are kept.
+    output_inputs_t check_inputs;
+    output_state_t  check_state;
+    output_state_t  release11_state;
+    logic           release11_valid;
+    longint         check_next;
+    longint         rollovers [$];
+    int             mismatches;
+    int             undecided;
+    int             latency_least;
+    int             latency_most;
+    int             latency_count;
+    int             release11_compared;
+    int             release11_pps_edges;
+    int             release11_tp_edges;
+    int             pps_pulses;
+    int             short_pulses;
+    int             irq_delay;
+    logic [1:0]     tp_seen [64];
+
+    task output_start();
+      longint seen;
+      trace.delete();
+      writes.delete();
+      rollovers.delete();
+      lags.delete();
+      unknown_pins        = 0;
+      write_next          = 0;
+      last_write          = -1;
+      mismatches          = 0;
+      undecided           = 0;
+      latency_least       = 1000;
+      latency_most        = -1000;
+      latency_count       = 0;
+      release11_compared  = 0;
+      release11_pps_edges = 0;
+      release11_tp_edges  = 0;
+      pps_pulses          = 0;
+      short_pulses        = 0;
+      irq_delay           = -1;
+      foreach (tp_seen[k]) tp_seen[k] = 2'b00;
+
+      // registers as after rst_n
+      plan.offset  = '0;
+      plan.delay   = 32'h0;
+      plan.width   = 32'h1999999A;
+      plan.select  = 6'd31;
+      plan.pps_en  = 1'b0;
+      plan.tp_en   = 1'b0;
+      plan_step    = '0;
+      check_inputs    = plan;
+      check_state     = '0;
+      release11_state = '0;
+      release11_valid = 1'b0;
+
+      seen = cycle;
+      wait (cycle != seen);
+      trace_first = cycle + 1;
+      check_next  = trace_first;
+      fork
+        record_outputs();
+      join_none
+      wait_cycles(2);
+    endtask
+
+    function logic [1:0] observed(longint n);
+      return {trace_bit(n, 1), trace_bit(n, 0)};
+    endfunction
+
+    function output_state_t next_state(output_state_t s, output_inputs_t in, longint n);
+      logic [95:0] t;
+      t = ts_at(in.offset, n);
+      return output_cycle(s, t[95:32], in.delay, in.width, in.select, in.pps_en, in.tp_en);
+    endfunction
+
+    function void output_mismatch(longint n, logic [1:0] seen, output_state_t s, output_inputs_t in,
+                                  string rule);
+      logic [95:0] t;
+      mismatches++;
+      if (mismatches > 10) return;
+      t = ts_at(in.offset, n - 1);
+      fail($sformatf("cycle %0d: pps_out %b tp_out %b, %s %b %b (O %016h, delay %08h, width %08h, select %0d)",
+                     n, seen[0], seen[1], rule, s.pps_out, s.tp_out, output_time(t[95:32], in.delay), in.delay,
+                     in.width, in.select));
+    endfunction
+
+    // Compares cycle check_next with the model and moves the model on
+    function void check_cycle();
+      longint      n;
+      logic [1:0]  seen;
+      logic [1:0]  previous;
+      logic [95:0] t;
+      logic [63:0] o;
+      n        = check_next;
+      seen     = observed(n);
+      previous = observed(n - 1);
+      if (seen != {check_state.tp_out, check_state.pps_out}) output_mismatch(n, seen, check_state, check_inputs, "model");
+
+      // natural rollovers of the output seconds, for the latency
+      t = ts_at(check_inputs.offset, n);
+      o = output_time(t[95:32], check_inputs.delay);
+      if (o[63:32] != check_state.seconds_last && check_inputs.pps_en && !check_state.pulse) rollovers.push_back(n);
+      if (check_inputs.tp_en) tp_seen[check_inputs.select] |= o[check_inputs.select] ? 2'b10 : 2'b01;
+
+      // release 1.1 rule while the delay is 0
+      if (check_inputs.delay == 32'h0) begin
+        if (release11_valid) begin
+          release11_compared++;
+          if (seen != {release11_state.tp_out, release11_state.pps_out})
+            output_mismatch(n, seen, release11_state, check_inputs, "release 1.1");
+          if (seen[0] != previous[0]) release11_pps_edges++;
+          if (seen[1] != previous[1]) release11_tp_edges++;
+        end
+        release11_state = release11_cycle(release11_state, t[95:32], check_inputs.width, check_inputs.select,
+                                    check_inputs.pps_en, check_inputs.tp_en);
+        release11_valid = 1'b1;
+      end else release11_valid = 1'b0;
+
+      check_state = next_state(check_state, check_inputs, n);
+      if (!release11_valid) release11_state = check_state;
+      check_next++;
+    endfunction
+
+    // Runs state s over the cycles from to to - 1, with the write landing in
+    // cycle land, and returns the first cycle that differs from the trace,
+    // or to
+    function longint run_from(inout output_state_t s, input output_inputs_t prior,
+                              input output_inputs_t after, input longint land, input longint from,
+                              input longint to);
+      for (longint n = from; n < to; n++) begin
+        if (observed(n) != {s.tp_out, s.pps_out}) return n;
+        s = next_state(s, (n >= land) ? after : prior, n);
+      end
+      return to;
+    endfunction
+
+    function void resolve_write(int k, longint upto);
+      timed_write_t   w;
+      output_inputs_t after;
+      output_state_t  s;
+      output_state_t  ends [$];
+      longint         lands [$];
+      longint         stop;
+      longint         limit;
+      longint         reach;
+      longint         best_reach;
+      longint         best_land;
+      output_state_t  best_state;
+      logic           same;
+
+      w     = writes[k];
+      after = applied(check_inputs, w);
+      stop  = w.latest + 16;
+      if (k + 1 < writes.size() && writes[k + 1].earliest < stop) stop = writes[k + 1].earliest;
+      best_reach = -1;
+      best_land  = w.earliest;
+      for (longint land = w.earliest; land <= w.latest; land++) begin
+        s     = check_state;
+        reach = run_from(s, check_inputs, after, land, w.earliest, stop);
+        if (reach == stop) begin
+          lands.push_back(land);
+          ends.push_back(s);
+        end else if (reach > best_reach) begin
+          best_reach = reach;
+          best_land  = land;
+          best_state = s;
+        end
+      end
+
+      if (lands.size() == 0) begin
+        fail($sformatf("%s %016h, last bit at cycle %0d: no landing explains the outputs, the best fails at %0d",
+                       w.kind.name(), w.value, w.earliest, best_reach));
+        fail($sformatf("cycle %0d: pps_out %b tp_out %b, model %b %b", best_reach, trace_bit(best_reach, 0),
+                       trace_bit(best_reach, 1), best_state.pps_out, best_state.tp_out));
+        writes[k].landed = -2;
+        s = check_state;
+        for (longint n = w.earliest; n < stop; n++) s = next_state(s, (n >= best_land) ? after : check_inputs, n);
+        check_state = s;
+      end else begin
+        // landings whose states differ are told apart by the later trace
+        same = 1'b1;
+        foreach (ends[i]) if (ends[i] != ends[0]) same = 1'b0;
+        if (!same) begin
+          limit = upto;
+          if (k + 1 < writes.size() && writes[k + 1].earliest < limit) limit = writes[k + 1].earliest;
+          for (int i = lands.size() - 1; i >= 0; i--) begin
+            s = ends[i];
+            if (run_from(s, after, after, 0, stop, limit) != limit) begin
+              lands.delete(i);
+              ends.delete(i);
+            end else ends[i] = s;
+          end
+          stop = limit;
+          if (lands.size() == 0) begin
+            fail($sformatf("%s %016h, last bit at cycle %0d: no landing explains the outputs to cycle %0d",
+                           w.kind.name(), w.value, w.earliest, limit));
+            lands.push_back(w.earliest);
+            ends.push_back(check_state);
+          end
+        end
+        if (lands.size() == 1) begin
+          writes[k].landed = lands[0];
+          lags[lag_key(w.kind, w.word)] = int'(lands[0] - w.earliest);
+        end else undecided++;
+        check_state = ends[0];
+      end
+      check_inputs    = after;
+      check_next      = stop;
+      release11_state = check_state;
+      release11_valid = 1'b0;
+    endfunction
+
+    function void check_until(longint upto);
+      longint stop;
+      longint rise;
+      forever begin
+        if (write_next < writes.size() && writes[write_next].earliest <= upto) begin
+          while (check_next < writes[write_next].earliest) check_cycle();
+          stop = writes[write_next].latest + 16;
+          if (write_next + 1 < writes.size() && writes[write_next + 1].earliest < stop)
+            stop = writes[write_next + 1].earliest;
+          if (stop > upto) break;
+          resolve_write(write_next, upto);
+          write_next++;
+        end else begin
+          while (check_next <= upto) check_cycle();
+          break;
+        end
+      end
+
+      // 1PPS latency from each rollover whose next 20 cycles are traced
+      while (rollovers.size() > 0 && rollovers[0] + 20 <= upto) begin
+        rise = -1;
+        for (longint n = rollovers[0]; n <= rollovers[0] + 20 && rise < 0; n++)
+          if (trace_bit(n, 0) && !trace_bit(n - 1, 0)) rise = n;
+        if (rise < 0) fail($sformatf("1PPS: no rise within 20 cycles of the output rollover at cycle %0d", rollovers[0]));
+        else begin
+          if (int'(rise - rollovers[0]) < latency_least) latency_least = int'(rise - rollovers[0]);
+          if (int'(rise - rollovers[0]) > latency_most) latency_most = int'(rise - rollovers[0]);
+          latency_count++;
+        end
+        void'(rollovers.pop_front());
+      end
+    endfunction
+
+    function void check_now();
+      check_until(trace_first + longint'(trace.size()) - 1);
+    endfunction
+
+    function longint landed(int k);
+      if (k < 0 || k >= writes.size()) return -1;
+      return writes[k].landed;
+    endfunction
+
+    // ===========================================================================
+    // Test: PPS_DELAY and the output time
+    // ===========================================================================
+
+    function logic [31:0] cycles_lsb(int count);
+      return 32'((64'(count) * ts_increment) >> 32);
+    endfunction
+
+    localparam logic [31:0] DELAY_PATTERNS [7] = '{32'h80000000, 32'h7FFFFFFF, 32'hFFFFFFFF, 32'h00000001,
+                                                   32'hA5A5A5A5, 32'h5A5A5A5A, 32'h00000000};
+
+    // Readback and moves near time zero. A negative delay wraps the output
+    // seconds to 0xFFFFFFFF, which TP_CTRL 63 shows.
+    task delay_registers();
+      logic [31:0] back [$];
+      longint      from;
+      from = cycle;
+      ctrl = ctrl | CTRL_PPS_EN | CTRL_TP_EN;
+      timed_write(ADDR_CTRL, '{ctrl});
+      timed_write(ADDR_PPS_WIDTH, '{32'd2000, 32'd63});
+      foreach (DELAY_PATTERNS[i]) begin
+        timed_write(ADDR_PPS_DELAY, '{DELAY_PATTERNS[i]});
+        expect_reg(ADDR_PPS_DELAY, DELAY_PATTERNS[i], '1, $sformatf("PPS_DELAY after a write of %08h",
+                                                                   DELAY_PATTERNS[i]));
+      end
+
+      // burst over TP_CTRL, PPS_DELAY and the unlisted 0x002A
+      timed_write(ADDR_TP_CTRL, '{32'hFFFFFFFF, 32'hFFFFFFFB, 32'h12345678});
+      spi_read(ADDR_PPS_WIDTH, 4, back);
+      check_words("PPS_WIDTH to 0x002A after a burst", back, '{32'd2000, 32'h0000003F, 32'hFFFFFFFB, 32'h0});
+      spi_read(16'h002F, 3, back);
+      check_words("0x002F, FILT_CTRL and FILT_Q11 after rst_n", back, '{32'h0, 32'h0, 32'h00000100});
+
+      // sign changes of a small delay keep the output seconds
+      timed_write(ADDR_PPS_DELAY, '{32'h00000005});
+      timed_write(ADDR_PPS_DELAY, '{32'hFFFFFFFB});
+      timed_write(ADDR_PPS_DELAY, '{32'h00000000});
+      wait_cycles(40);
+      check_now();
+      if (rises(0, from, cycle - 1) != 4)
+        fail($sformatf("%0d 1PPS pulses from four moves over the second near time zero", rises(0, from, cycle - 1)));
+    endtask
+
+    localparam logic [31:0] STEADY_DELAY [7]  = '{32'h00000000, 32'h00000000, 32'h12345678, 32'hEDCBA988,
+                                                  32'h7FFFFFFF, 32'h80000000, 32'hEDCBA988};
+    localparam int          STEADY_SELECT [7] = '{31, 5, 32, 10, 31, 33, 59};
+    localparam logic [31:0] STEADY_SECOND [7] = '{32'h00000002, 32'h00000003, 32'h80000000, 32'h00000100,
+                                                  32'h00000000, 32'h00000005, 32'h08000002};
+
+    // One rollover of the output seconds at each delay, about 500 cycles
+    // after the step that brings it near. The first two, at a delay of 0,
+    // are compared with release 1.1 as well. PPS_WIDTH is set to the output
+    // fraction of one cycle, so that the compare meets equality. The last,
+    // a negative delay near output second 0x08000002, reaches the seconds
+    // that the output time takes one below the time scale's, with bit 27
+    // set, and shows bit 27 of the seconds on tp_out.
+    task steady_delays();
+      logic [63:0] o;
+      longint      at;
+      longint      rise;
+      longint      fall;
+      foreach (STEADY_DELAY[i]) begin
+        timed_write(ADDR_TP_CTRL, '{32'(STEADY_SELECT[i]), STEADY_DELAY[i]});
+        at = cycle + 1400;
+        place_output({STEADY_SECOND[i], 32'h0}, at);
+        if (plan_reach({STEADY_SECOND[i], 32'h0}, at - 100) != at) fail("steady delay: rollover not where placed");
+        o = plan_output(at + 50 + i);
+        timed_write(ADDR_PPS_WIDTH, '{o[31:0]});
+        wait_until(at + 120);
+        check_now();
+        rise = next_edge(0, 1, at - 100);
+        fall = next_edge(0, 0, rise);
+        $display("PPS_DELAY %08h: output second %08h at cycle %0d, pps_out high from %0d to %0d, %0d time-pulse edges",
+                 STEADY_DELAY[i], STEADY_SECOND[i], at, rise, fall, rises(1, at - 100, at + 120));
+        if (rises(0, at - 100, at + 120) != 1 || rise != at + 2 || fall != at + 52 + i)
+          fail($sformatf("PPS_DELAY %08h: %0d 1PPS pulses at one rollover, the first from %0d to %0d",
+                         STEADY_DELAY[i], rises(0, at - 100, at + 120), rise, fall));
+      end
+    endtask
+
+    // Writes 200 cycles into a pulse of 547 cycles (PPS_WIDTH 20,000): a
+    // move forward that shortens it, back that lengthens it, forward past
+    // PPS_WIDTH that ends it at once, and back over the second. After the
+    // first, a move back within the second to below PPS_WIDTH makes no pulse.
+    localparam int PULSE_MOVE [4] = '{10000, -6000, 15000, -10000};
+
+    task pulse_writes();
+      logic [63:0] o;
+      longint      at;
+      longint      rise;
+      longint      fall;
+      longint      land;
+      int          k;
+      int          width;
+      timed_write(ADDR_PPS_WIDTH, '{32'd20000, 32'd8});
+      timed_write(ADDR_PPS_DELAY, '{32'h00400000});
+      width = int'((64'd20000 << 32) / ts_increment);
+      foreach (PULSE_MOVE[i]) begin
+        at = cycle + 1400;
+        place_output({32'h10 + 32'(i), 32'h0}, at);
+        delay_write_at(plan.delay + 32'(PULSE_MOVE[i]), at + 200);
+        k = last_write;
+        if (i == 0) begin
+          o = plan_output(at + 800);
+          delay_write_at(plan.delay - (o[31:0] - 32'd5000), at + 800);
+        end
+        wait_until(at + 1300);
+        check_now();
+        land = landed(k);
+        rise = next_edge(0, 1, at - 20);
+        fall = next_edge(0, 0, rise);
+        $display("PPS_DELAY moved by %0d in a pulse: written at cycle %0d, pps_out high from %0d to %0d",
+                 PULSE_MOVE[i], land, rise, fall);
+        // the move back within the pulse shows no single landing
+        if (land < ((i == 1) ? -1 : 0))
+          fail($sformatf("PPS_DELAY move of %0d in a pulse: landing not found", PULSE_MOVE[i]));
+        case (i)
+          0: begin
+            if (fall - rise >= longint'(width - 200))
+              fail($sformatf("pulse of %0d cycles after a move forward in it, %0d without", fall - rise, width));
+            if (rises(0, at + 300, at + 1300) != 0) fail("1PPS pulse from a move within the second after the pulse");
+          end
+          1: if (fall - rise <= longint'(width + 100))
+            fail($sformatf("pulse of %0d cycles after a move back in it, %0d without", fall - rise, width));
+          2: if (fall != land + 2) fail($sformatf("pulse ends at cycle %0d after a move past PPS_WIDTH at %0d", fall, land));
+          default: begin
+            if (fall != land + 3)
+              fail($sformatf("pulse ends at cycle %0d after a move back over the second at %0d", fall, land));
+            if (rises(0, at - 20, at + 1300) != 2)
+              fail($sformatf("%0d 1PPS pulses with a move back over the second in the pulse",
+                             rises(0, at - 20, at + 1300)));
+          end
+        endcase
+      end
+    endtask
+
+    // Moves of the output time over a second boundary
+    task second_moves();
+      logic [63:0] o;
+      longint      at;
+      longint      rise;
+      longint      fall;
+      longint      land;
+      int          k;
+      int          hits;
+      int          move;
+
+      // forward, 150 cycles before the rollover: the pulse comes at once
+      // and not again at the rollover
+      at = cycle + 1600;
+      place_output({32'h20, 32'h0}, at);
+      delay_write_at(plan.delay + 32'd10000, at - 150);
+      k = last_write;
+      wait_until(at + 700);
+      check_now();
+      land = landed(k);
+      rise = next_edge(0, 1, at - 400);
+      $display("forward over the second at cycle %0d, rollover of the old output time at %0d, pps_out rises at %0d",
+               land, at, rise);
+      if (land < 0 || rise != land + 2 || rises(0, at - 400, at + 700) != 1)
+        fail($sformatf("move forward over the second at cycle %0d: %0d pulses, the first at %0d", land,
+                       rises(0, at - 400, at + 700), rise));
+
+      // back over the second after the pulse: a pulse of one cycle, and the
+      // pulse of the second again 100 cycles later
+      o = plan_output(at + 1100);
+      delay_write_at(plan.delay - (o[31:0] + cycles_lsb(100)), at + 1100);
+      k = last_write;
+      wait_until(at + 1800);
+      check_now();
+      land = landed(k);
+      rise = next_edge(0, 1, at + 900);
+      fall = next_edge(0, 0, rise);
+      $display("back over the second at cycle %0d: pps_out high from %0d to %0d, again from %0d",
+               land, rise, fall, next_edge(0, 1, fall));
+      if (land < 0 || rise != land + 2 || fall != land + 3)
+        fail($sformatf("move back over the second at cycle %0d: pulse from %0d to %0d", land, rise, fall));
+      if (rises(0, at + 900, at + 1800) != 2)
+        fail($sformatf("move back over the second: %0d pulses, the second's pulse not repeated",
+                       rises(0, at + 900, at + 1800)));
+
+      // a move back or forward in the cycle of a rollover, and one cycle
+      // either side
+      for (int m = 0; m < 2; m++) begin
+        move = (m == 0) ? -3000 : 3000;
+        hits = 0;
+        for (int side = -1; side <= 1; side++) begin
+          at = cycle + 1400;
+          place_output({32'h22 + 32'(3 * m + side + 1), 32'h0}, at);
+          delay_write_at(plan.delay + 32'(move), at + side);
+          k = last_write;
+          wait_until(at + 700);
+          check_now();
+          land = landed(k);
+          $display("move of %0d written at cycle %0d, rollover at %0d: %0d 1PPS pulses, first rise at %0d", move,
+                   land, at, rises(0, at - 20, at + 700), next_edge(0, 1, at - 20));
+          if (land == at) begin
+            hits++;
+            if (rises(0, at - 20, at + 700) != 1)
+              fail($sformatf("move of %0d in the cycle of a rollover: %0d pulses", move, rises(0, at - 20, at + 700)));
+          end
+        end
+        if (hits == 0) fail($sformatf("no move of %0d was written in the cycle of a rollover", move));
+      end
+    endtask
+
+    // A host step that passes the second of the output time or of the time
+    // scale alone. A step of 0 stands for one to 500 LSB into the next
+    // output second. TP_CTRL 29 shows the step's landing.
+    task step_case(input logic [31:0] delay, input logic [63:0] start_time, input logic [63:0] step,
+                   input logic output_passes, input logic time_passes, input string name);
+      logic [63:0] o;
+      longint      at;
+      longint      from;
+      longint      land;
+      longint      irq;
+      int          k;
+      int          pulses;
+      timed_write(ADDR_PPS_DELAY, '{delay});
+      at = cycle + 1200;
+      place_time(start_time, at);
+      wait_until(at);
+      timed_write(ADDR_IRQ_STATUS, '{IRQ_PPS});
+      wait_cycles(20);
+      if (pin_host_irq) fail($sformatf("%s: host_irq high after IRQ_STATUS was cleared", name));
+
+      from = cycle;
+      at   = cycle + 1000;
+      if (step == 64'h0) begin
+        o    = plan_output(at);
+        step = {o[63:32] + 32'd1, 32'd500} - o;
+      end
+      timed_write(ADDR_TS_STEP_SEC, '{step[63:32], step[31:0]});
+      timed_write(ADDR_TS_STEP_GO, '{32'h1}, at - longint'(landing_lag(WRITE_STEP, 0)) - word_earliest(0, 0));
+      k = last_write;
+      wait_cycles(100);
+      check_now();
+      land   = landed(k);
+      irq    = next_edge(2, 1, from);
+      pulses = rises(0, from, cycle - 1);
+      $display("%s: step at cycle %0d, %0d 1PPS pulses, host_irq rises at %0d", name, land, pulses, irq);
+      if (time_passes && irq >= land) irq_delay = int'(irq - land);
+      expect_reg(ADDR_IRQ_STATUS, time_passes ? IRQ_PPS : 32'h0, IRQ_PPS, {name, ": IRQ_STATUS.PPS"});
+      if (land < 0) fail($sformatf("%s: landing of the step not found", name));
+      if (output_passes && (pulses != 1 || next_edge(0, 1, from) != land + 2))
+        fail($sformatf("%s: %0d 1PPS pulses, the first at %0d", name, pulses, next_edge(0, 1, from)));
+      if (!output_passes && pulses != 0) fail($sformatf("%s: %0d 1PPS pulses", name, pulses));
+      if (time_passes && (irq < land || irq > land + 8))
+        fail($sformatf("%s: host_irq rises at cycle %0d after a change of the seconds at %0d", name, irq, land));
+      if (!time_passes && irq >= 0) fail($sformatf("%s: host_irq rises at cycle %0d", name, irq));
+    endtask
+
+    task delayed_steps();
+      timed_write(ADDR_PPS_WIDTH, '{32'd2000, 32'd29});
+      reg_write(ADDR_IRQ_ENABLE, IRQ_PPS);
+      step_case(32'h40000000, {32'h30, 32'hB3333333}, 64'h0, 1'b1, 1'b0, "step forward over the output second");
+      step_case(32'hC0000000, {32'h32, 32'hE6666666}, 64'h0000000033333333, 1'b0, 1'b1,
+                "step forward over the time-scale second");
+      step_case(32'h40000000, {32'h34, 32'h1999999A}, 64'hFFFFFFFFCCCCCCCD, 1'b0, 1'b1,
+                "step back over the time-scale second");
+      step_case(32'hC0000000, {32'h36, 32'h4CCCCCCD}, 64'hFFFFFFFFE6666666, 1'b1, 1'b0,
+                "step back over the output second");
+      reg_write(ADDR_IRQ_ENABLE, 32'h0);
+      reg_write(ADDR_IRQ_STATUS, '1);
+    endtask
+
+    // Every TP_CTRL value, with each output-time bit at both levels over the
+    // two sweeps. The seconds are those given, reached with a negative delay
+    // when high is set and a positive one else.
+    task select_sweep(input logic [31:0] seconds, input logic high);
+      logic [31:0] delay;
+      logic [31:0] fraction;
+      logic [63:0] mask;
+      logic [63:0] o;
+      longint      at;
+      longint      land;
+
+      delay = high ? 32'hA0000000 : 32'h60000000;
+      timed_write(ADDR_PPS_DELAY, '{delay});
+      at = cycle + 1200;
+      place_time(high ? {seconds + 32'd1, 32'h40000000} : {seconds - 32'd1, 32'hC0000000}, at);
+      wait_until(at);
+
+      // bits below 14 change within one frame
+      if (high) for (int k = 0; k < 14; k++) timed_write(ADDR_TP_CTRL, '{32'(k)});
+
+      // higher fraction bits at the level high, with the bits below at half
+      for (int k = 14; k < 32; k++) begin
+        land     = cycle + 1 + word_earliest(0, 1) + longint'(landing_lag(WRITE_DELAY, 1));
+        o        = plan_output(land);
+        mask     = (64'd2 << k) - 64'd1;
+        fraction = (o[31:0] & ~mask[31:0]) | (32'(high) << k) | (32'd1 << (k - 1));
+        timed_write(ADDR_TP_CTRL, '{32'(k), delay_for(fraction, land)});
+      end
+
+      // seconds bits
+      timed_write(ADDR_PPS_DELAY, '{delay});
+      o = plan_output(cycle + 400);
+      if (o[63:32] != seconds) fail($sformatf("select sweep: output seconds %08h, planned %08h", o[63:32], seconds));
+      for (int k = 32; k < 64; k++) timed_write(ADDR_TP_CTRL, '{32'(k)});
+      wait_cycles(40);
+      check_now();
+    endtask
+
+    task output_report();
+      int least [2];
+      int most [2];
+      int count [2];
+      int lag;
+      wait_cycles(40);
+      check_now();
+      for (longint n = trace_first + 2; n < trace_first + longint'(trace.size()); n++) begin
+        if (trace_bit(n, 0) && !trace_bit(n - 1, 0)) pps_pulses++;
+        if (!trace_bit(n, 0) && trace_bit(n - 1, 0) && !trace_bit(n - 2, 0)) short_pulses++;
+      end
+      $display("output trace: %0d cycles, %0d timed writes (%0d with no single landing), %0d pulses, %0d of one cycle",
+               trace.size(), writes.size(), undecided, pps_pulses, short_pulses);
+      if (mismatches > 10) fail($sformatf("%0d cycles in all differ from the output rules", mismatches));
+
+      $display("release 1.1 rule at PPS_DELAY 0: %0d cycles, %0d 1PPS and %0d time-pulse edges compared",
+               release11_compared, release11_pps_edges, release11_tp_edges);
+      if (release11_pps_edges < 4 || release11_tp_edges < 100) fail("too few edges compared against the release 1.1 rule");
+
+      // single-word frames of PPS_DELAY and TS_STEP_GO, all started at one phase
+      least = '{1000, 1000};
+      most  = '{-1, -1};
+      count = '{0, 0};
+      foreach (writes[i]) begin
+        if (writes[i].landed < 0 || writes[i].word != 0) continue;
+        if (writes[i].kind != WRITE_DELAY && writes[i].kind != WRITE_STEP) continue;
+        lag = int'(writes[i].landed - writes[i].earliest);
+        if (writes[i].kind == WRITE_DELAY) begin
+          if (lag < least[0]) least[0] = lag;
+          if (lag > most[0]) most[0] = lag;
+          count[0]++;
+        end else begin
+          if (lag < least[1]) least[1] = lag;
+          if (lag > most[1]) most[1] = lag;
+          count[1]++;
+        end
+      end
+      $display("PPS_DELAY writes reach the output time %0d to %0d cycles after their last SCLK rise (%0d writes)",
+               least[0], most[0], count[0]);
+      $display("host steps reach the time scale %0d to %0d cycles after their last SCLK rise (%0d steps)",
+               least[1], most[1], count[1]);
+      if (count[0] < 10 || most[0] - least[0] > 1)
+        fail($sformatf("PPS_DELAY writes of one frame timing land %0d to %0d cycles after it", least[0], most[0]));
+      if (count[1] > 0)
+        $display("a host step lands %0d cycles after a PPS_DELAY write of the same frame timing", least[1] - least[0]);
+      $display("host_irq rises %0d cycles after a host step changes the seconds of the time scale", irq_delay);
+
+      foreach (tp_seen[k])
+        if (tp_seen[k] != 2'b11) fail($sformatf("TP_CTRL %0d showed output-time bit %0d only at %b", k, k, tp_seen[k][1]));
+
+      $display("BENCH latency pps_output cycles=%0d min=%0d max=%0d rollovers=%0d (limit 3)", latency_most,
+               latency_least, latency_most, latency_count);
+      if (latency_count < 8 || latency_least < 0 || latency_most > 3) begin
+        fail($sformatf("1PPS %0d to %0d cycles after %0d rollovers of the output time, limit 0 to 3", latency_least,
+                       latency_most, latency_count));
+        $error("1PPS latency %0d to %0d cycles from the output time outside 0 to 3", latency_least, latency_most);
+      end
+    endtask
+
+    // TS_FRAC holds the fraction that the last TS_SEC read latched while the
+    // time scale runs on, and the next TS_SEC read latches a later one
+    // (Interface Specification, section 4)
+    task fraction_latch();
+      logic [31:0] seconds [$];
+      logic [31:0] first [$];
+      logic [31:0] later [$];
+      logic [31:0] again [$];
+      spi_read(ADDR_TS_SEC, 1, seconds);
+      spi_read(ADDR_TS_FRAC, 1, first);
+      wait_until(cycle + 1000);
+      spi_read(ADDR_TS_FRAC, 1, later);
+      if (later[0] != first[0])
+        fail($sformatf("TS_FRAC moved from %08h to %08h with no TS_SEC read between", first[0], later[0]));
+      spi_read(ADDR_TS_SEC, 1, seconds);
+      spi_read(ADDR_TS_FRAC, 1, again);
+      if (again[0] == first[0])
+        fail($sformatf("TS_FRAC still %08h after a TS_SEC read some 1,000 cycles later", first[0]));
+    endtask
+
+    // Reads of CH_ENABLE0 and CH_ENABLE1 leave them as they are, also when
+    // the last write, elsewhere, left all ones on the host bus
+    task enable_reads();
+      reg_write(ADDR_DUMP_IRQ_LEVEL, 32'hFFFFFFFF);
+      expect_reg(ADDR_CH_ENABLE0, 32'h0, '1, "CH_ENABLE0 after a write elsewhere");
+      expect_reg(ADDR_CH_ENABLE1, 32'h0, '1, "CH_ENABLE1 after a write elsewhere");
+      expect_reg(ADDR_CH_ENABLE0, 32'h0, '1, "CH_ENABLE0 read again");
+      expect_reg(ADDR_CH_ENABLE1, 32'h0, '1, "CH_ENABLE1 read again");
+      reg_write(ADDR_DUMP_IRQ_LEVEL, 32'h0);
+    endtask
+
+    task test_pps_delay();
+      logic [31:0] back [$];
+
+      // the register takes its reset from rst_n
+      reg_write(ADDR_PPS_DELAY, 32'h12345678);
+      expect_reg(ADDR_PPS_DELAY, 32'h12345678, '1, "PPS_DELAY before rst_n");
+      chip_reset(1'b1);
+      output_start();
+      expect_reg(ADDR_CONFIG, 32'h00013008, '1, "CONFIG");
+      expect_reg(ADDR_PPS_DELAY, 32'h0, '1, "PPS_DELAY after rst_n");
+      spi_read(ADDR_PPS_WIDTH, 4, back);
+      check_words("PPS_WIDTH to 0x002A after rst_n", back, '{32'h1999999A, 32'h0000001F, 32'h0, 32'h0});
+
+      delay_registers();
+      fraction_latch();
+      enable_reads();
+      steady_delays();
+      pulse_writes();
+      second_moves();
+      delayed_steps();
+      select_sweep(32'hA5A5A5A5, 1'b1);
+      select_sweep(32'h5A5A5A5A, 1'b0);
+      output_report();
+    endtask
+
+    // ===========================================================================
     // Test: epochs on pass and block boundaries
     // ===========================================================================
 
@@ -1839,6 +2750,7 @@
         "overflow":     test_overflow();
         "overrun":      test_overrun();
         "filter":       test_filter();
+        "pps_delay":    test_pps_delay();
         default:        fail($sformatf("unknown test %s", test_name));
       endcase
       if (tag_records > 0) report_tag_capture();
diff -ru a/tb/volans_check_pkg.sv b/tb/volans_check_pkg.sv
--- a/tb/volans_check_pkg.sv
+++ b/tb/volans_check_pkg.sv
@@ -44,6 +44,7 @@
   localparam logic [15:0] ADDR_TS_STEP_GO     = 16'h0026;
   localparam logic [15:0] ADDR_PPS_WIDTH      = 16'h0027;
   localparam logic [15:0] ADDR_TP_CTRL        = 16'h0028;
+  localparam logic [15:0] ADDR_PPS_DELAY      = 16'h0029;
   localparam logic [15:0] ADDR_FILT_CTRL      = 16'h0030;
   localparam logic [15:0] ADDR_FILT_Q11       = 16'h0031;
   localparam logic [15:0] ADDR_FILT_Q22       = 16'h0032;
@@ -81,6 +82,8 @@
   localparam logic [31:0] STATUS_LANES_BUSY = 32'h04;
   localparam logic [31:0] STATUS_RING_EMPTY = 32'h08;
 
+  localparam logic [31:0] IRQ_PPS = 32'h10;
+
   // Masks are built from shifts, because the simulator drops a bit write
   // into a 48-bit vector through an index it cannot bound.
   function automatic logic [47:0] channel_bit(int channel);
