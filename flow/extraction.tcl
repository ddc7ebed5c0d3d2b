# =============================================================================
# extraction.tcl
# Extracted wires into the timer, without the pad nets
# =============================================================================

# The extraction counts the metal of each I/O cell's pad pin as 1.5 pF of
# wire, so every input pad saw a 2.9 ns edge and the repair chased 2.3 ns of
# false setup on spi_cs_n.  Sign-off reads 0.24 pF on the same nets.  The
# nets that reach a bond pad are therefore left out of the SPEF that the
# timer reads, which leaves them with their pin loads alone.
proc read_extraction {spef corners} {
    write_spef $spef.full

    set source [open $spef.full r]
    set target [open $spef w]
    set block {}
    set inside 0
    set dropped 0
    while {[gets $source line] >= 0} {
        if {[string match "*D_NET *" $line]} {
            set inside 1
            set block [list $line]
            continue
        }
        if {!$inside} {
            puts $target $line
            continue
        }
        lappend block $line
        if {$line eq "*END"} {
            set inside 0
            if {[string first "bondpad_" [join $block "\n"]] >= 0} {
                incr dropped
            } else {
                puts $target [join $block "\n"]
            }
        }
    }
    close $source
    close $target
    file delete $spef.full

    if {$dropped == 0} {
        error "read_extraction: no pad net found in the extraction"
    }
    puts "read_extraction: $dropped pad nets left at their pin loads"

    # The sign-off reads the one set of rules at the slow corner with 12% more
    # capacitance and at the fast corner with 12% less, through the SPEF's
    # unit.  At R010 a lane path that this repair left at +0.51 ns on the
    # nominal wires read +0.009 ns at sign-off.
    set channel [open $spef]
    set text [read $channel]
    close $channel
    if {[regexp -all -line {^\*C_UNIT 1 PF$} $text] != 1} {
        error "read_extraction: $spef has no single capacitance unit of 1 PF"
    }
    foreach corner $corners {
        set scale [dict get {slow 1.12 fast 0.88} $corner]
        set channel [open $spef.$corner w]
        puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
        close $channel
        read_spef -corner $corner $spef.$corner
    }
}
