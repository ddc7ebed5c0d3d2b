..
   =============================================================================
   016-release-1.1.rst
   Release 1.1: the record and the release runs of the new layout
   =============================================================================

===========================================
R016 and R017 Record and release of 1.1
===========================================

Both runs were made on the clean build of run R015: a clean clone of commit
beb32d6, ``build/`` linked to an empty folder, every stage built from
synthesis with 8 threads.  The clone then took the later commits, which
change the own clock checks, ``signoff/pending``, ``runs/signoff.csv``,
documents and the tools' notes, so that neither run redid a stage of the
flow (each stage's stamp holds the content of its inputs).

1 R016, record
==============

At commit 7645172 (the clock checks that count an antenna diode as a load,
and ``signoff/pending`` empty), ``make signoff SIGNOFF_FLAGS=--record``
ended with exit 0 after 75 minutes::

   PASS  equiv        6 of 6 items passed, 309 s
   PASS  slack        54 of 54 items passed, 868 s
   PASS  ir           2 of 2 items passed, 1502 s
   PASS  lvs          26 of 26 items passed, 2204 s
   PASS  gatesim      22 of 22 items passed, 2542 s
   PASS  mutants      2 of 2 items passed, 2779 s
   PASS  drc          3 of 3 items passed, 3937 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS volans: 30 passed; not applicable: frozen, levels, faults, record

The run wrote ``runs/signoff.csv``, committed as 252f539.  The own and scan
checks of the same target all passed:

- ``PASS utilization: utilization 55.9%, target 56% (54% to 58%)``
- ``PASS clock_skew: skew 0.375 ns in func and 0.418 ns in capture over 10745 core-domain sinks, limit 0.60 ns``
- ``PASS insertion_delay: insertion delay 2.462 ns from u_pad_clk_core, limit 3.50 ns``
- ``PASS hold_buffer_area: hold buffers 1.23% of cell area, limit 10%``
- ``PASS shift_ir_drop: worst shift IR drop 1.81% of 1.2 V, limit 2%``
- ``PASS xprop_reset: 0 unknown of 5 outputs and 1096 registers 8 cycles after reset``
- ``PASS mbist_sim: BIST_STATUS 0x00000002, macro fails 0x0000 (none)``
- ``PASS global_route: 0 tracks over after the last of 4 routes (the first route left 2)``
- ``PASS chain_balance: 11018 flops in 8 chains, 1329 to 1423 long (6.6% under the longest, limit 10%)``
- ``PASS scan_shift_sim: 8 of 8 chains flushed in 1680 shift cycles``
- ``PASS scan_capture_sim: 20638 captured bits and 69658 loaded bits unloaded in 8 patterns, 0 mismatches``

2 Figures
=========

.. table:: Sign-off figures of R016, against release 1.0 (R011)

   ====================================  =========================  =========================
   Figure                                R011 (release 1.0)         R016
   ====================================  =========================  =========================
   Setup slack, worst mode and corner    +0.434 ns (func, slow)     +0.856 ns (capture, slow)
   Setup slack, func slow                +0.434 ns                  +0.941 ns
   Hold slack, worst mode and corner     +0.086 ns (fast)           +0.097 ns (func, fast)
   Power, workload                       48.26 mW                   48.15 mW
   IR drop, workload                     0.42%                      0.64% (7.74 mV)
   Synthesized cells                     61,177                     61,177
   Cell area after repair                1.280 mm2                  1.280 mm2
   Utilization                           55.9%                      55.9%
   Die area                              7,224,063 um2              7,224,063 um2
   Wire length                           6.17 m                     5.70 m
   Router violations / DRC markers       0 / 0                      0 / 0
   Coverage, lines / branches            97.4% / 95.2%              97.4% / 95.2%
   Mutants, all / control                100% / 100%                100% / 100%
   clock_skew_ns (every clock and mode)  0.709 ns                   0.706 ns
   Shift IR drop (own check)             1.23%                      1.81%
   Global route, last update             144 tracks over            0 tracks over
   ====================================  =========================  =========================

The sign-off's ``clock_skew_ns`` is taken per clock over every sink; the own
check's whole-chip line names scan_clk3 in capture at the slow corner
(0.763 ns by its own measure, from the BIST read pipe to the SPI's
``spi_miso`` flop behind the SPI branch mux).  The specification's skew,
over the core-domain sinks, is the own check's 0.375 ns in func and
0.418 ns in capture.

3 R017, release
===============

At commit 252f539 (with ``runs/signoff.csv`` of R016), ``make signoff
SIGNOFF_FLAGS=--release`` on the same build ended with exit 0 after 43
minutes::

   PASS  equiv        6 of 6 items passed, 582 s
   PASS  slack        54 of 54 items passed, 967 s
   PASS  ir           2 of 2 items passed, 1757 s
   PASS  drc          3 of 3 items passed, 1829 s
   PASS  lvs          26 of 26 items passed, 1866 s
   PASS  gatesim      22 of 22 items passed, 1959 s
   PASS  mutants      2 of 2 items passed, 2082 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS volans: 31 passed; not applicable: frozen, levels, faults

The report gives ``release: true``; ``signoff/pending`` was empty and no
[[fault]] is listed.  Its figures equal R016's (setup +0.856 ns, hold
+0.097 ns, power 48.15 mW, IR drop 0.64%, ``clock_skew_ns`` 0.706 ns), and
every own and scan check passed again with the lines of section 1.
Release 1.1 is commit 252f539; a clone of the repository shows no tag
for it.

4 Shift crossings
=================

``make shift-crossings`` on the extraction of R017 lists every shift path
between scan groups.  Over the scan data pins (``SCD``, the chain paths
through the lockup latches), the worst are:

.. table:: Chain crossings in shift, R010 and R017

   ======  ==========================  ==========================
   Corner  Setup, worst (ns)           Hold, worst (ns)
   ======  ==========================  ==========================
   slow    +12.474 (R010) / +12.057    +5.560 (R010) / +5.665
   fast    +13.794 (R010) / +13.772    +5.153 (R010) / +5.212
   ======  ==========================  ==========================

The R017 worst setup is scan_clk2 to scan_clk3 at
``u_core.gen_lane[7].u_lane.u_accumulators.early_i[8]$_DFF_P_/SCD``; the
worst hold at the fast corner is scan_clk1 to scan_clk0 at
``u_core.u_smpbuf.gen_tag[0].tag_q[3]$_DFF_P_/SCD``.
