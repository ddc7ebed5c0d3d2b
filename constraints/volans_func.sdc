# =============================================================================
# volans_func.sdc
# Functional mode constraints of the Volans-TTE chip
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk_core -period 8.510 [get_ports clk_core]
create_clock -name smp_clk  -period 61.09 [get_ports smp_clk]
create_clock -name spi_sclk -period 50.00 [get_ports spi_sclk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# The clock muxes pass the functional clocks, and every scan flop and clock
# gate takes its functional input
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The board ties the scan inputs low outside test
set_case_analysis 0 [get_ports {scan_in[*]}]

# -----------------------------------------------------------------------------
# Board drivers, loads and derates
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Port budgets are pin timing: each delay counts from its clock's edge at the
# clock pad, not from the clock's arrival at the registers, so input hold and
# output setup take in the whole clock tree
# -----------------------------------------------------------------------------
# Sample interface (smp_clk)
# -----------------------------------------------------------------------------

set sample_clock [list -clock smp_clk]
set_input_delay {*}$sample_clock -max 27.0 [get_ports {smp_data[*]}]
set_input_delay {*}$sample_clock -min  0.0 [get_ports {smp_data[*]}]

# -----------------------------------------------------------------------------
# SPI slave (spi_sclk, mode 0)
# -----------------------------------------------------------------------------

# The host launches MOSI and CS_N on the falling SCLK edge and the slave
# samples them on the rising edge, so both inputs count from the fall
set spi_clock [list -clock spi_sclk]
set_input_delay {*}$spi_clock -clock_fall -max 10.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay {*}$spi_clock -clock_fall -min  0.0 [get_ports {spi_mosi spi_cs_n}]

# MISO leaves on the falling edge and the host samples it on the next rise
set_output_delay {*}$spi_clock -max 10.0 [get_ports spi_miso]
set_output_delay {*}$spi_clock -min  0.0 [get_ports spi_miso]

# -----------------------------------------------------------------------------
# Timing outputs (clk_core)
# -----------------------------------------------------------------------------

# Pin timing: PPS and test pulse are valid 12 ns after the clock pad edge,
# which the negative delay gives against the 8.51 ns period
set_output_delay -clock clk_core -max -3.49 [get_ports {pps_out tp_out}]
set_output_delay -clock clk_core -min  0.00 [get_ports {pps_out tp_out}]

# -----------------------------------------------------------------------------
# Asynchronous ports
# -----------------------------------------------------------------------------

# The reset is released through the synchronizers in each domain, so only its
# wire delay is bounded, to one core period
set_max_delay 8.51 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The host reads the interrupt as a level with no clock of its own
set_max_delay 8.51 -ignore_clock_latency -to [get_ports host_irq]
set_false_path -hold -to [get_ports host_irq]

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

# Sample FIFO: Gray pointers and the words they guard are bounded to one core
# period so that each pointer bit settles within one cycle of its reader
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks clk_core]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks smp_clk]

# SPI transfers: the toggle handshake and its held word, bounded the same way
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk_core]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks spi_sclk]

# The chip select also reaches a core-domain synchronizer straight from its
# pin, so its bound adds the host's 10 ns to the core period
set_max_delay 18.51 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk_core]
