# =============================================================================
# scan_clock_balance.tcl
# Delay cells that align the four scan clocks
# =============================================================================

# The scan clocks reach the group muxes from four pads over paths of unequal
# length, so in capture the groups' sinks lie apart by more than the skew
# limit.  Delay cells go behind the pad of each early scan clock until the
# centres of the four groups' sink arrivals meet at the slow corner.  The
# functional clock and the trees below the muxes are left alone.

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

set balance_groups {
    0 u_core.u_clkrst.u_core_mux0.u_cell scan_clk0
    1 u_core.u_clkrst.u_core_mux1.u_cell scan_clk1
    2 u_core.u_clkrst.u_core_mux2.u_cell scan_clk2
    3 u_core.u_clkrst.u_core_mux3.u_cell scan_clk3
}
set balance_scan_pin  A1
set balance_pad_pin   p2c
set balance_scenes    {slow fast}
set balance_cells     {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set balance_max_cells 6
set balance_tolerance 0.025
set balance_limit     0.6

# -----------------------------------------------------------------------------
# Sinks and arrivals
# -----------------------------------------------------------------------------

# Register and macro clock pins behind a mux output, through buffers,
# inverters and clock gates
proc scan_balance_sinks {mux} {
    set sinks {}
    set seen {}
    set queue [list [get_nets -of_objects [get_pins $mux/X]]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set name [get_full_name $pin]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            set cell [$pin instance]
            set lib_cell [$cell liberty_cell]
            set lib_pin [$pin liberty_port]
            if {$lib_cell eq "NULL" || $lib_pin eq "NULL"} {
                utl::error FLW 291 "no Liberty view of $name"
            }
            if {[get_property $lib_pin is_register_clock] ||
                ([get_property $lib_cell is_memory] && [get_property $lib_pin is_clock])} {
                lappend sinks $name
            } elseif {[get_property $lib_pin is_clock] ||
                      [get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend queue [get_nets -of_objects $output]
                }
            }
        }
    }
    if {[llength $sinks] == 0} {
        utl::error FLW 292 "no sinks behind $mux"
    }
    return $sinks
}

# Late arrival of the rising edge of one clock at a pin, from the clock's
# edge at its pad.  The functional clock and data reach the same pins, and
# their lines are passed over.
proc scan_balance_arrival {scene pin clock} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r \S+:(\S+) f} [string trim $line] -> name late]
            && $name eq $clock && [string is double -strict $late]} {
            return $late
        }
    }
    utl::error FLW 293 "no $clock arrival at $pin in the $scene scene"
}

# Earliest and latest sink, then the centre between them
proc scan_balance_spread {scene pins clock} {
    set times [lsort -real -index 1 [lmap pin $pins {
        list $pin [scan_balance_arrival $scene $pin $clock]
    }]]
    lassign [lindex $times 0] early_pin early
    lassign [lindex $times end] late_pin late
    list $early_pin $early $late_pin $late [expr {($early + $late) / 2.0}]
}

# Centre again over the two sinks found before, as cells ahead of the tree
# move every sink of the group alike
proc scan_balance_centre {scene spread clock} {
    lassign $spread early_pin - late_pin -
    expr {([scan_balance_arrival $scene $early_pin $clock] + [scan_balance_arrival $scene $late_pin $clock]) / 2.0}
}

proc scan_balance_skew {scene groups sinks} {
    set early {}
    set late {}
    foreach {group mux clock} $groups {
        lassign [scan_balance_spread $scene [dict get $sinks $group] $clock] - first - last
        lappend early $first
        lappend late $last
    }
    expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}
}

