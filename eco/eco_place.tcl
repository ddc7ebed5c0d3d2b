# =============================================================================
# eco_place.tcl
# Placement, clock branches and figures of a functional change
# =============================================================================

# -----------------------------------------------------------------------------
# Initial places
# -----------------------------------------------------------------------------

# Each new cell goes to the mean of the placed cells on its nets, repeated so
# that cells between new cells settle too.  Nets of many pins (clock, reset,
# scan enable) pull nothing.
proc eco_place_initial {insts} {
    set placed_x [dict create]
    set placed_y [dict create]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {![$neighbour isPlaced]} continue
                lassign [$neighbour getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
    }
    if {!$count} {
        utl::error ECO 10 "no new cell has a placed neighbour"
    }
    set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    foreach inst $insts {
        $inst setLocation {*}$centre
    }
    for {set round 0} {$round < 30} {incr round} {
        foreach inst $insts {
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                set pins [$net getITerms]
                if {[llength $pins] > 16} continue
                foreach other $pins {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} continue
                    lassign [$neighbour getLocation] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
            if {$count} {
                $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            }
        }
    }
    foreach inst $insts {
        $inst setPlacementStatus PLACED
    }
}

# Cells of the start database are locked, so legalization moves new cells
# alone; their status is given back afterwards
# With spread set, the new cells are first placed globally among the locked
# ones, since the rows round the changed units hold too little room for
# them to be legalized where their nets pull them
proc eco_legalize {start_cells {spread 0}} {
    set block [ord::get_db_block]
    set locked {}
    set statuses [dict create]
    foreach inst [$block getInsts] {
        if {![dict exists $start_cells [$inst getName]]} continue
        set status [$inst getPlacementStatus]
        dict incr statuses $status
        if {$status in {PLACED FIRM SUGGESTED UNPLACED NONE}} {
            $inst setPlacementStatus LOCKED
            lappend locked [list $inst $status]
        }
    }
    puts "ECO: start cells by status before legalization: $statuses"
    set early 0
    foreach item $locked {
        set inst [lindex $item 0]
        lassign [dict get $start_cells [$inst getName]] x y orient
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            incr early
        }
    }
    puts "ECO: start cells off their places before legalization: $early"
    # Repair shifts a few neighbours to make room for its buffers; they go
    # back, and the legalizer moves the new cells instead
    foreach item $locked {
        set inst [lindex $item 0]
        lassign [dict get $start_cells [$inst getName]] x y orient
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            $inst setPlacementStatus PLACED
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus LOCKED
        }
    }
    if {$spread} {
        global_placement -incremental -density $::env(PLACE_DENSITY) -skip_io
    }
    detailed_placement
    foreach item $locked {
        lassign $item inst status
        $inst setPlacementStatus $status
    }
    set moved 0
    foreach item $locked {
        set inst [lindex $item 0]
        lassign [dict get $start_cells [$inst getName]] x y orient
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            incr moved
            if {$moved <= 10} {
                puts "ECO: moved [$inst getName] [[$inst getMaster] getName] (was [lindex [dict get $start_cells [$inst getName]] 3], [lindex $item 1]) from $x $y $orient to [$inst getLocation] [$inst getOrient]"
            }
        }
    }
    if {$moved} {
        utl::error ECO 11 "legalization moved $moved cells of the start database"
    }
    check_placement
}

# -----------------------------------------------------------------------------
# Clock branches
# -----------------------------------------------------------------------------

proc eco_clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    utl::error ECO 12 "clock net [$net getName] has no driver"
}

proc eco_clock_cell {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
        return buf
    }
    if {[string match sg13g2_inv_* $master]} {
        return inv
    }
    return ""
}

proc eco_clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    utl::error ECO 15 "clock cell [$inst getName] has no input"
}

