# =============================================================================
# eco_edit.tcl
# Database edits of a functional change
# =============================================================================
# The cone script from cone_patch.py calls these procedures.  Every net that
# gains or loses a pin is kept in ::eco_touched, so that its wires are
# destroyed and routed again.

set ::eco_block  [ord::get_db_block]
set ::eco_db     [ord::get_db]
set ::eco_gates  {}
set ::eco_flops  {}
set ::eco_clock_sibling [dict create]
set ::eco_clock_branches {}
set ::eco_touched [dict create]
array unset ::eco_alias

proc eco_touch {net} {
    if {$net ne "NULL"} {
        dict set ::eco_touched [$net getName] 1
    }
}

# The database escapes the brackets of Verilog names
proc eco_db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc eco_find_inst {name} {
    set inst [$::eco_block findInst [eco_db_name $name]]
    if {$inst eq "NULL"} {
        utl::error ECO 1 "no instance $name in the start database"
    }
    return $inst
}

proc eco_find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error ECO 2 "no pin $pin on [$inst getName]"
    }
    return $iterm
}

proc eco_resolve {name} {
    if {[info exists ::eco_alias($name)]} {
        return $::eco_alias($name)
    }
    set net [$::eco_block findNet [eco_db_name $name]]
    if {$net eq "NULL"} {
        utl::error ECO 3 "no net $name"
    }
    return $net
}

# -----------------------------------------------------------------------------
# Nets and cone inputs
# -----------------------------------------------------------------------------

proc eco_net {name} {
    if {[info exists ::eco_alias($name)] || [$::eco_block findNet [eco_db_name $name]] ne "NULL"} {
        return
    }
    odb::dbNet_create $::eco_block [eco_db_name $name]
}

proc eco_leaf {inst_name pin name} {
    set iterm [eco_find_iterm [eco_find_inst $inst_name] $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::eco_block [eco_db_name $name]]
        $iterm connect $net
        eco_touch $net
    }
    set ::eco_alias($name) $net
}

proc eco_leaf_port {port name} {
    set bterm [$::eco_block findBTerm [eco_db_name $port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error ECO 4 "no net on port $port"
    }
    set ::eco_alias($name) [$bterm getNet]
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

proc eco_gate {cell name} {
    set master [$::eco_db findMaster $cell]
    if {$master eq "NULL"} {
        utl::error ECO 5 "no cell $cell"
    }
    lappend ::eco_gates [odb::dbInst_create $::eco_block $master [eco_db_name $name]]
}

proc eco_connect {inst_name pin name} {
    set net [eco_resolve $name]
    [eco_find_iterm [eco_find_inst $inst_name] $pin] connect $net
    eco_touch $net
}

# Added registers take the scan twin that the swap gives plain flops
proc eco_flop {cell name} {
    if {![dict exists $::volans_scan_twins $cell]} {
        utl::error ECO 6 "no scan twin for $cell of $name"
    }
    set master [$::eco_db findMaster [dict get $::volans_scan_twins $cell]]
    lappend ::eco_flops [odb::dbInst_create $::eco_block $master [eco_db_name $name]]
}

proc eco_clock {name sibling} {
    eco_find_inst $sibling
    dict set ::eco_clock_sibling [eco_db_name $name] [eco_db_name $sibling]
}

proc eco_pin_like {name pin sibling} {
    set net [[eco_find_iterm [eco_find_inst $sibling] $pin] getNet]
    if {$net eq "NULL"} {
        utl::error ECO 7 "no net on $sibling/$pin"
    }
    [eco_find_iterm [eco_find_inst $name] $pin] connect $net
    eco_touch $net
}

proc eco_rewire {inst_name pin name} {
    set iterm [eco_find_iterm [eco_find_inst $inst_name] $pin]
    eco_touch [$iterm getNet]
    $iterm disconnect
    set net [eco_resolve $name]
    $iterm connect $net
    eco_touch $net
}

# -----------------------------------------------------------------------------
# Dead logic
# -----------------------------------------------------------------------------

# A cell is dead when no output reaches a pin of a live cell or a port.  Kit
# antenna diodes are no loads: a diode on a dead net goes with it.
proc eco_is_diode {inst} {
    return [string match sg13g2_antennanp [[$inst getMaster] getName]]
}

proc eco_net_has_load {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [eco_is_diode [$iterm getInst]]} continue
        return 1
    }
    return 0
}

# Cells that drive nothing, removed until none is left; names that match
# keep stay
proc eco_sweep {{keep ""}} {
    set removed {}
    while 1 {
        set dead {}
        foreach inst [$::eco_block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] ne "CORE"} continue
            if {[string match $keep [$inst getName]]} continue
            set outputs 0
            set live 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                incr outputs
                set net [$iterm getNet]
                if {$net ne "NULL" && [eco_net_has_load $net]} {
                    set live 1
                }
            }
            if {$outputs && !$live} {
                lappend dead $inst
            }
        }
        if {![llength $dead]} break
        foreach inst $dead {
            set nets {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    lappend nets $net
                }
            }
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
            foreach net $nets {
                eco_touch $net
                if {![eco_net_has_load $net] && [eco_net_driver $net] eq "NULL"} {
                    foreach iterm [$net getITerms] {
                        set diode [$iterm getInst]
                        lappend removed [$diode getName]
                        odb::dbInst_destroy $diode
                    }
                    dict unset ::eco_touched [$net getName]
                    odb::dbNet_destroy $net
                }
            }
        }
    }
    return $removed
}

proc eco_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