# Cells whose summed delays come nearest the need at the first scene: one
# of the first delays, if given, for the cell that drives the tree, and
# counts of the others.  Within 5 ps of the best, the fewest cells win, then
# the nearest at the second scene.  Returns the first cell's index, or -1,
# and the counts.
proc scan_balance_plan {need delays max_cells {first {}}} {
    set chains {{}}
    set rest [expr {[llength $first] > 0 ? $max_cells - 1 : $max_cells}]
    foreach delay $delays {
        set longer {}
        foreach chain $chains {
            set used [tcl::mathop::+ 0 {*}$chain]
            for {set count 0} {$used + $count <= $rest} {incr count} {
                lappend longer [concat $chain $count]
            }
        }
        set chains $longer
    }
    set starts -1
    if {[llength $first] > 0} {
        set starts {}
        for {set start 0} {$start < [llength $first]} {incr start} {
            lappend starts $start
        }
    }
    set scored {}
    foreach start $starts {
        foreach chain $chains {
            set cells [expr {[tcl::mathop::+ 0 {*}$chain] + ($start >= 0)}]
            set error {}
            set index 0
            foreach scene_need $need {
                set sum [expr {$start >= 0 ? [lindex $first $start $index] : 0.0}]
                foreach count $chain delay $delays {
                    set sum [expr {$sum + $count * [lindex $delay $index]}]
                }
                lappend error [expr {abs($scene_need - $sum)}]
                incr index
            }
            lappend scored [list $start $chain {*}$error $cells]
        }
    }
    lappend scored [list -1 [lrepeat [llength $delays] 0] {*}[lmap scene_need $need {expr {abs($scene_need)}}] 0]
    set best [tcl::mathfunc::min {*}[lmap entry $scored {lindex $entry 2}]]
    set near [lmap entry $scored {
        if {[lindex $entry 2] > $best + 0.005} continue
        set entry
    }]
    lrange [lindex [lsort -integer -index end [lsort -real -index 3 $near]] 0] 0 1
}

# -----------------------------------------------------------------------------
# Muxes, pins and cells
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
foreach {group mux clock} $balance_groups {
    set inst [$block findInst $mux]
    if {$inst eq "NULL"} {
        utl::error FLW 290 "no group mux $mux"
    }
    foreach pin [list $balance_scan_pin X] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 290 "no net on $mux/$pin"
        }
    }
    if {[get_clocks -quiet $clock] eq ""} {
        utl::error FLW 290 "no clock $clock"
    }

    # scan_clk3 also feeds the SPI mux and scan_clk0 the sample mux, through
    # branches that the tree builder matched to the group mux, so the cells
    # go ahead of the whole tree of the scan clock and keep that match
    set pad [$block findInst u_pad_$clock]
    if {$pad eq "NULL" || [$pad findITerm $balance_pad_pin] eq "NULL"
        || [[$pad findITerm $balance_pad_pin] getNet] eq "NULL"} {
        utl::error FLW 290 "no pad u_pad_$clock with a net on $balance_pad_pin"
    }
    set root [[$pad findITerm $balance_pad_pin] getNet]
    set loads [lmap iterm [$root getITerms] {
        if {[$iterm getInst] eq $pad} continue
        set iterm
    }]
    if {[llength $loads] == 0} {
        utl::error FLW 290 "no loads on [$root getName] from u_pad_$clock"
    }
    set pad_iterm($group) [$pad findITerm $balance_pad_pin]
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    set site($group) [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}
foreach master $balance_cells {
    if {[llength [get_lib_cells -quiet */$master]] == 0} {
        utl::error FLW 290 "no library cell $master"
    }
}

# -----------------------------------------------------------------------------
# Arrivals before
# -----------------------------------------------------------------------------

set sinks {}
foreach {group mux clock} $balance_groups {
    dict set sinks $group [scan_balance_sinks $mux]
    foreach scene $balance_scenes {
        set spread($group,$scene) [scan_balance_spread $scene [dict get $sinks $group] $clock]
        set before($group,$scene) [lindex $spread($group,$scene) 4]
    }
}
foreach scene $balance_scenes {
    set skew_before($scene) [scan_balance_skew $scene $balance_groups $sinks]
}

# The latest group at the slow corner sets the target at both corners
set scene [lindex $balance_scenes 0]
set latest {}
foreach {group mux clock} $balance_groups {
    if {$latest eq "" || $before($group,$scene) > $before($latest,$scene)} {
        set latest $group
    }
}

# -----------------------------------------------------------------------------
# Delay cells
# -----------------------------------------------------------------------------

# Trial cells behind the pad of each early group are timed with each master:
# one driving the tree, then one driving another cell, which is the delay
# that every further cell adds.  The chain nearest the need is put in.  The
# pad's net is looked up for every cell, as insertion renames it.
proc scan_balance_insert {pad_iterm site name master} {
    insert_buffer -buffer_cell $master -net [get_nets [[$pad_iterm getNet] getName]] \
        -location $site -buffer_name $name -net_name $name
}

# Shift of each group's centre at each scene for every master of the cells
proc scan_balance_trial {groups cells masters scenes spread base} {
    set delays {}
    foreach master $masters {
        foreach {group mux clock} $groups {
            replace_cell [dict get $cells $group] $master
        }
        estimate_parasitics -placement
        foreach {group mux clock} $groups {
            set shift {}
            foreach scene $scenes {
                set centre [scan_balance_centre $scene [dict get $spread $group,$scene] $clock]
                lappend shift [expr {$centre - [dict get $base $group,$scene]}]
            }
            dict lappend delays $group $shift
        }
    }
    return $delays
}

