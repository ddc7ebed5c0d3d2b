# =============================================================================
# netlists.tcl
# Final netlists with and without physical-only cells
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
set block [views_read_layout]

# Fill, decap, tap and antenna cells, bond pads, corners and I/O fillers
set physical {sg13g2_fill_* sg13g2_decap_* sg13g2_tap* sg13g2_antennanp* bondpad_* sg13g2_Corner sg13g2_Filler*}

set total 0
set removed 0
foreach inst [$block getInsts] {
    incr total
    set master [[$inst getMaster] getName]
    foreach pattern $physical {
        if {[string match $pattern $master]} {
            incr removed
            break
        }
    }
}

# The physical netlist keeps the supply pins, which the fill cells have alone
write_verilog -include_pwr_gnd [views_env PHYSICAL_NETLIST_FILE]
write_verilog -remove_cells $physical [views_env NETLIST_FILE]

# -----------------------------------------------------------------------------
# Instance counts
# -----------------------------------------------------------------------------

proc instance_count {path} {
    set channel [open $path]
    set count [regexp -all -line {^\s+[A-Za-z_]\w*\s+\S+\s+\(} [read $channel]]
    close $channel
    return $count
}

set physical_count [instance_count [views_env PHYSICAL_NETLIST_FILE]]
set logical_count  [instance_count [views_env NETLIST_FILE]]
puts [format "netlist with physical cells    %7d instances" $physical_count]
puts [format "netlist without physical cells %7d instances (%d removed)" $logical_count $removed]
if {$physical_count != $total || $logical_count != $total - $removed} {
    utl::error FLW 203 "netlists: $physical_count and $logical_count instances written, $total in the layout and $removed physical"
}
