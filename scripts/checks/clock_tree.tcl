# =============================================================================
# clock_tree.tcl
# Sinks of the clock muxes and their arrivals
# =============================================================================

# Walks the netlist from each mux output, the group muxes unless others are
# given, through buffers, inverters and clock gates.  A register clock pin
# or a macro clock pin ends a branch as a sink.  The pin of an antenna diode
# (a cell of the targets' antenna_cells with no output) is a load that the
# router's antenna repair put on the net: it ends a branch as a diode, is
# neither sink nor stray, and is listed.  Any other pin ends a branch as a
# stray and is listed.  Returns sinks, tree buffer count, strays and diodes.
proc clock_tree_walk {{muxes {}}} {
    if {[llength $muxes] == 0} {
        set muxes $::checks(group_muxes)
    }
    set sinks {}
    set buffers 0
    set strays {}
    set diodes {}
    set seen {}
    foreach mux $muxes {
        set inst [get_cells -quiet $mux]
        if {$inst eq ""} {
            check_fail "no clock mux $mux"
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
                } elseif {[clock_tree_is_diode $cell $lib_cell]} {
                    lappend diodes $name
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
    list $sinks $buffers $strays $diodes
}

# True for an instance of an antenna diode cell of the targets: its Liberty
# cell matches antenna_cells and it drives nothing
proc clock_tree_is_diode {cell lib_cell} {
    set matched 0
    foreach pattern $::checks(antenna_cells) {
        if {[string match $pattern [get_name $lib_cell]]} {
            set matched 1
        }
    }
    expr {$matched && [llength [get_pins -quiet -of_objects $cell -filter "direction == output"]] == 0}
}

# Late arrival of the rising transition at each sink in one scene, from the
# core clock unless another is given, counted from the clock edge that
# starts it.  That transition is the active edge of every flop and macro
# and the closing edge of a lockup latch.  The clocks have no source
# latency, so this is the latency from the clock pad.
proc clock_tree_arrivals {scene pins {clock ""}} {
    if {$clock eq ""} {
        set clock $::checks(core_clock)
    }

    clock_tree_scene $scene
    set object [get_clocks -quiet $clock]
    if {$object eq ""} {
        check_fail "no clock $clock in the $scene scene"
    }
    lassign [$object waveform] rise fall
    set edges [dict create ^ [sta::time_sta_ui $rise] v [sta::time_sta_ui $fall]]

    set arrivals {}
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
        set found {}
        foreach line [split [string trim $text] \n] {
            if {[string trim $line] eq ""} continue
            if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> name edge - late]} {
                check_fail "unparsed arrival line at [get_full_name $pin]: $line"
            }
            if {$name eq $clock && [string is double -strict $late]} {
                set found [expr {$late - [dict get $edges $edge]}]
            }
        }
        if {$found eq ""} {
            check_fail "no $clock arrival at [get_full_name $pin] in the $scene scene"
        }
        dict set arrivals [get_full_name $pin] $found
    }
    return $arrivals
}

# Constraints and clocks are read in the mode of the command scene, whatever
# mode read_sdc names.  The timer's set_scene calls a command that this
# build lacks, so the scene is set through the call beneath it.
proc clock_tree_scene {scene} {
    set object [sta::find_scene $scene]
    if {$object eq "NULL" || $object eq ""} {
        check_fail "no timing scene $scene"
    }
    sta::set_cmd_scene $object
}

# Loads the layout in every corner of the targets with functional
# constraints, and with each test mode given in scenes MODE_CORNER of its
# own, all with propagated clocks
proc clock_tree_load {def {test_modes {}}} {
    set corners $::checks(timing_corners)

    # The timer drops its unnamed first mode, constraints and all, when a
    # named mode is made, so the functional mode is named before any read
    set_mode func
    layout_read_corners $def $corners
    layout_read $def
    read_sdc [check_file $::checks(func_sdc) constraints]
    # Clock nets get wires in the estimate only once the clocks propagate
    set_propagated_clock [all_clocks]

    set scenes $corners
    foreach mode $test_modes {
        set_mode $mode
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty $::layout_liberty($corner)
            lappend scenes ${mode}_$corner
        }
        clock_tree_scene ${mode}_[lindex $corners 0]
        read_sdc -mode $mode [check_file $::checks(${mode}_sdc) constraints]
        set_propagated_clock [all_clocks]
    }

    set parasitics [layout_parasitics $scenes]
    puts "parasitics $parasitics, corners $corners, modes [concat func $test_modes]"
}
