..
   =============================================================================
   design_review.rst
   Review findings and their fixes
   =============================================================================

=========================
Volans-TTE Design Review
=========================

The plan was reviewed before design work by reviewers who had no part in
it and worked from the requirements and the plan alone. A second reading
of the plan and the requirements added cases R12 to R17, and a review of
the signed-off constraints, floorplan and run records added R18 to R21.
Functional change 1 (``PPS_DELAY``, Design Specification section 13) was
reviewed on its specification text, RTL patch and stage before its sign-off
runs, which added R22 to R26, and the change's first runs on a rebuilt
release 1.1 added R27 to R29. Functional change 2 (memories held in test
mode and spare cells, Design Specification section 14) was reviewed on its
specification text and RTL patch before the stage's first run, with RTL
simulations and the cone script run on release 1.2's database, which added
R30 to R37. Their fixes are in the documents, the bench patch, the
configuration and the scan checks of release 1.3; the tests of R30 and
R31 came with release 1.4. Functional change 3
(``ERROR.SMP_LOSS``, Design Specification section 15) was reviewed on its
specification text and RTL patch before the spare mapping ran, with RTL
simulations of the sample front end and register file, the change's bench
and release 1.3's final netlist, DEF and chain map, which added R38 to
R45. R38, R40 and R41 were fixed in the RTL patch and the specification
before the spare mapping ran, and the layout rows R43 to R45 in the stage's
scripts; each row's last column names what covers it now.
Each row gives the
failing case, its severity, the fix now in the specification, and the
bench run (``test=NAME``) or layout run that covers it. Bench runs are
listed in the testbench's plusargs in ``design.json``, and layout runs in
``runs/``.

1 Findings
==========

