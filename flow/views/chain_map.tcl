# =============================================================================
# chain_map.tcl
# Scan chains traced in the final layout
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
set block [views_read_layout]
set stitched [views_file [views_env CHAIN_MAP_FILE]]

proc verilog_name {inst} {
    string map {\\\[ \[ \\\] \]} [$inst getName]
}

# -----------------------------------------------------------------------------
# Chain map of the stitching
# -----------------------------------------------------------------------------

set chains [dict create]
set channel [open $stitched]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    if {$line eq "" || [string match "#*" $line]} continue
    if {[regexp {^chain (\d+) group (\d+) scan_in (\S+) (\S+) scan_out (\S+) (\S+) length (\d+) lockups (\d+)$} \
            $line -> chain group in_port in_pad out_port out_pad length lockups]} {
        dict set chains $chain [dict create group $group in_port $in_port in_pad $in_pad \
            out_port $out_port out_pad $out_pad length $length lockups $lockups cells {}]
    } elseif {[regexp {^flop (\d+) (\S+) (\d) (\S+) (rise|fall)$} $line -> index name group branch edge]} {
        dict with chains $chain {
            lappend cells [list flop $name $group $branch $edge]
        }
    } elseif {[regexp {^lockup (\S+) (\S+)$} $line -> name clock]} {
        dict with chains $chain {
            lappend cells [list lockup $name]
        }
    } elseif {![regexp {^end chain \d+$} $line]} {
        utl::error FLW 250 "chain map: line $number of $stitched is not understood: $line"
    }
}
close $channel
if {[dict size $chains] == 0} {
    utl::error FLW 251 "chain map: $stitched lists no chains"
}

# -----------------------------------------------------------------------------
# Trace
# -----------------------------------------------------------------------------

# The scan data of a net goes on through the buffers, delay cells and
# inverter pairs that repair put on it, to the one scan input that it feeds.
# Each net keeps its polarity and the number of such cells from the start.
proc scan_sink {net end_gate} {
    set start [$net getName]
    set pending [list [list $net 0 0]]
    set seen [dict create [$net getId] 1]
    set found {}
    while {[llength $pending]} {
        lassign [lindex $pending 0] net polarity depth
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {([string match sg13g2_sdfrbpq_* $master] && $pin eq "SCD")
                    || ($master eq "sg13g2_dllrq_1" && $pin eq "D")
                    || ([$inst getName] eq $end_gate && $pin eq "A")} {
                lappend found [list $iterm $polarity $depth]
                continue
            }
            if {[regexp {^sg13g2_(buf_\d+|dlygate\w+)$} $master]} {
                set output [$inst findITerm X]
                set flip 0
            } elseif {[regexp {^sg13g2_inv_\d+$} $master]} {
                set output [$inst findITerm Y]
                set flip 1
            } else {
                continue
            }
            set next [$output getNet]
            if {$next ne "NULL" && ![dict exists $seen [$next getId]]} {
                dict set seen [$next getId] 1
                lappend pending [list $next [expr {$polarity ^ $flip}] [expr {$depth + 1}]]
            }
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 252 "chain map: scan data from $start reaches [llength $found] scan inputs"
    }
    lassign [lindex $found 0] iterm polarity depth
    if {$polarity} {
        utl::error FLW 259 "chain map: scan data from $start reaches [[$iterm getInst] getName] inverted"
    }
    return [list $iterm $depth]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 253 "chain map: [$inst getName]/$pin is on no net"
    }
    return $net
}

