..
   =============================================================================
   integration.rst
   Notes for chip integration, package and test
   =============================================================================

================================
Volans-TTE Integration Notes
================================

1 Block
=======

Volans-TTE is a BeiDou RDSS/RNSS timing-transfer receiver chip in IHP SG13G2.
It tracks 48 channels of 2-bit B1 and S-band samples from an RF front end,
time-tags every code epoch against a steered 64-bit time scale, and drives
1PPS and a time pulse. A host controls it over SPI. The chip is one flat
level, ``volans``, whose top module ``volans_chip`` holds the pad ring and
the core with its 12 SRAM macros. The die has 72 pads, a seal ring and metal
fill. The design has full scan in eight chains with staggered shift, and
memory BIST that is run over SPI.

The block is handed over as the views of section 2, written from the routed,
sealed and filled layout. The die is 2,541 x 2,843 um and the core
1,800 x 2,101.68 um (R010). The ports and registers are those of the Volans-TTE
Interface Specification, and the design is described in the Volans-TTE
Design Specification.

These notes are release 1.1 and, in section 9, release 1.2, which adds
``PPS_DELAY`` as a functional change on release 1.1's routed database with
the same outline, pads and ports, and in section 10 release 1.3, which
holds the macros idle in test mode and adds spare cells on release 1.2's
database, again with the same outline, pads and ports. Section 11 covers
release 1.4, a metal-only change on release 1.3, section 12 release 1.5,
a functional change on release 1.4, and section 13 release 1.6, which adds
antenna diodes to release 1.5. Release 1.1's layout differs from
release 1.0: the
sample buffers stand turned at the west of the central band and the lane
macros in new slots (Design Specification, section 9, run R013), and the
ring's TopMetal2 lines stand 5 um apart (run R015), with the same outline,
pads and ports. Figures marked R015 come from the views of the clean build
of run R015, on which the release runs R016 and R017 were made; figures
marked R010 are those of release 1.0 where the view did not change (the
pad map and the chain map are the same in R015).

2 Hand-off views
================

``make views`` writes every view below into ``build/volans/views/`` from the
final layout (``build/volans/final.def`` and ``final.gds``). The LEF abstract
and the three Liberty models are also committed under ``views/``, as
``make views`` writes them. The GDS, the netlists and the SPEF files are
built and are not committed.

.. table:: Hand-off views

   =================================  ===========================================  ===============================  ==================================
   File                               Content                                      Written by                       In the repository
   =================================  ===========================================  ===============================  ==================================
   ``volans.gds``                     Routed layout with seal ring and metal fill  Copy of the final GDS            Built, not committed
   ``volans.v``                       Netlist without the physical-only cells      ``flow/views/netlists.tcl``      Built, not committed
   ``volans_physical.v``              Netlist with every cell and the supply pins  ``flow/views/netlists.tcl``      Built, not committed
   ``volans_nom.spef``                Extracted wires, nominal                     ``flow/views/parasitics.tcl``    Built, not committed
   ``volans_max.spef``                As nominal, capacitance x 1.12               ``flow/views/parasitics.tcl``    Built, not committed
   ``volans_min.spef``                As nominal, capacitance x 0.88               ``flow/views/parasitics.tcl``    Built, not committed
   ``volans_func.sdc``                Functional constraints                       Copy of ``constraints/``         ``constraints/volans_func.sdc``
   ``volans_shift.sdc``               Scan shift constraints as signed off         Join of ``constraints/`` files   ``constraints/volans_shift.sdc``
   ``volans_capture.sdc``             Scan capture constraints                     Copy of ``constraints/``         ``constraints/volans_capture.sdc``
   ``volans.lef``                     Die abstract with one opening per bond pad   ``flow/views/abstract.tcl``      ``views/volans.lef``
   ``volans_slow_1p08V_125C.lib``     Timing model at the slow corner              ``flow/views/timing_model.tcl``  ``views/``
   ``volans_typ_1p20V_25C.lib``       Timing model at the typical corner           ``flow/views/timing_model.tcl``  ``views/``
   ``volans_fast_1p32V_m40C.lib``     Timing model at the fast corner              ``flow/views/timing_model.tcl``  ``views/``
   ``volans_pads.txt``                Pad map traced in the layout                 ``flow/views/pad_map.tcl``       As the table of section 3
   ``volans_chains.txt``              Every scan chain cell by cell                ``flow/views/chain_map.tcl``     As the table of section 7.4
   ``timing_func_<corner>.rpt``       Setup and hold in ``func``, slow and fast    ``flow/views/timing.tcl``        Built, not committed
   ``timing_shift_<corner>.rpt``      Setup and hold in ``shift``, slow and fast   ``flow/views/timing.tcl``        Built, not committed
   ``ir_func.rpt``, ``ir_shift.rpt``  Static IR drop of the core grid              ``flow/views/ir_drop.tcl``       Built, not committed
   =================================  ===========================================  ===============================  ==================================

The physical-only cells left out of ``volans.v`` are the fill, decap, tap and
antenna cells, the bond pads, the corner cells and the I/O fillers. The LEF
opens each bond pad as a 70 x 70 um pin on TopMetal2 and obstructs the rest
of the die on every routing layer. A supply port has one opening for each of
its pads. The pad map is checked against the floorplan's pad order, and the
chain map is traced through the layout and compared bit by bit with the
chain map of the scan stitching. Either script stops on a mismatch. The
extraction gives the nets between the pad cells and their bond pads no wire,
so a timer keeps them at their pin loads.

The constraint views are the files that the sign-off of the release reads.
From release 1.3 on, ``volans_shift.sdc`` holds
``constraints/volans_shift_idle_macros.sdc`` followed by
``constraints/volans_shift.sdc``. The first sets ``volans_macros_idle``, so
the second leaves out the 20 ns bound on the macro inputs, which are no
endpoints while the macros are idle in test mode. The shift timing and IR
reports read the view itself.

Each Liberty model and each timing report takes one corner, with the
libraries and extracted wires below. The Liberty models are written from the
functional constraints without their driving cells, one corner a session.

.. table:: Corners of the views

   ===================  ===================  ========================  ===================  ===================
   Corner               Standard cells       I/O cells                 SRAM macros          Wires
   ===================  ===================  ========================  ===================  ===================
   ``slow_1p08V_125C``  ``slow_1p08V_125C``  ``slow_1p08V_3p0V_125C``  ``slow_1p08V_125C``  ``volans_max.spef``
   ``typ_1p20V_25C``    ``typ_1p20V_25C``    ``typ_1p2V_3p3V_25C``     ``typ_1p20V_25C``    ``volans_nom.spef``
   ``fast_1p32V_m40C``  ``fast_1p32V_m40C``  ``fast_1p32V_3p6V_m40C``  ``fast_1p32V_m55C``  ``volans_min.spef``
   ===================  ===================  ========================  ===================  ===================

