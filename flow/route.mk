# =============================================================================
# route.mk
# Flow settings from global routing to the final database
# =============================================================================

include $(dir $(DESIGN_CONFIG))closing.mk

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------

# Layer adjustments are set here and not at the floorplan, where the placer
# would read them too and inflate the cells
export PRE_GLOBAL_ROUTE_TCL         = $(DESIGN_DIR)/pre_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 1

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------

export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Repair on extracted wires needs room in the rows, so fill cells follow it
export POST_DETAIL_ROUTE_TCL        = $(DESIGN_DIR)/post_route.tcl

# Decap cells break the kit's rule M1.b, so the rows get plain fill cells
export FILL_CELLS                   = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# -----------------------------------------------------------------------------
# Final database
# -----------------------------------------------------------------------------

# Metal fill and the seal ring go into the GDS alone, and sign-off measures
# the supply drop, so the final report runs neither
export USE_FILL                     = 0
export PWR_NETS_VOLTAGES            =
export GND_NETS_VOLTAGES            =

# Global routing weighs every net by congestion alone: weighted by slack, the
# critical nets kept the direct ways round the macro corners and left those
# edges over capacity (run R013).  Repair after it still times every path.
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
                                      -critical_nets_percentage 0
