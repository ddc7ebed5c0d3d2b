# =============================================================================
# volans_flow.sdc
# Constraints of the layout stages after placement, all modes at once
# =============================================================================

# The sign-off modes are func, shift and capture.  The layout stages from the
# clock tree on read this file instead, with test_mode and scan_en left free,
# so that one repair sees the functional paths, the shift paths into the scan
# inputs and the capture paths of scan_en together.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk_core  -period 8.510 [get_ports clk_core]
create_clock -name smp_clk   -period 61.09 [get_ports smp_clk]
create_clock -name spi_sclk  -period 50.00 [get_ports spi_sclk]

# The scan clocks are aligned as in capture.  The shift mode staggers them by
# 5 ns and times the chains' paths between groups at those edges, setup and
# hold, so the repair here sees the tighter hold of aligned edges.
create_clock -name scan_clk0 -period 20.0 [get_ports scan_clk0]
create_clock -name scan_clk1 -period 20.0 [get_ports scan_clk1]
create_clock -name scan_clk2 -period 20.0 [get_ports scan_clk2]
create_clock -name scan_clk3 -period 20.0 [get_ports scan_clk3]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The group muxes pass either the functional or the scan clocks, never both
set_clock_groups -physically_exclusive \
    -group {clk_core smp_clk spi_sclk} \
    -group {scan_clk0 scan_clk1 scan_clk2 scan_clk3}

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

set spi_clock [list -clock spi_sclk]
set_input_delay {*}$spi_clock -clock_fall -max 10.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay {*}$spi_clock -clock_fall -min  0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay {*}$spi_clock -max 10.0 [get_ports spi_miso]
set_output_delay {*}$spi_clock -min  0.0 [get_ports spi_miso]

# -----------------------------------------------------------------------------
# Timing outputs (clk_core)
# -----------------------------------------------------------------------------

set_output_delay -clock clk_core -max -3.49 [get_ports {pps_out tp_out}]
set_output_delay -clock clk_core -min  0.00 [get_ports {pps_out tp_out}]

# -----------------------------------------------------------------------------
# Scan chains and scan enable (scan_clk0 to 3)
# -----------------------------------------------------------------------------

# Chains 2g and 2g+1 run on scan_clkg, and scan_en reaches every group
foreach group {0 1 2 3} {
    set outside [list -clock scan_clk$group]
    set chains [list "scan_in\[[expr {2 * $group}]\]" "scan_in\[[expr {2 * $group + 1}]\]"]
    set_input_delay {*}$outside -max 6.0 [get_ports $chains]
    set_input_delay {*}$outside -min 0.0 [get_ports $chains]

    set chains [list "scan_out\[[expr {2 * $group}]\]" "scan_out\[[expr {2 * $group + 1}]\]"]
    set_output_delay {*}$outside -max 6.0 [get_ports $chains]
    set_output_delay {*}$outside -min 0.0 [get_ports $chains]

    set_input_delay {*}$outside -max 6.0 -add_delay [get_ports scan_en]
    set_input_delay {*}$outside -min 0.0 -add_delay [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Asynchronous ports
# -----------------------------------------------------------------------------

set_max_delay 8.51 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

set_max_delay 8.51 -ignore_clock_latency -to [get_ports host_irq]
set_false_path -hold -to [get_ports host_irq]

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

# Sample FIFO and SPI transfers, bounded to one core period
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks clk_core]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks smp_clk]

set_max_delay 8.51 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk_core]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks spi_sclk]

set_max_delay 18.51 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk_core]
