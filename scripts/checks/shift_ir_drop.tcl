# =============================================================================
# shift_ir_drop.tcl
# Static IR drop with all four groups shifting
# =============================================================================

# Arguments: [DEF] [-macro_accesses FILE], FILE being the shift simulation's macro_accesses.txt
set ::check_name shift_ir_drop
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] layout.tcl]

set arguments [check_args]
set accesses ""
set at [lsearch -exact $arguments -macro_accesses]
if {$at >= 0} {
    set accesses [lindex $arguments [expr {$at + 1}]]
    if {$accesses eq ""} {
        check_fail "-macro_accesses names no file"
    }
    set arguments [lreplace $arguments $at [expr {$at + 1}]]
}
set def [lindex [concat $arguments $::checks(final_def)] 0]
set dir [check_work_dir]
layout_read_corners $def $::checks(ir_corner)
set block [layout_read $def]
read_sdc [check_file $::checks(shift_sdc) constraints]
set_propagated_clock [all_clocks]
puts "parasitics [layout_parasitics], corner $::checks(ir_corner)"

# -----------------------------------------------------------------------------
# Shift activity
# -----------------------------------------------------------------------------

# The clock trees take their activity from the four 50 MHz scan clocks.  The
# staggered phases spread the current over the cycle but leave its average,
# which is what a static analysis sees.
set rate $::checks(shift_toggle_rate)
set registers [all_registers -edge_triggered]
if {[llength $registers] == 0} {
    check_fail "no registers in $def"
}
set outputs [get_pins -of_objects $registers -filter "direction == output"]
set_power_activity -input -activity 0.0
set_power_activity -input_ports [get_ports {scan_in[*]}] -activity $rate -duty 0.5
set_power_activity -pins $outputs -activity $rate -duty 0.5
puts "[llength $registers] scan flops at $rate transitions per shift cycle"

# -----------------------------------------------------------------------------
# Macro activity
# -----------------------------------------------------------------------------

# A layout without macros, such as a test case, skips this part
set macros [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_1P_*" *]
set scene [sta::cmd_scene]
set cycle [expr {1e-9 * [get_property [lindex [all_clocks] 0] period]}]
set ports {
    A_CLK      {A_MEN A_WEN A_REN}                bus(A_DIN)
    A_BIST_CLK {A_BIST_MEN A_BIST_WEN A_BIST_REN} bus(A_BIST_DIN)
}

proc macro_pin {macro name} {
    set pin [get_pins -quiet [get_full_name $macro]/$name]
    if {[llength $pin] != 1} {
        check_fail "no pin $name on macro [get_full_name $macro]"
    }
    return $pin
}

# Rise energy of each kind of access at each clock pin, from the macro's
# Liberty at the corner
set kinds {read {1 0 1} write {1 1 0} {write with read} {1 1 1}}
foreach type [lsort -unique [lmap macro $macros {get_property $macro ref_name}]] {
    set path [lsearch -inline -glob $::layout_liberty($::checks(ir_corner)) "*/${type}_*.lib"]
    set channel [open [check_file $path "Liberty of $type"]]
    set text [read $channel]
    close $channel
    foreach {clock pins end} $ports {
        if {![regexp "pin\\($clock\\)(.*?)[string map {( \\( ) \\)} $end]" $text -> group]} {
            check_fail "no $clock pin in $path"
        }
        set energies [dict create]
        foreach {- when energy} [regexp -all -inline \
            {when\s*:\s*"([^"]+)"\s*;\s*rise_power\s*\("scalar"\)\s*\{\s*values\s*\(([-0-9.eE]+)\)} $group] {
            dict set energies [string map {" " ""} $when] $energy
        }
        set figures {}
        foreach {kind levels} $kinds {
            set when [join [lmap pin $pins level $levels {expr {$level ? $pin : "!$pin"}}] &]
            if {![dict exists $energies $when]} {
                check_fail "no $clock energy for $when in $path"
            }
            dict set ::access_energy $type $clock $kind [dict get $energies $when]
            lappend figures [format "%s %.1f pJ" $kind [dict get $energies $when]]
        }
        puts "$type $clock access energy: [join $figures {, }]"
    }
}

