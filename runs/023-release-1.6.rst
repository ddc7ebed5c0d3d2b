..
   =============================================================================
   023-release-1.6.rst
   Release 1.6: antenna diodes at the macros and pads
   =============================================================================

=========================================================
R042 to R045 Release 1.6, antenna diodes (change 5)
=========================================================

All runs below were made on this machine with 8 threads. The build started
empty at commit 91b8c52 (``make eco4-final``, 25 minutes for releases 1.1
to 1.5) and was brought forward commit by commit.

1 R042, antenna ratios of release 1.5 on the GDS
================================================

A report on release 1.5's GDS, built elsewhere from commit 91b8c52, named
one gate over the antenna limit, with the metal and the gates inside the
macros and pads counted and each layer counted only while no diffusion is
joined to the net on it: ``hold27903/A`` (net ``_000933_``), 261 on
TopMetal1 against 200. The router's antenna check and the sign-off's
``antenna`` and ``drc`` checks pass that layout.

The own check ``scripts/checks/antenna_gds.py`` (commit 1ade611) runs the
kit's antenna deck with exactly that change. On its self-test it fails a
gate on a 100 um Metal1 wire (307.7), fails it again with a diode that only
Metal2 reaches, which the kit's unchanged deck passes, and passes it with
the diode on the wire. On the whole chip it takes 25 to 35 minutes on one
core.

On release 1.5 as built here (``build/volans_eco4/final.gds``, sealed and
filled), the check found no marker (1,846 s)::

   deck: antenna_strict.drc on build/volans_eco4/final.gds (volans_chip), 1846 s, 31 rules, 0 markers
   PASS antenna_gds: no antenna marker, 31 rules of the kit's deck counted until a diffusion joins

Release 1.1's unsealed GDS (``6_final.gds``) found none either (1,470 s).
The reported gate is the one that the input pad ``u_pad_scan_in_1`` drives:
its net runs from the pad's ``p2c`` over 475 um of TopMetal1, where the
router's diode ``ANTENNA_10`` joins it, then 1,313 um of TopMetal2 and a
TopMetal2 jumper to the gate's side, which has 45 um of Metal5, 15 um of
Metal4 and about 5 um of TopMetal1. The same check on a 70 x 40 um window of
the GDS round the gate (cut and flattened with KLayout, not committed)
read the gate's cumulative ratio on TopMetal1 as 169.1 (Metal4 27.5,
TopMetal1 130.6); the window's TopMetal2 piece, cut off from the pad, read
270.6, which is an artifact of the window. The gate is thus within the
limit here with little margin, and over it where the route lays more of
its wire below the join: the layout here and the one of the report
differ in that net's route. What made the two builds differ was not found.

The stage of change 5 (section 2) ran first with the macros' diodes alone:
3,806 diodes (3,102 at the macro inputs, 704 at the read data registers),
the router's repair none more, 3,066 nets rerouted (``signoff run --only
frozen,goals``), the flow's functional setup at the slow corner +0.017 ns.
The report's gate lies on a pad's net, so the stage was extended to the
pads before any sign-off, and the goal for rerouted nets was set from this
run's 3,066 with about 8% room (3,300).

2 R043, the stage of change 5 and its own checks
================================================

At commit 0fc35f7, ``make eco5-final``: the stage on release 1.5's final
database, with every cell locked, in 2 minutes::

   ECO: 12 macro cells, diodes at 3102 macro inputs and 704 gates that macros drive
   ECO: 272 pad cells, diodes at 12 pad inputs and 32 gates that pads drive
   ECO: 3850 diodes on 2708 nets
   ECO: start cells off their places before legalization: 0
   ECO: cells added 3851 (diodes placed 3850), nets with diodes 2708

The global route of the 2,708 nets first left an overflow of 30 and ended
with none once the router had rerouted the nets round it. After detailed
routing the router's antenna check found 34 nets over its limits, which
its repair mended with two TopMetal jumpers and one more diode
(``ANTENNA_28``), and detailed routing ended with no violation. The
router's messages are in ``tools/log_excerpts.rst``. The flow's own timing of the final database, func at
the slow corner: setup -0.001 ns on release 1.4's ``pps_level`` path (1.5
in the same report: +0.013 ns); the sign-off read +0.040 ns (R044). The
picture is ``doc/figures/routed_eco5.png``.

The GDS antenna check on release 1.6 (``build/volans_eco5/final.gds``)::

   deck: antenna_strict.drc on build/volans_eco5/final.gds (volans_chip), 2087 s, 31 rules, 0 markers
   PASS antenna_gds: no antenna marker, 31 rules of the kit's deck counted until a diffusion joins

The own, scan and change 4's checks of ``make eco5-checks`` ran one by one
(the GDS check above stands for its last step)::

   PASS utilization: utilization 56.7%, target 56% (54% to 58%)
   PASS clock_skew: skew 0.363 ns in func and 0.405 ns in capture over 10878 core-domain sinks, limit 0.60 ns
   PASS insertion_delay: insertion delay 2.460 ns from u_pad_clk_core, limit 3.50 ns
   PASS hold_buffer_area: hold buffers 1.22% of cell area, limit 10%
   PASS shift_ir_drop: worst shift IR drop 1.85% of 1.2 V, limit 2%
   PASS sync_mtbf: synchronizers 17, least MTBF 10^45.6 years (u_core.u_regs.u_loss_sync.stage, t_r 6.819 ns), limit 10^9 years
   PASS xprop_reset: 0 unknown of 5 outputs and 1198 registers 8 cycles after reset
   PASS mbist_sim: BIST_STATUS 0x00000002, macro fails 0x0000 (none)
   PASS chain_balance: 11153 flops in 8 chains, 1345 to 1426 long (5.7% under the longest, limit 10%)
   PASS scan_shift_sim: 8 of 8 chains flushed in 1683 shift cycles, 12 macros idle at all 20196 of their clock edges
   PASS scan_capture_sim: 20908 captured bits and 69469 loaded bits unloaded in 8 patterns, 0 mismatches, 12 macros idle at all 154140 of their clock edges
   PASS scan_exit_bist_sim: exit order stated, 33 guard, controller and synchronizer flops loaded with 1, BIST_STATUS 0x00000002, ERROR 0x00000000, no access beside a change of A_BIST_EN in 12 macros
   run read_ahead: 0 errors, 78538 core cycles      (change 4's tests on release 1.6's final netlist)
   run track_stale: 0 errors, 178127 core cycles

