# =============================================================================
# views.mk
# Hand-off views of the Volans-TTE chip from the final layout
# =============================================================================

# The inputs default to the final build; VIEWS_DEF, VIEWS_GDS and
# VIEWS_CHAIN_MAP name another layout, and VIEWS and VIEWS_WORK other folders
VIEWS_DEF         := $(BUILD)/final.def
VIEWS_GDS         := $(BUILD)/final.gds
VIEWS_CHAIN_MAP   := $(BUILD)/chain_map.txt
VIEWS             := $(BUILD)/views
VIEWS_WORK        := $(BUILD)/views_work
VIEWS_THREADS     := 2
VIEWS_TIMEOUT     := 900

# Results repeat only at a fixed thread count, so the views take their own
VIEWS_PNR      = timeout $(VIEWS_TIMEOUT) $(let THREADS,$(VIEWS_THREADS),$(PNR_SCRIPT))
VIEWS_OPENROAD = timeout $(VIEWS_TIMEOUT) $(OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_ENV      = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_SIZES="$(SRAM_SIZES)" DEF_FILE=$(VIEWS_DEF)
VIEWS_COMMON  := flow/views/common.tcl
# usage: $(call views_log,NAME,OUTPUTS) after a command; keeps its output,
# and on a failure shows the end of it and removes the outputs
views_log      = > $(VIEWS_WORK)/$(1).log 2>&1 || { tail -20 $(VIEWS_WORK)/$(1).log; rm -f $(2); exit 1; }

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

# Cells, pads and macros of each corner, and its extraction corner
VIEWS_CORNERS          := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_IO_DIR           := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io

VIEWS_PADS_slow_1p08V_125C  := slow_1p08V_3p0V_125C
VIEWS_SRAMS_slow_1p08V_125C := slow_1p08V_125C
VIEWS_RC_slow_1p08V_125C    := max

VIEWS_PADS_typ_1p20V_25C    := typ_1p2V_3p3V_25C
VIEWS_SRAMS_typ_1p20V_25C   := typ_1p20V_25C
VIEWS_RC_typ_1p20V_25C      := nom

VIEWS_PADS_fast_1p32V_m40C  := fast_1p32V_3p6V_m40C
VIEWS_SRAMS_fast_1p32V_m40C := fast_1p32V_m55C
VIEWS_RC_fast_1p32V_m40C    := min

# Capacitance of the maximum and minimum extraction against the nominal one
VIEWS_RC_SCALES := max 1.12 min 0.88

# usage: $(call views_libs,CORNER)
views_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(VIEWS_IO_DIR)/lib/sg13g2_io_$(VIEWS_PADS_$(1)).lib \
             $(foreach size,$(SRAM_SIZES),$(SRAM_DIR)/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_$(VIEWS_SRAMS_$(1)).lib)
# usage: $(call views_corner_env,CORNER); libraries and wires of one corner
views_corner_env = CORNER=$(1) LIB_FILES="$(call views_libs,$(1))" SPEF_FILE=$(VIEWS)/volans_$(VIEWS_RC_$(1)).spef

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

VIEWS_TIMING_MODES   := func shift
VIEWS_TIMING_CORNERS := slow_1p08V_125C fast_1p32V_m40C

VIEWS_NETLISTS := $(VIEWS)/volans.v $(VIEWS)/volans_physical.v
VIEWS_SPEFS    := $(VIEWS)/volans_nom.spef $(VIEWS)/volans_max.spef $(VIEWS)/volans_min.spef
VIEWS_SDCS     := $(foreach mode,$(MODES),$(VIEWS)/volans_$(mode).sdc)
VIEWS_MODELS   := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/volans_$(corner).lib)
VIEWS_TIMING   := $(foreach mode,$(VIEWS_TIMING_MODES),$(foreach corner,$(VIEWS_TIMING_CORNERS),$(VIEWS)/timing_$(mode)_$(corner).rpt))
VIEWS_IR       := $(VIEWS)/ir_func.rpt $(VIEWS)/ir_shift.rpt
VIEWS_FILES    := $(VIEWS)/volans.gds $(VIEWS_NETLISTS) $(VIEWS_SPEFS) $(VIEWS_SDCS) $(VIEWS)/volans.lef \
                  $(VIEWS_MODELS) $(VIEWS)/volans_pads.txt $(VIEWS)/volans_chains.txt $(VIEWS_TIMING) $(VIEWS_IR)

# A layout with spare cells also gets their map
VIEWS_SPARES   :=
ifneq ($(VIEWS_SPARES),)
VIEWS_FILES    += $(VIEWS)/volans_spares.txt
endif

