..
   =============================================================================
   022-release-1.5-empty-build.rst
   Release 1.5 from an empty build, change 3's runs and proofs, synchronizers
   =============================================================================

===================================================
R039 to R041 Release 1.5 from an empty build (1.5)
===================================================

All runs below were made on this machine with 8 threads, each clone with a
``build/`` of its own that started empty.

1 R039, change 3's test-mode runs and proofs
============================================

At commit dbdb8b0 (documents only after 7a96e11), in a clone whose build
started empty, ``make eco3-mutant-tests``, ``make eco3-proofs`` and ``make
eco3-proof-case`` passed in 9 minutes. Every hand-made mutant fails its
named run, and the runs pass on release 1.4's sources, the R30 test
(``bist_cut``) among them::

   PASS filter_interval_bit1: test=filter_ctrl fails on the mutant, CHECK FAIL at 6798.1 ns (cycle 799)
   PASS lane1_lost_release: test=record_release fails on the mutant, CHECK FAIL at 333372.2 ns (cycle 39174)
   PASS lane2_since_record_bit2: test=dump_interval fails on the mutant, CHECK FAIL at 562243.3 ns (cycle 66069)
   PASS smpbuf_block_step1: test=block_step fails on the mutant, CHECK FAIL at 612750.3 ns (cycle 72004)
   PASS smpbuf_step_seen_start: test=block_start_step fails on the mutant, CHECK FAIL at 610097.5 ns (cycle 70934)
   PASS smpfe_reset_tied: test=scan_reset fails on the mutant, CHECK FAIL at 27144.1 ns (cycle 1531)
   PASS timescale_hb_ack_unreset: test=scan_reset fails on the mutant, CHECK FAIL at 10681.5 ns (cycle 470)
   PASS timescale_step_go_unreset: test=scan_reset fails on the mutant, CHECK FAIL at 14346.5 ns (cycle 901)

At commit 4c8722c the proofs gained ``lane_pass``, for the survivor of the
sign-off's draw on release 1.4 that R031 left unanalysed: lane 2's swap
sequencer's ``pass`` register without chip reset. The miter compares lane 2
with a copy whose swap has the mutant, from the chip reset with later chip
resets free, by k-induction at depth 5. It asserts that a differing pass
number leaves the lane quiet (no channel on, nothing to save, no sample in
the pipeline, an empty record slot), that a differing next pass is never
loaded or saved, and that every output, the macro ports and the record
word while the slot is full stay alike. Its assumptions are those of
``lane_early`` and one more: the measurement unit uses a lane's record
word only from a full slot (``tests/formal/lane_pass.sv``). A case with the
swap address's pass number and next pass exchanged must fail it, and does,
at the base case (step 3). ``make eco3-proofs eco3-proof-case`` in 76 s::

   timescale_pending_set: PASS        timescale_pending_inverted: FAIL (must fail)
   regfile_wdata_request: PASS        regfile_wdata_unloaded: FAIL (must fail)
   regfile_addr_request: PASS         lane2_chctrl_load_valid: FAIL (must fail)
   lane2_early_load_valid: PASS       lane2_swap_slot_swapped: FAIL (must fail)
   lane2_swap_pass_unreset: PASS

A probe toward the ``hb_req`` proofs' assumption U (every unit ignores
``unit_addr`` and ``unit_wdata`` while unselected) compared each unit with
a copy whose host address and data are free while it is neither selected
nor acknowledging. It proved the time scale and the BIST controller in
seconds. The delay table of the clock filter reads the host address in the
cycle after the request, so U holds there only with the register file's
handshake (the select held until the acknowledge); the measurement unit's
ring address register loads the host offset in every cycle, which reaches
the ring only with its enable, and that unit's induction was undecided
after 30 minutes. The lane and the sample buffer were not settled. The
probe was not committed, and U stays an assumption.

2 R040, synchronizers
=====================