Note that the fast model takes the macros' view at -55 C. Each model gives
the die's area and ``IOVDD`` at the I/O voltage of its pad library (3.0,
3.3 and 3.6 V).

The timing reports of the views give the worst slack below (R015). No
endpoint fails in either mode. ``capture`` and the typical corner are not
reported in the views. The sign-off times all three modes at all three
corners.

.. table:: Worst slack in the view reports, R015

   =========  ===================  ==========  =========  ====================================
   Mode       Corner               Setup (ns)  Hold (ns)  Report
   =========  ===================  ==========  =========  ====================================
   ``func``   ``slow_1p08V_125C``  0.939       0.308      ``timing_func_slow_1p08V_125C.rpt``
   ``func``   ``fast_1p32V_m40C``  3.073       0.097      ``timing_func_fast_1p32V_m40C.rpt``
   ``shift``  ``slow_1p08V_125C``  4.050       0.318      ``timing_shift_slow_1p08V_125C.rpt``
   ``shift``  ``fast_1p32V_m40C``  4.127       0.097      ``timing_shift_fast_1p32V_m40C.rpt``
   =========  ===================  ==========  =========  ====================================

3 Pad map
=========

The die has 18 pads on each side, 40 for signals and 32 for supplies. Inputs
use ``sg13g2_IOPadIn``, ``spi_miso``, ``host_irq`` and ``scan_out`` use
``sg13g2_IOPadOut16mA``, and ``pps_out`` and ``tp_out`` use
``sg13g2_IOPadOut30mA``. Each pad cell has its own 70 x 70 um bond pad
outside it. The bond pad centres lie 105 um in from the die edge, at a pitch
of 104 um on the north and south sides and 120 um on the east and west
sides.

The table gives every pad in order along its side, north and south from west
to east, east and west from north to south, with its bond pad centre in um
from the die's lower left corner. It is written by
``scripts/doc/pad_table.py`` from ``volans_pads.txt`` of R010 (the same in R015).

