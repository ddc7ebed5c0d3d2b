# ==============================================================================
# volans_eco1_draw.toml
# Mutant draw of functional change 1 on the units that it changes
# ==============================================================================

# The configuration of the change, with every unit that the change leaves as
# release 1.1 wrote it kept as written, so that the draw falls on the time
# scale, the register file and the core's own glue (units inside a kept
# unit are kept with it). It is run with
# --only mutants (`make eco-mutants`); the change's sign-off draws over every
# unit.
include = ["signoff/volans_eco1.toml"]

[[mutants.keep]]
module = "volans_clkrst"
reason = "unchanged since release 1.1, whose sign-off draws its mutants"

[[mutants.keep]]
module = "volans_clock_filter"
reason = "unchanged since release 1.1, whose sign-off draws its mutants"

[[mutants.keep]]
module = "volans_lane"
reason = "unchanged since release 1.1, whose sign-off draws its mutants"

[[mutants.keep]]
module = "volans_mbist"
reason = "unchanged since release 1.1, whose sign-off draws its mutants"

[[mutants.keep]]
module = "volans_measure"
reason = "unchanged since release 1.1, whose sign-off draws its mutants"

[[mutants.keep]]
module = "volans_multiplier"
reason = "unchanged since release 1.1, whose sign-off draws its mutants"

[[mutants.keep]]
module = "volans_sample_buffer"
reason = "unchanged since release 1.1, whose sign-off draws its mutants"

[[mutants.keep]]
module = "volans_sample_frontend"
reason = "unchanged since release 1.1, whose sign-off draws its mutants"

[[mutants.keep]]
module = "volans_spi_slave"
reason = "unchanged since release 1.1, whose sign-off draws its mutants"
