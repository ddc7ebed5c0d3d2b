# =============================================================================
# macros.tcl
# Macro placement of the Volans-TTE chip
# =============================================================================

source [file join [file dirname [info script]] targets.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 4 "[llength $found] macros match $pattern, not one"
    }
    return [lindex $found 0]
}

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDefUnits]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Global routing counts capacity per gcell.  A macro edge deep inside a gcell
# leaves that gcell little room, so each pin edge stands just past a gcell
# line, into the gcell that holds the pins, and the end that faces a channel
# just past a line into the macro's own gcell.  Moves are whole sites, so that
# the pins keep their place on the tracks, and toward the core's middle where
# the macro is flush with a core edge.
# Whether a TopMetal1 strap of the core grid lies in x from lo to hi
proc strap_in {lo hi} {
    set core [[ord::get_db_block] getCoreArea]
    set dbu [[ord::get_db_block] getDefUnits]
    set first [expr {[$core xMin] / double($dbu) + $::volans_strap_offset_um}]
    set step  [expr {$::volans_strap_pitch_um / 2.0}]
    set half  [expr {$::volans_strap_width_um / 2.0}]
    set k [expr {int(floor(($lo - $first - $half) / $step))}]
    for {} {$first + $k * $step - $half < $hi} {incr k} {
        set centre [expr {$first + $k * $step}]
        if {$centre + $half > $lo && $centre - $half < $hi} { return 1 }
    }
    return 0
}

proc snap_to_gcells {inst x y orient channel_side} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set core_left   [expr {[$core xMin] / double($dbu)}]
    set core_bottom [expr {[$core yMin] / double($dbu)}]
    set core_right  [expr {[$core xMax] / double($dbu)}]
    set core_top    [expr {[$core yMax] / double($dbu)}]
    lassign [size_of $inst] width height
    set gcell $::volans_gcell_um
    set past  $::volans_gcell_past_um
    set site  $::volans_site_um
    set eps 1e-6

    # pin edge: the first line beyond which the pins lie at most 'past' deep
    if {$orient eq "R0"} {
        set edge $y
        set line [expr {ceil(($edge + $past - $eps) / $gcell) * $gcell}]
        set best {}
        foreach cand [list $line [expr {$line - $gcell}] [expr {$line + $gcell}]] {
            set new_y [expr {$cand - $past}]
            if {$new_y < $core_bottom - $eps || $new_y + $height > $core_top + $eps} continue
            if {$best eq {} || abs($new_y - $y) < abs($best - $y)} { set best $new_y }
        }
    } else {
        set edge [expr {$y + $height}]
        set line [expr {floor(($edge - $past + $eps) / $gcell) * $gcell}]
        set best {}
        foreach cand [list $line [expr {$line - $gcell}] [expr {$line + $gcell}]] {
            set new_y [expr {$cand + $past - $height}]
            if {$new_y < $core_bottom - $eps || $new_y + $height > $core_top + $eps} continue
            if {$best eq {} || abs($new_y - $y) < abs($best - $y)} { set best $new_y }
        }
    }
    if {$best eq {}} {
        utl::error FLW 6 "no gcell line fits the pin edge of [$inst getName]"
    }
    set y $best

    # channel end: whole sites, the end at most 'past' beyond a line, and no
    # core strap in the gcell column beside it, which carries the wires that
    # turn round the macro's corners
    set best {}
    for {set n -30} {$n <= 30} {incr n} {
        set new_x [expr {$x + $n * $site}]
        if {$new_x < $core_left - $eps || $new_x + $width > $core_right + $eps} continue
        set end [expr {$channel_side eq "east" ? $new_x + $width : $new_x}]
        set depth [expr {$channel_side eq "east" ? $end - floor($end / $gcell) * $gcell : ceil($end / $gcell) * $gcell - $end}]
        if {$depth > $past + $eps} continue
        if {$channel_side eq "east"} {
            set column [expr {floor(($end + $eps) / $gcell) * $gcell}]
        } else {
            set column [expr {ceil(($end - $eps) / $gcell) * $gcell - $gcell}]
        }
        if {[strap_in $column [expr {$column + $gcell}]]} continue
        if {$best eq {} || abs($new_x - $x) < abs($best - $x)} { set best $new_x }
    }
    if {$best eq {}} {
        utl::error FLW 7 "no gcell line fits the channel end of [$inst getName]"
    }
    list $best $y
}

