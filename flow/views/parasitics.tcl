# =============================================================================
# parasitics.tcl
# Extracted wires at the nominal, maximum and minimum corners
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
views_read_layout

# Cut resistances come from the technology LEF, as in every extraction of the
# flow and the sign-off
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [views_file [file join [views_env PLATFORM_DIR] rcx_patterns.rules]]
set nominal [views_env SPEF_DIR]/volans_nom.spef
write_spef $nominal

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

# The platform's rules hold one model.  The maximum and minimum corners keep
# its resistance and scale its capacitance by the SPEF's capacitance unit,
# which is how the sign-off's slow and fast corners read the same rules.
set channel [open $nominal]
set text [read $channel]
close $channel
if {[regexp -all -line {^\*C_UNIT 1 PF$} $text] != 1} {
    utl::error FLW 210 "parasitics: $nominal has no single capacitance unit of 1 PF"
}
foreach {corner scale} [views_env RC_SCALES] {
    set path [views_env SPEF_DIR]/volans_$corner.spef
    set channel [open $path w]
    puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $channel
    puts [format "corner %-4s capacitance x %s  %s" $corner $scale $path]
}

# Nets that reach a bond pad carry no wire in this extraction, so the timer
# keeps them at their pin loads and the SPEF needs no pad nets taken out
set names [dict create]
foreach {line index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $text] {
    dict set names *$index $name
}
set written [dict create]
foreach {line index} [regexp -all -inline -line {^\*D_NET (\S+) } $text] {
    dict set written [expr {[dict exists $names $index] ? [dict get $names $index] : $index}] 1
}
set pads 0
set extracted 0
foreach net [[ord::get_db_block] getNets] {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "bondpad_70x70"} {
            incr pads
            incr extracted [dict exists $written [$net getName]]
            break
        }
    }
}
puts "extraction: [dict size $written] nets written, $extracted of the $pads nets at a bond pad among them"
