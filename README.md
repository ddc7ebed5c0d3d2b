# Volans-TTE

Volans-TTE is a BeiDou RDSS/RNSS timing-transfer receiver chip in IHP
SG13G2. It takes 2-bit B1 and S-band samples from an RF front end, tracks 48
channels in eight correlator lanes, time-tags every code epoch against a
steered 64-bit time scale, and drives 1PPS and a time pulse. A host controls
it over SPI. The core runs at 117.5 MHz, with 12 SRAM macros and 72 pads, full
scan in eight chains with staggered shift, and memory BIST.

![Routed layout of release 1.4](doc/figures/routed_eco3.png)

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), the
hand-off views, pads, supplies and test protocol in
[doc/integration.rst](doc/integration.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), and the runs in
[runs/](runs/runs.rst). The tools and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

## Status

Release 1.4 (change 3: `ERROR.SMP_LOSS` reports samples that the sample
FIFO drops, revision 3 in `CONFIG`) is a metal-only change on release 1.3's
spare cells: a scripted stage (`make eco3-final`, Design Specification
section 15) that rewires 14 spares, adds, removes, moves and resizes no
cell, and keeps every base layer and TopVia1 to TopMetal2. Its whole
sign-off `signoff/volans_eco3.toml` ended in SIGNOFF PASS with `--record`
(R031) and with `--release` (R034, on the same build); its own, scan and
test checks passed (R032, R033). Figures of release 1.4 below come
from commit 71b7684 (run R031). Release 1.3 stays signed off with `--release`
(R027). No single `make signoff` from an empty build has yet run releases
1.1 to 1.4 at one commit.

## Targets

Each target of the Design Specification, section 11, and each locked limit,
with release 1.3's figure (run R026, repeated by R027) beside release 1.4's
(runs R031 and R032, commit 71b7684).

| Target | Limit | Release 1.3 | Release 1.4 | Check |
|---|---|---|---|---|
| Setup, routed, every mode and corner, 5% OCV | 0 ns | +0.175 ns (func, slow); capture +0.852 ns | +0.157 ns (func, slow); capture +0.852 ns | sign-off slack |
| Hold, every mode and corner | 0 ns | +0.098 ns (fast) | +0.096 ns (fast) | sign-off slack |
| 117.5 MHz (8.51 ns) at the slow corner | 8.51 ns | met | met | sign-off slack |
| Slew, capacitance, fanout | kit and SDC limits | passed | passed | sign-off electrical |
| Port budgets against the pad edge | locked budgets | passed | passed | sign-off sdc |
| Shift crossings between groups, setup / hold | 0 ns | +11.941 ns / +5.217 ns | +11.938 ns / +5.218 ns | `make eco3-shift-crossings` |
| Clock-domain crossings | listed schemes | passed, 471 | passed, 472 (the new synchronizer) | sign-off crossings |
| Utilization | 56% (54% to 58%) | 56.5% | 56.5% | own check |
| Die area | at most 7,235,000 um2 | 7,224,063 um2 | 7,224,063 um2 | sign-off goals |
| Clock skew, core sinks, func / capture | 0.6 ns | 0.359 ns / 0.402 ns | 0.362 ns / 0.405 ns | own check |
| Insertion delay from clk_core | 3.5 ns | 2.450 ns | 2.453 ns | own check |
| Hold buffers | 10% of cell area | 1.21% | 1.21% | own check |
| Chain lengths | within 10% | 6.6% (11,082 flops) | 6.7% (11,085 flops) | own check |
| Functional IR drop at the workload's power | 1.6% | 0.65% | 0.65% | sign-off ir |
| Shift IR drop, four groups at 50 MHz | 2% | 1.83% | 1.83% | own check |
| Macros idle in shift and capture | no enable at any macro clock edge | 12 idle at all 20,160 and 153,816 edges | 12 idle at all 20,184 and 154,032 edges | scan simulations |
| Shift, capture and BIST on the final netlist | pass | 8 of 8 chains; 20,766 captured bits; BIST 0x00000002 | 8 of 8 chains; 20,772 captured bits; BIST 0x00000002 | own checks |
| Test-mode exit in the stated order, then BIST | pass | 0x00000002, no rule break | 0x00000002, no rule break | `scan-exit-bist-sim` |
| No control output unknown after reset | pass | 0 of 5 outputs, 1,160 registers | 0 of 5 outputs, 1,162 registers | own check |
| Sample loss flagged (new) | every drop | not present: 9 sample-loss checks fail | 0 errors, on RTL and final netlist | `test=sample_reset` |
| Code epoch to tag, 1PPS latency, six passes, channels | 6 cycles, 3 cycles, 29,375, 48 | met (24,778 cycles, 48) | met (24,778 cycles, 48) | bench |
| Bench time | 40 s | 39 s | 26.9 to 29.5 s alone (R033); 40 s beside the sign-off's other checks (R031) | sign-off bench |
| Mutants caught, all / control | 85% / 70% | 100% / 95% | 96.7% / 95% | sign-off mutants |
| Coverage, lines / branches | 90% / 90% | 97.5% / 95.3% | 97.5% / 95.4% | sign-off coverage |
| Power, workload | none | 48.68 mW | 48.71 mW | sign-off power |
| Cells (synthesis) | 60,000 planned in the limits | 62,059 | 62,085 | sign-off size |
| DRC, kit deck and extra rules | no marker | none | none | sign-off drc |
| LVS, antennas | clean, ratio 200 | passed | passed | sign-off lvs, antenna |
| Hand-off views equal the committed ones | LEF equal, Liberty within 1% | passed (`views/eco2/`) | passed (`views/eco3/`) | sign-off rebuilt |
| Cells added, removed, moved, resized; nets rerouted | 1.3: 900, -, 0, -; 1,500. 1.4: 0, 0, 0, 0; 200 | 724, 49, 0, 0; 759 | 0, 0, 0, 0; 69 | sign-off frozen and goals |
| Base layers, TopVia1 to TopMetal2 (1.4) | unchanged | not applicable | unchanged | sign-off frozen |
| Spare cells | about 1% of the cells | 637 in 49 clusters | 14 used, 623 free | spare map of the views |

