# =============================================================================
# eco5.mk
# Change 5: antenna diodes at the memory macros, on release 1.5's routed
# database
# =============================================================================

ECO5          := build/volans_eco5
ECO5_WORK     := $(ECO5)/orfs
ECO5_RESULTS  := $(ECO5_WORK)/results/ihp-sg13g2/volans/base
ECO5_REPORTS  := $(ECO5)/reports
ECO5_STAMPS   := $(ECO5)/stamps
ECO5_ORFS_CMD  = $(ORFS_ROUTE_CMD) WORK_HOME=$(abspath $(ECO5_WORK))

# The kit's antenna diode, the only cell that the change adds
ECO5_DIODE    := sg13g2_antennanp

.PHONY: eco5-final eco5-views eco5-checks eco5-signoff eco5-shift-crossings eco5-antenna-gds

# -----------------------------------------------------------------------------
# The change on the routed database
# -----------------------------------------------------------------------------

# The RTL, netlist function and scan chains are release 1.5's
$(ECO5_STAMPS)/stage.sha: $(ECO4_RESULTS)/6_final.odb $(ECO4_RESULTS)/6_final.sdc eco/eco5_antenna.tcl eco/eco_edit.tcl \
        eco/eco_place.tcl flow/targets.tcl flow/extraction.tcl flow/config.mk flow/route.mk FORCE
	$(call write_stamp,$(ECO5_ORFS_CMD) run eco5_antenna $(ECO5_DIODE))

$(ECO5_RESULTS)/6_1_fill.odb: $(ECO5_STAMPS)/stage.sha
	rm -rf $(ECO5_WORK) && mkdir -p $(ECO5_RESULTS) $(ECO5_REPORTS)
	cp $(ECO4_RESULTS)/6_final.odb $(ECO5_RESULTS)/6_1_fill.odb
	cp $(ECO4_RESULTS)/6_final.sdc $(ECO5_RESULTS)/6_1_fill.sdc
	ECO_DIODE_CELL=$(ECO5_DIODE) \
	    $(ECO5_ORFS_CMD) run RUN_SCRIPT=$(abspath eco/eco5_antenna.tcl) RUN_LOG_NAME_STEM=6_0_eco_antenna > $(ECO5)/stage.log 2>&1 \
	    || { grep -E "ERROR|Error" $(ECO5)/stage.log | head; tail -20 $(ECO5)/stage.log; exit 1; }
	grep -E "^ECO:|VIOLATED|violations" $(ECO5)/stage.log | head -40

$(ECO5_RESULTS)/6_final.odb: $(ECO5_RESULTS)/6_1_fill.odb
	cp $(ECO5_RESULTS)/6_1_fill.sdc $(ECO5_RESULTS)/6_final.sdc
	$(ECO5_ORFS_CMD) do-6_report
	$(ECO5_ORFS_CMD) do-gds

$(ECO5)/final.def $(ECO5)/final.v &: $(ECO5_RESULTS)/6_final.odb
	cp $(ECO5_RESULTS)/6_final.def $(ECO5)/final.def
	cp $(ECO5_RESULTS)/6_final.v $(ECO5)/final.v

# Diodes join no chain
$(ECO5)/chain_map.txt: $(ECO4)/chain_map.txt
	mkdir -p $(@D)
	cp $< $@

$(ECO5)/final.gds: $(ECO5_RESULTS)/6_final.odb flow/fill.py
	mkdir -p $(ECO5)/gds
	die=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000; exit}' $(ECO5_RESULTS)/6_final.def); \
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$${die#* } -rd height=$${die% *} \
	    -rd input=$(ECO5_RESULTS)/6_final.gds -rd output=$(ECO5)/gds/sealed.gds > $(ECO5)/gds/sealring.log 2>&1
	$(KIT_KLAYOUT) -r flow/fill.py -rd input=$(ECO5)/gds/sealed.gds -rd output=$@ > $(ECO5)/gds/fill.log 2>&1
	cat $(ECO5)/gds/fill.log

$(ECO5)/final.png: $(ECO5)/final.def flow/picture.tcl
	DEF_FILE=$(ECO5)/final.def IMAGE_FILE=$@ PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    $(PICTURE_CMD) flow/picture.tcl

$(ECO5_REPORTS)/final_func.rpt: $(ECO5_RESULTS)/6_final.odb $(MODE_SDCS) flow/mode_timing.tcl flow/extraction.tcl
	$(call mode_timing,$<,extraction,$(ECO5_REPORTS)/final)

