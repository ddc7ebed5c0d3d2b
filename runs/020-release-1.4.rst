..
   =============================================================================
   020-release-1.4.rst
   Release 1.4: sample-loss flag as a metal-only change on release 1.3
   =============================================================================

===================================
R029 to R034 Release 1.4 (change 3)
===================================

All runs below were made with 8 threads in a clone whose ``build/`` held
the release build of R023 to R027 (releases 1.1 to 1.3), so release 1.3's
final database, netlist and chain map are those of R027. No run of this
record started from an empty build.

1 R029, patch of change 3
=========================

The change's RTL patch was synthesized with release 1.3's script: 62,129
cells and 11,085 registers, three more than release 1.3 (the sample-loss
flag and the two synchronizer stages). The equivalence tool compares the
new netlist with release 1.3's synthesized one::

   points that differ ... (1): u_core.u_regs.hb_rdata[16]$_DFFE_PN0P_:data
   registers without partner (none found): candidate u_core.u_regs.u_loss_sync.q,
       candidate u_core.u_regs.u_loss_sync.stage, candidate u_core.u_smpfe.loss
   2 points rest on registers without partner and were not compared in full

The patch script (``make build/volans_eco3/patch/mapped.v``) takes the
changed points as ``hb_rdata[16]``, ``hb_rdata[5]`` and ``irq_status[1]``
(the last two read an added register) and proves one term for each on
release 1.3's final netlist, with the spares left out::

   changed u_core.u_regs.hb_rdata[16]$_DFFE_PN0P_
     new = old | (_037773_ & !_020831_)
     enters at eco2__098425_/C (depth 9 of 18, 10, 9)
   changed u_core.u_regs.hb_rdata[5]$_DFFE_PN0P_
     new = old | (_038184_ & !_020831_ & u_core.u_regs.u_loss_sync.q)
     enters at eco1__100335_/A (depth 16 of 16, 17)
   changed u_core.u_regs.irq_status[1]$_DFF_PN0_
     new = old | (u_core.u_regs.u_loss_sync.q)
     enters at _096214_/B (depth 1 of 16, 1, 1)
   copied gates 8, cone inputs 13, nets reused 0
     _010042_: (!_011465_) in place of 7 gates
   gates after conjunctions 1

Before the terms, a copy of the whole new cones (``cone_patch.py``, as for
changes 1 and 2) gave 98 gates in 22 cell types, since the new
synthesis of the read multiplexer shares few nets with release 1.3's.
Synthesis maps the patch module onto the spare types: 11 cells (4
inverters, 4 ``NOR2``, 2 ``A21O``, one ``NAND2``). The first version of the
RTL patch, with a toggle of five flops, was replaced before any layout run
after the design review (R38, R40).

2 R030, the stage
=================

