# =============================================================================
# eco1.mk
# Functional change 1 on the routed database of release 1.1
# =============================================================================

ECO          := build/volans_eco1
ECO_SRC      := $(ECO)/src
ECO_WORK     := $(ECO)/orfs
ECO_RESULTS  := $(ECO_WORK)/results/ihp-sg13g2/volans/base
ECO_LOGS     := $(ECO_WORK)/logs/ihp-sg13g2/volans/base
ECO_REPORTS  := $(ECO)/reports
ECO_STAMPS   := $(ECO)/stamps
ECO_PATCHES  := eco/volans_eco1_rtl.patch eco/volans_eco1_bench.patch
ECO_DESIGN   := eco/volans_eco1.json
ECO_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)
ifeq ($(strip $(ECO_RTL)),)
$(error $(ECO_DESIGN) lists no RTL files)
endif
ECO_SCRIPTS  := eco/eco_stage.tcl eco/eco_edit.tcl eco/eco_place.tcl eco/eco_scan.tcl flow/targets.tcl \
                flow/config.mk flow/closing.mk flow/route.mk $(ROUTE_RULE_FILES)
ECO_ORFS_CMD  = $(ORFS_ROUTE_CMD) WORK_HOME=$(abspath $(ECO_WORK))

.PHONY: eco-source eco-synth eco-final eco-views eco-signoff eco-function eco-checks

# -----------------------------------------------------------------------------
# Patched copy of the release's sources
# -----------------------------------------------------------------------------

eco-source: $(ECO_SRC)/applied

