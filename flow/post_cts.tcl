# =============================================================================
# post_cts.tcl
# Timing repair against the port budgets of the built tree
# =============================================================================

# Port budgets count from the clock's edge at the pad, so the delay of the
# tree enters every port path once it stands and the clocks are propagated
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Scan clock balance
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_clock_balance.tcl]

# -----------------------------------------------------------------------------
# Before repair
# -----------------------------------------------------------------------------

report_tns
report_wns
report_worst_slack -min

# -----------------------------------------------------------------------------
# Setup and hold repair
# -----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -min
