# =============================================================================
# spare_map.tcl
# Spare cell map from the final layout
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
set block [views_read_layout]

# -----------------------------------------------------------------------------
# Spares
# -----------------------------------------------------------------------------

# Names are spare_CLUSTER_ROLE; every input must sit on a tie cell's net of
# its own cluster and every output must be open
set rows {}
set clusters [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_(\d+)_([a-z]+\d+)$} $name -> cluster role]} {
        utl::error FLW 260 "spare map: unread spare name $name"
    }
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
            if {$net eq "NULL" || ![string match "spare_${cluster}_low*" [$net getName]]} {
                utl::error FLW 261 "spare map: input [$mterm getName] of $name is not tied in its cluster"
            }
        } elseif {![string match tie* $role] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
            utl::error FLW 262 "spare map: output [$mterm getName] of $name drives [$net getName]"
        }
    }
    set box [$inst getBBox]
    lappend rows [list $name [$master getName] $cluster \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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
puts $channel [format "%-20s %-18s %7s %9s %9s" instance cell cluster x y]
foreach row $rows {
    lassign $row name master cluster x y
    puts $channel [format "%-20s %-18s %7s %9s %9s" $name $master $cluster [views_um $x] [views_um $y]]
}
close $channel

set counts [dict create]
foreach row $rows {
    dict incr counts [lindex $row 1]
}
puts "spare map: [llength $rows] cells in [dict size $clusters] clusters, [join [lmap {cell count} [lsort -stride 2 -index 0 $counts] {format "%d %s" $count $cell}] {, }]"
