# =============================================================================
# layout.tcl
# Libraries, layout and corners of the layout checks
# =============================================================================

set ::platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set ::kit_dir      [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]

proc layout_read {def} {
    foreach lef [list \
        [file join $::platform_dir lef sg13g2_tech.lef] \
        [file join $::platform_dir lef sg13g2_stdcell.lef] \
        [file join $::kit_dir sg13g2_io lef sg13g2_io.lef] \
        [file join $::platform_dir lef bondpad_70x70.lef]] {
        read_lef [check_file $lef LEF]
    }
    set macros [lsort [glob -nocomplain [file join $::kit_dir sg13g2_sram lef RM_IHPSG13_1P_*_bm_bist.lef]]]
    if {[llength $macros] == 0} {
        check_fail "no macro LEFs in $::kit_dir/sg13g2_sram/lef"
    }
    foreach lef $macros {
        read_lef $lef
    }
    read_def [check_file $def DEF]
    set block [ord::get_db_block]
    if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
        check_fail "$def holds no instances"
    }
    return $block
}

proc layout_microns {value} {
    expr {$value / double([[ord::get_db_block] getDefUnits])}
}

proc layout_area {master} {
    expr {[layout_microns [$master getWidth]] * [layout_microns [$master getHeight]]}
}

# Fill, decap, tap and antenna cells are physical only
proc layout_is_physical {master} {
    if {[check_matches [$master getName] $::checks(physical_cells)]} {
        return 1
    }
    expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

# Cells, pads and the DEF's macros in each corner.  The Liberty goes in
# ahead of the layout, as the wire estimate finds no cells that were linked
# before it.
proc layout_read_corners {def corners} {
    set channel [open [check_file $def DEF]]
    set types [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} [read $channel]]]
    close $channel
    set files [dict create \
        slow    {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C} \
        typical {sg13g2_stdcell_typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C    typ_1p20V_25C} \
        fast    {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
    set options {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        if {[llength $corners] > 1} {
            set options [list -corner $corner]
        }
        lassign [dict get $files $corner] cells pads suffix
        set paths [list [check_file [file join $::platform_dir lib $cells.lib] Liberty] \
                       [check_file [file join $::platform_dir lib $pads.lib] Liberty]]
        foreach type $types {
            lappend paths [check_file [file join $::kit_dir sg13g2_sram lib ${type}_$suffix.lib] Liberty]
        }
        foreach path $paths {
            read_liberty {*}$options $path
        }
        # Scenes of further modes take the same files
        set ::layout_liberty($corner) $paths
    }
}

# A routed layout has its wires extracted, with the flow's rules for every
# corner and the pad nets at their pin loads as in the flow; a placed one
# has them estimated from placement
proc layout_parasitics {{corners {}}} {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {!$routed} {
        source [check_file [file join $::platform_dir setRC.tcl] "RC settings"]
        estimate_parasitics -placement
        return "estimated from placement"
    }
    # A layout read in one corner has the timer's default one
    if {[llength $corners] == 0} {
        set corners {default}
    }
    set rules [check_file [file join $::platform_dir rcx_patterns.rules] "extraction rules"]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    # The flow's extraction counts a bond pad's metal as wire on its net.
    # This one writes no net that reaches a pad pin, so those nets keep
    # their pin loads as in the flow; a SPEF that holds one fails the check.
    set spef [file join [check_work_dir] extracted.spef]
    write_spef $spef
    set channel [open $spef r]
    set nets 0
    set pads 0
    while {[gets $channel line] >= 0} {
        if {[string match "*D_NET *" $line]} {
            incr nets
        } elseif {[regexp {^\*[IP] \S+:pad } $line]} {
            incr pads
        }
    }
    close $channel
    if {$nets == 0} {
        check_fail "the extraction wrote no nets"
    }
    if {$pads > 0} {
        check_fail "the extraction holds $pads pad pins, whose metal would count as wire"
    }
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    return "extracted from the routed wires, $nets nets"
}