eco5-final: $(ECO5)/final.gds $(ECO5)/final.def $(ECO5)/final.v $(ECO5)/final.png $(ECO5)/chain_map.txt \
            $(ECO5_REPORTS)/final_func.rpt

# -----------------------------------------------------------------------------
# Views, checks and sign-off of the change
# -----------------------------------------------------------------------------

ECO5_VIEWS_VARS := VIEWS_DEF=$(ECO5)/final.def VIEWS_GDS=$(ECO5)/final.gds VIEWS_CHAIN_MAP=$(ECO5)/chain_map.txt \
                   VIEWS=$(ECO5)/views VIEWS_WORK=$(ECO5)/views_work VIEWS_SPARES=1 VIEWS_MACROS_IDLE=1

eco5-views: eco5-final
	$(MAKE) --no-print-directory views $(ECO5_VIEWS_VARS)

ECO5_SCAN_VARS := SCAN_MAP=$(ECO5)/chain_map.txt SCAN_NETLIST=$(ECO5)/final.v SCAN_REFERENCE=$(ECO5)/scan_reference.v \
                  SCAN_MACROS_IDLE=1

$(ECO5)/scan_reference.v: $(ECO5)/final.v eco/scan_reference.py
	python3 eco/scan_reference.py $< $@

# Antenna ratios measured on the GDS, with the metal and gates inside the
# macros and pads, each layer counted only until a diffusion joins the net.
# The deck runs on one core for 30 to 45 minutes on the whole chip, so its
# time limit is 90 minutes.
eco5-antenna-gds: eco5-final
	CHECK_TIMEOUT=5400 $(MAKE) --no-print-directory check-antenna-gds \
	    CHECK_INPUT="$(ECO5)/final.gds volans_chip $(ECO5)/final.def" CHECKS_BUILD=$(ECO5)/checks

# The own checks of release 1.5 on the new layout, the change's tests of
# release 1.5 on its final netlist, and the antenna ratios on the GDS
eco5-checks: eco5-final $(ECO5)/scan_reference.v
	status=0; \
	for check in $(ECO_DEF_CHECKS); do \
	    $(MAKE) --no-print-directory check-$$check CHECK_INPUT=$(ECO5)/final.def CHECKS_BUILD=$(ECO5)/checks || status=1; done; \
	$(MAKE) --no-print-directory check-sync-mtbf CHECK_INPUT="$(ECO5)/final.def $(ECO3)/spares.txt" \
	    CHECKS_BUILD=$(ECO5)/checks || status=1; \
	$(MAKE) --no-print-directory check-xprop-reset CHECK_INPUT=$(ECO4)/synth.v CHECKS_BUILD=$(ECO5)/checks || status=1; \
	$(MAKE) --no-print-directory check-global-route CHECK_INPUT=$(ECO5)/stage.log CHECKS_BUILD=$(ECO5)/checks || status=1; \
	$(MAKE) --no-print-directory check-mbist-sim CHECK_INPUT=$(ECO5)/final.v CHECKS_BUILD=$(ECO5)/checks || status=1; \
	$(SCAN_MAKE) chain-balance $(ECO5_SCAN_VARS) || status=1; \
	SCAN_WORK=$(ECO5)/scan/shift $(SCAN_MAKE) scan-shift-sim $(ECO5_SCAN_VARS) || status=1; \
	SCAN_WORK=$(ECO5)/scan/capture $(SCAN_MAKE) scan-capture-sim $(ECO5_SCAN_VARS) || status=1; \
	$(SCAN_MAKE) scan-exit-bist-sim SCAN_EXIT_NETLIST=$(ECO5)/final.v SCAN_EXIT_MAP=$(ECO5)/chain_map.txt \
	    SCAN_BUILD=$(ECO5)/scan || status=1; \
	$(MAKE) --no-print-directory eco4-bench-gates ECO4_NETLIST=$(ECO5)/final.v ECO4_GATES=$(ECO5)/bench_gates || status=1; \
	$(MAKE) --no-print-directory eco5-antenna-gds || status=1; \
	exit $$status

eco5-signoff: eco5-views
	status=0; \
	signoff run signoff/volans_eco5.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff-eco5 || status=1; \
	$(MAKE) --no-print-directory eco5-shift-crossings || status=1; \
	$(MAKE) --no-print-directory -k eco5-checks || status=1; \
	exit $$status

# Shift paths between scan groups on the sign-off's layout of the change
eco5-shift-crossings:
	$(MAKE) --no-print-directory shift-crossings SIGNOFF_OUT=build/signoff-eco5 REPORTS=$(ECO5_REPORTS) \
	    SHIFT_SDCS="$(MACROS_IDLE_SHIFT_SDCS)"
