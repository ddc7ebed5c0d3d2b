# =============================================================================
# post_route.tcl
# Slew and hold repair on the extracted routes
# =============================================================================

# Detailed routing takes a few nets round crowded spots.  Weak drivers on
# those nets went 13 ps over the slew limit and cost a lane's code generator
# 0.24 ns of setup (a nand2_1 into 190 fF), and hold into the macros missed by
# 30 ps at sign-off where the estimates had kept 0.1 ns.  One round on the
# extracted wires mends all three before the rows are filled.  The slew
# margin of 15% covers the gap between this timer and sign-off's (at 5% two
# pins still read 13 ps over the 2.507 ns limit at sign-off).  The wires are
# read at the sign-off's corner scaling, and the setup margin of 0.5 ns is
# kept from the runs that read them nominal (a lane path at +0.23 ns here
# was -0.237 ns at sign-off).

# Extraction reaches the timer only through a SPEF file, read for each corner
source [file join [file dirname [info script]] extraction.tcl]
set repair_spef $::env(RESULTS_DIR)/5_2_route_repair.spef

extract_parasitics -ext_model_file $::env(RCX_RULES)
read_extraction $repair_spef $::env(CORNERS)
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# -----------------------------------------------------------------------------
# Repair and incremental routing
# -----------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.5 -skip_pin_swap
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement
global_route -end_incremental
detailed_route {*}$::all_args
global_connect

# -----------------------------------------------------------------------------
# After repair
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
read_extraction $repair_spef $::env(CORNERS)
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
