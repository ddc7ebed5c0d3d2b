..
   =============================================================================
   018-release-1.2.rst
   Release 1.2: the rebuilt 1.1 database, the smaller change and its sign-off
   =============================================================================

=====================================================
R018 to R022 Rebuild of 1.1 and release 1.2
=====================================================

1 R018, release 1.1 rebuilt
===========================

A clean clone of commit 555f27e on a new machine, with ``build/`` linked to
an empty folder, built every stage from synthesis with 8 threads
(``make all``, 9 minutes), then the ECO stage on its database, the hand-off
views, and ran ``signoff run signoff/volans.toml -j 8 --release`` (36
minutes, beside other work), the own checks, the BIST simulation of the
final netlist and the scan checks::

   PASS  equiv        6 of 6 items passed, 181 s
   PASS  slack        54 of 54 items passed, 824 s
   PASS  lvs          26 of 26 items passed, 1767 s
   PASS  drc          3 of 3 items passed, 1817 s
   PASS  ir           2 of 2 items passed, 1822 s
   PASS  gatesim      22 of 22 items passed, 2058 s
   PASS  mutants      2 of 2 items passed, 2162 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS volans: 31 passed; not applicable: frozen, levels, faults

The report gives ``release: true``. Its figures equal R016's to the last
digit (setup +0.856 ns, hold +0.097 ns, power 48.149 mW, 61,177 synthesized
cells, die 7,224,063 um2), and so do the own and scan checks' lines of
R016 (utilization 55.9%, skew 0.375 / 0.418 ns, insertion 2.462 ns, hold
buffers 1.23%, shift IR 1.81%, 0 unknown after reset, BIST 0x00000002,
global route 0 tracks after 4 routes, chains 6.6%, 8 of 8 chains flushed,
20,638 captured bits with no mismatch). The build repeats exactly.

2 R019, the size of the change
==============================

On the rebuilt database the stage of release 1.2 as it stood (commit
555f27e: the output time as an accumulator of its own, every cone gate
copied) added 2,995 cone gates and 161 registers and removed 1,456 cells,
as at R015, where the sign-off counted 7,947 nets rerouted against the goal
of 6,000. The runs below were made in a second clone of the same commit
with its own build (``build/`` linked to its own folder), with the
changes of each row in its working tree, each followed by ``signoff run
signoff/volans_eco1.toml --only frozen,goals,slack``. ``goals`` failed in
each only on the bench figures, which such a run does not make. The last
row's working tree is commit 90078f4.

.. table:: Runs of the change's stage, func setup at the slow corner

   ====  ==========================================  ======  =======  ==========  ========  ================================================
   Run   Change                                      Added   Removed  Rerouted    Setup     Worst path
   ====  ==========================================  ======  =======  ==========  ========  ================================================
   a     Proven nets of 1.1 taken into the cones     2,602   772      5,713       +0.005    ``unit_wdata[3]`` through a reused inverter
                                                                                            behind old buffers to ``out_move[31]``
   b     As a, but inverters and buffers copied      2,801   793      5,992       +0.629    not read
   c     Output time as one 64-bit sum               1,601   596      3,905       +0.029    ``pps_delay[1]`` through the 64-bit ripple sum
                                                                                            and the seconds compare to ``pps_level``
   d     Fraction adder whose carry selects the      1,716   623      4,255       +0.183    ``accumulator[33]`` through the 32-bit fraction
         seconds (commit 90078f4)                                                           adder and the compare to ``pps_level``
   ====  ==========================================  ======  =======  ==========  ========  ================================================

Added and removed are the sign-off's ``cells_added`` and ``cells_removed``,
rerouted its ``nets_rerouted``. In run a the cone script proposed 1,996
cone gates and 326 reused nets (1,252 counterexamples), in run d 1,434
gates and 286 reused nets (725 counterexamples, none undecided). In run d
the next paths are ``tp_out`` (+0.276 ns) and the register file's read mux
(``hb_rdata[13]``, +0.373 ns), which was +0.941 ns in release 1.1. The
patched bench passed its twelve runs after c and after d (``make
eco-function``): ``PPS_DELAY`` writes reach the output time six cycles
after their last SCLK rise, and 1PPS follows the output time's rollover by
two cycles.

3 R020, record of the change
============================

