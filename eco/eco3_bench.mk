# =============================================================================
# eco3_bench.mk
# Sample-loss tests on release 1.3 and on netlists
# =============================================================================

KIT_REF        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO3_LOSS_RUN  := +test=sample_reset +period_ns=8.51
ECO3_LOSS_TEXT := SMP_LOSS|CONFIG
ECO3_BENCH_SRC := model/volans_model_pkg.sv tb/volans_check_pkg.sv tb/volans_spi_host.sv \
                  tb/volans_bench_pkg.sv tb/volans_sample_source.sv tb/volans_tb.sv
ECO3_MACROS    := $(foreach size,$(SRAM_SIZES),$(SRAM_DIR)/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
                  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
ECO3_CELLS     := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v

# usage: $(call loss_verdict,LOG); prints the failed checks and passes only
# when sample-loss checks, the revision and the single drop among them, and
# no others failed
define loss_verdict
	grep -E "^CHECK FAIL|^BENCH|^run " $(1) | cut -c1-220
	grep -q "^BENCH FAIL" $(1) || { echo "the bench passed"; exit 1; }
	grep "^CHECK FAIL" $(1) | grep -qE "$(ECO3_LOSS_TEXT)" || { echo "no sample-loss check failed"; exit 1; }
	! grep "^CHECK FAIL" $(1) | grep -vE "$(ECO3_LOSS_TEXT)" || { echo "checks other than sample loss failed"; exit 1; }
	grep -q "^CHECK FAIL.*CONFIG of revision 3" $(1) || { echo "CONFIG reads revision 3"; exit 1; }
	grep -q "^CHECK FAIL.*clock stop of 15 .*host_irq still low" $(1) || { echo "a single drop sets SMP_LOSS"; exit 1; }
endef

.PHONY: eco3-bench-old eco3-bench-gates

# -----------------------------------------------------------------------------
# Release 1.3 with the new bench
# -----------------------------------------------------------------------------

# The bench patch alone on release 1.3's sources, where the model reads
# revision 2
ECO3_OLD := $(ECO3)/bench_old

eco3-bench-old: eco2-source eco/volans_eco3_bench.patch
	rm -rf $(ECO3_OLD) && mkdir -p $(ECO3_OLD)/src
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/model $(ECO2_SRC)/tb $(ECO3_OLD)/src/
	patch -p1 -s -d $(ECO3_OLD)/src < eco/volans_eco3_bench.patch
	printf '%s\n' +define+FUNCTIONAL $(ECO3_CELLS) $(ECO3_MACROS) $(subst $(ECO2_SRC)/,$(ECO3_OLD)/src/,$(ECO2_RTL)) \
	    $(addprefix $(ECO3_OLD)/src/,$(ECO3_BENCH_SRC)) > $(ECO3_OLD)/files.f
	$(BENCH_SIM_CMD) $(BENCH_SIM_FILES) $(ECO3_OLD)/files.f $(ECO3_LOSS_RUN) > $(ECO3_OLD)/sim.log 2>&1 || true
	$(call loss_verdict,$(ECO3_OLD)/sim.log)

# -----------------------------------------------------------------------------
# Netlist with the new bench
# -----------------------------------------------------------------------------

# The same run on a netlist of release 1.4 with the kit's cell models and no
# specify blocks. ECO3_NETLIST names another netlist, such as a final one.
ECO3_NETLIST ?= $(ECO3)/synth.v
ECO3_GATES   := $(ECO3)/bench_gates

eco3-bench-gates: eco3-source
	rm -rf $(ECO3_GATES) && mkdir -p $(ECO3_GATES)
	test -s $(ECO3_NETLIST) || { echo "no netlist $(ECO3_NETLIST)"; exit 1; }
	printf '%s\n' +define+FUNCTIONAL $(ECO3_CELLS) $(ECO3_MACROS) $(ECO3_NETLIST) \
	    $(addprefix $(ECO3_SRC)/,$(ECO3_BENCH_SRC)) > $(ECO3_GATES)/files.f
	$(BENCH_SIM_CMD) $(BENCH_SIM_GATES) $(BENCH_SIM_FILES) $(ECO3_GATES)/files.f $(ECO3_LOSS_RUN) > $(ECO3_GATES)/sim.log 2>&1 || true
	grep -E "^CHECK FAIL|^BENCH|^run |host_irq rises" $(ECO3_GATES)/sim.log | cut -c1-220
	tail -1 $(ECO3_GATES)/sim.log | grep -qx "BENCH PASS"

# Release 1.3's final netlist with the new bench must fail on sample loss
# alone, as its RTL does
ECO3_OLD_GATES := $(ECO3)/bench_old_gates

.PHONY: eco3-bench-old-gates
eco3-bench-old-gates: eco3-source $(ECO2)/final.v
	rm -rf $(ECO3_OLD_GATES) && mkdir -p $(ECO3_OLD_GATES)
	printf '%s\n' +define+FUNCTIONAL $(ECO3_CELLS) $(ECO3_MACROS) $(ECO2)/final.v \
	    $(addprefix $(ECO3_SRC)/,$(ECO3_BENCH_SRC)) > $(ECO3_OLD_GATES)/files.f
	$(BENCH_SIM_CMD) $(BENCH_SIM_GATES) $(BENCH_SIM_FILES) $(ECO3_OLD_GATES)/files.f $(ECO3_LOSS_RUN) \
	    > $(ECO3_OLD_GATES)/sim.log 2>&1 || true
	$(call loss_verdict,$(ECO3_OLD_GATES)/sim.log)
