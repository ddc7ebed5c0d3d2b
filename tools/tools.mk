# =============================================================================
# tools.mk
# Tool commands and options of the Volans-TTE flow
# =============================================================================

THREADS      := 8
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_SIZES   := 512x64 64x64 512x32 256x32

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

GATESYN      := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_ENV    := PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) THREADS=$(THREADS)
# usage: $(SYNTH_CMD) OUT_DIR SDC RTL_FILES..
SYNTH_CMD     = $(SYNTH_ENV) $(GATESYN) $(SYNTH_SCRIPT)
# usage: $(SPARE_MAP_CMD) PATCH.v OUT.v CELLS..
SPARE_MAP_SCRIPT := tools/spare_map.tcl
SPARE_MAP_CMD     = PLATFORM_DIR=$(PLATFORM_DIR) $(GATESYN) $(SPARE_MAP_SCRIPT)

# -----------------------------------------------------------------------------
# Place and route
# -----------------------------------------------------------------------------

LAYPNR       := laypnr
LAYPNR_EXE   := $(shell command -v $(LAYPNR))
# the stock flow's stages, run on the router with the flow's own settings
ORFS_CMD      = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(ORFS_WORK)) \
                OPENROAD_EXE=$(LAYPNR_EXE) NUM_CORES=$(THREADS)
# the stages after placement, with the settings of each stage's own file
ORFS_CLOSING_CMD = $(ORFS_CMD) DESIGN_CONFIG=$(abspath flow/closing.mk)
# detailed routing first reads the rules that the kit's technology LEF lacks
ROUTE_RULE_FILES := tools/route_rules.tcl flow/topmetal2_rules.lef
ORFS_ROUTE_CMD   = $(ORFS_CMD) DESIGN_CONFIG=$(abspath flow/route.mk) \
                   PRE_DETAIL_ROUTE_TCL=$(abspath tools/route_rules.tcl)
# usage: $(PNR_SCRIPT) SCRIPT, with the script's inputs in the environment
PNR_SCRIPT    = $(LAYPNR_EXE) -no_init -threads $(THREADS) -exit

# Messages of the timer on a constraint that names nothing or does nothing
SDC_MISS_MESSAGES := STA-03(49|51|54|61|63|66)|STA-047[0-9]
# usage: $(call check_sdc_log,LOG..); stops the build on such a message
check_sdc_log = ! grep -E -H '$(SDC_MISS_MESSAGES)' $(1)

# Repair in a functional change: the router's repair moves placed cells to
# shorten wires and off sagging rails unless told not to, and the change
# must leave every cell of the start database in place
ECO_REPAIR_ARGS := -skip_cell_moves -skip_placing_again

# Layouts pass to the open tools as DEF, as the router's database is its own
OPENROAD     := openroad
PICTURE_CMD   = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -threads $(THREADS) -exit

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

POPPY        := poppy
# usage: $(BENCH_SIM_CMD) [$(BENCH_SIM_GATES)] $(BENCH_SIM_FILES) FILES.f PLUSARGS; the testbench top
# at the bench's time scale, and for a netlist the kit's cell models without delays
BENCH_SIM_CMD    = $(POPPY) sim --threads $(THREADS) --timescale 1ns/1ps --top volans_tb
BENCH_SIM_GATES := -nospecify
BENCH_SIM_FILES := -f

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

EQCHECK      := eqcheck
# usage: $(REF_CMD) -o REF.v RTL_FILES..
REF_CMD       = $(GATESYN) ref --top volans_chip --threads $(THREADS) \
                --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                --lib $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                $(foreach size,$(SRAM_SIZES),--lib $(SRAM_DIR)/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
# usage: $(EQUIV_CMD) JOB.yaml, run in the real folder (no link on the way)
# with the inputs one folder below
EQUIV_CMD     = $(EQCHECK) --config
EQUIV_LIBS    = $(realpath $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(foreach size,$(SRAM_SIZES),$(SRAM_DIR)/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib))

# The placed netlist against the RTL: chains are not stitched yet, so scan_en
# is held at 0, and with several clocks the crossings go unchecked.  The pads
# come as Verilog models, since pads read from Liberty are black boxes that
# would not pass the held scan_en on.  Reads past the end of some arrays leave
# x in the reference (SV-276, UTIL-014), which golden_x: dont_care lets take
# any value.
define EQUIV_JOB
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes', 'inputs/pad_models.v']
  - ['inputs/placed.v', 'inputs/ref.v.boxes', 'inputs/pad_models.v']
verilog_design1_top: 'volans_chip'
verilog_design2_top: 'volans_chip'
liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]
mode: replace
golden_x: dont_care
coarse_cells: true
control_rule: off
clock: ['clk_core', 'smp_clk', 'spi_sclk', 'scan_clk0', 'scan_clk1', 'scan_clk2', 'scan_clk3']
constants: {scan_en: 0}
hints: ['inputs/stages']
threads: $(THREADS)
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
endef
space := $(subst ,, )
comma := ,

# The two synthesized netlists of a functional change, register by register:
# the report's failing points name the registers whose data input changed.
# Registers are paired by name, so x of either netlist is not let off.
define ECO_DIFF_JOB
input_paths:
  - ['inputs/old.v', 'inputs/ref.v.boxes', 'inputs/pad_models.v']
  - ['inputs/new.v', 'inputs/ref.v.boxes', 'inputs/pad_models.v']
verilog_design1_top: 'volans_chip'
verilog_design2_top: 'volans_chip'
liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]
registers: paired
coarse_cells: true
control_rule: off
clock: ['clk_core', 'smp_clk', 'spi_sclk', 'scan_clk0', 'scan_clk1', 'scan_clk2', 'scan_clk3']
constants: {scan_en: 0}
threads: $(THREADS)
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

# Change 2 differs in more points than the report names by default
define ECO2_DIFF_JOB
$(ECO_DIFF_JOB)
max_reported_differences: 1000
endef
