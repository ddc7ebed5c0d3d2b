# =============================================================================
# clock_skew.tcl
# Spread of clock arrival over the core-domain sinks in each mode
# =============================================================================

set ::check_name clock_skew
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] layout.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

set def [lindex [concat [check_args] $::checks(final_def)] 0]
set test_modes {capture shift}
set modes [concat func $test_modes]
clock_tree_load $def $test_modes

# -----------------------------------------------------------------------------
# Sinks
# -----------------------------------------------------------------------------

lassign [clock_tree_walk] sinks buffers strays diodes
set pins [concat {*}[dict values $sinks]]
puts "[llength $pins] core-domain sinks behind [dict size $sinks] group muxes, $buffers tree buffers"

set branch_muxes [lmap {mux func_clock test_clock} $::checks(branch_muxes) {set mux}]
lassign [clock_tree_walk $branch_muxes] branch_sinks branch_buffers branch_strays branch_diodes
puts "[llength [concat {*}[dict values $branch_sinks]]] sinks behind [dict size $branch_sinks] other muxes,\
    $branch_buffers tree buffers"

set strays [concat $strays $branch_strays]
foreach stray [lrange $strays 0 9] {
    puts "stray clock pin $stray"
}
set diodes [concat $diodes $branch_diodes]
puts "[llength $diodes] antenna diodes on the clock nets, loads and not sinks"
foreach diode [lrange $diodes 0 9] {
    puts "antenna diode $diode"
}

# Clock that each mux passes in each mode
set passes {}
foreach mux $::checks(group_muxes) clock $::checks(group_scan_clocks) {
    dict set passes $mux [dict create func $::checks(core_clock) capture $clock shift $clock]
}
foreach {mux func_clock test_clock} $::checks(branch_muxes) {
    dict set passes $mux [dict create func $func_clock capture $test_clock shift $test_clock]
}
set behind [dict merge $sinks $branch_sinks]

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------

foreach mode $modes {
    foreach corner $::checks(timing_corners) {
        set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
        set arrivals {}
        dict for {mux group} $behind {
            set arrivals [dict merge $arrivals [clock_tree_arrivals $scene $group [dict get $passes $mux $mode]]]
        }
        set latency($mode,$corner) $arrivals
    }
}

# Spread over some sinks, with the earliest and the latest of them
proc skew_spread {arrivals pins} {
    set times [lsort -real -index 1 [lmap pin $pins {
        set name [get_full_name $pin]
        list $name [dict get $arrivals $name]
    }]]
    lassign [lindex $times 0] early_pin early
    lassign [lindex $times end] late_pin late
    list [expr {$late - $early}] [llength $pins] $early $early_pin $late $late_pin
}

proc skew_line {mode corner clocks spread} {
    lassign $spread skew count early early_pin late late_pin
    puts [format "%-7s %-4s %-12s %5d sinks  %.3f ns  from %.3f at %s to %.3f at %s" \
        $mode $corner $clocks $count $skew $early $early_pin $late $late_pin]
}

# -----------------------------------------------------------------------------
# Core domain
# -----------------------------------------------------------------------------

# In capture the four scan clocks rise together, so their sinks are one
# domain, and each clock is also given alone
set faults 0
set worst(func) 0.0
set worst(capture) 0.0
puts "core domain: mode, corner, clocks, sinks, spread, earliest and latest sink in ns"
foreach mode {func capture} {
    foreach corner $::checks(timing_corners) {
        set spread [skew_spread $latency($mode,$corner) $pins]
        set label [expr {$mode eq "func" ? $::checks(core_clock) : "scan_clk0..3"}]
        skew_line $mode $corner $label $spread
        set worst($mode) [expr {max($worst($mode), [lindex $spread 0])}]
        if {[lindex $spread 0] > $::checks(skew_limit_ns)} {
            incr faults
        }
        if {$mode eq "capture"} {
            dict for {mux group} $sinks {
                skew_line $mode $corner [dict get $passes $mux $mode] [skew_spread $latency($mode,$corner) $group]
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Every sink of each clock
# -----------------------------------------------------------------------------

# Each clock over all the sinks it reaches, the sample and SPI branches
# included, at its worst corner.  The limit holds within the core domain
# only, so these figures are reported and not judged.
set chip {}
puts "every sink of each clock, worst corner"
foreach mode $modes {
    set reach {}
    dict for {mux group} $behind {
        dict lappend reach [dict get $passes $mux $mode] {*}$group
    }
    dict for {clock group} $reach {
        set largest {}
        foreach corner $::checks(timing_corners) {
            set spread [skew_spread $latency($mode,$corner) $group]
            if {$largest eq "" || [lindex $spread 0] > [lindex $largest 0]} {
                set largest $spread
                set largest_corner $corner
            }
        }
        skew_line $mode $largest_corner $clock $largest
        # Shift and capture differ only in their edges, so a tie within
        # 1 ps keeps the mode found first
        if {$chip eq "" || [lindex $largest 0] > [lindex $chip 0] + 0.001} {
            set chip [concat $largest [list $clock $mode $largest_corner]]
        }
    }
}
lassign $chip skew count early early_pin late late_pin clock mode corner
puts [format "whole chip %.3f ns from %s in %s at %s, %s %.3f to %s %.3f" \
    $skew $clock $mode $corner $early_pin $early $late_pin $late]

if {[llength $strays] > 0} {
    incr faults
    puts "[llength $strays] clock pins are neither sinks nor tree cells"
}
if {$buffers == 0} {
    incr faults
    puts "no clock tree between the group muxes and the sinks"
}
check_verdict $faults [format "skew %.3f ns in func and %.3f ns in capture over [llength $pins] core-domain sinks,\
    limit %.2f ns" $worst(func) $worst(capture) $::checks(skew_limit_ns)]
