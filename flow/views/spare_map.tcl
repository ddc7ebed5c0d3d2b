# =============================================================================
# spare_map.tcl
# Spare cell map from the final layout
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
set block [views_read_layout]

# -----------------------------------------------------------------------------
# Spares
# -----------------------------------------------------------------------------

# Names are spare_CLUSTER_ROLE. A free spare has every input on a tie
# cell's net of its own cluster and every output open; a used one has no
# input tied. Anything between is an error.
set rows {}
set clusters [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_(\d+)_([a-z]+\d+)$} $name -> cluster role]} {
        utl::error FLW 260 "spare map: unread spare name $name"
    }
    set master [$inst getMaster]
    set tied 0
    set inputs 0
    set driving 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
            if {$net ne "NULL" && [string match "spare_${cluster}_low*" [$net getName]]} {
                incr tied
            }
        } elseif {![string match tie* $role] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
            incr driving
        }
    }
    if {[string match tie* $role]} {
        set state tie
    } elseif {$tied == $inputs && !$driving} {
        set state free
    } elseif {$tied == 0 && $driving} {
        set state used
    } else {
        utl::error FLW 261 "spare map: $name has $tied of $inputs inputs tied and drives $driving nets"
    }
    set box [$inst getBBox]
    lappend rows [list $name [$master getName] $cluster \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $state]
    dict incr clusters $cluster
}
if {![llength $rows]} {
    utl::error FLW 263 "spare map: [views_env DEF_FILE] holds no spare cells"
}

# -----------------------------------------------------------------------------
# Map
# -----------------------------------------------------------------------------

set rows [lsort -dictionary -index 0 $rows]
set channel [open [views_env SPARE_MAP_FILE] w]
puts $channel "# Spare cells of [$block getName] from the final layout, written by flow/views/spare_map.tcl"
puts $channel "# Cell centres in um from the die's lower left corner"
puts $channel [format "%-20s %-18s %7s %9s %9s  %s" instance cell cluster x y state]
foreach row $rows {
    lassign $row name master cluster x y state
    puts $channel [format "%-20s %-18s %7s %9s %9s  %s" $name $master $cluster [views_um $x] [views_um $y] $state]
}

set counts [dict create]
set used [dict create]
foreach row $rows {
    dict incr counts [lindex $row 1]
    dict incr used [lindex $row 1] [expr {[lindex $row 5] eq "used"}]
}
puts $channel "# Spares by cell: total, used, left"
dict for {cell count} [lsort -stride 2 -index 0 $counts] {
    puts $channel [format "# %-18s %5d %5d %5d" $cell $count [dict get $used $cell] [expr {$count - [dict get $used $cell]}]]
}
close $channel
puts "spare map: [llength $rows] cells in [dict size $clusters] clusters, [join [lmap {cell count} [lsort -stride 2 -index 0 $counts] {format "%d %s (%d used)" $count $cell [dict get $used $cell]}] {, }]"
