# =============================================================================
# targets.tcl
# Floorplan targets shared by the flow and its check
# =============================================================================

# Utilization counts standard cells after repair plus macros over the core.
# Repair and the clock tree added 10.4% to the synthesized and swapped cell
# area at run R007 (1.289 mm2 from 1.168 mm2), so the outline takes 10%.
# Placement spends part of that, so a placed design lies at most 6 points
# under the target and never over it.
set ::volans_target_utilization 0.56
set ::volans_repair_growth      1.10
set ::volans_placed_margin      0.06

# Core width follows the two macro columns and the central channel.  The
# lane bands keep the heights that they had at run R007, where each lane's
# logic filled its band to 60 to 80%, and the central band takes the rest.
set ::volans_channel_um            231.04
set ::volans_outer_band_um         240.4
set ::volans_inner_band_um         195.3
set ::volans_least_central_band_um 600.0

# The inner rows' west macros stand in from the west core edge, so that the
# wires between a lane's band and the central band can pass their west ends
# inside the core.  At run R009 such wires went round outside the core and
# made most of the global route's overflow.
set ::volans_end_channel_um 60.48

# Ring, bond pads and seal ring between the core and the die edge
set ::volans_core_margin_um 370.0

# Halos on the pin edge and on the other edges.  The central macros keep
# cells 25 um off their other edges, where the wires between the bands turn
# round their corners.
set ::volans_pin_halo_um     40.0
set ::volans_other_halo_um   10.0
set ::volans_central_halo_um 25.0

# Global routing's gcell (15 Metal2 tracks from the die origin), how far a
# macro's pin edge or channel end stands past a gcell line, and the site
set ::volans_gcell_um      7.2
set ::volans_gcell_past_um 0.8
set ::volans_site_um       0.48

# Slot of each lane's macro: row (0 north to 3 south) and side.  Global
# placement puts the logic of lanes 0, 3, 5 and 6 between the inner rows and
# that of lanes 1, 2, 4 and 7 in the outer bands (run R013); each lane's
# macro takes the slot whose pin side faces its logic.
set ::volans_lane_slots {
    0 {1 east} 1 {0 east} 2 {0 west} 3 {1 west}
    4 {3 west} 5 {2 east} 6 {2 west} 7 {3 east}
}

# Channel between the two turned sample buffers: the west one's pin halo
# and the east one's halo, with room for the wires to its pins
set ::volans_sample_channel_um 100.0

set ::volans_signal_layers {Metal1 TopMetal2}

# Scan twins of the flops that synthesis uses
set ::volans_scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_lgcp_1   sg13g2_slgcp_1
}

# North and south run west to east, east and west north to south
set ::volans_pad_map {
    north {
        u_pad_scan_in_0 u_pad_scan_in_1 u_pad_scan_in_2 u_pad_scan_in_3 u_pad_iovdd_n0
        u_pad_scan_clk0 u_pad_scan_clk1 u_pad_vdd_n0 u_pad_clk_core u_pad_vss_n0
        u_pad_scan_clk2 u_pad_scan_clk3 u_pad_test_mode u_pad_scan_en
        u_pad_scan_in_4 u_pad_scan_in_5 u_pad_scan_in_6 u_pad_scan_in_7
    }
    east {
        u_pad_iovdd_e0 u_pad_iovss_e0 u_pad_pps_out u_pad_tp_out u_pad_iovdd_e1 u_pad_vdd_e0
        u_pad_scan_out_0 u_pad_scan_out_1 u_pad_scan_out_2 u_pad_scan_out_3 u_pad_vss_e0 u_pad_iovss_e1
        u_pad_scan_out_4 u_pad_scan_out_5 u_pad_scan_out_6 u_pad_scan_out_7 u_pad_iovdd_e2 u_pad_iovss_e2
    }
    south {
        u_pad_iovdd_s0 u_pad_iovss_s0 u_pad_rst_n u_pad_vdd_s0 u_pad_spi_sclk u_pad_vss_s0
        u_pad_iovdd_s1 u_pad_iovss_s1 u_pad_spi_cs_n u_pad_spi_mosi u_pad_iovdd_s2 u_pad_iovss_s2
        u_pad_spi_miso u_pad_vdd_s1 u_pad_host_irq u_pad_vss_s1 u_pad_iovdd_s3 u_pad_iovss_s3
    }
    west {
        u_pad_iovss_w0 u_pad_smp_data_7 u_pad_smp_data_6 u_pad_vdd_w0 u_pad_vss_w0
        u_pad_smp_data_5 u_pad_smp_data_4 u_pad_iovdd_w0 u_pad_smp_clk u_pad_iovss_w1
        u_pad_smp_data_3 u_pad_smp_data_2 u_pad_vdd_w1 u_pad_vss_w1 u_pad_smp_data_1
        u_pad_smp_data_0 u_pad_iovdd_w1 u_pad_iovss_w2
    }
}

# The core grid's TopMetal1 straps: offset from the core's west edge, pitch
# of each net's straps (VDD and VSS alternate at half of it) and width
set ::volans_strap_offset_um 13.6
set ::volans_strap_pitch_um  75.6
set ::volans_strap_width_um  2.2
