# Bellflower I/O TLB

The I/O TLB translates 48-bit DMA virtual addresses into 52-bit physical
addresses for the two request ports of one PCIe host port of the DPU. A page
TLB of two banks of four ways keeps 4 KB and 2 MB pages in 16 SRAM macros, a
range TLB of 10 entries in flip-flops keeps contiguous runs and 1 GB pages,
misses go to the IOMMU walker, and configuration travels on the chip's
register ring in its own clock domain. It is built flat as the level `iotlb`
in ASAP7 at 1.1 GHz, with about 52,100 standard cells and 18 SRAM macros on
an L-shaped outline.

![Routed design](runs/n12_base.png)

The picture is the routed and filled layout of the release 1.1 base
revision of run N12, signed off in S37 (the finish stage's picture of its
database, supply nets hidden): bank 1 against the north edge of
the west leg, bank 0 in the foot, request and response pins on the west
edge and the walker bus on the south edge. The ECO revision moves the
walker pins to the notch's vertical edge (`runs/e5_eco.png`). The walker
registers stand in the walker corridor between bank 1 and the notch
(`runs/walker_p25.png`, release 1.0).

## Releases

| release | commit | content | runs |
| --- | --- | --- | --- |
| 1.0 | c830e17 (tag `v1.0`) | base and ECO revisions, both SIGNOFF PASS with the release bars from a clean checkout | S28, S28e |
| 1.1 (in progress) | main | `inv_data[63]` becomes `KEEP_GLOBAL`, the page TLB's replacement, its order of a hit and a fill, a fill during the sweep and the merge of waiting misses are mended; base and ECO revisions built anew from this RTL, each SIGNOFF PASS; hand-off views of both built and checked; no change list against the views of the build before the merge mend; the release run from a clean checkout is not made | fn-n10, N12, E5, S37, S37e, N13, E6 |
| 1.1 build before the miss merging mend | 7fe3320 | the same without the merge mend; base and ECO revisions each SIGNOFF PASS; superseded | fn-pt, N4, N5, S34, E4, S36e |
| earlier 1.1 candidate | d681989 | `KEEP_GLOBAL` alone, by functional ECO on the rebuilt 1.0 base, ECO revision on it; each passed its own sign-off; superseded | S29, F5, S32, E2, S33e |

Release 1.0 stays buildable from its commit: `git checkout c830e17` (or
`v1.0`) in a clone with an empty `build/`, then `make signoff-views eco` and
`make signoff`, as in run S28. The earlier 1.1 candidate builds at commit
d681989 with `make start func-eco eco`; its rules now stand in
`mk/release_1_1/`, which this Makefile does not read.

## Status of release 1.1

Release 1.1 is not released yet. Its RTL makes `inv_data[63]` the
invalidation's `KEEP_GLOBAL` bit (document *I/O TLB interface*, section
6.1), mends three faults of the page TLB bank (way 1 of either bank was
never filled, a page hit just before a fill of its set could be replaced by
it, and the sweep could clear a fill that did not match the invalidation;
document *I/O TLB specification*, sections 3.3 and 3.6), and merges every
miss that waits for its compare into the walk of its page as that walk is
handed its fill. Before that last mend, a miss that waited behind other
misses could start a second walk of its page (interface sections 5.1 and
8). The testbench has a test for each fault, and each fails on the RTL
before its mend. The function sign-off fn-n10 passes on the RTL of commit
7725681 with the testbench of 9a38b5f (bench 12 runs, lines 677 of 677,
branches 295 of 297, mutants 30 of 30, control mutants 19 of 20 with the
listed survivor 100), and every throughput, latency and ready-low figure of
the bench is unchanged. The
merge adds 24 compares of 56 bits and a copy of the fill unit's walk
number: synthesis gives 52,079 cells and 9,074 flip-flops, 8,997 of them
on the 15 core chains of at most 600.

