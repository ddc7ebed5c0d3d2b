..
   =============================================================================
   011-release.rst
   Release 1.0: clean build and sign-off with the release bars
   =============================================================================

=====================
R011 Release 1.0
=====================

R011 is the release build of Volans-TTE 1.0, commit 87ed191 (a clone
shows no tag for it). It was made in a clean clone whose ``build/`` was linked to an
empty folder. Every stage was built from synthesis at commit d98d263 with
8 threads, the clone then took commit 390a7f5 (the antenna diode on lane 7's
``A_BIST_ADDR[2]``), which redid the stages from detailed routing on, and
then the release commit. The commits after 390a7f5 change only documents,
the tools' notes and ``runs/signoff.csv``, so ``make signoff
SIGNOFF_FLAGS=--release`` at the release commit redid no stage, wrote the
views again and ran the sign-off with the release bars, the own checks, the
memory BIST simulation of the final netlist and the scan checks. Before the
release run, this layout's views equalled the committed ones byte for byte,
and its antenna check passed (``--only antenna,slack``).

1 Verdict
=========

``make signoff SIGNOFF_FLAGS=--release`` at 87ed191 ended with exit 0. The
sign-off (``build/signoff-full`` of the release build, 8 cores, 39 minutes)
read::

   PASS  antenna      1 of 1 items passed, 138 s
   PASS  equiv        6 of 6 items passed, 435 s
   PASS  slack        54 of 54 items passed, 1018 s
   PASS  gatesim      22 of 22 items passed, 2007 s
   PASS  mutants      2 of 2 items passed, 2218 s
   PASS  lvs          26 of 26 items passed, 2276 s
   PASS  drc          3 of 3 items passed, 2354 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS volans: 31 passed; not applicable: frozen, levels, faults

The report gives ``release: true``. ``signoff/pending`` was empty, and no
[[fault]] is listed, so ``faults`` had nothing to judge. The first attempt
passed ``--release --record`` together, which the sign-off refuses
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``); it was stopped and run again with ``--release``
alone.

2 Figures
=========

.. table:: Sign-off figures of R011

   ==============================  =====================
   Figure                          R011
   ==============================  =====================
   Setup slack, worst mode         +0.434 ns (func, slow)
   Hold slack, worst mode          +0.086 ns (fast)
   Power, workload                 48.26 mW
   IR drop, workload               0.42%
   Synthesized cells               61,177
   Cell area after repair          1.280 mm2
   Utilization                     55.9%
   Die area                        7,224,063 um2
   Wire length                     6.17 m
   Coverage, lines / branches      97.4% / 95.2%
   Mutants, all / control          100% / 100%
   DRC markers counted             0
   clock_skew_ns                   0.709 ns
   ==============================  =====================

Every figure equals the one that R010 recorded, or lies within the record's
2%: the antenna diode moved only the cell area (by 5.4 um2) and the wire
length (by 24 um).

3 Own checks and scan checks
============================

The same target ran the own checks and the scan checks on the release
layout and its final netlist::

   PASS utilization: utilization 55.9%, target 56% (54% to 58%)
   PASS clock_skew: skew 0.361 ns in func and 0.288 ns in capture over 10745 core-domain sinks, limit 0.60 ns
   PASS insertion_delay: insertion delay 2.502 ns from u_pad_clk_core, limit 3.50 ns
   PASS hold_buffer_area: hold buffers 0.88% of cell area, limit 10%
   PASS shift_ir_drop: worst shift IR drop 1.23% of 1.2 V, limit 2%
   PASS xprop_reset: 0 unknown of 5 outputs and 1096 registers 8 cycles after reset
   PASS mbist_sim: BIST_STATUS 0x00000002, macro fails 0x0000 (none)
   PASS mbist_sim: BIST_STATUS 0x00000002, macro fails 0x0000 (none)
   PASS chain_balance: 11018 flops in 8 chains, 1329 to 1423 long (6.6% under the longest, limit 10%)
   PASS scan_shift_sim: 8 of 8 chains flushed in 1680 shift cycles
   PASS scan_capture_sim: 20642 captured bits and 69658 loaded bits unloaded in 8 patterns, 0 mismatches

The first ``mbist_sim`` ran on the synthesized netlist and the second on the
final netlist. The shift and capture simulations ran on the final netlist.

4 Hand-off views
================

``make views`` wrote these into ``build/volans/views/`` of the release
build. The LEF and the three Liberty models are committed in ``views/``, and
the sign-off's ``rebuilt`` check found them equal to the ones just built.

.. table:: Hand-off views of R011

   ====================================  ==============================================
   File                                  Content
   ====================================  ==============================================
   ``volans.gds``                        GDS with seal ring and metal fill
   ``volans.v``, ``volans_physical.v``   Netlist without and with the physical cells
   ``volans_{nom,max,min}.spef``         Extraction at the nominal, maximum, minimum RC
   ``volans_{func,shift,capture}.sdc``   Constraints of each mode as the sign-off reads
   ``volans.lef``                        LEF abstract of the die
   ``volans_{slow,typ,fast}*.lib``       Liberty models, one corner a session
   ``volans_pads.txt``                   Pad map
   ``volans_chains.txt``                 Chain map
   ``timing_{func,shift}_*.rpt``         Setup and hold at slow and fast
   ``ir_{func,shift}.rpt``               Static IR drop of both modes
   ====================================  ==============================================

The summary lines of the timing and IR reports of R011:

::

   timing_func_slow_1p08V_125C.rpt: setup worst 0.437 ns total 0.000 ns, hold worst 0.285 ns total 0.000 ns
   timing_func_fast_1p32V_m40C.rpt: setup worst 3.087 ns total 0.000 ns, hold worst 0.086 ns total 0.000 ns
   timing_shift_slow_1p08V_125C.rpt: setup worst 3.772 ns total 0.000 ns, hold worst 0.285 ns total 0.000 ns
   timing_shift_fast_1p32V_m40C.rpt: setup worst 3.842 ns total 0.000 ns, hold worst 0.086 ns total 0.000 ns
   ir_func.rpt: mode func: worst drop 6.54 mV, 0.54% of 1.20 V, at 60.36 mW
   ir_shift.rpt: mode shift: worst drop 15.95 mV, 1.33% of 1.20 V, at 172.04 mW

5 Not run, and open
===================

- The release run compared its figures with ``runs/signoff.csv``, which
  run R010 wrote with ``--record`` on a build of the same flow without the
  antenna diode, and found them within 2%. The sign-off does not allow
  ``--record`` together with ``--release``, so a second whole run on the
  release build, R012 (``signoff run signoff/volans.toml --record``,
  ``build/signoff-record``), recorded the figures and ended in
  ``SIGNOFF PASS volans: 30 passed; not applicable: frozen, levels, faults,
  record``. Its ``runs/signoff.csv`` is committed after the release.
- The global route ends with 144 tracks of overflow in the central channel
  (R010, section 3), which detailed routing clears with no violation.
- The epoch-to-tag delay is not seen at the pins. The bench checks that
  every tag holds its epoch's own sample, and RTL assertions hold the delay
  to six cycles.
- The views' timing reports cover ``func`` and ``shift`` at the slow and
  fast corners only; the sign-off timed every mode at all three corners.
- CI ran on each landing, not on this build.
