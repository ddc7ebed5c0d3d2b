// =============================================================================
// volans_tb.sv
// Self-checking top-level testbench of the chip
// =============================================================================

`timescale 1ns/1ps

module volans_tb;

  import volans_check_pkg::*;
  import volans_bench_pkg::*;

  // ===========================================================================
  // Clocks, pins and chip
  // ===========================================================================

  logic      clk_core = 1'b0;
  wire       rst_n;
  wire       smp_clk;
  wire [7:0] smp_data;
  wire       spi_sclk;
  wire       spi_cs_n;
  wire       spi_mosi;
  wire       spi_miso;
  wire       host_irq;
  wire       pps_out;
  wire       tp_out;
  wire [7:0] scan_out;
  wire       test_mode;
  wire       scan_en;
  wire [3:0] scan_clk;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    // held low while the bench stops it
    forever begin
      #(core_period / 2.0);
      if (clk_core || !core_hold) clk_core = ~clk_core;
    end
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  // The package copies are written by processes, because a continuous
  // assignment to a package variable is not seen by the class's loops. The
  // pins that the class drives are copied by a process as well, because the
  // logic behind a continuous assignment from a package variable was not
  // evaluated again when the class changed it.
  logic       rst_n_pin     = 1'b0;
  logic       test_mode_pin = 1'b0;
  logic       scan_en_pin   = 1'b0;
  logic [3:0] scan_clk_pin  = 4'h0;

  initial forever begin
    wait (rst_n_pin != bench_rst_n || test_mode_pin != bench_test_mode ||
          scan_en_pin != bench_scan_en || scan_clk_pin != bench_scan_clk);
    rst_n_pin     = bench_rst_n;
    test_mode_pin = bench_test_mode;
    scan_en_pin   = bench_scan_en;
    scan_clk_pin  = bench_scan_clk;
  end

  assign rst_n     = rst_n_pin;
  assign test_mode = test_mode_pin;
  assign scan_en   = scan_en_pin;
  assign scan_clk  = scan_clk_pin;

  always @(host_irq) pin_host_irq = host_irq;
  always @(pps_out)  pin_pps_out  = pps_out;
  always @(tp_out)   pin_tp_out   = tp_out;

  volans_sample_source u_source (
    .clk_core (clk_core),
    .smp_clk  (smp_clk),
    .smp_data (smp_data)
  );

  volans_spi_host u_spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  volans_chip dut (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .smp_clk   (smp_clk),
    .smp_data  (smp_data),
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
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  // ===========================================================================
  // Output monitors
  // ===========================================================================

  always @(posedge pps_out) pps_rise.push_back(cycle);
  always @(negedge pps_out) pps_fall.push_back(cycle);
  always @(posedge tp_out or negedge tp_out) tp_edge.push_back(cycle);
  always @(posedge host_irq) irq_rise.push_back(cycle);

  always @(posedge clk_core) begin
    if (rst_n && !test_mode && scan_out != 8'h00) fail($sformatf("scan_out %02h while test_mode is 0", scan_out));
  end

  // ===========================================================================
  // Run selection and watchdog
  // ===========================================================================

  bench  host;
  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    fork
      begin
        #20ms;
        $display("BENCH FAIL watchdog after %0t in %s", $realtime, test_name);
        $finish;
      end
    join_none
    #1;
    host = new();
    host.run(test_name);
    $display("run %s: %0d errors, %0d core cycles", test_name, errors, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
