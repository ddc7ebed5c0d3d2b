# Volans-TTE

Volans-TTE is a BeiDou RDSS/RNSS timing-transfer receiver chip in IHP
SG13G2. It takes 2-bit B1 and S-band samples from an RF front end, tracks 48
channels in eight correlator lanes, time-tags every code epoch against a
steered 64-bit time scale, and drives 1PPS and a time pulse. A host controls
it over SPI. The core runs at 117.5 MHz, with 12 SRAM macros and 72 pads, full
scan in eight chains with staggered shift, and memory BIST.

![Routed layout of release 1.6](doc/figures/routed_eco5.png)

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), the
hand-off views, pads, supplies and test protocol in
[doc/integration.rst](doc/integration.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), and the runs in
[runs/](runs/runs.rst). The tools and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

## Status

Release 1.6 (change 5) is release 1.5 with antenna diodes at the memory
macros and the I/O pads; its function, netlist, scan chains and `CONFIG`
(revision 4) are release 1.5's. The router's antenna check and the
sign-off's read a macro's or pad's pin by its LEF figures alone, so they
see neither the metal and gates inside the SRAMs nor the layer on which a
pad's or macro's driver joins its output. A scripted stage on release
1.5's final database, with every cell locked, places a diode beside every
input pin of the 12 macros and 12 output pads and beside every gate that a
macro or pad drives, 3,850 in all, and reroutes their 2,708 nets (`make
eco5-final`, Design Specification section 17). The own check of the
antenna ratios on the GDS, with the metal and gates inside the macros and
pads and each layer counted only while no diffusion joins the net (`make
eco5-antenna-gds`), finds no marker on release 1.6 (R043). Release 1.6's
whole sign-off `signoff/volans_eco5.toml` ended in SIGNOFF PASS with `--record`
(R044, 31 passed, on the build of commit 0fc35f7) and with `--release`
(R045, 32 passed, release: true, at commit 4232cb5, on the same layout
rebuilt by the committed stage, whose database and DEF are the same byte
for byte). Its own, scan and change 4's checks passed (R043). Figures of
release 1.6 below come from R043 and R044.

Release 1.5 stays signed off with `--release` (R038, R041). On its GDS as
built here the own antenna check finds no marker, with little margin on
the net from pad `u_pad_scan_in_1` to the gate `hold27903` (169 against
200 on TopMetal1, R042).

## Targets

Each target of the Design Specification, section 11, and each locked limit,
with release 1.5's figure (runs R036 and R037, commit 6e7a8dc) beside release
1.6's (runs R043 and R044, build of commit 0fc35f7).

