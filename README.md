# Bellflower I/O TLB

The I/O TLB translates 48-bit DMA virtual addresses into 52-bit physical
addresses for the two request ports of one PCIe host port of the DPU. A page
TLB of two banks of four ways keeps 4 KB and 2 MB pages in 16 SRAM macros, a
range TLB of 10 entries in flip-flops keeps contiguous runs and 1 GB pages,
misses go to the IOMMU walker, and configuration travels on the chip's
register ring in its own clock domain. It is built flat as the level `iotlb`
in ASAP7 at 1.1 GHz, with about 49,900 standard cells and 18 SRAM macros on
an L-shaped outline.

![Routed design](runs/route.png)

The picture is the routed and filled layout of run F18 (run record *Fourth
full pass*, section 9): bank 1 against the north edge of the west leg,
bank 0 in the foot, request and response pins on the west edge and the
walker bus on the south edge.

## Status

**The block is not signed off yet.** The `signoff` command gives SIGNOFF
PASS for both revisions, but one of the project's own checks that
`make signoff` runs fails: the walker registers do not stand in the walker
corridor that the plan gives them (`make walker-check`, design review DR11
and PD3). That miss and the estimate-to-extraction correlation stand in
`signoff/pending` with their figures and causes, each after three attempts.

**The base revision `iotlb-base`: SIGNOFF PASS in run S18**
(fourth full pass, `make signoff` on the build of commit ef94edd, figures
in `runs/signoff.csv`): setup +30.8 ps at SS, hold +5.7, +5.1 and +2.7 ps
at SS, TT and FF, no pin over a slew or capacitance limit, static drop
1.71% on VDD and 1.92% on VSS, DRC, LVS and equivalence pass, 28 checks
pass. The chain that gave it is the flow from synthesis with the
invalidation size decoded per table (commit fd629e3), the tree stage's
SRAM clock and leaf changes, the hold repair at global route with setup
room (G18), a clean detailed route (R18), the repair after routing with a
detailed route of its changes (E18) and a Vt-only tune of the last slew and
hold misses (T18). `make handoff-revision VARIANT=base` wrote and checked
every view of F18 again with the scripts of commit e5b5d33.

**The ECO revision `iotlb-eco`: SIGNOFF PASS in run S23e**
(release run on a clean clone of commit 8f6f685, run record *Release runs
from a clean clone*, section 2). Its ECO stage (run X23) moved the 212
walker pins to the notch's vertical edge on the base database of S18,
added or moved 0.88% of the instances and routed clean in one attempt:
setup +22.1 ps at SS, hold +13.5, +10.3 and +6.7 ps at SS, TT and FF,
walker links +38.6 ps in and +51.7 ps out against 410 ps, static drop
1.71% and 1.92%, the frozen comparison with the base unchanged, 29 checks
pass. `make handoff` wrote and checked the views of both revisions from
that build.

The same release run rebuilt every stage from synthesis on a new machine;
the databases up to the tune stage are byte for byte equal to the fourth
pass's, and the base sign-off S23 is again SIGNOFF PASS with S18's
figures. Run S24, on another new machine from a clean clone of commit
76626b1, rebuilt both revisions again, equal byte for byte to the tune
stage, and ran `make signoff SIGNOFF_ARGS=--release`. With sign-off's
release bars, which run every check, fail on any open item and compare
every figure with `runs/signoff.csv`, it gave SIGNOFF PASS for `iotlb-base`
(29 checks) and `iotlb-eco` (30 checks) with the recorded figures (run
record *Release runs from a clean clone*, section 3). `make signoff` fails on one project check, as listed in
`signoff/pending`: the walker registers are not held in the walker
corridor (design review DR11). Estimates against the extraction differ by
up to 45.6 ps on the worst 100 endpoints of R18 against the 10 ps goal
(`make rc-correlation`; global-route estimates 48.2 ps). The RTL was frozen
at commit a23de9e and has changed three times since, each for a report
(`runs/runs.rst`, section *RTL freeze*).

The targets are compared below with what has been measured. Each figure names
the run that gave it; figures that rest on the typical-only SRAM views are
estimates.

