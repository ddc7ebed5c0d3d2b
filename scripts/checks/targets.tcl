# =============================================================================
# targets.tcl
# Targets, limits and inputs of the design checks
# =============================================================================

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# Defaults where a check is given no input
set ::checks(final_def)     build/volans/final.def
set ::checks(synth_netlist) build/volans/synth.v
set ::checks(func_sdc)      constraints/volans_func.sdc
set ::checks(shift_sdc)     constraints/volans_shift.sdc
set ::checks(capture_sdc)   constraints/volans_capture.sdc
set ::checks(build_dir)     build/checks
set ::checks(grt_log)       build/volans/orfs/logs/ihp-sg13g2/volans/base/5_1_grt.log

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

set ::checks(utilization_target) 0.56
set ::checks(utilization_low)    0.54
set ::checks(utilization_high)   0.58

# Physical-only cells left out of the cell area
set ::checks(physical_cells) {sg13g2_fill_* sg13g2_decap_* sg13g2_tap* sg13g2_antennanp* sg13g2_Filler* sg13g2_Corner bondpad_*}

# -----------------------------------------------------------------------------
# Core clock tree
# -----------------------------------------------------------------------------

set ::checks(core_clock)      clk_core
# Antenna diodes that the router's antenna repair may put on a clock net
set ::checks(antenna_cells)   {sg13g2_antennanp}
set ::checks(core_clock_pad)  u_pad_clk_core
set ::checks(group_muxes)     {u_core.u_clkrst.u_core_mux0.u_cell u_core.u_clkrst.u_core_mux1.u_cell
                               u_core.u_clkrst.u_core_mux2.u_cell u_core.u_clkrst.u_core_mux3.u_cell}
# Test clock that each group mux passes, in the order above
set ::checks(group_scan_clocks) {scan_clk0 scan_clk1 scan_clk2 scan_clk3}
# Muxes of the other branches: mux, functional clock, test clock
set ::checks(branch_muxes) {
    u_core.u_clkrst.u_smp_mux.u_cell  smp_clk   scan_clk0
    u_core.u_clkrst.u_spi_mux.u_cell  spi_sclk  scan_clk3
}
set ::checks(skew_limit_ns)      0.6
set ::checks(insertion_limit_ns) 3.5
set ::checks(timing_corners)     {slow fast}

# -----------------------------------------------------------------------------
# Hold repair
# -----------------------------------------------------------------------------

# The resizer names every buffer that hold repair inserts hold<N>, and the
# clock tree names its buffers clkbuf_<level>_<index>_<clock>.  Hold repair
# runs after the tree, so a layout without tree buffers has had none.
set ::checks(hold_buffer_pattern) {^hold[0-9]+$}
set ::checks(tree_buffer_pattern) {^clkbuf_}
set ::checks(hold_area_limit)     0.10

# -----------------------------------------------------------------------------
# Shift IR drop
# -----------------------------------------------------------------------------

set ::checks(supply_voltage)  1.2
set ::checks(ir_limit)        0.02
set ::checks(ir_corner)       typical
# Net, its pad cell and the pad pin that reaches the core ring
set ::checks(supply_pads) {
    VDD sg13g2_IOPadVdd vdd
    VSS sg13g2_IOPadVss vss
}
# Every scan flop changes on each shift edge, the worst pattern for the grid
set ::checks(shift_toggle_rate) 1.0

# -----------------------------------------------------------------------------
# Reset propagation
# -----------------------------------------------------------------------------

set ::checks(control_outputs) {spi_miso host_irq pps_out tp_out scan_out}
set ::checks(control_modules) {u_core.u_clkrst u_core.u_spi u_core.u_regs u_core.u_bist u_core.u_timescale}
# The trim multiplier's product registers have no reset and are cleared at
# each start, so they are left out of the sweep
set ::checks(control_exempt)  {u_core.u_timescale.u_trim_multiplier}
set ::checks(register_cells)  {sg13g2_dfrbp* sg13g2_sdfrbp* sg13g2_dfrbpq* sg13g2_dllrq* sg13g2_dlhq* sg13g2_dlhrq*}
set ::checks(reset_cycles)    10
set ::checks(settle_cycles)   8

# -----------------------------------------------------------------------------
# Memory BIST
# -----------------------------------------------------------------------------

set ::checks(bist_macros) {
    16 {sample buffer A}         u_core.u_smpbuf.u_ram_a.u_sram
    17 {sample buffer B}         u_core.u_smpbuf.u_ram_b.u_sram
    18 {dump ring}               u_core.u_meas.u_ring_ram.u_sram
    19 {delay-correction table}  u_core.u_filter.u_delay_ram.u_sram
    20 {lane 0 state}            u_core.gen_lane[0].u_lane.u_state_ram.u_sram
    21 {lane 1 state}            u_core.gen_lane[1].u_lane.u_state_ram.u_sram
    22 {lane 2 state}            u_core.gen_lane[2].u_lane.u_state_ram.u_sram
    23 {lane 3 state}            u_core.gen_lane[3].u_lane.u_state_ram.u_sram
    24 {lane 4 state}            u_core.gen_lane[4].u_lane.u_state_ram.u_sram
    25 {lane 5 state}            u_core.gen_lane[5].u_lane.u_state_ram.u_sram
    26 {lane 6 state}            u_core.gen_lane[6].u_lane.u_state_ram.u_sram
    27 {lane 7 state}            u_core.gen_lane[7].u_lane.u_state_ram.u_sram
}
set ::checks(bist_limit_cycles) 20000
set ::checks(spi_period_ns)     100.0

# -----------------------------------------------------------------------------
# Synchronizers
# -----------------------------------------------------------------------------

# First stages by register name, and the substitution that names the second
# stage: the data synchronizers (volans_sync) and the reset synchronizers
# (volans_reset_sync)
set ::checks(sync_stages) {
    *_sync.stage  {\.stage$}  .q
    *_rst.stage   {\.stage$}  .stage_q
}
set ::checks(sync_corner) slow
# Spare flops, which a change may use for a synchronizer's stages
set ::checks(spare_flops) spare_*_flop*
# The kit gives no metastability data: the time constant and window of the
# Design Specification, section 15.2, both larger than is usual at 130 nm
set ::checks(sync_tau_ns) 0.05
set ::checks(sync_t0_ns)  0.1
# A billion years for each synchronizer, far beyond any product's life
set ::checks(sync_mtbf_log10_years) 9

# -----------------------------------------------------------------------------
# Run limits
# -----------------------------------------------------------------------------

set ::checks(threads)     4
set ::checks(sim_timeout) 3600