## Releases

Each release is a commit (a clone shows no tag). Releases 1.2 to 1.4 are
scripted stages on the routed database of the release before, with their
patches in `eco/` and their own sign-off configurations.

| Release | Change | Commit | Build and runs | Verdict |
|---|---|---|---|---|
| 1.0 | first layout | 87ed191 | R011, R012 | SIGNOFF PASS, `--release` |
| 1.1 | new macro slots, global route without overflow | 252f539 | R015 to R017; rebuilt R018, R023 | SIGNOFF PASS, `--release` |
| 1.2 | `PPS_DELAY`, revision 1 (change 1) | 673e03f | R019 to R022; rebuilt R024 | SIGNOFF PASS, `--release` |
| 1.3 | macros idle in test mode, revision 2, 637 spare cells (change 2) | 87dd82a | R025 to R028 | SIGNOFF PASS, `--release` |
| 1.4 | `ERROR.SMP_LOSS`, revision 3, metal-only on 14 spares (change 3) | 71b7684 | R029 to R034 | SIGNOFF PASS, `--release` (R034) |

The records are [runs/016-release-1.1.rst](runs/016-release-1.1.rst),
[runs/018-release-1.2.rst](runs/018-release-1.2.rst),
[runs/019-release-1.3.rst](runs/019-release-1.3.rst) and
[runs/020-release-1.4.rst](runs/020-release-1.4.rst).

## Open items

- No single `make signoff` from an empty build has run releases 1.1 to 1.4 at one commit; R031 and R034 ran on the build of R023 to R027.
- The test-mode runs (`make eco3-mutant-tests`, killing `hb_ack`, `step_go` and change 2's six survivors, and the R30 test) run outside the sign-off's bench, whose check refuses toggling scan clocks that the design declares without a period.
- The `hb_req` mutants are proven only under the stated assumption that every unit ignores the two registers while unselected; the lane 2 `load_valid` proof abstracts the state macro.
- The sign-off's draw of 1.4 leaves a new survivor, `pass` of lane 2's swap without reset, unanalysed.
- The synchronizer's resolution time (at least 6 ns, MTBF over 10^39 years) is estimated, not timed.
- The spare flop of cluster 10 is passed over by the assignment, since the router could not reach its output pin cleanly with the held wires.
- The 704 read data registers of the macros are unknown in capture and masked, and the macros' functional input pins are observed by neither scan nor BIST (R32).
- The shift IR check takes the timer's activity at the macros unless given the simulated accesses; the flops' clock pins were not examined the same way.
- The sign-off's `clock_skew_ns` (0.706 ns) spans every clock and mode; the specification's skew is the own check's, over the core sinks.
- `scan_capture_sim` of release 1.1 needs the placed netlist, which `make final` alone does not write (`make signoff` does).
- The stamps hold the thread count, so a call with another `THREADS` rebuilds from synthesis.

## Build and test

The project needs the installed `signoff` command, which is its sign-off,
and the tools named in [tools/README.rst](tools/README.rst), with the IHP
SG13G2 kit in `$PDK_ROOT`, the flow scripts in `$FLOW_HOME` and `z3` on the
path for the cone script of the changes.

The test command is `make ci`. It runs `signoff run signoff/volans.toml
--only lock,design,bench,coverage,mutants`, the same with `--only
lock,design,bench` for the patched sources of the three changes (`make
eco-function`, `make eco2-function`, `make eco3-function`), the flow through global placement,
the equivalence proof of the placed netlist, `signoff run --early` on the
placed DEF, the floorplan check and the own checks' self-test. `.ci/run`
calls it; on a clean clone with an empty HOME it passed in 9 minutes at
commit 71b7684.

`make final` builds release 1.1's routed, sealed and filled GDS, `make
eco-final` release 1.2's, `make eco2-final` release 1.3's and `make
eco3-final` release 1.4's, each on the database of the one before
(`build/volans/`, `build/volans_eco1/`, `build/volans_eco2/`,
`build/volans_eco3/`). `make views` and `make eco-views` to `make
eco3-views` write their hand-off views, whose LEF and Liberty are committed
in `views/`, `views/eco1/`, `views/eco2/` and `views/eco3/`. `make signoff` rebuilds every
stage and runs, for each release, the whole sign-off, the own checks, the
memory BIST simulation and the scan checks (`SIGNOFF_FLAGS=--record` or
`--release` pass on to the sign-off). `make eco2-checks` runs release
1.3's own and scan checks alone, `make eco2-frozen` compares its committed
frozen table with the stage's figures, and `make eco2-mutants` draws
mutants on the units that change 2 touches. `make eco3-checks` runs release
1.4's own and scan checks with the sample-loss runs on releases 1.3 and 1.4,
the test-mode exit simulation, the mutant tests and the proofs. `build/` holds everything built
and is never committed.

Each stage is redone when the content of its inputs or the text of its
command changes. The thread count (`THREADS`, 8 by default) is part of that
text, because results repeat only at a fixed count, so a call with another
count rebuilds every stage from synthesis.