.. table:: Pad map

   =====  ===  ====================  ===============  =======================  ======  ===========  ===========
   Side   No.  Instance              Net              Cell                     Drive   Bond x (um)  Bond y (um)
   =====  ===  ====================  ===============  =======================  ======  ===========  ===========
   North  1    ``u_pad_scan_in_0``   ``scan_in[0]``   ``sg13g2_IOPadIn``       input   384.000      2738.000
   North  2    ``u_pad_scan_in_1``   ``scan_in[1]``   ``sg13g2_IOPadIn``       input   488.000      2738.000
   North  3    ``u_pad_scan_in_2``   ``scan_in[2]``   ``sg13g2_IOPadIn``       input   592.000      2738.000
   North  4    ``u_pad_scan_in_3``   ``scan_in[3]``   ``sg13g2_IOPadIn``       input   696.000      2738.000
   North  5    ``u_pad_iovdd_n0``    ``IOVDD``        ``sg13g2_IOPadIOVdd``    supply  800.000      2738.000
   North  6    ``u_pad_scan_clk0``   ``scan_clk0``    ``sg13g2_IOPadIn``       input   904.000      2738.000
   North  7    ``u_pad_scan_clk1``   ``scan_clk1``    ``sg13g2_IOPadIn``       input   1008.000     2738.000
   North  8    ``u_pad_vdd_n0``      ``VDD``          ``sg13g2_IOPadVdd``      supply  1112.000     2738.000
   North  9    ``u_pad_clk_core``    ``clk_core``     ``sg13g2_IOPadIn``       input   1216.000     2738.000
   North  10   ``u_pad_vss_n0``      ``VSS``          ``sg13g2_IOPadVss``      supply  1320.000     2738.000
   North  11   ``u_pad_scan_clk2``   ``scan_clk2``    ``sg13g2_IOPadIn``       input   1424.000     2738.000
   North  12   ``u_pad_scan_clk3``   ``scan_clk3``    ``sg13g2_IOPadIn``       input   1528.000     2738.000
   North  13   ``u_pad_test_mode``   ``test_mode``    ``sg13g2_IOPadIn``       input   1632.000     2738.000
   North  14   ``u_pad_scan_en``     ``scan_en``      ``sg13g2_IOPadIn``       input   1736.000     2738.000
   North  15   ``u_pad_scan_in_4``   ``scan_in[4]``   ``sg13g2_IOPadIn``       input   1840.000     2738.000
   North  16   ``u_pad_scan_in_5``   ``scan_in[5]``   ``sg13g2_IOPadIn``       input   1944.000     2738.000
   North  17   ``u_pad_scan_in_6``   ``scan_in[6]``   ``sg13g2_IOPadIn``       input   2048.000     2738.000
   North  18   ``u_pad_scan_in_7``   ``scan_in[7]``   ``sg13g2_IOPadIn``       input   2152.000     2738.000
   East   1    ``u_pad_iovdd_e0``    ``IOVDD``        ``sg13g2_IOPadIOVdd``    supply  2436.000     2440.000
   East   2    ``u_pad_iovss_e0``    ``IOVSS``        ``sg13g2_IOPadIOVss``    supply  2436.000     2320.000
   East   3    ``u_pad_pps_out``     ``pps_out``      ``sg13g2_IOPadOut30mA``  30 mA   2436.000     2200.000
   East   4    ``u_pad_tp_out``      ``tp_out``       ``sg13g2_IOPadOut30mA``  30 mA   2436.000     2080.000
   East   5    ``u_pad_iovdd_e1``    ``IOVDD``        ``sg13g2_IOPadIOVdd``    supply  2436.000     1960.000
   East   6    ``u_pad_vdd_e0``      ``VDD``          ``sg13g2_IOPadVdd``      supply  2436.000     1840.000
   East   7    ``u_pad_scan_out_0``  ``scan_out[0]``  ``sg13g2_IOPadOut16mA``  16 mA   2436.000     1720.000
   East   8    ``u_pad_scan_out_1``  ``scan_out[1]``  ``sg13g2_IOPadOut16mA``  16 mA   2436.000     1600.000
   East   9    ``u_pad_scan_out_2``  ``scan_out[2]``  ``sg13g2_IOPadOut16mA``  16 mA   2436.000     1480.000
   East   10   ``u_pad_scan_out_3``  ``scan_out[3]``  ``sg13g2_IOPadOut16mA``  16 mA   2436.000     1360.000
   East   11   ``u_pad_vss_e0``      ``VSS``          ``sg13g2_IOPadVss``      supply  2436.000     1240.000
   East   12   ``u_pad_iovss_e1``    ``IOVSS``        ``sg13g2_IOPadIOVss``    supply  2436.000     1120.000
   East   13   ``u_pad_scan_out_4``  ``scan_out[4]``  ``sg13g2_IOPadOut16mA``  16 mA   2436.000     1000.000
   East   14   ``u_pad_scan_out_5``  ``scan_out[5]``  ``sg13g2_IOPadOut16mA``  16 mA   2436.000     880.000
   East   15   ``u_pad_scan_out_6``  ``scan_out[6]``  ``sg13g2_IOPadOut16mA``  16 mA   2436.000     760.000
   East   16   ``u_pad_scan_out_7``  ``scan_out[7]``  ``sg13g2_IOPadOut16mA``  16 mA   2436.000     640.000
   East   17   ``u_pad_iovdd_e2``    ``IOVDD``        ``sg13g2_IOPadIOVdd``    supply  2436.000     520.000
   East   18   ``u_pad_iovss_e2``    ``IOVSS``        ``sg13g2_IOPadIOVss``    supply  2436.000     400.000
   South  1    ``u_pad_iovdd_s0``    ``IOVDD``        ``sg13g2_IOPadIOVdd``    supply  384.000      105.000
   South  2    ``u_pad_iovss_s0``    ``IOVSS``        ``sg13g2_IOPadIOVss``    supply  488.000      105.000
   South  3    ``u_pad_rst_n``       ``rst_n``        ``sg13g2_IOPadIn``       input   592.000      105.000
   South  4    ``u_pad_vdd_s0``      ``VDD``          ``sg13g2_IOPadVdd``      supply  696.000      105.000
   South  5    ``u_pad_spi_sclk``    ``spi_sclk``     ``sg13g2_IOPadIn``       input   800.000      105.000
   South  6    ``u_pad_vss_s0``      ``VSS``          ``sg13g2_IOPadVss``      supply  904.000      105.000
   South  7    ``u_pad_iovdd_s1``    ``IOVDD``        ``sg13g2_IOPadIOVdd``    supply  1008.000     105.000
   South  8    ``u_pad_iovss_s1``    ``IOVSS``        ``sg13g2_IOPadIOVss``    supply  1112.000     105.000
   South  9    ``u_pad_spi_cs_n``    ``spi_cs_n``     ``sg13g2_IOPadIn``       input   1216.000     105.000
   South  10   ``u_pad_spi_mosi``    ``spi_mosi``     ``sg13g2_IOPadIn``       input   1320.000     105.000
   South  11   ``u_pad_iovdd_s2``    ``IOVDD``        ``sg13g2_IOPadIOVdd``    supply  1424.000     105.000
   South  12   ``u_pad_iovss_s2``    ``IOVSS``        ``sg13g2_IOPadIOVss``    supply  1528.000     105.000
   South  13   ``u_pad_spi_miso``    ``spi_miso``     ``sg13g2_IOPadOut16mA``  16 mA   1632.000     105.000
   South  14   ``u_pad_vdd_s1``      ``VDD``          ``sg13g2_IOPadVdd``      supply  1736.000     105.000
   South  15   ``u_pad_host_irq``    ``host_irq``     ``sg13g2_IOPadOut16mA``  16 mA   1840.000     105.000
   South  16   ``u_pad_vss_s1``      ``VSS``          ``sg13g2_IOPadVss``      supply  1944.000     105.000
   South  17   ``u_pad_iovdd_s3``    ``IOVDD``        ``sg13g2_IOPadIOVdd``    supply  2048.000     105.000
   South  18   ``u_pad_iovss_s3``    ``IOVSS``        ``sg13g2_IOPadIOVss``    supply  2152.000     105.000
   West   1    ``u_pad_iovss_w0``    ``IOVSS``        ``sg13g2_IOPadIOVss``    supply  105.000      2440.000
   West   2    ``u_pad_smp_data_7``  ``smp_data[7]``  ``sg13g2_IOPadIn``       input   105.000      2320.000
   West   3    ``u_pad_smp_data_6``  ``smp_data[6]``  ``sg13g2_IOPadIn``       input   105.000      2200.000
   West   4    ``u_pad_vdd_w0``      ``VDD``          ``sg13g2_IOPadVdd``      supply  105.000      2080.000
   West   5    ``u_pad_vss_w0``      ``VSS``          ``sg13g2_IOPadVss``      supply  105.000      1960.000
   West   6    ``u_pad_smp_data_5``  ``smp_data[5]``  ``sg13g2_IOPadIn``       input   105.000      1840.000
   West   7    ``u_pad_smp_data_4``  ``smp_data[4]``  ``sg13g2_IOPadIn``       input   105.000      1720.000
   West   8    ``u_pad_iovdd_w0``    ``IOVDD``        ``sg13g2_IOPadIOVdd``    supply  105.000      1600.000
   West   9    ``u_pad_smp_clk``     ``smp_clk``      ``sg13g2_IOPadIn``       input   105.000      1480.000
   West   10   ``u_pad_iovss_w1``    ``IOVSS``        ``sg13g2_IOPadIOVss``    supply  105.000      1360.000
   West   11   ``u_pad_smp_data_3``  ``smp_data[3]``  ``sg13g2_IOPadIn``       input   105.000      1240.000
   West   12   ``u_pad_smp_data_2``  ``smp_data[2]``  ``sg13g2_IOPadIn``       input   105.000      1120.000
   West   13   ``u_pad_vdd_w1``      ``VDD``          ``sg13g2_IOPadVdd``      supply  105.000      1000.000
   West   14   ``u_pad_vss_w1``      ``VSS``          ``sg13g2_IOPadVss``      supply  105.000      880.000
   West   15   ``u_pad_smp_data_1``  ``smp_data[1]``  ``sg13g2_IOPadIn``       input   105.000      760.000
   West   16   ``u_pad_smp_data_0``  ``smp_data[0]``  ``sg13g2_IOPadIn``       input   105.000      640.000
   West   17   ``u_pad_iovdd_w1``    ``IOVDD``        ``sg13g2_IOPadIOVdd``    supply  105.000      520.000
   West   18   ``u_pad_iovss_w2``    ``IOVSS``        ``sg13g2_IOPadIOVss``    supply  105.000      400.000
   =====  ===  ====================  ===============  =======================  ======  ===========  ===========

4 Supply
========

4.1 Supply pads
---------------

