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

The chip is not signed off. The flow runs from the RTL to a routed GDS with
seal ring and fill, and the whole sign-off has run once in all three modes
(R006, layout from commit bf8d5f4, RTL of commit 8ba366e). Every open item
stands in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, routed, slow corner, 5% OCV | 0 ns | +0.264 ns | R006 with the 0.5 ns repair margin, sign-off slack |
| Hold, all modes, fast corner | 0 ns | +0.085 ns | R006, sign-off slack |
| Slew, slow corner | 2.507 ns | 2 pins at 2.52 ns | R006, sign-off electrical |
| Placed WNS before the tree | at least -0.43 ns | +1.071 ns | R004 |
| Six passes of every lane in one block | at most 29,375 cycles | 24,778 | R006, bench workload |
| Channels tracked | at least 48 | 48 | R006, bench workload |
| Mutants caught, all / control | 85% / 70% | 90% / 95% | bench of commit after R006, sign-off mutants |
| Coverage, lines and branches | 90% | passed | R006, sign-off coverage |
| Utilization | 56% | 54.3% | R006, own check |
| Clock skew, core sinks | 0.6 ns | 0.441 ns (tree database) | R006, own check |
| Insertion delay from clk_core | 3.5 ns | 2.717 ns (tree database) | R006, own check |
| Hold buffers | 10% of cell area | 0.59% | R006, own check |
| Shift IR drop, four groups at 50 MHz | 2% | 1.55% | R006, own check |
| Chain lengths | within 10% | 6.6% | R006, own check |
| Scan flush and capture, BIST, reset X | pass | passed on the final netlist | R006, own checks |
| Power, workload | none | 47.78 mW | R006, sign-off power |
| IR drop | 1.6% | passed | R006, sign-off ir |
| Cells (synthesis) | 60,000 planned in the limits | 61,240 | R006, sign-off size |

Open: two slew pins 13 ps over (the router's timer reads them as met), the
port budgets of the `sdc` check, the reset crossing, and DRC and LVS, which ran in a separate sign-off run that had
not ended when these figures were written. RTL freeze is not declared,
because the reset crossing calls for an RTL change.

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
