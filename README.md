# Volans-TTE

Volans-TTE is a BeiDou RDSS/RNSS timing-transfer receiver chip in IHP
SG13G2. It takes 2-bit B1 and S-band samples from an RF front end, tracks 48
channels in eight correlator lanes, time-tags every code epoch against a
steered 64-bit time scale, and drives 1PPS and a time pulse. A host controls
it over SPI. The core runs at 117.5 MHz, with 12 SRAM macros and 72 pads, full
scan in eight chains with staggered shift, and memory BIST.

![Routed layout of release 1.3](doc/figures/routed_eco2.png)

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), the
hand-off views, pads, supplies and test protocol in
[doc/integration.rst](doc/integration.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), and the runs in
[runs/](runs/runs.rst). The tools and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

## Status

Release 1.3 (functional change 2: every macro held idle in test mode,
revision 2 in `CONFIG`, 637 spare cells) is a scripted stage on release
1.2's routed database (`make eco2-final`, Design Specification section 14).
Its whole sign-off `signoff/volans_eco2.toml` ended in SIGNOFF PASS with
`--record` (run R026) and with `--release` at commit 87dd82a (run R027),
and its own and scan checks pass, among them the new macro monitor of the scan
simulations, which fails on release 1.2's netlist as it must. Releases 1.1 and 1.2 were
rebuilt from a clean clone on the same build and passed their sign-offs
with `--release` again (runs R023, R024), and once more at commit 87dd82a
beside R027. The figures below name the runs
that made them; the records are in `runs/`.

## Targets

Each target of the Design Specification, section 11, and each locked limit,
with release 1.2's figure (run R020, repeated by R024) beside release
1.3's (run R026, repeated by R027).

