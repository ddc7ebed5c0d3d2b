# =============================================================================
# eco3_final.tcl
# Database of the change from its spliced DEF
# =============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/eco3_spliced.def
check_antennas -report_file $::env(REPORTS_DIR)/eco3_final_antennas.log
if {![design_is_routed]} {
    utl::error ECO 47 "the design has unrouted nets after the change"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
