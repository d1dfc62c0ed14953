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

**The base revision `iotlb-base` is signed off: SIGNOFF PASS in run S18**
(fourth full pass, `make signoff` on the build of commit ef94edd, figures
in `runs/signoff.csv`): setup +30.8 ps at SS, hold +5.7, +5.1 and +2.7 ps
at SS, TT and FF, no pin over a slew or capacitance limit, static drop
1.71% on VDD and 1.92% on VSS, DRC, LVS and equivalence pass, 28 checks
pass. The chain that gave it is the flow from synthesis with the
invalidation size decoded per table (commit fd629e3), the tree stage's
SRAM clock and leaf changes, the hold repair at global route with setup
room (G18), a clean detailed route (R18), the repair after routing with a
detailed route of its changes (E18) and a Vt-only tune of the last slew and
hold misses (T18). `make handoff VARIANT=base` wrote and checked every view
of F18.

`make signoff` still exits with 1, because one project check fails as
listed in `signoff/pending`: the walker registers are not held in the
walker corridor (design review DR11, decided by trial W10). Also open: the
ECO revision (`iotlb-eco`) has not been signed off: run X18 moved the
walker pins to the notch and met setup at the final budgets on placement
estimates with 0.81% of the instances added or moved, and its detailed
route stopped on a pin without an access point (DRT-1231; the stage now
routes again without that net's wire, not yet run), and placement
estimates against the extraction differ by up to 45.6 ps on the worst 100
endpoints of R18 against the 10 ps goal, the estimates being pessimistic
(`make rc-correlation`). The RTL was frozen at commit a23de9e and has
changed three times since, each for a report (`runs/runs.rst`, section
*RTL freeze*).

The targets are compared below with what has been measured. Each figure names
the run that gave it; figures that rest on the typical-only SRAM views are
estimates.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS | 909 ps, slack >= 0 | +30.8 ps on the extracted layout (+166.5 ps at TT, +208.2 ps at FF) | S18 |
| hold at SS, TT and FF | slack >= 0 | +5.7 ps at SS, +5.1 ps at TT, +2.7 ps at FF, at the walker input capture registers | S18 |
| request and response budget | 364 ps (base), 455 ps (ECO) | 364 ps in the SDC, checked by sign-off's sdc check and met; ECO not signed off | S18 |
| walker 410 ps, invalidation 455 ps, ring 2.0 ns | budgets | in the SDC, checked by sign-off's sdc check; walker links at the notch met 410 ps in trial W10 only with the registers held in the corridor (placement estimates) | S11, W10 |
| registers at ports near the mean clock | sign-off's window | met (clocks check passes) | S18 |
| clock tree | built from the pins | core skew 65.5 ps at SS, 38.4 ps at FF, mean insertion 410.0 ps at SS; ring skew 4.6 ps; no clock pin over the clock slew limit (`make clock-report`, sign-off's clocks check) | S18 |
| throughput, ports in two banks | >= 1.99 per cycle | 2.00 | S18 (bench `test=workload`) |
| throughput, ports in one bank | >= 0.99 per cycle | 1.00 | S18 (bench `test=same_bank`) |
| hit latency | <= 7 cycles | goal on the bench met | S18 |
| SLVT share | <= 32% of cells | 11.70% of the final netlist | S18 (`make check-vt`) |
| utilization over the L core | 52% at floorplan | 52.34% at floorplan (outline held at 265.68 x 166.05 um), 55.4% placed | P13 (`make flow-check`) |
| outline | box at most 44,200 um2 | 44,116 um2 | S18 |
| static IR drop | <= 3% per rail | 1.71% VDD, 1.92% VSS at 137.08 mW (estimate, SRAMs at the specified powers) | S18 |
| slew and capacitance | within the limits | no pin over a limit (four walker output buffers given a faster flavor by the tune stage) | S18 |
| cells | about 51,000 | 49,882 synthesized, 10 range entries | S18 |
| routing layers | signals M1 to M7 | M2 to M7 routed, no violation | R18, E18 |
| scan | 16 chains, at most 600 flops | 15 of 599 or 600 core, 1 of 77 ring; all shift in simulation | P13, CI |
| DRC and LVS | no class of error beyond a stock block's | pass | S18 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS for `iotlb-base`; `iotlb-eco` not signed off | S18 |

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
clone with an empty HOME on 8 cores it took 672 s (commit 36c36b8, beside
the ECO stage's detailed route), 908 s (commit 3649580) and 1,421 s
(commit f6d7fca), each beside a flow stage, and 1,168 s alone (commit
0de5c47). The flow from synthesis to global route took about an
hour in the fourth pass (synthesis 183 s, grid 426 s, placement stages
265 s, clock tree 882 s, global route with repair 1,740 s in G18); on 14
threads the detailed route took 6,625 s (R18) and the repair after routing
4,290 s (E18), then the tune 138 s, the finish 142 s and the sign-off
about 20 minutes on 6 threads (S18), so a whole pass takes about five
hours. None of that is part of CI.

Other targets:

| target | what it does |
| --- | --- |
| `make bench` | builds the testbench with Verilator and runs every bench run |
| `make place` | synthesis, scan, floorplan, grid, placement and stitching in `build/flow` |
| `make cts global-route route route-repair route-tune finish` | clock tree, global route with repair, detailed route, repair on the extracted routed database with a detailed route of the changed nets, Vt swaps for the last slew and hold misses, fill, final database and GDS |
| `make eco` | the ECO revision on the repaired routed base database (its detailed route has never completed: run X18 stopped on DRT-1231) |
| `make wire-rc`, `make rc-correlation` | wire values per layer fitted to the extraction, and estimated against extracted setup on the worst 100 endpoints |
| `make signoff` | rebuilds from a clean checkout to GDS and runs the whole sign-off of the base revision, then the project's own checks |
| `make handoff` | GDS, LEF abstract, Liberty at SS, TT and FF, netlists, SPEF, SDC per mode and pin order in `build/flow/handoff` (`VARIANT=eco` for the ECO revision), each checked against the ports |
| `make check-vt` | SLVT share of the final netlist (at most 32%) |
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
