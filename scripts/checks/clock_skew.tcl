# =============================================================================
# clock_skew.tcl
# Spread of core clock arrival over every core-domain sink
# =============================================================================

set ::check_name clock_skew
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] layout.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

set def [lindex [concat [check_args] $::checks(final_def)] 0]
clock_tree_load $def
lassign [clock_tree_walk] sinks buffers strays

set pins [concat {*}[dict values $sinks]]
puts "[llength $pins] sinks behind [dict size $sinks] group muxes, $buffers tree buffers"
foreach stray [lrange $strays 0 9] {
    puts "stray clock pin $stray"
}

# -----------------------------------------------------------------------------
# Spread in each corner
# -----------------------------------------------------------------------------

set faults 0
set worst 0.0
foreach corner $::checks(timing_corners) {
    set arrivals [clock_tree_arrivals $corner $pins]
    set times [lsort -real [dict values $arrivals]]
    set spread [expr {[lindex $times end] - [lindex $times 0]}]
    set worst [expr {max($worst, $spread)}]
    dict for {mux group} $sinks {
        set times [lsort -real [lmap pin $group {dict get $arrivals [get_full_name $pin]}]]
        puts [format "%-5s %-38s %5d sinks  %7.3f to %7.3f ns" $corner $mux [llength $group] \
            [lindex $times 0] [lindex $times end]]
    }
    puts [format "%-5s spread %.3f ns" $corner $spread]
    if {$spread > $::checks(skew_limit_ns)} {
        incr faults
    }
}

if {[llength $strays] > 0} {
    incr faults
    puts "[llength $strays] clock pins are neither sinks nor tree cells"
}
if {$buffers == 0} {
    incr faults
    puts "no clock tree between the group muxes and the sinks"
}
check_verdict $faults [format "skew %.3f ns over [llength $pins] sinks, limit %.2f ns" $worst $::checks(skew_limit_ns)]
