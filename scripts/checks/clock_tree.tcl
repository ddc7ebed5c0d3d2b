# =============================================================================
# clock_tree.tcl
# Core-domain sinks of the group clock muxes and their arrivals
# =============================================================================

# Walks the netlist from each group mux output through buffers, inverters
# and clock gates.  A register clock pin or a macro clock pin ends a branch
# as a sink; any other pin ends it as a stray and is listed.
proc clock_tree_walk {} {
    set sinks {}
    set buffers 0
    set strays {}
    set seen {}
    foreach mux $::checks(group_muxes) {
        set inst [get_cells -quiet $mux]
        if {$inst eq ""} {
            check_fail "no group clock mux $mux"
        }
        set outputs [get_pins -of_objects $inst -filter "direction == output"]
        set group {}
        set queue [list [get_nets -of_objects $outputs]]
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
                    check_fail "no Liberty view of $name"
                }
                if {[get_property $lib_pin is_register_clock] ||
                    ([get_property $lib_cell is_memory] && [get_property $lib_pin is_clock])} {
                    lappend group $pin
                } elseif {[get_property $lib_pin is_clock] ||
                          [get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
                    if {![get_property $lib_pin is_clock]} {
                        incr buffers
                    }
                    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                        lappend queue [get_nets -of_objects $output]
                    }
                } else {
                    lappend strays $name
                }
            }
        }
        if {[llength $group] == 0} {
            check_fail "no sinks behind $mux"
        }
        dict set sinks $mux $group
    }
    list $sinks $buffers $strays
}

# Late arrival of the rising core clock at each sink in one corner, which is
# its latency from the clock pad, since the clock has no source latency
proc clock_tree_arrivals {corner pins} {
    set clock $::checks(core_clock)
    set arrivals {}
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
        set found {}
        foreach line [split [string trim $text] \n] {
            if {[string trim $line] eq ""} continue
            if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> name edge - late]} {
                check_fail "unparsed arrival line at [get_full_name $pin]: $line"
            }
            if {$name eq $clock && $edge eq "^"} {
                set found $late
            }
        }
        if {![string is double -strict $found]} {
            check_fail "no $clock arrival at [get_full_name $pin] in the $corner corner"
        }
        dict set arrivals [get_full_name $pin] $found
    }
    return $arrivals
}

# Loads the layout in every corner of the targets with functional
# constraints and propagated clocks
proc clock_tree_load {def} {
    layout_read_corners $def $::checks(timing_corners)
    layout_read $def
    read_sdc [check_file $::checks(func_sdc) constraints]
    # Clock nets get wires in the estimate only once the clocks propagate
    set_propagated_clock [all_clocks]
    set parasitics [layout_parasitics $::checks(timing_corners)]
    puts "parasitics $parasitics, corners $::checks(timing_corners)"
}