The goals (``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` 0, ``nets_rerouted`` 200) and the frozen items were set
before the stage's first run and were not raised. The frozen layers were
first planned as Via3 to TopMetal2 (routing on Metal1 to Metal3); the table
below shows why the plan moved to TopVia1 to TopMetal2.

.. table:: Runs of the stage

   ====  ===================================================  ==========  =================================
   Run   Change                                               Router      Outcome
   ====  ===================================================  ==========  =================================
   a     first edits                                          --          stopped: spares are dont_touch
   b     held wires, Metal1 to Metal3                         7 left      stopped: odd special-wire shapes
                                                                          at the DEF writer
   c     held wires released where the router names them      1 left      frozen Via3 to Metal5 changed: 13
                                                                          touched nets had Metal4 or Metal5
   d     Metal1 to Metal5 (run c's frozen failure)            0           setup -0.190 ns at
                                                                          ``hb_rdata[16]``, fanout 9 on a
                                                                          scan enable net
   e     terms at the NAND gate's shallowest input, scan      1 left      stopped (ECO-0048) at the flop of
         enables with room                                                cluster 10
   f     flop of cluster 10 passed over, siblings pull        1 left      stopped: the Q pin of
         flops                                                            ``spare_15_flop0`` by VDD
   g     held nets at the used spares' pins released first    0           own clock skew 0.903 ns: a used
                                                                          flop took an upper tree net
   h     flops take true leaves by their nearest load         0           passed the quick sign-off and
                                                                          the skew check
   ====  ===================================================  ==========  =================================

Run d's miss was the term's ``A21O`` after ``hb_rdata[16]``'s NAND3 (9.76
ns arrival, then 0.53 ns through the ``A21O`` into a 49 fF route). Moving
the term to the NAND3's shallowest input keeps the latest path as it was.
Run g's skew came from ``spare_21_flop0`` on ``clknet_leaf_1__000804_``,
which also drives buffers of the tree, so its clock arrived at 1.819 ns
against 2.09 to 2.45 ns for every other sink. Run h takes only nets that
drive register clock pins alone.

Run h touched 46 nets (the patch's nets, the taps, the used spares' tie
nets, three clock leaves, three reset and three scan enable nets, the
chain nets and the three entry nets of the terms) and released 24 held
nets at the used spares' pins, all within Metal1 to Metal5 and none a
clock net. Detailed routing ended with no violation, and the check of the
stage found no cell created, moved or resized.

3 R031, record of release 1.4
=============================

At commit 71b7684 (run h's layout, its views committed under
``views/eco3/``), ``signoff run signoff/volans_eco3.toml -j 8 --record``
ended in SIGNOFF PASS after 66 minutes, with the kit's extra DRC rules::

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  bench        21 of 21 items passed, 40 s
   PASS  crossings    14 of 14 items passed, 171 s
   PASS  coverage     3 of 3 items passed, 283 s
   PASS  frozen       11 of 11 items passed, 373 s
           note: clock_tree: frozen.except allows 3 changes
   PASS  equiv        6 of 6 items passed, 800 s
   PASS  slack        54 of 54 items passed, 932 s
   PASS  lvs          26 of 26 items passed, 1939 s
   PASS  gatesim      24 of 24 items passed, 2286 s
   PASS  mutants      2 of 2 items passed, 2552 s
           note: survivor 8 (all): volans_lane_swap.sv:97: u_core.gen_lane[2].u_lane.u_swap.pass is never reset
           note: survivor 108 (control): volans_lane.sv:140: u_core.gen_lane[2].u_lane.u_swap.load_valid stuck at 1
   PASS  drc          3 of 3 items passed, 3934 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS volans_eco3: 31 passed; not applicable: levels, faults, record

The frozen table compared the final DEF with release 1.3's: base layers
(every cell, fill included, in its place), outline, pins, pin order, ports,
clock tree with the three used flops as new sinks, and the layers TopVia1,
TopMetal1, TopVia2 and TopMetal2, all unchanged. The sign-off counts 0 cells
added, removed, moved or resized and 69 nets rerouted (goal 200). The
mutant draw's second survivor is the one proven equivalent under the
lane model (R033); the first, ``pass`` of lane 2's swap without reset, is
new to this draw and was not analysed.

.. table:: Release 1.4 against release 1.3 (R026 and R031)

   =========================================  ===============  ===============
   Figure                                     Release 1.3      Release 1.4
   =========================================  ===============  ===============
   Setup, worst (func, slow)                  +0.175 ns        +0.157 ns
   Setup, capture (slow)                      +0.852 ns        +0.852 ns
   Hold, worst (fast)                         +0.098 ns        +0.096 ns
   Power, workload                            48.68 mW         48.71 mW
   Synthesized cells (sign-off's count)       62,059           62,085
   Crossings                                  471              472
   Cells added / removed / moved / resized    724 / 49 / 0     0 / 0 / 0 / 0
   Nets rerouted                              759              69
   Mutants, all / control                     100% / 95%       96.7% / 95%
   Coverage, lines / branches                 97.5% / 95.3%    97.5% / 95.4%
   Clock skew, func / capture (own check)     0.359 / 0.402    0.362 / 0.405
   Insertion delay (own check)                2.450 ns         2.453 ns
   Shift IR drop (own check)                  1.83%            1.83%
   Chains, flops and spread                   11,082, 6.6%     11,085, 6.7%
   Shift crossings, setup slow / hold fast    +11.941 / 5.217  +11.938 / 5.218
   =========================================  ===============  ===============

The worst paths of each mode (from the sign-off's timing reports)::

   func    slow setup +0.157  u_timescale.accumulator[33] -> u_timescale.pps_level
   func    slow hold  +0.307  u_smpbuf.wr_sample[0] -> u_smpbuf.u_ram_a.u_sram
   func    fast setup +3.051  u_scan_lockup_6_2 -> gen_lane[7].u_accumulators.early_i[8]
   func    fast hold  +0.096  u_meas.gen_tag[7].tag_q[52] -> u_meas.gen_tag[6].tag_q[52]
   shift   slow setup +3.413  u_regs.unit_sel[7] -> scan_out[7]
   shift   slow hold  +0.314  gen_lane[2].word_nibbles[8] -> gen_lane[3].advance_sample[0]
   shift   fast setup +4.125  scan_in[6] -> u_spi.spi_miso
   shift   fast hold  +0.096  u_meas.gen_tag[7].tag_q[52] -> u_meas.gen_tag[6].tag_q[52]
   capture slow setup +0.852  scan_en -> u_spi.spi_miso (recovery)
   capture slow hold  +0.314  gen_lane[2].word_nibbles[8] -> gen_lane[3].advance_sample[0]
   capture fast setup +2.522  scan_en -> u_spi.spi_miso (recovery)
   capture fast hold  +0.096  u_meas.gen_tag[7].tag_q[52] -> u_meas.gen_tag[6].tag_q[52]

None of them starts or ends at a changed register or a used spare. Whether
the worst setup path of release 1.3 (+0.175 ns) is the same path was not
compared.

The used spares and the lengths of the new nets, summed from the final
DEF's wire segments (approximate):

.. table:: Used spares and their nets

   ==================  ====  =======  ==========================================  ==========
   Spare               Type  Cluster  Output net                                  Length um
   ==================  ====  =======  ==========================================  ==========
   ``spare_4_flop0``   flop  4        ``eco3_i2`` (flag to stage and next state)  1,463
   ``spare_10_aoi0``   A21O  10       ``eco3_d2`` (flag's data input)             524
   ``spare_4_inv0``    INV   4        ``eco3__07_``                               502
   ``spare_15_flop0``  flop  15       ``eco3_i3`` (first stage to second)         589
   ``spare_21_flop0``  flop  21       ``eco3_i8`` (``loss_sync``)                 361
   ``spare_14_aoi0``   A21O  14       ``eco3_r0`` (NAND3 input of bit 16)         156
   ``spare_21_nor0``   NOR2  21       ``eco3_r1`` (NAND2 input of bit 5)          67
   ``spare_40_nor1``   NOR2  40       ``eco3_r2`` (NAND3 input of the IRQ bit)    242
   ``spare_21_inv0``   INV   21       ``eco3__02_``                               252
   ``spare_21_inv1``   INV   21       ``eco3__01_``                               33
   ``spare_21_nand0``  NAND  21       ``eco3__03_``                               6
   ``spare_14_inv1``   INV   14       ``eco3__04_``                               3
   ``spare_14_nor0``   NOR2  14       ``eco3__05_``                               20
   ``spare_21_nor1``   NOR2  21       ``eco3__06_``                               11
   ==================  ====  =======  ==========================================  ==========

4 R032, own and scan checks of release 1.4
==========================================

``make -k eco3-checks`` on run h's layout passed every part::

   PASS utilization: utilization 56.5%, target 56% (54% to 58%)
   PASS clock_skew: skew 0.362 ns in func and 0.405 ns in capture over 10811 core-domain sinks, limit 0.60 ns
   PASS insertion_delay: insertion delay 2.453 ns from u_pad_clk_core, limit 3.50 ns
   PASS hold_buffer_area: hold buffers 1.21% of cell area, limit 10%
   PASS shift_ir_drop: worst shift IR drop 1.83% of 1.2 V, limit 2%
   PASS xprop_reset: 0 unknown of 5 outputs and 1162 registers 8 cycles after reset
   PASS mbist_sim: BIST_STATUS 0x00000002, macro fails 0x0000 (none)
   PASS chain_balance: 11085 flops in 8 chains, 1329 to 1425 long (6.7% under the longest, limit 10%)
   PASS scan_shift_sim: 8 of 8 chains flushed in 1682 shift cycles, 12 macros idle at all 20184 of their clock edges
   PASS scan_capture_sim: 20772 captured bits and 69601 loaded bits unloaded in 8 patterns, 0 mismatches,
        12 macros idle at all 154032 of their clock edges
   PASS scan_exit_bist_sim: exit order stated, 33 guard, controller and synchronizer flops loaded with 1,
        BIST_STATUS 0x00000002, ERROR 0x00000000, no access beside a change of A_BIST_EN in 12 macros

The last line is printed for release 1.3's final netlist and again for
release 1.4's; the same simulation with ``rst_n`` high at the exit
(``scan-exit-bist-case``) fails as it must, with 12 of 12 macros breaking
the ``A_BIST_EN`` rule at 12 edges (Design Review R31).

The sample-loss run (``test=sample_reset``) of the new bench on the three
versions gives::

   release 1.4, final netlist      run sample_reset: 0 errors, 389164 core cycles   BENCH PASS
                                   clock stop of 24 sample periods: ... host_irq rises at cycle 257733
                                   clock stop of 15 sample periods: first drop at cycle 382127,
                                   host_irq rises at cycle 382131
   release 1.3, final netlist      run sample_reset: 9 errors, 388344 core cycles
   release 1.3, RTL                run sample_reset: 9 errors, 388344 core cycles

On release 1.3 every failed check is a sample-loss check and no other
fails (``eco3-bench-old``, ``eco3-bench-old-gates``), for example::

   CHECK FAIL (cycle 462): CONFIG of revision 3, which has SMP_LOSS reads 00023008, expected 00033008
   CHECK FAIL (cycle 257789): clock stop of 24 sample periods: host_irq still low 60 cycles after the restart
   CHECK FAIL (cycle 382939): single drop: ERROR.SMP_LOSS after a W1C of every bit reads 00000000, expected 00000020

The sign-off's ``gatesim`` runs the whole bench, this run included, on
release 1.4's final netlist (R031).

5 R033, bench, mutants and proofs
=================================

The bench patch of change 3 adds the sample-loss checks to
``test=sample_reset`` and makes the bench's class code lighter to build
(package wrappers of shared static methods, one method for the model's
pass instead of 48 unrolled copies, a shallow copy of the model). The
generated C++ shrank from 15.0 MB to 9.9 MB, and the sign-off's bench check
(``--only lock,design,bench`` with 3 threads beside other jobs) took 26.9 to
29.5 s in three runs against 34.1 to 35.9 s in five runs before (limit
40 s), with every run's log otherwise unchanged. Inside R031, beside the
sign-off's other checks on 8 threads, it took 40 s and passed. The test-mode runs
below drive the scan clocks, which the sign-off's bench check refuses for
clocks that the design declares without a period, so they run in the
project's own target (``make eco3-mutant-tests``) on a copy with
``eco/volans_eco3_testmode_bench.patch`` and not in the sign-off's bench.

.. table:: Mutant tests (``make eco3-mutant-tests``)

   ================================  ====================  ==============================================
   Mutant                            Run                   First failed check on the mutant
   ================================  ====================  ==============================================
   time scale ``hb_ack`` unreset     ``scan_reset``        ``TS_STEP_FRAC`` written in capture mode after
                                                           a reset reads 00000000, expected 40000000
   time scale ``step_go`` unreset    ``scan_reset``        ``FILT_PHASE`` after a reset in capture mode
                                                           reads c0000000, expected 00000000
   front end reset tied to 1         ``scan_reset``        ``ERROR`` reads 00000020, expected 0
   ``FILT_CTRL`` interval bit 1      ``filter_ctrl``       ``FILT_CTRL`` reads 0000001f, expected 0000001d
   sample buffer ``step_seen``       ``block_start_step``  record 0 of block 0 valid after a host step at
                                                           the block's start
   sample buffer ``block_step[1]``   ``block_step``        record of block 1 sample 300
   lane 1 ``lost``                   ``record_release``    ``ERROR.RECORD_OVERRUN`` reads 00000003
   lane 2 ``since_record[2]``        ``dump_interval``     1 records read that the model did not give
   ================================  ====================  ==============================================

Every run passes on the unmutated 1.4 sources (``bist_cut`` too, the test
of Design Review R30: ``BIST_STATUS`` 0x00000002 after a run cut by test
mode, a reset and a second run). The sign-off draws mutants from a seed and
cannot name one, so these mutants are hand-made patches in
``tests/cases/mutants/``, rebuilt from the draws' ``mutants.csv`` lines
(file, line and cell); three were rebuilt from their description alone.

The four mutants argued equivalent in release 1.3's record now have
k-induction proofs (``make eco3-proofs``, sby with yices), and each proof's
target fails on a mutant that is not equivalent (``make eco3-proof-case``):

.. list-table:: Proofs
   :header-rows: 1

   * - Mutant
     - Proof
     - Scope and assumptions
   * - ``product_pending`` stuck at 1
     - ``timescale_pending``
     - time scale and multiplier, every input free
   * - ``hb_req`` stuck at 1 in the ``unit_wdata`` load
     - ``regfile_request``
     - register file, every input free: equal outside ST_IDLE, no select
       and no own write in ST_IDLE; assumed (U): every unit ignores the
       two registers while unselected
   * - ``hb_req`` stuck at 1 in the ``unit_addr`` load
     - ``regfile_request``
     - as above
   * - lane 2 ``load_valid`` stuck at 1 in ``load_early``
     - ``lane_early``
     - lane with swap, accumulators, record and code generator, functional
       mode, the state macro abstract, registers without reset alike at
       power-up

The two ``hb_req`` mutants therefore stand proven under assumption U only,
and the lane mutant under its model of the macro.

6 R034, release run of change 3
===============================

On the same build, at commit 498a637 (documents only after 71b7684),
``signoff run signoff/volans_eco3.toml -j 12 --release`` ended in SIGNOFF
PASS after 39 minutes, with the release bars (``release: true``) and the
figures of R031 in the record (17 of 17 within their bounds)::

   PASS  frozen       11 of 11 items passed, 367 s
   PASS  slack        54 of 54 items passed, 935 s
   PASS  mutants      2 of 2 items passed, 1312 s
   PASS  drc          3 of 3 items passed, 1865 s
   PASS  lvs          26 of 26 items passed, 1963 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS volans_eco3: 32 passed; not applicable: levels, faults

7 Not run
=========

- No single ``make signoff SIGNOFF_FLAGS=--release`` from an empty build
  has run releases 1.1 to 1.4 at one commit. R031 and R034 ran on the
  build of R023 to R027, whose release 1.3 database is that of R027.
- The test-mode runs are not part of the sign-off's bench (scan clocks
  declared without a period), and the hb_req proofs rest on assumption U.
- The new survivor of the sign-off's draw (lane 2's ``pass`` without reset)
  has no test and no proof.
