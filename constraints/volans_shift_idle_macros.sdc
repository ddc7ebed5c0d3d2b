# =============================================================================
# volans_shift_idle_macros.sdc
# Shift setting of release 1.3, read before volans_shift.sdc
# =============================================================================

# The macros are idle in test mode, so volans_shift.sdc leaves out the bound
# on their inputs, which would match no path
set volans_macros_idle 1
