# =============================================================================
# spare_map.tcl
# Maps a metal-only patch onto the spare cell types
# =============================================================================

# argv: patch module, mapped netlist, then the cells that spares provide
set patch_file [lindex $argv 0]
set out_file [lindex $argv 1]
set spare_cells [lrange $argv 2 end]

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Every cell that no spare cluster holds is barred
set barred {}
foreach cell [get_lib_cells *] {
    if {[get_name $cell] ni $spare_cells} {
        lappend barred [get_name $cell]
    }
}
set_dont_use $barred

read_rtl -top eco_patch $patch_file
synthesize
report_cell_usage
write_netlist $out_file
