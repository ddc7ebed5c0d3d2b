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

# Macros above the middle of the core face their pins south (R0), those below
# face them north (MX)
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set halo_boxes {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set upper [expr {([$box yMin] + [$box yMax]) / 2 > $middle}]
    set orient [$inst getOrient]
    set wanted [expr {$upper ? "R0" : "MX"}]
    if {$orient ne $wanted} {
        fault "$name is $orient, the plan has $wanted"
    }

    set pin_low 0
    set pin_high 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        if {$y - [$box yMin] < [$box yMax] - $y} { incr pin_low } else { incr pin_high }
    }
    set facing [expr {$pin_low > $pin_high ? "south" : "north"}]
    set wanted_facing [expr {$upper ? "south" : "north"}]
    if {$facing ne $wanted_facing} {
        fault "$name faces its pins $facing, the plan has $wanted_facing"
    }

    set end_channel [expr {round($::volans_end_channel_um * $dbu)}]
    if {[$box xMin] != [$core xMin] && [$box xMax] != [$core xMax] && [$box xMin] != [$core xMin] + $end_channel} {
        fault "$name is neither flush with the west or east core edge nor at the end channel"
    }

    set pin   [expr {round($::volans_pin_halo_um * $dbu)}]
    set other [expr {round($::volans_other_halo_um * $dbu)}]
    set bottom [expr {$facing eq "south" ? $pin : $other}]
    set top    [expr {$facing eq "north" ? $pin : $other}]
    lappend halo_boxes [list $name [expr {[$box xMin] - $other}] [expr {[$box yMin] - $bottom}] \
        [expr {[$box xMax] + $other}] [expr {[$box yMax] + $top}]]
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
