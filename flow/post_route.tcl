# =============================================================================
# post_route.tcl
# Slew and hold repair on the extracted routes
# =============================================================================

# Detailed routing takes a few nets round crowded spots.  Weak drivers on
# those nets went 13 ps over the slew limit and cost a lane's code generator
# 0.24 ns of setup (a nand2_1 into 190 fF), and hold into the macros missed by
# 30 ps at sign-off where the estimates had kept 0.1 ns.  One round on the
# extracted wires mends all three before the rows are filled.  The slew
# margin of 15% covers the gap between this timer and sign-off's (at 5% two
# pins still read 13 ps over the 2.507 ns limit at sign-off).  The wires are
# read at the sign-off's corner scaling, and the setup margin of 0.5 ns is
# kept from the runs that read them nominal (a lane path at +0.23 ns here
# was -0.237 ns at sign-off).

# Extraction reaches the timer only through a SPEF file, read for each corner
source [file join [file dirname [info script]] extraction.tcl]
set repair_spef $::env(RESULTS_DIR)/5_2_route_repair.spef

extract_parasitics -ext_model_file $::env(RCX_RULES)
read_extraction $repair_spef $::env(CORNERS)
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# -----------------------------------------------------------------------------
# Repair and incremental routing
# -----------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.5 -skip_pin_swap
repair_timing -hold -hold_margin 0.05

# The router counts none of a macro pin's own metal, while the sign-off adds
# the SRAM's internal Metal2 to the pin's ratio.  A net into a macro can pass
# here and fail there: lane 7's A_BIST_ADDR[2] read 228.8 against 200 at
# R010, with 74.1 here.  Each such pin gets a diode just outside the macro's
# pin-edge halo, where detailed placement legalizes it.
source [file join [file dirname [info script]] targets.tcl]
set antenna_pins {
    u_core.gen_lane\[7\].u_lane.u_state_ram.u_sram A_BIST_ADDR[2]
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
foreach {macro pin} $antenna_pins {
    set inst [$block findInst $macro]
    if {$inst eq "NULL"} {
        utl::error FLW 270 "no macro $macro"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 271 "no net on $macro/$pin"
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set box [$inst getBBox]
    set reach [expr {round(($::volans_pin_halo_um + 2.0) * $dbu)}]
    set y [expr {[$inst getOrient] eq "MX" ? [$box yMax] + $reach : [$box yMin] - $reach}]
    incr diode_count
    set diode [odb::dbInst_create $block $diode_master antenna_macro_$diode_count]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    puts "antenna diode [$diode getName] on [[$iterm getNet] getName] at $macro/$pin"
}
global_connect

detailed_placement
check_placement
global_route -end_incremental
detailed_route {*}$::all_args
global_connect

# -----------------------------------------------------------------------------
# After repair
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
read_extraction $repair_spef $::env(CORNERS)
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
