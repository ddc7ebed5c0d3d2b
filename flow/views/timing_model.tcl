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
set channel [open $path w]
puts $channel "/* Timing model of $design at $corner, written by flow/views/timing_model.tcl */"
puts $channel [join $lines \n]
close $channel
file delete $path.raw

puts [format "timing model %s: %d lines, setup %.3f ns, hold %.3f ns" \
    $corner [llength $lines] [worst_slack -max] [worst_slack -min]]
