# =============================================================================
# eco5_antenna.tcl
# Antenna diodes at the memory macros, on release 1.5's routed database
# =============================================================================
# Runs in the flow's environment with the routing settings, on the stage's
# 6_1_fill.odb, which it writes back.  The router's antenna check reads the
# LEF figures of a hardened cell's pin (an SRAM macro or an I/O pad), not
# the metal and gates inside it, and it cannot tell on which layer the
# driver inside joins an output pin.  On the GDS a net at such a pin can so
# exceed the ratio where the router's check passes.  The stage puts an
# antenna diode beside every input pin of every macro and pad and beside
# every gate that a macro or pad output drives, and reroutes those nets
# alone.  Every cell of release 1.5 keeps its place and size.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set eco_dir [file dirname [info script]]
source [file join $eco_dir eco_edit.tcl]
source [file join $eco_dir eco_place.tcl]
source [file join $eco_dir .. flow targets.tcl]
source [file join $eco_dir .. flow extraction.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

source $::env(PRE_GLOBAL_ROUTE_TCL)
set route_weights [list -critical_nets_percentage 0]
set_propagated_clock [all_clocks]

set repair_spef $::env(RESULTS_DIR)/eco5_antenna.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
read_extraction $repair_spef $::env(CORNERS)
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

# -----------------------------------------------------------------------------
# Diodes
# -----------------------------------------------------------------------------

set diode_master [[ord::get_db] findMaster $::env(ECO_DIODE_CELL)]
if {$diode_master eq "NULL"} {
    utl::error ECO 50 "no diode cell $::env(ECO_DIODE_CELL)"
}
set ::diode_count 0

proc add_diode {prefix net x y} {
    incr ::diode_count
    set diode [odb::dbInst_create [ord::get_db_block] $::diode_master ${prefix}_$::diode_count]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    eco_touch $net
    return $diode
}

# A point the given reach outside the cell's edge nearest to the pin, level
# with the pin: a macro's pins lie on its pin edge, behind the pin-edge
# halo, and a pad's on its core edge
proc beside_pin {inst iterm reach_um} {
    set box [$inst getBBox]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set reach [expr {round($reach_um * [[ord::get_db_block] getDefUnits])}]
    set edges [list \
        [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $reach}]] \
        [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $reach}]] \
        [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $reach}] $y] \
        [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $reach}] $y]]
    set best {}
    set best_distance {}
    foreach {distance point} $edges {
        if {$best_distance eq {} || $distance < $best_distance} {
            set best_distance $distance
            set best $point
        }
    }
    return $best
}

remove_fillers
global_route -start_incremental {*}$route_weights

# Hardened cells: macros (class BLOCK) and I/O pads; the bond pads (class
# COVER) hold only the pads' own pad nets
proc hardened {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master isPad]}]
}

foreach kind {macro pad} {
    set count($kind) 0
    set inputs($kind) 0
    set loads($kind) 0
}
foreach inst [$block getInsts] {
    if {![hardened $inst]} continue
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "pad"}]
    set reach [expr {$kind eq "macro" ? $::volans_pin_halo_um + 2.0 : 2.0}]
    incr count($kind)
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set io [[$iterm getMTerm] getIoType]
        if {$io eq "INPUT"} {
            add_diode antenna_${kind}_in $net {*}[beside_pin $inst $iterm $reach]
            incr inputs($kind)
        } elseif {$io eq "OUTPUT"} {
            foreach load [$net getITerms] {
                set gate [$load getInst]
                if {$gate eq $inst || [hardened $gate] || ![$load isInputSignal]} continue
                if {[eco_is_diode $gate]} continue
                add_diode antenna_${kind}_load $net {*}[$gate getLocation]
                incr loads($kind)
            }
        }
    }
}
foreach kind {macro pad} {
    puts "ECO: $count($kind) $kind cells, diodes at $inputs($kind) $kind inputs and $loads($kind) gates that ${kind}s drive"
    if {!$inputs($kind) || !$loads($kind)} {
        utl::error ECO 51 "no diode placed at the ${kind}s"
    }
}
puts "ECO: $::diode_count diodes on [dict size $::eco_touched] nets"

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
eco_legalize $start_cells
eco_destroy_wires $::eco_touched
puts "ECO: global route update 1"
global_route -end_incremental {*}$route_weights -congestion_report_file $::env(REPORTS_DIR)/eco5_congestion.rpt

# -----------------------------------------------------------------------------
# Detailed routing and antennas
# -----------------------------------------------------------------------------

if {[info exists ::env(PRE_DETAIL_ROUTE_TCL)] && $::env(PRE_DETAIL_ROUTE_TCL) ne ""} {
    source $::env(PRE_DETAIL_ROUTE_TCL)
}
set route_args [list -output_drc $::env(REPORTS_DIR)/eco5_drc.rpt -output_maze $::env(RESULTS_DIR)/eco5_maze.log \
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
check_antennas -report_file $::env(REPORTS_DIR)/eco5_antennas.log
if {![design_is_routed]} {
    utl::error ECO 52 "the design has unrouted nets after the diodes"
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
read_extraction $repair_spef $::env(CORNERS)
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

# -----------------------------------------------------------------------------
# Fill cells and the database
# -----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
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
    utl::error ECO 53 "$open_supply supply pins on no net"
}
set added 0
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] || [string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    incr added
}
puts "ECO: cells added $added (diodes placed $::diode_count), nets with diodes [dict size $::eco_touched]"
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "ECO: database written after 1 global route updates"
