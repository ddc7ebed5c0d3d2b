# =============================================================================
# spare_cells.tcl
# Spare cell clusters in the free sites of a placed design
# =============================================================================

# Cluster contents: cell, count and the role that names each copy
set ::spare_cluster {
    sg13g2_nand2_1   2 nand
    sg13g2_nor2_1    2 nor
    sg13g2_inv_2     2 inv
    sg13g2_buf_4     1 buf
    sg13g2_mux2_1    1 mux
    sg13g2_a21o_1    1 aoi
    sg13g2_sdfrbpq_1 1 flop
}
set ::spare_tie_cell  sg13g2_tielo
set ::spare_tie_pin   L_LO
set ::spare_tie_loads 8

# Units where late fixes are likeliest, found by their registers' names
set ::spare_dense_units {u_core.u_timescale u_core.u_regs u_core.u_spi u_core.u_meas}

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------

# Middle 90% of a unit's named cells in each direction, so that a few cells
# placed far off do not stretch the box
proc spare_unit_box {block prefix} {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match "$prefix.*" [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 20} {
        utl::error ECO 30 "unit $prefix has [llength $xs] placed cells"
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set low  [expr {int(0.05 * ([llength $xs] - 1))}]
    set high [expr {int(0.95 * ([llength $xs] - 1))}]
    return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

proc spare_inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# Areas where no spare may stand: every macro with its pin-side halo on all
# sides, and every placement blockage
proc spare_keepouts {block} {
    set dbu [$block getDefUnits]
    set halo [expr {round($::volans_pin_halo_um * $dbu)}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# Grid points of the clusters: one grid over the core, and a second one
# offset by half a pitch inside the dense units
proc spare_grid {block pitch_um} {
    set dbu [$block getDefUnits]
    set pitch [expr {round($pitch_um * $dbu)}]
    set core [$block getCoreArea]
    set keepouts [spare_keepouts $block]
    set dense {}
    foreach unit $::spare_dense_units {
        lappend dense [spare_unit_box $block $unit]
    }
    set points {}
    foreach offset {0.5 1.0} {
        for {set x [expr {[$core xMin] + round($offset * $pitch)}]} {$x < [$core xMax]} {incr x $pitch} {
            for {set y [expr {[$core yMin] + round($offset * $pitch)}]} {$y < [$core yMax]} {incr y $pitch} {
                set blocked 0
                foreach box $keepouts {
                    if {[spare_inside $x $y $box]} {
                        set blocked 1
                        break
                    }
                }
                if {$blocked} continue
                if {$offset == 1.0} {
                    set wanted 0
                    foreach box $dense {
                        if {[spare_inside $x $y $box]} {
                            set wanted 1
                        }
                    }
                    if {!$wanted} continue
                }
                lappend points [list $x $y]
            }
        }
    }
    return $points
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error ECO 31 "no cell $name"
    }
    return $master
}

# One cluster at a grid point: its cells, and tie cells that hold every
# input low, each tie driving at most spare_tie_loads inputs
proc spare_add_cluster {block index point} {
    lassign $point x y
    set cells {}
    foreach {cell count role} $::spare_cluster {
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block [spare_master $cell] "spare_${index}_$role$copy"]
            lappend cells $inst
        }
    }
    set inputs {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT"} {
                lappend inputs $iterm
            }
        }
    }
    set tie_count [expr {([llength $inputs] + $::spare_tie_loads - 1) / $::spare_tie_loads}]
    set ties {}
    for {set tie 0} {$tie < $tie_count} {incr tie} {
        set inst [odb::dbInst_create $block [spare_master $::spare_tie_cell] "spare_${index}_tie$tie"]
        set net [odb::dbNet_create $block "spare_${index}_low$tie"]
        [$inst findITerm $::spare_tie_pin] connect $net
        lappend ties $inst
        lappend cells $inst
    }
    # Inputs are shared out in turn, so each tie's loads sit on few cells
    set position 0
    foreach iterm $inputs {
        set tie [lindex $ties [expr {$position * $tie_count / [llength $inputs]}]]
        $iterm connect [[$tie findITerm $::spare_tie_pin] getNet]
        incr position
    }
    foreach inst $cells {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    return $cells
}

# Clusters at every grid point; every cell of the design before them stays
# locked while the legalizer puts the spares into the nearest free sites
proc spare_add {block pitch_um} {
    set points [spare_grid $block $pitch_um]
    set before {}
    foreach inst [$block getInsts] {
        lappend before [list $inst [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]
    }
    set spares {}
    set index 0
    foreach point $points {
        lappend spares {*}[spare_add_cluster $block $index $point]
        incr index
    }
    foreach item $before {
        set inst [lindex $item 0]
        if {[lindex $item 1] in {PLACED FIRM SUGGESTED}} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    set moved 0
    foreach item $before {
        lassign $item inst status x y orient
        if {[$inst getPlacementStatus] eq "LOCKED" && $status ne "LOCKED"} {
            $inst setPlacementStatus $status
        }
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            incr moved
        }
    }
    if {$moved} {
        utl::error ECO 32 "placing the spares moved $moved other cells"
    }
    foreach inst $spares {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                $net setDoNotTouch 1
                eco_touch $net
            }
        }
    }
    puts "ECO: [llength $spares] spare cells in $index clusters at a [format %.0f $pitch_um] um pitch"
    return $spares
}
