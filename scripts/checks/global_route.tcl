# =============================================================================
# global_route.tcl
# Overflow at the end of global routing, from the global route stage's log
# =============================================================================

# The stage routes once, then after each repair updates the routes it
# touched (global_route -end_incremental). Detailed routing starts from the
# state after the last update, which must leave no gcell edge over its
# adjusted capacity. The router reports every route that ends over capacity
# (GRT-9010) and any overflow of the routes it starts from (GRT-1276).
#
# The log of a functional change's stage holds no first route: it updates
# the routes of the finished database after each step, and names each
# update and the written database in lines of its own ("ECO: global route
# update N", "ECO: database written").

set ::check_name global_route
source [file join [file dirname [info script]] common.tcl]

set log [check_file [lindex [concat [check_args] $::checks(grt_log)] 0] "global route log"]
set channel [open $log]
set lines [split [read $channel] \n]
close $channel

# Each route: its command line, its kind and the overflow it ended with
set routes {}
set finished 0
set first_complete 0
set change [expr {[lsearch -regexp $lines {^ECO: global route update \d+$}] >= 0}]
foreach line $lines {
    if {$change} {
        if {[regexp {^ECO: global route update \d+$} $line]} {
            lappend routes [list update 0]
            continue
        }
        if {[regexp {^ECO: database written} $line]} {
            set finished 1
            continue
        }
    } elseif {[regexp {^global_route( |$)} $line]} {
        if {[string match {*-start_incremental*} $line]} continue
        set kind [expr {[string match {*-end_incremental*} $line] ? "update" : "route"}]
        lappend routes [list $kind 0]
        continue
    }
    if {[regexp {^write_db \S*5_1_grt\.odb} $line]} {
        set finished 1
        continue
    }
    if {[llength $routes] == 0} continue
    set last [lindex $routes end]
    if {[regexp {GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks} $line -> edges tracks]} {
        lset routes end [list [lindex $last 0] $tracks]
    } elseif {[regexp {GRT-1276\].* by (\d+) tracks} $line -> tracks]} {
        lset routes end [list [lindex $last 0] [expr {max([lindex $last 1], $tracks)}]]
    } elseif {[string match {*GRT-0096*} $line] && [llength $routes] == 1} {
        set first_complete 1
    }
}

if {$change} {
    if {[llength $routes] == 0} {
        check_fail "no global route update in the change's log $log"
    }
} else {
    if {[llength $routes] == 0 || [lindex $routes 0 0] ne "route"} {
        check_fail "no first global route in $log"
    }
    if {!$first_complete} {
        check_fail "the first global route in $log has no final congestion report"
    }
}
if {!$finished} {
    check_fail "$log ends before the stage wrote its database"
}

set first [lindex $routes 0 1]
set final [lindex $routes end 1]
set count 0
foreach route $routes {
    puts [format "%-6s %4d tracks over" [lindex $route 0] [lindex $route 1]]
    incr count
}
if {$change} {
    check_verdict [expr {$final > 0}] \
        "$final tracks over after the last of $count route updates of the change (the first left $first)"
} else {
    check_verdict [expr {$final > 0}] \
        "$final tracks over after the last of $count routes (the first route left $first)"
}
