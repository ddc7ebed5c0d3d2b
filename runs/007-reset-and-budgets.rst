..
   =============================================================================
   007-reset-and-budgets.rst
   Reset bypass cell, pin-edge budgets and the second whole sign-off
   =============================================================================

=====================================================
R007 Reset bypass cell, pin-edge budgets and sign-off
=====================================================

The build machine was new, so the chip was rebuilt from the committed files
(``make final``, 8 threads: synthesis to routed GDS in about 12 minutes,
4 of them in the fill). Three causes from R006 were mended before the run.

- **Reset crossing.** Synthesis had merged each reset synchronizer's
  test-mode selection with the synchronizer's own reset term into an inv,
  nand2 and a21oi, so that ``test_mode`` held at 0 no longer blocked
  ``rst_n`` from the core registers' reset pins. The selection is now one
  ``sg13g2_mux2_2`` behind the wrapper ``volans_reset_mux`` (commit
  b381c5b, the RTL of this run). The SPI slave's registers take ``rst_n``
  directly by design, and that crossing is now listed with its reason.
- **Port budgets.** The constraints counted every port delay from the mean
  clock arrival at the registers; the limits count them from the clock pad.
  Each delay now names its clock alone, and hold repair covers the input
  paths through the tree.
- **Slew.** The post-route repair keeps a 15% slew margin (5% left two
  pins 13 ps over at sign-off).

The whole sign-off then ran in all three modes (``build/so-r007``, layout of
commit 9e5417f).

.. table:: Sign-off results of R007 against R006

   ===============  =====================================  =====================================
   Check            R006                                   R007
   ===============  =====================================  =====================================
   slack            open: setup -0.237 ns                  passed: setup +0.271 ns, hold +0.078 ns
   electrical       open: 2 pins at 2.52 ns                passed
   sdc              open: budgets 1.2 to 2.2 ns late       passed
   crossings        open: rst_n on core reset pins         passed (471 crossings)
   mutants          open: 25 of 30                         passed: 27 of 30, control 20 of 20
   coverage         passed                                 passed: lines 97.4%, branches 95.1%
   power, ir        passed, 47.78 mW                       passed, 48.29 mW, IR 0.42%
   drc              not ended                              open: density and Metal5 fill
   lvs              not ended                              open: one short, VDD with VSS
   record           open                                   open: written only by a passing run
   ===============  =====================================  =====================================

Every other check passed: lock, design, bench, size, goals (block_cycles
24,778, channels 48), equiv, rtl, gatesim, structure, placement, macros,
grid, routing, antenna, corners, parasitics, clocks, constrained and
exceptions.

The decks failed on fill alone, as the report lists:

::

   fail rule/GFil.g: Min. global GatPoly density [%]: 15.00 (12.05%)
   fail rule/M2.j: Min. global Metal2 density [%]: 35.00 (27.34%)
   fail rule/M2Fil.h .. M5Fil.h: coverage under 25% in 46 windows of 800 um
   fail rule/M5Fil.c: 3270 of Min. Metal5:filler space to Metal5 is 0.42 um
   fail shorts: 1 shorts: VDD [ANTENNA_1/VDD] with VSS [ANTENNA_1/VSS]

The GatPoly fill stood only beside the Activ fill, and the fill raster
dropped every polygon in which no square fitted, so the strips between
routes had none; Metal5 fill was placed over the pads' own Metal5, which
the fill script does not read. A connectivity trace of the metals and vias
of the same GDS, fill included, finds VDD and VSS apart, while the
extractor of the ``lvs`` check joins them through a chain of Metal5 fill
squares that ends on the pad ring, which points to the fill over the pads.
The fill was rewritten (commit 1906190): GatPoly squares over the Activ
squares, the narrow strips filled, Metal5 kept off the pads. Its densities
on this layout, in the deck's terms, are GatPoly 20.5%, Metal2 37.1% and
Metal3 to Metal5 51 to 54%, with every 800 um window of Metal2 to Metal5 at
26% or more. The decks on it are R008.

The own checks ran on the same build (``make checks`` and the scan checks).
Clock skew and insertion delay now read the routed layout with extracted
wires, and hold buffer area counts the post-route repair's buffers too.

.. table:: Own checks on R007

   ==================  ==========================================  ======
   Check               Figure                                      Result
   ==================  ==========================================  ======
   utilization         54.5% (54 to 58%)                           PASS
   clock_skew          0.353 ns over 10,745 sinks, routed (0.6)    PASS
   insertion_delay     2.436 ns from u_pad_clk_core, routed (3.5)  PASS
   hold_buffer_area    0.83% of cell area (10%)                    PASS
   shift_ir_drop       1.25% of 1.2 V (2%)                         PASS
   xprop_reset         0 unknown of 5 outputs, 1,096 registers     PASS
   mbist_sim           BIST_STATUS 0x2, no macro fails             PASS
   chain_balance       6.6%                                        PASS
   scan_shift_sim      8 of 8 chains flushed in 1,680 cycles       PASS
   scan_capture_sim    8 patterns, 20,642 captured bits, 0 errors  PASS
   ==================  ==========================================  ======

The sign-off's own ``clock_skew_ns`` figure, 0.695 ns, spans every clock and
mode, where the own check spans the core sinks of ``clk_core`` alone; the
sign-off's ``clocks`` check passed. ``scan_capture_sim`` needs the placed
netlist as its reference, which ``make final`` alone does not write: it ran
after ``make place``.

The global route still ends with 325 tracks of overflow on 218 edges, and
detailed routing closes with no violation; this was not worked on.

Three mutants survived the sign-off's draw of this run, and the bench has
since been extended: the frame-reset term in test mode and the sample-domain
reset bypass are caught by the ``spi`` run and by a bound on the first
sample after a release, and the sample FIFO's read-pointer synchronizer by a
full-FIFO test in ``sample_reset``, which the Interface Specification now
defines. The bench's figures with these tests are in R008.
