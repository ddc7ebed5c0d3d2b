# =============================================================================
# sync_long_route.def
# A synchronizer whose second stage takes the first through two buffers
# on long wires across the die, which leave it little resolution time
# =============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN volans_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000000 3000000 ) ;

# Two rows give the core its extent, which the wire estimate needs
ROW ROW_0 CoreSite 0 0 N DO 6000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 2996220 N DO 6000 BY 1 STEP 480 0 ;

COMPONENTS 11 ;
    - u_pad_clk_core sg13g2_IOPadIn + FIXED ( 1400000 2820000 ) S ;
    - u_core.u_clkrst.u_core_mux0.u_cell sg13g2_mux2_2 + PLACED ( 1000000 2400000 ) N ;
    - u_core.u_clkrst.u_core_mux1.u_cell sg13g2_mux2_2 + PLACED ( 1100000 2400000 ) N ;
    - u_core.u_clkrst.u_core_mux2.u_cell sg13g2_mux2_2 + PLACED ( 1200000 2400000 ) N ;
    - u_core.u_clkrst.u_core_mux3.u_cell sg13g2_mux2_2 + PLACED ( 1300000 2400000 ) N ;
    - u_core.u_clkrst.u_smp_mux.u_cell sg13g2_mux2_2 + PLACED ( 1400000 2400000 ) N ;
    - u_core.u_clkrst.u_spi_mux.u_cell sg13g2_mux2_2 + PLACED ( 1500000 2400000 ) N ;
    - u_core.u_spi.u_cs_sync.stage$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1000000 2380000 ) N ;
    - u_core.u_spi.u_cs_sync.q$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1020000 2380000 ) N ;
    - u_route0 sg13g2_buf_1 + PLACED ( 2800000 2400000 ) N ;
    - u_route1 sg13g2_buf_1 + PLACED ( 200000 2220000 ) N ;
END COMPONENTS

PINS 42 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - smp_clk + NET smp_clk + DIRECTION INPUT + USE SIGNAL ;
    - spi_sclk + NET spi_sclk + DIRECTION INPUT + USE SIGNAL ;
    - spi_cs_n + NET spi_cs_n + DIRECTION INPUT + USE SIGNAL ;
    - spi_mosi + NET spi_mosi + DIRECTION INPUT + USE SIGNAL ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_clk0 + NET scan_clk0 + DIRECTION INPUT + USE SIGNAL ;
    - scan_clk1 + NET scan_clk1 + DIRECTION INPUT + USE SIGNAL ;
    - scan_clk2 + NET scan_clk2 + DIRECTION INPUT + USE SIGNAL ;
    - scan_clk3 + NET scan_clk3 + DIRECTION INPUT + USE SIGNAL ;
    - smp_data[0] + NET smp_data[0] + DIRECTION INPUT + USE SIGNAL ;
    - smp_data[1] + NET smp_data[1] + DIRECTION INPUT + USE SIGNAL ;
    - smp_data[2] + NET smp_data[2] + DIRECTION INPUT + USE SIGNAL ;
    - smp_data[3] + NET smp_data[3] + DIRECTION INPUT + USE SIGNAL ;
    - smp_data[4] + NET smp_data[4] + DIRECTION INPUT + USE SIGNAL ;
    - smp_data[5] + NET smp_data[5] + DIRECTION INPUT + USE SIGNAL ;
    - smp_data[6] + NET smp_data[6] + DIRECTION INPUT + USE SIGNAL ;
    - smp_data[7] + NET smp_data[7] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL ;
    - spi_miso + NET spi_miso + DIRECTION OUTPUT + USE SIGNAL ;
    - host_irq + NET host_irq + DIRECTION OUTPUT + USE SIGNAL ;
    - pps_out + NET pps_out + DIRECTION OUTPUT + USE SIGNAL ;
    - tp_out + NET tp_out + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

NETS 13 ;
    - clk_core ( PIN clk_core ) ( u_pad_clk_core pad ) ;
    - clk_pad ( u_pad_clk_core p2c ) ( u_core.u_clkrst.u_core_mux0.u_cell A0 ) ( u_core.u_clkrst.u_core_mux1.u_cell A0 )
      ( u_core.u_clkrst.u_core_mux2.u_cell A0 ) ( u_core.u_clkrst.u_core_mux3.u_cell A0 ) ;
    - smp_clk ( PIN smp_clk ) ( u_core.u_clkrst.u_smp_mux.u_cell A0 ) ;
    - spi_sclk ( PIN spi_sclk ) ( u_core.u_clkrst.u_spi_mux.u_cell A0 ) ;
    - scan_clk0 ( PIN scan_clk0 ) ( u_core.u_clkrst.u_core_mux0.u_cell A1 ) ( u_core.u_clkrst.u_smp_mux.u_cell A1 ) ;
    - scan_clk1 ( PIN scan_clk1 ) ( u_core.u_clkrst.u_core_mux1.u_cell A1 ) ;
    - scan_clk2 ( PIN scan_clk2 ) ( u_core.u_clkrst.u_core_mux2.u_cell A1 ) ;
    - scan_clk3 ( PIN scan_clk3 ) ( u_core.u_clkrst.u_core_mux3.u_cell A1 ) ( u_core.u_clkrst.u_spi_mux.u_cell A1 ) ;
    - test_mode ( PIN test_mode ) ( u_core.u_clkrst.u_core_mux0.u_cell S ) ( u_core.u_clkrst.u_core_mux1.u_cell S )
      ( u_core.u_clkrst.u_core_mux2.u_cell S ) ( u_core.u_clkrst.u_core_mux3.u_cell S )
      ( u_core.u_clkrst.u_smp_mux.u_cell S ) ( u_core.u_clkrst.u_spi_mux.u_cell S ) ;
    - clk_group0 ( u_core.u_clkrst.u_core_mux0.u_cell X ) ( u_core.u_spi.u_cs_sync.stage$_DFF_P_ CLK )
      ( u_core.u_spi.u_cs_sync.q$_DFF_P_ CLK ) ;
    - stage ( u_core.u_spi.u_cs_sync.stage$_DFF_P_ Q ) ( u_route0 A ) ;
    - route0 ( u_route0 X ) ( u_route1 A ) ;
    - route1 ( u_route1 X ) ( u_core.u_spi.u_cs_sync.q$_DFF_P_ D ) ;
END NETS

END DESIGN
