# =============================================================================
# eco4_bench.mk
# Read-ahead and tracking-reset tests on release 1.4 and change 4
# =============================================================================

# Names of the change's sources, where eco/eco4.mk is not included before
# this file
ifndef ECO4
ECO4         := build/volans_eco4
ECO4_SRC     := $(ECO4)/src
ECO4_PATCHES := $(ECO3_PATCHES) eco/volans_eco4_rtl.patch eco/volans_eco4_bench.patch
ECO4_RTL     := $(subst $(ECO3_SRC)/,$(ECO4_SRC)/,$(ECO3_RTL))

.PHONY: eco4-source
eco4-source: $(ECO4_SRC)/applied

$(ECO4_SRC)/applied: $(ECO4_PATCHES) $(RTL_FILES) $(wildcard model/*.sv tb/*.sv)
	rm -rf $(ECO4_SRC) && mkdir -p $(ECO4_SRC)
	cp -r rtl model tb $(ECO4_SRC)/
	for patch in $(ECO4_PATCHES); do patch -p1 -s -d $(ECO4_SRC) < $$patch; done
	! find $(ECO4_SRC) -name '*.orig' -o -name '*.rej' | grep .
	touch $@
endif

ECO4_TESTS     := read_ahead track_stale
ECO4_BENCH_RUN := +period_ns=8.51

# Checks that release 1.4 must fail, as TEST:TEXT with dots for spaces, and
# the texts of all the checks that may fail there
ECO4_OLD_FAILS := read_ahead:frame.from.01ff.of.48.clocks read_ahead:frame.from.0fff.of.48.clocks \
                  read_ahead:frame.from.0400.of.16.clocks read_ahead:TS_FRAC.after.a.burst.of.eight.words \
                  read_ahead:BLOCK_TAG_FRAC.after.a.read.of.BLOCK_COUNT.alone \
                  track_stale:STALE0.during.TRK_RST track_stale:STALE1.after.the.release \
                  track_stale:tag-invalid.0,.model.1 track_stale:only.stale.channels \
                  track_stale:not.stale.after.TRK_RST.cut track_stale:state.words.of.two.passes
ECO4_OLD_TEXT  := not taken|ends with its|STALE[01] (during|after the release|a block after)|tag-invalid|only stale channels|not stale

# usage: $(call eco4_runs,FOLDER,FILES,OPTIONS); one log a test in FOLDER
define eco4_runs
	printf '%s\n' +define+FUNCTIONAL $(ECO3_CELLS) $(ECO3_MACROS) $(2) > $(1)/files.f
	for test in $(ECO4_TESTS); do \
	    $(BENCH_SIM_CMD) $(3) $(BENCH_SIM_FILES) $(1)/files.f +test=$$test $(ECO4_BENCH_RUN) > $(1)/$$test.log 2>&1 || true; \
	    grep -E "^CHECK FAIL|^BENCH|^run |^TRK_RST" $(1)/$$test.log | cut -c1-200; done
endef

# usage: $(call eco4_pass,FOLDER)
define eco4_pass
	for test in $(ECO4_TESTS); do \
	    grep -qx "BENCH PASS" $(1)/$$test.log && ! grep -q "^CHECK FAIL\|^BENCH FAIL" $(1)/$$test.log \
	        || { echo "FAIL test=$$test"; exit 1; }; done
endef

# usage: $(call eco4_old,FOLDER); every test fails, on the checks of the
# change's rules alone and on each one listed
define eco4_old
	for test in $(ECO4_TESTS); do \
	    grep -q "^BENCH FAIL" $(1)/$$test.log || { echo "FAIL test=$$test passed on release 1.4"; exit 1; }; \
	    ! grep "^CHECK FAIL" $(1)/$$test.log | grep -vE "$(ECO4_OLD_TEXT)" \
	        || { echo "FAIL test=$$test: checks of other rules failed"; exit 1; }; done
	for case in $(ECO4_OLD_FAILS); do \
	    grep -q "^CHECK FAIL.*$${case#*:}" $(1)/$${case%%:*}.log \
	        || { echo "FAIL test=$${case%%:*}: no failed check $${case#*:}"; exit 1; }; done
endef

.PHONY: eco4-bench-old eco4-bench-rtl eco4-bench-gates eco4-bench-old-gates eco4-bench-cases eco4-bench-tests

# -----------------------------------------------------------------------------
# Release 1.4 with the new bench
# -----------------------------------------------------------------------------

ECO4_OLD       := $(ECO4)/bench_old
ECO4_OLD_FILES := $(subst $(ECO3_SRC)/,$(ECO4_OLD)/src/,$(ECO3_RTL)) $(addprefix $(ECO4_OLD)/src/,$(ECO3_BENCH_SRC))

eco4-bench-old: eco3-source eco/volans_eco4_bench.patch
	rm -rf $(ECO4_OLD) && mkdir -p $(ECO4_OLD)/src
	cp -r $(ECO3_SRC)/rtl $(ECO3_SRC)/model $(ECO3_SRC)/tb $(ECO4_OLD)/src/
	patch -p1 -s -d $(ECO4_OLD)/src < eco/volans_eco4_bench.patch
	$(call eco4_runs,$(ECO4_OLD),$(ECO4_OLD_FILES))
	$(call eco4_old,$(ECO4_OLD))

# Release 1.4's final netlist fails as its RTL does. ECO4_OLD_NETLIST names
# another netlist of release 1.4.
ECO4_OLD_NETLIST ?= $(ECO3)/final.v
ECO4_OLD_GATES   := $(ECO4)/bench_old_gates

eco4-bench-old-gates: eco4-source
	test -s $(ECO4_OLD_NETLIST) || { echo "no netlist $(ECO4_OLD_NETLIST)"; exit 1; }
	rm -rf $(ECO4_OLD_GATES) && mkdir -p $(ECO4_OLD_GATES)
	$(call eco4_runs,$(ECO4_OLD_GATES),$(ECO4_OLD_NETLIST) $(addprefix $(ECO4_SRC)/,$(ECO3_BENCH_SRC)),$(BENCH_SIM_GATES))
	$(call eco4_old,$(ECO4_OLD_GATES))

# -----------------------------------------------------------------------------
# The change
# -----------------------------------------------------------------------------

ECO4_RUNS := $(ECO4)/bench_rtl

eco4-bench-rtl: eco4-source
	rm -rf $(ECO4_RUNS) && mkdir -p $(ECO4_RUNS)
	$(call eco4_runs,$(ECO4_RUNS),$(ECO4_RTL) $(addprefix $(ECO4_SRC)/,$(ECO3_BENCH_SRC)))
	$(call eco4_pass,$(ECO4_RUNS))

# A netlist of the change with the kit's cell models and no specify blocks.
# ECO4_NETLIST names another netlist, such as the final one.
ECO4_NETLIST ?= $(ECO4)/synth.v
ECO4_GATES   := $(ECO4)/bench_gates

eco4-bench-gates: eco4-source
	test -s $(ECO4_NETLIST) || { echo "no netlist $(ECO4_NETLIST)"; exit 1; }
	rm -rf $(ECO4_GATES) && mkdir -p $(ECO4_GATES)
	$(call eco4_runs,$(ECO4_GATES),$(ECO4_NETLIST) $(addprefix $(ECO4_SRC)/,$(ECO3_BENCH_SRC)),$(BENCH_SIM_GATES))
	$(call eco4_pass,$(ECO4_GATES))

# -----------------------------------------------------------------------------
# Faults that the checks of the new tests must find
# -----------------------------------------------------------------------------

# Each patch in tests/cases/eco4_bench/ changes the change's RTL or bench.
# Its first lines name the run and the text of a check that must fail in it
# ("Run: test=NAME", "Check: TEXT").
ECO4_CASE_DIR := tests/cases/eco4_bench
ECO4_CASES    := $(sort $(basename $(notdir $(wildcard $(ECO4_CASE_DIR)/*.patch))))

$(ECO4)/cases/%/verdict: $(ECO4_CASE_DIR)/%.patch eco4-source
	rm -rf $(@D) && mkdir -p $(@D)/src
	cp -r $(ECO4_SRC)/rtl $(ECO4_SRC)/model $(ECO4_SRC)/tb $(@D)/src/
	patch -p1 -s -d $(@D)/src < $<
	! { diff -rq $(ECO4_SRC)/rtl $(@D)/src/rtl && diff -rq $(ECO4_SRC)/tb $(@D)/src/tb; } > /dev/null
	printf '%s\n' +define+FUNCTIONAL $(ECO3_CELLS) $(ECO3_MACROS) $(subst $(ECO4_SRC)/,$(@D)/src/,$(ECO4_RTL)) \
	    $(addprefix $(@D)/src/,$(ECO3_BENCH_SRC)) > $(@D)/files.f
	test=$$(sed -n '1s/^Run: test=//p' $<); check=$$(sed -n '2s/^Check: //p' $<); \
	test -n "$$test" -a -n "$$check" || { echo "FAIL $*: the patch names no run or check" | tee $@; exit 0; }; \
	$(BENCH_SIM_CMD) $(BENCH_SIM_FILES) $(@D)/files.f +test=$$test $(ECO4_BENCH_RUN) > $(@D)/sim.log 2>&1 || true; \
	if grep "^CHECK FAIL" $(@D)/sim.log | grep -qF "$$check"; then \
	    echo "PASS $*: test=$$test fails \"$$check\"" | tee $@; \
	else \
	    echo "FAIL $*: test=$$test ends without \"$$check\" failing, $$(grep -m1 -E '^CHECK FAIL|^BENCH' $(@D)/sim.log | cut -c1-150)" | tee $@; \
	fi

eco4-bench-cases: $(foreach case,$(ECO4_CASES),$(ECO4)/cases/$(case)/verdict)
	test -n "$(ECO4_CASES)"
	! grep -q "^FAIL" $^

# -----------------------------------------------------------------------------
# All of them, on the final netlists
# -----------------------------------------------------------------------------

eco4-bench-tests:
	status=0; \
	$(MAKE) --no-print-directory eco4-bench-old || status=1; \
	$(MAKE) --no-print-directory eco4-bench-rtl || status=1; \
	$(MAKE) --no-print-directory eco4-bench-cases || status=1; \
	$(MAKE) --no-print-directory eco4-bench-gates ECO4_NETLIST=$(ECO4)/final.v || status=1; \
	$(MAKE) --no-print-directory eco4-bench-old-gates || status=1; \
	exit $$status
