..
   =============================================================================
   019-release-1.3.rst
   Release 1.3: macros held in test mode and spare cells on release 1.2
   =============================================================================

=====================================================
R023 to R028 Rebuild of 1.1 and 1.2, and release 1.3
=====================================================

1 R023 and R024, releases 1.1 and 1.2 rebuilt
=============================================

A clean clone of commit ebc9d29 on a new machine, with ``build/`` linked
to an empty folder, ran ``make signoff SIGNOFF_FLAGS=--release`` with 8
threads. It built every stage of release 1.1 from synthesis (10 minutes),
wrote its views and ran its whole sign-off with the release bars (run R023,
39 minutes beside other work)::

   PASS  equiv        6 of 6 items passed, 399 s
   PASS  slack        54 of 54 items passed, 988 s
   PASS  ir           2 of 2 items passed, 1448 s
   PASS  drc          3 of 3 items passed, 1820 s
   PASS  gatesim      22 of 22 items passed, 2162 s
   PASS  mutants      2 of 2 items passed, 2254 s
   PASS  lvs          26 of 26 items passed, 2346 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS volans: 31 passed; not applicable: frozen, levels, faults

The report gives ``release: true``, and its figures equal R016's and R018's
to the last digit (setup +0.856 ns, hold +0.097 ns, power 48.149 mW, 61,177
synthesized cells, die 7,224,063 um2). So do the own and scan checks'
lines: utilization 55.9%, skew 0.375 / 0.418 ns, insertion delay
2.462 ns, hold buffers 1.23%, shift IR 1.81%, no unknown output after
reset, BIST 0x00000002, no global route overflow after 4 routes, chains
6.6%, 8 of 8 chains flushed and 20,638 captured bits without a mismatch.

The same target then rebuilt release 1.2's stage on that database, which
gave the frozen figures of R020 (1,718 cells added by the stage, 623
removed, none moved or resized) and a frozen table equal to the committed
one (``make eco-frozen``), and ran the change's sign-off with the release
bars (run R024).

::

   PASS  frozen       7 of 7 items passed, 418 s
   PASS  slack        54 of 54 items passed, 1021 s
   PASS  lvs          26 of 26 items passed, 2210 s
   PASS  drc          3 of 3 items passed, 2267 s
   PASS  gatesim      24 of 24 items passed, 2320 s
   PASS  mutants      2 of 2 items passed, 2452 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS volans_eco1: 32 passed; not applicable: levels, faults

