# =============================================================================
# pdn.tcl
# Power grid of the Volans-TTE chip
# =============================================================================

# The TopMetal1 straps' place is shared with the macro placement
source [file join [file dirname [info script]] targets.tcl]

# -----------------------------------------------------------------------------
# Supply connections
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core ring and mesh
# -----------------------------------------------------------------------------

# The ring on TopMetal1 and TopMetal2 takes the supply from the core supply
# pads on all four sides.  Its 10 um TopMetal2 lines stand 5 um apart, as the
# kit's rule TM2.bR asks of lines wider than 5 um over a parallel run of more
# than 50 um; the detailed router holds that rule (flow/topmetal2_rules.lef)
# and counted the former 3 um as two violations it could not mend.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings {3.0 5.0} \
    -core_offsets 6.0 -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -pitch 7.56 -offset 0 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $::volans_strap_width_um -pitch $::volans_strap_pitch_um \
    -offset $::volans_strap_offset_um -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 2.2  -pitch 75.6 -offset 13.6 -extend_to_core_ring

# Each rail meets a strap through a stack of single-column vias: a rail
# crossing carries a few microamperes, and a stack as wide as the strap would
# take five Metal2 and Metal4 tracks at every strap, a third of the vertical
# room of a gcell column
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 1
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# -----------------------------------------------------------------------------
# SRAM macros
# -----------------------------------------------------------------------------

# The macros bring VDD!, VDDARRAY! and VSS! up on Metal4, upright where the
# macro stands unturned; Metal5 straps cross them and reach the TopMetal1
# mesh above
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_*} -orient {R0 MX R180 MY} \
    -grid_over_boundary -halo {10 10 10 10} -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# Turned a quarter, a macro's supply pins run east to west, along where
# Metal5 straps would run: TopMetal1 straps cross them instead, VDD and VSS
# in turn 22.8 um apart, and join the TopMetal2 mesh.  VDD! lies only on the
# 38.8 um beside the signal pins, where one VDD strap crosses each of its
# pins; VDDARRAY! meets three and VSS! five.  Vias of two by two cuts leave
# Metal5 over the macro to the wires that cross it.
define_pdn_grid -name sram_turned_grid -macro -cells {RM_IHPSG13_1P_*} -orient {R90 R270 MXR90 MYR90} \
    -grid_over_boundary -halo {10 10 10 10} -voltage_domains CORE
add_pdn_stripe -grid sram_turned_grid -layer TopMetal1 -width 2.2 -pitch 45.6 -offset 5.0
add_pdn_connect -grid sram_turned_grid -layers {Metal4 TopMetal1} -max_rows 2 -max_columns 2
add_pdn_connect -grid sram_turned_grid -layers {TopMetal1 TopMetal2}
