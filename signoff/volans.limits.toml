# ==============================================================================
# volans.limits.toml
# Specification limits of the Volans-TTE chip
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 60000

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc   = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc   = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc   = "min"

# ------------------------------------------------------------------------------
# Power, routing and decks
# ------------------------------------------------------------------------------

# 2% at 1.25 times the workload's power
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "TopMetal2"

[decks]
density = true

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 8.51
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["smp_clk"]
modes          = ["func"]
period_ns      = 61.09
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["spi_sclk"]
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["scan_clk*"]
modes          = ["shift", "capture"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.05, 0.25]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Sample bus
[[timing.port]]
name     = ["smp_data*"]
modes    = ["func"]
input_ns = [0.0, 27.0]

# SPI, against the 25 ns half cycle
[[timing.port]]
name     = ["spi_mosi", "spi_cs_n"]
modes    = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name      = ["spi_miso"]
modes     = ["func"]
output_ns = [0.0, 10.0]

# Valid 12 ns after the clock pad edge
[[timing.port]]
name      = ["pps_out", "tp_out"]
modes     = ["func"]
output_ns = [0.0, -3.49]
against   = "pin"

# Scan pins, 30% of the 20 ns period for the tester
[[timing.port]]
name     = ["scan_in*"]
modes    = ["shift"]
input_ns = [0.0, 6.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 6.0]

# Scan enable, changed only in a cycle without scan pulses
[[timing.port]]
name     = ["scan_en"]
modes    = ["capture"]
input_ns = [0.0, 6.0]

# Board driver and load
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10000.0

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_block_cycles"
max    = 29375

[[goal]]
figure = "bench_channels"
min    = 48

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Fixed at RTL freeze: 2.122 mm2 of cells after repair and macros fill 56% of a
# core 1,800 um wide and 557 rows high, inside the pad ring's 370 um a side
[[goal]]
figure = "die_area_um2"
max    = 7235000
