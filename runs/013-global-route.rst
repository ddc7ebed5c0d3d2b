..
   =============================================================================
   013-global-route.rst
   The global route's overflow: causes, floorplans judged, and the layout
   =============================================================================

=======================================
R013 Global route overflow, 144 to 0
=======================================

R010 and the release R011 ended global routing with 144 tracks of overflow
on the first route and 97 after the repairs, at the corners of the central
macros and in the inner rows' gap. This run looked for the causes in the
placement, the congestion reports and the route guides, judged each change
at global route from the same synthesis (the flow to global route takes
under a minute at 8 threads), and built the layouts of commits 71b3447 and
45a1325 to GDS with ``make final``. The global route of 45a1325 ends with
no gcell edge over its adjusted capacity: the first route leaves one track
over, which the route update after timing repair removes, before detailed
routing starts.

1 Causes
========

**Lanes on the far side of their macros.** At R010 the lane macros stood in
lane order (lane ``n`` in row ``n / 2``, even lanes west), and global
placement put the logic of lanes 0, 2, 4 and 6 on the far side of a macro
row from their own macro's pin edge. Their memory wires, some 150 a lane,
went round the rows' ends and through the inner rows' gap. The bands hold
these shares of each lane's 849 registers (R010 layout):

.. table:: Where each lane's registers lay, R010 and this layout

   ====  ==================  =============================  ==================  ====================================
   Lane  R010 slot           R010 registers                 New slot            New registers
   ====  ==================  =============================  ==================  ====================================
   0     row 0 west          central 79%, across row 1      row 1 east          north inner 67%, central 24%
   1     row 0 east          north outer 85%                row 0 east          north outer 84%
   2     row 1 west          north outer 59%, behind row 1  row 0 west          north outer 81%
   3     row 1 east          central 90%                    row 1 west          north inner 51%, central 46%
   4     row 2 west          south outer 67%, behind row 2  row 3 west          south outer 77%
   5     row 2 east          central 93%                    row 2 east          central 96%
   6     row 3 west          south inner 62%, across row 2  row 2 west          central 90%
   7     row 3 east          south outer 77%                row 3 east          south outer 78%
   ====  ==================  =============================  ==================  ====================================

The lanes are alike, and the placement follows the slots: whichever lane
stands in a slot gets its logic where the slot's lane had it. Each lane's
macro now takes the slot whose pin side faces its logic
(``volans_lane_slots`` in ``flow/targets.tcl``).

**Sample buffers as walls.** The two 784 um sample buffers lay flat across
the west of the central band, at its bottom and top. The logic of the lanes
in the band's west and their memory wires were split by them, and every
wire between the bands turned round their east corners: the overflow rows
lay exactly at the buffers' edges (y = 943 and 1699 um), east of their
ends. Turned a quarter, with their pins east and side by side, they leave
the band open from the south inner band to the north one.

**Rail via stacks.** The stacks from the Metal1 rails to the TopMetal1
straps were as wide as the straps (five cuts) and stood at every rail, so
every strap column lost five Metal2 and five Metal4 tracks: those gcell
columns had a vertical capacity of 12 against 19 to 20.

**Critical nets routed directly.** Weighted by slack, global routing kept
the critical nets on the direct ways round the macro corners.

**Cells in the gap mouths.** The inner rows' gaps held cells at about 55%,
at their mouths where the overflow sat.

**A strap beside a channel end.** The last edge over capacity on the
71b3447 layout, and in most variants of it, lay in the gcell column beside
the delay table's west end, which carried the filter engine's trim and slew
words down to the time scale below the table (12 wires on Metal4, 7 on
Metal2). A TopMetal1 strap of the core grid and its rail stacks ran in that
column and left it 18 tracks.

2 Changes
=========

- The inner rows' gaps carry wires only, as the end channels did
  (``flow/macros.tcl``).
