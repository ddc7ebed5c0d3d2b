# =============================================================================
# scan.mk
# Scan stitching on a copy of the placed design, and the scan checks
# =============================================================================

include tools/tools.mk
include tools/scan.mk

SCAN_BUILD     := build/scan
SCAN_PLACED    := build/volans/orfs/results/ihp-sg13g2/volans/base/3_3_place_gp.odb
SCAN_MAP       ?= build/volans/chain_map.txt
SCAN_NETLIST   ?= build/volans/final.v
SCAN_REFERENCE ?= build/volans/placed.v

# 1 where the release holds its macros idle in test mode (from release 1.3);
# otherwise the macro accesses are counted and fail nothing
SCAN_MACROS_IDLE ?= 0

.PHONY: scan-stitch chain-balance chain-balance-case scan-shift-sim scan-capture-sim scan-case scan-lockup-case \
        scan-macro-idle-case scan-exit-bist-sim scan-exit-bist-case

# Stitch a copy in build/scan, with the netlist before stitching as the
# capture reference
scan-stitch: $(SCAN_PLACED) flow/scan_stitch.tcl
	mkdir -p $(SCAN_BUILD)
	cp $(SCAN_PLACED) $(SCAN_BUILD)/placed.odb
	ODB_FILE=$(SCAN_BUILD)/placed.odb NETLIST_FILE=$(SCAN_BUILD)/placed.v \
	    $(PNR_SCRIPT) scripts/scan/write_netlist.tcl > /dev/null
	ODB_FILE=$(SCAN_BUILD)/placed.odb SCAN_ODB_FILE=$(SCAN_BUILD)/stitched.odb SCAN_DEF_FILE=$(SCAN_BUILD)/stitched.def \
	    CHAIN_MAP_FILE=$(SCAN_BUILD)/chain_map.txt SCAN_NETLIST_FILE=$(SCAN_BUILD)/stitched.v \
	    $(PNR_SCRIPT) flow/scan_stitch.tcl > $(SCAN_BUILD)/stitch.log 2>&1 || { tail -20 $(SCAN_BUILD)/stitch.log; exit 1; }
	grep -E "^Scan " $(SCAN_BUILD)/stitch.log

chain-balance:
	python3 scripts/scan/chain_balance.py $(SCAN_MAP)

# Must fail: one chain 20% under the others
chain-balance-case:
	! python3 scripts/scan/chain_balance.py tests/cases/scan/chain_map_unbalanced.txt

scan-shift-sim:
	SCAN_MACROS_IDLE=$(SCAN_MACROS_IDLE) python3 scripts/scan/scan_shift_sim.py $(SCAN_NETLIST) $(SCAN_MAP)

scan-capture-sim:
	SCAN_MACROS_IDLE=$(SCAN_MACROS_IDLE) python3 scripts/scan/scan_capture_sim.py $(SCAN_NETLIST) $(SCAN_REFERENCE) $(SCAN_MAP)

# Must fail: a flop of chain 3 bypassed in the stitched design, with each
# verdict showing the chain fault itself
scan-case: $(SCAN_BUILD)/stitched.odb
	ODB_FILE=$(SCAN_BUILD)/stitched.odb CHAIN_MAP_FILE=$(SCAN_BUILD)/chain_map.txt \
	    NETLIST_FILE=$(SCAN_BUILD)/skipped_flop.v $(PNR_SCRIPT) tests/cases/scan/skipped_flop.tcl > $(SCAN_BUILD)/case.log 2>&1
	! SCAN_MACROS_IDLE=0 SCAN_WORK=$(SCAN_BUILD)/case_shift python3 scripts/scan/scan_shift_sim.py $(SCAN_BUILD)/skipped_flop.v \
	    $(SCAN_BUILD)/chain_map.txt > $(SCAN_BUILD)/case_shift.log
	grep "^FAIL scan_shift_sim: 7 of 8 chains flushed" $(SCAN_BUILD)/case_shift.log
	! SCAN_MACROS_IDLE=0 SCAN_WORK=$(SCAN_BUILD)/case_capture python3 scripts/scan/scan_capture_sim.py $(SCAN_BUILD)/skipped_flop.v \
	    $(SCAN_BUILD)/placed.v $(SCAN_BUILD)/chain_map.txt > $(SCAN_BUILD)/case_capture.log
	grep -E "^FAIL scan_capture_sim: .* in 8 patterns, [1-9][0-9]* mismatches" $(SCAN_BUILD)/case_capture.log

