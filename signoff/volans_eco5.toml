# ==============================================================================
# volans_eco5.toml
# Sign-off configuration of change 5, antenna diodes at the memory macros
# ==============================================================================

include = ["signoff/volans.limits.toml"]
design  = "eco/volans_eco4.json"

# One tester drives the four scan clocks at one period and fixed phases
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

# ------------------------------------------------------------------------------
# Build results
# ------------------------------------------------------------------------------

# The RTL and its synthesized netlist are release 1.5's
[files]
synth = "build/volans_eco4/synth.v"
def   = "build/volans_eco5/final.def"
gds   = "build/volans_eco5/final.gds"

# ------------------------------------------------------------------------------
# Frozen items and goals of the change
# ------------------------------------------------------------------------------

[frozen]
start  = "build/volans_eco4/final.def"
keep   = ["outline", "pins", "pin_order", "ports", "placement", "clock_tree", "logic", "netlist"]
reason = """the change adds antenna diodes beside the macro and pad input pins and \
the gates that macros and pads drive, and reroutes those nets; every cell, connection and place of \
release 1.5 stays, and only the wires and the fill change, so the base layers \
are not kept"""

# The change adds only antenna diodes, which the sign-off counts as no
# cells: 3,850 at the inputs of the 12 macros and 12 pads and at the 736
# gates that they drive, on 2,708 nets.  The rerouted nets are those and the
# neighbours that the router moves; a first run of the stage with the
# macros' diodes alone rerouted 3,066 nets (R042), and the goal leaves about
# 8% over that (Design Specification, section 17.3).
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 3300


[[mode]]
name = "func"
sdc  = ["constraints/volans_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/volans_shift_idle_macros.sdc", "constraints/volans_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/volans_capture.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Board load on the output pads
# ------------------------------------------------------------------------------

# The 10 pF board load lies above the pads' Liberty max_capacitance, while
# their delay tables reach 15 pF (16 mA) and 30 pF (30 mA).
[[timing.macro_pin]]
name   = ["u_pad_pps_out/pad", "u_pad_tp_out/pad"]
reason = "30 mA pads drive the 10 pF board load within their 30 pF delay tables"

[[timing.macro_pin]]
name   = ["u_pad_spi_miso/pad", "u_pad_host_irq/pad", "u_pad_scan_out_*/pad"]
reason = "16 mA pads drive the 10 pF board load within their 15 pF delay tables"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# Lockup latches where a chain changes clock branch
[[allow]]
what   = "latch"
names  = ["u_scan_lockup_*"]
reason = "lockup latches hold a chain's bit across a change of clock branch in shift"

# ------------------------------------------------------------------------------
# Pad views at each corner
# ------------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------------------
# Views of the pad ring
# ------------------------------------------------------------------------------

# The kit's list lacks the I/O cells and the flow's bond pad, which the die
# holds, so the list is given whole
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The die's abstract and its timing models, as make views writes them
[[rebuilt]]
committed = "views/eco5/volans.lef"
built     = "build/volans_eco5/views/volans.lef"

[[rebuilt]]
committed = "views/eco5/volans_*.lib"
built     = "build/volans_eco5/views/volans_*.lib"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# The SPI slave's own registers run on spi_sclk, which the host stops between
# frames and holds still around the release of rst_n (Interface
# Specification, section 2.1), so they take the pin's reset directly; the core
# ignores SPI requests until it has seen spi_cs_n high after the reset
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi.bit_count", "u_core.u_spi.frame_addr", "u_core.u_spi.hold_addr", "u_core.u_spi.hold_take",
          "u_core.u_spi.hold_data", "u_core.u_spi.is_write", "u_core.u_spi.phase",
          "u_core.u_spi.rd_toggle", "u_core.u_spi.wr_toggle", "u_core.u_spi.shift_in",
          "u_core.u_spi.shift_out", "u_core.u_spi.spi_miso",
          "u_core.u_spi.u_ack_sync.stage", "u_core.u_spi.u_ack_sync.q"]
modes  = ["func"]
reason = "SPI-domain reset released with spi_sclk stopped, as the host interface requires"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "u_core.u_regs.ctrl[0]"]
modes  = ["func"]
reason = "rst_n and the sample-path soft reset assert at once and release through each domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["spi_cs_n"]
to     = ["u_core.u_spi.u_cs_sync.stage"]
reason = "the chip-select level arms the SPI slave in the core through two stages"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_smpfe.u_fifo.wgray", "u_core.u_smpfe.u_fifo.rgray"]
reason = "Gray-coded sample FIFO pointers, two stages each way"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi.wr_toggle", "u_core.u_spi.rd_toggle", "u_core.u_spi.ack_toggle"]
reason = "SPI request and acknowledge toggles, two stages each"

# The sample-loss flag and its synchronizer are spare flops, under their
# own names in the layout (Design Specification, section 15.3): the flag
# spare_4_flop0 on smp_clk, the first stage spare_15_flop0 on clk_core
[[crossing]]
scheme = "synchroniser"
from   = ["spare_4_flop0"]
to     = ["spare_15_flop0"]
reason = "the sample-loss flag is a level that only the sample domain's reset clears, taken by the register file through two stages"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_smpfe.u_fifo.entry"]
to     = ["u_core.u_smpbuf.wr_sample"]
reason = "FIFO words are read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.hold_data", "u_core.u_spi.hold_addr", "u_core.u_spi.hold_take"]
to     = ["u_core.u_spi.hb_wdata", "u_core.u_spi.hb_addr", "u_core.u_spi.hb_take"]
reason = "the write holding register is taken behind the synchronized write toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.read_data"]
to     = ["u_core.u_spi.shift_out"]
reason = "read data is loaded into the shift register behind the synchronized acknowledge toggle"

# The tester drives the functional inputs in step with the scan clocks, and
# the capture constraints bound them by a maximum delay
[[crossing]]
scheme = "other"
from   = ["smp_data", "spi_mosi", "spi_cs_n"]
modes  = ["capture"]
reason = "tester inputs change only between capture pulses"
