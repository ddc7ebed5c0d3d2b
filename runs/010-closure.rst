..
   =============================================================================
   010-closure.rst
   Shift crossings, the 56% outline, routing channels and capture skew
   =============================================================================

===================================================================
R010 Shift crossings, the 56% outline, routing channels and capture
===================================================================

R010 is the first build of the chip after a review of R009 found four faults
in what had been signed off: the shift constraints never timed the chain
crossings between scan groups, the outline gave 54.5% utilization against
the specification's 56%, global routing always ended with overflow, and
the skew check left capture mode out. Each was mended at its cause before
this build (``make signoff SIGNOFF_FLAGS=--record``, 8 threads,
``build/signoff-full``).

1 Shift crossings
=================

The shift constraints bounded every path between two scan clocks by 20 ns
and removed its hold check, although the time scale, the filter's
measurement queue and the tag corrector shift in a neighbouring group's
chains. They now time every path between groups at the staggered edges,
setup and hold. Only the pins that ``scan_en`` deselects keep a bound of
one tester cycle, named by pin: the scan flops' D pins, the clock gates'
enables and the macros' inputs. A first version used false paths for them,
which the sign-off's crossing check failed (``no bound on the paths to
...advance_sample[0]$_DFF_P_/D and 256 more``) and which also removed their
hold checks inside each clock.

``make shift-crossings`` lists the worst path between each pair of scan
clocks from the sign-off's own extraction. The six crossings of the chains
are the only paths between groups that reach a scan input:

.. table:: Chain crossings in shift, R009 layout with the old constraints and R010

   ============================  =====================  =====================  =====================  =====================
   Launch to capture             Setup, R009 (ns)       Hold, R009             Setup, R010 slow/fast  Hold, R010 slow/fast
   ============================  =====================  =====================  =====================  =====================
   scan_clk0 to scan_clk1        18.742 (max delay)     not timed              12.474 / 13.842        6.230 / 5.460
   scan_clk1 to scan_clk0        18.539 (max delay)     not timed              12.630 / 14.013        6.170 / 5.331
   scan_clk1 to scan_clk2        18.903 (max delay)     not timed              12.834 / 14.026        5.935 / 5.306
   scan_clk2 to scan_clk1        18.935 (max delay)     not timed              13.035 / 14.099        5.851 / 5.280
   scan_clk2 to scan_clk3        18.746 (max delay)     not timed              12.492 / 13.794        6.311 / 5.538
   scan_clk3 to scan_clk2        18.198 (max delay)     not timed              13.342 / 14.233        5.560 / 5.153
   ============================  =====================  =====================  =====================  =====================

At R009 each of these paths was held only by the 20 ns maximum delay, at the
slow corner, and had no hold check. The new constraints on the R009 layout
gave 12.35 ns of setup and 5.19 ns of hold at the worst crossing. The hold
margin is the 5 ns between two group edges, since each crossing into a later
group passes a lockup latch that opens on the launching group's falling
edge, and each crossing into an earlier group is taken a quarter cycle
after its launch. Setup and hold of the lockup latches themselves (the path
from the launching flop into the latch) pass by 9.7 ns and 0.14 ns at the
fast corner on the R009 layout.

``scan-lockup-case`` takes the first lockup latch between two groups out of
the stitched design. The shift simulation then fails with exactly one chain
short::

   Chain 0: u_scan_lockup_0_2 taken out between u_core.u_smpbuf.block_count[19]$_DFFE_PN0P_ and u_core.u_meas.u_corrector.corrected[23]$_DFFE_PN0P_
   FAIL scan_shift_sim: 7 of 8 chains flushed in 1680 shift cycles

2 Outline
=========

Repair and the clock trees added 10.4% to the synthesized and swapped cells
at R007 (1.289 mm2 from 1.168 mm2). The outline took 15%, which gave
572 rows and 54.5%. It now takes 10%: the core is 1,800 x 2,101.68 um
(556 rows) and the die 2,541 x 2,843 um.