.PHONY: views views-cases
views: $(VIEWS_FILES)

$(VIEWS)/volans.gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_NETLISTS) &: $(VIEWS_DEF) flow/views/netlists.tcl $(VIEWS_COMMON)
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	$(VIEWS_ENV) NETLIST_FILE=$(VIEWS)/volans.v PHYSICAL_NETLIST_FILE=$(VIEWS)/volans_physical.v \
	    $(VIEWS_PNR) flow/views/netlists.tcl $(call views_log,netlists,$(VIEWS_NETLISTS))
	grep "^netlist " $(VIEWS_WORK)/netlists.log

# Extraction runs in OpenROAD, as in the sign-off.  Its nets that reach a bond
# pad hold no wire, so every SPEF is written whole.
$(VIEWS_SPEFS) &: $(VIEWS_DEF) flow/views/parasitics.tcl $(VIEWS_COMMON)
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	$(VIEWS_ENV) SPEF_DIR=$(VIEWS) RC_SCALES="$(VIEWS_RC_SCALES)" \
	    $(VIEWS_OPENROAD) flow/views/parasitics.tcl $(call views_log,parasitics,$(VIEWS_SPEFS))
	grep -E "^(corner|extraction)" $(VIEWS_WORK)/parasitics.log

# The constraints of each mode as its sign-off reads them.  Where the macros
# are idle in test mode (VIEWS_MACROS_IDLE), the shift view opens with that
# setting, which leaves out the bound on the macro inputs.
VIEWS_MACROS_IDLE :=
VIEWS_SDC_func     = constraints/volans_func.sdc
VIEWS_SDC_shift    = $(if $(VIEWS_MACROS_IDLE),constraints/volans_shift_idle_macros.sdc) constraints/volans_shift.sdc
VIEWS_SDC_capture  = constraints/volans_capture.sdc

$(VIEWS)/volans_%.sdc: $(MODE_SDCS) constraints/volans_shift_idle_macros.sdc FORCE
	mkdir -p $(@D)
	cat $(VIEWS_SDC_$*) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS)/volans.lef: $(VIEWS_DEF) flow/views/abstract.tcl $(VIEWS_COMMON)
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	$(VIEWS_ENV) LEF_FILE=$@ $(VIEWS_PNR) flow/views/abstract.tcl $(call views_log,abstract,$@)
	grep "^abstract" $(VIEWS_WORK)/abstract.log

# -----------------------------------------------------------------------------
# Timing models
# -----------------------------------------------------------------------------

# The functional constraints without their driving cells
$(VIEWS_WORK)/volans_func_model.sdc: $(FUNC_SDC)
	mkdir -p $(@D)
	grep -q '^ *set_driving_cell' $<
	grep -v '^ *set_driving_cell' $< > $@
	! grep -n 'set_driving_cell' $@

$(VIEWS)/volans_%.lib: $(VIEWS_DEF) $(VIEWS_SPEFS) $(VIEWS_WORK)/volans_func_model.sdc flow/views/timing_model.tcl $(VIEWS_COMMON)
	$(VIEWS_ENV) $(call views_corner_env,$*) SDC_FILES=$(VIEWS_WORK)/volans_func_model.sdc LIB_FILE=$@ \
	    $(VIEWS_PNR) flow/views/timing_model.tcl $(call views_log,model_$*,$@)
	grep "^timing model" $(VIEWS_WORK)/model_$*.log

# -----------------------------------------------------------------------------
# Pad and chain maps
# -----------------------------------------------------------------------------

$(VIEWS)/volans_pads.txt: $(VIEWS_DEF) flow/views/pad_map.tcl flow/targets.tcl $(VIEWS_COMMON)
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	$(VIEWS_ENV) PAD_TARGETS=flow/targets.tcl PAD_MAP_FILE=$@ \
	    $(VIEWS_PNR) flow/views/pad_map.tcl $(call views_log,pad_map,$@)
	grep "^pad map" $(VIEWS_WORK)/pad_map.log

# The scan stage writes the stitching's chain map beside its database
$(BUILD)/chain_map.txt: | $(BUILD)/final.def
	test -s $@

$(VIEWS)/volans_chains.txt: $(VIEWS_DEF) $(VIEWS_CHAIN_MAP) flow/views/chain_map.tcl $(VIEWS_COMMON)
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	$(VIEWS_ENV) CHAIN_MAP_FILE=$(VIEWS_CHAIN_MAP) CHAIN_VIEW_FILE=$@ \
	    $(VIEWS_PNR) flow/views/chain_map.tcl $(call views_log,chain_map,$@)
	grep "^chain " $(VIEWS_WORK)/chain_map.log