**Both revisions of the mended RTL give SIGNOFF PASS** in `make signoff
SIGNOFF_ARGS=--record` on one build (figures in `runs/signoff.csv`, run
record *Release 1.1: miss merging mend*, sections 6 to 8): the base
revision `iotlb-base` of run N12 in sign-off S37 (28 checks pass) and the
ECO revision `iotlb-eco` of run E5 in S37e (29 checks pass), and every
project check of `make signoff` passes (make exited 0 after 1,450 s;
`make walker-check` passes, SLVT share 14.01% for the base and 14.00% for
the ECO revision). The base was
built by the flow from synthesis in an empty build folder (run N11), and
its repair after routing ran again (N12) after the first route of that
stage ended with 1,682 violations; the stage now stops on a route that
leaves any. The ECO stage now splits the long nets that it changes where
their estimated slew lies under a third inside the limit (37 buffers in
E5), since an ECO revision built without that step read six pins over the
slew limit at sign-off, up to 357.2 ps at the walker output port buffers
against 320 ps.

**Hand-off views.** The build folder of N12 and E5 did not survive a
change of machine, so run N13 built the base revision again from synthesis
in an empty build folder at the same RTL and flow, and run E6 the ECO
revision on it. Every figure of N13's stage reports equals N12's
(`runs/n13_base.rpt`) and every figure of E6's report equals E5's (`runs/e6_eco.rpt`); N13 and E6 have no sign-off run of
their own. `make handoff-revision` wrote and checked the views of both (16
views and 698 ports each, 77,534 and 77,693 instances in the base and ECO
netlists; run record *Release 1.1: miss merging mend*, section 9), and
`make change-list` gives the ECO revision's changes against the base
(`runs/change_list_1_1_merge_eco.rpt`). No change list compares these
views with those of the 1.1 build before the merge mend or with 1.0's:
those views were not kept, and building commit 7fe3320 again needs about
3.4 hours in its routing and repair stages on 14 threads at up to 31 to
33 GB, which cannot run beside this build's own routing, and the two do not
fit one session.

