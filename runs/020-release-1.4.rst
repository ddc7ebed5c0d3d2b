..
   =============================================================================
   020-release-1.4.rst
   Release 1.4: sample-loss flag as a metal-only change on release 1.3
   =============================================================================

==================================
R029 to R033 Release 1.4 (change 3)
==================================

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
