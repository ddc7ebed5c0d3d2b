# =============================================================================
# Makefile
# Build of the Volans-TTE chip from the RTL to the GDS
# =============================================================================

include tools/tools.mk
include scripts/checks/checks.mk

.DEFAULT_GOAL := all

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec

BUILD     := build/volans
ORFS_WORK := $(BUILD)/orfs
RESULTS   := $(ORFS_WORK)/results/ihp-sg13g2/volans/base
STAMPS    := $(BUILD)/stamps
REPORTS   := $(BUILD)/reports

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
$(error design.json lists no RTL files)
endif

FUNC_SDC  := constraints/volans_func.sdc
FLOW_SDC  := constraints/volans_flow.sdc
MODES     := func shift capture
MODE_SDCS := $(foreach mode,$(MODES),constraints/volans_$(mode).sdc)

FLOORPLAN_SCRIPTS := flow/config.mk flow/targets.tcl flow/outline.tcl flow/pads.tcl flow/post_floorplan.tcl \
                     flow/scan_swap.tcl flow/macros.tcl flow/rows.tcl flow/pdn.tcl flow/tracks.tcl flow/supply_checks.tcl flow/constraint_checks.tcl
PLACE_SCRIPTS     := flow/config.mk flow/post_place.tcl flow/constraint_checks.tcl flow/placed_report.tcl
SCAN_SCRIPTS      := flow/config.mk flow/closing.mk flow/pre_resize.tcl $(wildcard flow/scan_stitch.tcl)
CTS_SCRIPTS       := flow/config.mk flow/closing.mk flow/post_cts.tcl flow/scan_clock_balance.tcl $(FLOW_SDC)
GRT_SCRIPTS       := flow/config.mk flow/closing.mk flow/route.mk flow/pre_global_route.tcl
ROUTE_SCRIPTS     := flow/config.mk flow/closing.mk flow/route.mk flow/post_route.tcl flow/extraction.tcl flow/targets.tcl $(ROUTE_RULE_FILES)
FINAL_SCRIPTS     := flow/config.mk flow/closing.mk flow/route.mk

PNR_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
            $(foreach size,$(SRAM_SIZES),$(SRAM_DIR)/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
PNR_FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
            $(foreach size,$(SRAM_SIZES),$(SRAM_DIR)/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_fast_1p32V_m55C.lib)
LOGS := $(ORFS_WORK)/logs/ihp-sg13g2/volans/base

# usage: $(call mode_timing,ODB,PARASITICS,REPORT_STEM); one report a mode
define mode_timing
	mkdir -p $(dir $(3))
	for mode in $(MODES); do \
	    MODE=$$mode SDC_FILES=constraints/volans_$$mode.sdc ODB_FILE=$(1) PARASITICS=$(2) \
	    SLOW_LIB_FILES="$(PNR_LIBS)" FAST_LIB_FILES="$(PNR_FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_SCRIPT) flow/mode_timing.tcl > $(3)_$$mode.rpt 2>&1 & done; wait
	grep -h "^mode " $(foreach mode,$(MODES),$(3)_$(mode).rpt)
endef

.PHONY: all synth floorplan place scan cts grt route gds final signoff-slack signoff early equivalence check-floorplan picture clean FORCE
all: place picture check-floorplan equivalence early final

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stamp holds the hashes of a stage's input files and the text of its
# command.  It is rewritten only when these change, so a stage is redone for
# new content and never for a new date alone.
define write_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $(notdir $@): inputs changed"; fi
endef

$(STAMPS)/synth.sha: $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) FORCE
	$(call write_stamp,$(SYNTH_CMD))

$(STAMPS)/floorplan.sha: $(BUILD)/synth/volans.v $(FUNC_SDC) $(FLOORPLAN_SCRIPTS) FORCE
	$(call write_stamp,$(ORFS_CMD))

$(STAMPS)/place.sha: $(RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS) FORCE
	$(call write_stamp,$(ORFS_CMD) $(PNR_SCRIPT))

$(STAMPS)/scan.sha: $(RESULTS)/3_3_place_gp.odb $(SCAN_SCRIPTS) FORCE
	$(call write_stamp,$(ORFS_CLOSING_CMD))

$(STAMPS)/cts.sha: $(RESULTS)/3_place.odb $(CTS_SCRIPTS) FORCE
	$(call write_stamp,$(ORFS_CLOSING_CMD))

$(STAMPS)/grt.sha: $(RESULTS)/4_cts.odb $(GRT_SCRIPTS) FORCE
	$(call write_stamp,$(ORFS_ROUTE_CMD))

$(STAMPS)/route.sha: $(RESULTS)/5_1_grt.odb $(ROUTE_SCRIPTS) FORCE
	$(call write_stamp,$(ORFS_ROUTE_CMD))

