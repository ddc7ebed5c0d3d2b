# =============================================================================
# check_floorplan.tcl
# Holds a placed design and the flow settings to the floorplan plan
# =============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/targets.tcl

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_io.lef
read_lef $::env(PLATFORM_DIR)/lef/bondpad_70x70.lef
foreach lef [lsort [glob $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_*_c2_bm_bist.lef]] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# A case file may alter the design here to show that the check fails
if {[info exists ::env(FLOORPLAN_CASE)] && $::env(FLOORPLAN_CASE) ne ""} {
    source $::env(FLOORPLAN_CASE)
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set faults 0

proc fault {text} {
    incr ::faults
    puts "FAIL $text"
}

proc microns {value} {
    expr {$value / double($::dbu)}
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set placed [expr {($cell_area + $macro_area) / $core_area}]
set target $::volans_target_utilization
puts [format "utilization placed %.1f%%, target after repair %.1f%%" [expr {100 * $placed}] [expr {100 * $target}]]
if {$placed > $target || $placed < $target - $::volans_placed_margin} {
    fault [format "placed utilization %.1f%% lies outside %.1f%% to %.1f%%" \
        [expr {100 * $placed}] [expr {100 * ($target - $::volans_placed_margin)}] [expr {100 * $target}]]
}

# -----------------------------------------------------------------------------
# Macros: count, orientation, pin edges and halos
# -----------------------------------------------------------------------------

if {[llength $macros] != 12} {
    fault "[llength $macros] macros, the plan has 12"
}

# The sample buffers stand turned with their pins east (R90); of the other
# macros those above the middle of the core face their pins south (R0),
# those below north (MX)
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set gcell [expr {round($::volans_gcell_um * $dbu)}]
set past  [expr {round($::volans_gcell_past_um * $dbu)}]
set halo_boxes {}
set sample_west_xmax {}
foreach inst $macros {
    if {[string match *u_smpbuf* [$inst getName]] && [[$inst getBBox] xMin] == [$core xMin]} {
        set sample_west_xmax [[$inst getBBox] xMax]
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set sample [string match *u_smpbuf* $name]
    set central [regexp {u_smpbuf|u_meas|u_filter} $name]
    set upper [expr {([$box yMin] + [$box yMax]) / 2 > $middle}]
    set orient [$inst getOrient]
    set wanted [expr {$sample ? "R90" : ($upper ? "R0" : "MX")}]
    if {$orient ne $wanted} {
        fault "$name is $orient, the plan has $wanted"
    }

    # the edge that most signal pins lie nearest to
    set count [dict create south 0 north 0 west 0 east 0]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        set edges [list south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
            west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
        dict incr count [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
    }
    set facing [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
    set wanted_facing [expr {$sample ? "east" : ($upper ? "south" : "north")}]
    if {$facing ne $wanted_facing} {
        fault "$name faces its pins $facing, the plan has $wanted_facing"
    }

    # A macro stands at its slot: within the placement's reach (30 sites)
    # of the west or east core edge or of the end channel, or at the sample
    # channel beside the west sample buffer
    set slots [list [$core xMin] [expr {[$core xMin] + round($::volans_end_channel_um * $dbu)}]]
    if {$sample && $sample_west_xmax ne ""} {
        lappend slots [expr {$sample_west_xmax + round($::volans_sample_channel_um * $dbu)}]
    }
    set reach [expr {round(30 * $::volans_site_um * $dbu)}]
    set at_slot [expr {[$box xMax] <= [$core xMax] && [$box xMax] >= [$core xMax] - $reach}]
    foreach slot $slots {
        if {[$box xMin] >= $slot && [$box xMin] <= $slot + $reach} { set at_slot 1 }
    }
    if {!$at_slot} {
        fault "$name stands at [microns [$box xMin]] um, at no slot of the plan"
    }

    # A pin edge facing north or south stands just past a gcell line, so
    # that the gcell which holds the pins is nearly free
    if {$facing in {south north}} {
        set edge [expr {$facing eq "south" ? [$box yMin] + $past : [$box yMax] - $past}]
        if {$edge % $gcell} {
            fault "$name has its pin edge [microns [expr {$edge % $gcell}]] um off a gcell line"
        }
    }

    # and the gcell column beside its channel end holds no core strap
    if {$facing in {south north}} {
        set west_side [expr {[$box xMin] - [$core xMin] < [$core xMax] - [$box xMax]}]
        if {$west_side} {
            set column [expr {([$box xMax] / $gcell) * $gcell}]
        } else {
            set column [expr {(([$box xMin] + $gcell - 1) / $gcell) * $gcell - $gcell}]
        }
        set first [expr {[$core xMin] + round($::volans_strap_offset_um * $dbu)}]
        set step  [expr {round($::volans_strap_pitch_um / 2.0 * $dbu)}]
        set half  [expr {round($::volans_strap_width_um / 2.0 * $dbu)}]
        for {set centre [expr {$first + (($column - $first) / $step - 1) * $step}]} {$centre - $half < $column + $gcell} {incr centre $step} {
            if {$centre + $half > $column && $centre - $half < $column + $gcell} {
                fault "$name has a core strap at [microns $centre] um in the gcell column beside its channel end"
            }
        }
    }

    set pin   [expr {round($::volans_pin_halo_um * $dbu)}]
    set other [expr {round(($central ? $::volans_central_halo_um : $::volans_other_halo_um) * $dbu)}]
    set sides [dict create south $other north $other west $other east $other]
    dict set sides $wanted_facing $pin
    lappend halo_boxes [list $name [expr {[$box xMin] - [dict get $sides west]}] [expr {[$box yMin] - [dict get $sides south]}] \
        [expr {[$box xMax] + [dict get $sides east]}] [expr {[$box yMax] + [dict get $sides north]}]]
}

# Each lane's macro stands in the slot that the plan gives it
set lane_boxes [dict create]
foreach inst $macros {
    if {[regexp {gen_lane\\?\[(\d)\\?\]} [$inst getName] -> lane]} {
        dict set lane_boxes $lane [$inst getBBox]
    }
}
set rows [lsort -integer -decreasing -unique [lmap box [dict values $lane_boxes] {$box yMin}]]
if {[llength $rows] != 4} {
    fault "the lane macros stand in [llength $rows] rows, the plan has 4"
}
dict for {lane box} $lane_boxes {
    lassign [dict get $::volans_lane_slots $lane] row side
    set found_row [lsearch -exact $rows [$box yMin]]
    set found_side [expr {[$box xMin] - [$core xMin] < [$core xMax] - [$box xMax] ? "west" : "east"}]
    if {$found_row != $row || $found_side ne $side} {
        fault "lane $lane's macro stands in row $found_row $found_side, the plan has row $row $side"
    }
}

# The inner rows' gaps and end channels hold no cells
foreach row {1 2} {
    set west {}
    set east {}
    dict for {lane box} $lane_boxes {
        if {[lsearch -exact $rows [$box yMin]] != $row} continue
        if {[$box xMin] - [$core xMin] < [$core xMax] - [$box xMax]} { set west $box } else { set east $box }
    }
    if {$west eq "" || $east eq ""} continue
    foreach {left right} [list [$core xMin] [$west xMin] [$west xMax] [$east xMin]] {
        set covered 0
        foreach blockage [$block getBlockages] {
            set bbox [$blockage getBBox]
            set halo [expr {round($::volans_other_halo_um * $dbu)}]
            if {[$bbox xMin] <= $left + $halo && [$bbox xMax] >= $right - $halo &&
                [$bbox yMin] <= [$west yMin] && [$bbox yMax] >= [$west yMax]} {
                set covered 1
            }
        }
        if {!$covered} {
            fault "row $row has no blockage over its channel from [microns $left] to [microns $right] um"
        }
    }
}

# Each halo is a hard placement blockage, clipped to the core
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach halo $halo_boxes {
    lassign $halo name left bottom right top
    set wanted [list [expr {max($left, [$core xMin])}] [expr {max($bottom, [$core yMin])}] \
        [expr {min($right, [$core xMax])}] [expr {min($top, [$core yMax])}]]
    if {[lsearch -exact $blockages $wanted] < 0} {
        fault "$name has no blockage over its halo [lmap value $wanted {microns $value}]"
    }
}

# Global placement is not legal yet, so cells in halos are counted, not failed;
# legalization takes them out
set intruders 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach halo $halo_boxes {
        lassign $halo name left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            incr intruders
            break
        }
    }
}
puts "note: $intruders cells of the global placement lie in macro halos"

# -----------------------------------------------------------------------------
# Pad sides
# -----------------------------------------------------------------------------

set die [$block getDieArea]
dict for {side names} $::volans_pad_map {
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fault "pad $name is missing"
            continue
        }
        set box [$inst getBBox]
        set distances [dict create \
            north [expr {[$die yMax] - [$box yMax]}] \
            south [expr {[$box yMin] - [$die yMin]}] \
            east  [expr {[$die xMax] - [$box xMax]}] \
            west  [expr {[$box xMin] - [$die xMin]}]]
        set nearest [lindex [lsort -stride 2 -index 1 -real $distances] 0]
        if {$nearest ne $side} {
            fault "pad $name stands on the $nearest side, the pad map has $side"
        }
    }
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set config [read [open $root/flow/config.mk]]
lassign $::volans_signal_layers lowest highest
foreach {variable wanted} [list MIN_ROUTING_LAYER $lowest MAX_ROUTING_LAYER $highest] {
    if {![regexp -line "^export\\s+$variable\\s*=\\s*(\\S+)" $config -> value]} {
        fault "flow/config.mk does not set $variable"
    } elseif {$value ne $wanted} {
        fault "$variable is $value, the plan has $wanted"
    }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$faults} {
    puts "FLOORPLAN CHECK FAIL: $faults faults"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
