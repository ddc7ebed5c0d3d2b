// =============================================================================
// scan_capture_ref_tb.sv
// Capture from a deposited state on the netlist before stitching
// =============================================================================

`timescale 1ns / 10ps

module volans_scan_capture_ref_tb;

  localparam real CYCLE_NS   = 20.0;
  localparam real STAGGER_NS = 5.0;
  localparam real HIGH_NS    = 10.0;
  localparam real ENABLE_NS  = 10.0;

  logic [3:0] scan_clk;
  logic       scan_en;
  wire  [7:0] scan_out;
  wire        spi_miso;
  wire        host_irq;
  wire        pps_out;
  wire        tp_out;

  bit   load_bits [`SCAN_FLOPS];
  logic captured [`SCAN_FLOPS];

  volans_chip u_chip (
    .clk_core  (1'b0),
    .rst_n     (1'b1),
    .smp_clk   (1'b0),
    .smp_data  (8'h00),
    .spi_sclk  (1'b0),
    .spi_cs_n  (1'b0),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .host_irq  (host_irq),
    .pps_out   (pps_out),
    .tp_out    (tp_out),
    .test_mode (1'b1),
    .scan_en   (scan_en),
    .scan_clk0 (scan_clk[0]),
    .scan_clk1 (scan_clk[1]),
    .scan_clk2 (scan_clk[2]),
    .scan_clk3 (scan_clk[3]),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  // hide_memories, and deposit_state, release_state and sample_state, one
  // line for each flop
  `include "scan_capture_flops.svh"

  // Pulses at the shift timing, each group at its own offset
  task automatic pulse_group(int group, bit active);
    #(STAGGER_NS * group);
    if (active) begin
      scan_clk[group] = 1'b1;
      #(HIGH_NS);
      scan_clk[group] = 1'b0;
    end
  endtask

  task automatic pulse_groups(bit [3:0] groups);
    fork
      pulse_group(0, groups[0]);
      pulse_group(1, groups[1]);
      pulse_group(2, groups[2]);
      pulse_group(3, groups[3]);
    join
    #(STAGGER_NS);
  endtask

  initial begin
    int    patterns;
    string groups;
    string loads;
    scan_clk = '0;
    scan_en  = 1'b1;
    if (!$value$plusargs("patterns=%d", patterns) || !$value$plusargs("groups=%s", groups)
        || !$value$plusargs("loads=%s", loads) || groups.len() != patterns) begin
      $fatal(1, "give +patterns, +groups and +loads");
    end
    hide_memories();
    #1;
    for (int pattern = 0; pattern < patterns; pattern++) begin
      int group;
      group = groups.getc(pattern) - "0";
      $readmemb($sformatf("%s%0d.mem", loads, pattern), load_bits);

      // Every flop takes the loaded state at one edge of its own group
      deposit_state();
      #1;
      pulse_groups(4'b1111);
      release_state();

      // Dead cycle, then the capture pulse of one group
      #(ENABLE_NS);
      scan_en = 1'b0;
      #(CYCLE_NS - ENABLE_NS);
      pulse_groups(4'b0001 << group);
      sample_state();
      #(ENABLE_NS);
      scan_en = 1'b1;
      #(CYCLE_NS - ENABLE_NS);

      $write("REF %0d %0d ", pattern, group);
      for (int flop = 0; flop < `SCAN_FLOPS; flop++) begin
        $write("%b", captured[flop]);
      end
      $write("\n");
    end
    $finish;
  end

endmodule
