// =============================================================================
// scan_capture_sim_tb.sv
// Load, capture and unload through the chains of the chip netlist
// =============================================================================

`timescale 1ns / 10ps

module volans_scan_capture_tb;

  localparam real CYCLE_NS   = 20.0;
  localparam real STAGGER_NS = 5.0;
  localparam real HIGH_NS    = 10.0;
  localparam real DRIVE_NS   = 2.0;
  localparam real STROBE_NS  = 14.0;
  localparam real ENABLE_NS  = 10.0;

  logic [3:0] scan_clk;
  logic [7:0] scan_in;
  logic       scan_en;
  wire  [7:0] scan_out;
  wire        spi_miso;
  wire        host_irq;
  wire        pps_out;
  wire        tp_out;

  // One line a cycle: scan_en from mid-cycle, the groups pulsed, scan_in
  int         cycles;
  bit         enable_of [];
  bit   [3:0] pulse_of [];
  bit   [7:0] data_of [];
  logic [7:0] strobed [];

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
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Macro monitor
  // ---------------------------------------------------------------------------

  `include "scan_macro_probes.svh"

  // ---------------------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------------------

  task automatic read_schedule();
    string path;
    int    channel;
    int    enable;
    bit [3:0] pulses;
    bit [7:0] data;
    if (!$value$plusargs("schedule=%s", path)) begin
      $fatal(1, "no schedule given");
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no cycle count given");
    end
    enable_of = new[cycles];
    pulse_of  = new[cycles];
    data_of   = new[cycles];
    strobed   = new[cycles];
    channel = $fopen(path, "r");
    if (channel == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if ($fscanf(channel, "%d %b %b\n", enable, pulses, data) != 3) begin
        $fatal(1, "schedule line %0d unreadable", cycle + 1);
      end
      enable_of[cycle] = enable[0];
      pulse_of[cycle]  = pulses;
      data_of[cycle]   = data;
    end
    $fclose(channel);
  endtask

  // ---------------------------------------------------------------------------
  // Groups and scan enable
  // ---------------------------------------------------------------------------

  task automatic run_group(int group);
    #(STAGGER_NS * group + 1.0);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (pulse_of[cycle][group]) begin
        scan_clk[group] = 1'b1;
      end
      #(DRIVE_NS);
      for (int chain = 2 * group; chain <= 2 * group + 1; chain++) begin
        scan_in[chain] = data_of[cycle][chain];
      end
      #(HIGH_NS - DRIVE_NS);
      scan_clk[group] = 1'b0;
      #(STROBE_NS - HIGH_NS);
      for (int chain = 2 * group; chain <= 2 * group + 1; chain++) begin
        strobed[cycle][chain] = scan_out[chain];
      end
      #(CYCLE_NS - STROBE_NS);
    end
  endtask

  // scan_en changes only in a cycle that the schedule leaves without pulses
  task automatic run_enable();
    #(1.0 + ENABLE_NS);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (enable_of[cycle] !== scan_en) begin
        if (pulse_of[cycle] != 4'b0000) begin
          $fatal(1, "scan_en changes in cycle %0d, which has scan pulses", cycle);
        end
        scan_en = enable_of[cycle];
      end
      #(CYCLE_NS);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    scan_clk = '0;
    scan_in  = '0;
    scan_en  = 1'b1;
    read_schedule();
    fork
      run_group(0);
      run_group(1);
      run_group(2);
      run_group(3);
      run_enable();
    join
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $display("OUT %0d %b", cycle, strobed[cycle]);
    end
    report_macros();
    $finish;
  end

endmodule