| Target | Limit | Release 1.2 | Release 1.3 | Check |
|---|---|---|---|---|
| Setup, routed, every mode and corner, 5% OCV | 0 ns | +0.183 ns (func, slow); capture +0.853 ns | +0.175 ns (func, slow); capture +0.852 ns | sign-off slack |
| Hold, every mode and corner | 0 ns | +0.097 ns (func, shift and capture, fast) | +0.098 ns (func, shift and capture, fast) | sign-off slack |
| 117.5 MHz (8.51 ns) at the slow corner | 8.51 ns | met | met | sign-off slack |
| Slew, capacitance, fanout | kit and SDC limits | passed | passed | sign-off electrical |
| Port budgets against the pad edge | locked budgets | passed | passed | sign-off sdc |
| Shift crossings between groups, setup / hold | 0 ns | not run | +11.941 ns (slow) / +5.217 ns (fast), scan data pins | `make eco2-shift-crossings` |
| Clock-domain crossings | listed schemes | passed, 471 crossings | passed, 471 crossings | sign-off crossings |
| Utilization | 56% (54% to 58%) | 56.2% | 56.5% | own check |
| Die area | at most 7,235,000 um2 | 7,224,063 um2 | 7,224,063 um2 | sign-off goals |
| Clock skew, core sinks, func / capture | 0.6 ns | 0.367 ns / 0.411 ns | 0.359 ns / 0.402 ns | own check |
| Insertion delay from clk_core | 3.5 ns | 2.457 ns | 2.450 ns | own check |
| Hold buffers | 10% of cell area | 1.22% | 1.21% | own check |
| Chain lengths | within 10% | 6.6% (11,082 flops) | 6.6% (11,082 flops) | own check |
| Functional IR drop at the workload's power | 1.6% | 0.65% | 0.65% | sign-off ir |
| Shift IR drop, four groups at 50 MHz | 2% | 1.83%; 1.89% with the macro accesses of the shift simulation | 1.83%, macros idle | own check |
| Macros idle in shift and capture | no enable at any macro clock edge | 12 of 12 accessed (5,464 and 11,722 edges) | 12 idle at all 20,160 and 153,816 edges | scan simulations |
| Global route, edges over capacity after the last update | none | 0 after 3 updates | 0 after 3 updates | own check |
| Code epoch to tag, constant and at most six cycles | 6 cycles | every tag at its epoch's own sample; RTL assertions | as 1.2 (same bench runs) | bench |
| 1PPS after the seconds rollover | 3 cycles | 2 cycles | 2 cycles | bench |
| Six passes of every lane in one block | at most 29,375 cycles | 24,778 | 24,778 | bench workload |
| Channels tracked | at least 48 | 48 | 48 | bench workload |
| Shift, capture and BIST on the final netlist | pass | 8 of 8 chains; 20,766 captured bits, no mismatch; BIST 0x00000002 | the same | own checks |
| No control output unknown after reset | pass | 0 of 5 outputs and 1,160 registers | the same | own check |
| Mutants caught, all / control | 85% / 70% | 100% / 95% | 100% / 95% (the survivor is proven equivalent by reasoning); the change's draw 86.7% / 90% (R028) | sign-off mutants; `make eco2-mutants` |
| Coverage, lines / branches | 90% / 90% | 97.5% / 95.3% | 97.5% / 95.3% | sign-off coverage |
| Power, workload | none | 48.66 mW | 48.68 mW | sign-off power |
| Cells (synthesis) | 60,000 planned in the limits | 61,909 | 62,059 | sign-off size |
| DRC, kit deck | no marker | none; router 0 violations | none, with the kit's extra rules too (R026); router 0 violations | sign-off drc |
| LVS | clean | passed | passed | sign-off lvs |
| Antennas | ratio 200 | passed | passed | sign-off antenna |
| Hand-off views equal the committed ones | LEF equal, Liberty within 1% | passed (`views/eco1/`) | passed (`views/eco2/`) | sign-off rebuilt |
| Cells moved, added; nets rerouted (the change's goals) | 0; 4,000 and 900; 6,000 and 1,500 | 0; 1,716 (623 removed); 4,255 | 0; 724 added (637 of them spares), 49 removed; 759 | sign-off frozen and goals |
| Frozen outline, pins, pin order, ports, placement, clock tree | the release before | kept | kept, with the 49 removed cells and the spare flops named | sign-off frozen |
| Spare cells | about 1% of the cells | none | 637 in 49 clusters (1.03% of the synthesized cells) | `make eco2-views` spare map |

## Releases

Each release is a commit (a clone shows no tag). Releases 1.2 and 1.3 are
scripted stages on the routed database of the release before, with their
patches in `eco/` and their own sign-off configurations.

| Release | Change | Commit | Build and runs | Verdict |
|---|---|---|---|---|
| 1.0 | first layout | 87ed191 | R011, R012 | SIGNOFF PASS, `--release` |
| 1.1 | new macro slots, global route without overflow | 252f539 | R015 to R017; rebuilt R018, R023 | SIGNOFF PASS, `--release` |
| 1.2 | `PPS_DELAY`, revision 1 (change 1) | 673e03f | R019 to R022; rebuilt R024 | SIGNOFF PASS, `--release` |
| 1.3 | macros idle in test mode, revision 2, 637 spare cells (change 2) | 87dd82a | R025 to R028 | SIGNOFF PASS, `--release` |

The records are [runs/016-release-1.1.rst](runs/016-release-1.1.rst),
[runs/018-release-1.2.rst](runs/018-release-1.2.rst) and
[runs/019-release-1.3.rst](runs/019-release-1.3.rst).

## Open items

- Mutants `hb_ack` and `step_go` of the time scale without reset survive; only a test-mode sequence with the scan clocks could tell them apart, and the bench drives none (runs/019-release-1.3.rst, section 7).
- Six survivors of change 2's own mutant draw (R028) are not analysed and have no test; the draw passes its bars.
- No test yet for a BIST run cut by `test_mode` (Design Review R30) or for leaving test mode in the stated order on the netlist (R31); the integration notes give the rules.
- The 704 read data registers of the macros are unknown in capture and masked, and the macros' functional input pins are observed by neither scan nor BIST (R32).
- The shift IR check and the views take the timer's activity at the macros (one clock transition a cycle, enable probabilities that the `test_mode` setting does not reach); the check can take the simulated accesses instead (`-macro_accesses`), and the flops' clock pins were not examined the same way.
- The bench uses all twelve runs the design list allows, in 39 of its 40 seconds.
- The sample FIFO reports no overflow of its own, and the specification gives no exact first sample after a sample-path release; the bench checks a lower bound.
- The sign-off's `clock_skew_ns` (0.706 ns) spans every clock and mode; the specification's skew is the own check's, over the core sinks.
- `scan_capture_sim` of release 1.1 needs the placed netlist, which `make final` alone does not write (`make signoff` does).
- `make signoff` ran from an empty build at commit ebc9d29 (releases 1.1 and 1.2); release 1.3's stage, sign-off and checks ran on that build at later commits, whose stamps left the earlier stages standing. No single `make signoff` from an empty build at the release commit was run.
- The stamps hold the thread count, so a call with another `THREADS` rebuilds from synthesis.

## Build and test

The project needs the installed `signoff` command, which is its sign-off,
and the tools named in [tools/README.rst](tools/README.rst), with the IHP
SG13G2 kit in `$PDK_ROOT`, the flow scripts in `$FLOW_HOME` and `z3` on the
path for the cone script of the changes.

The test command is `make ci`. It runs `signoff run signoff/volans.toml
--only lock,design,bench,coverage,mutants`, the same with `--only
lock,design,bench` for the patched sources of both changes (`make
eco-function`, `make eco2-function`), the flow through global placement,
the equivalence proof of the placed netlist, `signoff run --early` on the
placed DEF, the floorplan check and the own checks' self-test. `.ci/run`
calls it; on a clean clone with an empty HOME it passed in 9 minutes at
commit f2b5395.

`make final` builds release 1.1's routed, sealed and filled GDS, `make
eco-final` release 1.2's and `make eco2-final` release 1.3's, each on the
database of the one before (`build/volans/`, `build/volans_eco1/`,
`build/volans_eco2/`). `make views`, `make eco-views` and `make eco2-views`
write their hand-off views, whose LEF and Liberty are committed in
`views/`, `views/eco1/` and `views/eco2/`. `make signoff` rebuilds every
stage and runs, for each release, the whole sign-off, the own checks, the
memory BIST simulation and the scan checks (`SIGNOFF_FLAGS=--record` or
`--release` pass on to the sign-off). `make eco2-checks` runs release
1.3's own and scan checks alone, `make eco2-frozen` compares its committed
frozen table with the stage's figures, and `make eco2-mutants` draws
mutants on the units that change 2 touches. `build/` holds everything built
and is never committed.

Each stage is redone when the content of its inputs or the text of its
command changes. The thread count (`THREADS`, 8 by default) is part of that
text, because results repeat only at a fixed count, so a call with another
count rebuilds every stage from synthesis.