At commit 3d74e1a, the synchronizer check (``scripts/checks/sync_mtbf.tcl``)
on R041's layout of release 1.5, with change 3's spare map::

   clock    t_r (ns)   f (MHz)  log10 years  synchronizer
   clk_core    7.236   117.509         49.2  u_core.u_clkrst.u_core_rst.stage
   smp_clk    60.141    16.369        509.6  u_core.u_clkrst.u_smp_rst.stage
   clk_core    6.819   117.509         45.6  u_core.u_regs.u_loss_sync.stage
   smp_clk    60.150    16.369        509.7  u_core.u_smpfe.u_fifo.gen_sync\[0\].u_rptr_sync.stage
   clk_core    7.547   117.509         51.9  u_core.u_smpfe.u_fifo.gen_sync\[0\].u_wptr_sync.stage
   ...        (the other four pointer bits alike: 60.141 to 60.154 ns and 7.533 to 7.575 ns)
   spi_sclk   49.062    20.000        413.3  u_core.u_spi.u_ack_sync.stage
   clk_core    7.564   117.509         52.1  u_core.u_spi.u_cs_sync.stage
   clk_core    7.601   117.509         52.4  u_core.u_spi.u_rd_sync.stage
   clk_core    7.564   117.509         52.1  u_core.u_spi.u_wr_sync.stage
   PASS sync_mtbf: synchronizers 17, least MTBF 10^45.6 years (u_core.u_regs.u_loss_sync.stage,
        t_r 6.819 ns), limit 10^9 years

The sample-loss synchronizer, whose stages stand in two spare clusters
468 um apart, has the least resolution time, 6.819 ns, above the 6 ns that
Design Specification 15.2 had estimated. Without the spare map the check
fails on ``spare_15_flop0``, a used spare flop that it cannot name; on its
self-test case (two buffers on long wires between the stages) it fails at
0.518 ns. Release 1.1's layout has 16 synchronizers, the least at 7.243 ns.

3 R041, ``make signoff`` from an empty build
============================================

At commit 349f153 (documents and a comment of the sign-off configuration
after 7a96e11), in a fresh clone whose ``build/`` was an empty folder,
``make signoff SIGNOFF_FLAGS=--release`` built releases 1.1 to 1.5 stage by
stage, signed off release 1.5 and ran its own checks, and ended with status
0 after 1 hour 40 minutes. The sign-off ended in SIGNOFF PASS::

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  bench        21 of 21 items passed, 58 s
   PASS  crossings    14 of 14 items passed, 240 s
   PASS  equiv        6 of 6 items passed, 280 s
   PASS  frozen       7 of 7 items passed, 449 s
   PASS  slack        54 of 54 items passed, 1030 s
   PASS  ir           2 of 2 items passed, 1628 s
   PASS  rtl          7 of 7 items passed, 1935 s
   PASS  gatesim      24 of 24 items passed, 2211 s
   PASS  mutants      2 of 2 items passed, 2362 s
           note: survivor 108 (control): volans_lane.sv:140: u_core.gen_lane[2].u_lane.u_swap.load_valid stuck at 1
   PASS  lvs          26 of 26 items passed, 2507 s
   PASS  drc          3 of 3 items passed, 2815 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS volans_eco4: 32 passed; not applicable: levels, faults

Its report holds ``release: true`` and every figure of R038 unchanged but
the bench's ``rtl_simulation_s`` (34.8 s against 36.3 s). The layouts of
releases 1.1, 1.4 and 1.5 have the same DEF as the build of R035 to R038,
and release 1.5's GDS is the same once its date stamps are set aside. The
shift crossings and every own, scan and change check of ``make
eco4-checks`` passed with R037's figures (utilization 56.7%, skew
0.361/0.404 ns, insertion 2.452 ns, shift IR 1.84%, chains 1,345 to 1,426),
and the change's tests failed on release 1.4 (12 and 17 checks) and passed
on release 1.5, as in R037. The survivor of the draw is the one proven
equivalent under the lane model (R033, R039).

The synchronizer check was added after 349f153 and is not part of this
run's ``make eco4-checks``; R040 ran it on this run's layout.