At commit 0f5219c (the smaller patch, its frozen table and views, and
``signoff/pending`` empty), in the clone of R018, ``make eco-final`` redid
the change's stage from the cone script on (1,434 cone gates and 64
registers added, 623 cells removed), whose frozen table equals the
committed one (``make eco-frozen``), and ``make eco-signoff
SIGNOFF_FLAGS=--record`` wrote the views, which equal the committed LEF and
Liberty, and ran the whole sign-off of ``volans_eco1`` (78 minutes, the
kit's extra DRC rules on one core taking the last 27) and the change's own
and scan checks::

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  bench        21 of 21 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 205 s
   PASS  crossings    13 of 13 items passed, 208 s
   PASS  frozen       7 of 7 items passed, 404 s
   PASS  coverage     3 of 3 items passed, 404 s
   PASS  slack        54 of 54 items passed, 985 s
   PASS  lvs          26 of 26 items passed, 1987 s
   PASS  ir           2 of 2 items passed, 2018 s
   PASS  gatesim      24 of 24 items passed, 2724 s
   PASS  mutants      2 of 2 items passed, 3041 s
   PASS  drc          3 of 3 items passed, 4660 s
   SIGNOFF PASS volans_eco1: 31 passed; not applicable: levels, faults, record

The run wrote the change's rows of ``runs/signoff.csv``, committed as
673e03f. The own and scan checks of the same target:

- ``PASS utilization: utilization 56.2%, target 56% (54% to 58%)``
- ``PASS clock_skew: skew 0.367 ns in func and 0.411 ns in capture over 10809 core-domain sinks, limit 0.60 ns``
- ``PASS insertion_delay: insertion delay 2.457 ns from u_pad_clk_core, limit 3.50 ns``
- ``PASS hold_buffer_area: hold buffers 1.22% of cell area, limit 10%``
- ``PASS shift_ir_drop: worst shift IR drop 1.83% of 1.2 V, limit 2%``
- ``PASS xprop_reset: 0 unknown of 5 outputs and 1160 registers 8 cycles after reset``
- ``PASS global_route: 0 tracks over after the last of 3 route updates of the change (the first left 1)``
- ``PASS mbist_sim: BIST_STATUS 0x00000002, macro fails 0x0000 (none)``
- ``PASS chain_balance: 11082 flops in 8 chains, 1329 to 1423 long (6.6% under the longest, limit 10%)``
- ``PASS scan_shift_sim: 8 of 8 chains flushed in 1680 shift cycles``
- ``PASS scan_capture_sim: 20766 captured bits and 69466 loaded bits unloaded in 8 patterns, 0 mismatches``

At the same commit release 1.1's own and scan checks ran again on R018's
layout with the changed capture reference and global route check: every
line equals R016's, and the capture simulation still compares 20,638 bits
(release 1.1's patterns had the memories' read registers unknown already).

The mutant draw of ``volans_eco1`` left one survivor, counted in the
sign-off's 95% of control mutants (bar 70%): ``load_valid`` of lane 2's
swap stuck at 1 in ``load_early``. The swap's read tag ``load_word`` is 8
with ``load_valid`` low only after a tracking reset cuts a load at word 8;
the early accumulator that the mutant then loads is zeroed by the
channel's restart load, or loaded from the state memory by its next load,
before any accumulation reads it. The survivor is judged equivalent by
this reasoning; no test was written and no proof was run.

4 Figures
=========

.. table:: Release 1.1 (R016, the same figures at R018) and the change (R020)

   ====================================  =========================  =========================
   Figure                                Release 1.1                Release 1.2
   ====================================  =========================  =========================
   Setup slack, worst mode and corner    +0.856 ns (capture, slow)  +0.183 ns (func, slow)
   Setup slack, capture slow             +0.856 ns                  +0.853 ns
   Setup slack, shift slow               not read                   +3.430 ns
   Hold slack, worst mode and corner     +0.097 ns (func, fast)     +0.097 ns (func, fast)
   Power, workload                       48.15 mW                   48.66 mW
   IR drop, workload                     0.64%                      0.65% (7.80 mV)
   Synthesized cells                     61,177                     61,909
   Registers                             11,018                     11,082
   Cell area after repair                1.280 mm2                  1.293 mm2
   Utilization (own check)               55.9%                      56.2%
   Die area                              7,224,063 um2              7,224,063 um2
   Wire length                           5.70 m                     5.77 m
   Router violations / DRC markers       0 / 0                      0 / 0
   Coverage, lines / branches            97.4% / 95.2%              97.5% / 95.3%
   Mutants, all / control                100% / 100%                100% / 95%
   clock_skew_ns (every clock and mode)  0.706 ns                   0.707 ns
   Skew, core sinks, func / capture      0.375 / 0.418 ns           0.367 / 0.411 ns
   Insertion delay                       2.462 ns                   2.457 ns
   Shift IR drop (own check)             1.81%                      1.83%
   Clock-domain crossings                471                        471
   ====================================  =========================  =========================

.. table:: Frozen figures of the change (R020)

   ==================  =======  ======
   Figure              Value    Goal
   ==================  =======  ======
   ``cells_added``     1,716    4,000
   ``cells_removed``   623
   ``cells_resized``   0
   ``cells_moved``     0        0
   ``nets_rerouted``   4,255    6,000
   ==================  =======  ======

5 Worst paths
=============

The sign-off's reports of R021 (R020's build), the worst setup and hold
path of each mode at the slow and fast corners (start, end, clocks,
slack):