The core supply is ``VDD`` and ``VSS`` at 1.20 V nominal, 1.08 to 1.32 V
over the corners. The pad ring is supplied by ``IOVDD`` and ``IOVSS`` at
3.3 V nominal, 3.0 to 3.6 V in the I/O corners of the views. The supply pads
are spread over the sides as below.

.. table:: Supply pads

   =========  ====  =====================  =====  ====  =====  ====
   Net        Pads  Cell                   North  East  South  West
   =========  ====  =====================  =====  ====  =====  ====
   ``VDD``    6     ``sg13g2_IOPadVdd``    1      1     2      2
   ``VSS``    6     ``sg13g2_IOPadVss``    1      1     2      2
   ``IOVDD``  10    ``sg13g2_IOPadIOVdd``  1      3     4      2
   ``IOVSS``  10    ``sg13g2_IOPadIOVss``  0      3     4      3
   =========  ====  =====================  =====  ====  =====  ====

The six ``VDD`` and six ``VSS`` pads feed a core ring and a TopMetal1 and
TopMetal2 mesh, with Metal5 straps across the macros' supply pins.

4.2 Core supply current
-----------------------

The current below is the power divided by 1.2 V, and the current per pad
divides it evenly over the six ``VDD`` pads. The same current returns
through the six ``VSS`` pads. The specification's estimate is 50 mW in the
full-tracking workload, and the sign-off measured 48.15 mW for that workload
(R015). The views' functional IR analysis takes 1.25 times the 48.29 mW of
R007. Shift draws about three times the functional current, so the tester
supply must carry it.

.. table:: Core supply current at 1.2 V

   ===========================================  ==========  ============  =======  ================================
   Case                                         Power (mW)  Current (mA)  Per pad  Source of the power
   ===========================================  ==========  ============  =======  ================================
   Workload                                     48.15       40.1          6.7 mA   Sign-off power, R015
   Specification's estimate, 1.25 x 50 mW       62.5        52.1          8.7 mA   Design Specification, section 12
   Functional IR analysis, 1.25 x the workload  60.36       50.3          8.4 mA   ``ir_func.rpt``, R015
   Shift, four groups at 50 MHz                 168.52      140.4         23.4 mA  ``ir_shift.rpt``, R015
   ===========================================  ==========  ============  =======  ================================

The I/O supply current depends on the board loads and the output activity,
and it is not estimated in the views.

4.3 IR drop
-----------

The static IR drop of the core grid is analysed at the typical corner with
the nominal wires and one source at each core supply pad. In ``func`` the
grid carries 1.25 times the sign-off's workload power, spread over the cells
as the timer's own estimate spreads it (76.85 mW at its default activity,
R015). In ``shift`` every scan flop toggles at each edge of its group clock,
the worst pattern for the grid, and the timer's estimate is taken as it
stands. The staggered edges spread that current over the cycle but leave its
average, which is what a static analysis sees. The specification's limit is
2% of 1.2 V in both cases. The table gives the worst drop on each rail.

.. table:: Static IR drop, R015

   =========  ==========  ============  ============  =====  =====  ================
   Mode       Power (mW)  ``VDD`` (mV)  ``VSS`` (mV)  Worst  Limit  Report
   =========  ==========  ============  ============  =====  =====  ================
   ``func``   60.36       9.25          5.45          0.77%  2%     ``ir_func.rpt``
   ``shift``  168.52      22.29         15.77         1.86%  2%     ``ir_shift.rpt``
   =========  ==========  ============  ============  =====  =====  ================

5 Clocks and board timing
=========================

5.1 Clocks
----------

The chip has the clock pins below. The three functional clocks are
asynchronous to one another, and the four scan clocks are used in test only.
The timing allows 0.25 ns of setup and 50 ps of hold uncertainty on every
clock, and the jitter of the board's clocks must stay within it.

.. table:: Clock pins

   ======================  ==================  ============  ========  ====================================
   Pin                     Pad                 Frequency     Period    Use
   ======================  ==================  ============  ========  ====================================
   ``clk_core``            North 9             117.5 MHz     8.510 ns  Core logic and every macro
   ``smp_clk``             West 9              16.368 MHz    61.09 ns  Samples, forwarded with ``smp_data``
   ``spi_sclk``            South 5             up to 20 MHz  50.0 ns   SPI slave, mode 0
   ``scan_clk0`` to ``3``  North 6, 7, 11, 12  50 MHz        20.0 ns   Test clock of shift group 0 to 3
   ======================  ==================  ============  ========  ====================================

5.2 Budgets at the pins
-----------------------

The budgets below count from their clock's edge at the clock pad, so the
chip's own clock insertion delay lies within the chip's share. Every input
is timed as driven by ``sg13g2_buf_4``, and every output drives a 10 pF
board load.

.. table:: Pin budgets

   ==========================  ==============================  ===============================================================
   Pin                         Reference                       Budget at the pin
   ==========================  ==============================  ===============================================================
   ``smp_data[7:0]``           Rising ``smp_clk``              Input valid 0 to 27 ns after the edge
   ``spi_mosi``, ``spi_cs_n``  Falling ``spi_sclk``            Input changes 0 to 10 ns after the edge
   ``spi_miso``                Falling ``spi_sclk``            Output valid within 15 ns, leaving 10 ns at 20 MHz
   ``pps_out``, ``tp_out``     Rising ``clk_core``             Output valid within 12 ns
   ``host_irq``                None                            Level, at most 8.51 ns from its register to the pin
   ``rst_n``                   None                            Asynchronous, at most 8.51 ns from the pin to the synchronizers
   ``scan_in[7:0]``            Rising edge of its group clock  Input changes 0 to 6 ns after the edge
   ``scan_out[7:0]``           Rising edge of its group clock  Output valid 14 ns after the edge
   ``scan_en``                 Aligned scan clocks, capture    Input changes 0 to 6 ns after the edge
   ==========================  ==============================  ===============================================================

``host_irq`` follows a change of the interrupt registers within two core
cycles. The SPI host must keep ``spi_cs_n`` high for at least 50 ns between
frames.

The 10 pF board load lies above the output pads' Liberty ``max_capacitance``.
The sign-off accepts it because the delay tables of the 16 mA pads reach
15 pF and those of the 30 mA pads 30 pF. The timing holds at 10 pF, and a
heavier load was not timed.

6 Reset and start-up
====================

``rst_n`` is the only reset pad. It is asserted asynchronously and released
through a two-stage synchronizer in the core and the sample domains, so the
release takes effect two edges of ``clk_core`` and ``smp_clk`` later. Both
clocks should therefore run while ``rst_n`` rises. The specifications set no
shortest low time, and the project's bench holds ``rst_n`` low for 200 ns.
The SPI slave takes ``rst_n`` without a synchronizer, so the host keeps
``spi_sclk`` still and ``spi_cs_n`` high from the fall of ``rst_n`` until
at least 50 ns after its rise. In normal operation ``test_mode``,
``scan_en``, ``scan_clk0`` to ``scan_clk3`` and ``scan_in`` must be held low.

