# =============================================================================
# eco3_stage.tcl
# Metal-only change 3 on the database of release 1.3
# =============================================================================
# Runs in the flow's environment.  ECO_SPARE_TCL is the edit script of
# spare_assign.py, CHAIN_MAP_START and CHAIN_MAP_FILE the chain maps before
# and after, and ECO_TOUCHED the list of nets to route again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set eco_dir [file dirname [info script]]
source [file join $eco_dir eco_edit.tcl]
source [file join $eco_dir eco_place.tcl]
source [file join $eco_dir eco_scan.tcl]
source [file join $eco_dir eco3_edit.tcl]

set block [ord::get_db_block]
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

source $::env(ECO_SPARE_TCL)
eco3_scan_join $::env(CHAIN_MAP_START) $::env(CHAIN_MAP_FILE)

# The base layers stay as they were
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] ||
        [dict get $start_cells $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
        incr changed
    }
}
if {$changed || [llength [$block getInsts]] != [dict size $start_cells]} {
    utl::error ECO 46 "the edits changed $changed cells of the base layers"
}

eco_destroy_wires $::eco_touched
set channel [open $::env(ECO_TOUCHED) w]
puts $channel [join [lsort [dict keys $::eco_touched]] \n]
close $channel
puts "ECO: [dict size $::eco_touched] nets touched"
write_def $::env(RESULTS_DIR)/eco3_edit.def