- The central macros keep cells 25 um off their non-pin edges.
- Each lane's macro stands in the slot that faces its logic.
- Every unturned macro's pin edge stands 0.8 um past a gcell line, into the
  gcell that holds the pins, and its channel end just past a line (moves of
  whole sites, toward the core's middle).
- The sample buffers stand turned (R90), pins east, side by side across a
  100 um channel at the west of the central band. Their supply pins then run
  east to west, so a second macro grid crosses them with TopMetal1 straps,
  VDD and VSS in turn 22.8 um apart, with vias of two by two cuts
  (``flow/pdn.tcl``). VDD and VSS are connected throughout (PSM-0040).
- The rail stacks have one column of cuts.
- Global routing weighs nets by congestion alone
  (``-critical_nets_percentage 0``); repair after it times every path.
- Global placement spreads until 5% density overflow, not 10%.
- Each unturned macro's channel end keeps the gcell column beside it free
  of core straps (the strap's place is in ``flow/targets.tcl``, which the
  power grid reads too); the dump ring and the delay table move 7.2 um west.

3 Steps judged at global route
==============================

Each row adds one change to the row above. "First" is the first global
route, "after repair" the state that detailed routing starts from (after
the repairs' incremental routes), setup the slow functional corner at
global route.

.. table:: Overflow in tracks at each step

   ====================================================  =====  ============  ===========
   Step                                                  First  After repair  Setup (ns)
   ====================================================  =====  ============  ===========
   R010 layout                                           144    97            +0.780
   Inner gaps free of cells                              115    53            +0.867
   Central macros' halo 25 um                            78     33            +0.686
   Lanes 0/2 and 4/6 in each other's slot, pin edges
   on the gcell grid                                     93     76            +0.946
   One-column rail stacks                                73     60            +0.946
   Congestion-only global route                          52     17            +0.961
   Lanes 0 and 3 in each other's slot                    28     15            +0.900
   Sample buffer B 60.48 um in from the west edge        19     9             +0.918
   Sample buffers turned (B's move undone), straps
   every 11.4 um                                         6      5             +0.929
   Straps every 22.8 um, vias of 2 x 2 cuts              2      1             +0.528
   Placement to 5% overflow (71b3447)                    2      1             +1.064
   No strap beside a channel end (45a1325)               1      0             +0.971
   ====================================================  =====  ============  ===========

With the turned buffers but the unturned macros' grid over them, which
leaves their supply pins unconnected, the route ended at 0; the grid that
joins them takes Metal5 and TopMetal1 tracks over the buffers, and the
count came back to 6 and then 2. The result moves by a few tracks with any
change to the placement: each remaining track sat at a different corner in
each step.

Changes judged and not kept, each on the step named (by the first words of
its row above, "5% overflow" for this layout):

.. table:: Changes not kept

   ========================================================  ==========  =========================
   Change                                                    On step     First / after repair
   ========================================================  ==========  =========================
   Placement reads the route's layer reserves                gaps free   115 / 70
   Metal2 reserve 0.45                                       rail stacks 62 / 33
   East macros above and below the sample buffers' levels    slots       794 / 657
   Each lane's registers held to its pin side by regions     slots       243,555 (placement ruined)
   Central halo 40 um                                        buffer B in 66 / 14
   Sample buffer A 60.48 um in as well                       buffer B in 34 / 19
   Cells held to 50% in the corridors between the macros     buffer B in 184 / 174
   Sample buffers face to face in the middle of the band     buffer B in 1,063 / 906
   Nets over 300, 150 or 100 um above Metal2                 buffer B in 10 / 3, 16 / 10, 15 / 9
   Dump ring and delay table turned at the east edge         5% overflow 49 / 16
   Delay table turned alone                                  5% overflow 16 / 14
   Delay table 300 um higher                                 2 x 2 vias  22 / 13
   Delay table at the west, above the sample buffers         2 x 2 vias  18 / 3
   Delay table facing south                                  5% overflow 787 / 687
   Delay table under the ring                                5% overflow 10 / 1, setup -0.355 ns
   Filter's area held to 62% density                         2 x 2 vias  1,334 / 1,107
   Filter engine's cells padded by two sites                 2 x 2 vias  23 / 18
   Metal2/Metal3 reserves 0.50/0.50, 0.50/0.45, 0.55/0.45    5% overflow 1, 1 and 2 after repair
   Nets over 200, 300 or 400 um on Metal4 and up             5% overflow 0 / 10, 4 / 0, 1 / 1
   Five more incremental rounds after the repairs            5% overflow 1 stays 1
   Lanes 0 and 5 in each other's slot                        5% overflow 1 / 0
   ========================================================  ==========  =========================

The long-net rows and the swap of lanes 0 and 5 ended the repairs' routes
at zero in some draws and not in others; they were not kept. Lanes 0 and 5
are alike, and whichever stands in row 2 east has its logic above the delay
table, so that swap changes no wire's way, only the draw.

4 Each change taken back
=======================

Measured on the 71b3447 layout, before the strap rule.

.. table:: The 71b3447 layout with one change taken back

   ==================================  =====  ============  ===================
   Taken back                          First  After repair  Setup func/capture
   ==================================  =====  ============  ===================
   Nothing (71b3447)                   2      1             +1.064 / +0.547
   Placement to 10% overflow           2      1             +0.528 / +0.331
   Rail stacks five cuts wide          6      3             +0.968 / +1.066
   Slack-weighted global route         3      3             +0.907 / +0.573
   Central halo 10 um                  5      4             +0.615 / +0.880
   Gaps open to cells                  2      2             +1.031 / +0.697
   Lanes in R010's slots               38     33            +0.969 / +0.695
   Pin edges off the gcell grid        5      4             +0.931 / +1.194
   Rail stacks two cuts wide           2      2             +0.887 / +0.399
   ==================================  =====  ============  ===================

5 The layouts
=============

``make final`` at 71b3447, 8 threads:

- Global route: 2 edges over by 2 tracks on the first route, 1 edge over by
  1 track after the last update (``GRT-9010``), beside the delay table's
  north-west corner at (1742.4, 1058.4) um, 19 wires for 18 tracks.
- Detailed routing 0 violations. The flow's final timing: setup +0.776 ns
  (func, slow), +0.554 ns (capture, slow); hold +0.095 ns (func, fast).
- ``make views``: functional IR drop 0.77% (VDD, 1.25 x 48.29 mW, typical
  corner), shift IR drop 1.88% (VDD, 168.67 mW) against the 2% limit. At
  R010 the shift figure was 1.23%; the one-column rail stacks raise the
  resistance from each rail to the straps.

``make final`` at 45a1325, 8 threads:

- Global route, first: 1 edge over by 1 track (``GRT-9010``), in the
  filter's area at (1850.4, 1281.6) um; the tightest area is at 95% of what
  detailed routing can fill (``GRT-9011``). The update after repair_design
  leaves it at 1 track, the update after timing repair at 0, and the last
  update (after power recovery) at 0. ``make check-global-route``:
  ``PASS global_route: 0 tracks over after the last of 4 routes (the first
  route left 1)``.
- Detailed routing: 0 violations.
- The flow's final timing (extraction scaled as the sign-off's corners):
  setup +0.760 ns (func, slow), +0.543 ns (capture, slow), +3.905 ns
  (shift, slow); hold +0.090 ns (func and every mode, fast).
- Placed utilization 55.5%; the floorplan check passes, and fails on
  ``tests/cases/floorplan_flipped_macro.tcl``.

6 Open
======

The first global route still leaves one track over in the filter's area;
the stage's own update after timing repair clears it before detailed
routing. The shift IR drop of the 71b3447 layout has 0.12 points left to
its limit (the release run's figure is in its own record).
