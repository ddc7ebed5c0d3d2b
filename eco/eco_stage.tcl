# =============================================================================
# eco_stage.tcl
# Functional change with new registers on a routed database
# =============================================================================
# Runs in the flow's environment with the routing settings.  ECO_CONE_TCL is
# the edit script of cone_patch.py, CHAIN_MAP_START and CHAIN_MAP_FILE the
# chain maps before and after, ECO_REPORT the figures, and ECO_REPAIR_ARGS
# the repair options that keep every placed cell where it stands.
# ECO_KEEP_CELLS, a name pattern, marks cells of the start database that drive
# nothing and must stay, such as spare cells.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set eco_dir [file dirname [info script]]
source [file join $eco_dir .. flow targets.tcl]
source [file join $eco_dir eco_edit.tcl]
source [file join $eco_dir eco_place.tcl]
source [file join $eco_dir eco_scan.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

# The release's routing capacity, and congestion alone to weigh the nets,
# as its global routing stage has them (run R013)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set route_weights [list -critical_nets_percentage 0]

remove_fillers
set ::eco_route_updates 0
global_route -start_incremental {*}$route_weights

# Spare cells of the start database drive nothing and stay
set keep_cells [expr {[info exists ::env(ECO_KEEP_CELLS)] ? $::env(ECO_KEEP_CELLS) : ""}]
source $::env(ECO_CONE_TCL)
set removed [eco_sweep $keep_cells]
puts "ECO: [llength $::eco_gates] gates and [llength $::eco_flops] registers added, [llength $removed] cells removed"

# New cells sit where their nets pull them, then join a clock branch and a
# chain of that branch's group
eco_place_initial [concat $::eco_gates $::eco_flops]
set clock_buffers [eco_clock_join $::eco_flops]
eco_scan_join $::eco_flops $::env(CHAIN_MAP_START) $::env(CHAIN_MAP_FILE)
global_connect

eco_legalize $start_cells 1

# -----------------------------------------------------------------------------
# Timing repair of the changed nets
# -----------------------------------------------------------------------------

# Only new cells and the nets that the change touched may be repaired, so
# that every cell of the start database keeps its size and place
proc eco_hold_start {start_cells touched flag} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            $inst setDoNotTouch $flag
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {![dict exists $touched [$net getName]] && [$net getSigType] eq "SIGNAL"} {
            $net setDoNotTouch $flag
        }
    }
}

eco_destroy_wires $::eco_touched
puts "ECO: global route update [incr ::eco_route_updates]"
global_route -end_incremental {*}$route_weights -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental {*}$route_weights
eco_hold_start $start_cells $::eco_touched 1
set before [llength [$block getInsts]]
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap {*}$::env(ECO_REPAIR_ARGS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(ECO_REPAIR_ARGS)
puts "ECO: repair added [expr {[llength [$block getInsts]] - $before}] cells"
eco_hold_start $start_cells $::eco_touched 0
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            eco_touch [$iterm getNet]
        }
    }
}
global_connect
eco_legalize $start_cells
eco_destroy_wires $::eco_touched
puts "ECO: global route update [incr ::eco_route_updates]"
global_route -end_incremental {*}$route_weights -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# -----------------------------------------------------------------------------
# Detailed routing and antennas
# -----------------------------------------------------------------------------

if {[info exists ::env(PRE_DETAIL_ROUTE_TCL)] && $::env(PRE_DETAIL_ROUTE_TCL) ne ""} {
    source $::env(PRE_DETAIL_ROUTE_TCL)
}
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
                    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]
detailed_route {*}$route_args

# -----------------------------------------------------------------------------
# Repair on the extracted routes
# -----------------------------------------------------------------------------

# The copied read-mux cones spread over the rows that had room, and their
# one-size gates then drive long wires: the estimates of the global routes
# read them 1.2 ns better than extraction.  One round on the extracted
# wires, with the margins of the release's own round, mends them.
source [file join $eco_dir .. flow extraction.tcl]
set repair_spef $::env(RESULTS_DIR)/eco_repair.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
read_extraction $repair_spef $::env(CORNERS)
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental {*}$route_weights
eco_hold_start $start_cells $::eco_touched 1
set before [llength [$block getInsts]]
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.5 -skip_pin_swap {*}$::env(ECO_REPAIR_ARGS)
repair_timing -hold -hold_margin 0.05 {*}$::env(ECO_REPAIR_ARGS)
puts "ECO: repair on extracted wires added [expr {[llength [$block getInsts]] - $before}] cells"
eco_hold_start $start_cells $::eco_touched 0

# Only the nets of cells that this round added or resized are routed again
set repaired [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set repaired [$net getName] 1
            eco_touch $net
        }
    }
}
puts "ECO: [dict size $repaired] nets touched by the repair on extracted wires"

# New cells of the first rounds keep the places that their routes reach
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] || ![dict exists $masters_before $name]} continue
    if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
global_connect
eco_legalize $start_cells
foreach inst $held {
    $inst setPlacementStatus PLACED
}
eco_destroy_wires $repaired
puts "ECO: global route update [incr ::eco_route_updates]"
global_route -end_incremental {*}$route_weights -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_extracted.rpt
detailed_route {*}$route_args

extract_parasitics -ext_model_file $::env(RCX_RULES)
read_extraction $repair_spef $::env(CORNERS)
report_worst_slack -max
report_worst_slack -min

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    global_connect
    eco_legalize $start_cells
    detailed_route {*}$route_args
    incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    utl::error ECO 20 "the design has unrouted nets after the change"
}

# -----------------------------------------------------------------------------
# Fill cells and the database
# -----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_report $start_cells $start_nets $removed $clock_buffers $::env(ECO_REPORT)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "ECO: database written after $::eco_route_updates global route updates"
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