set traced [dict create]
dict for {chain entry} $chains {
    set in_pad [$block findInst [dict get $entry in_pad]]
    set out_pad [$block findInst [dict get $entry out_pad]]
    set end_gate u_scan_out_gate_$chain
    if {$in_pad eq "NULL" || $out_pad eq "NULL" || [$block findInst $end_gate] eq "NULL"} {
        utl::error FLW 254 "chain map: chain $chain lacks its pads or its scan-out gate"
    }
    set net [pin_net $in_pad p2c]
    set cells {}
    set total 0
    while {1} {
        lassign [scan_sink $net $end_gate] iterm repeaters
        incr total $repeaters
        set inst [$iterm getInst]
        if {[$inst getName] eq $end_gate} break
        if {[llength $cells] > 20000} {
            utl::error FLW 255 "chain map: chain $chain does not end"
        }
        if {[[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
            lappend cells [list lockup [verilog_name $inst] [[$inst getMaster] getName] [[pin_net $inst GATE_N] getName]]
        } else {
            lappend cells [list flop [verilog_name $inst] [[$inst getMaster] getName] [[pin_net $inst CLK] getName]]
        }
        set net [pin_net $inst Q]
    }

    # The gate's output reaches the scan-out pad, again through buffers only
    set pending [list [pin_net [$block findInst $end_gate] X]]
    set reached 0
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {$inst eq $out_pad} {
                set reached 1
            } elseif {[regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
                lappend pending [pin_net $inst X]
                incr total
            }
        }
    }
    if {!$reached} {
        utl::error FLW 256 "chain map: chain $chain does not reach [dict get $entry out_pad]"
    }
    dict set traced $chain [list $cells $total]
}

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

# The layout must hold each chain in the order of the stitching's map
dict for {chain entry} $chains {
    lassign [dict get $traced $chain] cells repeaters
    set listed [dict get $entry cells]
    set place 0
    foreach cell $cells expected $listed {
        if {[lrange $cell 0 1] ne [lrange $expected 0 1]} {
            utl::error FLW 257 "chain map: cell $place of chain $chain is [join [lrange $cell 0 1]] in the layout and [join [lrange $expected 0 1]] in $stitched"
        }
        incr place
    }
}

# -----------------------------------------------------------------------------
# Map
# -----------------------------------------------------------------------------

set channel [open [views_env CHAIN_VIEW_FILE] w]
puts $channel "# Scan chains of [$block getName] traced in the final layout, written by flow/views/chain_map.tcl"
puts $channel "# chain K group G scan_in PORT PAD scan_out PORT PAD length FLOPS lockups LATCHES repeaters CELLS"
puts $channel "# flop BIT INSTANCE CELL CLOCK_GROUP BRANCH EDGE CLOCK_NET, bit 0 nearest to scan_in"
puts $channel "# lockup INSTANCE CELL CLOCK_NET, after the flop above"
dict for {chain entry} $chains {
    lassign [dict get $traced $chain] cells repeaters
    set flops 0
    set latches 0
    foreach cell $cells {
        if {[lindex $cell 0] eq "flop"} {
            incr flops
        } else {
            incr latches
        }
    }
    if {$flops != [dict get $entry length] || $latches != [dict get $entry lockups]} {
        utl::error FLW 258 "chain map: chain $chain holds $flops flops and $latches lockup latches, $stitched states [dict get $entry length] and [dict get $entry lockups]"
    }
    puts $channel [format "chain %d group %d scan_in %s %s scan_out %s %s length %d lockups %d repeaters %d" \
        $chain [dict get $entry group] [dict get $entry in_port] [dict get $entry in_pad] \
        [dict get $entry out_port] [dict get $entry out_pad] $flops $latches $repeaters]
    set bit 0
    foreach cell $cells expected [dict get $entry cells] {
        lassign $cell kind name master clock
        if {$kind eq "flop"} {
            lassign $expected - - group branch edge
            puts $channel [format "flop %d %s %s %s %s %s %s" $bit $name $master $group $branch $edge $clock]
            incr bit
        } else {
            puts $channel [format "lockup %s %s %s" $name $master $clock]
        }
    }
    puts $channel "end chain $chain"
    puts [format "chain %d: %5d flops, %d lockup latches, %3d repeaters on the scan path" $chain $flops $latches $repeaters]
}
close $channel
