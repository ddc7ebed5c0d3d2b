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
set held_top [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} continue
    set name [string map {\\ {}} [$net getName]]
    dict set held $name $net
    dict set held_top $name [eco3_hold_net $net $itr $shape]
}
puts "ECO: wires of [dict size $held] nets held, [dict size $touched] nets to route"

# The used spares' pins were reached only by their tie nets, and held wires
# may run over them: a held net with a Metal1 or Metal2 shape within a
# spacing of such a pin is released before the first route
set dbu [$block getDefUnits]
set top_level [[[$block getTech] findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]
set pin_boxes {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $touched [$net getName]] || [$net getSigType] ne "SIGNAL"} continue
        if {[string match spare_*_low* [$net getName]]} continue
        set box [$iterm getBBox]
        lappend pin_boxes [list [expr {[$box xMin] - round(0.3 * $dbu)}] [expr {[$box yMin] - round(0.3 * $dbu)}] \
                               [expr {[$box xMax] + round(0.3 * $dbu)}] [expr {[$box yMax] + round(0.3 * $dbu)}]]
    }
}
set released {}
dict for {name net} $held {
    if {[dict get $held_top $name] > $top_level || [$net getSigType] eq "CLOCK"} continue
    set near 0
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            if {[[$sbox getTechLayer] getRoutingLevel] > 2} continue
            foreach box $pin_boxes {
                lassign $box x0 y0 x1 y1
                if {[$sbox xMax] >= $x0 && [$sbox xMin] <= $x1 && [$sbox yMax] >= $y0 && [$sbox yMin] <= $y1} {
                    set near 1
                }
            }
        }
    }
    if {!$near} continue
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    dict set touched [$net getName] 1
    lappend released [$net getName]
    puts "ECO: the held wires of $name pass a used spare's pin and are released"
}

source $::env(PRE_GLOBAL_ROUTE_TCL)
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
set drc_report $::env(REPORTS_DIR)/eco3_route_drc.rpt
set route_args [list -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/eco3_maze.log \
                    -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) -verbose 1]

# A held wire that leaves a new route no way to a spare's pin is released
# and routed again with the touched nets, on the same layers; each such net
# is named in the log and counted
set unnamed 0
set extra_pass 0
for {set round 1} {$round <= 4} {incr round} {
    global_route -congestion_report_file $::env(REPORTS_DIR)/eco3_congestion.rpt -verbose
    detailed_route {*}$route_args
    set blocking [dict create]
    set boxes {}
    set channel [open $drc_report]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            set unnamed 0
            foreach source [split [string trim $sources] " "] {
                if {$source eq "net:" || [string match inst:* $source]} {
                    set unnamed 1
                } elseif {[regexp {^net:(.*)$} $source -> name]} {
                    set name [string map {\\ {}} $name]
                    if {[dict exists $held $name] && [[dict get $held $name] isSpecial]} {
                        dict set blocking $name [dict get $held $name]
                    }
                }
            }
        }
        # a fixed shape without a name is a held wire, and a cell's own shape
        # leaves the pin one way in that a held wire may block: every held
        # net with a shape within a spacing of the marker is taken
        if {$unnamed && [regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} \
                $line -> x0 y0 x1 y1 layer]} {
            lappend boxes [list [expr {round(($x0 - 0.3) * $dbu)}] [expr {round(($y0 - 0.3) * $dbu)}] \
                               [expr {round(($x1 + 0.3) * $dbu)}] [expr {round(($y1 + 0.3) * $dbu)}]]
            set unnamed 0
        }
    }
    close $channel
    if {[llength $boxes]} {
        dict for {name net} $held {
            if {![$net isSpecial]} continue
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    foreach box $boxes {
                        lassign $box x0 y0 x1 y1
                        if {[$sbox xMax] >= $x0 && [$sbox xMin] <= $x1 && [$sbox yMax] >= $y0 && [$sbox yMin] <= $y1} {
                            dict set blocking $name $net
                        }
                    }
                }
            }
        }
    }
    # a held net with wires above the change's layers stays held, since
    # routing it again would change a frozen layer
    set top_level [[[$block getTech] findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]
    dict for {name net} $blocking {
        if {[dict get $held_top $name] > $top_level} {
            puts "ECO: $name blocks a new route but has wires above $::env(ECO_TOP_LAYER), so it stays held"
            dict unset blocking $name
        } elseif {[$net getSigType] eq "CLOCK"} {
            puts "ECO: $name blocks a new route but is a clock net, so it stays held"
            dict unset blocking $name
        }
    }
    if {![dict size $blocking]} {
        if {$boxes eq {} && [regexp -all {violation type} [exec cat $drc_report]] && !$extra_pass} {
            set extra_pass 1
            puts "ECO: round $round leaves conflicts between routed nets alone, so the router runs once more"
            detailed_route {*}$route_args
        }
        break
    }
    dict for {name net} $blocking {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        dict set touched [$net getName] 1
        lappend released [$net getName]
        puts "ECO: round $round releases the held wires of $name"
    }
}
puts "ECO: [llength $released] held nets released: $released"
set channel [open $drc_report]
set left [regexp -all {violation type} [read $channel]]
close $channel
if {$left} {
    utl::error ECO 48 "$left routing violations are left, see $drc_report"
}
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