After the reset, ``CTRL`` reads 0x00000003. The sample path and the tracking
engine are held in their soft resets, the outputs and the filter are off,
and the time scale runs from zero. The host then starts the chip as follows.

1. Read ``ID`` (0x564F4C41) and ``CONFIG`` (0x00003008 in release 1.1,
   0x00013008 in 1.2, 0x00023008 in 1.3, 0x00033008 in 1.4, 0x00043008
   in 1.5) to check the link.
   The first frame after the reset is served.
2. Run memory BIST here if it is wanted (section 7.5). It needs both soft
   resets held and leaves every macro holding zeros, so it must come before
   the tables are written.
3. Write the delay-correction table, the parameter words of every channel in
   use, and the filter, time-scale, 1PPS and interrupt registers.
4. Set the channels in ``CH_ENABLE0`` and ``CH_ENABLE1``, and request their
   restart in ``CH_RESTART0`` and ``CH_RESTART1``.
5. Write ``CTRL`` with ``SMP_RST`` and ``TRK_RST`` cleared and with
   ``FILT_EN``, ``PPS_EN`` and ``TP_EN`` as wanted.

The sample path starts its first block with the first sample after the
release. That block carries the sample-gap flag, so every channel is marked
stale when the lanes take it. At each channel's first pass the pending
restart loads the channel's restart words and clears its stale flag. The
lanes take the block once it is complete, one block (250 us) after its first
sample, and finish its six passes within 24,928 core cycles (212 us at
117.5 MHz).

7 Test
======

7.1 Modes
---------

Scan patterns are shifted in and out with ``test_mode`` and ``scan_en``
high and captured with ``scan_en`` low. Memory BIST runs in functional mode
and is driven through SPI. The table gives the pin settings of each mode as
the project's scan and BIST simulations apply them.

.. table:: Pin settings

   ==========================  ==========  =================  ================  =====================
   Pin                         Functional  Shift              Capture cycle     BIST
   ==========================  ==========  =================  ================  =====================
   ``test_mode``               0           1                  1                 0
   ``scan_en``                 0           1                  0                 0
   ``scan_clk0`` to ``3``      Low         Staggered, 50 MHz  One group pulsed  Low
   ``scan_in[7:0]``            Low         Chain data         Not taken         Low
   ``rst_n``                   Host        High               High              Pulsed low, then high
   ``clk_core``                117.5 MHz   Low                Low               117.5 MHz
   ``smp_clk``                 16.368 MHz  Low                Low               16.368 MHz
   ``spi_sclk``, ``spi_mosi``  Host        Low                Low               SPI frames
   ``spi_cs_n``                Host        High               Low               SPI frames
   ``smp_data[7:0]``           Front end   0                  0                 0
   ``scan_out[7:0]``           Low         Strobed            Not strobed       Low
   Other outputs               Active      Masked             Masked            ``spi_miso`` read
   ==========================  ==========  =================  ================  =====================

In test mode every clock mux selects its group's scan clock and every clock
gate is held open, so the functional clocks have no effect. While
``scan_en`` is high every asynchronous reset is held inactive. With
``scan_en`` low, ``rst_n`` reaches the reset pins past the synchronizers,
and ``spi_cs_n`` high resets the SPI frame logic. Both are therefore held
inactive through capture. The macros hold no chain bit. From release 1.3
on, each wrapper holds its macro's ``A_MEN``, ``A_BIST_MEN`` and
``A_BIST_EN`` at 0 while ``test_mode`` is 1, so no macro is read or written
in shift or capture, whatever the scan flops hold. ``A_CLK`` still follows
the group's scan clock, and the macro keeps its contents and its outputs.
In releases 1.1 and 1.2 only ``A_MEN`` is held, and the BIST port follows
scan flops (section 9.3). ``scan_out`` is held low while ``test_mode`` is 0.

The table gives each macro pin in each mode of release 1.3.

.. table:: Macro pins by mode (release 1.3)

   ===============================  ====================  ===================  ===================
   Pin                              Functional            BIST                 Shift and capture
   ===============================  ====================  ===================  ===================
   ``A_CLK``                        ``clk_core``          ``clk_core``         Group's scan clock
   ``A_MEN``                        Unit's access         0                    0
   ``A_BIST_EN``                    0                     1 (BIST port)        0
   ``A_BIST_MEN``                   0                     Controller's access  0
   Address, data, mask, read/write  Unit's values         Controller's values  Scan flops' values,
                                                                               taken by no macro
   ===============================  ====================  ===================  ===================

Test mode is left in this order, because the BIST guard's flops are scan
flops without reset and could otherwise raise ``A_BIST_EN`` and
``A_BIST_MEN`` in the same cycle (Design Review, R31): every clock low,
``rst_n`` low, ``test_mode`` and ``scan_en`` low, ``clk_core`` started,
then ``rst_n`` released as in section 6.

7.2 Shift
---------

Shift group ``g`` holds chains ``2g`` and ``2g + 1`` and shifts on
``scan_clk<g>``. The tester cycle is 20 ns, and group ``g`` rises at
``g x 5`` ns of it with a 10 ns high pulse, so a quarter of the flops switch
on any edge. All four groups are pulsed in every shift cycle. The table gives
one cycle, with time 0 at the rise of ``scan_clk0``.

.. table:: Shift cycle

   =============  =========  =========  =======
   Clock          Rise (ns)  Fall (ns)  Chains
   =============  =========  =========  =======
   ``scan_clk0``  0          10         0 and 1
   ``scan_clk1``  5          15         2 and 3
   ``scan_clk2``  10         20         4 and 5
   ``scan_clk3``  15         25         6 and 7
   =============  =========  =========  =======

Each chain's data is timed against its own group's rising edge. The table
gives the budgets of the shift and capture constraints and the times at
which the project's simulations drive and strobe the pins.

.. table:: Scan data timing

   ============  =================================================  =============================
   Pin           Budget                                             Simulation
   ============  =================================================  =============================
   ``scan_in``   Changes 0 to 6 ns after its group's rising edge    Driven 2 ns after the edge
   ``scan_out``  Valid from 14 ns after the edge to the next edge   Strobed 14 ns after the edge
   ``scan_en``   Changes 0 to 6 ns after the start of a dead cycle  Changed 10 ns after the start
   ============  =================================================  =============================