# Pins lie on the bottom edge of each macro: R0 faces them south, MX north
# and R90 east.  Halos are hard blockages, 40 um on the pin edge and 10 um
# elsewhere, or the given width elsewhere.
proc place_with_halo {inst x y orient {other ""}} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set grid [expr {[[[ord::get_db] getTech] getManufacturingGrid] / double($dbu)}]
    set x [expr {round($x / $grid) * $grid}]
    set y [expr {round($y / $grid) * $grid}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM

    lassign [size_of $inst] width height
    set pin   $::volans_pin_halo_um
    if {$other eq ""} {
        set other $::volans_other_halo_um
    }
    if {$orient eq "R90"} {
        set box [list [expr {$x - $other}] [expr {$y - $other}] [expr {$x + $height + $pin}] [expr {$y + $width + $other}]]
    } elseif {$orient eq "R0"} {
        set box [list [expr {$x - $other}] [expr {$y - $pin}] [expr {$x + $width + $other}] [expr {$y + $height + $other}]]
    } else {
        set box [list [expr {$x - $other}] [expr {$y - $other}] [expr {$x + $width + $other}] [expr {$y + $height + $pin}]]
    }
    set core [$block getCoreArea]
    lassign $box left bottom right top
    set left   [expr {max(round($left * $dbu), [$core xMin])}]
    set bottom [expr {max(round($bottom * $dbu), [$core yMin])}]
    set right  [expr {min(round($right * $dbu), [$core xMax])}]
    set top    [expr {min(round($top * $dbu), [$core yMax])}]
    odb::dbBlockage_create $block $left $bottom $right $top
}

# -----------------------------------------------------------------------------
# Lane state macros
# -----------------------------------------------------------------------------

# Four rows of two at the west and east core edges, the northern rows with
# pins south and the southern rows with pins north.  Each lane's macro takes
# the slot on whose pin side global placement puts that lane's logic
# (targets.tcl), so that no lane's memory wires cross a macro row.
set lane_macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {gen_lane\\?\[(\d+)\\?\].*u_state_ram} [$inst getName] -> lane]} {
        dict set lane_macros $lane $inst
    }
}
if {[lsort -integer [dict keys $lane_macros]] ne {0 1 2 3 4 5 6 7}} {
    utl::error FLW 5 "the plan has eight lane macros, found lanes [lsort -integer [dict keys $lane_macros]]"
}

lassign [size_of [dict get $lane_macros 0]] lane_width lane_height
set outer_band $::volans_outer_band_um
set inner_band $::volans_inner_band_um
set row_bottoms [list \
    [expr {$core_top - $lane_height}] \
    [expr {$core_top - 2 * $lane_height - $outer_band}] \
    [expr {$core_bottom + $lane_height + $outer_band}] \
    $core_bottom]
set row_orients {R0 R0 MX MX}

dict for {lane inst} $lane_macros {
    lassign [dict get $::volans_lane_slots $lane] row side
    set inner [expr {$row == 1 || $row == 2}]
    set x [expr {$side eq "west" ? $core_left : $core_right - $lane_width}]
    if {$side eq "west" && $inner} {
        set x [expr {$x + $::volans_end_channel_um}]
    }
    set orient [lindex $row_orients $row]
    lassign [snap_to_gcells $inst $x [lindex $row_bottoms $row] $orient [expr {$side eq "east" ? "west" : "east"}]] x y
    place_with_halo $inst $x $y $orient
}