# Must fail in the shift simulation, with exactly one chain short: a lockup
# latch between two groups taken out of the stitched design
scan-lockup-case: $(SCAN_BUILD)/stitched.odb
	ODB_FILE=$(SCAN_BUILD)/stitched.odb CHAIN_MAP_FILE=$(SCAN_BUILD)/chain_map.txt \
	    NETLIST_FILE=$(SCAN_BUILD)/missing_lockup.v $(PNR_SCRIPT) tests/cases/scan/missing_lockup.tcl \
	    > $(SCAN_BUILD)/lockup_case.log 2>&1 || { tail -20 $(SCAN_BUILD)/lockup_case.log; exit 1; }
	grep -E "^Chain " $(SCAN_BUILD)/lockup_case.log
	! SCAN_MACROS_IDLE=0 SCAN_WORK=$(SCAN_BUILD)/lockup_shift python3 scripts/scan/scan_shift_sim.py $(SCAN_BUILD)/missing_lockup.v \
	    $(SCAN_BUILD)/chain_map.txt > $(SCAN_BUILD)/lockup_shift.log
	cat $(SCAN_BUILD)/lockup_shift.log
	grep -q "^FAIL scan_shift_sim: 7 of 8 chains flushed" $(SCAN_BUILD)/lockup_shift.log

# Must fail in both simulations on the macro monitor alone: release 1.2 takes
# A_BIST_MEN from the BIST flops while test_mode is 1, so the shift data
# enables the macros.  The chains and the captured bits must still pass.
SCAN_ECO1_NETLIST   ?= build/volans_eco1/final.v
SCAN_ECO1_MAP       ?= build/volans_eco1/chain_map.txt
SCAN_ECO1_REFERENCE ?= build/volans_eco1/scan_reference.v
MACRO_ACCESS_LINE   := 12 of 12 macros accessed at [0-9]+ of [0-9]+ clock edges, first u_core\.[^ ]+ with A_(BIST_)?MEN

scan-macro-idle-case:
	mkdir -p $(SCAN_BUILD)
	! SCAN_MACROS_IDLE=1 SCAN_WORK=$(SCAN_BUILD)/macro_shift python3 scripts/scan/scan_shift_sim.py $(SCAN_ECO1_NETLIST) \
	    $(SCAN_ECO1_MAP) > $(SCAN_BUILD)/macro_shift.log
	cat $(SCAN_BUILD)/macro_shift.log
	grep -qE "^FAIL scan_shift_sim: 8 of 8 chains flushed in [0-9]+ shift cycles, $(MACRO_ACCESS_LINE)" \
	    $(SCAN_BUILD)/macro_shift.log
	! SCAN_MACROS_IDLE=1 SCAN_WORK=$(SCAN_BUILD)/macro_capture python3 scripts/scan/scan_capture_sim.py $(SCAN_ECO1_NETLIST) \
	    $(SCAN_ECO1_REFERENCE) $(SCAN_ECO1_MAP) > $(SCAN_BUILD)/macro_capture.log
	cat $(SCAN_BUILD)/macro_capture.log
	grep -qE "^FAIL scan_capture_sim: [0-9]+ captured bits and [0-9]+ loaded bits unloaded in 8 patterns, 0 mismatches, $(MACRO_ACCESS_LINE)" \
	    $(SCAN_BUILD)/macro_capture.log

# Exit from capture in the order of integration notes 7.1 with the BIST
# guard, the controller's enables and the reset synchronizers loaded with 1
# (Design Review, R31), then BIST through SPI.  Release 1.3 by default.
SCAN_EXIT_NETLIST ?= build/volans_eco2/final.v
SCAN_EXIT_MAP     ?= build/volans_eco2/chain_map.txt

scan-exit-bist-sim:
	SCAN_EXIT_ORDER=stated SCAN_WORK=$(SCAN_BUILD)/exit_bist python3 scripts/scan/scan_exit_bist_sim.py \
	    $(SCAN_EXIT_NETLIST) $(SCAN_EXIT_MAP)

# Must fail on the macro rule alone: the same state left with rst_n high,
# where every macro takes a BIST access at the first clk_core edge
scan-exit-bist-case:
	mkdir -p $(SCAN_BUILD)
	! SCAN_EXIT_ORDER=reset_high SCAN_WORK=$(SCAN_BUILD)/exit_bist_case python3 scripts/scan/scan_exit_bist_sim.py \
	    $(SCAN_EXIT_NETLIST) $(SCAN_EXIT_MAP) > $(SCAN_BUILD)/exit_bist_case.log
	tail -1 $(SCAN_BUILD)/exit_bist_case.log
	grep -qE "^FAIL scan_exit_bist_sim: exit order reset_high, .*BIST_STATUS 0x00000002, ERROR 0x00000000: 12 of 12 macros break" \
	    $(SCAN_BUILD)/exit_bist_case.log