Some group has an edge every 5 ns, so ``scan_en`` may change only in a dead
cycle, a 20 ns cycle in which no scan clock is pulsed. The project's capture
simulation changes it 10 ns into that cycle. Its netlist runs without
delays, so it does not test that time against the 6 ns budget, and a tester
should keep to the budget.

7.3 Capture
-----------

A capture pattern pulses only one group's clock, at that group's shift
offset, so that a skew between the four tester channels cannot turn a
cross-group hold path into a failure on a good chip. The capture timing is
checked with all four clocks aligned at 0 ns, which is the harder case.
Each pattern takes the cycles below, and its load also unloads the response
of the pattern before. After the last pattern one more load unloads its
response.

.. table:: One capture pattern

   ==========  ======  ===========  ==============================  =============================
   Step        Cycles  ``scan_en``  Scan clocks                     Purpose
   ==========  ======  ===========  ==============================  =============================
   Load        1,424   1            All four, staggered             Pattern in, last response out
   Dead cycle  1       Falls        None                            ``scan_en`` settles
   Capture     1       0            One group, at its shift offset  The group's flops capture
   Dead cycle  1       Rises        None                            ``scan_en`` settles
   ==========  ======  ===========  ==============================  =============================

A pattern therefore takes 1,427 cycles, 28.54 us at 50 MHz. The project's
capture simulation runs eight patterns, two for each group.

The design has no bypass round the macros, so the 704 registers that take
a macro's read data capture an output that test generation cannot know.
They are masked: 256 bits in the patterns of group 0, 160 in those of
groups 1 and 2, and 128 in those of group 3. From release 1.3 on the
macros are idle in test mode and keep those outputs from the last
functional access.

7.4 Chains
----------

The chains are listed below from ``volans_chains.txt`` of R010 (the same in R015). The table is
written by ``scripts/doc/chain_table.py``. Bit 0 of a chain is nearest to
its scan input, and a lockup latch stands after the bit given. Branches
name the clock muxes that drive the chain's flops (the core, sample and SPI
muxes of the group). Latency is the number of shift cycles from the cycle in
which a bit is applied at ``scan_in`` to the cycle in which it is strobed at
``scan_out``.

.. table:: Scan chains

   =====  =====  ==============  ===================  ===============  ====================  =====  =======  ============  ===================
   Chain  Group  Scan in         In pad               Scan out         Out pad               Flops  Latency  Branches      Lockup latches
   =====  =====  ==============  ===================  ===============  ====================  =====  =======  ============  ===================
   0      0      ``scan_in[0]``  ``u_pad_scan_in_0``  ``scan_out[0]``  ``u_pad_scan_out_0``  1,329  1,329    sample, core  after bits 158, 586
   1      0      ``scan_in[1]``  ``u_pad_scan_in_1``  ``scan_out[1]``  ``u_pad_scan_out_1``  1,329  1,329    core          none
   2      1      ``scan_in[2]``  ``u_pad_scan_in_2``  ``scan_out[2]``  ``u_pad_scan_out_2``  1,398  1,398    core          after bit 537
   3      1      ``scan_in[3]``  ``u_pad_scan_in_3``  ``scan_out[3]``  ``u_pad_scan_out_3``  1,398  1,398    core          none
   4      2      ``scan_in[4]``  ``u_pad_scan_in_4``  ``scan_out[4]``  ``u_pad_scan_out_4``  1,359  1,359    core          none
   5      2      ``scan_in[5]``  ``u_pad_scan_in_5``  ``scan_out[5]``  ``u_pad_scan_out_5``  1,359  1,359    core          none
   6      3      ``scan_in[6]``  ``u_pad_scan_in_6``  ``scan_out[6]``  ``u_pad_scan_out_6``  1,423  1,422    spi, core     after bits 140, 997
   7      3      ``scan_in[7]``  ``u_pad_scan_in_7``  ``scan_out[7]``  ``u_pad_scan_out_7``  1,423  1,423    core          none
   =====  =====  ==============  ===================  ===============  ====================  =====  =======  ============  ===================

The chains hold 11,018 scan flops and five lockup latches
(``u_scan_lockup_<chain>_<n>``, cell ``sg13g2_dllrq_1``). The shortest chain
is 6.6% shorter than the longest. Chain 6 is headed by the SPI slave's
falling-edge flop (``u_core.u_spi.spi_miso``), which takes its bit in the
cycle in which it is applied, so its latency is one less than its length.
The chain map view lists every cell of every chain in order.

The longest chains hold 1,423 flops, so a load takes 1,423 shift pulses
after its first bit is applied. Because ``scan_in`` changes after its
group's edge, the bit applied in one cycle is taken at the next edge, and
the project's capture simulation gives each load 1,424 cycles (28.48 us).

The shift and capture simulations of this protocol passed on the final
netlist of R010, of the release 1.0 build R011 and of the release 1.1 build
R015. Eight chains were flushed with a 256-bit pattern each in 1,680
cycles, and eight capture patterns unloaded 20,638 captured bits (R015;
20,642 at R011) with no mismatch against the netlist before stitching.

7.5 Memory BIST
---------------

Memory BIST runs a March C- test of all twelve macros and is driven over
SPI, with ``clk_core`` at 117.5 MHz and the pins set as in section 7.1. SPI
runs in mode 0 at up to 20 MHz. A write frame is the command 0x02, a 16-bit
address and a 32-bit word (56 clocks). A read frame is the command 0x03, the
address, 16 dummy clocks and the 32-bit word (72 clocks). The test is run
after a chip reset, with the frames below.

.. table:: BIST sequence

   ====  ====================  =======  ==========  ==============================================
   Step  Frame                 Address  Data        Expected read
   ====  ====================  =======  ==========  ==============================================
   1     Read ``ID``           0x0000   None        0x564F4C41
   2     Read ``CTRL``         0x0002   None        0x00000003
   3     Write ``BIST_CTRL``   0x0040   0x00000001  No read
   4     Read ``BIST_STATUS``  0x0041   None        0x00000001 (busy), repeated until bit 1 is set
   5     Read ``BIST_STATUS``  0x0041   None        0x00000002 (done, no fail)
   6     Read ``ERROR``        0x0004   None        0x00000000
   ====  ====================  =======  ==========  ==============================================

The start is accepted only while ``CTRL.SMP_RST`` and ``CTRL.TRK_RST`` are 1,
``CTRL.FILT_EN`` is 0 and the filter is idle, as after a chip reset. A
refused start sets ``ERROR.BIST_REFUSED`` (0x00000008). A host
access to a macro during the test sets ``ERROR.BIST_ACCESS`` (0x00000010).
On a failure ``BIST_STATUS`` sets bit 2, and bits 16 to 27 name the failing
macros as the Interface Specification, section 8, lists them. Instead of
polling, the tester can set bit 3 of ``IRQ_ENABLE`` (0x0006) and wait for
``host_irq``. Every macro holds zeros after the test.

