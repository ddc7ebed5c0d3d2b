# =============================================================================
# hold_buffer_area.tcl
# Area of hold repair buffers over the standard-cell area
# =============================================================================

set ::check_name hold_buffer_area
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] layout.tcl]

set def [lindex [concat [check_args] $::checks(final_def)] 0]
set block [layout_read $def]

# -----------------------------------------------------------------------------
# Areas
# -----------------------------------------------------------------------------

# A hold buffer is found by its instance name alone, since repair uses the
# ordinary buffer cells; the names are those of the targets
set cell_area 0.0
set hold_area 0.0
set holds 0
set tree_buffers 0
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [layout_is_physical $master]} continue
    set area [layout_area $master]
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    if {[regexp $::checks(hold_buffer_pattern) $name]} {
        set hold_area [expr {$hold_area + $area}]
        incr holds
        dict incr masters [$master getName]
    } elseif {[regexp $::checks(tree_buffer_pattern) $name]} {
        incr tree_buffers
    }
}
if {$cell_area <= 0} {
    check_fail "$def holds no standard cells"
}

set share [expr {$hold_area / $cell_area}]
puts [format "cells         %12.0f um2" $cell_area]
puts [format "hold buffers  %12.0f um2  %6d instances" $hold_area $holds]
dict for {master count} $masters {
    puts [format "  %-20s %6d" $master $count]
}
puts "clock tree buffers $tree_buffers"

set faults [expr {$share > $::checks(hold_area_limit)}]
if {$tree_buffers == 0} {
    incr faults
    puts "no clock tree in $def, so hold repair has not run"
}
check_verdict $faults [format "hold buffers %.2f%% of cell area, limit %.0f%%" [expr {100 * $share}] \
    [expr {100 * $::checks(hold_area_limit)}]]