The global-route check failed on that stage's log (``no first global
route``): the stage did not name its route update as the check reads a
change's log. Commit 277f25b adds the two log lines. The stage run again
with them, in a copy of this build, wrote the same database, DEF and
netlist byte for byte, and the check passed on its log::

   PASS global_route: 0 tracks over after the last of 1 route updates of the change (the first left 0)

At commit 2853e25, ``make -k eco5-checks`` ran the whole target through
``make`` on this build: the stage ran again with the committed script and
wrote the same DEF, and every check above passed again, the global-route
check and the GDS antenna check among them (no marker, 2,541 s beside the
local CI run).

The shift IR drop reads 1.85% against 1.83% for release 1.5 (R037); the
diodes' leakage is about 14 nW in all, and the rise was not analysed
further.

3 R044, the sign-off of release 1.6 with ``--record``
=====================================================

At commit 0fc35f7 (on the build of R043), ``signoff run
signoff/volans_eco5.toml --record`` ran every check, the kit's extra DRC
rules among them, in 64 minutes and ended in SIGNOFF PASS. It wrote the
release's 15 figures to ``runs/signoff.csv`` (commit 4232cb5)::


.. table:: Release 1.6 against release 1.5

   ========================================  ===================  ===================
   Figure                                    1.5 (R036)           1.6 (R044)
   ========================================  ===================  ===================
   Setup, func, slow                         +0.063 ns            +0.040 ns
   Setup, capture, slow                      +0.848 ns            +0.847 ns
   Hold, fast                                +0.096 ns            +0.096 ns
   Power, workload                           49.17 mW             49.21 mW
   Functional IR drop                        0.66%                0.66%
   Wire length                               5.885 m              5.917 m
   Cell area (placed, diodes included)       1.312 mm2            1.333 mm2
   Mutants, all / control                    100% / 95%           100% / 95%
   Coverage, lines / branches                98.1% / 95.9%        98.1% / 95.9%
   ``rtl_simulation_s``                      36.6 s               18.0 s
   Cells added, removed, moved, resized      1,881, 1,225, 0, 0   0, 0, 0, 0
   Nets rerouted                             5,657                3,026
   ========================================  ===================  ===================

The worst setup path is release 1.4's ``pps_level`` path (from
``accumulator[33]``), as in release 1.5. Its cells are unchanged and it
lost 0.023 ns; which rerouted net or diode took it was not traced. The survivor of the mutant draw is again lane 2's ``load_valid`` stuck
at 1 (R033). The bench check took 36 s beside the other checks, build
included. The shift crossings (``make eco5-shift-crossings``) read
+11.879 ns setup at the slow corner and +5.104 ns hold at the fast one.

4 R045, the sign-off of release 1.6 with ``--release``
======================================================

At commit 4232cb5, in a clone whose build was a copy of R043's with the
stage run again by the committed script (the same database and DEF),
``signoff run signoff/volans_eco5.toml --release`` ended in SIGNOFF PASS
(32 passed, release: true) in 42 minutes. The release bars leave out the
kit's extra DRC rules for a design of over 10,000 cells; R044 ran them on
the same layout and found no marker. Every figure equals R044's, and the
record check compares them with ``runs/signoff.csv``::

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  bench        21 of 21 items passed, 37 s
   PASS  placement    3 of 3 items passed, 54 s
   PASS  structure    7 of 7 items passed, 90 s
   PASS  coverage     3 of 3 items passed, 104 s
   PASS  antenna      1 of 1 items passed, 138 s
   PASS  grid         11 of 11 items passed, 209 s
   PASS  crossings    14 of 14 items passed, 302 s
   PASS  equiv        6 of 6 items passed, 362 s
   PASS  frozen       8 of 8 items passed, 547 s
   PASS  power        5 of 5 items passed, 961 s
   PASS  parasitics   3 of 3 items passed, 1031 s
   PASS  electrical   28 of 28 items passed, 1032 s
   PASS  slack        54 of 54 items passed, 1041 s
   PASS  corners      15 of 15 items passed, 1042 s
   PASS  rtl          7 of 7 items passed, 1370 s
   PASS  routing      5 of 5 items passed, 1524 s
   PASS  sdc          35 of 35 items passed, 1723 s
   PASS  exceptions   3 of 3 items passed, 1722 s
   PASS  clocks       39 of 39 items passed, 1723 s
   PASS  constrained  26 of 26 items passed, 1723 s
   PASS  macros       19 of 19 items passed, 1768 s
   PASS  ir           2 of 2 items passed, 1939 s
   PASS  gatesim      24 of 24 items passed, 1995 s
   PASS  mutants      2 of 2 items passed, 2104 s
   PASS  drc          3 of 3 items passed, 2401 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          26 of 26 items passed, 2521 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS volans_eco5: 32 passed; not applicable: levels, faults