| target | specification | measured | run |
| --- | --- | --- | --- |
| function | `KEEP_GLOBAL`, the three page TLB mends and the miss merge | bench (12 runs, each mend with its test), lines 677 of 677, branches 295 of 297, mutants 30 of 30, control 19 of 20 | fn-n10 |
| throughput and hit latency | >= 1.99 and >= 0.99 per cycle, <= 7 cycles | 2.00, 1.00, 5 cycles unloaded and 7 under load (bench) | fn-n10 |
| ready low | at most 10 cycles | 10 cycles (`range_write_ready_low_max`) | fn-n10 |
| core clock, setup at SS | 909 ps, slack >= 0 | base +37.7 ps (+150.2 ps at TT, +190.1 ps at FF), ECO +30.7 ps (+139.4, +186.2 ps) | S37, S37e |
| hold at FF | slack >= 0 | base +8.5 ps (+14.0 ps at TT, +20.2 ps at SS), ECO +9.0 ps (+13.8, +19.5 ps) | S37, S37e |
| walker links | 410 ps | ECO at the notch pins, +36.5 ps in and +58.1 ps out (the stage's extraction); sign-off's slack check passes | E5, S37e |
| ECO change | at most 3% of instances added or moved | 0.89% in the stage's count, 0.96% in sign-off's | E5, S37e |
| static IR drop | <= 3% per rail | 1.71% VDD, 1.92% VSS for both (138.3 mW) | S37, S37e |
| slew and capacitance | within the limits | no pin over a limit; worst slew 284.8 ps (base) and 279.8 ps (ECO) of 320 ps at SS | S37, S37e |
| routing | M1 to M7, no violation | M2 to M7, 0 violations in both | S37, S37e |
| pins | as 1.0 | base: 314 signal pins on the west edge, 170 on the north edge of the west leg and the 212 walker pins on the south edge, the supplies on M9 over the area; ECO: the 212 walker pins on the notch's vertical edge; each revision's pin order checked against the integration notes, section 6, by `make handoff-revision`; not compared with 1.0's views | N13, E6 |
| scan | 16 chains, at most 600 flops | 15 core chains of 599 or 600 (8,997 flops), ring chain 77; the shift models carry the scan arcs of all 16 chains | N11, N13, E6 |
| utilization | 52% at floorplan | 53.34% with the outline held (flow band 51 to 57%) | N10, N11 |
| cells | about 51,000 | 52,061 standard cells synthesized (52,079 with the 18 SRAMs) | S37 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | 16 views of each revision, checked against the 698 ports (`make handoff-revision`); the ECO revision's changes against the base in `runs/change_list_1_1_merge_eco.rpt`; not compared with the views of the 1.1 build before the merge mend or with 1.0's | N13, E6 |
| sign-off | SIGNOFF PASS for both revisions | SIGNOFF PASS for both | S37, S37e |
| release run | clean checkout within six hours | not made | |
| CI | green, under 20 minutes | 691 s (commit be3de86, beside the project checks of S37), 751 s (commit 6391b2e, beside the flow's placement stages) | CI replica |

## Status of release 1.0

**The base revision `iotlb-base`: SIGNOFF PASS in run S25** (`make
signoff-base SIGNOFF_ARGS=--record` on the build of commit cb1ec75, figures
in `runs/signoff.csv`, run record *Walker pin trial W10*, section 10):
setup +33.4, +152.2 and +201.2 ps at SS, TT and FF, hold +10.7, +14.6 and
+9.3 ps, no pin over a slew or capacitance limit, static drop 1.72% on VDD
and 1.92% on VSS, DRC, LVS and equivalence pass, 28 checks pass. Every
project check that `make signoff` runs on the base passes on that build,
`make walker-check` included: the global placement stage now moves the 185
walker registers into the walker corridor once the placer is done (run
P25), which the earlier bases did not (design review DR11 and PD3). The
move brought one slew miss at sign-off S25a, on a clock gate's scan enable
pin 125 um from its driver, which the repair after routing now splits.

**The ECO revision `iotlb-eco`: SIGNOFF PASS in run S27e** (`make
signoff-eco SIGNOFF_ARGS=--record` on run X27 of commit dbcbbee, built on
the base of S25, figures in `runs/signoff.csv`, run record *ECO revision
on the signed-off base*, section 7). The ECO stage moves the 212 walker
pins to the notch's vertical edge together with the buffers at each pin,
moves the three gates of the miss queue's clock-gate enable beside the
gate, and removes the base's 309 repeaters on the walker outputs, which
led toward the old south pins. It adds or moves 0.95% of the instances
(1.04% in sign-off's `eco_changed_share`) against 3%. Setup is +15.5,
+121.5 and +177.4 ps at SS, TT and FF, hold +11.8, +8.5 and +3.3 ps, the
walker links keep +24.2 ps in and +128.4 ps out against 410 ps, no pin is
over a slew or capacitance limit, the drop is 1.72% and 1.92%, the frozen
items are unchanged, and 29 checks pass. `make check-vt-eco` reads SLVT
11.94%, and `make handoff` wrote and checked the views of both revisions
(13 views and 698 ports each).

**Release run S28 from a clean checkout.** A clean clone of commit
f9d1a93 ran `make signoff-views eco` and then `make signoff
SIGNOFF_ARGS=--release` in an empty build folder (16,377 s in all, run
record *Release runs from a clean clone*, section 8). It rebuilt both
revisions from synthesis to GDS and gave SIGNOFF PASS for `iotlb-base`
(29 checks) and `iotlb-eco` (30 checks) with sign-off's release bars, and
every project check passed, so make exited 0. Every sign-off figure equals
the one recorded from S25 and S27e. `make handoff-revision` on that build
wrote and checked the views of both revisions (13 views and 698 ports
each). The clock tree stage does not repeat byte for byte: two runs reached
its mirroring step with one database and mirrored 25,160 and 25,161
instances, so its result depends on the session (section 7). The
databases from the clock tree on therefore differ between builds, but no
sign-off figure of S27r and S28 differs. Commits after f9d1a93 change
records, documents and the mutant proofs only.

Estimates against the extraction differ by up to 45.6 ps on the worst 100
endpoints of R18 against the 10 ps goal (`make rc-correlation`;
global-route estimates 48.2 ps), as listed in `signoff/pending`. The RTL
was frozen at commit a23de9e and has changed three times since, each for a
report (`runs/runs.rst`, section *RTL freeze*).

Open beside the pending row: control mutant 101 survives sign-off's
mutants check, whose own proof does not decide it. `make mutant-proof`
proves by k-induction that it changes no output of the miss queue and
fill unit, with registers without a reset starting at zero (design
review, section 2). The ECO revision's hold slack at FF (+3.3 ps) is less
than the 4 to 6 ps by which flat timing inside a chip can read hold
worse (integration notes, section 7). Known weaknesses of the scripts
are listed in the run record *ECO revision on the signed-off base*,
section 7 (a repeated path loop in the ECO stage, repair on placement
estimates that chases misses the extraction does not show).

The targets are compared below with what has been measured. Each figure
names the run that gave it; figures that rest on the typical-only SRAM
views are estimates.

| target | specification | base revision | run | ECO revision | run |
| --- | --- | --- | --- | --- | --- |
| core clock, setup at SS | 909 ps, slack >= 0 | +33.4 ps on the extracted layout (+152.2 ps at TT, +201.2 ps at FF) | S25 | +15.5 ps (+121.5 ps at TT, +177.4 ps at FF), at `req0_ready` from the reset gating; worst register path +26.7 ps | S27e |
| hold at SS, TT and FF | slack >= 0 | +10.7, +14.6, +9.3 ps (walker input capture registers at SS and TT) | S25 | +11.8, +8.5, +3.3 ps (`fill_data` capture registers) | S27e |
| request and response budget | 364 ps (base), 455 ps (ECO) | 364 ps in the SDC, checked by sign-off's sdc check and met | S25 | 455 ps, met | S27e |
| walker links | 410 ps | at the south-edge pins from the corridor, met (+34.5 ps on `miss_data[3]`) | S25 | at the notch pins, +24.2 ps in, +128.4 ps out (the stage's extraction); slack check passes | X27, S27e |
| invalidation 455 ps, ring 2.0 ns | budgets | in the SDC, checked by sign-off's sdc check and met | S25 | as base | S27e |
| registers at ports near the mean clock | sign-off's window | port skew 30.1 ps at SS against 45.5 ps | S25 | port skew 29.4 ps at SS against 45.5 ps | S27e |
| clock tree | built from the pins | core skew 56.4 ps at SS, 31.1 ps at FF, mean insertion 418.3 ps at SS; ring skew 4.1 ps; no clock pin over the clock slew limit (`make clock-report`, sign-off's clocks check) | S25 | frozen: unchanged against the base (sign-off's frozen check) | S27e |
| ECO change | at most 3% of instances added or moved | n/a | | 0.95% in the stage's count (321 added, 399 moved, 93 resized, 309 repeaters removed), 1.04% in sign-off's | X27, S27e |
| throughput, ports in two banks | >= 1.99 per cycle | 2.00 | S25 (bench `test=workload`) | 2.00 | S27e |
| throughput, ports in one bank | >= 0.99 per cycle | 1.00 | S25 (bench `test=same_bank`) | 1.00 | S27e |
| hit latency | <= 7 cycles | goal on the bench met | S25 | met | S27e |
| SLVT share | <= 32% of cells | 11.90% of the final netlist | S25 (`make check-vt`) | 11.94% | X27 (`make check-vt-eco`) |
| utilization over the L core | 52% at floorplan | 52.34% at floorplan (outline held at 265.68 x 166.05 um), 55.7% placed | P13, P25 (`make flow-check`) | as base | |
| outline | box at most 44,200 um2 | 44,116 um2 | S25 | 44,116 um2, frozen | S27e |
| static IR drop | <= 3% per rail | 1.72% VDD, 1.92% VSS at 137.75 mW (estimate, SRAMs at the specified powers) | S25 | 1.72% VDD, 1.92% VSS at 137.65 mW | S27e |
| slew and capacitance | within the limits | no pin over a limit (one far scan enable load given a buffer halfway by the repair after routing) | S25 | no pin over a limit (worst slew 285.4 ps at SS against 320 ps) | S27e |
| cells | about 51,000 | 49,882 synthesized, 10 range entries | S25 | as base, 12 more instances after the ECO | S27e |
| routing layers | signals M1 to M7 | M2 to M7 routed, no violation | R25, S25 | M2 to M7, no violation | X27, S27e |
| scan | 16 chains, at most 600 flops | 15 of 599 or 600 core, 1 of 77 ring; all shift in simulation | P13, CI | as base | |
| DRC and LVS | no class of error beyond a stock block's | pass | S25 | pass | S27e |
| sign-off | SIGNOFF PASS | SIGNOFF PASS for `iotlb-base`, also with the release bars from a clean checkout (earlier bases: S18, S23, S24) | S25, S28 | SIGNOFF PASS for `iotlb-eco`, also with the release bars from a clean checkout | S27e, S28e |
| project checks of `make signoff` | all pass | all pass, `make walker-check` included (0 of 185 walker registers outside the corridor) | S25, S28 | `make check-vt-eco` passes | X27, S28 |

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/iotlb.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement and scan stitching with its stage checks
and the floorplan and scan target check, a four-state simulation in Icarus
in which no control output is unknown after reset (`make xcheck`), the
Vt check's failing cases (`make own-checks-fail`), `signoff run --early` on
the stitched database, a shift through every scan chain of the stitched
netlist (`make scan-sim`), and a comparison of the committed bump feed
points with the grid (`make power-sources-check`). In runs from a clean
clone with an empty HOME on 8 cores it took 691 s (commit be3de86, beside the project checks of S37), 751 s (commit 6391b2e, beside the flow's placement stages), 695 s (commit 9fe2328, alone), 604 s (commit f0d9e9b, beside the flow's clock tree stage), 811 s (commit 737aec5, beside the flow), 573 s (commit c5054e7, beside the writing of R10e's views), 771 s (commit 81d0717, alone), 683 s (commit cff5996, beside the ECO sign-off S36e), 725 s (commit 95c2bb1, alone), 1,983 s (commit d3f1dbe, at nice 10 beside the detailed route of N4), 696 s (commit dd20cb3, alone),
714 s (commit 0070131, beside the ECO sign-off S33e), 761 s (commit f34aaa8, beside
the detailed route of F1), 565 s (commit ea2ef84, alone), 606 s (commit 59903cb, alone), 691 s (commit 7f944da, beside the sign-off S27r), 750 s (commit d418d3a, beside
the project checks of S25), 679 s (commit 0fccc53, beside the clock tree
stage of S25), 635 s (commit 785755c, beside
the hand-off of run S24), 620 s (commit ec54d32, beside the clock tree
stage of S24), 685 s (commit c82ba05, beside
the ECO sign-off S23e), 853 s (commit e5b5d33, beside
the ECO sign-off S20e), 672 s (commit 36c36b8, beside
the ECO stage's detailed route), 908 s (commit 3649580) and 1,421 s
(commit f6d7fca), each beside a flow stage, and 1,168 s alone (commit
0de5c47). In run N13, from an empty build folder on 8 threads, the flow
from synthesis to global route took 3,710 s (synthesis 208 s, scan and
floorplan 24 s, grid 492 s, placement stages 251 s, clock tree with its
mirroring 736 s, global route with repair 1,999 s); on 14 threads the detailed route took 6,552 s and
the repair after routing 4,691 s, then the tune 134 s and the
finish 169 s. The ECO stage took 4,602 s on 14 threads (E6), and
the hand-off views 683 s for the base (4 threads, beside the ECO stage) and 267 s for the ECO revision (three stages at a time). The sign-off of both revisions side by
side on 7 threads each, with the project's checks after it, took 1,450 s
(S37). None of that is part of CI.

Other targets:

| target | what it does |
| --- | --- |
| `make bench` | builds the testbench with Verilator and runs every bench run |
| `make place` | synthesis, scan, floorplan, grid, placement and stitching in `build/flow` |
| `make cts global-route route route-repair route-tune finish` | clock tree (its mirroring in a session of its own), global route with repair, detailed route, repair on the extracted routed database with a detailed route of the changed nets (stopped if it leaves a violation), Vt swaps for the last slew and hold misses, fill, final database and GDS |
| `make change-list OLD=dir NEW=dir` | pins, pin order, timing arcs, scan chains and cells of two hand-off folders compared |
| `make eco` | the ECO revision on the routed base revision: walker pins to the notch with the buffers at each pin, the clock-gate enable logic of `miss_ready` beside its gate, the base's repeaters on the walker outputs removed, repair at the final budgets, a buffer halfway on each long changed net whose estimated slew lies under a third inside the limit, global route, each detailed route attempt in a session of its own, fill, extraction, Vt swaps for the last setup, hold and slew misses (a hold path with no gate that can move gets its launching register's slower twin, a pin over its slew limit an SLVT driver) and GDS in `build/iotlb-eco` |
| `make wire-rc`, `make rc-correlation`, `make rc-correlation-global` | wire values per layer fitted to the extraction, and estimated (placement or global-route estimates) against extracted setup on the worst 100 endpoints |
| `make signoff` | builds both revisions, runs the whole sign-off of `iotlb-base` at the base budgets and of `iotlb-eco` at the final ones side by side, then the project's own checks; `make signoff-base` and `make signoff-eco` run one revision's sign-off |
| `make handoff` | GDS, LEF abstract, Liberty models of the functional and the shift mode at SS, TT and FF with VDD and VSS as supply pins, netlists, SPEF, SDC per mode and pin order of both revisions in `build/flow/handoff` and `build/iotlb-eco/handoff`, each checked against the ports (`make handoff-revision VARIANT=base` or `eco` for one; `make handoff-check-fails` shows the check failing) |
| `make check-vt`, `make check-vt-eco` | SLVT share of each revision's final netlist (at most 32%) |
| `make clock-report` | insertion delay and skew of each clock on the final database; fails on a clock with no built tree |
| `make walker-check` | walker registers against the walker corridor on the placed database |
| `make walker-picture` | picture of the registers, the walker registers and the corridor on the placed database (`build/flow/walker.png`) |
| `make power-sources` | regenerates the bump feed points of `signoff/iotlb-power.toml` from the grid |
| `make model` | the Murphi protocol models (outside CI) |
| `make mutant-proof`, `make mutant-proof-fails` | k-induction proofs in SymbiYosys that control mutant 100 cannot change an output of the miss queue and fill unit, and their failing cases on broken copies (outside CI; on the RTL of 7725681 2,002 s in all beside a flow run: walk facts 417 s, miter 1,078 s, failing cases 32 s) |
| `make flow-check-fails` | shows the floorplan and stage checks failing on bad inputs |
| `make xcheck` | four-state reset check of the RTL in Icarus |
| `make scan-sim` | shift simulation through all 16 chains of the stitched netlist |

`build/` may be a link to a cache folder; every result rebuilds from the
committed files.

## Tools

The project needs the installed `signoff` command (the sign-off checks),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME` (`/opt/orfs/flow`). `make model`
needs rumur (Debian package `rumur`) and gcc, and `make mutant-proof`
needs SymbiYosys (`sby`) with the Yices solver.

The level is flat, so its own sign-off timing is the flat timing.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, with the SRAM, clock gate and synchronizer wrappers |
| `tb/` | reference model, self-checking testbench and behavioural models of the macros for local runs |
| `model/` | Murphi models of the message protocol and the lookup pipeline |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | one Yosys or OpenROAD script per stage, settings by stage |
| `mk/` | make fragments of the flow, the back end and the models; `mk/release_1_1/` holds the rules of the earlier 1.1 candidate (the rebuilt 1.0 start and the functional ECO on it), which the Makefile does not read and which run at commit d681989 |
| `scripts/` | the project's own checks: floorplan and scan targets, walker corridor, Vt mix, scan shift, bump feed points, wire value fit and estimate correlation; the hand-off's change list and Liberty supplies; `layout_picture.tcl`, which writes the pictures in `runs/` (`QT_QPA_PLATFORM=offscreen FLOW_DB=<odb> PICTURE=<png> openroad -no_init -exit scripts/layout_picture.tcl`) |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, models |
| `runs/` | run table, run records, layout pictures, stage reports and change lists copied from runs, and the recorded sign-off figures (`signoff.csv`) |
| `tests/cases/` | directed cases and bad inputs for the project's own checks |