# The end channels carry wires only
dict for {lane inst} $lane_macros {
    lassign [dict get $::volans_lane_slots $lane] row side
    if {$side eq "east" || ($row != 1 && $row != 2)} continue
    set box [$inst getBBox]
    set pin   [expr {round($::volans_pin_halo_um * $dbu)}]
    set other [expr {round($::volans_other_halo_um * $dbu)}]
    set below [expr {[lindex $row_orients $row] eq "R0" ? $pin : $other}]
    set above [expr {[lindex $row_orients $row] eq "R0" ? $other : $pin}]
    odb::dbBlockage_create $block [$core xMin] [expr {[$box yMin] - $below}] [expr {[$box xMin] - $other}] [expr {[$box yMax] + $above}]
}

# The gaps between the west and east macros of the inner rows carry wires only
foreach row {1 2} {
    set west {}
    set east {}
    dict for {lane inst} $lane_macros {
        lassign [dict get $::volans_lane_slots $lane] lane_row lane_side
        if {$lane_row != $row} continue
        if {$lane_side eq "east"} { set east $inst } else { set west $inst }
    }
    set wbox [$west getBBox]
    set ebox [$east getBBox]
    set pin   [expr {round($::volans_pin_halo_um * $dbu)}]
    set other [expr {round($::volans_other_halo_um * $dbu)}]
    set below [expr {[lindex $row_orients $row] eq "R0" ? $pin : $other}]
    set above [expr {[lindex $row_orients $row] eq "R0" ? $other : $pin}]
    odb::dbBlockage_create $block [expr {[$wbox xMax] + $other}] [expr {[$wbox yMin] - $below}] \
        [expr {[$ebox xMin] - $other}] [expr {[$wbox yMax] + $above}]
}

# -----------------------------------------------------------------------------
# Central band
# -----------------------------------------------------------------------------

# Sample buffers at the west beside the sample pads, turned a quarter with
# their pins east, side by side across the channel that holds their pin
# access, so that they wall off no band from the next; dump ring and delay
# table at the east, the upper facing south and the lower north
set band_bottom [expr {[lindex $row_bottoms 2] + $lane_height + $inner_band}]
set band_top    [expr {[lindex $row_bottoms 1] - $inner_band}]

set ram_a [find_macro *u_smpbuf*u_ram_a*]
set ram_b [find_macro *u_smpbuf*u_ram_b*]
set ring  [find_macro *u_meas*u_ring_ram*]
set delay [find_macro *u_filter*u_delay_ram*]

lassign [size_of $ram_a] width height
set sample_y [expr {$band_bottom + $::volans_other_halo_um}]
place_with_halo $ram_b $core_left $sample_y R90 $::volans_central_halo_um
place_with_halo $ram_a [expr {$core_left + $height + $::volans_sample_channel_um}] $sample_y R90 $::volans_central_halo_um

lassign [size_of $ring] width height
lassign [snap_to_gcells $ring [expr {$core_right - $width}] [expr {$band_top - $::volans_other_halo_um - $height}] R0 west] x y
place_with_halo $ring $x $y R0 $::volans_central_halo_um
lassign [size_of $delay] width height
lassign [snap_to_gcells $delay [expr {$core_right - $width}] [expr {$band_bottom + $::volans_other_halo_um}] MX west] x y
place_with_halo $delay $x $y MX $::volans_central_halo_um

puts [format "Macros: lane bands %.1f and %.1f um, central band %.2f to %.2f um" $outer_band $inner_band $band_bottom $band_top]

# -----------------------------------------------------------------------------
# Legality
# -----------------------------------------------------------------------------

# Every macro lies inside the core, on the manufacturing grid, and apart from
# every other macro
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set placed_macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $placed_macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM"} {
        utl::error FLW 20 "macro [$inst getName] is not placed by the plan"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 21 "macro [$inst getName] leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        utl::error FLW 22 "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $placed_macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            utl::error FLW 23 "macros [$inst getName] and [$other getName] overlap"
        }
    }
}