The table lists every finding and where it stands.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 64-bit increment of 36 or 37 LSB runs 1.51% slow or 1.22% fast, so the
       filter's frequency estimate cannot be applied and 1PPS drifts by 12 to
       15 ms a second.
     - Serious
     - 96-bit accumulator with a 0.64 increment, trim step 6.4e-12.
     - ``test=timescale`` (1PPS interval against the model with a change in
       the hidden bits)
   * - R2
     - Under staggered shift ``scan_en`` has no legal moment to change, and
       with case analysis in every mode its tree is never timed.
     - Serious
     - One pulse-free 20 ns cycle around each ``scan_en`` change, and
       ``scan_en`` timed as an input in ``capture``.
     - Sign-off ``slack`` in ``capture`` (``scan_en`` against the four scan
       clocks); ``scan_shift_sim`` and ``scan_capture_sim`` on the final
       netlist, which hold ``scan_en`` through the dead cycles
   * - R3
     - A sample-path reset sends the writer back to the buffer under read,
       mixing two 250 us intervals in passes 4 to 6.
     - Serious
     - The lanes' hold record lies outside the reset, and the writer restarts
       only in the free buffer.
     - ``test=sample_reset``
   * - R4
     - Epochs of all lanes on the last sample of a pass overrun a record slot
       at the first sample of the next pass, or delay the tag.
     - Serious
     - A pass starts only when every record slot is empty.
     - ``test=boundary``
   * - R5
     - Resetting all SPI logic with ``spi_cs_n`` loses the last word of a
       write, and a cleared toggle makes a false second write.
     - Serious
     - ``spi_cs_n`` resets only the bit counter and shift register.
     - ``test=spi``
   * - R6
     - Outer lane bands of 130 um with 40 um halos on both macros place a
       lane at 79% to 143% density.
     - Serious
     - Halos of 40 um on the pin edge and 10 um elsewhere, outer bands
       160 um, inner 130 um.
     - First placed run in ``runs/`` (density map and overflow)
   * - R7
     - A BIST start during tracking breaks the macro's rule on accesses
       around ``A_BIST_EN``, and ring reads return stale data.
     - Minor
     - BIST only with both soft resets held and the filter idle, idle
       cycles around ``A_BIST_EN``, defined value and status for host
       accesses.
     - ``test=bist``; ``mbist_sim`` on the synthesized netlist (every macro
       passes, and a stuck bit in a 256x32 model fails)
   * - R8
     - An epoch in the first samples of pass 0 is tagged before the block's
       duration is known.
     - Minor
     - Pass 0 starts once the next start tag is captured and the step is
       computed.
     - ``test=boundary`` (an epoch at sample 7 of a block)
   * - R9
     - Six or seven lanes miss 48 channels, and nine or ten exceed 12
       macros.
     - Minor
     - The lane count sets channels and macros, and is chosen from the first
       synthesis.
     - First synthesis in ``runs/``
   * - R10
     - The 10 pF board load exceeds every output pad's ``max_capacitance``.
     - Minor
     - 30 mA and 16 mA pads whose tables reach the load, listed under
       ``[[timing.macro_pin]]``.
     - Sign-off ``electrical``
   * - R11
     - A budget of ``pps_out`` read against the mean clock arrival would pass
       a 12.7 ns path.
     - None
     - None needed: the limit is against the clock pin, and the SDC uses a
       plain output delay.
     - Sign-off ``sdc`` and ``slack`` in ``func``
   * - R12
     - A tag dropped the code NCO's phase past the chip boundary, an error of
       up to 1/8 chip (61 ns) on B1 that drifts as a sawtooth and moves 1PPS.
     - Serious
     - The tag subtracts the phase past the boundary, scaled by the
       channel's epoch scale.
     - ``test=workload``, ``test=boundary`` (tags checked to the bit)
   * - R13
     - ``rst_n`` in the middle of an SPI frame let the rest of the frame
       decode as a command, which could write any register.
     - Serious
     - The core ignores SPI requests until it has seen ``spi_cs_n`` high
       after a reset.
     - ``test=chip_reset`` (release at each of the first 56 bits of a frame)
   * - R14
     - Four tester channels pulsing ``scan_clk0`` to 3 together with 300 ps
       of skew break cross-group hold paths on good chips.
     - Serious
     - Patterns pulse one group's scan clock in each capture cycle; the
       aligned timing check stays.
     - ``scan_capture_sim`` (one group pulsed per capture cycle, compared
       with the netlist before stitching); sign-off ``slack`` in
       ``capture``
   * - R15
     - The filter corrects only modulo a code period, so 1PPS can stay
       hundreds of milliseconds off, and a plain host write would corrupt a
       block's duration.
     - Serious
     - A host step applied in one cycle, with every block that straddles it
       marked stepped and its tags invalid.
     - ``test=filter`` (host step and filter phase); ``test=timescale``
       (step over a second)
   * - R16
     - A sample-path reset shifts every replica by the lost samples, and
       the filter would follow the false tags.
     - Serious
     - A complete block without its next start tag is discarded, and every
       channel is stale until restarted.
     - ``test=sample_reset``
   * - R17
     - Eight lanes' records take 48 cycles or more to drain, while an
       S-band code of 48 samples brings the next epoch sooner.
     - Serious
     - The shortest code period is ``8 x LANES`` samples, and an epoch that
       finds its slot full sets the overrun flag.
     - ``test=overrun`` (no overrun at 64 samples, overrun flagged at 32)
   * - R18
     - The shift constraints bounded every path between two scan clocks by
       20 ns and removed its hold check, though the time scale, the filter's
       measurement queue and the tag corrector shift in a neighbouring
       group's chains. The chain crossings, hold-critical at the fast
       corner, were never timed for hold.
     - Serious
     - Shift times every path between groups at the staggered edges, setup
       and hold, through the lockup latches. Only the pins that ``scan_en``
       deselects (scan flops' D, clock-gate enables, macro inputs) are
       bounded to one tester cycle, named by pin, with their hold kept.
     - Sign-off ``slack`` and ``constrained`` in ``shift``;
       ``make shift-crossings`` (run R010); ``scan-lockup-case`` fails the
       shift flush with one latch left out
   * - R19
     - The outline frozen at R007 gave 54.5% utilization, so the die was
       about 2% larger than the 56% target allows.
     - Minor
     - The outline takes the repair growth measured at R007, for a core of
       1,800 x 2,101.68 um (556 rows) and a die of 2,541 x 2,843 um, under
       the die area goal. The lane bands keep their heights and the central
       band gives up the height.
     - Sign-off ``goals`` (``die_area_um2``); ``utilization`` check
       (run R010)
   * - R20
     - Every routed run ended global routing with 325 tracks of overflow,
       which only detailed routing cleared. Most of it lay outside the core
       at the west end of the north inner lane macros, where wires between
       a lane's macro and its logic on the far side of the macro row passed
       through the core ring's via stacks.
     - Minor
     - The west macros of both inner rows stand 60.48 um in from the core
       edge, leaving a routing channel kept free of cells (R010: 144
       tracks). Then each lane's macro takes the slot that faces its
       logic, the sample buffers stand turned so that they wall off no
       band, the inner gaps hold no cells, the pin edges lie on the gcell
       grid, the rail via stacks are one column wide and global routing
       weighs congestion alone, and no core strap stands beside a
       macro's channel end (R013: 1 track on the first route, 0 after the
       repairs, which the ``global_route`` check holds; R015: 2 tracks on
       the first route, 0 after the repairs).
     - Global route of runs R010 and R013 (steps and changes taken back in
       R013's record)
   * - R21
     - The 0.6 ns skew holds across shift groups, but in capture the core
       sinks take the four scan clocks from four pads. The own check
       measured only ``clk_core`` and missed a 0.751 ns spread at R009.
     - Serious
     - ``clock_skew`` also measures the core sinks in capture with the scan
       clocks aligned, and delay cells behind the early scan clocks' pads
       align the four groups after the clock tree is built.
     - ``clock_skew`` in ``func`` and ``capture`` (run R010)
   * - R22
     - The change's bench was release 1.1's: no run wrote 0x0029, and the
       stage took its patches by wildcard, so the missing bench patch was
       skipped. ``test=workload`` and ``test=spi`` failed on ``CONFIG``
       0x00013008, and a mutant with the operands of ``out_move`` swapped
       passed.
     - Serious
     - The bench and model patch adds ``test=pps_delay``, which times both
       outputs cycle by cycle against the model's output time, and the two
       patches are named outright, so a missing one stops the build.
     - ``make eco-function`` (twelve runs); sign-off ``mutants`` of
       ``volans_eco1``
   * - R23
     - The goal ``nets_rerouted`` of at most 6,000 was derived from the
       1,818 nets whose wires the first step destroys. The stage touches
       5,252 nets, mostly the copied read mux of the register file, and the
       router moves about 2,700 neighbours: 7,947 at sign-off.
     - Minor
     - The goal stays. The stage takes from the database every net of a
       new cone that a net of release 1.1 already computes, proven equal by
       a SAT solver (Design Specification, section 13.2), and the output
       time became one adder instead of its own accumulator (R27).
     - Sign-off ``goals`` of ``volans_eco1``
   * - R24
     - The moves table did not give a move across a second boundary with
       the pulse high. From ``PPS_DELAY`` 0x80000000 to 0x7FFFFFFF at an
       output fraction of 0.05 s, two seconds share one pulse with no new
       rise; the reverse write leaves the pulse running to ``PPS_WIDTH``.
       A move of nearly a second that lands within one increment of a
       boundary crosses two boundaries and skips a pulse.
     - Minor
     - Rows for both moves with the pulse high, and the skipped pulse, in
       section 7.5 of the Interface Specification. The RTL already behaves
       so.
     - ``test=pps_delay`` (writes during pulses, the model's rules)
   * - R25
     - Section 10 placed the whole time scale in group 3's chains and
       section 13 counted 21 clock buffers, while the new registers enter
       chains 4 and 5 and the stage adds 23 clock cells (two branch
       buffers), which its figure left out.
     - Minor
     - Both sections corrected, and the stage counts the branch buffers.
     - ``chain_balance`` and the figures of the change's stage
   * - R26
     - Release 1.1's ``ci`` and ``signoff`` targets now fail whenever the
       change fails, although 1.1's sources are unchanged.
     - Minor
     - None: ``make signoff`` is asked to build and sign off both, and CI
       to run the change's ``lock``, ``design`` and ``bench``. Each part
       still runs when another fails, and the log names the failing one.
     - ``make ci``, ``make signoff``
   * - R27
     - The output time kept as an accumulator of its own cost 161
       registers and about 980 gates (a 64-bit four-input adder and a
       33-bit subtractor), the largest share of the patch, and with the
       copied read mux the stage rerouted 7,947 nets against the goal of
       6,000. Taking proven-equal nets from the database brought it to
       5,713, but the worst func path then ran from a reused inverter
       behind old buffers through the 33-bit subtractor (+0.005 ns at the
       slow corner); copying inverters and buffers gave +0.629 ns and 5,992
       nets (run R019).
     - Serious
     - ``O`` is formed in each cycle from the registered time scale and
       ``PPS_DELAY``: a 32-bit adder of the fractions, whose carry and the
       sign select the seconds, one more or one less (a 64-bit ripple sum
       left the pulse state +0.029 ns at the slow corner). The patch adds
       64 registers. A ``PPS_DELAY`` write now moves ``O`` one cycle after
       the write instead of two (Interface Specification, section 7.5);
       the output rules and the 1PPS latency are unchanged. Nets driven by
       an inverter or a buffer are copied, not taken from the database.
     - ``test=pps_delay`` (writes land six cycles after their last SCLK
       rise, 1PPS two cycles after the output time's rollover); sign-off
       ``goals`` and ``slack`` of ``volans_eco1`` (runs R019 and R020)
   * - R28
     - The memories' BIST port is not held in test mode: ``macro_bist_men``
       and ``macro_bist_en`` follow scan flops, so shifting reads and
       writes the memories, from unknown contents after power-up. The
       capture simulation's reference loads its state without shifting
       and read other memory data: 128 mismatches on the sample buffers'
       read registers after the change's new flops moved the chain
       positions. Release 1.1's patterns read no such word and passed.
     - Minor
     - The reference reads the memories as unknown, as test generation
       takes them, so the registers that read them are not compared
       (128 bits of pattern 4 on the change's layout; the other patterns
       had them unknown already). The design keeps the open port: closing
       it changes a memory pin of every wrapper and is left to a later
       revision. Shifting may therefore also access the memories; whether
       the shift IR check's activity covers those accesses was not
       examined.
     - ``scan_capture_sim`` on both final layouts
   * - R29
     - The sign-off's draw of 50 mutants over every unit fell on no line
       that the change added, so the new logic was never mutated at
       sign-off. A draw on the changed units found bit 27 of the seconds
       one below the time scale's stuck at 0 alive: the bench's output
       seconds stayed below 2\ :sup:`27`.
     - Minor
     - ``make eco-mutants`` draws on the time scale, the register file and
       the core's glue alone, and the bench's steady delays gain a
       negative delay at output second 0x08000002 with ``TP_CTRL`` 59.
       Tests for the ``TS_FRAC`` latch and for ``CH_ENABLE`` reads catch
       two more; six survivors in release 1.1's lines of those units stay
       open.
     - ``make eco-mutants`` (run R022); ``test=pps_delay``
   * - R30
     - ``test_mode`` rising during BIST (run started, ``clk_core`` stopped
       at element 1, address 501) drops ``A_BIST_EN`` and ``A_BIST_MEN`` of
       every macro at once, one cycle after the last BIST access, while
       ``A_MEN`` stays low, the other BIST pins keep the controller's values
       and ``A_CLK`` follows the scan clock. After 2,000 scan clock pulses
       and a return to functional mode without a reset, the run ends with
       ``BIST_STATUS`` 0x0FFF0006, every macro failing, and 15 accesses
       break the macro's rule (3 on entry, 12 on exit). Release 1.2's RTL
       read 0x00000002 in the same sequence. Without scan pulses the run
       resumes and passes, and after a reset ``BIST_STATUS`` reads
       0x00000000.
     - Minor
     - Integration notes 7.5 state that a run cut by test mode is void: the
       host resets the chip, runs BIST again from step 1 and then writes
       the tables, since the macros hold a partial pattern.
     - Covered since release 1.4: run ``bist_cut`` of the test-mode bench
       patch (``make eco3-mutant-tests``) starts BIST, raises ``test_mode``
       with scan clock pulses, leaves test mode in the stated order, resets
       the chip and reads ``BIST_STATUS`` 0x00000002 after a second BIST; a
       copy without the reset read 0x00070006
   * - R31
     - Leaving test mode with ``rst_n`` high, from a scan state with
       ``bist_en``, both ``bist_en_q`` and ``bist_en_qq`` flops, ``bist_men``
       and ``bist_wen`` at 1 and ``bist_addr`` 5: ``A_BIST_EN`` and
       ``A_BIST_MEN`` rise with the fall of ``test_mode``, the guard is
       quiet, and at the first ``clk_core`` edge all 12 macros take a BIST
       write in the cycle after ``A_BIST_EN`` changed. Release 1.2 had no
       such step, because ``A_BIST_EN`` followed ``bist_en_q`` in test mode
       too. The pin table of integration notes 7.1 gives ``rst_n`` high in
       shift and capture and pulsed for BIST, in no stated order. With
       ``rst_n`` low before ``test_mode`` falls, the controller's reset makes
       ``bist_en`` differ from ``bist_en_q``, the guard holds both enables low
       for two edges, no access breaks the rule and the next BIST passes.
     - Minor
     - The patch keeps its form: a register that remembered ``test_mode``
       for the guard would itself be a scan flop of unknown value at the
       exit. Integration notes 7.1 and section 14.1 state the exit order:
       clocks low, ``rst_n`` low, then ``test_mode`` and ``scan_en`` low,
       then ``clk_core`` started and ``rst_n`` released as in section 6.
     - Covered since release 1.4: ``scan-exit-bist-sim`` loads a scan
       state with the guard flops and BIST enables at 1 into the final
       netlists of releases 1.3 and 1.4, leaves test mode in the stated
       order and runs the BIST frames (0x00000002, no rule break);
       ``scan-exit-bist-case`` leaves with ``rst_n`` high and fails as it
       must (12 of 12 macros break the rule)
   * - R32
     - With every macro held in test mode, the 704 read data registers
       (2 x 64 sample buffer, 8 x 64 state, 32 ring, 32 delay table bits)
       capture outputs that no test-mode cycle writes: 256, 160, 160 and 128
       bits in the patterns of groups 0 to 3, 1,408 bits over the capture
       simulation's eight patterns. The functional address, data, mask and
       enable pins of the 12 macros (up to 1,527 pins) are observed by
       neither scan nor BIST.
     - Minor
     - None in this change, since a bypass changes every wrapper. Test
       generation masks the 704 registers, and section 14.1 and
       integration notes 7.3 give the counts by group.
     - ``scan_capture_sim`` on the final netlist (unknown bits of each
       pattern equal its group's count)
   * - R33
     - Release 1.2's worst fast hold path (+0.097 ns in every mode, ring
       ``bist_en_q`` to its macro) ends at ``A_BIST_EN``, which the flop
       drives with no gate, not at ``A_BIST_MEN`` as release 1.2's record
       says. The patch adds one gate to it in ``func`` and makes it
       constant in ``shift`` and ``capture``. The cone swap, however, sweeps
       26 repair cells from the rewired enable nets, among them the hold
       buffers on the ``A_BIST_MEN`` nets of lane 7 and sample buffer A,
       and the copied cone brings ``test_mode`` from its pad through four
       synthesis buffers to the 12 new gates, while one ``sg13g2_nand2b_1``
       of ``bist_men`` now drives the ``A_BIST_MEN`` gates of all 12 macros.
     - Minor
     - Timing repair of the touched nets restores hold and slew there, its
       cells count under ``cells_added``, and the stage's record names the
       worst hold path of each mode with its pin.
     - Sign-off ``slack`` and ``electrical`` of ``volans_eco2`` (layout
       run)
   * - R34
     - The spare grid gives no fixed count. At a 250 um pitch from the core
       origin, 40 of 72 points lie clear of the macros with 40 um halos and
       of release 1.2's 16 placement blockages (520 cells), and 37 of 56 from
       half a pitch in (481 cells). The plan's 750 cells (58 clusters of
       13) then need 18 to 21 more points from the second grid, which
       depends on unit bounds that section 14.2 leaves open. A spare flop
       needs 35 free sites in one row, so nearest-site placement can split
       a cluster from its tie cells.
     - Minor
     - Section 14.2 fixes the grid origin, the halo and blockage rule, the
       units' bounds and the largest distance of a spare from its point,
       and the count that follows sets ``cells_added``. A cluster takes
       174.2 um\ :sup:`2`, so 58 clusters raise utilization by 0.27%, to
       about 56.5% within the 54% to 58% band.
     - ``utilization`` check and sign-off ``frozen``, ``drc``, ``lvs`` and
       ``antenna`` of ``volans_eco2`` (layout run)
   * - R35
     - ``volans_eco2.toml`` holds release 1.2's goals (``cells_added``
       4,000, ``nets_rerouted`` 6,000) under release 1.2's comment, and
       ``volans_eco2_frozen.toml`` lists no removed cell. The cone script on
       the two synthesized netlists and release 1.2's final netlist copies
       67 gates, takes 28 nets from the database and leaves 101 cells dead:
       46 gates of release 1.1, 29 of release 1.2's patch (the read mux of
       ``hb_rdata[16]`` and ``[17]``) and 26 repair cells. ``placement``
       fails on each of them. About 350 nets carry the patch, plus three
       tie nets a cluster.
     - Minor
     - Each removed cell stands under ``except`` with its reason, and the
       goals are derived before the first run: about 1,000 cells added
       (67 gates, at most 754 spares and repair) and 1,500 nets rerouted
       (release 1.2 rerouted 1.57 nets for each net that it touched).
     - Sign-off ``frozen`` and ``goals`` of ``volans_eco2`` (layout run)
   * - R36
     - No check sees whether the macros are held in test mode. Sign-off
       ``equiv`` holds ``test_mode`` at 0, and the shift and capture
       simulations compare flops only, so a netlist whose new gates take a
       wrong or open ``test_mode`` passes. In RTL, 2,000 capture-like scan
       pulses during BIST gave 24,000 macro edges with an enable on release
       1.2 and none on the patch.
     - Minor
     - A macro idle monitor in the shift and capture simulations of the
       final netlist: every ``A_MEN``, ``A_BIST_MEN`` and ``A_BIST_EN`` low
       at every scan clock edge, seen to fail on release 1.2's netlist.
     - Scan shift and capture simulations of the final netlist, macro
       monitor (``make eco2-checks``), and ``scan-macro-idle-case``, which
       must fail on release 1.2's netlist
   * - R37
     - The change's sources take ``volans_eco2_bench.patch`` by wildcard, as
       R22 found for change 1, and ``eco/`` holds no such patch, so the
       change runs release 1.2's bench. ``test=workload``, ``test=spi`` and
       ``test=pps_delay`` fail on ``CONFIG`` 0x00023008 against 0x00013008
       (18 of 21 bench items pass).
     - Serious
     - Both patches are named outright, so that a missing one stops the
       build, and the bench patch expects revision 2.
     - Sign-off ``bench`` of ``volans_eco2`` (``make eco2-function``, in
       CI); ``eco/volans_eco2_bench.patch`` expects revision 2
   * - R38
     - Section 15.1 of the Design Specification and sections 1.3 and 4.3 of the
       Interface Specification say that during ``CTRL.SMP_RST`` the read
       side holds its pointer while the write side runs on, so the FIFO
       fills, drops for up to three periods after the release and sets
       ``SMP_LOSS`` after every reset longer than 1 us. In the RTL
       ``SMP_RST`` also asserts ``rst_smp_n`` (``volans_clkrst``), which
       holds sample capture, the write pointer and ``loss_toggle`` in reset.
       An RTL simulation of the front end, register file and reset block
       held ``SMP_RST`` for 5 us from chip reset: no push and no drop during
       the reset, none in the 3 us after it, the first sample delivered was
       97 with 99 at the pad, and ``ERROR`` read 0. The workload run also
       reads ``ERROR`` 0 after its start. A bench written from the text
       expects 0x20 and fails, and the choice of the W1C clear in section
       15.1 is derived from the false premise.
     - Serious
     - Sections 1.3, 4.3 and 15.1 state what the RTL does: the sample-path
       reset holds the whole sample domain in reset and releases it through
       its synchronizer, both sides of the FIFO are empty, and no sample is
       dropped during the reset or after it. The clear is derived again
       (R40). Section 2.2 is already correct.
     - Fixed: sections 1.3, 4.3 and 15.1 rewritten to the RTL's sample-path
       reset. ``test=sample_reset`` reads ``SMP_LOSS`` 0 after every release
       of the sample-path reset (``eco/volans_eco3_bench.patch``)
   * - R39
     - ``make eco3-function`` fails: ``test=sample_reset`` reads
       ``ERROR`` 0x00000020 after its seven clock stops (10 samples
       dropped at each) and expects 0 (20 of 21 bench items pass). The
       change has no bench patch, ``eco3.mk`` takes
       ``volans_eco3_bench.patch`` by wildcard as R22 and R37 found for
       the earlier changes, no run checks the new bit, its latency, the W1C
       race or the interrupt, and the model does not know the bit. The
       bench takes 39 s of its 40 s limit.
     - Serious
     - The bench patch is named outright in ``eco3.mk``. It makes
       ``clock_stops`` expect ``SMP_LOSS`` after each stop and clears it,
       and checks the set edge, ``IRQ_STATUS.ERROR``, ``host_irq`` and a
       W1C in the set cycle inside the existing runs, since no time is
       left for a new one.
     - Fixed: the bench patch is named outright in ``eco/eco3.mk``, and
       ``test=sample_reset`` checks the bit, its interrupt, the write that
       leaves it set and its clear by the sample-path reset; ``make
       eco3-function`` passes and runs in CI. The patch also makes the
       bench's class code lighter to build: the bench check took 26.9 to
       29.5 s against 34.1 to 35.9 s before (R033)
   * - R40
     - A toggle loses the count of flips while ``clk_core`` is stopped. In
       RTL simulation ``clk_core`` stopped, the FIFO filled and dropped 10
       samples, ``smp_clk`` stopped and ``clk_core`` ran again: the toggle
       was back at 0 and ``ERROR`` read 0 two microseconds later. The bit
       set only when ``smp_clk`` resumed and the write side, still seeing
       a full FIFO, dropped two more samples from an empty one. A
       sample-path or chip reset before that leaves the 10 drops
       unflagged. The toggle is also on ``rst_smp_n``, so asserting
       ``SMP_RST`` with the toggle at 1 sets ``SMP_LOSS`` with no drop
       (simulated: set 174 core edges after the last drop), against
       section 15.1's "no false edge follows a reset".
     - Serious
     - The sample-domain flop becomes a sticky flag, set by
       ``push && full`` and cleared by ``rst_smp_n``, and ``ERROR[5]``
       reads its synchronized level, so the bit clears only with the
       sample-path reset or chip reset, the requirement's second choice,
       which R38 makes workable. No drop is then lost to parity, the host
       restarts the sample path after a loss in any case, and the change
       needs three flops instead of five (set term: one ``a21o`` and one
       inverter on the existing ``~full`` net of the FIFO). Sections 4.3
       and 15.1 give the choice and its reason.
     - Fixed: the RTL patch holds the loss as a level (three flops).
       ``test=sample_reset`` drops samples during clock stops of 24 and 15
       sample periods and expects the bit after ``clk_core`` restarts
   * - R41
     - Sections 4.3 and 15.1 give the set latency as three to four core
       cycles after the dropping ``smp_clk`` edge. In RTL simulation of 11
       first drops the bit rose on the third ``clk_core`` edge after the
       drop, 2.08 to 2.60 periods after it, as the text's own count (up to
       one cycle, then one and one) gives. While ``clk_core`` is stopped
       no bound holds (R40).
     - Minor
     - The latency is given in edges: ``ERROR[5]`` on the third
       ``clk_core`` edge after the dropping edge, the fourth if the first
       stage resolves late, ``IRQ_STATUS.ERROR`` on the next edge and
       ``host_irq`` on the one after. A drop during a clock stop is
       flagged on the third edge after ``clk_core`` restarts (with R40).
     - Fixed: sections 4.3 and 15.1 give the latency in edges for the
       level design (second or third ``clk_core`` edge). ``test=sample_reset``
       checks ``host_irq`` 4 to 5 cycles after a single drop
   * - R42
     - The cases below hold in RTL simulation of the patch. Drops the
       core never sees as a full FIFO: after a stall of the reads, the
       write side dropped at core-side counts of 11, 9, 4 and 2, and
       after ``smp_clk`` resumed at a count of 0; each drop set the bit.
       A W1C write whose decode cycle met the set term left the bit set,
       one a cycle earlier also, and one a cycle later cleared it. Chip
       reset with the bit set cleared all five flops and no set followed
       the release. Entering test mode kept the bit, and the exit order of
       section 14.1 (``rst_n`` low before ``test_mode`` falls) cleared it
       with no set after the release.
     - None
     - None needed.
     - Not covered: bench items for the W1C race and for chip reset with
       a drop pending (with R39)
   * - R43
     - Each used flop joins a chain after the nearest flop of its branch.
       The last flop of chain 7 is ``u_regs.unit_sel[7]``, a
       register-file flop, so the first synchronizer stage can become the
       end of chain 7, which section 10 forbids, and a ``sdfrbpq_1`` would
       then drive the route to ``scan_out[7]``. Section 15 names no chain
       or position, and section 4.3 of the Interface Specification cites
       section 10 for the reset that ends test mode, which section 14.1
       gives. Chains hold 1,329 to 1,423 flops, so one flop in group 0 and
       four in group 3 leave them within 7% of one another.
     - Minor
     - Section 15 names the chains (the sample-domain flop in group 0,
       the register-file flops in chains 6 and 7), inserts a new flop
       before a chain's last flop, never after it, and gives the new
       lengths. The citation becomes section 14.1.
     - Fixed in ``eco/eco3_edit.tcl``: a used flop enters between two
       flops of its branch, never last. Covered by ``chain-balance``,
       ``scan-shift-sim`` and ``scan-capture-sim`` on the final netlist
       (``make eco3-checks``)
   * - R44
     - The toggle crosses about 1.7 mm, from the spare cluster nearest the
       sample front end (``spare_1``, 491.5 um by 1,995.8 um) to the one
       nearest the register file (``spare_14``, 1,234.6 um by 1,001.7 um).
       The frozen table holds Via3 to TopMetal2, so the route has Metal1 to
       Metal3 only, past strips that block Metal1 to Metal4, and the only
       antenna jump is to Metal3, so a long Metal3 run has no higher layer.
       Whether a ``sdfrbpq_1`` alone drives the net within the slew limit
       was not computed. Section 15 describes no route, repeater, antenna
       repair, fill or goal.
     - Minor
     - The toggle drives the net through its cluster's ``buf_4`` and one
       or two ``buf_4`` repeaters in clusters on the way, long runs lie on
       Metal2 with a Metal3 bridge at each input, metal fill on Metal1 to
       Metal3 is redone around the new routes while the base layers and
       their fill stay as in release 1.3, and section 15 gains the stage,
       frozen items and goals as sections 13 and 14 have them.
     - Changed plan: the flag stands in cluster 4 by the FIFO, the touched
       nets run on Metal1 to Metal5, which several of them used already, and
       TopVia1 to TopMetal2 are held (section 15.4). Covered by sign-off
       ``frozen``, ``antenna``, ``electrical`` and ``drc`` of ``volans_eco3``
   * - R45
     - No clock cell can be added, so each used flop takes an existing
       clock leaf, whose added load moves the leaf's other sinks, and its
       clock can
       arrive late against its chain neighbour, on shift paths that are
       hold-critical at the fast corner. Hold can then be mended only with
       spare cells, while the toggle's cluster spends both inverters and
       its buffer on the logic and the repeater, leaving NAND and NOR gates
       as delays. The frozen table's ``except`` is empty, so the five new
       sinks fail ``clock_tree``. The synchronizer's stages stand 235 to
       267 um apart (``spare_14`` and ``spare_40``, ``spare_21`` or
       ``spare_15``). With an assumed 7 ns of resolution time and the
       section's tau and T0, the MTBF of section 15.2 is about
       10\ :sup:`48` years, a figure the section does not give.
     - Minor
     - Section 15 states that a new flop takes the nearest leaf with room
       under the fanout limit of 8, that hold is mended with spare cells of
       its own or a neighbouring cluster, and gives the MTBF with the
       measured slack. The generated frozen table lists the new sinks
       under ``except`` with their reason.
     - Fixed in ``eco/eco3_edit.tcl`` (leaves and reset nets with fewer
       than 8 loads) and in the generated frozen table (used flops under
       ``except``). Covered by sign-off ``slack`` and ``frozen`` of
       ``volans_eco3``; the MTBF is in section 15.2