.. table:: Outline, R007 and R010

   ============================  ======================  ======================
   Figure                        R007                    R010
   ============================  ======================  ======================
   Core                          1,800 x 2,162.16 um     1,800 x 2,101.68 um
   Rows                          572                     556
   Die                           2,541 x 2,903 um        2,541 x 2,843 um
   Die area (goal 7,235,000)     7,376,523 um2           7,224,063 um2
   Cells after repair            1.289 mm2               1.280 mm2
   Utilization (target 56%)      54.5%                   55.9%
   ============================  ======================  ======================

A first try kept the central band at its R007 height and shrank the lane
bands to 223.7 and 181.8 um. The density map of R009 shows the central band
evenly at 55 to 65% and each lane band at 60 to 84% in its middle with
empty ends, so the lane bands went back to 240.4 and 195.3 um and the
central band gave up the height (973 um, from 1,033 um).

3 Global routing
================

At R009, 179 of the 325 tracks of overflow lay outside the core, beside
the west end of the north inner lane macro, where the core ring's via
stacks leave 3 to 7 tracks per cell edge. The nets there joined each lane's
macro to its own logic on the other side of the inner macro row: the placer
had put the logic of lanes 0 and 2 (and in the shrunk core also of lanes 4
and 6) on the far side of each other's macros. The west macros of both
inner rows now stand 60.48 um in from the core edge, and a blockage keeps
that end channel free of cells. The ideas were judged at global routing,
each from the same synthesis:

.. table:: Global route overflow of each floorplan

   ==========================================================  ==========  ============================================
   Floorplan                                                   Overflow    Where, and what followed
   ==========================================================  ==========  ============================================
   R009: core 2,162 um high, macros flush with the core edge   325         179 beside the north inner row's west end
   Core 2,101.68 um, lane bands 223.7 and 181.8 um             520         430 beside both inner rows' west ends
   Lane gates fenced in front of their macros, outer lanes     16,172      every crossing of the inner rows; given up
   Lane bands 240.4 and 195.3 um, end channels of 40.32 um     218         150 beside the north end, none south
   End channels of 60.48 um (this build)                       144         central channel, at macro pin-edge corners
   The same with the Metal2 reserve at 0.50 (not kept)         57          central channel
   Channel halo of 25 um on the central macros (not kept)      65          central channel
   End channels beside the sample buffers too (not kept)       283         around the sample buffers
   Core 1,860 um wide with the end channel (not kept)          111         central channel
   Channel held to 45% density (not kept)                      62          setup at global route fell to +0.25 ns
   ==========================================================  ==========  ============================================

Fences of each lane's cells in front of its macro (by name for flops and by
neighbours for gates) made it far worse, since the lanes' logic talks to
the central units more than to its macro. The end channels removed the
overflow outside the core. What is left (144 tracks on about 100 edges,
the tightest area at 97% of what detailed routing can fill) lies in the
central channel at the corners of the macros' pin edges, moved about with
each change and was not removed. Detailed routing ended with no violation.
The global route's overflow is therefore still open.

4 Skew in capture
=================

``clock_skew`` now measures the core-domain sinks in capture too, with the
four scan clocks from their pads and aligned edges, and holds them to the
same 0.6 ns. On the R009 layout it read 0.353 ns in func and 0.751 ns in
capture at the slow corner, because scan_clk1's tree arrived about 0.4 ns
before scan_clk3's. After the clock tree, delay cells behind the early scan
clocks' pads now align the centres of the four groups' arrivals at the slow
corner (one ``dlygate4sd1`` behind scan_clk1, two buffers behind scan_clk2).

.. table:: Skew over the 10,745 core-domain sinks, own check

   ============================  ==============  ==============
   Mode, slow corner             R009 layout     R010
   ============================  ==============  ==============
   func, clk_core                0.353 ns        0.361 ns
   capture, four scan clocks     0.751 ns        0.288 ns
   ============================  ==============  ==============