A run that ``test_mode`` interrupts is void (Design Review, R30). In
release 1.3 the macros stop at the rise of ``test_mode`` and the controller
goes on from whatever shifting leaves in it, so ``BIST_STATUS`` may report
every macro failing. The host resets the chip as in section 6 and runs the
test again from step 1 before it writes the tables.

The Interface Specification gives about 5,200 core cycles for the test,
44.3 us at 117.5 MHz. In the BIST simulation of the final netlist of R010,
with SPI at 10 MHz, the start frame ended at core cycle 2,431. The sixth
poll, which ended 5,200 cycles later, still read busy, and the seventh,
which ended 6,067 cycles (51.6 us) after the start, read 0x00000002 with
``ERROR`` at 0.

8 Open items
============

Release 1.1 passed the whole sign-off with the release bars (run R017) and
leaves these items open, none of which the sign-off counts.

- The first global route leaves two gcell edges two tracks over in the
  filter's area; the stage's route updates after timing repair clear them,
  and detailed routing starts with no edge over capacity.
- The shift IR drop is 1.86% in the views (1.81% in the own check) against
  the 2% limit, closer than release 1.0's 1.33%, since the rail via stacks
  are one column wide.
- The sample FIFO reports no overflow of its own (Interface Specification,
  section 1.3).
- The epoch-to-tag delay is not visible at the pins. Assertions in the RTL
  hold it to six cycles, and the bench checks that every tag holds its
  epoch's own sample.
- The views give no timing report of ``capture`` or of the typical corner,
  and no estimate of the I/O supply current.

9 Release 1.2
=============

Release 1.2 is release 1.1 with functional change 1 (Design Specification,
section 13), made as a scripted stage on release 1.1's routed database. The
die, the pads, the ports, the supply grid and every cell of release 1.1
except the removed gates of the changed cones stand where they stood.

9.1 Registers
-------------

- ``PPS_DELAY`` at 0x0029, read and write, reset 0: a signed 32-bit value
  in units of 2\ :sup:`-32` s (about 0.233 ns), plus or minus half a second.
  Both ``pps_out`` and ``tp_out`` follow the output time, the time scale
  plus the sign-extended ``PPS_DELAY``; a positive value makes them leave
  earlier by that time. The time scale, the tags, the filter and
  ``IRQ_STATUS.PPS`` do not move. A write moves the output time one core
  cycle after it; the outcomes of moves across a second boundary are those
  of the Interface Specification, section 7.5.
- ``CONFIG[23:16]`` gives the design revision: 0 in release 1.1, 1 in
  release 1.2, 2 in release 1.3 and 3 in release 1.4. Host software that finds 1 or more
  may use ``PPS_DELAY``; on release 1.1 the address reads 0 and a write is
  ignored.

With ``PPS_DELAY`` at 0 both outputs are those of release 1.1, cycle for
cycle.

9.2 Views
---------

``make eco-views`` writes the views of section 2 for the change into
``build/volans_eco1/views/``, from ``build/volans_eco1/final.def`` and
``final.gds``. The LEF abstract and the three Liberty models are committed
under ``views/eco1/``. The LEF equals release 1.1's; the Liberty models
differ in their timing arcs. The pad map is release 1.1's. The chain map
holds the change's 64 new registers, 32 in each of chains 4 and 5 (group
2), which are now 1,391 bits long; the chains stay 1,329 to 1,423 long, and
the capture pattern of section 7.3 keeps its 1,424 load cycles.

.. table:: Worst slack and IR drop in the change's view reports (R020's build)

   =========  ===================  ==========  =========
   Mode       Corner               Setup (ns)  Hold (ns)
   =========  ===================  ==========  =========
   ``func``   ``slow_1p08V_125C``  0.182       0.308
   ``func``   ``fast_1p32V_m40C``  3.031       0.097
   ``shift``  ``slow_1p08V_125C``  3.432       0.318
   ``shift``  ``fast_1p32V_m40C``  4.127       0.097
   =========  ===================  ==========  =========

The functional IR drop is 0.79% (9.51 mV at 60.36 mW) and the shift IR
drop 1.88% (22.52 mV at 170.12 mW), against 1.6% and 2%.

9.3 Test
--------

The memories' BIST port is not held in test mode (Design Review, R28):
shifting can read and write the memories, from unknown contents after
power-up. Test generation must take the memories' read data as unknown,
as the project's capture simulation does; the registers that read them
then give no expected response. The same holds for release 1.1. The macro
monitor of the scan simulations counts, on release 1.2's final netlist,
accesses of all 12 macros at 5,464 of 20,160 macro clock edges in shift
and at 11,722 of 153,816 in capture. Release 1.3 closes the item (section
10).

10 Release 1.3
==============

Release 1.3 is release 1.2 with functional change 2 (Design Specification,
section 14), made as a scripted stage on release 1.2's routed database. It
is the last change to the base layers. In functional mode, memory BIST
included, every port, register and macro pin behaves as in release 1.2,
cycle for cycle, and ``CONFIG`` reads 0x00023008 (revision 2).

10.1 Test mode
--------------

