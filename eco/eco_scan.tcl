# =============================================================================
# eco_scan.tcl
# Added registers into the scan chains of their clock group
# =============================================================================

# Clock group and branch of a register, from the clock mux that drives its
# tree: a core mux gives its own group, the sample mux group 0 and the SPI
# mux group 3, as the chain map names them
proc eco_clock_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    set inversions 0
    while 1 {
        set driver [[eco_clock_driver $net] getInst]
        set name [$driver getName]
        set master [[$driver getMaster] getName]
        set branch ""
        if {[regexp {^u_core\.u_clkrst\.u_core_mux(\d)\.u_cell$} $name -> group]} {
            set branch core
        } elseif {$name eq "u_core.u_clkrst.u_smp_mux.u_cell"} {
            lassign {0 sample} group branch
        } elseif {$name eq "u_core.u_clkrst.u_spi_mux.u_cell"} {
            lassign {3 spi} group branch
        }
        if {$branch ne ""} {
            if {$inversions % 2} {
                utl::error ECO 30 "[$inst getName] takes the falling edge of its clock"
            }
            return [list $group $branch]
        }
        if {[string match sg13g2_inv_* $master]} {
            incr inversions
        } elseif {![string match sg13g2_buf_* $master]} {
            utl::error ECO 31 "clock of [$inst getName] comes from $master $name, not a core branch"
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc eco_read_chains {path} {
    set chains [dict create]
    set headers [dict create]
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        set words [split $line " "]
        switch -- [lindex $words 0] {
            chain {
                set chain [lindex $words 1]
                dict set headers $chain $words
                dict set chains $chain {}
            }
            flop - lockup {
                dict lappend chains $chain $words
            }
            end - "#" {}
            default {
                utl::error ECO 32 "unread chain map line: $line"
            }
        }
    }
    close $channel
    return [list $headers $chains]
}

# The added registers of each clock group and branch are split between the
# group's two chains, each half entering after the chain flop of the same
# branch nearest to its centre, or in the other chain where one has no flop
# of that branch.  The chains keep their lengths within the 10% limit when
# the halves are equal.
proc eco_scan_join {flops start_map map_path} {
    set block [ord::get_db_block]
    lassign [eco_read_chains $start_map] headers chains
    set by_group [dict create]
    foreach flop $flops {
        dict lappend by_group [eco_clock_group $flop] $flop
    }
    dict for {key members} $by_group {
        lassign $key group branch
        set members [lsort -command eco_by_x $members]
        set half [expr {([llength $members] + 1) / 2}]
        set parts [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]]
        set pair [list [expr {2 * $group}] [expr {2 * $group + 1}]]
        foreach first $pair part $parts {
            if {![llength $part]} continue
            lassign [eco_centre $part] x y
            set best -1
            foreach chain [list $first {*}[lsearch -all -inline -not $pair $first]] {
                set entries [dict get $chains $chain]
                set best_distance 0
                for {set index 0} {$index < [llength $entries] - 1} {incr index} {
                    set here [lindex $entries $index]
                    set next [lindex $entries [expr {$index + 1}]]
                    if {[lindex $here 0] ne "flop" || [lindex $next 0] ne "flop"} continue
                    if {[lrange $here 3 5] ne [list $group $branch rise] || [lrange $next 3 5] ne [list $group $branch rise]} continue
                    lassign [[eco_find_inst [lindex $here 2]] getLocation] fx fy
                    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                    if {$best < 0 || $distance < $best_distance} {
                        set best $index
                        set best_distance $distance
                    }
                }
                if {$best >= 0} break
            }
            if {$best < 0} {
                utl::error ECO 33 "no chain of group $group has a place on branch $branch"
            }
            set previous [eco_find_inst [lindex $entries $best 2]]
            set following [eco_find_inst [lindex $entries [expr {$best + 1}] 2]]
            set scan_data [[$following findITerm SCD] getNet]
            set scan_enable [[$previous findITerm SCE] getNet]
            set ordered [eco_path_order $previous $part]
            foreach flop $ordered {
                [$flop findITerm SCD] connect $scan_data
                [$flop findITerm SCE] connect $scan_enable
                eco_touch $scan_data
                set scan_data [[$flop findITerm Q] getNet]
            }
            eco_touch [[$following findITerm SCD] getNet]
            [$following findITerm SCD] disconnect
            [$following findITerm SCD] connect $scan_data
            eco_touch $scan_data
            eco_touch $scan_enable
            set inserted {}
            foreach flop $ordered {
                lappend inserted [list flop - [string map {\\\[ \[ \\\] \]} [$flop getName]] $group $branch rise]
            }
            dict set chains $chain [concat [lrange $entries 0 $best] $inserted [lrange $entries [expr {$best + 1}] end]]
            puts [format "ECO: %d registers into chain %d after %s (%.1f um)" [llength $ordered] $chain \
                      [$previous getName] [expr {$best_distance / double([$block getDefUnits])}]]
        }
    }
    eco_write_chains $headers $chains $map_path
}

# Nearest neighbour order from the flop that the inserted run follows
proc eco_path_order {start insts} {
    set ordered {}
    set here $start
    while {[llength $insts]} {
        lassign [$here getLocation] x y
        set best 0
        set best_distance -1
        for {set index 0} {$index < [llength $insts]} {incr index} {
            lassign [[lindex $insts $index] getLocation] ix iy
            set distance [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        set here [lindex $insts $best]
        lappend ordered $here
        set insts [lreplace $insts $best $best]
    }
    return $ordered
}

proc eco_write_chains {headers chains path} {
    set channel [open $path w]
    puts $channel "# Scan chains of volans after the functional change, generated by eco/eco_scan.tcl"
    puts $channel "# chain K group G scan_in PORT PAD scan_out PORT PAD length FLOPS lockups LATCHES"
    puts $channel "# flop INDEX INSTANCE CLOCK_GROUP BRANCH EDGE, lockup INSTANCE CLOCK_NET after the flop above"
    dict for {chain entries} $chains {
        set header [dict get $headers $chain]
        set flops [llength [lsearch -all -index 0 $entries flop]]
        set lockups [llength [lsearch -all -index 0 $entries lockup]]
        lset header 11 $flops
        lset header 13 $lockups
        puts $channel [join $header " "]
        set position 0
        foreach entry $entries {
            if {[lindex $entry 0] eq "flop"} {
                puts $channel [join [lreplace $entry 1 1 $position] " "]
                incr position
            } else {
                puts $channel [join $entry " "]
            }
        }
        puts $channel "end chain $chain"
    }
    close $channel
}
