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

The chip is released as 1.0. The whole sign-off ended in SIGNOFF PASS with
`--release` in all three modes, on a clean build of the release commit
87ed191 (run R011, `make signoff SIGNOFF_FLAGS=--release`), with
`signoff/pending` empty, and every own check and scan check passed in the
same target. R011 compared its figures with those that run R010 had
recorded (commit 87ed191), on a build of the same flow without the one
antenna diode, and found all within 2%. A whole run with `--record` on the
release build itself then ended in SIGNOFF PASS too (run R012, 30 checks
passed), and `runs/signoff.csv` holds its figures. The RTL is frozen at
commit b381c5b.

**The repository's head has a new layout that has not yet passed the
sign-off.** To clear the global route's overflow, the sample buffers stand
turned at the west of the central band, each lane's macro takes the slot
that faces its logic, and the power grid and router settings changed (run
R013, runs/013-global-route.rst): the global route now ends with no edge
over capacity (144 tracks at R011). The whole sign-off of that layout from
a clean checkout with `--release` (run R014, commit c43f5dd) ended in
SIGNOFF FAIL, 29 checks passed, with two misses listed in `signoff/pending`:
one DRC marker of TM2.bR (a signal wire on TopMetal2 4.99 um from a wide
pad strap, a rule the router does not hold) and the record, whose figures
moved with the layout. Every own and scan check passed there. The layout
picture above is R014's. Release 1.0 (tag v1.0, commit 87ed191) stays the
released chip until the new layout passes.

Closed since R009:

- Shift times every path between scan groups at the staggered edges, setup
  and hold, through the lockup latches. Only the pins that `scan_en`
  deselects keep a bound of one tester cycle, named by pin
  (runs/010-closure.rst, section 1).
- The core is 1,800 x 2,101.68 um (556 rows) and the die 2,541 x 2,843 um,
  7,224,063 um2 against the goal of 7,235,000 um2, at 55.9% utilization.
- Routing channels at the inner macro rows' west ends took the global
  route's overflow off the core ring's via stacks.
- The global route of the new layout ends with no gcell edge over capacity
  (R013, R014; `make check-global-route`, self-tested on a log with one
  track over).
- `clock_skew` measures the core sinks in capture too, and delay cells
  behind the early scan clocks align the four groups.
- The hand-off views, the integration notes and release 1.0.

Open:

- **New layout not signed off.** R014 failed on one TM2.bR DRC marker and
  on the record (above); the next steps are a rule-aware fix of that one
  wire and a `--record` run, then `--release`. Its shift IR drop is 1.82%
  (own check) against the 2% limit, where release 1.0 had 1.23%, since the
  one-column rail via stacks that gave the global route its room add
  resistance.
- The first global route of the new layout leaves one track over in the
  filter's area; the stage's update after timing repair clears it before
  detailed routing (`global_route` check).
- The sample FIFO reports no overflow of its own, and the specification
  gives no exact first sample after a sample-path release, so the bench
  checks a lower bound (Interface Specification, section 1.3).
- The epoch-to-tag delay itself lies inside the chip. The bench checks
  that every tag holds its epoch's own sample, and the six-cycle bound is
  held by the RTL's assertions in the lane and the measurement unit.
- The sign-off's `clock_skew_ns` (0.709 ns at R010) is taken per clock over
  every sink, lockup latches' enables included, from the mean of early and
  late arrival. The specification's skew is measured over the core-domain
  flops and macros by the own check.

## Targets