foreach scene $balance_scenes {
    set target($scene) $before($latest,$scene)
}
foreach {group mux clock} $balance_groups {
    set added($group) {}
    foreach scene $balance_scenes {
        dict set spreads $group,$scene $spread($group,$scene)
        dict set base $group,$scene $before($group,$scene)
    }
}
set scene [lindex $balance_scenes 0]
set open {}
foreach {group mux clock} $balance_groups {
    if {$target($scene) - $before($group,$scene) > $balance_tolerance} {
        lappend open $group $mux $clock
    }
}

set reference [lindex $balance_cells 1]
set first {}
set second {}
foreach {group mux clock} $open {
    dict set first $group [scan_balance_insert $pad_iterm($group) $site($group) scan_balance_${group}_0 $reference]
}
set first_delays [scan_balance_trial $open $first $balance_cells $balance_scenes $spreads $base]
foreach {group mux clock} $open {
    replace_cell [dict get $first $group] $reference
    dict set second $group [scan_balance_insert $pad_iterm($group) $site($group) scan_balance_${group}_1 $reference]
}
estimate_parasitics -placement
foreach {group mux clock} $open {
    set shift [lindex [dict get $first_delays $group] [lsearch -exact $balance_cells $reference]]
    foreach scene $balance_scenes delay $shift {
        dict set with_first $group,$scene [expr {$before($group,$scene) + $delay}]
    }
}
set chain_delays [scan_balance_trial $open $second $balance_cells $balance_scenes $spreads $with_first]

foreach {group mux clock} $open {
    set need [lmap scene $balance_scenes {expr {$target($scene) - $before($group,$scene)}}]
    lassign [scan_balance_plan $need [dict get $chain_delays $group] $balance_max_cells \
        [dict get $first_delays $group]] start counts
    if {$start < 0} {
        remove_buffers [list [dict get $second $group] [dict get $first $group]]
        continue
    }
    replace_cell [dict get $first $group] [lindex $balance_cells $start]
    lappend added($group) [dict get $first $group]
    set masters {}
    foreach count $counts master $balance_cells {
        lappend masters {*}[lrepeat $count $master]
    }
    if {[llength $masters] == 0} {
        remove_buffers [dict get $second $group]
        continue
    }
    replace_cell [dict get $second $group] [lindex $masters 0]
    lappend added($group) [dict get $second $group]
    set index 2
    foreach master [lrange $masters 1 end] {
        lappend added($group) [scan_balance_insert $pad_iterm($group) $site($group) scan_balance_${group}_$index $master]
        incr index
    }
}

detailed_placement
estimate_parasitics -placement

# Repair must neither resize nor remove the cells
foreach {group mux clock} $balance_groups {
    foreach cell $added($group) {
        set_dont_touch $cell
    }
}

# -----------------------------------------------------------------------------
# Arrivals after
# -----------------------------------------------------------------------------

foreach {group mux clock} $balance_groups {
    foreach scene $balance_scenes {
        set after($group,$scene) [lindex [scan_balance_spread $scene [dict get $sinks $group] $clock] 4]
    }
}
foreach scene $balance_scenes {
    set skew_after($scene) [scan_balance_skew $scene $balance_groups $sinks]
}

puts "scan clock balance, centre of each group's sink arrivals in ns"
foreach {group mux clock} $balance_groups {
    set line [format "group %d %-9s" $group $clock]
    foreach scene $balance_scenes {
        append line [format "  %s %.3f to %.3f" $scene $before($group,$scene) $after($group,$scene)]
    }
    set masters [lmap cell $added($group) {get_property [get_lib_cells -of_objects $cell] name}]
    set cells [expr {[llength $masters] > 0 ? [join $masters ,] : "none"}]
    puts "$line  cells $cells"
}
foreach scene $balance_scenes {
    puts [format "capture skew %-4s %.3f to %.3f ns over %d sinks" \
        $scene $skew_before($scene) $skew_after($scene) [llength [concat {*}[dict values $sinks]]]]
}

set scene [lindex $balance_scenes end]
if {$skew_after($scene) > $balance_limit && $skew_after($scene) > $skew_before($scene)} {
    utl::warn FLW 294 [format "capture skew at %s grew to %.3f ns" $scene $skew_after($scene)]
}
