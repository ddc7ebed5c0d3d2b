# =============================================================================
# eco4_repair.tcl
# Spares and slew repair on change 4's routed database
# =============================================================================
# Runs in the flow's environment with the routing settings, on the stage's
# 6_1_fill.odb, which it writes back.  The change's new cones leave some of
# the spares that change 3 used driving nothing; they go back to their
# clusters as free spares.  The router of the stage moves some long nets of
# release 1.4 off TopMetal2, and a few of their pins then exceed the slew
# limit at the slow corner.  Buffers on those nets mend them, and no other
# cell changes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set eco_dir [file dirname [info script]]
source [file join $eco_dir eco_edit.tcl]
source [file join $eco_dir eco_place.tcl]
source [file join $eco_dir spare_reclaim.tcl]
source [file join $eco_dir .. flow extraction.tcl]

set block [ord::get_db_block]
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

source $::env(PRE_GLOBAL_ROUTE_TCL)
set route_weights [list -critical_nets_percentage 0]
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Violations on extracted wires
# -----------------------------------------------------------------------------

set repair_spef $::env(RESULTS_DIR)/eco4_repair.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
read_extraction $repair_spef $::env(CORNERS)
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

# -----------------------------------------------------------------------------
# Buffers
# -----------------------------------------------------------------------------

# Every cell keeps its size and place.  The flow's fanout limit lies below
# the kit's, which the sign-off takes and the start database meets, so it is
# raised here and only slew and capacitance are repaired, with a margin for
# the gap between this extraction and the sign-off's.
remove_fillers
global_route -start_incremental {*}$route_weights
set reclaimed [spare_reclaim]
puts "ECO: [llength $reclaimed] spares returned to their clusters: $reclaimed"
foreach inst [$block getInsts] {
    $inst setDoNotTouch 1
}
set_max_fanout 1000 [current_design]
set before [llength [$block getInsts]]
repair_design -slew_margin 10 -cap_margin 10
set added [expr {[llength [$block getInsts]] - $before}]
puts "ECO: slew repair added $added buffers"
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} continue
    puts "ECO: buffer [$inst getName] ([[$inst getMaster] getName])"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            eco_touch $net
        }
    }
}
global_connect
eco_legalize $start_cells
eco_destroy_wires $::eco_touched
global_route -end_incremental {*}$route_weights -congestion_report_file $::env(REPORTS_DIR)/eco4_congestion_repair.rpt

# -----------------------------------------------------------------------------
# Detailed routing and antennas
# -----------------------------------------------------------------------------

if {[info exists ::env(PRE_DETAIL_ROUTE_TCL)] && $::env(PRE_DETAIL_ROUTE_TCL) ne ""} {
    source $::env(PRE_DETAIL_ROUTE_TCL)
}
set route_args [list -output_drc $::env(REPORTS_DIR)/eco4_repair_drc.rpt -output_maze $::env(RESULTS_DIR)/eco4_maze.log \
                    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]
detailed_route {*}$route_args

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    global_connect
    eco_legalize $start_cells
    detailed_route {*}$route_args
    incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco4_antennas.log
if {![design_is_routed]} {
    utl::error ECO 40 "the design has unrouted nets after the slew repair"
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
read_extraction $repair_spef $::env(CORNERS)
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

# -----------------------------------------------------------------------------
# Fill cells and the database
# -----------------------------------------------------------------------------

# Release 1.4's database was read from a DEF, which keeps no global
# connection rules, so the stage's new cells were left with their supply
# pins open; the floorplan's rules for the standard cells are given again
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supply
        }
    }
}
if {$open_supply} {
    utl::error ECO 42 "$open_supply supply pins on no net"
}
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
