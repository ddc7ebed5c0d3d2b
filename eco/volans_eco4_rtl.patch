diff -ruN a/model/volans_model_pkg.sv b/model/volans_model_pkg.sv
--- a/model/volans_model_pkg.sv
+++ b/model/volans_model_pkg.sv
@@ -16,7 +16,7 @@
   localparam int BLOCK_SAMPLES = 4092;
 
   // CONFIG reads lanes, channels and the design revision
-  localparam logic [7:0]  REVISION    = 8'd3;
+  localparam logic [7:0]  REVISION    = 8'd4;
   localparam logic [31:0] CONFIG_WORD = {8'd0, REVISION, 8'(CHANNELS), 8'(LANES)};
 
   localparam logic [10:0] B1_G1_FEEDBACK = 11'h7C1;
diff -ruN a/rtl/volans_core.sv b/rtl/volans_core.sv
--- a/rtl/volans_core.sv
+++ b/rtl/volans_core.sv
@@ -120,11 +120,13 @@
   logic                spi_req;
   logic                spi_we;
   logic [15:0]         spi_addr;
+  logic                spi_take;
   logic [31:0]         spi_wdata;
   logic                spi_ack;
   logic [31:0]         spi_rdata;
   logic                unit_we;
   logic [15:0]         unit_addr;
+  logic                unit_take;
   logic [31:0]         unit_wdata;
   logic                sel_buffer;
   logic                sel_measure;
@@ -239,6 +241,7 @@
     .hb_sel           (sel_buffer),
     .hb_we            (unit_we),
     .hb_addr          (unit_addr),
+    .hb_take          (unit_take),
     .hb_wdata         (unit_wdata),
     .hb_ack           (ack_buffer),
     .hb_rdata         (rdata_buffer),
@@ -427,6 +430,7 @@
     .hb_sel        (sel_timescale),
     .hb_we         (unit_we),
     .hb_addr       (unit_addr),
+    .hb_take       (unit_take),
     .hb_wdata      (unit_wdata),
     .hb_ack        (ack_timescale),
     .hb_rdata      (rdata_timescale)
@@ -448,6 +452,7 @@
     .hb_req      (spi_req),
     .hb_we       (spi_we),
     .hb_addr     (spi_addr),
+    .hb_take     (spi_take),
     .hb_wdata    (spi_wdata),
     .hb_ack      (spi_ack),
     .hb_rdata    (spi_rdata)
@@ -461,11 +466,13 @@
     .hb_req          (spi_req),
     .hb_we           (spi_we),
     .hb_addr         (spi_addr),
+    .hb_take         (spi_take),
     .hb_wdata        (spi_wdata),
     .hb_ack          (spi_ack),
     .hb_rdata        (spi_rdata),
     .unit_we         (unit_we),
     .unit_addr       (unit_addr),
+    .unit_take       (unit_take),
     .unit_wdata      (unit_wdata),
     .sel_buffer      (sel_buffer),
     .sel_measure     (sel_measure),
diff -ruN a/rtl/volans_regfile.sv b/rtl/volans_regfile.sv
--- a/rtl/volans_regfile.sv
+++ b/rtl/volans_regfile.sv
@@ -13,6 +13,7 @@
   input  logic               hb_req,
   input  logic               hb_we,
   input  logic [15:0]        hb_addr,
+  input  logic               hb_take,
   input  logic [31:0]        hb_wdata,
   output logic               hb_ack,
   output logic [31:0]        hb_rdata,
@@ -20,6 +21,7 @@
   // Unit selects, shared request fields and answers
   output logic               unit_we,
   output logic [15:0]        unit_addr,
+  output logic               unit_take,
   output logic [31:0]        unit_wdata,
   output logic               sel_buffer,
   output logic               sel_measure,
@@ -79,7 +81,7 @@
   localparam logic [31:0] CHIP_ID  = 32'h564F_4C41;
   localparam logic [7:0]  LANES_8  = 8'(LANES);
   localparam logic [7:0]  CHANS_8  = 8'(CHANNELS);
-  localparam logic [7:0]  REVISION = 8'd3;
+  localparam logic [7:0]  REVISION = 8'd4;
 
   typedef enum logic [1:0] {
     ST_IDLE,
@@ -109,6 +111,8 @@
   logic [CHANNELS-1:0] restart_bits;
   logic [CHANNELS-1:0] stale_bits;
   logic [4:0]          error_set;
+  logic                access_pending;
+  logic                access_taken;
   logic                loss_sync;
   logic [4:0]          irq_set;
 
@@ -162,6 +166,7 @@
       state      <= ST_IDLE;
       unit_we    <= 1'b0;
       unit_addr  <= '0;
+      unit_take  <= 1'b0;
       unit_wdata <= '0;
       unit_sel   <= '0;
       hb_rdata   <= '0;
@@ -171,6 +176,7 @@
           if (hb_req) begin
             unit_we    <= hb_we;
             unit_addr  <= hb_addr;
+            unit_take  <= hb_take;
             unit_wdata <= hb_wdata;
             state      <= ST_DECODE;
           end
@@ -246,7 +252,21 @@
   // Control, errors and interrupts
   // ---------------------------------------------------------------------------
 
-  assign error_set = {bist_access, bist_refused, filt_drop, record_overrun, dump_overflow};
+  // A macro read that BIST refuses counts as an access only once the host
+  // takes its word, which the next read of the frame tells
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      access_pending <= 1'b0;
+    end else if (state == ST_IDLE && hb_req) begin
+      access_pending <= 1'b0;
+    end else if (bist_access && !unit_we) begin
+      access_pending <= 1'b1;
+    end
+  end
+
+  assign access_taken = (state == ST_IDLE) && hb_req && hb_take && access_pending;
+
+  assign error_set = {(bist_access && unit_we) || access_taken, bist_refused, filt_drop, record_overrun, dump_overflow};
 
   // Sample loss, a level from the sample domain that the sample-path reset
   // clears; it is read as ERROR[5] and takes no W1C
@@ -327,7 +347,8 @@
           restart_bits[c] <= 1'b0;
         end
 
-        if (stale_set_all) begin
+        // A tracking reset leaves every channel's state behind the signal
+        if (stale_set_all || trk_rst) begin
           stale_bits[c] <= 1'b1;
         end else if (restart_done[c]) begin
           stale_bits[c] <= 1'b0;
diff -ruN a/rtl/volans_sample_buffer.sv b/rtl/volans_sample_buffer.sv
--- a/rtl/volans_sample_buffer.sv
+++ b/rtl/volans_sample_buffer.sv
@@ -49,6 +49,7 @@
   input  logic             hb_sel,
   input  logic             hb_we,
   input  logic [15:0]      hb_addr,
+  input  logic             hb_take,
   input  logic [31:0]      hb_wdata,
   output logic             hb_ack,
   output logic [31:0]      hb_rdata,
@@ -526,6 +527,7 @@
 
   logic [63:0] newest_tag;
   logic [31:0] frac_latch;
+  logic [31:0] frac_pending;
   logic [31:0] read_value;
   logic        host_read;
 
@@ -537,7 +539,7 @@
       ADDR_BLOCK_CYCLES:   read_value = {16'd0, block_cycles};
       ADDR_BLOCK_COUNT:    read_value = block_count;
       ADDR_BLOCK_TAG_SEC:  read_value = newest_tag[63:32];
-      ADDR_BLOCK_TAG_FRAC: read_value = frac_latch;
+      ADDR_BLOCK_TAG_FRAC: read_value = hb_take ? frac_pending : frac_latch;
       default:             read_value = '0;
     endcase
   end
@@ -547,11 +549,18 @@
       hb_ack <= 1'b0;
       hb_rdata <= '0;
       frac_latch <= '0;
+      frac_pending <= '0;
     end else begin
       hb_ack <= hb_sel && !hb_ack;
       hb_rdata <= host_read ? read_value : '0;
+
+      // The fraction enters BLOCK_TAG_FRAC once the host takes the
+      // BLOCK_TAG_SEC word, as the read of the next word in its frame tells
       if (host_read && (hb_addr == ADDR_BLOCK_TAG_SEC)) begin
-        frac_latch <= newest_tag[31:0];
+        frac_pending <= newest_tag[31:0];
+      end
+      if (host_read && hb_take && (hb_addr == ADDR_BLOCK_TAG_FRAC)) begin
+        frac_latch <= frac_pending;
       end
     end
   end
diff -ruN a/rtl/volans_spi_slave.sv b/rtl/volans_spi_slave.sv
--- a/rtl/volans_spi_slave.sv
+++ b/rtl/volans_spi_slave.sv
@@ -18,6 +18,7 @@
   output logic        hb_req,
   output logic        hb_we,
   output logic [15:0] hb_addr,
+  output logic        hb_take,
   output logic [31:0] hb_wdata,
   input  logic        hb_ack,
   input  logic [31:0] hb_rdata
@@ -44,12 +45,14 @@
   logic [15:0] frame_addr;
   logic [31:0] shift_out;
   logic [15:0] hold_addr;
+  logic        hold_take;
   logic [31:0] hold_data;
   logic        wr_toggle;
   logic        rd_toggle;
   logic        ack_sync;
   logic        field_end;
   logic        word_load;
+  logic        word_start;
 
   // Core domain
   logic        cs_high;
@@ -81,6 +84,9 @@
   // Read word taken from the core at the last dummy edge and each word end
   assign word_load = field_end & ((phase == PH_DUMMY) | (phase == PH_READ));
 
+  // First edge of a data word, at which the host takes the word
+  assign word_start = (phase == PH_READ) & (bit_count == 5'd0);
+
   // ---------------------------------------------------------------------------
   // Frame decoder
   // ---------------------------------------------------------------------------
@@ -128,34 +134,28 @@
   // ---------------------------------------------------------------------------
 
   // Reset by rst_n alone, so a word completed on the last edge of a frame
-  // still reaches the core after spi_cs_n rises.
+  // still reaches the core after spi_cs_n rises. The next word of a burst is
+  // read only once the host takes the current one, and that read tells the
+  // core so, because a unit may act on a read only once its word is taken.
   always_ff @(posedge clk_spi or negedge rst_spi_n) begin
     if (!rst_spi_n) begin
       hold_addr <= '0;
+      hold_take <= 1'b0;
       hold_data <= '0;
       wr_toggle <= 1'b0;
       rd_toggle <= 1'b0;
-    end else if (field_end) begin
-      case (phase)
-        PH_ADDRESS: begin
-          if (!is_write) begin
-            hold_addr <= shift_next[15:0];
-            rd_toggle <= ~rd_toggle;
-          end
-        end
-        PH_WRITE: begin
-          hold_addr <= frame_addr;
-          hold_data <= shift_next;
-          wr_toggle <= ~wr_toggle;
-        end
-        PH_DUMMY, PH_READ: begin
-          hold_addr <= hold_addr + 16'd1;
-          rd_toggle <= ~rd_toggle;
-        end
-        default: begin
-          hold_addr <= hold_addr;
-        end
-      endcase
+    end else if (field_end && phase == PH_ADDRESS && !is_write) begin
+      hold_addr <= shift_next[15:0];
+      hold_take <= 1'b0;
+      rd_toggle <= ~rd_toggle;
+    end else if (field_end && phase == PH_WRITE) begin
+      hold_addr <= frame_addr;
+      hold_data <= shift_next;
+      wr_toggle <= ~wr_toggle;
+    end else if (word_start) begin
+      hold_addr <= hold_addr + 16'd1;
+      hold_take <= 1'b1;
+      rd_toggle <= ~rd_toggle;
     end
   end
 
@@ -259,10 +259,12 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       hb_addr  <= '0;
+      hb_take  <= 1'b0;
       hb_wdata <= '0;
     end else begin
       if (wr_event || rd_event) begin
         hb_addr <= hold_addr;
+        hb_take <= rd_event & hold_take;
       end
       if (wr_event) begin
         hb_wdata <= hold_data;
diff -ruN a/rtl/volans_timescale.sv b/rtl/volans_timescale.sv
--- a/rtl/volans_timescale.sv
+++ b/rtl/volans_timescale.sv
@@ -30,6 +30,7 @@
   input  logic        hb_sel,
   input  logic        hb_we,
   input  logic [15:0] hb_addr,
+  input  logic        hb_take,
   input  logic [31:0] hb_wdata,
   output logic        hb_ack,
   output logic [31:0] hb_rdata
@@ -42,6 +43,7 @@
   logic [31:0] pps_delay;
   logic [5:0]  tp_select;
   logic [31:0] frac_latch;
+  logic [31:0] frac_pending;
 
   // ---------------------------------------------------------------------------
   // Host registers
@@ -51,6 +53,7 @@
   logic        write;
   logic        step_go;
   logic        sec_read;
+  logic        frac_taken;
   logic [31:0] read_data;
 
   assign request = hb_sel && !hb_ack;
@@ -59,7 +62,7 @@
   always_comb begin
     case (hb_addr)
       ADDR_TS_SEC:       read_data = accumulator[95:64];
-      ADDR_TS_FRAC:      read_data = frac_latch;
+      ADDR_TS_FRAC:      read_data = hb_take ? frac_pending : frac_latch;
       ADDR_TS_INC_HI:    read_data = increment[63:32];
       ADDR_TS_INC_LO:    read_data = increment[31:0];
       ADDR_TS_STEP_SEC:  read_data = step[63:32];
@@ -71,26 +74,32 @@
     endcase
   end
 
-  // Read data is driven only in the ack cycle. A TS_SEC read takes the
-  // fraction of that same cycle into TS_FRAC.
-  assign hb_rdata = (hb_ack && !hb_we) ? read_data : 32'd0;
-  assign sec_read = hb_ack && !hb_we && (hb_addr == ADDR_TS_SEC);
+  // Read data is driven only in the ack cycle. A TS_SEC read holds the
+  // fraction of that same cycle, which enters TS_FRAC once the host takes
+  // the TS_SEC word, as the read of the next word in its frame tells.
+  assign hb_rdata   = (hb_ack && !hb_we) ? read_data : 32'd0;
+  assign sec_read   = hb_ack && !hb_we && (hb_addr == ADDR_TS_SEC);
+  assign frac_taken = hb_ack && !hb_we && hb_take && (hb_addr == ADDR_TS_FRAC);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      hb_ack     <= 1'b0;
-      step_go    <= 1'b0;
-      increment  <= TS_INC_NOMINAL;
-      step       <= 64'd0;
-      pps_width  <= PPS_WIDTH_RESET;
-      tp_select  <= 6'd31;
-      pps_delay  <= 32'd0;
-      frac_latch <= 32'd0;
+      hb_ack       <= 1'b0;
+      step_go      <= 1'b0;
+      increment    <= TS_INC_NOMINAL;
+      step         <= 64'd0;
+      pps_width    <= PPS_WIDTH_RESET;
+      tp_select    <= 6'd31;
+      pps_delay    <= 32'd0;
+      frac_latch   <= 32'd0;
+      frac_pending <= 32'd0;
     end else begin
       hb_ack   <= request;
       step_go  <= write && (hb_addr == ADDR_TS_STEP_GO);
       if (sec_read) begin
-        frac_latch <= accumulator[63:32];
+        frac_pending <= accumulator[63:32];
+      end
+      if (frac_taken) begin
+        frac_latch <= frac_pending;
       end
       if (write) begin
         case (hb_addr)
