# =============================================================================
# eco2.mk
# Functional change 2 on the routed database of release 1.2
# =============================================================================

ECO2          := build/volans_eco2
ECO2_SRC      := $(ECO2)/src
ECO2_WORK     := $(ECO2)/orfs
ECO2_RESULTS  := $(ECO2_WORK)/results/ihp-sg13g2/volans/base
ECO2_REPORTS  := $(ECO2)/reports
ECO2_STAMPS   := $(ECO2)/stamps
ECO2_PATCHES  := $(ECO_PATCHES) eco/volans_eco2_rtl.patch eco/volans_eco2_bench.patch
ECO2_DESIGN   := eco/volans_eco2.json
ECO2_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["files"]))' 2>/dev/null)
ifeq ($(strip $(ECO2_RTL)),)
$(error $(ECO2_DESIGN) lists no RTL files)
endif

.PHONY: eco2-source eco2-function eco2-mutants

# -----------------------------------------------------------------------------
# Patched copy of the sources
# -----------------------------------------------------------------------------

# Release 1.2's patches first, then the change's own
eco2-source: $(ECO2_SRC)/applied

$(ECO2_STAMPS)/source.sha: $(ECO2_PATCHES) $(RTL_FILES) $(wildcard model/*.sv tb/*.sv) FORCE
	$(call write_stamp,patch -p1)

$(ECO2_SRC)/applied: $(ECO2_STAMPS)/source.sha
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r rtl model tb $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2_SRC) < $$patch; done
	! find $(ECO2_SRC) -name '*.orig' -o -name '*.rej' | grep .
	touch $@

$(ECO2_RTL): $(ECO2_SRC)/applied

eco2-function: eco2-source
	signoff run signoff/volans_eco2.toml -j $(THREADS) --out build/signoff-eco2-ci --only lock,design,bench

# Mutant draw on the units that the change touches
eco2-mutants: eco2-source
	signoff run signoff/volans_eco2_draw.toml -j $(THREADS) --out build/signoff-eco2-draw --only mutants

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL with the release's script and settings
# -----------------------------------------------------------------------------

.PHONY: eco2-synth
eco2-synth: $(ECO2)/synth.v

$(ECO2_STAMPS)/synth.sha: $(ECO2_RTL) $(FUNC_SDC) $(SYNTH_SCRIPT) FORCE
	$(call write_stamp,$(SYNTH_CMD))

$(ECO2)/synth.v: $(ECO2_STAMPS)/synth.sha
	rm -rf $(ECO2)/synth && mkdir -p $(ECO2)/synth
	$(SYNTH_CMD) $(ECO2)/synth $(FUNC_SDC) $(ECO2_RTL) > $(ECO2)/synth/synth.log 2>&1 \
	    || { tail -20 $(ECO2)/synth/synth.log; exit 1; }
	cp $(ECO2)/synth/volans.v $@
	grep -E "^(cells|registers|area|worst slack) " $(ECO2)/synth/synth.log

# -----------------------------------------------------------------------------
# Changed endpoints and their cones
# -----------------------------------------------------------------------------

# As for change 1, the equivalence tool names each register data input and
# macro input pin that differs between release 1.2's netlist and the new one
$(ECO2)/diff/failing.json: $(ECO)/synth.v $(ECO2)/synth.v flow/pad_models.v $(BUILD)/equivalence/pass tools/tools.mk
	rm -rf $(ECO2)/diff && mkdir -p $(ECO2)/diff/inputs
	cp $(ECO)/synth.v $(ECO2)/diff/inputs/old.v
	cp $(ECO2)/synth.v $(ECO2)/diff/inputs/new.v
	cp $(BUILD)/equivalence/inputs/ref.v.boxes flow/pad_models.v $(ECO2)/diff/inputs/
	$(file > $(ECO2)/diff_job.yaml,$(ECO2_DIFF_JOB))
	mv $(ECO2)/diff_job.yaml $(ECO2)/diff/job.yaml
	cd $(realpath $(ECO2))/diff && { $(EQUIV_CMD) job.yaml > run.log 2>&1 && echo 0 > exit_code || echo $$? > exit_code; }
	grep -qx '[12]' $(ECO2)/diff/exit_code || { tail -20 $(ECO2)/diff/run.log; exit 1; }
	cp $(ECO2)/diff/report.json $@
	grep -E "points that differ|without partner" $(ECO2)/diff/run.log | cut -c1-200

ECO2_LOGS     := $(ECO2_WORK)/logs/ihp-sg13g2/volans/base
ECO2_SCRIPTS  := eco/eco2_stage.tcl eco/eco_edit.tcl eco/eco_place.tcl eco/spare_cells.tcl flow/targets.tcl \
                 flow/config.mk flow/closing.mk flow/route.mk $(ROUTE_RULE_FILES)
ECO2_ORFS_CMD  = $(ORFS_ROUTE_CMD) WORK_HOME=$(abspath $(ECO2_WORK))
SPARE_PITCH_UM := 250

$(ECO2)/cones.tcl $(ECO2)/cones.txt &: $(ECO2)/synth.v $(ECO2)/diff/failing.json $(ECO)/final.v eco/cone_patch.py eco/eco2.mk
	python3 eco/cone_patch.py $(ECO)/final.v $(ECO2)/synth.v $(ECO_LIBS) --failing $(ECO2)/diff/failing.json \
	    --start $(ECO)/final.v --layout-old --prefix eco2_ --tcl $(ECO2)/cones.tcl --report $(ECO2)/cones.txt | head -8

# -----------------------------------------------------------------------------
# The change and the spares on the routed database
# -----------------------------------------------------------------------------

$(ECO2_STAMPS)/stage.sha: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.sdc $(ECO2)/cones.tcl $(ECO2_SCRIPTS) FORCE
	$(call write_stamp,$(ECO2_ORFS_CMD) run $(ECO_REPAIR_ARGS) spare pitch $(SPARE_PITCH_UM))

$(ECO2_RESULTS)/6_1_fill.odb: $(ECO2_STAMPS)/stage.sha
	rm -rf $(ECO2_WORK) && mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS)
	cp $(ECO_RESULTS)/6_final.odb $(ECO2_RESULTS)/eco_start.odb
	cp $(ECO_RESULTS)/6_final.sdc $(ECO2_RESULTS)/eco_start.sdc
	ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)" ECO_CONE_TCL=$(abspath $(ECO2)/cones.tcl) SPARE_PITCH_UM=$(SPARE_PITCH_UM) \
	    ECO_REPORT=$(abspath $(ECO2_REPORTS)/eco_figures.txt) \
	    $(ECO2_ORFS_CMD) run RUN_SCRIPT=$(abspath eco/eco2_stage.tcl) RUN_LOG_NAME_STEM=6_0_eco > $(ECO2)/stage.log 2>&1 \
	    || { grep -E "ERROR|Error" $(ECO2)/stage.log | head; tail -20 $(ECO2)/stage.log; exit 1; }
	grep -E "^ECO:|^cells_|^nets_" $(ECO2)/stage.log

# No register joins or leaves a chain
$(ECO2)/chain_map.txt: $(ECO)/chain_map.txt
	mkdir -p $(@D)
	cp $< $@

$(ECO2_RESULTS)/6_final.odb: $(ECO2_RESULTS)/6_1_fill.odb
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_final.sdc
	$(ECO2_ORFS_CMD) do-6_report
	$(ECO2_ORFS_CMD) do-gds

$(ECO2)/final.def $(ECO2)/final.v &: $(ECO2_RESULTS)/6_final.odb
	cp $(ECO2_RESULTS)/6_final.def $(ECO2)/final.def
	cp $(ECO2_RESULTS)/6_final.v $(ECO2)/final.v

$(ECO2)/final.gds: $(ECO2_RESULTS)/6_final.odb flow/fill.py
	mkdir -p $(ECO2)/gds
	die=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000; exit}' $(ECO2_RESULTS)/6_final.def); \
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$${die#* } -rd height=$${die% *} \
	    -rd input=$(ECO2_RESULTS)/6_final.gds -rd output=$(ECO2)/gds/sealed.gds > $(ECO2)/gds/sealring.log 2>&1
	$(KIT_KLAYOUT) -r flow/fill.py -rd input=$(ECO2)/gds/sealed.gds -rd output=$@ > $(ECO2)/gds/fill.log 2>&1
	cat $(ECO2)/gds/fill.log

$(ECO2)/final.png: $(ECO2)/final.def flow/picture.tcl
	DEF_FILE=$(ECO2)/final.def IMAGE_FILE=$@ PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    $(PICTURE_CMD) flow/picture.tcl

$(ECO2_REPORTS)/final_func.rpt: $(ECO2_RESULTS)/6_final.odb $(MODE_SDCS) flow/mode_timing.tcl flow/extraction.tcl
	$(call mode_timing,$<,extraction,$(ECO2_REPORTS)/final)

.PHONY: eco2-final
eco2-final: $(ECO2)/final.gds $(ECO2)/final.def $(ECO2)/final.v $(ECO2)/final.png $(ECO2)/chain_map.txt $(ECO2_REPORTS)/final_func.rpt

# -----------------------------------------------------------------------------
# Views and sign-off of the change
# -----------------------------------------------------------------------------

ECO2_VIEWS_VARS := VIEWS_DEF=$(ECO2)/final.def VIEWS_GDS=$(ECO2)/final.gds VIEWS_CHAIN_MAP=$(ECO2)/chain_map.txt \
                   VIEWS=$(ECO2)/views VIEWS_WORK=$(ECO2)/views_work VIEWS_SPARES=1 VIEWS_MACROS_IDLE=1

.PHONY: eco2-views eco2-checks eco2-signoff eco2-frozen
eco2-views: eco2-final
	$(MAKE) --no-print-directory views $(ECO2_VIEWS_VARS)

ECO2_SCAN_VARS := SCAN_MAP=$(ECO2)/chain_map.txt SCAN_NETLIST=$(ECO2)/final.v SCAN_REFERENCE=$(ECO2)/scan_reference.v \
                  SCAN_MACROS_IDLE=1
ECO1_SCAN_VARS := SCAN_MAP=$(ECO)/chain_map.txt SCAN_NETLIST=$(ECO)/final.v SCAN_REFERENCE=$(ECO)/scan_reference.v

$(ECO2)/scan_reference.v: $(ECO2)/final.v eco/scan_reference.py
	python3 eco/scan_reference.py $< $@

# The layout checks read the final DEF, the reset check the synthesized
# netlist and the BIST check the final netlist of the change
eco2-checks: eco2-final $(ECO2)/scan_reference.v $(ECO)/scan_reference.v
	status=0; \
	for check in $(ECO_DEF_CHECKS); do \
	    $(MAKE) --no-print-directory check-$$check CHECK_INPUT=$(ECO2)/final.def CHECKS_BUILD=$(ECO2)/checks || status=1; done; \
	$(MAKE) --no-print-directory check-xprop-reset CHECK_INPUT=$(ECO2)/synth.v CHECKS_BUILD=$(ECO2)/checks || status=1; \
	$(MAKE) --no-print-directory check-global-route CHECK_INPUT=$(ECO2)/stage.log CHECKS_BUILD=$(ECO2)/checks || status=1; \
	$(MAKE) --no-print-directory check-mbist-sim CHECK_INPUT=$(ECO2)/final.v CHECKS_BUILD=$(ECO2)/checks || status=1; \
	$(SCAN_MAKE) chain-balance $(ECO2_SCAN_VARS) || status=1; \
	SCAN_WORK=$(ECO2)/scan/shift $(SCAN_MAKE) scan-shift-sim $(ECO2_SCAN_VARS) || status=1; \
	SCAN_WORK=$(ECO2)/scan/capture $(SCAN_MAKE) scan-capture-sim $(ECO2_SCAN_VARS) || status=1; \
	$(SCAN_MAKE) scan-macro-idle-case || status=1; \
	$(MAKE) --no-print-directory eco2-shift-ir-macros || status=1; \
	exit $$status

# Shift IR drop with the macros' clock edges and accesses as the shift
# simulations count them, for release 1.2 (whose macros are not held) and
# for the change
.PHONY: eco2-shift-ir-macros
eco2-shift-ir-macros:
	status=0; \
	SCAN_WORK=$(ECO2)/scan/shift_eco1 $(SCAN_MAKE) scan-shift-sim $(ECO1_SCAN_VARS) || status=1; \
	$(MAKE) --no-print-directory check-shift-ir-drop CHECKS_BUILD=$(ECO2)/checks/macros_eco1 \
	    CHECK_INPUT="$(ECO)/final.def -macro_accesses $(ECO2)/scan/shift_eco1/macro_accesses.txt" || status=1; \
	$(MAKE) --no-print-directory check-shift-ir-drop CHECKS_BUILD=$(ECO2)/checks/macros \
	    CHECK_INPUT="$(ECO2)/final.def -macro_accesses $(ECO2)/scan/shift/macro_accesses.txt" || status=1; \
	exit $$status

eco2-signoff: eco2-views
	status=0; \
	signoff run signoff/volans_eco2.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff-eco2 || status=1; \
	$(MAKE) --no-print-directory eco2-shift-crossings || status=1; \
	$(MAKE) --no-print-directory -k eco2-checks || status=1; \
	exit $$status

# Shift paths between scan groups on the sign-off's layout of the change
.PHONY: eco2-shift-crossings
eco2-shift-crossings:
	$(MAKE) --no-print-directory shift-crossings SIGNOFF_OUT=build/signoff-eco2 REPORTS=$(ECO2_REPORTS) \
	    SHIFT_SDCS="$(MACROS_IDLE_SHIFT_SDCS)"

# The frozen table names every cell that the stage removed; the committed
# copy is compared with one written from the build
eco2-frozen: $(ECO2_RESULTS)/6_1_fill.odb eco/frozen_table.py
	python3 eco/frozen_table.py --change 2 $(ECO2_REPORTS)/eco_figures.txt $(ECO2)/volans_eco2_frozen.toml
	cmp $(ECO2)/volans_eco2_frozen.toml signoff/volans_eco2_frozen.toml \
	    || { echo "signoff/volans_eco2_frozen.toml differs from the build: copy $(ECO2)/volans_eco2_frozen.toml"; exit 1; }