# Nets of a clock tree by depth below its root net, with the inversions on
# the way: a list of {net depth inversions}
proc eco_clock_tree {root} {
    set result {}
    set level [list [list $root 0]]
    set depth 0
    while {[llength $level]} {
        set next {}
        foreach item $level {
            lassign $item net inversions
            lappend result [list $net $depth $inversions]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set kind [eco_clock_cell $inst]
                if {$kind eq ""} continue
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [list [$out getNet] [expr {$inversions + ($kind eq "inv")}]]
                    }
                }
            }
        }
        set level $next
        incr depth
    }
    return $result
}

# New leaf buffers, of the sibling's own leaf cell, hang on nets at the depth
# of the sibling's leaf parent in the same tree, with the same inversions and
# room under the fanout limit; the nearest such net is taken.  Each buffer
# drives a cluster of at most eight new registers, taken in order along x.
# The clock cells are named from ECO_CLOCK_PREFIX, so that a later change on
# the same database names its own apart.
set ::eco_clock_prefix [expr {[info exists ::env(ECO_CLOCK_PREFIX)] ? $::env(ECO_CLOCK_PREFIX) : "eco1_"}]

proc eco_clock_join {flops} {
    set block [ord::get_db_block]
    set fanout_limit 8
    set clusters [dict create]
    foreach flop $flops {
        set name [$flop getName]
        if {![dict exists $::eco_clock_sibling $name]} {
            utl::error ECO 13 "no clock sibling for $name"
        }
        dict lappend clusters [dict get $::eco_clock_sibling $name] $flop
    }
    set buffers {}
    set index 0
    set branches 0
    set reach [expr {250 * [$block getDefUnits]}]
    dict for {sibling members} $clusters {
        set leaf_net [[[$block findInst $sibling] findITerm CLK] getNet]
        set leaf_driver [[eco_clock_driver $leaf_net] getInst]
        set leaf_master [$leaf_driver getMaster]
        set input_pin [[[eco_clock_input $leaf_driver] getMTerm] getName]
        set parent [[eco_clock_input $leaf_driver] getNet]

        # path up to the root, the first net not driven by a buffer or inverter
        set path [list $parent]
        set inversions 0
        set net $parent
        while 1 {
            set driver [[eco_clock_driver $net] getInst]
            set kind [eco_clock_cell $driver]
            if {$kind eq ""} break
            incr inversions [expr {$kind eq "inv"}]
            set net [[eco_clock_input $driver] getNet]
            lappend path $net
        }
        set depth [expr {[llength $path] - 1}]
        set parents {}
        foreach item [eco_clock_tree $net] {
            lassign $item candidate level candidate_inversions
            if {$level == $depth && $candidate_inversions % 2 == $inversions % 2} {
                lappend parents $candidate
            }
        }

        set root $net
        set net $root
        set members [lsort -command eco_by_x $members]
        for {set first 0} {$first < [llength $members]} {incr first $fanout_limit} {
            set cluster [lrange $members $first [expr {$first + $fanout_limit - 1}]]
            lassign [eco_centre $cluster] x y
            set net $root
            set best NULL
            set best_distance 0
            foreach candidate $parents {
                set loads [expr {[llength [$candidate getITerms]] - 1}]
                if {$loads >= $fanout_limit} continue
                lassign [[[eco_clock_driver $candidate] getInst] getLocation] px py
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$best eq "NULL" || $distance < $best_distance} {
                    set best $candidate
                    set best_distance $distance
                }
            }
            if {$best eq "NULL" || $best_distance > $reach} {
                set branch [eco_clock_branch $block $net $depth $inversions [lrange $members $first end] [incr branches]]
                lappend parents $branch
                set best $branch
                set best_distance 0
            }
            incr index
            set buffer [odb::dbInst_create $block $leaf_master ${::eco_clock_prefix}clkbuf_$index]
            set net [odb::dbNet_create $block ${::eco_clock_prefix}clknet_$index]
            $net setSigType CLOCK
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm $input_pin] connect $best
            foreach out [$buffer getITerms] {
                if {[$out isOutputSignal]} {
                    $out connect $net
                }
            }
            foreach flop $cluster {
                [$flop findITerm CLK] connect $net
            }
            eco_touch $best
            eco_touch $net
            lappend buffers $buffer
            puts [format "ECO: clock buffer %s on %s at depth %d (%.1f um from its driver) for %d registers" \
                      [$buffer getName] [$best getName] $depth [expr {$best_distance / double([$block getDefUnits])}] [llength $cluster]]
        }
    }
    return $buffers
}