$(ECO_STAMPS)/source.sha: $(ECO_PATCHES) $(RTL_FILES) $(wildcard model/*.sv tb/*.sv) FORCE
	$(call write_stamp,patch -p1)

$(ECO_SRC)/applied: $(ECO_STAMPS)/source.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch; done
	! find $(ECO_SRC) -name '*.orig' -o -name '*.rej' | grep .
	touch $@

$(ECO_RTL): $(ECO_SRC)/applied

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL with the release's script and settings
# -----------------------------------------------------------------------------

eco-synth: $(ECO)/synth.v

$(ECO_STAMPS)/synth.sha: $(ECO_RTL) $(FUNC_SDC) $(SYNTH_SCRIPT) FORCE
	$(call write_stamp,$(SYNTH_CMD))

$(ECO)/synth.v: $(ECO_STAMPS)/synth.sha
	rm -rf $(ECO)/synth && mkdir -p $(ECO)/synth
	$(SYNTH_CMD) $(ECO)/synth $(FUNC_SDC) $(ECO_RTL) > $(ECO)/synth/synth.log 2>&1 \
	    || { tail -20 $(ECO)/synth/synth.log; exit 1; }
	cp $(ECO)/synth/volans.v $@
	grep -E "^(cells|registers|area|worst slack) " $(ECO)/synth/synth.log

# -----------------------------------------------------------------------------
# Changed registers and their cones
# -----------------------------------------------------------------------------

# The equivalence tool pairs the registers of both netlists by name and names
# each data input that differs.  It cannot finish the proof, since the added
# registers have no partner, and so ends without a verdict (exit 2); the
# cone script reads its list of failing points and refuses a report that
# holds none or leaves one undecided.
$(ECO)/diff/failing.json: $(BUILD)/synth.v $(ECO)/synth.v flow/pad_models.v $(BUILD)/equivalence/pass tools/tools.mk
	rm -rf $(ECO)/diff && mkdir -p $(ECO)/diff/inputs
	cp $(BUILD)/synth.v $(ECO)/diff/inputs/old.v
	cp $(ECO)/synth.v $(ECO)/diff/inputs/new.v
	cp $(BUILD)/equivalence/inputs/ref.v.boxes flow/pad_models.v $(ECO)/diff/inputs/
	$(file > $(ECO)/diff_job.yaml,$(ECO_DIFF_JOB))
	mv $(ECO)/diff_job.yaml $(ECO)/diff/job.yaml
	cd $(realpath $(ECO))/diff && { $(EQUIV_CMD) job.yaml > run.log 2>&1 && echo 0 > exit_code || echo $$? > exit_code; }
	grep -qx '[12]' $(ECO)/diff/exit_code || { tail -20 $(ECO)/diff/run.log; exit 1; }
	cp $(ECO)/diff/report.json $@
	grep -E "points that differ|without partner" $(ECO)/diff/run.log | cut -c1-200

ECO_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
            $(foreach size,$(SRAM_SIZES),$(SRAM_DIR)/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)

$(ECO)/cones.tcl $(ECO)/cones.txt &: $(BUILD)/synth.v $(ECO)/synth.v $(ECO)/diff/failing.json $(BUILD)/final.v eco/cone_patch.py
	python3 eco/cone_patch.py $(BUILD)/synth.v $(ECO)/synth.v $(ECO_LIBS) --failing $(ECO)/diff/failing.json \
	    --start $(BUILD)/final.v --tcl $(ECO)/cones.tcl --report $(ECO)/cones.txt | head -8

# -----------------------------------------------------------------------------
# The change on the routed database
# -----------------------------------------------------------------------------

$(ECO_STAMPS)/stage.sha: $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(ECO)/cones.tcl $(BUILD)/chain_map.txt $(ECO_SCRIPTS) FORCE
	$(call write_stamp,$(ECO_ORFS_CMD) run $(ECO_REPAIR_ARGS))

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_STAMPS)/stage.sha
	rm -rf $(ECO_WORK) && mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)" ECO_CONE_TCL=$(abspath $(ECO)/cones.tcl) CHAIN_MAP_START=$(abspath $(BUILD)/chain_map.txt) \
	    CHAIN_MAP_FILE=$(abspath $(ECO)/chain_map.txt) ECO_REPORT=$(abspath $(ECO_REPORTS)/eco_figures.txt) \
	    $(ECO_ORFS_CMD) run RUN_SCRIPT=$(abspath eco/eco_stage.tcl) RUN_LOG_NAME_STEM=6_0_eco > $(ECO)/stage.log 2>&1 \
	    || { grep -E "ERROR|Error" $(ECO)/stage.log | head; tail -20 $(ECO)/stage.log; exit 1; }
	grep -E "^ECO:|^cells_|^nets_" $(ECO)/stage.log

$(ECO)/chain_map.txt: | $(ECO_RESULTS)/6_1_fill.odb
	test -s $@

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS_CMD) do-6_report
	$(ECO_ORFS_CMD) do-gds

$(ECO)/final.def $(ECO)/final.v &: $(ECO_RESULTS)/6_final.odb
	cp $(ECO_RESULTS)/6_final.def $(ECO)/final.def
	cp $(ECO_RESULTS)/6_final.v $(ECO)/final.v

$(ECO)/final.gds: $(ECO_RESULTS)/6_final.odb flow/fill.py
	mkdir -p $(ECO)/gds
	die=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000; exit}' $(ECO_RESULTS)/6_final.def); \
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$${die#* } -rd height=$${die% *} \
	    -rd input=$(ECO_RESULTS)/6_final.gds -rd output=$(ECO)/gds/sealed.gds > $(ECO)/gds/sealring.log 2>&1
	$(KIT_KLAYOUT) -r flow/fill.py -rd input=$(ECO)/gds/sealed.gds -rd output=$@ > $(ECO)/gds/fill.log 2>&1
	cat $(ECO)/gds/fill.log

$(ECO)/final.png: $(ECO)/final.def flow/picture.tcl
	DEF_FILE=$(ECO)/final.def IMAGE_FILE=$@ PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    $(PICTURE_CMD) flow/picture.tcl

$(ECO_REPORTS)/final_func.rpt: $(ECO_RESULTS)/6_final.odb $(MODE_SDCS) flow/mode_timing.tcl flow/extraction.tcl
	$(call mode_timing,$<,extraction,$(ECO_REPORTS)/final)

eco-final: $(ECO)/final.gds $(ECO)/final.def $(ECO)/final.v $(ECO)/final.png $(ECO_REPORTS)/final_func.rpt

# -----------------------------------------------------------------------------
# Views and sign-off of the change
# -----------------------------------------------------------------------------

ECO_VIEWS_VARS := VIEWS_DEF=$(ECO)/final.def VIEWS_GDS=$(ECO)/final.gds VIEWS_CHAIN_MAP=$(ECO)/chain_map.txt \
                  VIEWS=$(ECO)/views VIEWS_WORK=$(ECO)/views_work

eco-views: eco-final
	$(MAKE) --no-print-directory views $(ECO_VIEWS_VARS)

eco-function: eco-source
	signoff run signoff/volans_eco1.toml -j $(THREADS) --out build/signoff-eco1-ci --only lock,design,bench

# Mutant draw on the units that the change touches (the sign-off's own draw
# falls over every unit)
.PHONY: eco-mutants
eco-mutants: eco-source
	signoff run signoff/volans_eco1_draw.toml -j $(THREADS) --out build/signoff-eco1-draw --only mutants

ECO_SCAN_VARS := SCAN_MAP=$(ECO)/chain_map.txt SCAN_NETLIST=$(ECO)/final.v SCAN_REFERENCE=$(ECO)/scan_reference.v

$(ECO)/scan_reference.v: $(ECO)/final.v eco/scan_reference.py
	python3 eco/scan_reference.py $< $@

# The layout checks read the final DEF, the reset check the synthesized
# netlist and the BIST check the final netlist of the change
ECO_DEF_CHECKS := utilization clock-skew insertion-delay hold-buffer-area shift-ir-drop

eco-checks: eco-final $(ECO)/scan_reference.v
	status=0; \
	for check in $(ECO_DEF_CHECKS); do \
	    $(MAKE) --no-print-directory check-$$check CHECK_INPUT=$(ECO)/final.def CHECKS_BUILD=$(ECO)/checks || status=1; done; \
	$(MAKE) --no-print-directory check-xprop-reset CHECK_INPUT=$(ECO)/synth.v CHECKS_BUILD=$(ECO)/checks || status=1; \
	$(MAKE) --no-print-directory check-global-route CHECK_INPUT=$(ECO)/stage.log CHECKS_BUILD=$(ECO)/checks || status=1; \
	$(MAKE) --no-print-directory check-mbist-sim CHECK_INPUT=$(ECO)/final.v CHECKS_BUILD=$(ECO)/checks || status=1; \
	$(SCAN_MAKE) chain-balance $(ECO_SCAN_VARS) || status=1; \
	SCAN_WORK=$(ECO)/scan/shift $(SCAN_MAKE) scan-shift-sim $(ECO_SCAN_VARS) || status=1; \
	SCAN_WORK=$(ECO)/scan/capture $(SCAN_MAKE) scan-capture-sim $(ECO_SCAN_VARS) || status=1; \
	exit $$status

eco-signoff: eco-views
	status=0; \
	signoff run signoff/volans_eco1.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff-eco1 || status=1; \
	$(MAKE) --no-print-directory -k eco-checks || status=1; \
	exit $$status

# The frozen table names every cell that the stage removed; the committed
# copy is compared with one written from the build
.PHONY: eco-frozen
eco-frozen: $(ECO_RESULTS)/6_1_fill.odb eco/frozen_table.py
	python3 eco/frozen_table.py $(ECO_REPORTS)/eco_figures.txt $(ECO)/volans_eco1_frozen.toml
	cmp $(ECO)/volans_eco1_frozen.toml signoff/volans_eco1_frozen.toml \
	    || { echo "signoff/volans_eco1_frozen.toml differs from the build: copy $(ECO)/volans_eco1_frozen.toml"; exit 1; }
