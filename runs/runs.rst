..
   =============================================================================
   runs.rst
   Table of the layout runs
   =============================================================================

===========
Volans Runs
===========

Every run below was made with ``LANES`` = 8 at 8.51 ns, slow corner
(1.08 V, 125 C), 5% derates and 0.25 ns setup uncertainty. Placed timing is
the router's estimate with ideal clocks after global placement, before any
repair. Hold is shown before hold repair for the placed runs. From R005 on
the table gives the sign-off's own slack on the routed database, the worst
of all modes and corners.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - R001
     - working tree before 2415d6a
     - synthesis
     - -2.741
     - not read
     - not run
     - not run
     - not run
     - 1.102
     - `001-first-synthesis <001-first-synthesis.rst>`_
   * - R002
     - e43aa8c
     - global placement
     - +0.171
     - 0.000
     - -0.452
     - not run
     - not run
     - 0.994
     - `002-first-placement <002-first-placement.rst>`_
   * - R003
     - e6ee2c4
     - global placement
     - -2.097
     - -5.294
     - -0.478
     - not run
     - not run
     - 0.998
     - `003-lane-read-data <003-lane-read-data.rst>`_
   * - R004
     - e6ee2c4 with the lane read register
     - global placement
     - +1.071
     - 0.000
     - -0.434
     - not run
     - not run
     - 1.005
     - `003-lane-read-data <003-lane-read-data.rst>`_
   * - R005
     - 8ba366e
     - routed, sealed and filled GDS
     - -0.235
     - -0.420
     - +0.021
     - 209 tracks on 172 edges
     - 0
     - 1.005
     - `005-first-route <005-first-route.rst>`_
   * - R006
     - 8ba366e
     - routed, sealed and filled GDS, whole sign-off
     - -0.237
     - -0.419
     - +0.085
     - not read
     - 0 (router); decks not ended
     - 1.005
     - `006-whole-signoff <006-whole-signoff.rst>`_
   * - R007
     - b381c5b
     - routed, sealed and filled GDS, whole sign-off
     - +0.271
     - 0.000
     - +0.078
     - 325 tracks on 218 edges
     - 0 (router); 3,318 (decks, all fill)
     - 1.008
     - `007-reset-and-budgets <007-reset-and-budgets.rst>`_
   * - R008
     - b381c5b
     - R007's routed database with the new fill, whole sign-off
     - +0.271
     - 0.000
     - +0.078
     - 325 tracks on 218 edges
     - 0 (router); 0 (decks)
     - 1.008
     - `008-fill-and-decks <008-fill-and-decks.rst>`_
   * - R009
     - b381c5b
     - R008's build, whole sign-off, SIGNOFF PASS
     - +0.271
     - 0.000
     - +0.078
     - 325 tracks on 218 edges
     - 0 (router); 0 (decks)
     - 1.008
     - `008-fill-and-decks <008-fill-and-decks.rst>`_
   * - R010
     - b381c5b (flow of d98d263)
     - routed, sealed and filled GDS, whole sign-off with ``--record``, SIGNOFF FAIL (antenna)
     - +0.434
     - 0.000
     - +0.086
     - 144 tracks
     - 0 (router); 0 (decks)
     - 1.008
     - `010-closure <010-closure.rst>`_
   * - R011
     - b381c5b (release commit 87ed191)
     - clean build, whole sign-off with ``--release``, SIGNOFF PASS
     - +0.434
     - 0.000
     - +0.086
     - 144 tracks
     - 0 (router); 0 (decks)
     - 1.008
     - `011-release <011-release.rst>`_
   * - R012
     - b381c5b (release commit 87ed191)
     - R011's build, whole sign-off with ``--record``, SIGNOFF PASS
     - +0.434
     - 0.000
     - +0.086
     - 144 tracks
     - 0 (router); 0 (decks)
     - 1.008
     - `011-release <011-release.rst>`_
   * - R013
     - b381c5b (layout commits 71b3447 and 45a1325)
     - routed and GDS (``make final``); global route judged for each floorplan
     - +0.543 (flow's own final timing, 45a1325)
     - 0.000
     - +0.090 (flow, 45a1325)
     - 1 track first, 0 after repair (45a1325)
     - 0 (router)
     - 1.008
     - `013-global-route <013-global-route.rst>`_
   * - R014
     - b381c5b (layout commit c43f5dd)
     - clean build, whole sign-off with ``--release``, SIGNOFF FAIL (drc, record)
     - +0.538
     - 0.000
     - +0.091
     - 1 track first, 0 after repair
     - 0 (router); 1 TM2.bR (decks)
     - 1.008
     - `014-release-attempt <014-release-attempt.rst>`_
   * - R015
     - b381c5b (layout commit beb32d6)
     - clean build, whole sign-off with ``--record``, SIGNOFF FAIL (the two pending rows only)
     - +0.856
     - 0.000
     - +0.097
     - 2 tracks first, 0 after repair
     - 0 (router, with the TopMetal2 rule); 0 (decks)
     - 1.008
     - `015-topmetal2-rule <015-topmetal2-rule.rst>`_
   * - R016
     - b381c5b (R015's build, commit 7645172)
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +0.856
     - 0.000
     - +0.097
     - 2 tracks first, 0 after repair
     - 0 (router); 0 (decks)
     - 1.008
     - `016-release-1.1 <016-release-1.1.rst>`_
   * - R017
     - b381c5b (R015's build, release commit 252f539)
     - whole sign-off with ``--release``, SIGNOFF PASS, release 1.1
     - +0.856
     - 0.000
     - +0.097
     - 2 tracks first, 0 after repair
     - 0 (router); 0 (decks)
     - 1.008
     - `016-release-1.1 <016-release-1.1.rst>`_
   * - R018
     - b381c5b (clean build of commit 555f27e)
     - clean build on a new machine, whole sign-off of ``volans`` with ``--release``, SIGNOFF PASS
     - +0.856
     - 0.000
     - +0.097
     - 2 tracks first, 0 after repair
     - 0 (router); 0 (decks)
     - 1.008
     - `018-release-1.2 <018-release-1.2.rst>`_
   * - R019
     - change 1 on R018's database (working trees of 555f27e to 90078f4)
     - the change's stage, sign-off ``frozen``, ``goals`` and ``slack`` only
     - +0.005 to +0.629 (func, slow)
     - 0.000
     - +0.097
     - 1 track on the first update, 0 after
     - 0 (router)
     - see the record
     - `018-release-1.2 <018-release-1.2.rst>`_
   * - R020
     - change 1 on R018's database (commit 0f5219c)
     - whole sign-off of ``volans_eco1`` with ``--record``, SIGNOFF PASS
     - +0.183 (func, slow)
     - 0.000
     - +0.097
     - 1 track on the first update, 0 after
     - 0 (router); 0 (decks)
     - 1.018 (the patched RTL synthesized)
     - `018-release-1.2 <018-release-1.2.rst>`_
   * - R021
     - change 1 on R018's database (release commit 673e03f)
     - whole sign-off of ``volans_eco1`` with ``--release``, SIGNOFF PASS, release 1.2
     - +0.183 (func, slow)
     - 0.000
     - +0.097
     - 1 track on the first update, 0 after
     - 0 (router); 0 (decks)
     - 1.018 (the patched RTL synthesized)
     - `018-release-1.2 <018-release-1.2.rst>`_
   * - R022
     - change 1, sources only (bench of commit 673e03f and after)
     - mutant draw on the changed units (``make eco-mutants``)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1.018
     - `018-release-1.2 <018-release-1.2.rst>`_
   * - R023
     - 1.1 rebuilt, clean clone of ebc9d29
     - whole sign-off of ``volans`` with ``--release``, SIGNOFF PASS
     - +0.856 (capture, slow)
     - 0.000
     - +0.097
     - 2 tracks on the first route, 0 after
     - 0 (router); 0 (decks)
     - 1.008
     - `019-release-1.3 <019-release-1.3.rst>`_
   * - R024
     - change 1 on R023's database
     - whole sign-off of ``volans_eco1`` with ``--release``, SIGNOFF PASS
     - +0.183 (func, slow)
     - 0.000
     - +0.097
     - 1 track on the first update, 0 after
     - 0 (router); 0 (decks)
     - 1.018
     - `019-release-1.3 <019-release-1.3.rst>`_
   * - R025
     - change 2 on R024's database, working tree of b5ebc05
     - the change's stage, three cone scripts (a to c)
     - +0.13 (the stage's estimate)
     - not read
     - +0.07
     - 0 after 3 updates
     - not run
     - 1.020 (the patched RTL synthesized)
     - `019-release-1.3 <019-release-1.3.rst>`_
   * - R026
     - change 2, commits 44f2715 (a) and f772064
     - whole sign-off of ``volans_eco2`` with ``--record``; a failed on one exception
     - +0.175 (func, slow)
     - 0.000
     - +0.098
     - 0 on the first update, 0 after
     - 0 (router); 0 (decks, extra rules too)
     - 1.020
     - `019-release-1.3 <019-release-1.3.rst>`_
   * - R027
     - change 2, release commit 87dd82a
     - whole sign-off of ``volans_eco2`` with ``--release``, SIGNOFF PASS, release 1.3
     - +0.175 (func, slow)
     - 0.000
     - +0.098
     - 0 on the first update, 0 after
     - 0 (router); 0 (decks)
     - 1.020
     - `019-release-1.3 <019-release-1.3.rst>`_
   * - R028
     - change 2, sources only
     - mutant draw on the changed units (``make eco2-mutants``)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1.020
     - `019-release-1.3 <019-release-1.3.rst>`_
   * - R029
     - change 3, sources only
     - synthesis of the patch and the proven terms on release 1.3's nets
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1.020
     - `020-release-1.4 <020-release-1.4.rst>`_
   * - R030
     - change 3, commits 7c317f6 to 2ba7201
     - eight runs of the metal-only stage on release 1.3's database (a to h)
     - -0.190 (run d) to +0.157 (run h)
     - not read
     - +0.096 (run h)
     - held wires; router 0 violations in runs d, g and h
     - not run
     - 1.020
     - `020-release-1.4 <020-release-1.4.rst>`_
   * - R031
     - change 3, commit 71b7684
     - whole sign-off of ``volans_eco3`` with ``--record``, SIGNOFF PASS, release 1.4
     - +0.157 (func, slow)
     - 0.000
     - +0.096
     - held wires
     - 0 (router); 0 (decks, extra rules too)
     - 1.020
     - `020-release-1.4 <020-release-1.4.rst>`_
   * - R034
     - change 3, commit 498a637 (build of 71b7684)
     - whole sign-off of ``volans_eco3`` with ``--release``, SIGNOFF PASS, release 1.4
     - +0.157 (func, slow)
     - 0.000
     - +0.096
     - held wires
     - 0 (router); 0 (decks)
     - 1.020
     - `020-release-1.4 <020-release-1.4.rst>`_
   * - R032
     - change 3, commit 71b7684
     - own, scan and sample-loss checks of release 1.4 (``make eco3-checks``)
     - not read
     - not read
     - not read
     - not read
     - not run
     - 1.020
     - `020-release-1.4 <020-release-1.4.rst>`_
   * - R033
     - change 3, sources only
     - bench, mutant tests and proofs
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1.020
     - `020-release-1.4 <020-release-1.4.rst>`_
   * - R035
     - change 4, commits 9b4de6d to 6e7a8dc
     - change stage and repair stage on release 1.4's database (runs a to f)
     - +0.014 (flow, func, slow)
     - 0.000
     - +0.103 (flow, fast)
     - 0 (after 3 route updates; the first left 11)
     - 0 (router)
     - 1.023
     - `021-release-1.5 <021-release-1.5.rst>`_
   * - R036
     - change 4, commit 6e7a8dc
     - whole sign-off of ``volans_eco4`` with ``--record``, SIGNOFF FAIL on goals alone (5,657 rerouted nets, goal 5,000)
     - +0.063 (func, slow)
     - 0.000
     - +0.096
     - 0
     - 0 (router); 0 (decks, extra rules too)
     - 1.023
     - `021-release-1.5 <021-release-1.5.rst>`_
   * - R037
     - change 4, commit 6e7a8dc
     - own, scan and change 4's checks (``make eco4-checks``)
     - not read
     - not read
     - not read
     - not read
     - not run
     - 1.023
     - `021-release-1.5 <021-release-1.5.rst>`_
   * - R038
     - change 4, commit c4e41cd (build of 6e7a8dc)
     - whole sign-off of ``volans_eco4`` with ``--release``, SIGNOFF PASS, release 1.5
     - +0.063 (func, slow)
     - 0.000
     - +0.096
     - 0
     - 0 (router); 0 (decks, extra rules too)
     - 1.023
     - `021-release-1.5 <021-release-1.5.rst>`_
   * - R039
     - change 4, commits dbdb8b0 and 4c8722c
     - change 3's test-mode runs and proofs, and the proof of 1.4's survivor
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - `022-release-1.5-empty-build <022-release-1.5-empty-build.rst>`_
   * - R040
     - change 4, commit 3d74e1a (layout of R041)
     - synchronizer check, least resolution time 6.819 ns
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - `022-release-1.5-empty-build <022-release-1.5-empty-build.rst>`_
   * - R041
     - change 4, commit 349f153
     - ``make signoff`` with ``--release`` from an empty build, SIGNOFF PASS, release 1.5
     - +0.063 (func, slow)
     - 0.000
     - +0.096
     - 0
     - 0 (router); 0 (decks, without the extra rules)
     - 1.023
     - `022-release-1.5-empty-build <022-release-1.5-empty-build.rst>`_
   * - R042
     - change 4, commit 1ade611 (layout of release 1.5, built at 91b8c52)
     - antenna check of the GDS on release 1.5, no marker; first stage of change 5 with the macros' diodes alone
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - `023-release-1.6 <023-release-1.6.rst>`_
   * - R043
     - change 5, commit 0fc35f7
     - stage of change 5, 3,851 diodes; antenna check of the GDS, no marker; own, scan and change 4's checks
     - -0.001 (flow's own timing, func, slow)
     - -0.001
     - +0.100
     - 0
     - 0 (router)
     - 1.023
     - `023-release-1.6 <023-release-1.6.rst>`_
   * - R044
     - change 5, commit 0fc35f7
     - whole sign-off of ``volans_eco5`` with ``--record``, SIGNOFF PASS, 31 passed
     - +0.040 (func, slow)
     - 0.000
     - +0.096
     - 0
     - 0 (router); 0 (decks, extra rules too)
     - 1.023
     - `023-release-1.6 <023-release-1.6.rst>`_
   * - R045
     - change 5, commit 4232cb5
     - whole sign-off of ``volans_eco5`` with ``--release``, SIGNOFF PASS, 32 passed, release 1.6
     - +0.040 (func, slow)
     - 0.000
     - +0.096
     - 0
     - 0 (router); 0 (decks, without the extra rules)
     - 1.023
     - `023-release-1.6 <023-release-1.6.rst>`_

Cell area is the synthesized standard-cell area, without macros (0.833 mm2)
and pads (1.037 mm2), and before the scan swap, which adds 0.156 mm2.
