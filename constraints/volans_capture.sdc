# =============================================================================
# volans_capture.sdc
# Scan capture mode constraints of the Volans-TTE chip
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# All four group clocks pulse together in the capture cycle
create_clock -name scan_clk0 -period 20.0 [get_ports scan_clk0]
create_clock -name scan_clk1 -period 20.0 [get_ports scan_clk1]
create_clock -name scan_clk2 -period 20.0 [get_ports scan_clk2]
create_clock -name scan_clk3 -period 20.0 [get_ports scan_clk3]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Test mode selects the scan clocks at every clock mux; scan_en stays free
set_case_analysis 1 [get_ports test_mode]

# The tester keeps the reset released through load, capture and unload
set_case_analysis 1 [get_ports rst_n]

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
# Scan enable
# -----------------------------------------------------------------------------

# scan_en changes in a cycle without scan pulses and reaches every group
foreach group {0 1 2 3} {
    set outside [list -clock scan_clk$group]
    set_input_delay {*}$outside -max 6.0 -add_delay [get_ports scan_en]
    set_input_delay {*}$outside -min 0.0 -add_delay [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Tester pins
# -----------------------------------------------------------------------------

# The tester applies the functional inputs and the chain inputs before the
# capture pulse and strobes no output during it, so these pins are bounded to
# one tester cycle
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {smp_data[*] spi_mosi spi_cs_n scan_in[*]}]
set_max_delay 20.0 -ignore_clock_latency -to [get_ports {spi_miso host_irq pps_out tp_out scan_out[*]}]
set_false_path -hold -from [get_ports {smp_data[*] spi_mosi spi_cs_n scan_in[*]}]
set_false_path -hold -to [get_ports {spi_miso host_irq pps_out tp_out scan_out[*]}]