| target | specification | base revision | run | ECO revision | run |
| --- | --- | --- | --- | --- | --- |
| core clock, setup at SS | 909 ps, slack >= 0 | +30.8 ps on the extracted layout (+166.5 ps at TT, +208.2 ps at FF) | S18 | +22.1 ps (+130.3 ps at TT, +187.1 ps at FF) | S23e |
| hold at SS, TT and FF | slack >= 0 | +5.7, +5.1, +2.7 ps, at the walker input capture registers | S18 | +13.5, +10.3, +6.7 ps | S23e |
| request and response budget | 364 ps (base), 455 ps (ECO) | 364 ps in the SDC, checked by sign-off's sdc check and met | S18 | 455 ps, met | S23e |
| walker links | 410 ps | at the south-edge pins, met | S18 | at the notch pins, +38.6 ps in, +51.7 ps out (the stage's extraction); slack check passes | X23, S23e |
| invalidation 455 ps, ring 2.0 ns | budgets | in the SDC, checked by sign-off's sdc check and met | S18 | as base | S23e |
| registers at ports near the mean clock | sign-off's window | met (clocks check passes) | S18 | port skew 23.8 ps at SS against 45.5 ps | S23e |
| clock tree | built from the pins | core skew 65.5 ps at SS, 38.4 ps at FF, mean insertion 410.0 ps at SS; ring skew 4.6 ps; no clock pin over the clock slew limit (`make clock-report`, sign-off's clocks check) | S18 | frozen: unchanged against the base (sign-off's frozen check) | S23e |
| ECO change | at most 3% of instances added or moved | n/a | | 0.88% (360 added, 244 moved, 115 resized, 3 removed) | S23e |
| throughput, ports in two banks | >= 1.99 per cycle | 2.00 | S18 (bench `test=workload`) | 2.00 | S23e |
| throughput, ports in one bank | >= 0.99 per cycle | 1.00 | S18 (bench `test=same_bank`) | 1.00 | S23e |
| hit latency | <= 7 cycles | goal on the bench met | S18 | met | S23e |
| SLVT share | <= 32% of cells | 11.70% of the final netlist | S18 (`make check-vt`) | 11.67% | X23 (`make check-vt-eco`) |
| utilization over the L core | 52% at floorplan | 52.34% at floorplan (outline held at 265.68 x 166.05 um), 55.4% placed | P13 (`make flow-check`) | as base | |
| outline | box at most 44,200 um2 | 44,116 um2 | S18 | 44,116 um2, frozen | S23e |
| static IR drop | <= 3% per rail | 1.71% VDD, 1.92% VSS at 137.08 mW (estimate, SRAMs at the specified powers) | S18 | 1.71% VDD, 1.92% VSS at 137.75 mW | S23e |
| slew and capacitance | within the limits | no pin over a limit (four walker output buffers given a faster flavor by the tune stage) | S18 | no pin over a limit | S23e |
| cells | about 51,000 | 49,882 synthesized, 10 range entries | S18 | as base, 360 buffers added | S23e |
| routing layers | signals M1 to M7 | M2 to M7 routed, no violation | R18, E18 | M2 to M7, no violation | X23, S23e |
| scan | 16 chains, at most 600 flops | 15 of 599 or 600 core, 1 of 77 ring; all shift in simulation | P13, CI | as base | |
| DRC and LVS | no class of error beyond a stock block's | pass | S18 | pass | S23e |
| sign-off | SIGNOFF PASS | SIGNOFF PASS for `iotlb-base`, also with the release bars | S18, S23, S24 | SIGNOFF PASS for `iotlb-eco`, also with the release bars | S23e, S24e |
| project checks of `make signoff` | all pass | all pass but `make walker-check` (185 walker registers outside the corridor) | S23, S24 | as base (the check reads the base placement) | S23, S24 |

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
clone with an empty HOME on 8 cores it took 635 s (commit 785755c, beside
the hand-off of run S24), 620 s (commit ec54d32, beside the clock tree
stage of S24), 685 s (commit c82ba05, beside
the ECO sign-off S23e), 853 s (commit e5b5d33, beside
the ECO sign-off S20e), 672 s (commit 36c36b8, beside
the ECO stage's detailed route), 908 s (commit 3649580) and 1,421 s
(commit f6d7fca), each beside a flow stage, and 1,168 s alone (commit
0de5c47). The flow from synthesis to global route took about an
hour in the fourth pass (synthesis 183 s, grid 426 s, placement stages
265 s, clock tree 882 s, global route with repair 1,740 s in G18); on 14
threads the detailed route took 6,625 s (R18) and the repair after routing
4,290 s (E18), then the tune 138 s, the finish 142 s and the sign-off
about 20 minutes on 6 threads (S18), so a whole pass takes about five
hours. The ECO stage took 5,596 s on 14 threads (X20, of which about 32
minutes went to a route attempt that stopped on DRT-1231) and its sign-off
about 15 minutes (S20e). In the release run S23 on a new machine the whole
chain from synthesis to the tune took 9,276 s and the ECO stage 4,136 s
(run record *Release runs from a clean clone*). None of that is part of CI.

Other targets:

| target | what it does |
| --- | --- |
| `make bench` | builds the testbench with Verilator and runs every bench run |
| `make place` | synthesis, scan, floorplan, grid, placement and stitching in `build/flow` |
| `make cts global-route route route-repair route-tune finish` | clock tree, global route with repair, detailed route, repair on the extracted routed database with a detailed route of the changed nets, Vt swaps for the last slew and hold misses, fill, final database and GDS |
| `make eco` | the ECO revision on the tuned routed base database: walker pins to the notch, port buffers beside them, repair at the final budgets, global route, each detailed route attempt in a session of its own, fill, extraction and GDS in `build/iotlb-eco` |
| `make wire-rc`, `make rc-correlation`, `make rc-correlation-global` | wire values per layer fitted to the extraction, and estimated (placement or global-route estimates) against extracted setup on the worst 100 endpoints |
| `make signoff` | builds both revisions to GDS, runs the whole sign-off of `iotlb-base` at the base budgets and of `iotlb-eco` at the final ones, then the project's own checks; `make signoff-base` and `make signoff-eco` run one revision's sign-off |
| `make handoff` | GDS, LEF abstract, Liberty at SS, TT and FF, netlists, SPEF, SDC per mode and pin order of both revisions in `build/flow/handoff` and `build/iotlb-eco/handoff`, each checked against the ports (`make handoff-revision VARIANT=base` or `eco` for one) |
| `make check-vt`, `make check-vt-eco` | SLVT share of each revision's final netlist (at most 32%) |
| `make clock-report` | insertion delay and skew of each clock on the final database; fails on a clock with no built tree |
| `make walker-check` | walker registers against the walker corridor on the placed database |
| `make power-sources` | regenerates the bump feed points of `signoff/iotlb-power.toml` from the grid |
| `make model` | the Murphi protocol models (outside CI) |
| `make flow-check-fails` | shows the floorplan and stage checks failing on bad inputs |
| `make xcheck` | four-state reset check of the RTL in Icarus |
| `make scan-sim` | shift simulation through all 16 chains of the stitched netlist |

`build/` may be a link to a cache folder; every result rebuilds from the
committed files.

## Tools

The project needs the installed `signoff` command (the sign-off checks),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME` (`/opt/orfs/flow`). `make model`
needs rumur (Debian package `rumur`) and gcc.

The level is flat, so its own sign-off timing is the flat timing.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, with the SRAM, clock gate and synchronizer wrappers |
| `tb/` | reference model, self-checking testbench and behavioural models of the macros for local runs |
| `model/` | Murphi models of the message protocol and the lookup pipeline |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | one Yosys or OpenROAD script per stage, settings by stage |
| `mk/` | make fragments of the flow, the back end and the models |
| `scripts/` | the project's own checks: floorplan and scan targets, walker corridor, Vt mix, scan shift, bump feed points, wire value fit and estimate correlation |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, models |
| `runs/` | run table, run records and the layout picture |
| `tests/cases/` | directed cases and bad inputs for the project's own checks |