# Where no net at the leaves' parent depth has room within reach, a branch
# buffer one level up feeds new leaf buffers: it takes the cell of that
# level, hangs on the nearest net above with room and the right inversions,
# and sits at the centre of the registers still to be joined.
proc eco_clock_branch {block root depth inversions flops index} {
    set upper {}
    set cell ""
    foreach item [eco_clock_tree $root] {
        lassign $item candidate level candidate_inversions
        if {$level == $depth && $candidate_inversions % 2 == $inversions % 2 && $cell eq ""} {
            set cell [[[eco_clock_driver $candidate] getInst] getMaster]
            set kind [eco_clock_cell [[eco_clock_driver $candidate] getInst]]
        }
    }
    if {$cell eq ""} {
        utl::error ECO 16 "no clock cell at depth $depth below [$root getName]"
    }
    set wanted [expr {($inversions - ($kind eq "inv")) % 2}]
    lassign [eco_centre $flops] x y
    set best NULL
    set best_distance 0
    foreach item [eco_clock_tree $root] {
        lassign $item candidate level candidate_inversions
        if {$level != $depth - 1 || $candidate_inversions % 2 != $wanted} continue
        if {[llength [$candidate getITerms]] - 1 >= 8} continue
        lassign [[[eco_clock_driver $candidate] getInst] getLocation] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        utl::error ECO 14 "no net at depth [expr {$depth - 1}] below [$root getName] has room for a branch buffer"
    }
    set buffer [odb::dbInst_create $block $cell ${::eco_clock_prefix}clkbranch_$index]
    set net [odb::dbNet_create $block ${::eco_clock_prefix}clkbranch_net_$index]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [eco_clock_input $buffer] connect $best
    foreach out [$buffer getITerms] {
        if {[$out isOutputSignal]} {
            $out connect $net
        }
    }
    eco_touch $best
    eco_touch $net
    lappend ::eco_clock_branches $buffer
    puts [format "ECO: clock branch buffer %s on %s at depth %d (%.1f um from its driver)" \
              [$buffer getName] [$best getName] [expr {$depth - 1}] [expr {$best_distance / double([$block getDefUnits])}]]
    return $net
}

proc eco_by_x {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {$ax == $bx ? $ay - $by : $ax - $bx}]
}

proc eco_centre {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# -----------------------------------------------------------------------------
# Wires of the touched nets
# -----------------------------------------------------------------------------

proc eco_destroy_wires {touched} {
    set block [ord::get_db_block]
    set count 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    puts "ECO: wires of $count touched nets destroyed"
}

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

proc eco_report {start_cells start_nets removed clock_buffers path} {
    set block [ord::get_db_block]
    set added 0
    set resized 0
    set moved 0
    set added_area 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        if {[string match sg13g2_fill_* [$master getName]]} continue
        if {![dict exists $start_cells $name]} {
            incr added
            set added_area [expr {$added_area + [$master getWidth] * [$master getHeight]}]
            continue
        }
        lassign [dict get $start_cells $name] x y orient cell
        if {[$master getName] ne $cell} {
            incr resized
        }
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            incr moved
        }
    }
    set dbu [$block getDefUnits]
    set file [open $path w]
    puts $file [format "cells_added     %d" $added]
    puts $file [format "cells_removed   %d" [llength $removed]]
    puts $file [format "cells_resized   %d" $resized]
    puts $file [format "cells_moved     %d" $moved]
    puts $file [format "added_area_um2  %.1f" [expr {$added_area / double($dbu * $dbu)}]]
    puts $file [format "clock_buffers   %d" [expr {[llength $clock_buffers] + [llength $::eco_clock_branches]}]]
    puts $file [format "nets_touched    %d" [dict size $::eco_touched]]
    foreach name [lsort $removed] {
        puts $file "removed $name"
    }
    close $file
    puts [exec head -7 $path]
}
