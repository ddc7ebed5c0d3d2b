# =============================================================================
# eco3_edit.tcl
# Metal-only edits on spare cells
# =============================================================================
# The script of spare_assign.py calls these procedures.  No cell is created,
# removed, moved or resized: pins are taken off their tie nets and joined to
# the patch's nets.  Every net that gains or loses a pin is touched.

array unset ::eco3_net
set ::eco3_registers {}
set ::eco3_fanout_limit 8

proc eco3_port_net {port} {
    if {![info exists ::eco3_net($port)]} {
        utl::error ECO 40 "patch net $port is not defined"
    }
    return $::eco3_net($port)
}

proc eco3_is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

# A start net, by its driver
proc eco3_tap {port inst_name pin} {
    set net [[eco_find_iterm [eco_find_inst $inst_name] $pin] getNet]
    if {$net eq "NULL"} {
        utl::error ECO 41 "no net on $inst_name/$pin"
    }
    set ::eco3_net($port) $net
}

proc eco3_take {spare_name pin} {
    set inst [eco_find_inst $spare_name]
    if {![eco3_is_spare $inst]} {
        utl::error ECO 42 "$spare_name is no spare cell"
    }
    # the spares and their tie nets are held against repair; a used spare
    # is logic of the design
    $inst setDoNotTouch 0
    set iterm [eco_find_iterm $inst $pin]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        eco_touch $net
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm disconnect
        $net setDoNotTouch $held
    }
    return $iterm
}

proc eco3_output {spare_name pin port} {
    set iterm [eco3_take $spare_name $pin]
    set net [odb::dbNet_create $::eco_block "eco3_$port"]
    $iterm connect $net
    eco_touch $net
    set ::eco3_net($port) $net
}

proc eco3_input {spare_name pin port} {
    set iterm [eco3_take $spare_name $pin]
    set net [eco3_port_net $port]
    $iterm connect $net
    eco_touch $net
}

proc eco3_rewire {inst_name pin port} {
    set iterm [eco_find_iterm [eco_find_inst $inst_name] $pin]
    eco_touch [$iterm getNet]
    $iterm disconnect
    set net [eco3_port_net $port]
    $iterm connect $net
    eco_touch $net
}

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------

