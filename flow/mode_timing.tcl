# =============================================================================
# mode_timing.tcl
# Setup and hold of one sign-off mode on a saved stage
# =============================================================================

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ODB_FILE)

# The tree stands from this stage on, and its delay enters the port paths,
# whose budgets count from the clock's edge at the pad
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(PARASITICS) eq "extraction"} {
    # The timer reads extracted wires only through a SPEF file
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    source [file join [file dirname [info script]] extraction.tcl]
    read_extraction [file rootname $::env(ODB_FILE)]_$::env(MODE).spef {slow fast}
} else {
    estimate_parasitics -$::env(PARASITICS)
}

# -----------------------------------------------------------------------------
# Slack at each corner
# -----------------------------------------------------------------------------

foreach corner {slow fast} {
    puts [format "mode %-8s corner %-4s setup_wns %7.3f setup_tns %9.3f hold_wns %7.3f hold_tns %9.3f" \
        $::env(MODE) $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

report_checks -path_delay max -scenes slow -group_path_count 2 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 2 -fields {fanout cap slew} -digits 3
report_clock_latency -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
