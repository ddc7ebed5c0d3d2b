# Volans-TTE

Volans-TTE is a BeiDou RDSS/RNSS timing-transfer receiver chip in IHP
SG13G2. It takes 2-bit B1 and S-band samples from an RF front end, tracks 48
channels in eight correlator lanes, time-tags every code epoch against a
steered 64-bit time scale, and drives 1PPS and a time pulse. A host controls
it over SPI. The core runs at 117.5 MHz, with 12 SRAM macros and 72 pads, full
scan in eight chains with staggered shift, and memory BIST.

![Routed layout](doc/figures/routed.png)

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), the
hand-off views, pads, supplies and test protocol in
[doc/integration.rst](doc/integration.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), and the runs in
[runs/](runs/runs.rst).

## Status

Release 1.2 (functional change 1: `PPS_DELAY`, the output time and
revision 1 in `CONFIG`) is signed off: its whole sign-off ended in SIGNOFF
PASS with `--record` at
commit 0f5219c (run R020) and with `--release` at commit 673e03f (run
R021, 32 checks), on the same build as release 1.1's rebuilt sign-off
(R018), with `signoff/pending` empty and every own and scan check of the
change passed in the same target. It is a scripted stage on the
final database of release 1.1 (`make eco-final`, Design Specification
section 13), with the RTL and bench changes as patches in `eco/` and its
own sign-off configuration `signoff/volans_eco1.toml`, whose `[frozen]`
table keeps release 1.1's outline, pins, ports, placement and clock tree.
On a clean build of commit 555f27e on a new machine, which repeated
release 1.1's figures exactly and passed its sign-off again with the
release bars (run R018), the stage of commit 90078f4 and later adds 1,716
cells (64 registers, 1,434 cone gates, clock and repair buffers) and
removes 623, moves and resizes none, and reroutes 4,255 nets against the
goal of 6,000 (sign-off `frozen` and `goals`). The cone script takes 286
nets of the new cones from the database, each proven equal by a SAT
solver, and the output time is one fraction adder whose carry selects the
seconds (run R019, Design Review R27).

Release 1.1 (commit 252f539) is signed off. A clone shows no release tag,
so releases are named by commit. Its layout is the
new one of runs R013 and R015: the sample buffers stand turned at the west
of the central band, each lane's macro takes the slot that faces its logic,
the global route ends with no gcell edge over capacity, and the detailed
router holds the kit's TopMetal2 wide-line spacing (rule TM2.bR), which the
kit's technology LEF lacks. A clean clone of commit beb32d6, with `build/`
linked to an empty folder, built every stage from synthesis (run R015). On
that build the whole sign-off with `--record` ended in SIGNOFF PASS at
commit 7645172 (run R016, 30 checks passed, `runs/signoff.csv` committed as
252f539), and with `--release` at commit 252f539 (run R017), each in
`func`, `shift` and `capture`, with `signoff/pending` empty and every own
check and scan check passed in the same target. The layout picture above is
R015's build. Release 1.0 (commit 87ed191, runs R011 and R012)
is the previous layout.

Closed by release 1.2:

- The change's goal of at most 6,000 rerouted nets, missed with 7,947 in
  the first form of the patch: the stage takes proven-equal nets from the
  database and the output time is one adder (4,255; Design Review R23 and
  R27).
- The capture simulation's 128 mismatches on the sample buffers' read
  registers on the change's layout (Design Review R28).
- The global route check reads the change's stage log, whose routes are
  updates of the finished database (self-tested on a log with one track
  over).

Closed since release 1.0:

- The global route ends with no gcell edge over capacity after the
  stage's route updates (144 tracks at R011; R013, R015;
  `make check-global-route`, self-tested on a log with one track over).
- The one DRC marker of R014 (TM2.bR, a signal wire on TopMetal2 4.99 um
  from a 13.33 um supply strap): the router reads the rule as a spacing
  table before detailed routing, and the ring's TopMetal2 lines stand 5 um
  apart (runs/015-topmetal2-rule.rst). Router 0 violations, sign-off DRC no
  marker.
- `clock_skew` and `insertion_delay` count an antenna diode on a clock net
  as a load and still fail on any other stray pin (self-test cases for
  both); `make ci` now runs the checks' self-test.