Each target of the Design Specification, section 11, and each locked limit
is listed with its figure. Sign-off figures come from run R011 on the release commit, and the own checks ran in the same `make signoff`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, routed, every mode and corner, 5% OCV | 0 ns | +0.434 ns (func, slow) | R011, sign-off slack |
| Hold, every mode and corner | 0 ns | +0.086 ns (func, fast) | R011, sign-off slack |
| 117.5 MHz (8.51 ns) at the slow corner | 8.51 ns | met | R011, sign-off slack |
| Slew, capacitance, fanout | kit and SDC limits | passed | R011, sign-off electrical |
| Port budgets against the pad edge | locked budgets | passed | R011, sign-off sdc |
| Shift crossings between groups, setup / hold | 0 ns | +12.47 ns / +5.15 ns | R010, `make shift-crossings` |
| Clock-domain crossings | listed schemes | passed, 471 crossings | R011, sign-off crossings |
| Utilization | 56% | 55.9% | R011, own check |
| Die area | at most 7,235,000 um2 | 7,224,063 um2 | R011, sign-off goals |
| Clock skew, core sinks, func / capture | 0.6 ns | 0.361 ns / 0.288 ns | R011, own check |
| Insertion delay from clk_core | 3.5 ns | 2.502 ns | R011, own check |
| Hold buffers | 10% of cell area | 0.88% | R011, own check |
| Chain lengths | within 10% | 6.6% | R011, own check |
| Functional IR drop at the workload's power | 1.6% | 0.42% | R011, sign-off ir |
| Shift IR drop, four groups at 50 MHz | 2% | 1.23% | R011, own check |
| Code epoch to tag, constant and at most six cycles | 6 cycles | every tag at its epoch's own sample, 334 records over 8 lanes; the delay is held by RTL assertions | bench, tracking runs |
| 1PPS after the seconds rollover | 3 cycles | 2 cycles at three rollovers | bench, `test=timescale` |
| Six passes of every lane in one block | at most 29,375 cycles | 24,778 | R011, bench workload |
| Channels tracked | at least 48 | 48 | R011, bench workload |
| Shift, capture and BIST on the final netlist | pass | 8 of 8 chains flushed in 1,680 cycles; 20,642 captured bits with no mismatch; BIST status 0x00000002 on the final netlist | R011, own checks |
| No control output unknown after reset | pass | 0 of 5 outputs and 1,096 registers | R011, own check |
| Mutants caught, all / control | 85% / 70% | 100% / 100% | R011, sign-off mutants |
| Coverage, lines / branches | 90% / 90% | 97.4% / 95.2% | R011, sign-off coverage |
| Power, workload | none | 48.26 mW | R011, sign-off power |
| Cells (synthesis) | 60,000 planned in the limits | 61,177 | R011, sign-off size |
| DRC, kit deck with extra rules | no marker | none counted | R011, sign-off drc |
| LVS | clean | passed | R011, sign-off lvs |
| Antennas | ratio 200 | passed | R011, sign-off antenna |
| Hand-off views equal the committed ones | LEF equal, Liberty within 1% | passed | R011, sign-off rebuilt |

## Release 1.0

Release 1.0 is commit 87ed191, tagged `v1.0`. The release build is a clean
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
SG13G2 kit in `$PDK_ROOT` and the flow scripts in `$FLOW_HOME`.

The test command is `make ci`. It runs `signoff run signoff/volans.toml
--only lock,design,bench,coverage,mutants`, the flow through global
placement, the equivalence proof of the placed netlist against the RTL,
`signoff run --early` on the placed DEF, and the floorplan check. CI runs
`.ci/run`, which calls it.

`make final` builds the routed, sealed and filled GDS, `make views` the
hand-off views of the final layout, `make checks` runs the project's own
checks, and `make signoff` rebuilds every stage, writes the views and runs
the whole sign-off, the own checks, the memory BIST simulation of the final
netlist and the scan checks (`SIGNOFF_FLAGS=--record` or `--release` pass on
to the sign-off). `make shift-crossings` lists the shift paths between scan
groups from a whole run's extraction. `build/` holds everything built and is
never committed; `views/` holds the committed LEF abstract and Liberty
models, which `make views` writes.

Each stage is redone when the content of its inputs or the text of its
command changes. The thread count (`THREADS`, 8 by default) is part of that
text, because results repeat only at a fixed count, so a call with another
count rebuilds every stage from synthesis.