$(STAMPS)/final.sha: $(RESULTS)/5_route.odb $(FINAL_SCRIPTS) FORCE
	$(call write_stamp,$(ORFS_ROUTE_CMD))

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synth: $(BUILD)/synth/volans.v

$(BUILD)/synth/volans.v: $(STAMPS)/synth.sha
	rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth
	$(SYNTH_CMD) $(BUILD)/synth $(FUNC_SDC) $(RTL_FILES) > $(BUILD)/synth/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	cp $(BUILD)/synth/volans.v $(BUILD)/synth.v
	grep -E "^(cells|registers|area|worst slack|total negative slack) " $(BUILD)/synth/synth.log

# -----------------------------------------------------------------------------
# Floorplan: outline, pads, scan swap, macros and power grid
# -----------------------------------------------------------------------------

floorplan: $(BUILD)/floorplan.def

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	rm -rf $(ORFS_WORK) && mkdir -p $(RESULTS)
	cp $(BUILD)/synth/volans.v $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS_CMD) do-1_synth do-floorplan
	$(call check_sdc_log,$(ORFS_WORK)/logs/ihp-sg13g2/volans/base/1_synth.log $(ORFS_WORK)/logs/ihp-sg13g2/volans/base/2_1_floorplan.log)

$(BUILD)/floorplan.def: $(RESULTS)/2_floorplan.odb
	for stage in 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn; do \
	    ODB_FILE=$(RESULTS)/$$stage.odb DEF_FILE=$(BUILD)/stages/$$stage.def $(PNR_SCRIPT) flow/write_def.tcl > /dev/null; done
	cp $(BUILD)/stages/2_4_floorplan_pdn.def $@

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

place: $(BUILD)/placed.def $(REPORTS)/placed_timing.rpt

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/place.sha
	rm -f $(RESULTS)/3_*
	$(ORFS_CMD) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(BUILD)/placed.def $(REPORTS)/placed_timing.rpt &: $(RESULTS)/3_3_place_gp.odb
	mkdir -p $(REPORTS) $(BUILD)/stages
	ODB_FILE=$(RESULTS)/3_1_place_gp_skip_io.odb DEF_FILE=$(BUILD)/stages/3_1_place_gp_skip_io.def $(PNR_SCRIPT) flow/write_def.tcl > /dev/null
	ODB_FILE=$(RESULTS)/3_3_place_gp.odb DEF_FILE=$(BUILD)/stages/3_3_place_gp.def NETLIST_FILE=$(BUILD)/placed.v \
	    SDC_FILE=$(RESULTS)/2_floorplan.sdc LIB_FILES="$(PNR_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_SCRIPT) flow/placed_report.tcl > $(REPORTS)/placed_timing.rpt
	cp $(BUILD)/stages/3_3_place_gp.def $(BUILD)/placed.def
	grep -E "^(wns|tns|worst)" $(REPORTS)/placed_timing.rpt

# -----------------------------------------------------------------------------
# Scan stitching, repair of limits and detailed placement
# -----------------------------------------------------------------------------

scan: $(BUILD)/scan.def

$(RESULTS)/3_place.odb: $(STAMPS)/scan.sha
	rm -f $(RESULTS)/3_4_* $(RESULTS)/3_5_* $(RESULTS)/3_place.*
	$(ORFS_CLOSING_CMD) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	grep -E "Placement violations|Instance count|Scan" $(LOGS)/3_4_place_resized.log $(LOGS)/3_5_place_dp.log || true

$(BUILD)/scan.def: $(RESULTS)/3_place.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR_SCRIPT) flow/write_def.tcl > /dev/null

# -----------------------------------------------------------------------------
# Clock trees and timing repair
# -----------------------------------------------------------------------------

cts: $(BUILD)/cts.def $(REPORTS)/cts_func.rpt

# From here on the stages read the flow constraints, which hold every mode
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	rm -f $(RESULTS)/4_*
	cp $(FLOW_SDC) $(RESULTS)/3_place.sdc
	$(ORFS_CLOSING_CMD) do-4_1_cts do-4_cts
	$(call check_sdc_log,$(LOGS)/4_1_cts.log)

$(BUILD)/cts.def: $(RESULTS)/4_cts.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR_SCRIPT) flow/write_def.tcl > /dev/null

$(REPORTS)/cts_func.rpt: $(RESULTS)/4_cts.odb $(MODE_SDCS) flow/mode_timing.tcl
	mkdir -p $(REPORTS)
	$(call mode_timing,$<,placement,$(REPORTS)/cts)

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------

grt: $(BUILD)/grt.def $(REPORTS)/grt_func.rpt

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS_ROUTE_CMD) do-5_1_grt
	grep -E "GRT-0096|GRT-0018|Total|overflow" $(LOGS)/5_1_grt.log | tail -12 || true

