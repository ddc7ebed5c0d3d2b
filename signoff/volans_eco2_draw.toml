# ==============================================================================
# volans_eco2_draw.toml
# Mutant draw of functional change 2 on the units that it changes
# ==============================================================================

# The configuration of the change, with every unit that neither changes nor
# holds a changed unit or an open survivor of release 1.2 kept as written.
# The draw falls on the register file, the SRAM wrappers and their enable
# guard, the time scale, the lanes' own logic, the units that hold the
# wrappers (filter, measurement unit, sample buffer) and the glue of the core
# and the chip. A kept unit keeps its own units, which are therefore not
# listed. It is run with --only mutants (`make eco2-mutants`).
include = ["signoff/volans_eco2.toml"]

# ------------------------------------------------------------------------------
# Units in the core
# ------------------------------------------------------------------------------

[[mutants.keep]]
module = "volans_clkrst"
reason = "unchanged since release 1.1, whose sign-off draws its mutants"

[[mutants.keep]]
module = "volans_mbist"
reason = "unchanged since release 1.1; the change gates only the wrappers' BIST pins"

[[mutants.keep]]
module = "volans_sample_frontend"
reason = "unchanged since release 1.1, whose sign-off draws its mutants"

[[mutants.keep]]
module = "volans_spi_slave"
reason = "unchanged since release 1.1, whose sign-off draws its mutants"

# ------------------------------------------------------------------------------
# Units beside the wrappers and inside the time scale and lanes
# ------------------------------------------------------------------------------

[[mutants.keep]]
module = "volans_filter_engine"
reason = "unchanged since release 1.1, whose sign-off draws its mutants"

[[mutants.keep]]
module = "volans_measurement_queue"
reason = "unchanged since release 1.1, whose sign-off draws its mutants"

[[mutants.keep]]
module = "volans_record_arbiter"
reason = "unchanged since release 1.1, whose sign-off draws its mutants"

[[mutants.keep]]
module = "volans_tag_corrector"
reason = "unchanged since release 1.1, whose sign-off draws its mutants"

[[mutants.keep]]
module = "volans_block_divider"
reason = "unchanged since release 1.1, whose sign-off draws its mutants"

[[mutants.keep]]
module = "volans_multiplier"
reason = "unchanged since release 1.1, whose sign-off draws its mutants"

[[mutants.keep]]
module = "volans_code_generator"
reason = "unchanged since release 1.1, whose sign-off draws its mutants"

[[mutants.keep]]
module = "volans_lane_accumulators"
reason = "unchanged since release 1.1, whose sign-off draws its mutants"

[[mutants.keep]]
module = "volans_lane_record"
reason = "unchanged since release 1.1, whose sign-off draws its mutants"

[[mutants.keep]]
module = "volans_lane_swap"
reason = "unchanged since release 1.1, whose sign-off draws its mutants"

[[mutants.keep]]
module = "volans_clock_gate"
reason = "one kit clock-gate cell with no logic of its own"
