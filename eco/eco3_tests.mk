# =============================================================================
# eco3_tests.mk
# Bench runs on mutated copies and proofs of change 3
# =============================================================================

ECO3_TESTS      := $(ECO3)/tests
ECO3_KIT        := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
ECO3_BENCH_TB   := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(ECO3_DESIGN)"))["bench"]["files"] if "/tb/" in f))' 2>/dev/null)

# Test-mode runs that drive the scan clocks, which the sign-off's bench
# check takes as undeclared, so they run here on every copy
ECO3_TB_PATCH   ?= eco/volans_eco3_testmode_bench.patch

# Cell, pad and macro models of the bench
ECO3_BENCH_MODELS := $(ECO3_KIT)/sg13g2_io/verilog/sg13g2_io.v \
                     $(ECO3_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                     $(ECO3_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                     $(foreach size,512x64 64x64 512x32 256x32,$(ECO3_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
                     $(ECO3_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# -----------------------------------------------------------------------------
# Bench on a copy of the patched sources
# -----------------------------------------------------------------------------

# usage: make eco3-bench-copy ECO3_COPY=FOLDER, with FOLDER/src holding rtl,
# model and tb; builds FOLDER/obj/bench as the sign-off's bench check does
ECO3_COPY ?= $(ECO3_TESTS)/clean

.PHONY: eco3-bench-copy
eco3-bench-copy:
	verilator --binary --timing --timescale 1ns/1ps -j 3 --threads 1 -O1 -DFUNCTIONAL \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-ASSIGNIN -Wno-UNOPTFLAT \
	    -Wno-ZERODLY --x-initial unique --x-assign unique --top-module volans_tb --Mdir $(ECO3_COPY)/obj -o bench \
	    $(foreach file,$(ECO3_BENCH_MODELS),-v $(file)) \
	    $(subst $(ECO3_SRC)/,$(ECO3_COPY)/src/,$(ECO3_RTL)) \
	    $(ECO3_COPY)/src/model/volans_model_pkg.sv $(subst $(ECO3_SRC)/,$(ECO3_COPY)/src/,$(ECO3_BENCH_TB)) \
	    > $(ECO3_COPY)/build.log 2>&1 || { tail -30 $(ECO3_COPY)/build.log; exit 1; }

# usage: $(call eco3_copy,FOLDER,PATCH), PATCH empty for the unmutated copy
define eco3_copy
rm -rf $(1) && mkdir -p $(1)/src
cp -r $(ECO3_SRC)/rtl $(ECO3_SRC)/model $(ECO3_SRC)/tb $(1)/src/
$(if $(ECO3_TB_PATCH),patch -p1 -s -d $(1)/src < $(abspath $(ECO3_TB_PATCH)))
$(if $(2),patch -p1 -s -d $(1)/src < $(2))
! find $(1)/src -name '*.orig' -o -name '*.rej' | grep .
endef

# usage: $(call eco3_run,FOLDER,TEST), leaves FOLDER/TEST.log
eco3_run = timeout 120 $(1)/obj/bench +verilator+seed+1 +test=$(2) +period_ns=8.51 > $(1)/$(2).log 2>&1 || true

# -----------------------------------------------------------------------------
# Bench runs that must fail on each mutant
# -----------------------------------------------------------------------------

# Each patch in tests/cases/mutants/ names its bench run on its first line
# ("Run: test=NAME"). The run must pass on the patched sources and fail on
# the copy with the mutant.
ECO3_MUTANT_DIR := tests/cases/mutants
ECO3_MUTANTS    ?= $(sort $(basename $(notdir $(shell grep -l "^Run: test=" $(ECO3_MUTANT_DIR)/*.patch))))
eco3_mutant_run  = $(shell sed -n '1s/^Run: test=\([a-z_]*\)$$/\1/p' $(ECO3_MUTANT_DIR)/$(1).patch)
ECO3_MUTANT_RUNS = $(sort $(foreach mutant,$(ECO3_MUTANTS),$(call eco3_mutant_run,$(mutant))))

# Runs without a mutant of their own: BIST cut by test mode (Design Review, R30)
ECO3_CLEAN_RUNS  = $(sort $(ECO3_MUTANT_RUNS) bist_cut)

.PHONY: eco3-mutant-tests eco3-clean-runs
eco3-clean-runs: eco3-source
	$(call eco3_copy,$(ECO3_TESTS)/clean,)
	$(MAKE) --no-print-directory eco3-bench-copy ECO3_COPY=$(ECO3_TESTS)/clean
	for test in $(ECO3_CLEAN_RUNS); do \
	    $(call eco3_run,$(ECO3_TESTS)/clean,$$test); \
	    grep -qx "BENCH PASS" $(ECO3_TESTS)/clean/$$test.log \
	        || { echo "FAIL test=$$test on the patched sources"; tail -5 $(ECO3_TESTS)/clean/$$test.log; exit 1; }; \
	    echo "PASS test=$$test on the patched sources"; \
	done

$(ECO3_TESTS)/%/verdict: eco3-clean-runs $(ECO3_MUTANT_DIR)/%.patch
	$(call eco3_copy,$(@D),$(ECO3_MUTANT_DIR)/$*.patch)
	! diff -rq $(ECO3_TESTS)/clean/src/rtl $(@D)/src/rtl > /dev/null
	$(MAKE) --no-print-directory eco3-bench-copy ECO3_COPY=$(@D)
	test -n "$(call eco3_mutant_run,$*)" || { echo "FAIL $*: the patch names no run"; exit 1; }
	$(call eco3_run,$(@D),$(call eco3_mutant_run,$*))
	if grep -q "^CHECK FAIL" $(@D)/$(call eco3_mutant_run,$*).log; then \
	    echo "PASS $*: test=$(call eco3_mutant_run,$*) fails on the mutant," \
	        "$$(grep -m1 "^CHECK FAIL" $(@D)/$(call eco3_mutant_run,$*).log | cut -c1-170)" | tee $@; \
	else \
	    echo "FAIL $*: test=$(call eco3_mutant_run,$*) on the mutant ends without a failed check," \
	        "$$(grep -m1 -E "^BENCH" $(@D)/$(call eco3_mutant_run,$*).log)" | tee $@; \
	fi

eco3-mutant-tests: $(foreach mutant,$(ECO3_MUTANTS),$(ECO3_TESTS)/$(mutant)/verdict)
	test -n "$(ECO3_MUTANTS)"
	cat $^
	! grep -q "^FAIL" $^

# -----------------------------------------------------------------------------
# Proofs of equivalent mutants
# -----------------------------------------------------------------------------

# Each patch in tests/cases/mutants/ with a first line "Proof: NAME" is
# checked by tests/formal/NAME.sby, which compares the unit and a copy of it
# with the mutant (module UNIT_mutant) by induction from the chip reset. Both
# copies get the RTL's own SVA properties taken out, as the formal frontend
# cannot read them, and every clock gate turned into a register enable
# (tests/formal/ungate_clocks.py), as the proofs run on one clock in
# functional mode. Only a PASS in the solver's status passes a proof; FAIL,
# UNKNOWN (an undecided induction), ERROR or a time-out fail it. The
# assumptions of each proof are listed in its .sv file.
ECO3_FORMAL := $(ECO3)/formal

# Unit and further sources of each proof, the proof's files from
# tests/formal/ shared with other proofs, and the module that instantiates
# the unit where the miter compares that module (its copy, WRAP_mutant,
# instantiates UNIT_mutant)
ECO3_PROOF_UNIT_timescale_pending  := volans_timescale
ECO3_PROOF_FILES_timescale_pending := volans_pkg.sv volans_multiplier.sv
ECO3_PROOF_UNIT_regfile_request    := volans_regfile
ECO3_PROOF_FILES_regfile_request   := volans_pkg.sv volans_sync.sv
ECO3_PROOF_UNIT_lane_early         := volans_lane
ECO3_PROOF_FILES_lane_early        := volans_pkg.sv volans_code_generator.sv volans_lane_accumulators.sv \
                                      volans_lane_record.sv volans_lane_swap.sv
ECO3_PROOF_SHARED_lane_early       := lane_macro.v
ECO3_PROOF_UNIT_lane_pass          := volans_lane_swap
ECO3_PROOF_FILES_lane_pass         := volans_pkg.sv volans_code_generator.sv volans_lane_accumulators.sv \
                                      volans_lane_record.sv volans_lane.sv
ECO3_PROOF_SHARED_lane_pass        := lane_macro.v
ECO3_PROOF_WRAP_lane_pass          := volans_lane

# Mutants that must be proved equivalent, and non-equivalent ones whose
# proofs must fail
ECO3_PROOFS      ?= timescale_pending_set regfile_wdata_request regfile_addr_request lane2_early_load_valid \
                    lane2_swap_pass_unreset
ECO3_PROOF_CASES ?= timescale_pending_inverted regfile_wdata_unloaded lane2_chctrl_load_valid \
                    lane2_swap_slot_swapped

eco3_proof_name = $(shell sed -n '1s/^Proof: \([a-z_]*\).*$$/\1/p' $(ECO3_MUTANT_DIR)/$(1).patch)

# usage: $(call eco3_proof_sources,PROOF,UNIT), the RTL files of a proof
eco3_proof_sources = $(ECO3_PROOF_FILES_$(1)) $(2).sv $(2)_mutant.sv \
                     $(if $(ECO3_PROOF_WRAP_$(1)),$(ECO3_PROOF_WRAP_$(1))_mutant.sv)

# usage: $(call eco3_proof,MUTANT,PROOF,UNIT), leaves the status in
# $(ECO3_FORMAL)/MUTANT/PROOF/status
define eco3_proof
rm -rf $(ECO3_FORMAL)/$(1) && mkdir -p $(ECO3_FORMAL)/$(1)/copy
test -n "$(2)" -a -n "$(3)" || { echo "FAIL $(1): the patch names no known proof"; exit 1; }
cp -r $(ECO3_SRC)/rtl $(ECO3_FORMAL)/$(1)/copy/
patch -p1 -s -d $(ECO3_FORMAL)/$(1)/copy < $(ECO3_MUTANT_DIR)/$(1).patch
! diff -q $(ECO3_SRC)/rtl/$(3).sv $(ECO3_FORMAL)/$(1)/copy/rtl/$(3).sv > /dev/null
sed 's/^module $(3)\([ (]\|$$\)/module $(3)_mutant\1/' $(ECO3_FORMAL)/$(1)/copy/rtl/$(3).sv \
    > $(ECO3_FORMAL)/$(1)/$(3)_mutant.sv
test -z "$(ECO3_PROOF_WRAP_$(2))" || sed 's/^module $(ECO3_PROOF_WRAP_$(2))\([ (]\|$$\)/module $(ECO3_PROOF_WRAP_$(2))_mutant\1/; s/^\(  *\)$(3)\([ #(]\|$$\)/\1$(3)_mutant\2/' \
    $(ECO3_SRC)/rtl/$(ECO3_PROOF_WRAP_$(2)).sv > $(ECO3_FORMAL)/$(1)/$(ECO3_PROOF_WRAP_$(2))_mutant.sv
test -z "$(ECO3_PROOF_WRAP_$(2))" || grep -c "^ *$(3)_mutant\b" $(ECO3_FORMAL)/$(1)/$(ECO3_PROOF_WRAP_$(2))_mutant.sv
cp $(addprefix $(ECO3_SRC)/rtl/,$(ECO3_PROOF_FILES_$(2)) $(3).sv) tests/formal/$(2)[._]* \
    $(addprefix tests/formal/,$(ECO3_PROOF_SHARED_$(2))) $(ECO3_FORMAL)/$(1)/
cd $(ECO3_FORMAL)/$(1) && sed -i '/^  property /,/^  endproperty/d; /assert property/{:join; /;$$/!{N; b join}; d}' \
    $(call eco3_proof_sources,$(2),$(3))
cd $(ECO3_FORMAL)/$(1) && python3 $(CURDIR)/tests/formal/ungate_clocks.py $(call eco3_proof_sources,$(2),$(3))
cd $(ECO3_FORMAL)/$(1) && ! grep -l "volans_clock_gate\|assert property" $(call eco3_proof_sources,$(2),$(3))
grep -c "^module $(3)_mutant\b" $(ECO3_FORMAL)/$(1)/$(3)_mutant.sv
cd $(ECO3_FORMAL)/$(1) && timeout 1800 sby -f $(2).sby > sby.log 2>&1 || true
grep "summary:" $(ECO3_FORMAL)/$(1)/sby.log | cut -c1-160 || tail -5 $(ECO3_FORMAL)/$(1)/sby.log
echo "$(1): $$(cat $(ECO3_FORMAL)/$(1)/$(2)/status 2>/dev/null || echo 'no status')"
endef

define eco3_newline


endef

eco3_proof_status = $(ECO3_FORMAL)/$(1)/$(call eco3_proof_name,$(1))/status

.PHONY: eco3-proofs eco3-proof-case
eco3-proofs: eco3-source
	$(foreach mutant,$(ECO3_PROOFS),$(call eco3_proof,$(mutant),$(call eco3_proof_name,$(mutant)),$(ECO3_PROOF_UNIT_$(call eco3_proof_name,$(mutant))))$(eco3_newline))
	test -n "$(ECO3_PROOFS)"
	$(foreach mutant,$(ECO3_PROOFS),grep -qx "PASS.*" $(call eco3_proof_status,$(mutant))$(eco3_newline))

# Must fail: the proofs on mutants that are not equivalent
eco3-proof-case: eco3-source
	$(foreach mutant,$(ECO3_PROOF_CASES),$(call eco3_proof,$(mutant),$(call eco3_proof_name,$(mutant)),$(ECO3_PROOF_UNIT_$(call eco3_proof_name,$(mutant))))$(eco3_newline))
	test -n "$(ECO3_PROOF_CASES)"
	$(foreach mutant,$(ECO3_PROOF_CASES),grep -qx "FAIL.*" $(call eco3_proof_status,$(mutant))$(eco3_newline))
