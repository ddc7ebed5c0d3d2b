# =============================================================================
# swapped_flops.tcl
# Chain map with two flops of chain 5 swapped
# =============================================================================

# usage: tclsh swapped_flops.tcl CHAIN_MAP COPY.  Flops 10 and 11 of chain 5
# change places in the copy, which the traced layout no longer matches.
lassign $argv source target
set channel [open $source]
set lines [split [read -nonewline $channel] \n]
close $channel

set chain -1
set places {}
set index 0
foreach line $lines {
    regexp {^chain (\d+) } $line -> chain
    if {$chain == 5 && [regexp {^flop (10|11) } $line]} {
        lappend places $index
    }
    incr index
}
if {[llength $places] != 2} {
    puts stderr "swapped_flops: $source has no flops 10 and 11 in chain 5"
    exit 1
}
lassign $places first second
set line [lindex $lines $first]
lset lines $first [lindex $lines $second]
lset lines $second $line
set channel [open $target w]
puts $channel [join $lines \n]
close $channel
