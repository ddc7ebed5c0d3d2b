diff -ru a/rtl/volans_pkg.sv b/rtl/volans_pkg.sv
--- a/rtl/volans_pkg.sv	2026-12-24 04:19:19.254728077 +0000
+++ b/rtl/volans_pkg.sv	2026-12-24 04:19:19.251253934 +0000
@@ -53,6 +53,7 @@
   localparam logic [15:0] ADDR_TS_STEP_GO     = 16'h0026;
   localparam logic [15:0] ADDR_PPS_WIDTH      = 16'h0027;
   localparam logic [15:0] ADDR_TP_CTRL        = 16'h0028;
+  localparam logic [15:0] ADDR_PPS_DELAY      = 16'h0029;
   localparam logic [15:0] ADDR_FILT_CTRL      = 16'h0030;
   localparam logic [15:0] ADDR_FILT_Q11       = 16'h0031;
   localparam logic [15:0] ADDR_FILT_Q22       = 16'h0032;
diff -ru a/rtl/volans_regfile.sv b/rtl/volans_regfile.sv
--- a/rtl/volans_regfile.sv	2026-12-24 04:19:19.254830078 +0000
+++ b/rtl/volans_regfile.sv	2026-12-24 04:19:19.251353791 +0000
@@ -78,6 +78,7 @@
   localparam logic [31:0] CHIP_ID  = 32'h564F_4C41;
   localparam logic [7:0]  LANES_8  = 8'(LANES);
   localparam logic [7:0]  CHANS_8  = 8'(CHANNELS);
