# =============================================================================
# ir_drop.tcl
# Static IR drop of the core grid in one mode
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
set block [views_read_timing]
set mode [views_env MODE]
set work [views_env IR_WORK]
set supply [views_env SUPPLY_VOLTAGE]
set report [views_env REPORT_FILE]
file mkdir $work

proc report {text} {
    set channel [open $::report a]
    puts $channel $text
    close $channel
    puts $text
}

close [open $report w]
report "Static IR drop of [$block getName] in mode $mode at [views_env CORNER], written by flow/views/ir_drop.tcl"
report "constraints [views_env SDC_FILES], parasitics [file tail [views_env SPEF_FILE]]"

# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------

# Functional mode takes the timer's activity from the clocks of its
# constraints and 0.1 transitions a cycle at the inputs.  In shift every scan
# flop changes at each edge of its 50 MHz group clock, the worst pattern for
# the grid; the staggered edges spread that current over the cycle but leave
# its average, which is what a static analysis sees.
set rate [views_env TOGGLE_RATE]
if {$mode eq "shift"} {
    set registers [all_registers -edge_triggered]
    if {[llength $registers] == 0} {
        utl::error FLW 270 "ir drop: no registers in the layout"
    }
    set_power_activity -input -activity 0.0
    set_power_activity -input_ports [get_ports {scan_in[*]}] -activity $rate -duty 0.5
    set_power_activity -pins [get_pins -of_objects $registers -filter "direction == output"] -activity $rate -duty 0.5
} else {
    set_power_activity -input -activity $rate -duty 0.5
}
set estimate [lindex [sta::design_power [sta::cmd_scene]] 3]
if {$estimate <= 0} {
    utl::error FLW 271 "ir drop: no power in mode $mode"
}

# The grid is analysed at the scale times the given power, or times the
# estimate where none is given, with every instance at its share of the
# estimate
set scale [views_env POWER_SCALE]
set base $estimate
if {[info exists ::env(POWER_MW)] && $::env(POWER_MW) ne ""} {
    set base [expr {$::env(POWER_MW) / 1000.0}]
}
set target [expr {$scale * $base}]
set factor [expr {$target / $estimate}]
report [format "mode %s: estimated power %.2f mW, analysed at %.2f mW (%.3f x %.2f mW)" \
    $mode [expr {1000 * $estimate}] [expr {1000 * $target}] $scale [expr {1000 * $base}]]
set drawing 0
foreach inst [get_cells *] {
    set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    if {$power > 0} {
        set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$factor * $power}]
        incr drawing
    }
}
report "$drawing instances draw power"

# -----------------------------------------------------------------------------
# Grid fed at the core supply pads
# -----------------------------------------------------------------------------

set worst 0.0
foreach {net_name master pin} [views_env SUPPLY_PADS] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        utl::error FLW 272 "ir drop: no net $net_name"
    }
    set voltage [expr {[$net getSigType] eq "GROUND" ? 0.0 : $supply}]

    # One source a pad, at the middle of the pin that reaches the core ring
    set sources [file join $work ${mode}_$net_name.vsrc]
    set channel [open $sources w]
    set pads 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
            utl::error FLW 273 "ir drop: pad [$inst getName] does not reach $net_name through $pin"
        }
        set box [$iterm getBBox]
        puts $channel [format "%.3f,%.3f,%.3f,%.3f" \
            [views_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [views_microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
            [views_microns [expr {min([$box dx], [$box dy])}]] $voltage]
        incr pads
    }
    close $channel
    if {$pads == 0} {
        utl::error FLW 274 "ir drop: no $master pads"
    }

    set voltages [file join $work ${mode}_$net_name.voltages]
    set errors [file join $work ${mode}_$net_name.errors]
    file delete -force $voltages $errors
    set_pdnsim_net_voltage -net $net_name -voltage $voltage
    analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages -error_file $errors

    # Drop from the pad voltage at every cell supply pin
    set channel [open [views_file $voltages]]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if {[lindex $lines 0] ne "Instance,Terminal,Layer,X location,Y location,Voltage" || [llength $lines] < 2} {
        utl::error FLW 275 "ir drop: $voltages has no voltages under its header"
    }
    set drop 0.0
    set place ""
    foreach line [lrange $lines 1 end] {
        set fields [split $line ,]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            utl::error FLW 276 "ir drop: unparsed line in $voltages: $line"
        }
        set here [expr {abs($voltage - [lindex $fields 5])}]
        if {$here > $drop} {
            set drop $here
            set place "[lindex $fields 0]/[lindex $fields 1] at [lindex $fields 3] [lindex $fields 4] um"
        }
    }
    report [format "%-4s %2d pads %7d pins  worst drop %6.2f mV (%.2f%% of %.2f V) at %s" $net_name $pads \
        [expr {[llength $lines] - 1}] [expr {1000 * $drop}] [expr {100 * $drop / $supply}] $supply $place]
    set worst [expr {max($worst, $drop)}]
}
report [format "mode %s: worst drop %.2f mV, %.2f%% of %.2f V, at %.2f mW" \
    $mode [expr {1000 * $worst}] [expr {100 * $worst / $supply}] $supply [expr {1000 * $target}]]
