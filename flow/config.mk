# =============================================================================
# config.mk
# Flow settings of the Volans-TTE chip
# =============================================================================

export DESIGN_NAME            = volans_chip
export DESIGN_NICKNAME        = volans
export PLATFORM               = ihp-sg13g2
export NUM_CORES              = 8

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export SDC_FILE               = $(DESIGN_DIR)/../constraints/volans_func.sdc

# -----------------------------------------------------------------------------
# Macros, pads and the slow corner
# -----------------------------------------------------------------------------

export ADDITIONAL_LEFS        = $(foreach size,512x64 64x64 512x32 256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)
export ADDITIONAL_SLOW_LIBS   = $(foreach size,512x64 64x64 512x32 256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS   = $(foreach size,512x64 64x64 512x32 256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS    = $(foreach size,512x64 64x64 512x32 256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_typ_1p20V_25C.lib)
export ADDITIONAL_GDS         = $(foreach size,512x64 64x64 512x32 256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_$(size)_c2_bm_bist.gds)
export LIB_FILES              = $(SLOW_LIB_FILES)

# Pads and clock gates go only where the RTL puts them
export DONT_USE_CELLS         = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
export DONT_BUFFER_PORTS      = 1

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL      = $(DESIGN_DIR)/outline.tcl
export FOOTPRINT_TCL          = $(DESIGN_DIR)/pads.tcl
export POST_FLOORPLAN_TCL     = $(DESIGN_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL    = $(DESIGN_DIR)/macros.tcl
export PDN_TCL                = $(DESIGN_DIR)/pdn.tcl
export TAPCELL_TCL            = $(DESIGN_DIR)/rows.tcl
export POST_PDN_TCL           = $(DESIGN_DIR)/supply_checks.tcl
export MACRO_PLACE_HALO       = 10 40
export REMOVE_ABC_BUFFERS     = 1

export MAKE_TRACKS            = $(DESIGN_DIR)/tracks.tcl

export MIN_ROUTING_LAYER      = Metal1
export MAX_ROUTING_LAYER      = TopMetal2

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(DESIGN_DIR)/post_place.tcl
# Global placement spreads the cells until 5% of their area lies in
# overfull bins, not the stock 10%: at global route that took setup from
# +0.53 to +1.06 ns for the same overflow (run R013)
export GLOBAL_PLACEMENT_ARGS  = -overflow 0.05
