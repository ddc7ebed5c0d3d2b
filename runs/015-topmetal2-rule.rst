..
   =============================================================================
   015-topmetal2-rule.rst
   The TopMetal2 wide-line rule given to the router, and a clean build
   =============================================================================

=================================================================
R015 The TopMetal2 wide-line rule, and a whole sign-off from clean
=================================================================

R014 failed the sign-off's DRC on one marker of the kit's rule TM2.bR, a
recommended rule of the kit's layout rules, section 5.25 (TopMetal2): two
TopMetal2 lines stand at least 5.00 um apart where one of them is wider than
5.0 um and they run side by side for more than 50.0 um.  This run found the
cause, gave the router the rule, and then ran the whole sign-off from a clean
clone of commit beb32d6 with ``--record``.

1 Cause
=======

The marker lay at (752.72, 1357.49) um: a signal wire of net ``net14242`` on
TopMetal2, 2 um wide from x 636.58 to 868.86 um at y 1353 to 1355 um, and the
VSS strap that ``add_pdn_ring -connect_to_pads`` draws from a west VSS pad,
13.33 um wide (y 1359.99 to 1373.32 um) across the whole core.  The gap was
4.99 um over a parallel run of 232 um.  The kit's technology LEF gives
TopMetal2 only ``SPACING 2`` and no spacing table, so the router held 2 um.
Seven such VSS straps of 13.33 or 20 um cross the core on TopMetal2.

``detailed_route -check_only`` on the routed design of R014 counted no
violation.  With the rule read as a spacing table (``flow/topmetal2_rules.lef``:
2 um by default, 5 um beside a line over 5 um wide with a parallel run over
50 um), the same check counted three, all Metal Spacing on TopMetal2:

- the wire of the sign-off's marker, (636.58, 1355.00) to (868.86, 1359.99);
- the 3 um gaps between the ring's VDD and VSS TopMetal2 lines, 10 um wide,
  at the south (y 351.44 to 354.44) and north (y 2488.12 to 2491.12) over
  1,832 um.

The kit's own deck, run on the R014 GDS for this rule alone, counts only
the signal wire: it measures each line's space to the parts of TopMetal2
wider than 5 um, and the two ring lines, both wide, are not flagged by it.
The rule's text covers them, and the router counts them.

2 Fix
=====

- The route stage reads the rule file before detailed routing (commit
  e0dcc8b; the hook and the command are described in the tools' notes), and
  the stage's stamp hashes the file.
- The ring's TopMetal2 lines stand 5 um apart (``-spacings {3.0 5.0}``,
  commit 1eea15e); TopMetal1, which has no such rule, keeps 3 um.

Tried and not kept: the rule alone, with the ring at 3 um.  That build's
detailed route ended with the two ring gaps left ("2 violations are left
after 5 rounds; this layout does not close"), which the router cannot mend
since both sides are supply lines.

3 Before and after
==================

Flow figures are the flow's own final timing of ``make final`` (8 threads);
the ring change moves the supply lines outside the core, and the placement
moved with it.

.. table:: Before and after the rule

   =============================================  ===================  ===================
   Figure                                         R014 (c43f5dd)       R015 (beb32d6)
   =============================================  ===================  ===================
   Global route, first route / last update        1 / 0 tracks         2 / 0 tracks
   Detailed route violations (router, with rule)  3 (check only)       0
   Kit rule TM2.bR on the GDS                     1 marker             0 markers
   Sign-off DRC                                   1 marker, TM2.bR     none counted
   Flow setup, func slow / capture slow           +0.760 / +0.543 ns   +0.922 / +0.880 ns
   Flow hold, worst                               +0.090 ns            +0.069 ns (capture fast)
   Sign-off setup / hold                          +0.538 / +0.091 ns   +0.856 / +0.097 ns
   Wire length                                    5,705,381 um         5,701,887 um
   TopMetal2 wire                                 17,533 um            21,465 um
   Power (sign-off)                               48.23 mW             48.15 mW
   =============================================  ===================  ===================

4 Whole sign-off from a clean clone
===================================

A clean clone of commit beb32d6, with ``build/`` linked to an empty folder,
ran ``make signoff SIGNOFF_FLAGS=--record`` (8 threads): every stage from
synthesis, the views, the whole sign-off in ``func``, ``shift`` and
``capture``, the own checks and the scan checks.

Verdict: ``SIGNOFF FAIL volans (not signed off): 29 passed; failed: drc,
record; not applicable: frozen, levels, faults``.  Both fails were the
pending rows themselves: ``drc`` counted no marker and ``record`` wrote its
15 figures, and each said "nothing fails under the pending row ...: remove
the row".  The rows were removed (commit 7645172).

Two own checks failed: ``clock_skew`` (skew 0.375 ns in func and 0.418 ns
in capture, limit 0.60 ns) and ``insertion_delay`` (2.462 ns, limit 3.50
ns), each on "1 clock pins are neither sinks nor tree cells": the router's
antenna repair had put the diode ``ANTENNA_7`` (``sg13g2_antennanp``) on the
clock tree net ``clknet_4_1__f__000810_``.  The tree walk of both checks now
counts a diode of the kit's antenna cell that drives nothing as a load and
lists it, and still fails on any other pin (commit 204e91f; self-test cases
``clock_stray_gate.def``, which fails both checks, and
``clock_antenna_diode.def``, which passes both).  On this build both then
passed: ``PASS clock_skew: skew 0.375 ns in func and 0.418 ns in capture
over 10745 core-domain sinks, limit 0.60 ns`` with ``antenna diode
ANTENNA_7/A`` listed, and ``PASS insertion_delay: insertion delay 2.462 ns
from u_pad_clk_core, limit 3.50 ns``.

Every other own and scan check passed in the same target:

- ``PASS utilization: utilization 55.9%, target 56% (54% to 58%)``
- ``PASS hold_buffer_area: hold buffers 1.23% of cell area, limit 10%``
- ``PASS shift_ir_drop: worst shift IR drop 1.81% of 1.2 V, limit 2%``
- ``PASS xprop_reset: 0 unknown of 5 outputs and 1096 registers 8 cycles after reset``
- ``PASS mbist_sim: BIST_STATUS 0x00000002, macro fails 0x0000 (none)``
- ``PASS global_route: 0 tracks over after the last of 4 routes (the first route left 2)``
- ``PASS chain_balance: 11018 flops in 8 chains, 1329 to 1423 long (6.6% under the longest, limit 10%)``
- ``PASS scan_shift_sim: 8 of 8 chains flushed in 1680 shift cycles``
- ``PASS scan_capture_sim: 20638 captured bits and 69658 loaded bits unloaded in 8 patterns, 0 mismatches``

The sign-off's own skew figure over every clock and mode names scan_clk3
in capture at the slow corner (0.763 ns, from the BIST read pipe to the
SPI's ``spi_miso`` flop, which scan_clk3 reaches through the SPI branch mux);
the own check's whole-chip line gives the same.  The core-domain figure of
the specification is the check's 0.375 / 0.418 ns.

The target took 73 minutes; the longest sign-off item was DRC (3,448 s).  The same build
then ran the record and release runs (R016, R017).
