# =============================================================================
# abstract.tcl
# LEF abstract of the die with its pad openings
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
set block [views_read_layout]
set top_layer TopMetal2

# -----------------------------------------------------------------------------
# Openings
# -----------------------------------------------------------------------------

# Each bond pad opens its pin on the top metal.  The die's pins are these
# squares only: the grid straps that the layout also gives the supply ports
# stay under the obstruction.
set openings [dict create]
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bondpad_70x70"} continue
    set iterm [$inst findITerm pad]
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
        utl::error FLW 220 "abstract: bond pad [$inst getName] reaches no port"
    }
    set bterm [lindex [$net getBTerms] 0]
    set transform [$inst getTransform]
    set square {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] ne $top_layer} continue
            set rect [odb::Rect]
            $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            $transform apply $rect
            set square [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    if {$square eq ""} {
        utl::error FLW 221 "abstract: bond pad [$inst getName] has no $top_layer pin"
    }

    # The port's own pin must stand on the same square
    set found 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq $top_layer
                    && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $square} {
                set found 1
            }
        }
    }
    if {!$found} {
        utl::error FLW 222 "abstract: port [$bterm getName] has no pin on bond pad [$inst getName]"
    }
    dict lappend openings [$bterm getName] $square
    lappend boxes $square
}

set signal 0
foreach bterm [$block getBTerms] {
    if {![dict exists $openings [$bterm getName]]} {
        utl::error FLW 223 "abstract: port [$bterm getName] has no bond pad"
    }
    if {[$bterm getSigType] eq "SIGNAL"} {
        if {[llength [dict get $openings [$bterm getName]]] != 1} {
            utl::error FLW 224 "abstract: signal port [$bterm getName] has several bond pads"
        }
        incr signal
    }
}

# -----------------------------------------------------------------------------
# Top metal obstruction
# -----------------------------------------------------------------------------

# The die less the openings, as bands between the openings' edges in y, each
# cut in x around the openings that it crosses; equal neighbouring bands merge
set die [$block getDieArea]
set edges [list [$die yMin] [$die yMax]]
foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend edges $y0 $y1
}
set edges [lsort -integer -unique $edges]

set bands {}
foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set cuts {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$y0 <= $low && $y1 >= $high} {
            lappend cuts [list $x0 $x1]
        }
    }
    set spans {}
    set x [$die xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut x0 x1
        if {$x0 > $x} {
            lappend spans [list $x $x0]
        }
        set x [expr {max($x, $x1)}]
    }
    if {$x < [$die xMax]} {
        lappend spans [list $x [$die xMax]]
    }
    if {[llength $bands] && [lindex $bands end 2] eq $spans && [lindex $bands end 1] == $low} {
        lset bands end 1 $high
    } else {
        lappend bands [list $low $high $spans]
    }
}

# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

set design [$block getName]
set channel [open [views_env LEF_FILE] w]
puts $channel "# Abstract of the $design die, written by flow/views/abstract.tcl"
puts $channel "VERSION 5.8 ;"
puts $channel "BUSBITCHARS \"\[\]\" ;"
puts $channel "DIVIDERCHAR \"/\" ;"
puts $channel ""
puts $channel "UNITS"
puts $channel "  DATABASE MICRONS [$block getDefUnits] ;"
puts $channel "END UNITS"
puts $channel ""
puts $channel "MACRO $design"
puts $channel "  CLASS BLOCK ;"
puts $channel "  ORIGIN [views_um [expr {-[$die xMin]}]] [views_um [expr {-[$die yMin]}]] ;"
puts $channel "  FOREIGN $design 0 0 ;"
puts $channel "  SIZE [views_um [$die dx]] BY [views_um [$die dy]] ;"
puts $channel "  SYMMETRY X Y ;"

foreach name [lsort -dictionary [dict keys $openings]] {
    set bterm [$block findBTerm $name]
    puts $channel "  PIN $name"
    puts $channel "    DIRECTION [$bterm getIoType] ;"
    puts $channel "    USE [$bterm getSigType] ;"
    foreach square [lsort -integer -index 1 [lsort -integer -index 0 [dict get $openings $name]]] {
        lassign $square x0 y0 x1 y1
        puts $channel "    PORT"
        puts $channel "      LAYER $top_layer ;"
        puts $channel "        RECT [views_um $x0] [views_um $y0] [views_um $x1] [views_um $y1] ;"
        puts $channel "    END"
    }
    puts $channel "  END $name"
}

puts $channel "  OBS"
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ne $top_layer} {
        lappend layers [$layer getName]
    }
}
foreach layer $layers {
    puts $channel "    LAYER $layer ;"
    puts $channel "      RECT [views_um [$die xMin]] [views_um [$die yMin]] [views_um [$die xMax]] [views_um [$die yMax]] ;"
}
puts $channel "    LAYER $top_layer ;"
set pieces 0
foreach band $bands {
    lassign $band low high spans
    foreach span $spans {
        lassign $span x0 x1
        puts $channel "      RECT [views_um $x0] [views_um $low] [views_um $x1] [views_um $high] ;"
        incr pieces
    }
}
puts $channel "  END"
puts $channel "END $design"
puts $channel ""
puts $channel "END LIBRARY"
close $channel

puts [format "abstract: %d pins, %d of them signals, %d openings, %d obstruction pieces on %s" \
    [dict size $openings] $signal [llength $boxes] $pieces $top_layer]