# Root of a buffered tree: the first driver up the net that is no buffer or
# inverter, with the number of inversions on the way
proc eco3_tree_root {net} {
    set inversions 0
    while 1 {
        set driver [eco_net_driver $net]
        if {$driver eq "NULL"} {
            return [list [$net getName] $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            incr inversions
        } elseif {![string match sg13g2_buf_* $master]} {
            return [list "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc eco3_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

# The net on PIN of the start database's registers that stems from the
# same root as the sibling's, drives register pins alone (a leaf, for a
# clock), has room for one more load, and passes nearest the spare at one
# of its loads
proc eco3_nearest_leaf {spare sibling_name pin} {
    set sibling_net [[eco_find_iterm [eco_find_inst $sibling_name] $pin] getNet]
    set root [eco3_tree_root $sibling_net]
    lassign [$spare getLocation] x y
    set best NULL
    set best_distance -1
    set seen [dict create]
    foreach inst [$::eco_block getInsts] {
        if {[eco3_is_spare $inst]} continue
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[eco3_loads $net] >= $::eco3_fanout_limit} continue
        if {[eco_net_driver $net] eq "NULL"} continue
        set leaf 1
        set distance -1
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            if {[[$load getMTerm] getName] ne $pin} {
                set leaf 0
                break
            }
            lassign [[$load getInst] getLocation] lx ly
            set here [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$distance < 0 || $here < $distance} {
                set distance $here
            }
        }
        if {!$leaf || $distance < 0} continue
        if {[eco3_tree_root $net] ne $root} continue
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        utl::error ECO 43 "no $pin net from the root of $sibling_name has room for [$spare getName]"
    }
    puts [format "ECO: %s %s from %s (%.1f um to its nearest load, %d loads before)" [$spare getName] $pin \
              [$best getName] [expr {$best_distance / double([$::eco_block getDefUnits])}] [eco3_loads $best]]
    return $best
}

# A used spare flop takes its clock from a leaf of its domain's tree and its
# reset from its domain's reset
proc eco3_register {spare_name register clock_sibling reset_sibling} {
    set spare [eco_find_inst $spare_name]
    foreach {pin sibling} [list CLK $clock_sibling RESET_B $reset_sibling] {
        set net [eco3_nearest_leaf $spare $sibling $pin]
        set iterm [eco3_take $spare_name $pin]
        $iterm connect $net
        eco_touch $net
    }
    lappend ::eco3_registers [list $spare $register $clock_sibling]
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Each used flop enters the chain after the nearest chain flop of the
# sibling's group, branch and edge, and never last in a chain
proc eco3_scan_join {start_map map_path} {
    lassign [eco_read_chains $start_map] headers chains
    set dbu [$::eco_block getDefUnits]
    foreach item $::eco3_registers {
        lassign $item spare register sibling
        set branch {}
        dict for {chain entries} $chains {
            foreach entry $entries {
                if {[lindex $entry 0] eq "flop" && [lindex $entry 2] eq $sibling} {
                    set branch [lrange $entry 3 5]
                }
            }
        }
        if {![llength $branch]} {
            utl::error ECO 44 "$sibling is in no chain"
        }
        lassign [$spare getLocation] x y
        set best {}
        set best_distance -1
        dict for {chain entries} $chains {
            for {set index 0} {$index < [llength $entries] - 1} {incr index} {
                set here [lindex $entries $index]
                set next [lindex $entries [expr {$index + 1}]]
                if {[lindex $here 0] ne "flop" || [lindex $next 0] ne "flop"} continue
                if {[lrange $here 3 5] ne $branch || [lrange $next 3 5] ne $branch} continue
                if {[string match spare_* [lindex $here 2]]} continue
                lassign [[eco_find_inst [lindex $here 2]] getLocation] fx fy
                set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best [list $chain $index]
                    set best_distance $distance
                }
            }
        }
        if {![llength $best]} {
            utl::error ECO 45 "no chain place on branch $branch for [$spare getName]"
        }
        lassign $best chain index
        set entries [dict get $chains $chain]
        set previous [eco_find_inst [lindex $entries $index 2]]
        set following [eco_find_inst [lindex $entries [expr {$index + 1}] 2]]
        set scan_data [[$following findITerm SCD] getNet]
        set iterm [eco3_take [$spare getName] SCD]
        $iterm connect $scan_data
        eco_touch $scan_data
        # the neighbour's scan enable net may be full: the nearest one of the
        # same tree with room serves
        set scan_enable [eco3_nearest_leaf $spare [lindex $entries $index 2] SCE]
        set iterm [eco3_take [$spare getName] SCE]
        $iterm connect $scan_enable
        eco_touch $scan_enable
        set q [[$spare findITerm Q] getNet]
        eco_touch [[$following findITerm SCD] getNet]
        [$following findITerm SCD] disconnect
        [$following findITerm SCD] connect $q
        eco_touch $q
        set entry [list flop - [$spare getName] {*}$branch]
        dict set chains $chain [linsert $entries [expr {$index + 1}] $entry]
        puts [format "ECO: %s (%s) into chain %d after %s (%.1f um), scan enable %s with %d loads" \
                  [$spare getName] $register $chain [$previous getName] [expr {$best_distance / double($dbu)}] \
                  [$scan_enable getName] [eco3_loads $scan_enable]]
    }
    eco_write_chains $headers $chains $map_path
}

# -----------------------------------------------------------------------------
# Held wires
# -----------------------------------------------------------------------------

# A net that the change leaves alone keeps its wires: they become special
# wires of the same shapes, which the router takes as fixed
proc eco3_hold_net {net itr shape} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set top 0
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via ne "NULL"} {
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                set via [$shape getVia]
                odb::dbSBox_create $swire $via $x $y NONE
            }
            set level [[$via getTopLayer] getRoutingLevel]
        } else {
            set layer [$shape getTechLayer]
            odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            set level [$layer getRoutingLevel]
        }
        set top [expr {max($top, $level)}]
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    return $top
}