$(BUILD)/grt.def: $(RESULTS)/5_1_grt.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR_SCRIPT) flow/write_def.tcl > /dev/null

$(REPORTS)/grt_func.rpt: $(RESULTS)/5_1_grt.odb $(MODE_SDCS) flow/mode_timing.tcl
	$(call mode_timing,$<,global_routing,$(REPORTS)/grt)

# -----------------------------------------------------------------------------
# Detailed routing, antenna repair and fill cells
# -----------------------------------------------------------------------------

route: $(BUILD)/route.def

$(RESULTS)/5_route.odb: $(STAMPS)/route.sha
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	$(ORFS_ROUTE_CMD) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	grep -E "DRT-9|violations|antenna" $(LOGS)/5_2_route.log | tail -8 || true

$(BUILD)/route.def: $(RESULTS)/5_route.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR_SCRIPT) flow/write_def.tcl > /dev/null

# -----------------------------------------------------------------------------
# Final database, seal ring, metal fill and GDS
# -----------------------------------------------------------------------------

gds: $(BUILD)/final.gds
final: $(BUILD)/final.gds $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.png $(REPORTS)/final_func.rpt

# The final DEF and netlist are written before extraction
$(RESULTS)/6_final.odb: $(STAMPS)/final.sha
	rm -f $(RESULTS)/6_*
	$(ORFS_ROUTE_CMD) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS_ROUTE_CMD) do-gds

$(BUILD)/final.def $(BUILD)/final.v &: $(RESULTS)/6_final.odb
	cp $(RESULTS)/6_final.def $(BUILD)/final.def
	cp $(RESULTS)/6_final.v $(BUILD)/final.v

# The kit's seal ring spans the die, and the flow's own tiles fill every
# layer inside it, since the kit's fill scripts take too long on this die.
# The seal ring cell takes its length along x and its width along y.
KIT_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts

$(BUILD)/final.gds: $(RESULTS)/6_final.odb flow/fill.py
	mkdir -p $(BUILD)/gds
	die=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000; exit}' $(RESULTS)/6_final.def); \
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$${die#* } -rd height=$${die% *} \
	    -rd input=$(RESULTS)/6_final.gds -rd output=$(BUILD)/gds/sealed.gds > $(BUILD)/gds/sealring.log 2>&1
	$(KIT_KLAYOUT) -r flow/fill.py -rd input=$(BUILD)/gds/sealed.gds -rd output=$@ > $(BUILD)/gds/fill.log 2>&1
	cat $(BUILD)/gds/fill.log

$(BUILD)/final.png: $(BUILD)/final.def flow/picture.tcl
	DEF_FILE=$(BUILD)/final.def IMAGE_FILE=$@ PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    $(PICTURE_CMD) flow/picture.tcl

$(REPORTS)/final_func.rpt: $(RESULTS)/6_final.odb $(MODE_SDCS) flow/mode_timing.tcl flow/extraction.tcl
	$(call mode_timing,$<,extraction,$(REPORTS)/final)

signoff-slack: $(BUILD)/final.def $(BUILD)/final.gds
	signoff run signoff/volans.toml --only slack,electrical --out build/signoff-slack -j $(THREADS)

# -----------------------------------------------------------------------------
# Picture and floorplan check
# -----------------------------------------------------------------------------

picture: $(BUILD)/placed.png

$(BUILD)/placed.png: $(BUILD)/placed.def flow/picture.tcl
	DEF_FILE=$(BUILD)/placed.def IMAGE_FILE=$@ PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    $(PICTURE_CMD) flow/picture.tcl

# FLOORPLAN_CASE=tests/cases/floorplan_flipped_macro.tcl shows the check failing
check-floorplan: $(BUILD)/placed.def scripts/check_floorplan.tcl flow/targets.tcl flow/config.mk
	DEF_FILE=$(BUILD)/placed.def FLOORPLAN_CASE=$(FLOORPLAN_CASE) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    $(PICTURE_CMD) scripts/check_floorplan.tcl

# -----------------------------------------------------------------------------
# Early sign-off and equivalence
# -----------------------------------------------------------------------------

early: $(BUILD)/placed.def $(MODE_SDCS)
	signoff run signoff/volans.toml -j $(THREADS) --out $(BUILD)/early --early $(BUILD)/placed.def

equivalence: $(BUILD)/equivalence/pass