Closed before release 1.0 and kept: shift times every path between scan
groups at the staggered edges, setup and hold, through the lockup latches,
with only the pins that `scan_en` deselects bounded by pin
(runs/010-closure.rst); the core is 1,800 x 2,101.68 um and the die
7,224,063 um2 against the goal of 7,235,000 um2, at 55.9%; `clock_skew`
measures the core sinks in capture too.

Open:

- Release 1.2's worst setup path is the new pulse logic at the slow
  corner, +0.183 ns (the time scale's fraction through the 32-bit adder
  and the seconds compare to `pps_level`), where release 1.1's worst was
  +0.856 ns; the repair of the change may not resize release 1.1's cells.
- The memories' BIST port is not held in test mode, so shifting reads and
  writes the memories (Design Review R28, both releases). The capture
  simulation reads the memories as unknown, as test generation must.
- One mutant of the change's draw survived (lane 2's swap, `load_valid`
  stuck at 1 in `load_early`); it is judged equivalent by reasoning, not
  by a test or a proof (runs/018-release-1.2.rst).
- `make shift-crossings` was not run on release 1.2's layout; its shift
  timing passed in the sign-off.
- A mutant draw on the two units that the change touches (`make
  eco-mutants`, run R022) passes its bars (28 of 30, 16 of 20), but six
  survivors remain in release 1.1's lines of the time scale and the
  register file (listed in runs/018-release-1.2.rst), with no test yet.
  Its survivor on the new logic and two in release 1.1's lines are caught
  by tests that the bench patch gained after the release commit 673e03f
  (the design is unchanged).
- The shift IR drop is 1.81% (own check; 1.86% in the views) against the
  2% limit, where release 1.0 had 1.23%, since the one-column rail via
  stacks that gave the global route its room add resistance.
- The first global route leaves two gcell edges two tracks over in the
  filter's area; the stage's route updates after timing repair clear them
  before detailed routing (`global_route` check). The residual moves by a
  few tracks with any placement change.
