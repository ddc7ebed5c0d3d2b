# =============================================================================
# spare_reclaim.tcl
# Spare cells that a later change leaves dead, returned to their cluster
# =============================================================================

# A used spare whose outputs no longer drive a load goes back to the state
# of a free one: every input on a tie net of its own cluster, the one with
# the fewest loads under the limit of 8, and every output open.  A spare
# that fed only returned ones is dead in turn, so the search repeats until
# it finds none.  Returns the names of the spares so returned.
proc spare_reclaim {} {
    set reclaimed {}
    while {[llength [set round [spare_reclaim_round]]]} {
        lappend reclaimed {*}$round
    }
    return $reclaimed
}

proc spare_reclaim_round {} {
    set block [ord::get_db_block]
    set reclaimed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^spare_(\d+)_([a-z]+)\d+$} $name -> cluster role] || $role eq "tie"} continue
        set live 0
        set open 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal]} {
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                    set live 1
                }
            } elseif {![string match "spare_${cluster}_low*" [$net getName]]} {
                set open 0
            }
        }
        if {$live || $open} continue

        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            eco_touch $net
            $iterm disconnect
            if {[$iterm isOutputSignal]} {
                if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                    dict unset ::eco_touched [$net getName]
                    odb::dbNet_destroy $net
                }
                continue
            }
            set tie NULL
            foreach candidate [$block getNets] {
                if {![string match "spare_${cluster}_low*" [$candidate getName]]} continue
                set loads [expr {[llength [$candidate getITerms]] - 1}]
                if {$loads < 8 && ($tie eq "NULL" || $loads < $tie_loads)} {
                    set tie $candidate
                    set tie_loads $loads
                }
            }
            if {$tie eq "NULL"} {
                utl::error ECO 41 "cluster $cluster has no tie net with room for $name"
            }
            $iterm connect $tie
            eco_touch $tie
        }
        lappend reclaimed $name
    }
    return $reclaimed
}