| Target | Limit | Release 1.5 | Release 1.6 | Check |
|---|---|---|---|---|
| Setup, routed, every mode and corner, 5% OCV | 0 ns | +0.063 ns (func, slow); capture +0.848 ns | +0.040 ns (func, slow); capture +0.847 ns | sign-off slack |
| Hold, every mode and corner | 0 ns | +0.096 ns (fast) | +0.096 ns (fast) | sign-off slack |
| 117.5 MHz (8.51 ns) at the slow corner | 8.51 ns | met | met | sign-off slack |
| Slew, capacitance, fanout | kit and SDC limits | passed | passed | sign-off electrical |
| Port budgets against the pad edge | locked budgets | passed | passed | sign-off sdc |
| Shift crossings between groups, setup / hold | 0 ns | +11.879 ns / +5.105 ns | +11.879 ns / +5.104 ns | `make eco4-shift-crossings`, `make eco5-shift-crossings` |
| Clock-domain crossings | listed schemes | passed, 474 (the taken flag's two stages) | passed, 474 | sign-off crossings |
| Utilization | 56% (54% to 58%) | 56.7% | 56.7% | own check |
| Die area | at most 7,235,000 um2 | 7,224,063 um2 | 7,224,063 um2 | sign-off goals |
| Clock skew, core sinks, func / capture | 0.6 ns | 0.361 ns / 0.404 ns | 0.363 ns / 0.405 ns | own check |
| Insertion delay from clk_core | 3.5 ns | 2.452 ns | 2.460 ns | own check |
| Hold buffers | 10% of cell area | 1.22% | 1.22% | own check |
| Chain lengths | within 10% | 5.7% (11,153 flops) | 5.7% (11,153 flops) | own check |
| Functional IR drop at the workload's power | 1.6% | 0.66% | 0.66% | sign-off ir |
| Shift IR drop, four groups at 50 MHz | 2% | 1.83% | 1.85% | own check |
| Macros idle in shift and capture | no enable at any macro clock edge | 12 idle at all 20,196 and 154,140 edges | 12 idle at all 20,196 and 154,140 edges | scan simulations |
| Shift, capture and BIST on the final netlist | pass | 8 of 8 chains; 20,908 captured bits; BIST 0x00000002 | 8 of 8 chains; 20,908 captured bits; BIST 0x00000002 | own checks |
| Test-mode exit in the stated order, then BIST | pass | 0x00000002, no rule break | 0x00000002, no rule break | `scan-exit-bist-sim` |
| No control output unknown after reset | pass | 0 of 5 outputs, 1,198 registers | 0 of 5 outputs, 1,198 registers | own check |
| Reads ahead without effect (new) | `TS_FRAC`, `BLOCK_TAG_FRAC`, `BIST_ACCESS` as taken | 0 errors, on RTL and final netlist | 0 errors, on RTL and final netlist | `test=read_ahead` |
| Channels stale after a tracking reset (new) | every channel until restarted | 0 errors, on RTL and final netlist | 0 errors, on RTL and final netlist | `test=track_stale` |
| Sample loss flagged | every drop | 0 errors | 0 errors | `test=sample_reset` |
| Code epoch to tag, 1PPS latency, six passes, channels | 6 cycles, 3 cycles, 29,375, 48 | met (24,778 cycles, 48) | met (24,778 cycles, 48) | bench |
| Bench time | 40 s | 28 s alone (lock, design, bench); 59 s beside the sign-off's other checks, build included, with `rtl_simulation_s` 36.6 s (R036) | 36 s beside the sign-off's other checks, build included, with `rtl_simulation_s` 18.0 s (R044) | sign-off bench |
| Mutants caught, all / control | 85% / 70% | 100% / 95% | 100% / 95% | sign-off mutants |
| Coverage, lines / branches | 90% / 90% | 98.1% / 95.9% | 98.1% / 95.9% | sign-off coverage |
| Power, workload | none | 49.17 mW | 49.21 mW | sign-off power |
| Cells (synthesis) | 60,000 planned in the limits | 62,263 | 62,263 | sign-off size |
| DRC, kit deck and extra rules | no marker | none | none | sign-off drc |
| LVS, antennas | clean, ratio 200 | passed | passed | sign-off lvs, antenna |
| Hand-off views equal the committed ones | LEF equal, Liberty within 1% | passed (`views/eco4/`) | passed (`views/eco5/`) | sign-off rebuilt |
| Cells added, removed, moved, resized; nets rerouted | 1.5: 2,500, -, 0, -; 6,000. 1.6: 0, 0, 0, 0; 3,300 | 1,881, 1,225, 0, 0; 5,657 | 0, 0, 0, 0; 3,026 (3,851 diodes, which the sign-off does not count) | sign-off frozen and goals |
| Spare cells | about 1% of the cells | 7 used, 630 free | 7 used, 630 free | spare map of the views |
| Antennas on the GDS, with the metal and gates inside macros and pads, each layer counted until a diffusion joins | ratio 200 | no marker (R042) | no marker (R043) | `make eco5-antenna-gds` |

## Releases

Each release is a commit (a clone shows no tag). Releases 1.2 to 1.6 are
scripted stages on the routed database of the release before, with their
patches in `eco/` and their own sign-off configurations.

| Release | Change | Commit | Build and runs | Verdict |
|---|---|---|---|---|
| 1.0 | first layout | 87ed191 | R011, R012 | SIGNOFF PASS, `--release` |
| 1.1 | new macro slots, global route without overflow | 252f539 | R015 to R017; rebuilt R018, R023 | SIGNOFF PASS, `--release` |
| 1.2 | `PPS_DELAY`, revision 1 (change 1) | 673e03f | R019 to R022; rebuilt R024 | SIGNOFF PASS, `--release` |
| 1.3 | macros idle in test mode, revision 2, 637 spare cells (change 2) | 87dd82a | R025 to R028 | SIGNOFF PASS, `--release` |
| 1.4 | `ERROR.SMP_LOSS`, revision 3, metal-only on 14 spares (change 3) | 71b7684 | R029 to R034 | SIGNOFF PASS, `--release` (R034) |
| 1.5 | reads ahead without effect, stale channels after a tracking reset, shift view, revision 4 (change 4) | c4e41cd | R035 to R038; from an empty build R041 (349f153) | SIGNOFF PASS, `--release` (R038, R041) |
| 1.6 | antenna diodes at the macros and pads (change 5) | 4232cb5 | R042 to R045 | SIGNOFF PASS, `--release` (R045) |

The records are [runs/016-release-1.1.rst](runs/016-release-1.1.rst),
[runs/018-release-1.2.rst](runs/018-release-1.2.rst),
[runs/019-release-1.3.rst](runs/019-release-1.3.rst),
[runs/020-release-1.4.rst](runs/020-release-1.4.rst),
[runs/021-release-1.5.rst](runs/021-release-1.5.rst),
[runs/022-release-1.5-empty-build.rst](runs/022-release-1.5-empty-build.rst) and
[runs/023-release-1.6.rst](runs/023-release-1.6.rst).

The stages of releases 1.1 to 1.5 still build release 1.6's start
database. Their sign-offs, own checks, bench checks and the test-mode runs
and proofs of change 3 (`make signoff-earlier`, `make eco-checks` to `make
eco4-checks`, `make eco3-mutant-tests`, `make eco3-proofs`) are no longer
part of `make signoff` or CI; the sign-offs and checks of releases 1.1 to
1.4 ran at commit 42f364e (R031, R034 and the runs before), where `make
signoff` ran them, release 1.5's at 349f153 (R041), and the test-mode runs
and proofs again at dbdb8b0 and 4c8722c (R039).

## Open items

- The own antenna check of the GDS (`make eco5-antenna-gds`, 31 to 42 minutes on one core) is outside the sign-off and CI; it runs in `make signoff` with the release's own checks. It measured release 1.5 as built here and release 1.6 (R042, R043). The gate that a report on a build of release 1.5 elsewhere found over the limit (`hold27903`, 261 against 200 on TopMetal1) reads 169 here, where its net's route differs; what made the two builds differ was not found (R042).
- The diodes stand beside every macro and pad input pin and every gate that a macro or pad drives. Other nets keep the router's own antenna repair, which the GDS check found sufficient on releases 1.5 and 1.6 as built here.
- The bench check took 36 s in R044 beside the sign-off's other checks, its build included (`rtl_simulation_s` 18.0 s), under the 40 s that the sign-off asks of all runs together; in R036 it took 59 s (36.6 s), so the figure varies with the machine's load.
- The test-mode runs of change 3 (`make eco3-mutant-tests`) and the R30 test run outside the sign-off's bench, whose check refuses toggling scan clocks that the design declares without a period; they were last run at dbdb8b0 (R039).
- The `hb_req` mutants are proven only under the stated assumption that every unit ignores the two registers while unselected; a probe proved it for the time scale and BIST, and found that the clock filter's table needs the register file's handshake for it (R039). The lane 2 proofs abstract the state macro.
- The sign-off's draw of 1.5 and 1.6 leaves one survivor, lane 2's `load_valid` stuck at 1, the mutant proven equivalent under the lane model for release 1.4 (R033); the draw of 1.4's survivor, `pass` of lane 2's swap without reset, is proven equivalent under the same model (R039).
- The synchronizers' MTBF rests on an assumed time constant (50 ps) and window (100 ps), as the kit gives no metastability data; the resolution times are timed (R040).
- After a tracking reset every channel is stale, also one whose samples the reset did not cut; the lanes do not record which channels missed samples (Interface Specification, section 2.3).
- The 704 read data registers of the macros are unknown in capture and masked, and the macros' functional input pins are observed by neither scan nor BIST (R32).
- The shift IR check takes the timer's activity at the macros unless given the simulated accesses; the flops' clock pins were not examined the same way.
- The sign-off's `clock_skew_ns` spans every clock and mode; the specification's skew is the own check's, over the core sinks.
- The stamps hold the thread count, so a call with another `THREADS` rebuilds from synthesis.

## Build and test

The project needs the installed `signoff` command, which is its sign-off,
and the tools named in [tools/README.rst](tools/README.rst), with the IHP
SG13G2 kit in `$PDK_ROOT`, the flow scripts in `$FLOW_HOME` and `z3` on the
path for the cone script of the changes.

The test command is `make ci`. It runs `signoff run signoff/volans.toml
--only lock,design,bench,coverage,mutants`, the same with `--only
lock,design,bench` for the patched sources of releases 1.5 and 1.6 (`make
eco4-function`), the flow through global placement, the equivalence proof
of the placed netlist, `signoff run --early` on the placed DEF, the
floorplan check and the own checks' self-test. `.ci/run` calls it; on a
clean clone with an empty HOME it passed in 8 minutes at commit 5e422b0.

`make final` builds release 1.1's routed, sealed and filled GDS, `make
eco-final` release 1.2's, `make eco2-final` release 1.3's, `make
eco3-final` release 1.4's, `make eco4-final` release 1.5's and `make
eco5-final` release 1.6's, each on the database of the one before
(`build/volans/`, `build/volans_eco1/` to `build/volans_eco5/`). `make
views` and `make eco-views` to `make eco5-views` write their hand-off
views, whose LEF and Liberty are committed in `views/` and `views/eco1/`
to `views/eco5/`. `make signoff` rebuilds every stage and runs release
1.6's whole sign-off, its own and scan checks, the synchronizer timing, the
memory BIST simulation, change 4's tests on release 1.6's final netlist and
the antenna check of its GDS (`make eco5-checks`);
`SIGNOFF_FLAGS=--record` or `--release` pass on to the sign-off. From an
empty build, the same target with release 1.5 as its last took 1 hour 40
minutes with 8 threads (R041); release 1.6 adds about 10 minutes of stage
and views and the GDS antenna check's 35 minutes, and has not run from an
empty build in one call. `make eco4-frozen` compares the committed frozen
table of change 4 with the stage's figures. `build/` holds everything built and is never
committed.

Each stage is redone when the content of its inputs or the text of its
command changes. The thread count (`THREADS`, 8 by default) is part of that
text, because results repeat only at a fixed count, so a call with another
count rebuilds every stage from synthesis.
