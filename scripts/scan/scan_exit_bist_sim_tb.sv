// =============================================================================
// scan_exit_bist_sim_tb.sv
// Scan load, test-mode exit and BIST on the netlist
// =============================================================================

`timescale 1ns / 10ps

module volans_scan_exit_bist_tb;

  localparam real CYCLE_NS   = 20.0;
  localparam real STAGGER_NS = 5.0;
  localparam real HIGH_NS    = 10.0;
  localparam real DRIVE_NS   = 2.0;
  localparam real ENABLE_NS  = 10.0;

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_CTRL        = 16'h0002;
  localparam logic [15:0] ADDR_ERROR       = 16'h0004;
  localparam logic [15:0] ADDR_BIST_CTRL   = 16'h0040;
  localparam logic [15:0] ADDR_BIST_STATUS = 16'h0041;

  real   core_period  = 8.51;
  real   smp_period   = 61.09;
  real   spi_period   = 100.0;
  int    limit_cycles = 20000;
  string exit_order   = "stated";

  logic [3:0] scan_clk  = '0;
  logic [7:0] scan_in   = '0;
  logic       scan_en   = 1'b1;
  logic       test_mode = 1'b1;
  logic       rst_n     = 1'b1;
  logic       clk_core  = 1'b0;
  logic       smp_clk   = 1'b0;
  logic       clocks_on = 1'b0;
  logic       spi_sclk  = 1'b0;
  logic       spi_cs_n  = 1'b0;
  logic       spi_mosi  = 1'b0;
  wire        spi_miso;
  wire        host_irq;
  wire        pps_out;
  wire        tp_out;
  wire  [7:0] scan_out;
  int         cycle;

  always begin
    #(core_period / 2.0);
    if (clocks_on || clk_core) clk_core = ~clk_core;
  end

  always begin
    #(smp_period / 2.0);
    if (clocks_on || smp_clk) smp_clk = ~smp_clk;
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  volans_chip u_chip (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .smp_clk   (smp_clk),
    .smp_data  (8'h00),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .host_irq  (host_irq),
    .pps_out   (pps_out),
    .tp_out    (tp_out),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_clk0 (scan_clk[0]),
    .scan_clk1 (scan_clk[1]),
    .scan_clk2 (scan_clk[2]),
    .scan_clk3 (scan_clk[3]),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Macro rule monitor
  // ---------------------------------------------------------------------------

  `include "scan_exit_probes.svh"

  // ---------------------------------------------------------------------------
  // Load
  // ---------------------------------------------------------------------------

  int       cycles;
  bit [3:0] pulse_of [];
  bit [7:0] data_of [];

  task automatic read_schedule();
    string path;
    int    channel;
    int    enable;
    bit [3:0] pulses;
    bit [7:0] data;
    if (!$value$plusargs("schedule=%s", path)) $fatal(1, "no schedule given");
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "no cycle count given");
    pulse_of = new[cycles];
    data_of  = new[cycles];
    channel  = $fopen(path, "r");
    if (channel == 0) $fatal(1, "cannot open %s", path);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if ($fscanf(channel, "%d %b %b\n", enable, pulses, data) != 3) begin
        $fatal(1, "schedule line %0d unreadable", cycle + 1);
      end
      pulse_of[cycle] = pulses;
      data_of[cycle]  = data;
    end
    $fclose(channel);
  endtask

  task automatic load_group(int group);
    #(STAGGER_NS * group + 1.0);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (pulse_of[cycle][group]) scan_clk[group] = 1'b1;
      #(DRIVE_NS);
      for (int chain = 2 * group; chain <= 2 * group + 1; chain++) begin
        scan_in[chain] = data_of[cycle][chain];
      end
      #(HIGH_NS - DRIVE_NS);
      scan_clk[group] = 1'b0;
      #(CYCLE_NS - HIGH_NS);
    end
  endtask

  // ---------------------------------------------------------------------------
  // SPI frames, mode 0
  // ---------------------------------------------------------------------------

  task automatic frame(input logic [71:0] bits, input int count, output logic [71:0] reply);
    reply    = 'x;
    spi_cs_n = 1'b0;
    #(spi_period / 4.0);
    for (int i = 0; i < count; i++) begin
      spi_mosi = bits[71 - i];
      #(spi_period / 4.0);
      spi_sclk = 1'b1;
      reply[71 - i] = spi_miso;
      #(spi_period / 2.0);
      spi_sclk = 1'b0;
      #(spi_period / 4.0);
    end
    #(spi_period / 2.0);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(spi_period);
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
    logic [71:0] reply;
    frame({8'h02, address, data, 16'h0000}, 56, reply);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] data);
    logic [71:0] reply;
    frame({8'h03, address, 16'h0000, 32'h00000000}, 72, reply);
    data = reply[31:0];
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  logic [31:0] value;
  logic [31:0] status;

  initial begin
    void'($value$plusargs("spi_period=%f", spi_period));
    void'($value$plusargs("limit_cycles=%d", limit_cycles));
    void'($value$plusargs("exit=%s", exit_order));
    read_schedule();

    // Load with scan_en high, then a dead cycle in which it falls
    fork
      load_group(0);
      load_group(1);
      load_group(2);
      load_group(3);
    join
    #(ENABLE_NS);
    scan_en = 1'b0;
    #(CYCLE_NS);
    $display("EXIT loaded at %0.1f ns", $realtime);
    report_loaded();

    // Integration notes 7.1: clocks low, rst_n low, test_mode and scan_en
    // low, clk_core started, rst_n released.  The other order leaves rst_n
    // high throughout and gives the reset afterwards.
    if (exit_order == "stated") begin
      rst_n    = 1'b0;
      spi_cs_n = 1'b1;
      #(CYCLE_NS);
      test_mode = 1'b0;
      #(CYCLE_NS);
      clocks_on = 1'b1;
      #200;
      rst_n = 1'b1;
    end else if (exit_order == "reset_high") begin
      spi_cs_n = 1'b1;
      #(CYCLE_NS);
      test_mode = 1'b0;
      #(CYCLE_NS);
      clocks_on = 1'b1;
      #200;
      rst_n = 1'b0;
      #200;
      rst_n = 1'b1;
    end else begin
      $fatal(1, "exit order %s unknown", exit_order);
    end
    $display("EXIT order %s, rst_n released at %0.1f ns", exit_order, $realtime);
    repeat (10) @(posedge clk_core);

    spi_read(ADDR_ID, value);
    $display("MBIST id 0x%08h", value);
    spi_read(ADDR_CTRL, value);
    $display("MBIST ctrl 0x%08h", value);
    spi_write(ADDR_BIST_CTRL, 32'h00000001);
    $display("MBIST started at cycle %0d", cycle);
    status = '0;
    while (status[1] !== 1'b1 && cycle < limit_cycles) begin
      spi_read(ADDR_BIST_STATUS, status);
      $display("MBIST poll %0d 0x%08h", cycle, status);
    end
    spi_read(ADDR_ERROR, value);
    $display("MBIST error 0x%08h", value);
    $display("MBIST status 0x%08h", status);
    report_rule();
    $finish;
  end

endmodule
