// =============================================================================
// scan_shift_sim_tb.sv
// Flush of every scan chain on the chip netlist
// =============================================================================

`timescale 1ns / 10ps

module volans_scan_shift_tb;

  localparam int    CHAINS       = 8;
  localparam int    PATTERN_BITS = 256;
  localparam real   CYCLE_NS     = 20.0;
  localparam real   STAGGER_NS   = 5.0;
  localparam real   HIGH_NS      = 10.0;
  localparam real   DRIVE_NS     = 2.0;
  localparam real   STROBE_NS    = 14.0;

  logic [3:0] scan_clk;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;
  wire        spi_miso;
  wire        host_irq;
  wire        pps_out;
  wire        tp_out;

  int latency [CHAINS];
  int cycles;
  bit pattern [CHAINS][];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  volans_chip u_chip (
    .clk_core  (1'b0),
    .rst_n     (1'b1),
    .smp_clk   (1'b0),
    .smp_data  (8'h00),
    .spi_sclk  (1'b0),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .host_irq  (host_irq),
    .pps_out   (pps_out),
    .tp_out    (tp_out),
    .test_mode (1'b1),
    .scan_en   (1'b1),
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
  // Patterns
  // ---------------------------------------------------------------------------

  // Each chain gets its own 16-bit LFSR sequence, so that a chain swapped
  // with another or shorter by one cycle shows up within a few bits
  function automatic void make_pattern(int chain);
    logic [15:0] state;
    state = 16'hACE1 ^ (16'(chain) * 16'h1F35);
    pattern[chain] = new[cycles];
    for (int bit_index = 0; bit_index < cycles; bit_index++) begin
      pattern[chain][bit_index] = state[0];
      state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Shift of one group
  // ---------------------------------------------------------------------------

  // Group g rises at g x 5 ns of each cycle.  scan_in changes 2 ns after the
  // group's edge and scan_out is strobed 14 ns after it, as the pin budgets
  // allow.
  task automatic shift_group(int group);
    #(STAGGER_NS * group + 1.0);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_clk[group] = 1'b1;
      #(DRIVE_NS);
      for (int chain = 2 * group; chain <= 2 * group + 1; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(HIGH_NS - DRIVE_NS);
      scan_clk[group] = 1'b0;
      #(STROBE_NS - HIGH_NS);
      for (int chain = 2 * group; chain <= 2 * group + 1; chain++) begin
        int sent;
        sent = cycle - latency[chain];
        if (sent >= 0 && sent < PATTERN_BITS) begin
          checked[chain]++;
          if (scan_out[chain] !== pattern[chain][sent]) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = cycle;
            end
            mismatches[chain]++;
          end
        end
      end
      #(CYCLE_NS - STROBE_NS);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    int longest;
    scan_clk = '0;
    scan_in  = '0;
    longest  = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("latency%0d=%%d", chain), latency[chain])) begin
        $fatal(1, "no latency for chain %0d", chain);
      end
      longest = (latency[chain] > longest) ? latency[chain] : longest;
    end
    cycles = longest + PATTERN_BITS + 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_pattern(chain);
      mismatches[chain]     = 0;
      checked[chain]        = 0;
      first_mismatch[chain] = -1;
    end

    fork
      shift_group(0);
      shift_group(1);
      shift_group(2);
      shift_group(3);
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SHIFT chain %0d latency %0d checked %0d mismatches %0d first %0d",
               chain, latency[chain], checked[chain], mismatches[chain], first_mismatch[chain]);
    end
    $display("SHIFT cycles %0d", cycles);
    report_macros();
    $finish;
  end

endmodule