# The shift simulation's counts replace the timer's own activity at the
# clock, enable, write and read pins of both ports.  Each clock pin takes
# two transitions for every edge that the simulation counted, as the timer
# gives a clock one and so charges half the rise energy of an access.  The
# write and read pins of a port with accesses take their duty within the
# accesses, so that the timer's product of duties gives the mix of accesses
# that the simulation counted.
if {$accesses ne ""} {
    set by_name [dict create]
    foreach macro $macros {
        dict set by_name [get_full_name $macro] $macro
    }
    set cycles 0
    set listed {}
    set channel [open [check_file $accesses "macro access file"]]
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string index $line 0] eq "#" || [regexp {^cycles ([0-9]+)$} $line -> cycles]} {
            continue
        }
        lassign $line name type edges
        if {[llength $line] != 21 || $cycles == 0 || ![string is integer -strict $edges] || $edges == 0} {
            check_fail "unparsed line in $accesses: $line"
        }
        if {![dict exists $by_name $name] || [get_property [dict get $by_name $name] ref_name] ne $type} {
            check_fail "$accesses lists $type $name, which $def does not hold"
        }
        set macro [dict get $by_name $name]
        set rate [expr {double($cycles) / $edges}]
        foreach {clock pins -} $ports start {3 12} {
            lassign [lrange $line $start [expr {$start + 8}]] enable accessed writes reads \
                write_high read_high enable_changes write_changes read_changes
            if {$enable ne [lindex $pins 0]} {
                check_fail "unparsed line in $accesses: $line"
            }
            lassign $pins enable_pin write_pin read_pin
            set write_duty [expr {$rate * $write_high}]
            set read_duty [expr {$rate * $read_high}]
            if {$accessed > 0} {
                set write_duty [expr {$writes / $accessed}]
                set read_duty [expr {$reads / $accessed}]
            }
            set_power_activity -pins [macro_pin $macro $clock] -activity [expr {2.0 * $edges / $cycles}] -duty 0.5
            set_power_activity -pins [macro_pin $macro $enable_pin] -activity $enable_changes \
                -duty [expr {min(1.0, $rate * $accessed)}]
            set_power_activity -pins [macro_pin $macro $write_pin] -activity $write_changes \
                -duty [expr {min(1.0, $write_duty)}]
            set_power_activity -pins [macro_pin $macro $read_pin] -activity $read_changes \
                -duty [expr {min(1.0, $read_duty)}]
        }
        lappend listed $name
    }
    close $channel
    if {[llength [lsort -unique $listed]] != [llength $macros]} {
        check_fail "$accesses lists [llength [lsort -unique $listed]] of the [llength $macros] macros"
    }
    puts "macro activity from the shift simulation, $accesses"
} else {
    puts "macro activity propagated by the timer"
}

# Transitions per shift cycle and duty at the pins, the access power that
# the timer charges at both clock pins, and each macro's whole power
set macro_power 0.0
set access_power 0.0
if {[llength $macros] > 0} {
    puts "macro                                          A_CLK        A_MEN        A_BIST_MEN   access (mW)  power (mW)"
}
foreach macro $macros {
    set fields {}
    foreach name {A_CLK A_MEN A_BIST_MEN} {
        lassign [get_property [macro_pin $macro $name] activity] density duty
        lappend fields [format "%4.2f %5.3f" [expr {$density * $cycle}] $duty]
    }
    set access 0.0
    foreach {clock pins -} $ports {
        set clock_density [lindex [get_property [macro_pin $macro $clock] activity] 0]
        lassign [lmap pin $pins {lindex [get_property [macro_pin $macro $pin] activity] 1}] enable write read
        foreach {kind levels} $kinds {
            set share $enable
            foreach duty [list $write $read] level [lrange $levels 1 end] {
                set share [expr {$share * ($level ? $duty : 1.0 - $duty)}]
            }
            set energy [dict get $::access_energy [get_property $macro ref_name] $clock $kind]
            set access [expr {$access + 0.5e-9 * $clock_density * $share * $energy}]
        }
    }
    set power [expr {1000 * [lindex [sta::instance_power $macro $scene] 3]}]
    set macro_power [expr {$macro_power + $power}]
    set access_power [expr {$access_power + $access}]
    puts [format "%-45s  %s  %s  %s  %11.3f  %10.2f" [get_full_name $macro] {*}$fields $access $power]
}

