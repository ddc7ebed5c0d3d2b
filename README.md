# Volans-TTE

Volans-TTE is a BeiDou RDSS/RNSS timing-transfer receiver chip in IHP
SG13G2. It takes 2-bit B1 and S-band samples from an RF front end, tracks 48
channels in eight correlator lanes, time-tags every code epoch against a
steered 64-bit time scale, and drives 1PPS and a time pulse. A host controls
it over SPI. The core runs at 117.5 MHz, with 12 SRAM macros and 72 pads, full
scan in eight chains with staggered shift, and memory BIST.

![Routed layout](doc/figures/routed.png)

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), the review
findings in [doc/design_review.rst](doc/design_review.rst), and the runs in
[runs/](runs/runs.rst).

## Status

The chip is signed off: the whole sign-off ended in SIGNOFF PASS in all
three modes on the routed, sealed and filled chip (run R009, RTL of commit
b381c5b, layout of commit 9e5417f with the fill of commit 1906190), with
`signoff/pending` empty. The figures below come from R007 and R008, on the
same build.

RTL freeze is declared at commit b381c5b. The core is 1,800 x 2,162.16 um
and the die 2,541 x 2,903 um, with 54.5% utilization (R007, own check).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, routed, every mode and corner, 5% OCV | 0 ns | +0.271 ns | R008, sign-off slack |
| Hold, every mode and corner | 0 ns | +0.078 ns | R008, sign-off slack |
| Slew, capacitance, fanout | kit and SDC limits | passed | R007, sign-off electrical |
| Port budgets against the pad edge | locked budgets | passed | R007, sign-off sdc |
| Clock-domain crossings | listed schemes | passed, 471 crossings | R007, sign-off crossings |
| Placed WNS before the tree | at least -0.43 ns | +1.071 ns | R004 |
| Six passes of every lane in one block | at most 29,375 cycles | 24,778 | R007, bench workload |
| Channels tracked | at least 48 | 48 | R007, bench workload |
| Mutants caught, all / control | 85% / 70% | 100% / 100% | R008, sign-off mutants |
| Coverage, lines / branches | 90% / 90% | 97.4% / 95.2% | R008, sign-off coverage |
| Utilization | 56% | 54.5% | R007, own check |
| Clock skew, core sinks, routed | 0.6 ns | 0.353 ns | R007, own check |
| Insertion delay from clk_core, routed | 3.5 ns | 2.436 ns | R007, own check |
| Hold buffers | 10% of cell area | 0.83% | R007, own check |
| Shift IR drop, four groups at 50 MHz | 2% | 1.25% | R007, own check |
| Chain lengths | within 10% | 6.6% | R007, own check |
| Scan flush and capture, BIST, reset X | pass | passed on the final netlist | R007, own checks |
| Power, workload | none | 48.29 mW | R007, sign-off power |
| IR drop | 1.6% | 0.42% | R007, sign-off ir |
| Cells (synthesis) | 60,000 planned in the limits | 61,177 | R007, sign-off size |
| DRC, kit deck with extra rules | no marker | none counted (1,018 Pad.fR of the kit's bond pad, noted) | R008, sign-off drc |
| LVS | clean | passed | R008, sign-off lvs |

Open: nothing in the sign-off. The global route ends with 325 tracks of
overflow that detailed routing clears. The bench checks only a lower bound
on the first sample after a sample-path release, since the specification
gives no exact figure, and the sample FIFO reports no overflow of its own
(Interface Specification, section 1.3).

## Build and test

The project needs the installed `signoff` command, which is its sign-off,
and the tools named in [tools/README.rst](tools/README.rst), with the IHP
SG13G2 kit in `$PDK_ROOT` and the flow scripts in `$FLOW_HOME`.

The test command is `make ci`. It runs `signoff run signoff/volans.toml
--only lock,design,bench,coverage,mutants`, the flow through global placement, the
equivalence proof of the placed netlist against the RTL, `signoff run --early`
on the placed DEF, and the floorplan check. CI runs `.ci/run`, which calls it.

`make final` builds the routed, sealed and filled GDS, `make checks` runs
the project's own checks, and `make signoff` rebuilds every stage and runs
the whole sign-off, the own checks and the scan checks. `build/` holds everything built and is never
committed.

Each stage is redone when the content of its inputs or the text of its
command changes. The thread count (`THREADS`, 8 by default) is part of that
text, because results repeat only at a fixed count, so a call with another
count rebuilds every stage from synthesis.
