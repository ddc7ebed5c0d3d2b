# =============================================================================
# timing_model.tcl
# Liberty model of the chip at one corner
# =============================================================================

# One corner is loaded per session, since a second corner would lend its
# clock-to-output to the first.  The constraints have no driving cell, which
# would count into every arc of the model.
source [file join [file dirname [info script]] common.tcl]
set block [views_read_timing]
set corner [views_env CORNER]
set design [$block getName]
set path [views_env LIB_FILE]

write_timing_model -library_name ${design}_$corner -cell_name $design $path.raw

# -----------------------------------------------------------------------------
# Header
# -----------------------------------------------------------------------------

# The writer's stamp on the first line gives way to the name of this script
set channel [open $path.raw]
set lines [split [read -nonewline $channel] \n]
close $channel
if {[regexp {^/\*.*generated-by.*\*/$} [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
}

# The writer gives the cells' area and the core supply for the pad ring, so
# the model takes the die's area and the I/O supply of the pad library
set die [$block getDieArea]
set dbu [$block getDefUnits]
set die_area [expr {[$die dx] / double($dbu) * [$die dy] / $dbu}]
set io_volts {}
foreach lib $::env(LIB_FILES) {
    if {[regexp {sg13g2_io_[a-z]+_[0-9p]+V_([0-9])p([0-9])V_} [file tail $lib] -> whole tenths]} {
        set io_volts $whole.$tenths
    }
}
if {$io_volts eq ""} {
    utl::error FLW 262 "no pad library among the Liberty files"
}
set areas 0
set supplies 0
set lines [lmap line $lines {
    if {[regexp {^(\s*)area : [0-9.]+;$} $line -> indent]} {
        incr areas
        set line [format "%sarea : %.3f;" $indent $die_area]
    } elseif {[regexp {^(\s*)voltage_map\("IOVDD", [0-9.]+\);$} $line -> indent]} {
        incr supplies
        set line [format {%svoltage_map("IOVDD", %s);} $indent $io_volts]
    }
    set line
}]
if {$areas != 1 || $supplies != 1} {
    utl::error FLW 263 "model has $areas area and $supplies IOVDD lines, not one each"
}
set channel [open $path w]
puts $channel "/* Timing model of $design at $corner, written by flow/views/timing_model.tcl */"
puts $channel [join $lines \n]
close $channel
file delete $path.raw

puts [format "timing model %s: %d lines, setup %.3f ns, hold %.3f ns" \
    $corner [llength $lines] [worst_slack -max] [worst_slack -min]]
