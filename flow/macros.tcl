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

# Pins lie on the bottom edge of each macro: R0 faces them south, MX north.
# Halos are hard blockages, 40 um on the pin edge and 10 um elsewhere.
proc place_with_halo {inst x y orient} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set grid [expr {[[[ord::get_db] getTech] getManufacturingGrid] / double($dbu)}]
    set x [expr {round($x / $grid) * $grid}]
    set y [expr {round($y / $grid) * $grid}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM

    lassign [size_of $inst] width height
    set pin   $::volans_pin_halo_um
    set other $::volans_other_halo_um
    if {$orient eq "R0"} {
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

# Four rows of two, flush with the west and east core edges: lanes 0 to 3 in
# the northern rows with pins south, lanes 4 to 7 in the southern rows with
# pins north, even lanes west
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
    set row [expr {$lane / 2}]
    set inner [expr {$row == 1 || $row == 2}]
    set x [expr {$lane % 2 == 0 ? $core_left : $core_right - $lane_width}]
    if {$lane % 2 == 0 && $inner} {
        set x [expr {$x + $::volans_end_channel_um}]
    }
    place_with_halo $inst $x [lindex $row_bottoms $row] [lindex $row_orients $row]
}

# The end channels carry wires only
dict for {lane inst} $lane_macros {
    set row [expr {$lane / 2}]
    if {$lane % 2 || ($row != 1 && $row != 2)} continue
    set box [$inst getBBox]
    set pin   [expr {round($::volans_pin_halo_um * $dbu)}]
    set other [expr {round($::volans_other_halo_um * $dbu)}]
    set below [expr {[lindex $row_orients $row] eq "R0" ? $pin : $other}]
    set above [expr {[lindex $row_orients $row] eq "R0" ? $other : $pin}]
    odb::dbBlockage_create $block [$core xMin] [expr {[$box yMin] - $below}] [expr {[$box xMin] - $other}] [expr {[$box yMax] + $above}]
}

# -----------------------------------------------------------------------------
# Central band
# -----------------------------------------------------------------------------

# Sample buffers at the west beside the sample pads, dump ring and delay table
# at the east; the upper macro of each pair faces south and the lower north
set band_bottom [expr {[lindex $row_bottoms 2] + $lane_height + $inner_band}]
set band_top    [expr {[lindex $row_bottoms 1] - $inner_band}]


set ram_a [find_macro *u_smpbuf*u_ram_a*]
set ram_b [find_macro *u_smpbuf*u_ram_b*]
set ring  [find_macro *u_meas*u_ring_ram*]
set delay [find_macro *u_filter*u_delay_ram*]

lassign [size_of $ram_a] width height
place_with_halo $ram_a $core_left [expr {$band_top - $::volans_other_halo_um - $height}] R0
place_with_halo $ram_b $core_left [expr {$band_bottom + $::volans_other_halo_um}] MX

lassign [size_of $ring] width height
place_with_halo $ring [expr {$core_right - $width}] [expr {$band_top - $::volans_other_halo_um - $height}] R0
lassign [size_of $delay] width height
place_with_halo $delay [expr {$core_right - $width}] [expr {$band_bottom + $::volans_other_halo_um}] MX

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