- The kit's own deck for TM2.bR does not flag two wide lines side by side
  (the ring's former 3 um gap passed it); the router's reading of the rule
  does, and the ring now meets it.
- The sample FIFO reports no overflow of its own, and the specification
  gives no exact first sample after a sample-path release, so the bench
  checks a lower bound (Interface Specification, section 1.3).
- The epoch-to-tag delay itself lies inside the chip. The bench checks
  that every tag holds its epoch's own sample, and the six-cycle bound is
  held by the RTL's assertions in the lane and the measurement unit.
- The sign-off's `clock_skew_ns` (0.706 ns at R016) is taken per clock over
  every sink, lockup latches' enables included; the own check's whole-chip
  line names `scan_clk3` in capture (the SPI branch). The specification's
  skew is measured over the core-domain flops and macros by the own check.

## Targets

Each target of the Design Specification, section 11, and each locked limit
is listed with its figure for both releases. Release 1.1's sign-off figures
come from run R016 (commit 7645172) on the release build of R015, and a
clean rebuild at commit 555f27e repeated them exactly with the release bars
(run R018). Release 1.2's come from run R020 (commit 0f5219c) on R018's
build, with its own and scan checks in the same target; run R021 at the release
commit 673e03f repeated them with the release bars.

| Target | Limit | Release 1.1 | Release 1.2 | Check |
|---|---|---|---|---|
| Setup, routed, every mode and corner, 5% OCV | 0 ns | +0.856 ns (capture, slow); func +0.941 ns | +0.183 ns (func, slow); capture +0.853 ns | sign-off slack |
| Hold, every mode and corner | 0 ns | +0.097 ns (func and capture, fast) | +0.097 ns (func and capture, fast) | sign-off slack |
| 117.5 MHz (8.51 ns) at the slow corner | 8.51 ns | met | met | sign-off slack |
| Slew, capacitance, fanout | kit and SDC limits | passed | passed | sign-off electrical |
| Port budgets against the pad edge | locked budgets | passed | passed | sign-off sdc |
| Shift crossings between groups, setup / hold | 0 ns | +12.057 ns (slow) / +5.212 ns (fast), scan data pins (R017's build) | not run; the sign-off's shift timing passed (+3.430 ns setup, +0.097 ns hold) | `make shift-crossings` |
| Clock-domain crossings | listed schemes | passed, 471 crossings | passed, 471 crossings | sign-off crossings |
| Utilization | 56% | 55.9% | 56.2% | own check |
| Die area | at most 7,235,000 um2 | 7,224,063 um2 | 7,224,063 um2 | sign-off goals |
| Clock skew, core sinks, func / capture | 0.6 ns | 0.375 ns / 0.418 ns | 0.367 ns / 0.411 ns | own check |
| Insertion delay from clk_core | 3.5 ns | 2.462 ns | 2.457 ns | own check |
| Hold buffers | 10% of cell area | 1.23% | 1.22% | own check |
| Chain lengths | within 10% | 6.6% | 6.6% (11,082 flops) | own check |
| Functional IR drop at the workload's power | 1.6% | 0.64% | 0.65% | sign-off ir |
| Shift IR drop, four groups at 50 MHz | 2% | 1.81% | 1.83% (views 1.88%) | own check |
| Global route, edges over capacity after the last update | none | 0 (2 tracks on the first route) | 0 after 3 updates (1 track on the first) | own check |
| Code epoch to tag, constant and at most six cycles | 6 cycles | every tag at its epoch's own sample, 334 records over 8 lanes; the delay is held by RTL assertions | as 1.1 (same bench runs) | bench, tracking runs |
| 1PPS after the seconds rollover | 3 cycles | 2 cycles at three rollovers | 2 cycles from the output time's rollover, 15 rollovers | bench, `test=timescale`, `test=pps_delay` |
| Six passes of every lane in one block | at most 29,375 cycles | 24,778 | 24,778 | bench workload |
| Channels tracked | at least 48 | 48 | 48 | bench workload |
| Shift, capture and BIST on the final netlist | pass | 8 of 8 chains flushed in 1,680 cycles; 20,638 captured bits with no mismatch; BIST status 0x00000002 | 8 of 8 chains in 1,680 cycles; 20,766 captured bits with no mismatch, memories read as unknown; BIST status 0x00000002 | own checks |
| No control output unknown after reset | pass | 0 of 5 outputs and 1,096 registers | 0 of 5 outputs and 1,160 registers | own check |
| Mutants caught, all / control | 85% / 70% | 100% / 100% | 100% / 95% (one survivor judged equivalent); on the changed units alone 93.3% / 80% (R022) | sign-off mutants; `make eco-mutants` |
| Coverage, lines / branches | 90% / 90% | 97.4% / 95.2% | 97.5% / 95.3% | sign-off coverage |
| Power, workload | none | 48.15 mW | 48.66 mW | sign-off power |
| Cells (synthesis) | 60,000 planned in the limits | 61,177 | 61,909 | sign-off size |
| DRC, kit deck with extra rules | no marker | none counted; router 0 violations | none counted; router 0 violations | sign-off drc |
| LVS | clean | passed | passed | sign-off lvs |
| Antennas | ratio 200 | passed | passed | sign-off antenna |
| Hand-off views equal the committed ones | LEF equal, Liberty within 1% | passed | passed (`views/eco1/`) | sign-off rebuilt |
| Cells moved, added; nets rerouted (the change's goals) | 0; 4,000; 6,000 | not applicable | 0; 1,716 (623 removed, none resized); 4,255 | sign-off frozen and goals |
| Frozen outline, pins, pin order, ports, placement, clock tree | release 1.1's | not applicable | kept, 623 removed cells and the new registers and clock cells named | sign-off frozen |

## Release 1.2

Release 1.2 is commit 673e03f (a clone shows no tag). Its build is a clean
clone of commit 555f27e with `build/` linked to an empty folder, which
built every stage of release 1.1 from synthesis with 8 threads and signed
it off again with `--release` (run R018). The clone then took the later
commits, which redid only the change's stage and left release 1.1's
stages standing (each stage's stamp holds the content of its inputs). At
commit 0f5219c `make eco-signoff SIGNOFF_FLAGS=--record` wrote the change's
views, ran its whole sign-off (run R020) and its own and scan checks, and
at 673e03f `make eco-signoff SIGNOFF_FLAGS=--release` did the same with the
release bars (run R021). The record, with the frozen figures, the
comparison with release 1.1 and the worst path of each mode and corner, is
[runs/018-release-1.2.rst](runs/018-release-1.2.rst). `make views` and
`make eco-views` write the views of both releases side by side
(`build/volans/views/`, `build/volans_eco1/views/`); the integration notes
list them and the change's registers. The routed layout of release 1.2,
from the stage of R020's build (`make eco-final`), is
[doc/figures/routed_eco1.png](doc/figures/routed_eco1.png).

## Release 1.1

Release 1.1 is commit 252f539 (a clone shows no tag). The release build is a clean
clone of commit beb32d6 with `build/` linked to an empty folder, which built
every stage from synthesis with 8 threads (run R015). The later commits
change the own clock checks, `signoff/pending`, `runs/signoff.csv`, the
tools' notes and documents, so that the runs at commits 7645172 (`--record`,
run R016) and 252f539 (`--release`, run R017) redid no stage of the flow.
Each wrote the hand-off views, ran the whole sign-off and the own checks,
the memory BIST simulation of the final netlist and the scan checks, which
all passed. The record is [runs/016-release-1.1.rst](runs/016-release-1.1.rst).

## Release 1.0

Release 1.0 is commit 87ed191 (a clone shows no tag). The release build is a clean
clone with `build/` linked to an empty folder. It built every stage from
synthesis at commit d98d263 (8 threads), took commit 390a7f5, which
redid the stages from detailed routing on for the antenna diode, and then
the release commit, whose later commits change only documents and the
record, so that `make signoff SIGNOFF_FLAGS=--release` there redid no stage
(each stage's stamp holds the content of its inputs). That target wrote
the hand-off views, ran the whole sign-off with the release bars (run R011,
SIGNOFF PASS), and ran the own checks, the memory BIST simulation of the
final netlist and the scan checks, which all passed. The release record is
[runs/011-release.rst](runs/011-release.rst).

`make views` writes the hand-off views into `build/volans/views/`: the GDS
with seal ring and fill, the netlist with and without its physical-only
cells, SPEF at the nominal, maximum and minimum extraction, the constraints
of each mode, the LEF abstract of the die, Liberty models at the slow,
typical and fast corners, the pad and chain maps, timing reports of `func`
and `shift`, and IR reports. The LEF and the three Liberty models are
committed in `views/`. The integration notes list each view.

## Build and test

The project needs the installed `signoff` command, which is its sign-off,
and the tools named in [tools/README.rst](tools/README.rst), with the IHP
SG13G2 kit in `$PDK_ROOT` and the flow scripts in `$FLOW_HOME`. The
change's stage also needs `z3` on the path, whose proofs choose the nets
that the change takes from release 1.1's database.

The test command is `make ci`. It runs `signoff run signoff/volans.toml
--only lock,design,bench,coverage,mutants`, the flow through global
placement, the equivalence proof of the placed netlist against the RTL,
`signoff run --early` on the placed DEF, the floorplan check, and the own
checks' self-test (each check on its bad input, and the clock checks on a
tree with an antenna diode, which must pass), and `signoff run
signoff/volans_eco1.toml --only lock,design,bench` on the patched copy of
the sources (`make eco-function`). CI runs `.ci/run`, which calls it; on a
clean clone with an empty HOME it passed in 8m50s at commit 08e99f1.

`make final` builds the routed, sealed and filled GDS, `make views` the
hand-off views of the final layout, `make checks` runs the project's own
checks, and `make signoff` rebuilds every stage, writes the views and runs
the whole sign-off, the own checks, the memory BIST simulation of the final
netlist and the scan checks (`SIGNOFF_FLAGS=--record` or `--release` pass on
to the sign-off), and then the same for the change (`make eco-signoff`).
The change has its own targets: `make eco-final` (patched sources,
synthesis, the stage on release 1.1's final database, GDS with seal ring
and fill, in `build/volans_eco1/`), `make eco-views` (its views; LEF and
Liberty committed in `views/eco1/`), `make eco-checks` (its own and scan
checks), `make eco-frozen` (compares the committed frozen table with the
one written from the stage's figures), `make eco-mutants` (a mutant draw
on the units that the change touches) and `make eco-signoff`. `make shift-crossings` lists the shift paths between scan
groups from a whole run's extraction. `build/` holds everything built and is
never committed; `views/` holds the committed LEF abstract and Liberty
models, which `make views` writes.

Each stage is redone when the content of its inputs or the text of its
command changes. The thread count (`THREADS`, 8 by default) is part of that
text, because results repeat only at a fixed count, so a call with another
count rebuilds every stage from synthesis.