::

   func slow_1p08V_125C setup: slack +0.183 ns
      from u_core.u_timescale.accumulator[33]$_DFF_PN0_ (clk_core)
      to   u_core.u_timescale.pps_level$_DFFE_PN0P_ (clk_core)
      arrival 9.8630 ns, required 10.0459 ns
   func slow_1p08V_125C hold: slack +0.307 ns
      from u_core.u_smpbuf.wr_sample[0]$_DFFE_PP_ (clk_core)
      to   u_core.u_smpbuf.u_ram_a.u_sram (clk_core)
      arrival 3.4422 ns, required 3.1350 ns
   func fast_1p32V_m40C setup: slack +3.051 ns
      from u_scan_lockup_6_2 (clk_core)
      to   u_core.gen_lane[7].u_lane.u_accumulators.early_i[8]$_DFF_P_ (clk_core)
      arrival 5.9390 ns, required 8.9904 ns
   func fast_1p32V_m40C hold: slack +0.097 ns
      from u_core.u_meas.u_ring_ram.u_check.bist_en_q$_DFF_P_ (clk_core)
      to   u_core.u_meas.u_ring_ram.u_sram (clk_core)
      arrival 1.1424 ns, required 1.0453 ns
   shift slow_1p08V_125C setup: slack +3.430 ns
      from u_core.u_regs.unit_sel[7]$_DFFE_PN0P_ (scan_clk3)
      to   scan_out[7] (scan_clk3)
      arrival 25.3198 ns, required 28.7500 ns
   shift slow_1p08V_125C hold: slack +0.318 ns
      from u_core.gen_lane[2].u_lane.word_nibbles[8]$_DFF_P_ (scan_clk1)
      to   u_core.gen_lane[3].u_lane.advance_sample[0]$_DFF_P_ (scan_clk1)
      arrival 7.5748 ns, required 7.2572 ns
   shift fast_1p32V_m40C setup: slack +4.125 ns
      from scan_in[6] (scan_clk3)
      to   u_core.u_spi.spi_miso$_DFF_NP0_ (scan_clk3')
      arrival 21.6448 ns, required 25.7702 ns
   shift fast_1p32V_m40C hold: slack +0.097 ns
      from u_core.u_meas.u_ring_ram.u_check.bist_en_q$_DFF_P_ (scan_clk1)
      to   u_core.u_meas.u_ring_ram.u_sram (scan_clk1)
      arrival 6.2574 ns, required 6.1604 ns
   capture slow_1p08V_125C setup: slack +0.853 ns
      from scan_en (scan_clk0)
      to   u_core.u_spi.spi_miso$_DFF_NP0_ (recovery, scan_clk3')
      arrival 11.4967 ns, required 12.3493 ns
   capture slow_1p08V_125C hold: slack +0.223 ns
      from u_core.u_bist.bist_data$_DFFE_PN0P_ (scan_clk3)
      to   u_core.u_smpbuf.u_ram_a.u_sram (scan_clk0)
      arrival 3.7860 ns, required 3.5629 ns
   capture fast_1p32V_m40C setup: slack +2.522 ns
      from scan_en (scan_clk0)
      to   u_core.u_spi.spi_miso$_DFF_NP0_ (recovery, scan_clk3')
      arrival 8.3373 ns, required 10.8590 ns
   capture fast_1p32V_m40C hold: slack +0.097 ns
      from u_core.u_meas.u_ring_ram.u_check.bist_en_q$_DFF_P_ (scan_clk1)
      to   u_core.u_meas.u_ring_ram.u_sram (scan_clk1)
      arrival 1.2574 ns, required 1.1604 ns

The reports of R020 were emptied by R021, which wrote its own into the same
folder; the paths above are R021's, and those of R019's run d, on a
database with the same figures, are the same to the picosecond. The worst
setup path of ``func`` is the change's pulse logic: the fraction adder's
carry chain and the seconds compare, +0.183 ns at the slow corner, where
release 1.1's worst ``func`` path was the register file's read mux at
+0.941 ns. The read mux now follows at +0.373 ns (``unit_addr[3]`` to
``hb_rdata[13]``), its cone partly taken from the database and partly new.
The worst ``capture`` path is release 1.1's: ``scan_en`` through the reset
muxes to the recovery check of the falling-edge ``spi_miso`` flop at half
a cycle (+0.853 ns; +0.856 ns in release 1.1). The worst hold path at the fast
corner, in every mode, is a BIST enable register to the ring memory's
``A_BIST_MEN`` (+0.097 ns, release 1.1's figure).

6 R021, release of the change
=============================

At commit 673e03f (the record's ``runs/signoff.csv`` committed), ``make
eco-signoff SIGNOFF_FLAGS=--release`` on the same build redid no stage and
ran the change's whole sign-off with the release bars (42 minutes; the
kit's extra DRC rules are not run at a release of over 10,000 cells) and
its own and scan checks::

   PASS  frozen       7 of 7 items passed, 395 s
   PASS  equiv        6 of 6 items passed, 871 s
   PASS  slack        54 of 54 items passed, 997 s
   PASS  drc          3 of 3 items passed, 1964 s
   PASS  gatesim      24 of 24 items passed, 2125 s
   PASS  mutants      2 of 2 items passed, 2290 s
   PASS  lvs          26 of 26 items passed, 2510 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS volans_eco1: 32 passed; not applicable: levels, faults

The report gives ``release: true``. Its figures equal R020's (setup
+0.183 ns, hold +0.097 ns, 4,255 nets rerouted, 1,716 cells added, power
48.66 mW), and the own and scan checks gave R020's lines again. Release 1.2
is commit 673e03f; a clone shows no tag for it.

7 R022, a mutant draw on the changed units
==========================================

The sign-off's draw of 50 mutants falls over every unit, and in R020 and
R021 none fell on a line that the change added. ``make eco-mutants`` runs
``signoff run signoff/volans_eco1_draw.toml --only mutants``, whose
configuration is the change's with every unit that the change leaves as
release 1.1 wrote it kept as written, so that the draw falls on the time
scale, the register file and the core's own glue. At commit 673e03f's
bench it caught 25 of 30 (83%, bar 85%) and 16 of 20 control mutants; one
survivor was on the new logic: bit 27 of the seconds one below the time
scale's stuck at 0, which no run reached, since the bench's output seconds
stayed small. The bench patch gained a seventh steady delay, a negative
one at output second 0x08000002 with ``TP_CTRL`` 59, which catches it: 26
of 30 (86.7%) and 16 of 20 (80%), and the twelve runs still pass. Two
survivors in release 1.1's lines then got tests in ``test=pps_delay``:
``sec_read`` inverted (two ``TS_FRAC`` reads 1,000 cycles apart with no
``TS_SEC`` read between must agree, and a later ``TS_SEC`` read must latch
another fraction) and ``own_write`` inverted in the ``CH_ENABLE`` write
(reads of ``CH_ENABLE0`` and ``CH_ENABLE1`` after a write of all ones
elsewhere must leave them at 0): 28 of 30 (93.3%) and 16 of 20 (80%). Six
survivors, all in release 1.1's lines, stay open:

- time scale: ``product_pending`` stuck at 1 and inverted after
  ``product_start`` (line 137, two mutants); ``hb_ack`` and ``step_go``
  left without reset (line 79, two mutants);
- register file: ``hb_req`` stuck at 1 for ``unit_wdata`` and ``unit_addr``
  (line 169, two mutants).

No test was written for these; their causes were not analysed. Each
needs a run that tells the mutant from the design, or a proof that none
can.


At commit 08e99f1, with these tests, ``signoff run signoff/volans_eco1.toml
--only lock,design,bench,coverage`` passed (twelve runs, coverage as
before) and ``--only gatesim,mutants`` on R018's build passed: the bench
on the synthesized and final netlists (24 of 24) and the sign-off's own
draw (30 of 30, 19 of 20, the same lane-2 survivor as R020). The whole
sign-off was not run again at that commit; the design and layout are
those of R021.
