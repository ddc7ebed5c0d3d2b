# =============================================================================
# eco4.mk
# Functional change 4 on the routed database of release 1.4
# =============================================================================

ECO4          := build/volans_eco4
ECO4_SRC      := $(ECO4)/src
ECO4_WORK     := $(ECO4)/orfs
ECO4_RESULTS  := $(ECO4_WORK)/results/ihp-sg13g2/volans/base
ECO4_REPORTS  := $(ECO4)/reports
ECO4_STAMPS   := $(ECO4)/stamps
ECO4_PATCHES  := $(ECO3_PATCHES) eco/volans_eco4_rtl.patch eco/volans_eco4_bench.patch
ECO4_DESIGN   := eco/volans_eco4.json
ECO4_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO4_DESIGN)"))["files"]))' 2>/dev/null)
ifeq ($(strip $(ECO4_RTL)),)
$(error $(ECO4_DESIGN) lists no RTL files)
endif

.PHONY: eco4-source eco4-function eco4-synth

# -----------------------------------------------------------------------------
# Patched copy of the sources
# -----------------------------------------------------------------------------

# The patches of releases 1.2 to 1.4 first, then the change's own
eco4-source: $(ECO4_SRC)/applied

$(ECO4_STAMPS)/source.sha: $(ECO4_PATCHES) $(RTL_FILES) $(wildcard model/*.sv tb/*.sv) FORCE
	$(call write_stamp,patch -p1)

$(ECO4_SRC)/applied: $(ECO4_STAMPS)/source.sha
	rm -rf $(ECO4_SRC) && mkdir -p $(ECO4_SRC)
	cp -r rtl model tb $(ECO4_SRC)/
	for patch in $(ECO4_PATCHES); do patch -p1 -s -d $(ECO4_SRC) < $$patch; done
	! find $(ECO4_SRC) -name '*.orig' -o -name '*.rej' | grep .
	touch $@

$(ECO4_RTL): $(ECO4_SRC)/applied

eco4-function: eco4-source
	signoff run signoff/volans_eco4.toml -j $(THREADS) --out build/signoff-eco4-ci --only lock,design,bench

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL with the release's script and settings
# -----------------------------------------------------------------------------

eco4-synth: $(ECO4)/synth.v

$(ECO4_STAMPS)/synth.sha: $(ECO4_RTL) $(FUNC_SDC) $(SYNTH_SCRIPT) FORCE
	$(call write_stamp,$(SYNTH_CMD))

$(ECO4)/synth.v: $(ECO4_STAMPS)/synth.sha
	rm -rf $(ECO4)/synth && mkdir -p $(ECO4)/synth
	$(SYNTH_CMD) $(ECO4)/synth $(FUNC_SDC) $(ECO4_RTL) > $(ECO4)/synth/synth.log 2>&1 \
	    || { tail -20 $(ECO4)/synth/synth.log; exit 1; }
	cp $(ECO4)/synth/volans.v $@
	grep -E "^(cells|registers|area|worst slack) " $(ECO4)/synth/synth.log

# -----------------------------------------------------------------------------
# Changed registers and their cones
# -----------------------------------------------------------------------------

# The equivalence tool names each register data input that differs between
# release 1.4's netlist and the new one; the new registers have no partner
$(ECO4)/diff/failing.json: $(ECO3)/synth.v $(ECO4)/synth.v flow/pad_models.v $(BUILD)/equivalence/pass tools/tools.mk
	rm -rf $(ECO4)/diff && mkdir -p $(ECO4)/diff/inputs
	cp $(ECO3)/synth.v $(ECO4)/diff/inputs/old.v
	cp $(ECO4)/synth.v $(ECO4)/diff/inputs/new.v
	cp $(BUILD)/equivalence/inputs/ref.v.boxes flow/pad_models.v $(ECO4)/diff/inputs/
	$(file > $(ECO4)/diff_job.yaml,$(ECO2_DIFF_JOB))
	mv $(ECO4)/diff_job.yaml $(ECO4)/diff/job.yaml
	cd $(realpath $(ECO4))/diff && { $(EQUIV_CMD) job.yaml > run.log 2>&1 && echo 0 > exit_code || echo $$? > exit_code; }
	grep -qx '[12]' $(ECO4)/diff/exit_code || { tail -20 $(ECO4)/diff/run.log; exit 1; }
	cp $(ECO4)/diff/report.json $@
	grep -E "points that differ|without partner" $(ECO4)/diff/run.log | cut -c1-200

# The cones are built over release 1.4's layout netlist. Its free spare
# cells are left out, and the spares that change 3 used are read as the
# logic and registers that they hold. The check lists fewer points than it
# counts; the others read an added register and are patched anyway.
$(ECO4)/cones.tcl $(ECO4)/cones.txt &: $(ECO4)/synth.v $(ECO4)/diff/failing.json $(ECO3)/final.v $(ECO3)/spares.txt \
        eco/cone_patch.py eco/eco4.mk
	python3 eco/cone_patch.py $(ECO3)/final.v $(ECO4)/synth.v $(ECO_LIBS) --failing $(ECO4)/diff/failing.json \
	    --start $(ECO3)/final.v --layout-old --short-list --spares spare_ --spare-map $(ECO3)/spares.txt \
	    --prefix eco4_ --tcl $(ECO4)/cones.tcl --report $(ECO4)/cones.txt | head -8

# -----------------------------------------------------------------------------
# The change on the routed database
# -----------------------------------------------------------------------------

# The new registers need cells that the spares cannot give (Design
# Specification, section 16), so the change places new cells on release
# 1.4's database and keeps every placed cell, the spares among them
ECO4_WORK_LOGS := $(ECO4_WORK)/logs/ihp-sg13g2/volans/base
ECO4_ORFS_CMD   = $(ORFS_ROUTE_CMD) WORK_HOME=$(abspath $(ECO4_WORK))
ECO4_KEEP      := spare_*

$(ECO4_STAMPS)/stage.sha: $(ECO3_RESULTS)/6_final.odb $(ECO3_RESULTS)/6_final.sdc $(ECO4)/cones.tcl $(ECO3)/chain_map.txt \
        $(ECO_SCRIPTS) FORCE
	$(call write_stamp,$(ECO4_ORFS_CMD) run $(ECO_REPAIR_ARGS) keep $(ECO4_KEEP) clock eco4_)

$(ECO4_RESULTS)/eco4_stage.odb $(ECO4)/chain_map.txt &: $(ECO4_STAMPS)/stage.sha
	rm -rf $(ECO4_WORK) && mkdir -p $(ECO4_RESULTS) $(ECO4_REPORTS)
	cp $(ECO3_RESULTS)/6_final.odb $(ECO4_RESULTS)/eco_start.odb
	cp $(ECO3_RESULTS)/6_final.sdc $(ECO4_RESULTS)/eco_start.sdc
	ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)" ECO_KEEP_CELLS="$(ECO4_KEEP)" ECO_CLOCK_PREFIX=eco4_ ECO_CONE_TCL=$(abspath $(ECO4)/cones.tcl) \
	    CHAIN_MAP_START=$(abspath $(ECO3)/chain_map.txt) CHAIN_MAP_FILE=$(abspath $(ECO4)/chain_map.txt) \
	    ECO_REPORT=$(abspath $(ECO4_REPORTS)/eco_figures.txt) \
	    $(ECO4_ORFS_CMD) run RUN_SCRIPT=$(abspath eco/eco_stage.tcl) RUN_LOG_NAME_STEM=6_0_eco > $(ECO4)/stage.log 2>&1 \
	    || { grep -E "ERROR|Error" $(ECO4)/stage.log | head; tail -20 $(ECO4)/stage.log; exit 1; }
	grep -E "^ECO:|^cells_|^nets_" $(ECO4)/stage.log
	mv $(ECO4_RESULTS)/6_1_fill.odb $(ECO4_RESULTS)/eco4_stage.odb
	mv $(ECO4_RESULTS)/6_1_fill.sdc $(ECO4_RESULTS)/eco4_stage.sdc

# The last slew violations, mended by buffers on the routed database
$(ECO4_STAMPS)/repair.sha: $(ECO4_RESULTS)/eco4_stage.odb eco/eco4_repair.tcl eco/spare_reclaim.tcl eco/eco_edit.tcl eco/eco_place.tcl \
        flow/extraction.tcl flow/config.mk flow/route.mk FORCE
	$(call write_stamp,$(ECO4_ORFS_CMD) run eco4_repair)

$(ECO4_RESULTS)/6_1_fill.odb: $(ECO4_STAMPS)/repair.sha
	cp $(ECO4_RESULTS)/eco4_stage.odb $(ECO4_RESULTS)/6_1_fill.odb
	cp $(ECO4_RESULTS)/eco4_stage.sdc $(ECO4_RESULTS)/6_1_fill.sdc
	$(ECO4_ORFS_CMD) run RUN_SCRIPT=$(abspath eco/eco4_repair.tcl) RUN_LOG_NAME_STEM=6_0_eco_repair > $(ECO4)/repair.log 2>&1 \
	    || { grep -E "ERROR|Error" $(ECO4)/repair.log | head; tail -20 $(ECO4)/repair.log; exit 1; }
	grep -E "^ECO:|VIOLATED|violations" $(ECO4)/repair.log | head -40

$(ECO4_RESULTS)/6_final.odb: $(ECO4_RESULTS)/6_1_fill.odb
	cp $(ECO4_RESULTS)/6_1_fill.sdc $(ECO4_RESULTS)/6_final.sdc
	$(ECO4_ORFS_CMD) do-6_report
	$(ECO4_ORFS_CMD) do-gds

$(ECO4)/final.def $(ECO4)/final.v &: $(ECO4_RESULTS)/6_final.odb
	cp $(ECO4_RESULTS)/6_final.def $(ECO4)/final.def
	cp $(ECO4_RESULTS)/6_final.v $(ECO4)/final.v

$(ECO4)/final.gds: $(ECO4_RESULTS)/6_final.odb flow/fill.py
	mkdir -p $(ECO4)/gds
	die=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000; exit}' $(ECO4_RESULTS)/6_final.def); \
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$${die#* } -rd height=$${die% *} \
	    -rd input=$(ECO4_RESULTS)/6_final.gds -rd output=$(ECO4)/gds/sealed.gds > $(ECO4)/gds/sealring.log 2>&1
	$(KIT_KLAYOUT) -r flow/fill.py -rd input=$(ECO4)/gds/sealed.gds -rd output=$@ > $(ECO4)/gds/fill.log 2>&1
	cat $(ECO4)/gds/fill.log

$(ECO4)/final.png: $(ECO4)/final.def flow/picture.tcl
	DEF_FILE=$(ECO4)/final.def IMAGE_FILE=$@ PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    $(PICTURE_CMD) flow/picture.tcl

$(ECO4_REPORTS)/final_func.rpt: $(ECO4_RESULTS)/6_final.odb $(MODE_SDCS) flow/mode_timing.tcl flow/extraction.tcl
	$(call mode_timing,$<,extraction,$(ECO4_REPORTS)/final)

.PHONY: eco4-final
eco4-final: $(ECO4)/final.gds $(ECO4)/final.def $(ECO4)/final.v $(ECO4)/final.png $(ECO4)/chain_map.txt \
            $(ECO4_REPORTS)/final_func.rpt

# -----------------------------------------------------------------------------
# Views and sign-off of the change
# -----------------------------------------------------------------------------

ECO4_VIEWS_VARS := VIEWS_DEF=$(ECO4)/final.def VIEWS_GDS=$(ECO4)/final.gds VIEWS_CHAIN_MAP=$(ECO4)/chain_map.txt \
                   VIEWS=$(ECO4)/views VIEWS_WORK=$(ECO4)/views_work VIEWS_SPARES=1 VIEWS_MACROS_IDLE=1

.PHONY: eco4-views eco4-checks eco4-signoff eco4-frozen eco4-shift-crossings
eco4-views: eco4-final
	$(MAKE) --no-print-directory views $(ECO4_VIEWS_VARS)

ECO4_SCAN_VARS := SCAN_MAP=$(ECO4)/chain_map.txt SCAN_NETLIST=$(ECO4)/final.v SCAN_REFERENCE=$(ECO4)/scan_reference.v \
                  SCAN_MACROS_IDLE=1

$(ECO4)/scan_reference.v: $(ECO4)/final.v eco/scan_reference.py
	python3 eco/scan_reference.py $< $@

# The layout checks read the final DEF, the synchronizer check with change
# 3's spare map, the reset check the synthesized netlist, and the BIST check
# and the change's tests the final netlist
eco4-checks: eco4-final $(ECO4)/scan_reference.v
	status=0; \
	for check in $(ECO_DEF_CHECKS); do \
	    $(MAKE) --no-print-directory check-$$check CHECK_INPUT=$(ECO4)/final.def CHECKS_BUILD=$(ECO4)/checks || status=1; done; \
	$(MAKE) --no-print-directory check-sync-mtbf CHECK_INPUT="$(ECO4)/final.def $(ECO3)/spares.txt" \
	    CHECKS_BUILD=$(ECO4)/checks || status=1; \
	$(MAKE) --no-print-directory check-xprop-reset CHECK_INPUT=$(ECO4)/synth.v CHECKS_BUILD=$(ECO4)/checks || status=1; \
	$(MAKE) --no-print-directory check-global-route CHECK_INPUT=$(ECO4)/stage.log CHECKS_BUILD=$(ECO4)/checks || status=1; \
	$(MAKE) --no-print-directory check-mbist-sim CHECK_INPUT=$(ECO4)/final.v CHECKS_BUILD=$(ECO4)/checks || status=1; \
	$(SCAN_MAKE) chain-balance $(ECO4_SCAN_VARS) || status=1; \
	SCAN_WORK=$(ECO4)/scan/shift $(SCAN_MAKE) scan-shift-sim $(ECO4_SCAN_VARS) || status=1; \
	SCAN_WORK=$(ECO4)/scan/capture $(SCAN_MAKE) scan-capture-sim $(ECO4_SCAN_VARS) || status=1; \
	$(SCAN_MAKE) scan-exit-bist-sim SCAN_EXIT_NETLIST=$(ECO4)/final.v SCAN_EXIT_MAP=$(ECO4)/chain_map.txt \
	    SCAN_BUILD=$(ECO4)/scan || status=1; \
	$(MAKE) --no-print-directory eco4-bench-tests || status=1; \
	exit $$status

eco4-signoff: eco4-views
	status=0; \
	signoff run signoff/volans_eco4.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff-eco4 || status=1; \
	$(MAKE) --no-print-directory eco4-shift-crossings || status=1; \
	$(MAKE) --no-print-directory -k eco4-checks || status=1; \
	exit $$status

# Shift paths between scan groups on the sign-off's layout of the change
eco4-shift-crossings:
	$(MAKE) --no-print-directory shift-crossings SIGNOFF_OUT=build/signoff-eco4 REPORTS=$(ECO4_REPORTS) \
	    SHIFT_SDCS="$(MACROS_IDLE_SHIFT_SDCS)"

# The frozen table names every cell that the stage removed; the committed
# copy is compared with one written from the build
eco4-frozen: $(ECO4_RESULTS)/eco4_stage.odb eco/frozen_table.py
	python3 eco/frozen_table.py --change 4 $(ECO4_REPORTS)/eco_figures.txt $(ECO4)/volans_eco4_frozen.toml
	cmp $(ECO4)/volans_eco4_frozen.toml signoff/volans_eco4_frozen.toml \
	    || { echo "signoff/volans_eco4_frozen.toml differs from the build: copy $(ECO4)/volans_eco4_frozen.toml"; exit 1; }
