# =============================================================================
# common.tcl
# Layout, libraries and timing setup of the view scripts
# =============================================================================

proc views_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 200 "views: $name is not set"
    }
    return $::env($name)
}

proc views_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        utl::error FLW 201 "views: no file at $path"
    }
    return $path
}

# The pad ring and the bond pads come as the flow reads them
proc views_read_layout {} {
    set platform [views_env PLATFORM_DIR]
    foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70} {
        read_lef [views_file [file join $platform lef $lef.lef]]
    }
    foreach size [views_env SRAM_SIZES] {
        read_lef [views_file [file join [views_env SRAM_DIR] lef RM_IHPSG13_1P_${size}_c2_bm_bist.lef]]
    }
    read_def [views_file [views_env DEF_FILE]]
    set block [ord::get_db_block]
    if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
        utl::error FLW 202 "views: [views_env DEF_FILE] holds no instances"
    }
    return $block
}

proc views_microns {value} {
    expr {$value / double([[ord::get_db_block] getDefUnits])}
}

# Database units as microns to three places, as the maps and the LEF write them
proc views_um {value} {
    format %.3f [views_microns $value]
}

# One corner in the session: its libraries, the layout, one mode's
# constraints and the extracted wires of the corner
proc views_read_timing {} {
    foreach lib [views_env LIB_FILES] {
        read_liberty [views_file $lib]
    }
    set block [views_read_layout]
    foreach sdc [views_env SDC_FILES] {
        read_sdc [views_file $sdc]
    }
    set_propagated_clock [all_clocks]
    read_spef [views_file [views_env SPEF_FILE]]
    return $block
}
