# =============================================================================
# pad_map.tcl
# Pad map of the die from the final layout
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
set block [views_read_layout]
source [views_file [views_env PAD_TARGETS]]

proc drive_of {master} {
    if {[regexp {^sg13g2_IOPad(IOVdd|IOVss|Vdd|Vss)$} $master]} {
        return supply
    }
    if {$master eq "sg13g2_IOPadIn"} {
        return input
    }
    if {[regexp {^sg13g2_IOPad(Out|TriOut|InOut)(\d+)mA$} $master -> kind current]} {
        return ${current}mA
    }
    utl::error FLW 240 "pad map: no drive known for $master"
}

# -----------------------------------------------------------------------------
# Pads
# -----------------------------------------------------------------------------

# The side is the die edge nearest to the pad's centre
set die [$block getDieArea]
set rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} continue
    set name [$inst getName]
    set bond [$block findInst IO_BOND_$name]
    if {$bond eq "NULL"} {
        utl::error FLW 241 "pad map: pad $name has no bond pad"
    }
    set net [[$bond findITerm pad] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 242 "pad map: bond pad of $name is on no net"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        north [expr {[$die yMax] - $y}] \
        east  [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] \
        west  [expr {$x - [$die xMin]}]]
    set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    set bond_box [$bond getBBox]
    lappend rows [list $name [$net getName] $side $x $y \
        [expr {([$bond_box xMin] + [$bond_box xMax]) / 2}] [expr {([$bond_box yMin] + [$bond_box yMax]) / 2}] \
        [$master getName] [drive_of [$master getName]]]
}

# North and south run west to east, east and west north to south, as in the
# floorplan's pad map, which the layout must follow
set ordered {}
foreach side {north east south west} {
    set placed {}
    foreach row $rows {
        if {[lindex $row 2] eq $side} {
            lappend placed $row
        }
    }
    if {$side in {north south}} {
        set placed [lsort -integer -index 3 $placed]
    } else {
        set placed [lsort -integer -decreasing -index 4 $placed]
    }
    set names [lmap row $placed {lindex $row 0}]
    set planned [list {*}[dict get $::volans_pad_map $side]]
    if {$names ne $planned} {
        utl::error FLW 243 "pad map: the $side side holds {$names}, the floorplan's pad map {$planned}"
    }
    lappend ordered {*}$placed
}

# -----------------------------------------------------------------------------
# Map
# -----------------------------------------------------------------------------

set channel [open [views_env PAD_MAP_FILE] w]
puts $channel "# Pads of [$block getName] from the final layout, written by flow/views/pad_map.tcl"
puts $channel "# Centres of the pad cell and its bond pad in um from the die's lower left corner"
puts $channel [format "%-18s %-12s %-5s %9s %9s %9s %9s %-20s %s" \
    instance net side pad_x pad_y bond_x bond_y cell drive]
foreach row $ordered {
    lassign $row name net side x y bond_x bond_y master drive
    puts $channel [format "%-18s %-12s %-5s %9s %9s %9s %9s %-20s %s" \
        $name $net $side [views_um $x] [views_um $y] [views_um $bond_x] [views_um $bond_y] $master $drive]
}
close $channel

set counts [dict create]
foreach row $ordered {
    dict incr counts [lindex $row 8]
}
puts "pad map: [llength $ordered] pads, [join [lmap {drive count} [lsort -stride 2 -index 0 $counts] {format "%d %s" $count $drive}] {, }]"
