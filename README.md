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

The picture is the routed and filled layout of run F11 (run record *Second
full pass*, section 9): bank 1 against the north edge of the west leg,
bank 0 in the foot, request and response pins on the west edge and the
walker bus on the south edge.

## Status

**Not signed off.** The last run of the whole sign-off is S11 (second full
pass, `make signoff` with the flow of commit 63f5efc): a routed, filled GDS,
SIGNOFF OPEN, 24 checks pass, DRC, LVS and equivalence among them, and
every miss is listed in `signoff/pending` with its figure: setup by 26.8 ps
on 29 endpoints, hold by 5.4 ps at seven request capture registers, 25
pins over the slew limit on the tie net of the constant outputs, one port
register 2 ps outside the port window, 11 clock pins over the clock slew
limit at TT, and the static drop on VDD at 3.006% against 3%.

Two passes have run since, neither to sign-off (`runs/runs.rst`):

- The third pass (run record *Third full pass*) routed clean (R12) at
  -21.9 ps, every failing endpoint starting at one bit of the held
  invalidation size. The machine was shut down during its repair after
  routing, and its build was lost.
- The fourth pass (run record *Fourth full pass*) decodes the size into a
  mask per table as the invalidation is held (commit fd629e3; placed -11.3
  ps on one endpoint against -46.8 ps). At the tree stage it keeps the
  SRAM clock wires off the register tree's parent nets and splits long
  leaf nets (C17: core skew 69.4 ps at SS, setup -13.5 ps after the tree's
  repair, every clock pin under 49 ps of slew at TT on estimates, read by
  a probe script that is not committed). Its global routes showed that the
  hold repair at global route must change: on the routes' parasitics it
  had not ended after 80 minutes (G17a), and on the estimates it left
  setup at -45.3 ps (G17). With setup room kept in the hold repair and a
  second setup repair on the final routes, G18 reads setup +13.5 ps (TNS
  0), hold +4.7 ps at FF and +17.1 ps at SS, and no overflow. No detailed
  route of this pass has run: none would have ended in the time left after
  G18.

Open besides: the walker registers are not held in the walker corridor
(design review DR11, decided by trial W10), the ECO revision's stage is
written but has never completed a detailed route, and estimated against
extracted slack differs by up to 60.9 ps on the worst 100 endpoints (R11).
The RTL was frozen at commit a23de9e and has changed three times since, each
for a report (`runs/runs.rst`, section *RTL freeze*).

The targets are compared below with what has been measured. Each figure names
the run that gave it; figures that rest on the typical-only SRAM views are
estimates.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS | 909 ps, slack >= 0 | -26.8 ps on the extracted layout (29 endpoints, 0.33 ns in all) (S11); +13.5 ps on the global routes of the fourth pass (G18), not yet routed | S11, G18 |
| hold at SS, TT and FF | slack >= 0 | -5.4 ps at SS, -2.4 ps at TT, -4.7 ps at FF, at the port 1 request capture registers | S11 |
| request and response budget | 364 ps (base), 455 ps (ECO) | 364 ps in the SDC, checked by sign-off's sdc check; ECO not built | S11 |
| walker 410 ps, invalidation 455 ps, ring 2.0 ns | budgets | in the SDC, checked by sign-off's sdc check; walker links at the notch met 410 ps in trial W10 only with the registers held in the corridor (placement estimates) | S11, W10 |
| registers at ports near the mean clock | sign-off's window | one of 644 port registers 47.5 ps from the mean at SS, against 45.5 ps | S11 |
| clock tree | built from the pins | core skew 95.0 ps at SS, 77.5 ps at FF, mean insertion 435 ps; ring skew 5.4 ps; 11 leaf pins over 60 ps of slew at TT (S11, `make clock-report`); on the tree stage's estimates 69.4 ps at SS and 48.8 ps at FF, mean insertion 489.6 ps, no clock pin over 49 ps at TT (C17, read by a probe script that is not committed) | S11, C17 |
| throughput, ports in two banks | >= 1.99 per cycle | 2.00 | S11 (bench `test=workload`) |
| throughput, ports in one bank | >= 0.99 per cycle | 1.00 | S11 (bench `test=same_bank`) |
| hit latency | <= 7 cycles | 7 at most | S11 (goal on the bench) |
| SLVT share | <= 32% of cells | 13.11% of the final netlist | S11 (`make check-vt`) |
| utilization over the L core | 52% at floorplan | 52.15% at floorplan (outline held at 265.68 x 166.05 um), 55.3% placed | P11 (`make flow-check`) |
| outline | box at most 44,200 um2 | 44,116 um2 | S11 |
| static IR drop | <= 3% per rail | 3.006% VDD, VSS within 3%, at 137.07 mW (estimate, SRAMs at the specified powers) | S11 |
| slew and capacitance | within the limits | 25 pins over 320 ps at SS, all on the tie net of the constant outputs | S11 |
| cells | about 51,000 | 49,900 synthesized (S11: 49,428), 10 range entries | P13 |
| routing layers | signals M1 to M7 | M2 to M7 routed, no violation | R11 |
| scan | 16 chains, at most 600 flops | 15 of 590 or 591 core, 1 of 77 ring; all shift in simulation | P11, CI |
| DRC and LVS | no class of error beyond a stock block's | pass | S11 |
| sign-off | SIGNOFF PASS | not signed off: slack, clocks, electrical and ir open | S11 |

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
clone with an empty HOME on 8 cores it took 908 s (commit 3649580) and
1,421 s (commit f6d7fca), each beside a flow stage, and 1,168 s alone
(commit 0de5c47). The flow from synthesis to global route took about an
hour in the fourth pass (synthesis 183 s, grid 426 s, placement stages
265 s, clock tree 882 s, global route with repair 1,740 s in G18); detailed
routing took 92 minutes on 14 threads in R12, and the repair after
routing, finish and sign-off come after it, so a whole pass takes about
four and a half hours. None of that is part of CI.

Other targets:

| target | what it does |
| --- | --- |
| `make bench` | builds the testbench with Verilator and runs every bench run |
| `make place` | synthesis, scan, floorplan, grid, placement and stitching in `build/flow` |
| `make cts global-route route route-repair finish` | clock tree, global route with repair, detailed route, repair on the extracted routed database with a detailed route of the changed nets, fill, final database and GDS |
| `make eco` | the ECO revision on the repaired routed base database (its detailed route has never completed) |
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