+  localparam logic [7:0]  REVISION = 8'd1;
 
   typedef enum logic [1:0] {
     ST_IDLE,
@@ -121,7 +122,7 @@
     unit_hit[0] = (unit_addr >= ADDR_BLOCK_CYCLES) && (unit_addr <= ADDR_BLOCK_TAG_FRAC);
     unit_hit[1] = ((unit_addr >= ADDR_DUMP_POP) && (unit_addr <= ADDR_DUMP_CLEAR)) ||
                   (unit_addr[15:9] == ADDR_RING_BASE[15:9]);
-    unit_hit[2] = (unit_addr >= ADDR_TS_SEC) && (unit_addr <= ADDR_TP_CTRL);
+    unit_hit[2] = (unit_addr >= ADDR_TS_SEC) && (unit_addr <= ADDR_PPS_DELAY);
     unit_hit[3] = ((unit_addr >= ADDR_FILT_CTRL) && (unit_addr <= ADDR_FILT_P11)) ||
                   (unit_addr[15:8] == ADDR_TABLE_BASE[15:8]);
     unit_hit[4] = (unit_addr == ADDR_BIST_CTRL) || (unit_addr == ADDR_BIST_STATUS);
@@ -222,7 +223,7 @@
   always_comb begin
     case (unit_addr)
       ADDR_ID:             own_rdata = CHIP_ID;
-      ADDR_CONFIG:         own_rdata = {16'd0, CHANS_8, LANES_8};
+      ADDR_CONFIG:         own_rdata = {8'd0, REVISION, CHANS_8, LANES_8};
       ADDR_CTRL:           own_rdata = {27'd0, ctrl};
       ADDR_STATUS:         own_rdata = {28'd0, ring_empty, lanes_busy, filt_busy, bist_busy};
       ADDR_ERROR:          own_rdata = {27'd0, error};
diff -ru a/rtl/volans_timescale.sv b/rtl/volans_timescale.sv
--- a/rtl/volans_timescale.sv	2026-12-24 04:19:19.255074676 +0000
+++ b/rtl/volans_timescale.sv	2026-12-24 04:29:51.355697804 +0000
@@ -39,6 +39,7 @@
   logic [63:0] increment;
   logic [63:0] step;
   logic [31:0] pps_width;
+  logic [31:0] pps_delay;
   logic [5:0]  tp_select;
   logic [31:0] frac_latch;
 
@@ -65,6 +66,7 @@
       ADDR_TS_STEP_FRAC: read_data = step[31:0];
       ADDR_PPS_WIDTH:    read_data = pps_width;
       ADDR_TP_CTRL:      read_data = {26'd0, tp_select};
+      ADDR_PPS_DELAY:    read_data = pps_delay;
       default:           read_data = 32'd0;
     endcase
   end
@@ -82,6 +84,7 @@
       step       <= 64'd0;
       pps_width  <= PPS_WIDTH_RESET;
       tp_select  <= 6'd31;
+      pps_delay  <= 32'd0;
       frac_latch <= 32'd0;
     end else begin
       hb_ack   <= request;
@@ -97,6 +100,7 @@
           ADDR_TS_STEP_FRAC: step[31:0]       <= hb_wdata;
           ADDR_PPS_WIDTH:    pps_width        <= hb_wdata;
           ADDR_TP_CTRL:      tp_select        <= hb_wdata[5:0];
+          ADDR_PPS_DELAY:    pps_delay        <= hb_wdata;
           default:           ;
         endcase
       end
@@ -198,33 +202,61 @@
   // 1PPS and time pulse
   // ---------------------------------------------------------------------------
 
+  // Both outputs follow the output time, the time scale plus the
+  // sign-extended PPS_DELAY, taken each cycle from the registered time
+  // scale and the register itself. Any change of its seconds, also one made
+  // by a PPS_DELAY write or a host step, starts a pulse.
+  //
+  // The seconds are those of the time scale, one more where the fraction
+  // carries and PPS_DELAY is positive, or one less where it does not carry
+  // and PPS_DELAY is negative. Both neighbours are formed beside the
+  // fraction's adder, which then only selects, so the carry chain is 32
+  // bits long and not 64.
+  logic [63:0] out_time;
+  logic [32:0] out_fraction;
+  logic [31:0] out_seconds_up;
+  logic [31:0] out_seconds_down;
+  logic [31:0] out_seconds;
+  logic [31:0] out_seconds_last;
+  logic        out_seconds_change;
   logic        pps_level;
 
+  assign out_fraction       = {1'b0, ts_now[31:0]} + {1'b0, pps_delay};
+  assign out_seconds_up     = ts_now[63:32] + 32'd1;
+  assign out_seconds_down   = ts_now[63:32] - 32'd1;
+  assign out_seconds        = (out_fraction[32] && !pps_delay[31]) ? out_seconds_up
+                            : (!out_fraction[32] && pps_delay[31]) ? out_seconds_down
+                            : ts_now[63:32];
+  assign out_time           = {out_seconds, out_fraction[31:0]};
+  assign out_seconds_change = out_seconds != out_seconds_last;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      pps_level    <= 1'b0;
-      pps_event    <= 1'b0;
-      pps_out      <= 1'b0;
-      tp_out       <= 1'b0;
+      out_seconds_last <= 32'd0;
+      pps_level        <= 1'b0;
+      pps_event        <= 1'b0;
+      pps_out          <= 1'b0;
+      tp_out           <= 1'b0;
     end else begin
-      pps_event    <= seconds_change;
-      if (seconds_change) begin
+      out_seconds_last <= out_time[63:32];
+      pps_event        <= seconds_change;
+      if (out_seconds_change) begin
         pps_level <= 1'b1;
-      end else if (accumulator[63:32] >= pps_width) begin
+      end else if (out_time[31:0] >= pps_width) begin
         pps_level <= 1'b0;
       end
-      pps_out      <= pps_en && pps_level;
-      tp_out       <= tp_en && ts_now[tp_select];
+      pps_out          <= pps_en && pps_level;
+      tp_out           <= tp_en && out_time[tp_select];
     end
   end
 
-  // pps_out follows a change of the seconds two cycles later, within the
-  // three cycles allowed
-  property pps_follows_seconds;
+  // pps_out follows a change of the output seconds two cycles later, within
+  // the three cycles allowed
+  property pps_follows_output_seconds;
     @(posedge clk) disable iff (!rst_n)
-    ($past(ts_now[63:32]) != $past(ts_now[63:32], 2)) && pps_en |=> pps_out;
+    $past(out_seconds_change) && pps_en |=> pps_out;
   endproperty
 
-  assert property (pps_follows_seconds);
+  assert property (pps_follows_output_seconds);
 
 endmodule