Every macro is idle in shift and capture: its wrapper holds ``A_MEN``,
``A_BIST_MEN`` and ``A_BIST_EN`` at 0 while ``test_mode`` is 1 (section
7.1). The macros keep their contents and outputs, and the 704 read data
registers are masked as section 7.3 gives. Test mode must be left with
``rst_n`` low (section 7.1), and a BIST run cut by test mode is void
(section 7.5). The macro monitor of the project's scan simulations finds
all 12 macros idle at every one of their clock edges on release 1.3's
final netlist: 20,160 macro clock edges in shift and 153,816 in capture,
none with an enable (R026's build).

10.2 Spare cells
----------------

The layout holds 637 spare cells in 49 clusters (Design Specification,
section 14.2). Each cluster has two ``sg13g2_nand2_1``, two
``sg13g2_nor2_1``, two ``sg13g2_inv_2``, a ``sg13g2_buf_4``, a
``sg13g2_mux2_1``, a ``sg13g2_a21o_1``, a ``sg13g2_sdfrbpq_1`` held in reset
with its clock low, and three ``sg13g2_tielo`` that tie every input low.
The outputs are open, and the names are ``spare_CLUSTER_ROLE`` (for example
``spare_12_mux0``). ``make eco2-views`` writes their map,
``build/volans_eco2/views/volans_spares.txt``, with each cell's name,
type, cluster and centre. A metal-only fix disconnects the inputs that it
uses from their tie net.

10.3 Views
----------

``make eco2-views`` writes the views of section 2 into
``build/volans_eco2/views/``, with the spare map, and the LEF abstract and
the three Liberty models are committed under ``views/eco2/``. The LEF,
the pad map and the chain map equal release 1.2's. The view reports of
R026's build give the figures below.

.. table:: Worst slack in the view reports of release 1.3 (R026's build)

   =========  ===================  ==========  =========
   Mode       Corner               Setup (ns)  Hold (ns)
   =========  ===================  ==========  =========
   ``func``   ``slow_1p08V_125C``  0.174       0.307
   ``func``   ``fast_1p32V_m40C``  3.031       0.098
   ``shift``  ``slow_1p08V_125C``  3.416       0.314
   ``shift``  ``fast_1p32V_m40C``  4.127       0.098
   =========  ===================  ==========  =========

The functional IR drop is 0.79% (9.51 mV at 60.36 mW) and the shift IR
drop 1.88% (22.52 mV at 169.99 mW), against 1.6% and 2%, as in release
1.2. The view's shift analysis, like the own check, takes the timer's
activity at the macros: one transition of ``A_CLK`` a cycle and the
enables' probabilities propagated from the registers, since its
``test_mode`` setting does not reach them. The own check with the macros'
clock edges and accesses as the shift simulation counts them gives 1.83%
for release 1.3 and 1.89% for release 1.2, whose macros the simulation
finds accessed at 5,464 of 20,160 edges (an upper bound, since an unknown
enable counts as an access).


11 Release 1.4
==============

Release 1.4 is release 1.3 with the metal-only change 3 (Design
Specification, section 15): it reports lost samples in ``ERROR.SMP_LOSS``
(bit 5) and reads ``CONFIG`` 0x00033008 (revision 3). Its base layers are
release 1.3's, so it can be made from release 1.3's base masks with new
masks for Metal1 to Metal5 and Via1 to Via4; TopVia1, TopMetal1, TopVia2
and TopMetal2 are unchanged. Every other port, register and macro pin
behaves as in release 1.3, cycle for cycle, in every mode.

11.1 Sample loss
----------------

``SMP_LOSS`` is 1 from the second or third ``clk_core`` edge after the
``smp_clk`` edge on which the sample FIFO dropped a sample, and it stays 1
until the sample path is reset (``CTRL.SMP_RST``) or the chip is reset. A
write to ``ERROR`` leaves it unchanged. It sets ``IRQ_STATUS.ERROR`` one
edge later, and in every cycle while it is 1, and so raises ``host_irq``
where ``IRQ_ENABLE.ERROR`` is set. The FIFO fills only while ``clk_core``
is stopped and ``smp_clk`` runs. On the bit, host software discards the
interval since the last sample-path reset, since every later sample of
that block has moved by one sample period (61.1 ns) for each lost sample,
and restarts the sample path: set ``SMP_RST``, then clear it, as for a
start (section 6). The bit reads 0 from the frame after ``SMP_RST`` is set.

11.2 Used spares and test mode
------------------------------

Fourteen spare cells carry the change (Design Specification, section
15.3): three flops, four inverters, four ``sg13g2_nor2_1``, two
``sg13g2_a21o_1`` and a ``sg13g2_nand2_1``, in clusters 4, 10, 14, 15, 21
and 40. The spare map of the views marks them as used, and 623 spares stay
free. The three flops are in the scan chains: the flag ``spare_4_flop0``
in chain 0, the two synchronizer stages ``spare_15_flop0`` and
``spare_21_flop0`` in chain 7.
Chains 0 and 7 are one and two flops longer than in release 1.3 (1,330 and
1,425 bits), the chains stay 1,329 to 1,425 bits long, a load takes 1,426
shift cycles, and the chain map of the views gives the new order. Test mode is entered and left
as for release 1.3 (section 7.1).

12 Release 1.5
==============

Release 1.5 is release 1.4 with functional change 4 (Design
Specification, section 16) and reads ``CONFIG`` 0x00043008 (revision 4). A
data word that the SPI slave reads ahead has no effect until the host takes
it, and a tracking reset marks every channel stale (Interface
Specification, sections 3.1 and 2.3). The change adds cells on release
1.4's routed database, so it changes the base layers and needs a full mask
set. The outline, pads, pin shapes and ports are release 1.4's, and every
cell of release 1.4 that it keeps stands in its place.

12.1 Host software
------------------

A read of ``TS_SEC`` or ``BLOCK_TAG_SEC`` latches its fraction once the
host clocks the first bit of that word's data, so a frame that ends in the
dummy clocks or before the word leaves ``TS_FRAC`` and ``BLOCK_TAG_FRAC``
unchanged, and a burst that ends on the word before them does too. A macro
read during BIST sets ``ERROR.BIST_ACCESS`` on the same rule. After a
tracking reset, host software restarts each channel it tracks
(``CH_RESTART``); until then ``STALE0`` and ``STALE1`` show it, and its
records carry tag-invalid and are kept from the clock filter.

12.2 Spares and test mode
-------------------------

The change's new read-data cones replace seven of the 14 spares that
change 3 used (``spare_14_aoi0``, ``spare_14_nor0``, ``spare_14_inv1``,
``spare_21_nor0``, ``spare_21_nor1``, ``spare_21_inv1`` and
``spare_21_nand0``), which are free again, with their inputs tied in their
clusters. Seven spares stay used, the three flops of the sample-loss flag
among them, and 630 are free. The 68 new registers are scan flops in the
chains of their clock groups: the sample buffer's in chains 0 and 1, the
time scale's in chains 4 and 5, and the SPI slave's and register file's in
chains 6 and 7. The chains are 1,345 to 1,426 bits long, a load takes
1,427 shift cycles, and the chain map of the views gives the new order.
Test mode is entered and left as for release 1.3 (section 7.1).

13 Release 1.6
==============

Release 1.6 is release 1.5 with antenna diodes at the memory macros and
the I/O pads (Design Specification, section 17). Its function, netlist,
chains, registers and ``CONFIG`` (0x00043008, revision 4) are release
1.5's, and everything in section 12 holds for it. The change adds 3,851
``sg13g2_antennanp`` cells among the locked cells of release 1.5 and
reroutes 3,026 nets, so it changes the base layers and needs a full mask
set. The outline, pads, pin shapes, ports and every cell's place are
release 1.5's. ``make eco5-views`` writes its views into
``build/volans_eco5/views/``, and the LEF and Liberty are committed under
``views/eco5/``. The physical netlist lists the diodes; the logical
netlist, as before, leaves out physical cells.
