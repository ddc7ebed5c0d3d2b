# =============================================================================
# missing_lockup.tcl
# Stitched design with one lockup latch between groups removed
# =============================================================================

# The first lockup latch in the chain map that stands between a flop of
# group g and a flop of group g+1 is taken out with its tie cell, and the
# later flop takes its scan data straight from the earlier one.  Group g+1
# shifts 5 ns after group g, so that flop then takes the bit launched in the
# same cycle and the chain is one cycle short, which the shift simulation
# must report.

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Latch between two groups
# -----------------------------------------------------------------------------

set found {}
set previous {}
set latch {}
set channel [open $::env(CHAIN_MAP_FILE)]
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> chain]} {
        set previous {}
        set latch {}
    } elseif {[regexp {^lockup (\S+) } $line -> name]} {
        set latch $name
    } elseif {[regexp {^flop \d+ (\S+) ([0-3]) } $line -> name group]} {
        if {$latch ne "" && $previous ne "" && $group == [lindex $previous 1] + 1} {
            set found [list $chain [lindex $previous 0] $latch $name]
            break
        }
        set previous [list $name $group]
        set latch {}
    }
}
close $channel
if {$found eq ""} {
    error "no lockup latch between two groups in $::env(CHAIN_MAP_FILE)"
}
lassign $found chain launch latch capture
puts "Chain $chain: $latch taken out between $launch and $capture"

# -----------------------------------------------------------------------------
# Bypass
# -----------------------------------------------------------------------------

proc find_inst {block name} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "no instance $name in the stitched design"
    }
    return $inst
}

set source [find_inst $block $launch]
set target [find_inst $block $capture]
set lockup [find_inst $block $latch]
set tie    [find_inst $block ${latch}_tie]

set latched [[$lockup findITerm Q] getNet]
set high    [[$tie findITerm L_HI] getNet]
set scan_data [$target findITerm SCD]
if {[$scan_data getNet] ne $latched} {
    error "$capture does not take its scan data from $latch"
}
$scan_data disconnect
$scan_data connect [[$source findITerm Q] getNet]
odb::dbInst_destroy $lockup
odb::dbInst_destroy $tie
odb::dbNet_destroy $latched
odb::dbNet_destroy $high

write_verilog -remove_cells {bondpad_70x70 sg13g2_Filler* sg13g2_Corner} $::env(NETLIST_FILE)
