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
ECO3_PATCHES  := $(ECO2_PATCHES) eco/volans_eco3_rtl.patch $(wildcard eco/volans_eco3_bench.patch)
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
