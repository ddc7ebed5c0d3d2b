..
   =============================================================================
   014-release-attempt.rst
   Whole sign-off of the new layout from a clean checkout, with --release
   =============================================================================

=================================================
R014 Whole sign-off of the new layout, --release
=================================================

A clean clone of commit c43f5dd, with ``build/`` linked to an empty folder,
ran ``make signoff SIGNOFF_FLAGS=--release`` (8 threads), which built every
stage from synthesis, the views, the whole sign-off in ``func``, ``shift``
and ``capture``, the own checks and the scan checks.

Verdict: ``SIGNOFF FAIL volans (not signed off): 29 passed; failed: drc,
record; not applicable: frozen, levels, faults``. Both misses are listed in
``signoff/pending``.

- ``drc``: 3 of 4 items passed. One marker of ``TM2.bR`` at (752.72,
  1357.49) um: a signal wire on TopMetal2 (636.58 to 868.86 um, 2 um wide)
  runs 4.99 um from the 13.33 um VSS strap that joins the ring to a pad,
  where the rule asks 5.0 um beside a line wider than 2.5 um over a parallel
  run of more than 50 um. The router's rules do not hold it. Keep-out bands
  of 5 um along the 205 wide TopMetal2 supply lines during detailed routing
  (tried on this build's global route, not kept) left one Metal2 spacing
  violation and three antenna nets, so the fix is still open.
- ``record``: 15 of 17 items within 2% of ``runs/signoff.csv`` (R012, the
  old layout); the wire length (5.705e6 um against 6.165e6) and the excepted
  endpoints (4,015 against 4,019) moved with the new layout. A run with
  ``--record`` writes new figures only where every check passes.

Every other check passed, among them lvs (26 items), ir, power, slack (54),
electrical, crossings, gatesim, mutants, rebuilt and goals. Figures of the
run: setup +0.538 ns, hold +0.091 ns, power 48.23 mW, IR drop 0.64%,
utilization 55.9%, die 7,224,063 um2, wire length 5,705,381 um (TopMetal2
17,533 um).

Own and scan checks in the same target, all passed:

- ``PASS utilization: utilization 55.9%, target 56% (54% to 58%)``
- ``PASS clock_skew: skew 0.351 ns in func and 0.324 ns in capture over 10745 core-domain sinks, limit 0.60 ns``
- ``PASS insertion_delay: insertion delay 2.433 ns from u_pad_clk_core, limit 3.50 ns``
- ``PASS hold_buffer_area: hold buffers 1.27% of cell area, limit 10%``
- ``PASS shift_ir_drop: worst shift IR drop 1.82% of 1.2 V, limit 2%``
- ``PASS xprop_reset: 0 unknown of 5 outputs and 1096 registers 8 cycles after reset``
- ``PASS mbist_sim: BIST_STATUS 0x00000002, macro fails 0x0000 (none)``
- ``PASS global_route: 0 tracks over after the last of 4 routes (the first route left 1)``
- ``PASS chain_balance: 11018 flops in 8 chains, 1329 to 1423 long (6.6% under the longest, limit 10%)``
- ``PASS scan_shift_sim: 8 of 8 chains flushed in 1680 shift cycles``
- ``PASS scan_capture_sim: 20640 captured bits and 69658 loaded bits unloaded in 8 patterns, 0 mismatches``
