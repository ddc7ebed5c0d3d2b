# =============================================================================
# insertion_delay.tcl
# Largest core clock latency from the clock pad to a sink
# =============================================================================

set ::check_name insertion_delay
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] layout.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

set def [lindex [concat [check_args] $::checks(final_def)] 0]
clock_tree_load $def
lassign [clock_tree_walk] sinks buffers strays diodes

set pins [concat {*}[dict values $sinks]]
puts "[llength $pins] sinks behind [dict size $sinks] group muxes, $buffers tree buffers,\
    [llength $diodes] antenna diodes"

# -----------------------------------------------------------------------------
# Latest sink in each corner
# -----------------------------------------------------------------------------

set faults 0
set worst 0.0
foreach corner $::checks(timing_corners) {
    set arrivals [clock_tree_arrivals $corner $pins]
    set latest ""
    dict for {pin time} $arrivals {
        if {$latest eq "" || $time > [dict get $arrivals $latest]} {
            set latest $pin
        }
    }
    set time [dict get $arrivals $latest]
    set worst [expr {max($worst, $time)}]
    puts [format "%-5s latest %.3f ns at %s" $corner $time $latest]
    if {$time > $::checks(insertion_limit_ns)} {
        incr faults
    }
}

if {[llength $strays] > 0} {
    incr faults
    puts "[llength $strays] clock pins are neither sinks nor tree cells, first [lindex $strays 0]"
}
if {$buffers == 0} {
    incr faults
    puts "no clock tree between the group muxes and the sinks"
}
check_verdict $faults [format "insertion delay %.3f ns from $::checks(core_clock_pad), limit %.2f ns" \
    $worst $::checks(insertion_limit_ns)]
