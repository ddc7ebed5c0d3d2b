# =============================================================================
# volans_shift.sdc
# Scan shift mode constraints of the Volans-TTE chip
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The tester staggers the group clocks by 5 ns to spread the shift current
create_clock -name scan_clk0 -period 20.0 -waveform { 0.0 10.0} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 20.0 -waveform { 5.0 15.0} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 20.0 -waveform {10.0 20.0} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 20.0 -waveform {15.0 25.0} [get_ports scan_clk3]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Test mode selects the scan clocks at every clock mux, and scan_en holds every
# scan flop on its scan input, every clock gate open and the resets released
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
# Scan chains
# -----------------------------------------------------------------------------

# Chains 2g and 2g+1 run on scan_clkg
foreach group {0 1 2 3} {
    set chains [list "scan_in\[[expr {2 * $group}]\]" "scan_in\[[expr {2 * $group + 1}]\]"]
    set outside [list -clock scan_clk$group]
    set_input_delay {*}$outside -max 6.0 [get_ports $chains]
    set_input_delay {*}$outside -min 0.0 [get_ports $chains]

    set chains [list "scan_out\[[expr {2 * $group}]\]" "scan_out\[[expr {2 * $group + 1}]\]"]
    set_output_delay {*}$outside -max 6.0 [get_ports $chains]
    set_output_delay {*}$outside -min 0.0 [get_ports $chains]
}

# -----------------------------------------------------------------------------
# Functional pins
# -----------------------------------------------------------------------------

# The tester changes the functional inputs only between patterns and masks
# the functional outputs, so both are bounded to one tester cycle
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {smp_data[*] spi_mosi spi_cs_n}]
set_max_delay 20.0 -ignore_clock_latency -to [get_ports {spi_miso host_irq pps_out tp_out}]
set_false_path -hold -from [get_ports {smp_data[*] spi_mosi spi_cs_n}]
set_false_path -hold -to [get_ports {spi_miso host_irq pps_out tp_out}]

# -----------------------------------------------------------------------------
# Pins that scan_en deselects
# -----------------------------------------------------------------------------

# Paths between groups are timed at the staggered edges, so the chains' own
# crossings through the lockup latches keep their setup and hold checks.  The
# pins below capture nothing while scan_en is high, and their paths between
# groups would otherwise be held to the 5 ns between two group edges.  They
# are bounded to one tester cycle instead and keep their hold checks.

# Every scan flop takes SCD in shift, so its functional data pin is unused.
# Paths into it from its own group keep their timing against the group clock.
set scan_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}
foreach clock $scan_clocks {
    set group_flops [all_registers -clock [get_clocks $clock] -cells]
    set group_flops [get_cells $group_flops -filter "ref_name =~ sg13g2_sdfrbpq_*"]
    set other_clocks [get_clocks [lsearch -all -inline -not -exact $scan_clocks $clock]]
    set_max_delay 20.0 -ignore_clock_latency -from $other_clocks -to [get_pins -of_objects $group_flops -filter "lib_pin_name == D"]
}

# Every clock gate is held open by its test enable, so its enable is unused
set clock_gates [get_cells -filter "ref_name =~ sg13g2_slgcp_*" *]
set_max_delay 20.0 -ignore_clock_latency -to [get_pins -of_objects $clock_gates -filter "lib_pin_name == GATE"]

# From release 1.3 the wrappers hold every macro's enables low in test mode,
# which turns off the macros' input checks, so its configuration sets
# volans_macros_idle first and the bound below is left out there.
if {![info exists volans_macros_idle]} {
    set macros [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*" *]
    set macro_inputs [get_pins -of_objects $macros -filter "direction == input && lib_pin_name != A_CLK && lib_pin_name != A_BIST_CLK"]
    # The macros hold no chain bit and drive only functional data pins.
    # Their clocks, A_DLY and A_BIST_EN have no timing check.
    set_max_delay 20.0 -ignore_clock_latency -to [get_pins $macro_inputs -filter "lib_pin_name != A_DLY && lib_pin_name != A_BIST_EN"]
}
