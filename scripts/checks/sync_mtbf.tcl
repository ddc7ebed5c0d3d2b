# =============================================================================
# sync_mtbf.tcl
# Resolution time and MTBF of every two-flop synchronizer
# =============================================================================

# usage: sync_mtbf DEF [SPARE_MAP]. SPARE_MAP is a change's spare table
# (spare cell, type, cluster, x, y, register), whose used flops stand for the
# registers that they hold. The resolution time of a synchronizer is the
# setup slack, in the functional mode at the slow corner, of the path from
# its first stage to its second, and its MTBF is
#     exp(t_r / tau) / (T0 * f_clk * f_data)
# with f_clk the capturing clock's frequency and f_data bounded by the
# fastest clock of the chip (Design Specification, section 15.2).
set ::check_name sync_mtbf
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] layout.tcl]

lassign [check_args] def spare_map
if {$def eq ""} {
    set def $::checks(final_def)
}

# -----------------------------------------------------------------------------
# Registers of the spare flops
# -----------------------------------------------------------------------------

set register_of [dict create]
if {$spare_map ne ""} {
    set channel [open [check_file $spare_map "spare map"]]
    foreach line [split [read $channel] \n] {
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] == 6 && [lindex $fields 1] eq "flop"} {
            dict set register_of [lindex $fields 0] [lindex $fields 5]
        }
    }
    close $channel
    if {[dict size $register_of] == 0} {
        check_fail "no used spare flop in $spare_map"
    }
}

# -----------------------------------------------------------------------------
# Layout and timing
# -----------------------------------------------------------------------------

set corner $::checks(sync_corner)
layout_read_corners $def [list $corner]
set block [layout_read $def]
read_sdc [check_file $::checks(func_sdc) constraints]
set_propagated_clock [all_clocks]
puts "parasitics [layout_parasitics], corner $corner, functional mode"

set fastest 1e30
foreach clock [all_clocks] {
    set period [get_property $clock period]
    if {$period > 0} {
        set fastest [expr {min($fastest, $period)}]
    }
}
if {$fastest >= 1e30} {
    check_fail "no clock with a period in $::checks(func_sdc)"
}

# -----------------------------------------------------------------------------
# Synchronizers
# -----------------------------------------------------------------------------

# Each register cell by the name of the register that it holds, without
# the synthesis suffix from the first dollar sign on
set instance_of [dict create]
foreach inst [$block getInsts] {
    if {![check_matches [[$inst getMaster] getName] $::checks(register_cells)]} {
        continue
    }
    set name [$inst getName]
    if {[dict exists $register_of $name]} {
        set name [dict get $register_of $name]
    } elseif {[string match $::checks(spare_flops) $name]} {
        # A used spare flop drives a load; without the map its register,
        # which may be a synchronizer's stage, would go unseen
        set q [$inst findITerm Q]
        if {$q ne "NULL" && [$q getNet] ne "NULL" && [llength [[$q getNet] getITerms]] > 1} {
            check_fail "the spare flop $name drives a load, and no spare map names its register"
        }
    }
    set name [regsub {\$.*$} $name ""]
    if {[dict exists $instance_of $name]} {
        check_fail "two register cells hold $name"
    }
    dict set instance_of $name [$inst getName]
}

set pairs {}
foreach register [lsort [dict keys $instance_of]] {
    foreach {pattern first second} $::checks(sync_stages) {
        if {[string match $pattern $register]} {
            set next [regsub -- $first $register $second]
            if {![dict exists $instance_of $next]} {
                check_fail "no second stage $next after $register"
            }
            lappend pairs $register $next
        }
    }
}
if {[llength $pairs] == 0} {
    check_fail "no synchronizer in $def"
}

# Resolution times as log10 of the MTBF in years
set tau   $::checks(sync_tau_ns)
set t0    $::checks(sync_t0_ns)
set year  [expr {365.25 * 24 * 3600}]
set faults 0
set least ""
puts [format "%-8s %8s %9s %12s  %s" clock "t_r (ns)" "f (MHz)" "log10 years" synchronizer]
foreach {register next} $pairs {
    set from [dict get $instance_of $register]
    set to   [dict get $instance_of $next]
    set paths [find_timing_paths -from [get_pins $from/CLK] -to [get_pins $to/D] -path_delay max]
    if {[llength $paths] != 1} {
        incr faults
        puts "no timed path from $from/CLK to $to/D ($register to $next)"
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set clock [get_property $path endpoint_clock]
    if {$clock eq "" || $clock eq "NULL" || ![string is double -strict $slack] || abs($slack) >= 1e29} {
        incr faults
        puts "the path from $from/CLK to $to/D ($register to $next) is not constrained"
        continue
    }
    set period [get_property $clock period]
    # f_clk * f_data in 1/ns^2, T0 in ns: MTBF in ns, then in years
    set log10 [expr {$slack / $tau / log(10) - log10($t0 / $period / $fastest) - 9 - log10($year)}]
    puts [format "%-8s %8.3f %9.3f %12.1f  %s" [get_name $clock] $slack [expr {1000.0 / $period}] $log10 $register]
    if {$log10 < $::checks(sync_mtbf_log10_years)} {
        incr faults
    }
    if {$least eq "" || $log10 < [lindex $least 1]} {
        set least [list $register $log10 $slack]
    }
}

if {$least eq ""} {
    check_verdict 1 "no synchronizer has a timed path"
}
lassign $least register log10 slack
check_verdict $faults [format "synchronizers %d, least MTBF 10^%.1f years (%s, t_r %.3f ns), limit 10^%d years" \
    [expr {[llength $pairs] / 2}] $log10 $register $slack $::checks(sync_mtbf_log10_years)]