$(BUILD)/equivalence/pass: $(BUILD)/placed.def $(BUILD)/synth/volans.v $(RTL_FILES) flow/pad_models.v tools/tools.mk
	rm -rf $(BUILD)/equivalence && mkdir -p $(BUILD)/equivalence/inputs
	$(REF_CMD) -o $(BUILD)/equivalence/inputs/ref.v $(RTL_FILES) > $(BUILD)/equivalence/ref.log 2>&1 \
	    || { tail -20 $(BUILD)/equivalence/ref.log; exit 1; }
	cp $(BUILD)/placed.v $(BUILD)/equivalence/inputs/placed.v
	cp flow/pad_models.v $(BUILD)/equivalence/inputs/pad_models.v
	cp -r $(BUILD)/synth/stages $(BUILD)/equivalence/inputs/stages
	for stage in $(BUILD)/equivalence/inputs/stages/*.v; do cat flow/pad_models.v >> $$stage; done
	$(file > $(BUILD)/equivalence_job.yaml,$(EQUIV_JOB))
	mv $(BUILD)/equivalence_job.yaml $(BUILD)/equivalence/job.yaml
	cd $(realpath $(BUILD))/equivalence && $(EQUIV_CMD) job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	tail -3 $(BUILD)/equivalence/run.log
	touch $@

clean:
	rm -rf $(BUILD)

# -----------------------------------------------------------------------------
# Shift paths between scan groups
# -----------------------------------------------------------------------------

# Reads the sign-off's own layout and extraction of a whole run, one corner a
# session; SIGNOFF_OUT names another run's folder and SHIFT_SDCS the shift
# constraints that its sign-off reads
SIGNOFF_OUT ?= build/signoff-full
SHIFT_SDCS  ?= constraints/volans_shift.sdc
MACROS_IDLE_SHIFT_SDCS := constraints/volans_shift_idle_macros.sdc constraints/volans_shift.sdc
CROSSING_LIBS_slow = $(PNR_LIBS)
CROSSING_LIBS_fast = $(PNR_FAST_LIBS)
CROSSING_SPEF_slow = slow_1p08V_125C
CROSSING_SPEF_fast = fast_1p32V_m40C

.PHONY: shift-crossings
shift-crossings:
	mkdir -p $(REPORTS)
	for corner in slow fast; do \
	    case $$corner in slow) libs="$(CROSSING_LIBS_slow)"; spef=$(CROSSING_SPEF_slow);; \
	                     fast) libs="$(CROSSING_LIBS_fast)"; spef=$(CROSSING_SPEF_fast);; esac; \
	    LIB_FILES="$$libs" ODB_FILE=$(SIGNOFF_OUT)/layout/final.odb SPEF_FILE=$(SIGNOFF_OUT)/parasitics/$$spef.spef \
	    SDC_FILES="$(SHIFT_SDCS)" $(OPENROAD) -no_init -threads 2 -exit scripts/timing/scan_crossings.tcl \
	        > $(REPORTS)/shift_crossings_$$corner.rpt 2>&1 & done; wait
	for corner in slow fast; do echo "corner $$corner"; grep -E "^(from|scan_clk)" $(REPORTS)/shift_crossings_$$corner.rpt \
	    | grep -v " - *0 " ; done

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

CI_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci function
ci: function eco4-function place picture check-floorplan equivalence early check-selftest

function:
	signoff run signoff/volans.toml -j $(THREADS) --out build/signoff-ci --only $(CI_CHECKS)

# -----------------------------------------------------------------------------
# Whole sign-off
# -----------------------------------------------------------------------------

# Every stage from the committed files to the GDS of release 1.6: release
# 1.1's layout, changes 1 to 3 each on the database of the one before,
# change 4 on release 1.4's and change 5 on release 1.5's.  The sign-off
# command, the own and scan checks, change 4's tests and the antenna ratios
# of the GDS then run on release 1.6.  Each part runs even when an earlier
# one fails, and the target fails if any did.
SCAN_MAKE := $(MAKE) --no-print-directory -f scripts/scan/scan.mk THREADS=$(THREADS)

# --record or --release for the sign-off command
SIGNOFF_FLAGS ?=

signoff: all
	$(MAKE) --no-print-directory eco5-signoff

# The sign-offs of releases 1.1 to 1.5, which release 1.6 does not need
.PHONY: signoff-earlier
signoff-earlier: all
	status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	signoff run signoff/volans.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff-full || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	$(MAKE) --no-print-directory check-mbist-sim CHECK_INPUT=$(BUILD)/final.v || status=1; \
	$(SCAN_MAKE) chain-balance scan-shift-sim scan-capture-sim || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory eco2-signoff || status=1; \
	$(MAKE) --no-print-directory eco3-signoff || status=1; \
	$(MAKE) --no-print-directory eco4-signoff || status=1; \
	exit $$status

# Hand-off views of the final layout
include flow/views.mk

# Functional change 1 on the release 1.1 database, change 2 on its own and
# the metal-only change 3 on that one
include eco/eco1.mk
include eco/eco2.mk
include eco/eco3.mk
include eco/eco3_bench.mk
include eco/eco3_tests.mk
include eco/eco4.mk
include eco/eco4_bench.mk
include eco/eco5.mk