set power [sta::design_power $scene]
puts [format "shift power %.1f mW, %d macros %.2f mW of it, %.2f mW of that in accesses" \
    [expr {1000 * [lindex $power 3]}] [llength $macros] $macro_power $access_power]

# -----------------------------------------------------------------------------
# Grid fed at the core supply pads
# -----------------------------------------------------------------------------

set faults 0
set worst 0.0
set limit [expr {$::checks(ir_limit) * $::checks(supply_voltage)}]
foreach {net_name master pin} $::checks(supply_pads) {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        check_fail "no net $net_name in $def"
    }
    set voltage [expr {[$net getSigType] eq "GROUND" ? 0.0 : $::checks(supply_voltage)}]

    # One source a pad, at the middle of its core supply pin
    set sources [file join $dir $net_name.vsrc]
    set channel [open $sources w]
    set pads 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
            check_fail "pad [$inst getName] does not reach $net_name through $pin"
        }
        set box [$iterm getBBox]
        puts $channel [format "%.3f,%.3f,%.3f,%.3f" \
            [layout_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [layout_microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
            [layout_microns [expr {min([$box dx], [$box dy])}]] $voltage]
        incr pads
    }
    close $channel
    if {$pads == 0} {
        check_fail "no $master pads in $def"
    }

    set voltages [file join $dir $net_name.voltages]
    set errors [file join $dir $net_name.errors]
    file delete -force $voltages $errors
    set_pdnsim_net_voltage -net $net_name -voltage $voltage
    if {[catch {analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages -error_file $errors} message]} {
        set count 0
        if {[file exists $errors]} {
            set channel [open $errors]
            set count [regexp -all -line {^violation type:} [read $channel]]
            close $channel
        }
        check_fail "grid analysis of $net_name stopped ($message), $count faults in $errors"
    }

    # Drop from the pad voltage at every cell supply pin
    set channel [open [check_file $voltages "voltage report of $net_name"]]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if {[lindex $lines 0] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        check_fail "unparsed header in $voltages: [lindex $lines 0]"
    }
    set drop 0.0
    set place ""
    foreach line [lrange $lines 1 end] {
        set fields [split $line ,]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            check_fail "unparsed line in $voltages: $line"
        }
        set here [expr {abs($voltage - [lindex $fields 5])}]
        if {$here > $drop} {
            set drop $here
            set place [join [lrange $fields 0 1] /]
        }
    }
    if {[llength $lines] < 2} {
        check_fail "no cell voltages in $voltages"
    }
    set share [expr {$drop / $::checks(supply_voltage)}]
    puts [format "%-4s %2d pads  %6d pins  worst drop %5.1f mV (%.2f%%) at %s" $net_name $pads \
        [expr {[llength $lines] - 1}] [expr {1000 * $drop}] [expr {100 * $share}] $place]
    set worst [expr {max($worst, $share)}]
    if {$drop > $limit} {
        incr faults
    }
}

check_verdict $faults [format "worst shift IR drop %.2f%% of %.1f V, limit %.0f%%" [expr {100 * $worst}] \
    $::checks(supply_voltage) [expr {100 * $::checks(ir_limit)}]]
