# =============================================================================
# eco3.mk
# Metal-only change 3 on the spare cells of release 1.3
# =============================================================================

ECO3          := build/volans_eco3
ECO3_SRC      := $(ECO3)/src
ECO3_WORK     := $(ECO3)/orfs
ECO3_RESULTS  := $(ECO3_WORK)/results/ihp-sg13g2/volans/base
ECO3_REPORTS  := $(ECO3)/reports
ECO3_STAMPS   := $(ECO3)/stamps
ECO3_PATCHES  := $(ECO2_PATCHES) eco/volans_eco3_rtl.patch eco/volans_eco3_bench.patch
ECO3_DESIGN   := eco/volans_eco3.json
ECO3_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO3_DESIGN)"))["files"]))' 2>/dev/null)
ifeq ($(strip $(ECO3_RTL)),)
$(error $(ECO3_DESIGN) lists no RTL files)
endif

.PHONY: eco3-source eco3-function eco3-mutants

# -----------------------------------------------------------------------------
# Patched copy of the sources
# -----------------------------------------------------------------------------

# The patches of releases 1.2 and 1.3 first, then the change's own
eco3-source: $(ECO3_SRC)/applied

$(ECO3_STAMPS)/source.sha: $(ECO3_PATCHES) $(RTL_FILES) $(wildcard model/*.sv tb/*.sv) FORCE
	$(call write_stamp,patch -p1)

$(ECO3_SRC)/applied: $(ECO3_STAMPS)/source.sha
	rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC)
	cp -r rtl model tb $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do patch -p1 -s -d $(ECO3_SRC) < $$patch; done
	! find $(ECO3_SRC) -name '*.orig' -o -name '*.rej' | grep .
	touch $@

$(ECO3_RTL): $(ECO3_SRC)/applied

eco3-function: eco3-source
	signoff run signoff/volans_eco3.toml -j $(THREADS) --out build/signoff-eco3-ci --only lock,design,bench

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL with the release's script and settings
# -----------------------------------------------------------------------------

.PHONY: eco3-synth
eco3-synth: $(ECO3)/synth.v

$(ECO3_STAMPS)/synth.sha: $(ECO3_RTL) $(FUNC_SDC) $(SYNTH_SCRIPT) FORCE
	$(call write_stamp,$(SYNTH_CMD))

$(ECO3)/synth.v: $(ECO3_STAMPS)/synth.sha
	rm -rf $(ECO3)/synth && mkdir -p $(ECO3)/synth
	$(SYNTH_CMD) $(ECO3)/synth $(FUNC_SDC) $(ECO3_RTL) > $(ECO3)/synth/synth.log 2>&1 \
	    || { tail -20 $(ECO3)/synth/synth.log; exit 1; }
	cp $(ECO3)/synth/volans.v $@
	grep -E "^(cells|registers|area|worst slack) " $(ECO3)/synth/synth.log

# -----------------------------------------------------------------------------
# Changed endpoints
# -----------------------------------------------------------------------------

# The equivalence tool names each register data input and macro input pin
# that differs between release 1.3's netlist and the new one
$(ECO3)/diff/failing.json: $(ECO2)/synth.v $(ECO3)/synth.v flow/pad_models.v $(BUILD)/equivalence/pass tools/tools.mk
	rm -rf $(ECO3)/diff && mkdir -p $(ECO3)/diff/inputs
	cp $(ECO2)/synth.v $(ECO3)/diff/inputs/old.v
	cp $(ECO3)/synth.v $(ECO3)/diff/inputs/new.v
	cp $(BUILD)/equivalence/inputs/ref.v.boxes flow/pad_models.v $(ECO3)/diff/inputs/
	$(file > $(ECO3)/diff_job.yaml,$(ECO2_DIFF_JOB))
	mv $(ECO3)/diff_job.yaml $(ECO3)/diff/job.yaml
	cd $(realpath $(ECO3))/diff && { $(EQUIV_CMD) job.yaml > run.log 2>&1 && echo 0 > exit_code || echo $$? > exit_code; }
	grep -qx '[12]' $(ECO3)/diff/exit_code || { tail -20 $(ECO3)/diff/run.log; exit 1; }
	cp $(ECO3)/diff/report.json $@
	grep -E "points that differ|without partner" $(ECO3)/diff/run.log | cut -c1-200

# -----------------------------------------------------------------------------
# The patch on spare cells
# -----------------------------------------------------------------------------

# Cells of a spare cluster that a patch may take, as the kit names them
SPARE_GATES := sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_buf_4 sg13g2_mux2_1 sg13g2_a21o_1

# Logic of the changed and added registers over release 1.3's nets, proven
# against the new netlist
$(ECO3)/patch/patch.v $(ECO3)/patch/map.json &: $(ECO2)/final.v $(ECO3)/synth.v $(ECO3)/diff/failing.json \
        eco/spare_patch.py eco/cone_patch.py
	mkdir -p $(ECO3)/patch
	python3 eco/spare_patch.py $(ECO2)/final.v $(ECO3)/synth.v $(ECO_LIBS) --failing $(ECO3)/diff/failing.json \
	    --start $(ECO2)/final.v --spares spare_ --verilog $(ECO3)/patch/patch.v --map $(ECO3)/patch/map.json \
	    --report $(ECO3)/patch/report.txt > $(ECO3)/patch/run.log 2>&1 || { tail -20 $(ECO3)/patch/run.log; exit 1; }
	grep -v refuted $(ECO3)/patch/report.txt

$(ECO3)/patch/mapped.v: $(ECO3)/patch/patch.v $(SPARE_MAP_SCRIPT)
	$(SPARE_MAP_CMD) $< $@ $(SPARE_GATES) > $(ECO3)/patch/map.log 2>&1 || { tail -20 $(ECO3)/patch/map.log; exit 1; }
	grep -E "^ +[0-9]+ +[0-9.]+ +(cells|sg13g2)" $(ECO3)/patch/map.log

# A spare for each cell and register of the patch, by its way to the pins
# that it joins, and the database edits. The flop of cluster 10 is passed
# over: with the held wires around it, the router left its output pin in
# conflict with the neighbouring flop's pin after every pass (run R030).
SPARE_AVOID := spare_10_flop0

$(ECO3)/spares.tcl $(ECO3)/spares.txt &: $(ECO3)/patch/mapped.v $(ECO3)/patch/map.json $(ECO2)/final.def \
        eco/spare_assign.py eco/eco3.mk
	python3 eco/spare_assign.py $(ECO3)/patch/mapped.v $(ECO3)/patch/map.json $(ECO2)/final.def \
	    --avoid $(SPARE_AVOID) --tcl $(ECO3)/spares.tcl --report $(ECO3)/spares.txt

# -----------------------------------------------------------------------------
# The change on the routed database, metal and vias alone
# -----------------------------------------------------------------------------

ECO3_LOGS     := $(ECO3_WORK)/logs/ihp-sg13g2/volans/base
ECO3_SCRIPTS  := eco/eco3_stage.tcl eco/eco3_edit.tcl eco/eco_edit.tcl eco/eco_place.tcl eco/eco_scan.tcl \
                 eco/eco3_route.tcl eco/eco3_final.tcl eco/def_splice.py flow/config.mk flow/route.mk \
                 flow/pre_global_route.tcl $(ROUTE_RULE_FILES)
ECO3_ORFS_CMD  = $(ORFS_ROUTE_CMD) WORK_HOME=$(abspath $(ECO3_WORK))
# The layers that the change may route on (Design Specification, section 15.4)
ECO3_LAYERS   := ECO_BOTTOM_LAYER=Metal1 ECO_TOP_LAYER=Metal5
ECO3_ENV       = ECO_SPARE_TCL=$(abspath $(ECO3)/spares.tcl) ECO_TOUCHED=$(abspath $(ECO3)/touched.txt) \
                 CHAIN_MAP_START=$(abspath $(ECO2)/chain_map.txt) CHAIN_MAP_FILE=$(abspath $(ECO3)/chain_map.txt) \
                 $(ECO3_LAYERS)

$(ECO3_STAMPS)/stage.sha: $(ECO2_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_final.sdc $(ECO3)/spares.tcl \
        $(ECO2)/chain_map.txt $(ECO3_SCRIPTS) FORCE
	$(call write_stamp,$(ECO3_ORFS_CMD) run $(ECO3_LAYERS))

$(ECO3_RESULTS)/6_1_fill.odb $(ECO3)/chain_map.txt &: $(ECO3_STAMPS)/stage.sha
	rm -rf $(ECO3_WORK) && mkdir -p $(ECO3_RESULTS) $(ECO3_REPORTS)
	cp $(ECO2_RESULTS)/6_final.odb $(ECO3_RESULTS)/eco_start.odb
	cp $(ECO2_RESULTS)/6_final.sdc $(ECO3_RESULTS)/eco_start.sdc
	$(ECO3_ENV) $(ECO3_ORFS_CMD) run RUN_SCRIPT=$(abspath eco/eco3_stage.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	    > $(ECO3)/stage.log 2>&1 || { grep -E "ERROR|Error" $(ECO3)/stage.log | head; tail -20 $(ECO3)/stage.log; exit 1; }
	grep -E "^ECO:" $(ECO3)/stage.log
	$(ECO3_ENV) $(ECO3_ORFS_CMD) run RUN_SCRIPT=$(abspath eco/eco3_route.tcl) RUN_LOG_NAME_STEM=6_0_eco_route \
	    > $(ECO3)/route.log 2>&1 || { grep -E "ERROR|Error" $(ECO3)/route.log | head; tail -20 $(ECO3)/route.log; exit 1; }
	grep -E "^ECO:|violations|DRT-0198|GRT-0096" $(ECO3)/route.log | tail -5
	python3 eco/def_splice.py $(ECO3_RESULTS)/eco3_edit.def $(ECO3_RESULTS)/eco3_routed.def $(ECO3)/touched.txt \
	    $(ECO3_RESULTS)/eco3_spliced.def
	$(ECO3_ENV) $(ECO3_ORFS_CMD) run RUN_SCRIPT=$(abspath eco/eco3_final.tcl) RUN_LOG_NAME_STEM=6_0_eco_final \
	    > $(ECO3)/final.log 2>&1 || { grep -E "ERROR|Error" $(ECO3)/final.log | head; tail -20 $(ECO3)/final.log; exit 1; }
	cp $(ECO3_RESULTS)/eco_start.sdc $(ECO3_RESULTS)/6_1_fill.sdc

$(ECO3_RESULTS)/6_final.odb: $(ECO3_RESULTS)/6_1_fill.odb
	cp $(ECO3_RESULTS)/6_1_fill.sdc $(ECO3_RESULTS)/6_final.sdc
	$(ECO3_ORFS_CMD) do-6_report
	$(ECO3_ORFS_CMD) do-gds

$(ECO3)/final.def $(ECO3)/final.v &: $(ECO3_RESULTS)/6_final.odb
	cp $(ECO3_RESULTS)/6_final.def $(ECO3)/final.def
	cp $(ECO3_RESULTS)/6_final.v $(ECO3)/final.v

$(ECO3)/final.gds: $(ECO3_RESULTS)/6_final.odb flow/fill.py
	mkdir -p $(ECO3)/gds
	die=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000; exit}' $(ECO3_RESULTS)/6_final.def); \
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$${die#* } -rd height=$${die% *} \
	    -rd input=$(ECO3_RESULTS)/6_final.gds -rd output=$(ECO3)/gds/sealed.gds > $(ECO3)/gds/sealring.log 2>&1
	$(KIT_KLAYOUT) -r flow/fill.py -rd input=$(ECO3)/gds/sealed.gds -rd output=$@ > $(ECO3)/gds/fill.log 2>&1
	cat $(ECO3)/gds/fill.log

$(ECO3)/final.png: $(ECO3)/final.def flow/picture.tcl
	DEF_FILE=$(ECO3)/final.def IMAGE_FILE=$@ PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    $(PICTURE_CMD) flow/picture.tcl

$(ECO3_REPORTS)/final_func.rpt: $(ECO3_RESULTS)/6_final.odb $(MODE_SDCS) flow/mode_timing.tcl flow/extraction.tcl
	$(call mode_timing,$<,extraction,$(ECO3_REPORTS)/final)

.PHONY: eco3-final
eco3-final: $(ECO3)/final.gds $(ECO3)/final.def $(ECO3)/final.v $(ECO3)/final.png $(ECO3)/chain_map.txt \
            $(ECO3_REPORTS)/final_func.rpt

# -----------------------------------------------------------------------------
# Views and sign-off of the change
# -----------------------------------------------------------------------------

ECO3_VIEWS_VARS := VIEWS_DEF=$(ECO3)/final.def VIEWS_GDS=$(ECO3)/final.gds VIEWS_CHAIN_MAP=$(ECO3)/chain_map.txt \
                   VIEWS=$(ECO3)/views VIEWS_WORK=$(ECO3)/views_work VIEWS_SPARES=1 VIEWS_MACROS_IDLE=1

.PHONY: eco3-views eco3-checks eco3-signoff eco3-frozen eco3-shift-crossings
eco3-views: eco3-final
	$(MAKE) --no-print-directory views $(ECO3_VIEWS_VARS)

ECO3_SCAN_VARS := SCAN_MAP=$(ECO3)/chain_map.txt SCAN_NETLIST=$(ECO3)/final.v SCAN_REFERENCE=$(ECO3)/scan_reference.v \
                  SCAN_MACROS_IDLE=1

$(ECO3)/scan_reference.v: $(ECO3)/final.v eco/scan_reference.py
	python3 eco/scan_reference.py $< $@

# The layout checks read the final DEF, the reset check the synthesized
# netlist and the BIST check the final netlist of the change
eco3-checks: eco3-final $(ECO3)/scan_reference.v
	status=0; \
	for check in $(ECO_DEF_CHECKS); do \
	    $(MAKE) --no-print-directory check-$$check CHECK_INPUT=$(ECO3)/final.def CHECKS_BUILD=$(ECO3)/checks || status=1; done; \
	$(MAKE) --no-print-directory check-xprop-reset CHECK_INPUT=$(ECO3)/synth.v CHECKS_BUILD=$(ECO3)/checks || status=1; \
	$(MAKE) --no-print-directory check-mbist-sim CHECK_INPUT=$(ECO3)/final.v CHECKS_BUILD=$(ECO3)/checks || status=1; \
	$(SCAN_MAKE) chain-balance $(ECO3_SCAN_VARS) || status=1; \
	SCAN_WORK=$(ECO3)/scan/shift $(SCAN_MAKE) scan-shift-sim $(ECO3_SCAN_VARS) || status=1; \
	SCAN_WORK=$(ECO3)/scan/capture $(SCAN_MAKE) scan-capture-sim $(ECO3_SCAN_VARS) || status=1; \
	$(MAKE) --no-print-directory eco3-bench-gates ECO3_NETLIST=$(ECO3)/final.v || status=1; \
	$(MAKE) --no-print-directory eco3-bench-old-gates || status=1; \
	$(MAKE) --no-print-directory eco3-bench-old || status=1; \
	$(SCAN_MAKE) scan-exit-bist-sim SCAN_EXIT_NETLIST=$(ECO2)/final.v SCAN_EXIT_MAP=$(ECO2)/chain_map.txt || status=1; \
	$(SCAN_MAKE) scan-exit-bist-sim SCAN_EXIT_NETLIST=$(ECO3)/final.v SCAN_EXIT_MAP=$(ECO3)/chain_map.txt \
	    SCAN_BUILD=$(ECO3)/scan || status=1; \
	$(SCAN_MAKE) scan-exit-bist-case || status=1; \
	$(MAKE) --no-print-directory eco3-mutant-tests eco3-proofs eco3-proof-case || status=1; \
	exit $$status

eco3-signoff: eco3-views
	status=0; \
	signoff run signoff/volans_eco3.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff-eco3 || status=1; \
	$(MAKE) --no-print-directory eco3-shift-crossings || status=1; \
	$(MAKE) --no-print-directory -k eco3-checks || status=1; \
	exit $$status

# Shift paths between scan groups on the sign-off's layout of the change
eco3-shift-crossings:
	$(MAKE) --no-print-directory shift-crossings SIGNOFF_OUT=build/signoff-eco3 REPORTS=$(ECO3_REPORTS) \
	    SHIFT_SDCS="$(MACROS_IDLE_SHIFT_SDCS)"

# The frozen table names every used spare flop; the committed copy is
# compared with one written from the build
eco3-frozen: $(ECO3)/spares.txt eco/frozen_table.py
	python3 eco/frozen_table.py --change 3 $(ECO3)/spares.txt $(ECO3)/volans_eco3_frozen.toml
	cmp $(ECO3)/volans_eco3_frozen.toml signoff/volans_eco3_frozen.toml \
	    || { echo "signoff/volans_eco3_frozen.toml differs from the build: copy $(ECO3)/volans_eco3_frozen.toml"; exit 1; }
