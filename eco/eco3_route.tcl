# =============================================================================
# eco3_route.tcl
# Routes the touched nets with every other wire held
# =============================================================================
# A scratch session on the DEF of the edits: the held nets' wires become
# special wires, which the router leaves alone, and only the touched nets
# are routed, on the layers that the change may use.

set eco_dir [file dirname [info script]]
source [file join $eco_dir eco_edit.tcl]
source [file join $eco_dir eco3_edit.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/eco3_edit.def
set block [ord::get_db_block]

set touched [dict create]
set channel [open $::env(ECO_TOUCHED)]
foreach name [split [string trim [read $channel]] \n] {
    dict set touched $name 1
}
close $channel

set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} continue
    eco3_hold_net $net $itr $shape
    dict set held [$net getName] $net
}
puts "ECO: wires of [dict size $held] nets held, [dict size $touched] nets to route"

source $::env(PRE_GLOBAL_ROUTE_TCL)
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
set drc_report $::env(REPORTS_DIR)/eco3_route_drc.rpt
set route_args [list -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/eco3_maze.log \
                    -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) -verbose 1]

# A held wire that leaves a new route no way to a spare's pin is released
# and routed again with the touched nets, on the same layers; each such net
# is named in the log and counted
set released {}
for {set round 1} {$round <= 4} {incr round} {
    global_route -congestion_report_file $::env(REPORTS_DIR)/eco3_congestion.rpt -verbose
    detailed_route {*}$route_args
    set blocking [dict create]
    set channel [open $drc_report]
    foreach line [split [read $channel] \n] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        foreach source $sources {
            if {[regexp {^net:(.*)$} $source -> name]} {
                if {[dict exists $held $name] && [[dict get $held $name] isSpecial]} {
                    dict set blocking $name [dict get $held $name]
                }
            }
        }
    }
    close $channel
    if {![dict size $blocking]} break
    dict for {name net} $blocking {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        dict set touched $name 1
        lappend released $name
        puts "ECO: round $round releases the held wires of $name"
    }
}
puts "ECO: [llength $released] held nets released: $released"
check_antennas -report_file $::env(REPORTS_DIR)/eco3_antennas.log

# Only the touched nets' routes leave this session
foreach net [dict values $held] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}
set channel [open $::env(ECO_TOUCHED) w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
write_def $::env(RESULTS_DIR)/eco3_routed.def