$(VIEWS)/volans_spares.txt: $(VIEWS_DEF) flow/views/spare_map.tcl $(VIEWS_COMMON)
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	$(VIEWS_ENV) SPARE_MAP_FILE=$@ $(VIEWS_PNR) flow/views/spare_map.tcl $(call views_log,spare_map,$@)
	grep "^spare map" $(VIEWS_WORK)/spare_map.log

# -----------------------------------------------------------------------------
# Timing and IR drop reports
# -----------------------------------------------------------------------------

# One mode and one corner a session, with the mode's own constraints
# usage: $(call views_mode,MODE_CORNER) and $(call views_corner,MODE_CORNER)
views_mode   = $(firstword $(subst _, ,$(1)))
views_corner = $(patsubst $(call views_mode,$(1))_%,%,$(1))

$(VIEWS)/timing_%.rpt: $(VIEWS_DEF) $(VIEWS_SPEFS) $(VIEWS_SDCS) flow/views/timing.tcl $(VIEWS_COMMON)
	$(VIEWS_ENV) $(call views_corner_env,$(call views_corner,$*)) MODE=$(call views_mode,$*) \
	    SDC_FILES=$(VIEWS)/volans_$(call views_mode,$*).sdc REPORT_FILE=$@ \
	    $(VIEWS_PNR) flow/views/timing.tcl $(call views_log,timing_$*,$@)
	grep -E "^(setup|hold) " $(VIEWS_WORK)/timing_$*.log

# The grid at the typical corner.  Functional mode is analysed at 1.25 times
# the workload's power at sign-off (48.29 mW in runs R007 and R009), spread
# over the cells as the timer's own activity spreads it, since no simulated
# activity of the workload is at hand here.  Shift has every scan flop
# toggling at each edge of its group clock.
VIEWS_WORKLOAD_MW := 48.29
VIEWS_SUPPLY_PADS := VDD sg13g2_IOPadVdd vdd VSS sg13g2_IOPadVss vss
VIEWS_IR_func     := TOGGLE_RATE=0.1 POWER_SCALE=1.25 POWER_MW=$(VIEWS_WORKLOAD_MW)
VIEWS_IR_shift    := TOGGLE_RATE=1.0 POWER_SCALE=1 POWER_MW=

$(VIEWS)/ir_%.rpt: $(VIEWS_DEF) $(VIEWS_SPEFS) $(VIEWS_SDCS) flow/views/ir_drop.tcl $(VIEWS_COMMON)
	$(VIEWS_ENV) $(call views_corner_env,typ_1p20V_25C) MODE=$* SDC_FILES=$(VIEWS)/volans_$*.sdc \
	    IR_WORK=$(VIEWS_WORK)/ir SUPPLY_VOLTAGE=1.2 SUPPLY_PADS="$(VIEWS_SUPPLY_PADS)" $(VIEWS_IR_$*) REPORT_FILE=$@ \
	    $(VIEWS_PNR) flow/views/ir_drop.tcl $(call views_log,ir_$*,$@)
	grep -E "^(mode|VDD|VSS) " $(VIEWS_WORK)/ir_$*.log

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

# Both must fail: two flops of chain 5 swapped in the chain map, and two
# pads of the north side swapped in the floorplan's pad map
views-cases: $(VIEWS_DEF) $(VIEWS_CHAIN_MAP)
	mkdir -p $(VIEWS_WORK)/cases
	tclsh tests/cases/views/swapped_flops.tcl $(VIEWS_CHAIN_MAP) $(VIEWS_WORK)/cases/chain_map.txt
	! $(VIEWS_ENV) CHAIN_MAP_FILE=$(VIEWS_WORK)/cases/chain_map.txt CHAIN_VIEW_FILE=$(VIEWS_WORK)/cases/chains.txt \
	    $(VIEWS_PNR) flow/views/chain_map.tcl > $(VIEWS_WORK)/cases/chain_map.log 2>&1
	grep -m1 "FLW-0257" $(VIEWS_WORK)/cases/chain_map.log
	! $(VIEWS_ENV) PAD_TARGETS=tests/cases/views/swapped_pads.tcl PAD_MAP_FILE=$(VIEWS_WORK)/cases/pads.txt \
	    $(VIEWS_PNR) flow/views/pad_map.tcl > $(VIEWS_WORK)/cases/pad_map.log 2>&1
	grep -m1 -o "FLW-0243.\{0,60\}" $(VIEWS_WORK)/cases/pad_map.log
