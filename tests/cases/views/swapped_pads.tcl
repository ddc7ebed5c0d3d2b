# =============================================================================
# swapped_pads.tcl
# Floorplan targets with two north pads swapped
# =============================================================================

# The pad map of the floorplan with u_pad_scan_clk0 and u_pad_scan_clk1 in
# each other's place, which the layout no longer matches
source [file join [file dirname [info script]] .. .. .. flow targets.tcl]

set north [dict get $::volans_pad_map north]
set first [lsearch -exact $north u_pad_scan_clk0]
set second [lsearch -exact $north u_pad_scan_clk1]
dict set ::volans_pad_map north [lreplace $north $first $second u_pad_scan_clk1 u_pad_scan_clk0]