The sign-off's ``clock_skew_ns`` of 0.695 ns at R009 came from clk_core in
func at the slow corner, between the lockup latch ``u_scan_lockup_2_1``
(2.791 ns, the mean of its enable's early and late arrival less half a
period) and ``u_core.u_timescale.accumulator[60]`` (2.097 ns). Counting
flops alone it read 0.269 ns.

5 Sign-off
==========

The whole run (``build/signoff-full``) passed 29 checks and failed one::

   FAIL  antenna      0 of 1 items passed, 227 s
           fail nets: 1 nets break an antenna rule: net21407 on Metal4 at
           u_core.gen_lane[7].u_lane.u_state_ram.u_sram/A_BIST_ADDR[2]
           (ratio 228.83, at most 200.00)
   PASS  drc          3 of 3 items passed, 4130 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL volans (not signed off): 29 passed; failed: antenna

The router read 74.1 for the same pin, since it counts none of the macro
pin's own metal, while the sign-off adds the SRAM's internal Metal2 to the
pin's ratio. The post-route stage now puts an ``sg13g2_antennanp`` on that
pin's net just outside the macro's pin-edge halo (commit 390a7f5), and an
antenna check of the rebuilt layout passed. Run R011 is that layout.

Two causes were mended during this run's build. The flow's timer had read
the extraction at nominal capacitance at both corners, while the sign-off
reads 12% more at the slow corner and 12% less at the fast one: a lane path
that the post-route repair had left at +0.51 ns read +0.009 ns at sign-off.
The flow now scales the capacitance in the same way, and that path ended at
+0.434 ns. The shift bound on the D pins first covered every path into them,
and the early run on the placed design, whose chains are not stitched yet,
failed the blanket rule, so the bound now covers only paths from another
group's clock.

.. table:: Sign-off figures, R009 and R010

   ==============================  ============  ============
   Figure                          R009          R010
   ==============================  ============  ============
   Setup slack                     +0.271 ns     +0.434 ns
   Hold slack                      +0.078 ns     +0.086 ns
   Power, workload                 48.29 mW      48.26 mW
   IR drop                         0.42%         0.42%
   Cell area                       1.289 mm2     1.280 mm2
   Wire length                     6.04 m        6.17 m
   Exceptions / excepted ends      36 / 8,343    31 / 4,019
   clock_skew_ns                   0.695 ns      0.709 ns
   ==============================  ============  ============

The own checks and the scan checks all passed on the R010 layout:

::

   PASS utilization: utilization 55.9%, target 56% (54% to 58%)
   PASS clock_skew: skew 0.361 ns in func and 0.288 ns in capture over 10745 core-domain sinks, limit 0.60 ns
   PASS insertion_delay: insertion delay 2.502 ns from u_pad_clk_core, limit 3.50 ns
   PASS hold_buffer_area: hold buffers 0.88% of cell area, limit 10%
   PASS shift_ir_drop: worst shift IR drop 1.23% of 1.2 V, limit 2%
   PASS xprop_reset: 0 unknown of 5 outputs and 1096 registers 8 cycles after reset
   PASS mbist_sim: BIST_STATUS 0x00000002, macro fails 0x0000 (none)
   PASS chain_balance: 11018 flops in 8 chains, 1329 to 1423 long (6.6% under the longest, limit 10%)
   PASS scan_shift_sim: 8 of 8 chains flushed in 1680 shift cycles
   PASS scan_capture_sim: 20642 captured bits and 69658 loaded bits unloaded in 8 patterns, 0 mismatches

The second ``mbist_sim`` line is the final netlist's, which ``make signoff``
now runs as well. The sign-off's ``clock_skew_ns`` of 0.709 ns is
scan_clk0's over its own sinks in capture and shift at the slow corner,
between ``u_core.u_smpfe.u_fifo.entry[1][5]`` and the enable of
``u_scan_lockup_0_2``; in func it reads 0.706 ns for clk_core between
``u_core.u_regs.unit_addr[0]`` and the same latch.
