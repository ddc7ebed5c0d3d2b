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

# tests/formal/timescale_pending.sby proves by induction that the time scale
# and a copy with a mutant (module volans_timescale_mutant) give the same
# outputs from the chip reset on, with every input free. The RTL's own SVA
# property is taken out of both copies, as the formal frontend cannot read
# it. Only a PASS in the solver's status passes the target; FAIL, UNKNOWN
# (an undecided induction), ERROR or a time-out fail it.
ECO3_FORMAL := $(ECO3)/formal

# usage: $(call eco3_timescale_proof,MUTANT), leaves the status in its folder
define eco3_timescale_proof
rm -rf $(ECO3_FORMAL)/$(1) && mkdir -p $(ECO3_FORMAL)/$(1)/copy
cp -r $(ECO3_SRC)/rtl $(ECO3_FORMAL)/$(1)/copy/
patch -p1 -s -d $(ECO3_FORMAL)/$(1)/copy < $(ECO3_MUTANT_DIR)/$(1).patch
! diff -q $(ECO3_SRC)/rtl/volans_timescale.sv $(ECO3_FORMAL)/$(1)/copy/rtl/volans_timescale.sv > /dev/null
sed 's/^module volans_timescale$$/module volans_timescale_mutant/' $(ECO3_FORMAL)/$(1)/copy/rtl/volans_timescale.sv \
    > $(ECO3_FORMAL)/$(1)/volans_timescale_mutant.sv
cp $(ECO3_SRC)/rtl/volans_pkg.sv $(ECO3_SRC)/rtl/volans_multiplier.sv $(ECO3_SRC)/rtl/volans_timescale.sv \
    tests/formal/timescale_pending.sv tests/formal/timescale_pending.sby $(ECO3_FORMAL)/$(1)/
sed -i '/^  property /,/^  endproperty/d; /^  assert property/d' \
    $(ECO3_FORMAL)/$(1)/volans_timescale.sv $(ECO3_FORMAL)/$(1)/volans_timescale_mutant.sv
grep -c "^module volans_timescale_mutant$$" $(ECO3_FORMAL)/$(1)/volans_timescale_mutant.sv
cd $(ECO3_FORMAL)/$(1) && timeout 1800 sby -f timescale_pending.sby > sby.log 2>&1 || true
grep "summary:" $(ECO3_FORMAL)/$(1)/sby.log | cut -c1-160
endef

.PHONY: eco3-proofs eco3-proof-case
eco3-proofs: eco3-source
	$(call eco3_timescale_proof,timescale_pending_set)
	grep -qx "PASS.*" $(ECO3_FORMAL)/timescale_pending_set/timescale_pending/status

# Must fail: the inverted load of product_pending, which test=timescale catches
eco3-proof-case: eco3-source
	$(call eco3_timescale_proof,timescale_pending_inverted)
	grep -qx "FAIL.*" $(ECO3_FORMAL)/timescale_pending_inverted/timescale_pending/status
