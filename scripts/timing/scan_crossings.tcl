# =============================================================================
# scan_crossings.tcl
# Shift paths between scan clock groups at one corner
# =============================================================================

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Worst path of each clock pair
# -----------------------------------------------------------------------------

set clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}
puts [format "%-10s %-10s %-6s %-6s %7s %9s  %s" from to check pin paths slack_ns endpoint]
foreach from $clocks {
    foreach to $clocks {
        if {$from eq $to} continue
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
            set classes [dict create]
            foreach path $paths {
                set pin [get_full_name [$path pin]]
                regsub {\[[0-9]+\]$} [lindex [split $pin /] end] {} class
                if {![dict exists $classes $class]} {
                    dict set classes $class [list 0 [$path slack] $pin]
                }
                lassign [dict get $classes $class] count slack worst
                incr count
                if {[$path slack] < $slack} {
                    set slack [$path slack]
                    set worst $pin
                }
                dict set classes $class [list $count $slack $worst]
            }
            if {![dict size $classes]} {
                puts [format "%-10s %-10s %-6s %-6s %7d %9s  %s" $from $to $check - 0 - -]
            }
            dict for {class entry} $classes {
                lassign $entry count slack worst
                puts [format "%-10s %-10s %-6s %-6s %7d %9.3f  %s" $from $to $check $class $count [expr {$slack * 1e9}] $worst]
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Lockup latches
# -----------------------------------------------------------------------------

set latches [get_cells -filter "ref_name == sg13g2_dllrq_1" *]
puts "lockup latches [llength $latches]"
foreach {check delay} {setup max hold min} {
    puts "worst $check through the lockup latches"
    report_checks -path_delay $delay -through [get_pins -of_objects $latches -filter "direction == output"] \
        -format end -group_path_count 5
    report_checks -path_delay $delay -to [get_pins -of_objects $latches -filter "direction == input"] \
        -format end -group_path_count 5
}
foreach {check delay} {setup max hold min} {
    report_checks -path_delay $delay -from [get_clocks scan_clk1] -to [get_clocks scan_clk2] -fields {slew cap} -digits 3
}
