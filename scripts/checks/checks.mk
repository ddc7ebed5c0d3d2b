# =============================================================================
# checks.mk
# Design checks of the specification's targets and their self-test
# =============================================================================

include tools/checks_sim.mk

CHECK_NAMES   := utilization clock_skew insertion_delay hold_buffer_area shift_ir_drop xprop_reset mbist_sim global_route sync_mtbf antenna_gds
CHECK_TARGETS := $(addprefix check-,$(subst _,-,$(CHECK_NAMES)))

.PHONY: checks check-selftest $(CHECK_TARGETS)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# CHECK_INPUT names the layout or netlist to check in place of the default
# of scripts/checks/targets.tcl, for example build/volans/placed.def
checks: $(CHECK_TARGETS)

$(CHECK_TARGETS): check-%:
	scripts/checks/run_check.sh $(subst -,_,$*) $(CHECK_INPUT)

# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

# Every check on its bad input from tests/cases/checks; mbist_sim also needs
# the synthesized netlist
check-selftest: build/volans/synth.v
	scripts/checks/selftest.sh
