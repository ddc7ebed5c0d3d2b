# =============================================================================
# closing.mk
# Flow settings from scan stitching to the timing repair after the tree
# =============================================================================

include $(dir $(DESIGN_CONFIG))config.mk

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at the fast one
export CORNERS                = slow fast

# -----------------------------------------------------------------------------
# Scan stitching and detailed placement
# -----------------------------------------------------------------------------

export PRE_RESIZE_TCL         = $(DESIGN_DIR)/pre_resize.tcl
export SCAN_STITCH_TCL        = $(wildcard $(DESIGN_DIR)/scan_stitch.tcl)
export CHAIN_MAP_FILE         = $(WORK_HOME)/../chain_map.txt

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The flow constraints hold every mode at once, with the scan clocks and the
# scan enable free, so that the tree covers the scan clocks too
export FLOW_SDC_FILE          = $(DESIGN_DIR)/../constraints/volans_flow.sdc

# Liberty's fanout limit of 8 binds the clock nets too, and CTS_ARGS stands
# in for the separate settings
export CTS_ARGS               = -sink_clustering_size 8 -max_skew 0.35 -apply_ndr none

# -----------------------------------------------------------------------------
# Timing repair after the tree
# -----------------------------------------------------------------------------

# Port budgets count from the clock's edge at the pad, so the delay of the
# tree enters the port paths, and the repair runs in a hook that propagates
# the clocks through the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(DESIGN_DIR)/post_cts.tcl

export SETUP_SLACK_MARGIN     = 0.10
export HOLD_SLACK_MARGIN      = 0.10
export TNS_END_PERCENT        = 100
export SKIP_REPORT_METRICS    = 1