Its figures equal R020's and R021's (setup +0.183 ns, hold +0.097 ns,
power 48.66 mW, 61,909 cells, 1,716 cells added and 4,255 nets rerouted by
the sign-off's count). Its own and scan checks ran with the scan scripts of
commit 44f2715, which count the macros' accesses: the lines equal R020's,
and the macro monitor reports all 12 macros accessed, at 5,464 of 20,160
macro clock edges in shift and 11,722 of 153,816 in capture, which fails
nothing for a release that does not hold its macros. The whole target
ended with exit 0 after 1 hour 50 minutes, beside other work. Release
1.1's own and scan checks in the same target ran with the scripts of
ebc9d29.

2 R025, the stage of change 2
=============================

The change's patch was synthesized with release 1.2's script (62,103
cells, 11,082 registers, none added). The equivalence tool names 26 points
that differ from release 1.2's synthesized netlist: ``A_BIST_EN`` and
``A_BIST_MEN`` of the twelve macros and the data inputs of ``hb_rdata[16]``
and ``[17]``, as section 14.1 of the Design Specification expects. The
goals (``cells_added`` 900, ``nets_rerouted`` 1,500) were set from these
figures and the spare plan before the first run of the stage and were not
changed after it.

.. table:: Runs of the change's stage

   ====  ===============================================  =====  ======  =======  ========  =========
   Run   Cone script                                      Gates  Added   Removed  Setup     Hold
   ====  ===============================================  =====  ======  =======  ========  =========
   a     Synthesized netlist of 1.2 as the old netlist    --     --      --       --        --
   b     Final netlist of 1.2, its repair cells as        429    1,239   101      +0.10 ns  +0.07 ns
         cone inputs
   c     Final netlist of 1.2, its repair cells as        49     727     49       +0.13 ns  +0.07 ns
         gates (``--layout-old``)
   ====  ===============================================  =====  ======  =======  ========  =========

Setup and hold are the stage's own figures on its last extraction, the
worst of both corners. Run a stopped at the first edit: the cone script
names the database's cells by release 1.2's synthesized netlist, whose
generated names the database does not hold, since release 1.2's cells
come from release 1.1's synthesis. Run b took release 1.2's final netlist
as the old one. Its repair buffers, hold buffers and clock cells then
counted as cone inputs of their own, so almost no net of the new cones
matched a net of the database (8 taken, 802 counterexamples), and the
script copied 429 of the 439 gates of the whole cones. The stage added
1,239 cells, over the goal of 900. Run c treats every cell of the layout
netlist that the synthesized netlist lacks as a gate, so that the
functions see through the repair cells: 49 gates are copied, 28 nets are
taken from the database (proven equal, 157 counterexamples, none
undecided) and 49 cells of release 1.2 are swept. With 637 spare cells and
41 repair cells, run c added 727 cells.

The spare grid gives 49 clusters of 13 cells: 37 on the 250 um grid over
the core, clear of the macros with a 40 um halo and of the placement
blockages, and 12 on the half-pitch grid inside the time scale, the
register file, the SPI slave and the measurement unit. The legalizer put
every spare in a free site near its grid point with every other cell
locked, and the stage's own check found no cell of release 1.2 moved.

3 R026, record of change 2
==========================

Run c of R025 was made in the clone of R023 with the change's files in
its working tree, before they were committed. At commit 44f2715 (the same
files, the change's frozen table, views and checks), ``make eco2-signoff
SIGNOFF_FLAGS=--record`` in that clone ran the cone script again, which
wrote the same edit script, so the stage stood. Its frozen table equals
the committed one and its views equal the committed LEF and Liberty. The
target ran the change's whole sign-off (run R026a, 79 minutes, the kit's
extra DRC rules on one core taking the last 30)::

   PASS  frozen       7 of 7 items passed, 412 s
   PASS  slack        54 of 54 items passed, 1049 s
   FAIL  exceptions   2 of 3 items passed, 1622 s
         fail paths: 1 of 31 exceptions match no path in any mode: set_max_delay at constraints/volans_shift.sdc:98
   PASS  lvs          26 of 26 items passed, 2125 s
   PASS  drc          3 of 3 items passed, 4720 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL volans_eco2 (not signed off): 30 passed; failed: exceptions; not applicable: levels, faults, record

The bound on the macros' inputs in shift matched no path: the macros'
input checks hold only while ``A_MEN`` or ``A_BIST_MEN`` is high, and in
release 1.3 both are constant 0 in test mode. Commit f772064 leaves the
bound out for release 1.3 (its configuration reads
``constraints/volans_shift_idle_macros.sdc`` first), and a run of
``exceptions`` and ``sdc`` alone passed. At that commit the whole sign-off
ran again with ``--record`` on the same build (run R026)::

   PASS  frozen       7 of 7 items passed, 358 s
   PASS  slack        54 of 54 items passed, 899 s
   PASS  exceptions   3 of 3 items passed, 1371 s
   PASS  ir           2 of 2 items passed, 1486 s
   PASS  lvs          26 of 26 items passed, 1945 s
   PASS  gatesim      24 of 24 items passed, 2395 s
   PASS  mutants      2 of 2 items passed, 2771 s
   PASS  drc          3 of 3 items passed, 4059 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS volans_eco2: 31 passed; not applicable: levels, faults, record

Every figure but those of the exceptions equals R026a's, and so do the
worst paths below. The run took 68 minutes, the kit's extra DRC rules on
one core taking the last 21.

The run wrote the change's rows of ``runs/signoff.csv``, committed as
87dd82a. The own and scan checks of R026a's target, which the
constraint does not touch, all passed:

- ``PASS utilization: utilization 56.5%, target 56% (54% to 58%)``
- ``PASS clock_skew: skew 0.359 ns in func and 0.402 ns in capture over 10809 core-domain sinks, limit 0.60 ns``
- ``PASS insertion_delay: insertion delay 2.450 ns from u_pad_clk_core, limit 3.50 ns``
- ``PASS hold_buffer_area: hold buffers 1.21% of cell area, limit 10%``
- ``PASS shift_ir_drop: worst shift IR drop 1.83% of 1.2 V, limit 2%``
- ``PASS xprop_reset: 0 unknown of 5 outputs and 1160 registers 8 cycles after reset``
- ``PASS global_route: 0 tracks over after the last of 3 route updates of the change (the first left 0)``
- ``PASS mbist_sim: BIST_STATUS 0x00000002, macro fails 0x0000 (none)``
- ``PASS chain_balance: 11082 flops in 8 chains, 1329 to 1423 long (6.6% under the longest, limit 10%)``
- ``PASS scan_shift_sim: 8 of 8 chains flushed in 1680 shift cycles, 12 macros idle at all 20160 of their clock edges``
- ``PASS scan_capture_sim: 20766 captured bits and 69466 loaded bits unloaded in 8 patterns, 0 mismatches, 12 macros idle at all 153816 of their clock edges``

The capture simulation finds the 49 spare flops outside the chains with
clock and reset tied low, and leaves them out of the comparison with the
chain map.

3.1 The macro monitor on both releases
--------------------------------------

The same target runs the monitor's must-fail case on release 1.2's final
netlist (``scan-macro-idle-case``), which failed in both simulations as it
must, with the chains and the captured bits passing::

   FAIL scan_shift_sim: 8 of 8 chains flushed in 1680 shift cycles, 12 of 12 macros accessed at 5464 of 20160 clock edges, first u_core.gen_lane[0].u_lane.u_state_ram.u_sram with A_BIST_MEN unknown at 1.0 ns
   FAIL scan_capture_sim: 20766 captured bits and 69466 loaded bits unloaded in 8 patterns, 0 mismatches, 12 of 12 macros accessed at 11722 of 153816 clock edges, first u_core.gen_lane[0].u_lane.u_state_ram.u_sram with A_BIST_MEN unknown at 1.0 ns

On release 1.1's final netlist the monitor gives 5,460 of 20,160 edges in
shift and 11,900 of 153,816 in capture. An unknown enable counts as an
access, so these are upper bounds: on lane 0, 321 of 343 counted accesses
are unknowns while the chains first load.

3.2 Shift IR with the macros' activity
--------------------------------------

The shift IR check sets the activity at the register outputs and lets the
timer carry it to the macros. It gives ``A_CLK`` and ``A_BIST_CLK`` one
transition per 20 ns cycle, and the macros' Liberty puts an access's
energy on the rising edge only, so each access is charged at half its
energy. The enables take the probabilities that the timer propagates from
the registers, since the shift constraints' ``test_mode`` setting does not
reach them in the power analysis (0.015 on ``A_MEN`` and 0.015 to 0.117 on
``A_BIST_MEN`` on release 1.2, 0.015 and 0.007 to 0.059 on release 1.3).
With ``-macro_accesses`` the check takes instead the clock edges and the
accesses that the shift simulation counted, each clock pin with two
transitions per edge. Access energies at the typical corner are 26.0 to
91.4 pJ (read of the 256x32 macro to a write with read of the 512x64).

.. table:: Shift IR drop, own check at the typical corner

   =======  ===================================  ===========  ======================  =====
   Release  Macro activity                       Shift power  Macros (accesses)       VDD
   =======  ===================================  ===========  ======================  =====
   1.2      the timer's                          178.5 mW     20.66 mW (0.68 mW)      1.83%
   1.2      the shift simulation's               187.7 mW     29.83 mW (8.92 mW)      1.89%
   1.3      the timer's                          178.4 mW     20.35 mW (0.38 mW)      1.83%
   1.3      the shift simulation's (no access)   178.8 mW     20.78 mW (0.00 mW)      1.83%
   =======  ===================================  ===========  ======================  =====

The rest of the macros' power is their address and data pins toggling.
The figures with the simulation's activity come from ``make
eco2-shift-ir-macros`` in R026a's target (1.89% and 1.83%); the others
from the check's development runs on the same layouts. The 2% limit holds
on 1.3, and on 1.2 with its accesses counted.

4 Figures and worst paths
=========================

.. table:: Release 1.2 (R020, the same figures at R024) and release 1.3 (R026)

   ====================================  =========================  =========================
   Figure                                Release 1.2                Release 1.3
   ====================================  =========================  =========================
   Setup slack, worst mode and corner    +0.183 ns (func, slow)     +0.175 ns (func, slow)
   Setup slack, shift slow               +3.430 ns                  +3.414 ns
   Setup slack, capture slow             +0.853 ns                  +0.852 ns
   Hold slack, worst mode and corner     +0.097 ns (fast)           +0.098 ns (fast)
   Power, workload                       48.66 mW                   48.68 mW
   IR drop, workload                     0.65%                      0.65%
   Synthesized cells                     61,909                     62,059
   Placed cells                          74,582                     75,260
   Cell area after repair                1.293 mm2                  1.302 mm2
   Utilization (own check)               56.2%                      56.5%
   Wire length                           5.77 m                     5.81 m
   Router violations / DRC markers       0 / 0                      0 / 0
   Coverage, lines / branches            97.5% / 95.3%              97.5% / 95.3%
   Mutants, all / control                100% / 95%                 100% / 95%
   Skew, core sinks, func / capture      0.367 / 0.411 ns           0.359 / 0.402 ns
   Insertion delay                       2.457 ns                   2.450 ns
   Shift IR drop (own check)             1.83%                      1.83%
   Macro clock edges with an enable      5,464 and 11,722           0 and 0
   Spare cells                           none                       637 in 49 clusters
   ====================================  =========================  =========================

.. table:: Frozen figures of change 2 (R026)

   ==================  =======  ======
   Figure              Value    Goal
   ==================  =======  ======
   ``cells_added``     724      900
   ``cells_removed``   49
   ``cells_resized``   0
   ``cells_moved``     0        0
   ``nets_rerouted``   759      1,500
   ==================  =======  ======

The sign-off counts 724 added cells where the stage counts 727; the stage
also counts cells that the sign-off's comparison with the start DEF does
not take as added. The worst setup and hold path of each mode at the slow
and fast corners, from the sign-off's reports of R026:

::

   func slow_1p08V_125C setup: slack +0.175 ns
      from u_core.u_timescale.accumulator[33]$_DFF_PN0_ (clk_core)
      to   u_core.u_timescale.pps_level$_DFFE_PN0P_ (clk_core)
   func slow_1p08V_125C hold: slack +0.306 ns
      from u_core.u_smpbuf.wr_sample[0]$_DFFE_PP_ (clk_core)
      to   u_core.u_smpbuf.u_ram_a.u_sram (clk_core)
   func fast_1p32V_m40C setup: slack +3.052 ns
      from u_scan_lockup_6_2 (clk_core)
      to   u_core.gen_lane[7].u_lane.u_accumulators.early_i[8]$_DFF_P_ (clk_core)
   func fast_1p32V_m40C hold: slack +0.098 ns
      from u_core.u_meas.gen_tag[7].tag_q[52]$_DFF_P_ (clk_core)
      to   u_core.u_meas.gen_tag[6].tag_q[52]$_DFF_P_ (clk_core)
   shift slow_1p08V_125C setup: slack +3.414 ns
      from u_core.u_regs.unit_sel[7]$_DFFE_PN0P_ (scan_clk3)
      to   scan_out[7] (scan_clk3)
   shift slow_1p08V_125C hold: slack +0.314 ns
      from u_core.gen_lane[2].u_lane.word_nibbles[8]$_DFF_P_ (scan_clk1)
      to   u_core.gen_lane[3].u_lane.advance_sample[0]$_DFF_P_ (scan_clk1)
   shift fast_1p32V_m40C setup: slack +4.125 ns
      from scan_in[6] (scan_clk3)
      to   u_core.u_spi.spi_miso$_DFF_NP0_ (scan_clk3')
   shift fast_1p32V_m40C hold: slack +0.098 ns
      from u_core.u_meas.gen_tag[7].tag_q[52]$_DFF_P_ (scan_clk1)
      to   u_core.u_meas.gen_tag[6].tag_q[52]$_DFF_P_ (scan_clk1)
   capture slow_1p08V_125C setup: slack +0.852 ns
      from scan_en (scan_clk0)
      to   u_core.u_spi.spi_miso$_DFF_NP0_ (recovery, scan_clk3')
   capture slow_1p08V_125C hold: slack +0.314 ns
      from u_core.gen_lane[2].u_lane.word_nibbles[8]$_DFF_P_ (scan_clk1)
      to   u_core.gen_lane[3].u_lane.advance_sample[0]$_DFF_P_ (scan_clk1)
   capture fast_1p32V_m40C setup: slack +2.522 ns
      from scan_en (scan_clk0)
      to   u_core.u_spi.spi_miso$_DFF_NP0_ (recovery, scan_clk3')
   capture fast_1p32V_m40C hold: slack +0.098 ns
      from u_core.u_meas.gen_tag[7].tag_q[52]$_DFF_P_ (scan_clk1)
      to   u_core.u_meas.gen_tag[6].tag_q[52]$_DFF_P_ (scan_clk1)

The worst ``func`` path is release 1.2's pulse logic (+0.175 ns, +0.183
ns in release 1.2), and the worst ``capture`` setup path is release 1.1's
recovery of the falling-edge ``spi_miso`` flop. Release 1.2's worst hold
path at the fast corner, ``bist_en_q`` of the ring memory's guard to its
``A_BIST_EN`` (+0.097 ns), has one more gate in ``func`` and is constant in
``shift`` and ``capture`` (Design Review, R33). The worst hold path of
every mode at the fast corner is now a shift of the measurement unit's
tags at +0.098 ns.

5 Shift crossings
=================

``make eco2-shift-crossings`` read the layout and extraction of R026a's
sign-off. The worst paths between scan groups through scan data pins are
+11.941 ns setup at the slow corner (``scan_clk2`` to ``scan_clk3``,
lane 7's ``early_i[8]``) and +5.217 ns hold at the fast corner
(``scan_clk1`` to ``scan_clk0``, the sample buffer's ``tag_q[3]``), where
release 1.1 gave +12.057 ns and +5.212 ns. Functional data pins and clock
gate enables, which carry the 20 ns bound of the shift constraints, have
at least +12.839 ns setup and +5.130 ns hold.

6 R027, release of change 2
===========================

At commit 87dd82a (the record's ``runs/signoff.csv`` committed), ``make
eco2-signoff SIGNOFF_FLAGS=--release`` on the same build redid no stage
and ran the change's whole sign-off with the release bars (38 minutes; the
kit's extra DRC rules are not run at a release of over 10,000 cells), the
shift crossings and its own and scan checks, and ended with exit 0 after
50 minutes::

   PASS  equiv        6 of 6 items passed, 225 s
   PASS  frozen       7 of 7 items passed, 370 s
   PASS  slack        54 of 54 items passed, 911 s
   PASS  exceptions   3 of 3 items passed, 1437 s
   PASS  ir           2 of 2 items passed, 1600 s
   PASS  drc          3 of 3 items passed, 1755 s
   PASS  lvs          26 of 26 items passed, 1792 s
   PASS  gatesim      24 of 24 items passed, 2101 s
   PASS  mutants      2 of 2 items passed, 2246 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS volans_eco2: 32 passed; not applicable: levels, faults

The report gives ``release: true``. Its figures are R026's, and every own
and scan check line equals R026a's, the must-fail case on release 1.2's
netlist included, as do the shift IR figures with the simulated macro
activity (1.89% for release 1.2, 1.83% for release 1.3) and the shift
crossings.

Beside it, at the same commit and on the same build, the sign-offs of
``volans`` and ``volans_eco1`` ran again with ``--release`` (3 jobs each,
87 minutes), since the shift constraints' text changed after R023 and
R024::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS volans: 31 passed; not applicable: frozen, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS volans_eco1: 32 passed; not applicable: levels, faults

Both reports give ``release: true`` and the figures of R023 and R024
(setup +0.856 ns and +0.183 ns, hold +0.097 ns, 1,716 cells added and
4,255 nets rerouted by change 1). Release 1.1's scan simulations, which
R023 ran with the scripts of ebc9d29, ran again with the release commit's
scripts: 8 of 8 chains flushed and 20,638 captured bits without a
mismatch, the macro monitor counting 5,460 and 11,900 accessed edges,
which fails nothing for that release. So at commit 87dd82a all three
releases pass their sign-offs with the release bars on one build, though
no single ``make signoff`` from an empty build ran at that commit.
7 R028, mutants of change 2
===========================

The bench patch of change 2 expects revision 2 and adds one check to the
``timescale`` run: a time step of one LSB and a ``TS_INC_HI`` write are sent
in frames of the same timing, and ``tp_out`` must show the new increment
exactly 35 cycles after the step. The bench allows twelve runs and all are
in use, so the check went into an existing run (39 s for the twelve runs
against the 40 s limit of the bench).

Release 1.2 left seven survivors. A draw with release 1.2's kept units on
the sources of change 2 holds six of them (``all 93.3%, 28 of 30``,
``control 80%, 16 of 20`` before the new check). After it the inverted
``product_pending`` load (``volans_timescale.sv:137``) is caught by
``test=timescale`` (``control 85%, 17 of 20``); with the mutant the
increment shows 36 cycles after the step. The sign-off tool draws its
mutants from a seed and cannot name a mutant or a line, so the survivors
were reached by draws that contain them, not by the change's own draw.

Four survivors are equivalent. No test can catch them, and the sign-off's
own proof of each was undecided, because it takes the multiplier's and
the macros' outputs as free:

- ``product_pending`` stuck at 1 (``volans_timescale.sv:137``). The
  register then loads ``increment_trimmed`` in every cycle in which the
  multiplier's ``done`` is 1, where the design loads it once after each
  start. The multiplier changes its product only on ``start`` or while it
  runs, and clears ``done`` on ``start``, so while ``done`` is 1 the
  product is constant. The increment operand changes only at the end of a
  cycle with a ``TS_INC`` write, whose load still reads the old value and
  so writes the value already held; the next cycle starts the multiplier.
  Every repeated load writes the value that the register holds.
- ``hb_req`` stuck at 1 in the loads of ``unit_wdata`` and ``unit_addr``
  (``volans_regfile.sv:169``, two mutants). The registers then follow the
  SPI slave's values in every cycle of ``ST_IDLE``. Out of ``ST_IDLE`` the
  slave holds its values from the request to the acknowledge, so both
  designs agree. In ``ST_IDLE`` ``unit_sel`` and ``own_write`` are 0 and
  every unit gates its use of the two registers with its select, except
  macro inputs while the macro is disabled, which holds its output. At the
  next request both designs load the same values.
- ``load_valid`` of lane 2 stuck at 1 in ``load_early``
  (``volans_lane.sv:140``). It differs only when a tracking reset cuts a
  load at word 8, which also clears ``channel_on``. The early pair that
  the mutant loads reaches an output only through the record path or a
  save, both of which need ``channel_on``, and every load that sets
  ``channel_on`` again first zeroes or rewrites the pair. It remains the
  one survivor of the sign-off's own draw (``all 100%, 30 of 30``,
  ``control 95%, 19 of 20``).

Two survivors stay open: ``hb_ack`` and ``step_go`` of the time scale
without reset (``volans_timescale.sv:79``). In functional mode the reset
synchronizer clocks both registers to 0 from the reset register file
before the core leaves reset, so no functional run can tell them apart.
In test mode, with the time scale's scan clock held while ``rst_n``
pulses, a stale ``hb_ack`` would complete a later read at once and a
stale ``step_go`` would mark the next block stepped. The bench drives no
scan clock, and no test was written.

The change's own draw (``make eco2-mutants``, on the register file, the
SRAM wrappers, the time scale, the lanes, the units that hold the wrappers
and the glue of the core and the chip) passed its bars::

   PASS  mutants      17 of 17 items passed, 311 s
   all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   control 90 % (at least 70), 18 of 20 caught

Its six new survivors were not analysed and have no test: the sample
front end's reset stuck at 1, bit 1 of ``FILT_CTRL``'s interval, the
sample buffer's ``step_seen`` and ``block_step``, lane 1's ``lost`` and
lane 2's ``since_record[2]``.
