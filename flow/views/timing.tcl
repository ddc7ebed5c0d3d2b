# =============================================================================
# timing.tcl
# Setup and hold report of one mode at one corner
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
set block [views_read_timing]
set mode [views_env MODE]
set corner [views_env CORNER]
set report [views_env REPORT_FILE]
close [open $report w]

proc report {text} {
    set channel [open $::report a]
    puts $channel $text
    close $channel
}

report "Timing of [$block getName] in mode $mode at corner $corner, written by flow/views/timing.tcl"
report "constraints [views_env SDC_FILES], parasitics [file tail [views_env SPEF_FILE]]"
report ""

# -----------------------------------------------------------------------------
# Summary by clock
# -----------------------------------------------------------------------------

# Endpoints go by the clock that captures them, with the crossings that a
# maximum delay bounds; bounds to ports with no clock stand as "unclocked"
proc clock_summary {delay} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30]
    set summary [dict create]
    foreach end $ends {
        set clock [get_property $end endpoint_clock]
        set name [expr {$clock eq "" || $clock eq "NULL" ? "unclocked" : [get_name $clock]}]
        set slack [get_property $end slack]
        if {![dict exists $summary $name]} {
            dict set summary $name [list 0 1e30 0.0 0]
        }
        lassign [dict get $summary $name] count worst total failing
        incr count
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
        dict set summary $name [list $count $worst $total $failing]
    }
    return $summary
}

set check(max) setup
set check(min) hold
report [format "%-6s %-12s %9s %10s %10s %9s" check clock endpoints "wns (ns)" "tns (ns)" failing]
foreach delay {max min} {
    set summary [clock_summary $delay]
    if {[dict size $summary] == 0} {
        utl::error FLW 260 "timing: no $check($delay) endpoints in mode $mode"
    }
    foreach name [lsort -dictionary [dict keys $summary]] {
        lassign [dict get $summary $name] count worst total failing
        set line [format "%-6s %-12s %9d %10.3f %10.3f %9d" $check($delay) $name $count $worst $total $failing]
        report $line
        puts $line
    }
}
set line [format "setup worst %.3f ns total %.3f ns, hold worst %.3f ns total %.3f ns" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
report ""
report $line
report ""
puts $line

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 3 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -group_path_count 1 -fields {fanout cap slew} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
