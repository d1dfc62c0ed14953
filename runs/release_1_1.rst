.. ----------------------------------------------------------------------------
.. release_1_1.rst   release 1.1, KEEP_GLOBAL by functional ECO
.. ----------------------------------------------------------------------------

==============
Release 1.1
==============

Release 1.1 makes ``inv_data[63]`` the invalidation's ``KEEP_GLOBAL`` bit
(document *I/O TLB interface*, section 6.1). Chip integration had started
from the views of release 1.0, so the layout changes by a functional ECO
on the routed base database of 1.0 and not by a new implementation. This
record follows the start, the ECO stage, the sign-off of the base revision
and what was left for the next runs. That candidate stands at commit
d681989. After three faults of the page TLB were mended, release 1.1 was
built anew from its RTL (run record *Release 1.1: page TLB mends and
build*).

1. Function
===========

The RTL of 1.1 (commit ddf615c) gives the invalidation word a 64th register
behind the same clock gate as the other 63 bits, and one PASID test,
``ALL ? !(KEEP_GLOBAL && stored == 0) : stored == PASID``, at every user:
the range entries with the pending range write (``span_q``), the page
sweep and the page write check (``inv_match``). No port, SRAM or clock gate
was added. The testbench test ``keep_global`` and the message model's run
KG1 cover the function (design review FE1). The function sign-off run
fn-kg passed bench (12 runs), coverage (675 of 675 lines) and mutants
(30 of 30 caught).

2. Start
========

``make start`` unpacks commit c830e17 with ``git archive`` into
``build/start/src`` and runs that commit's own ``make signoff-views`` there,
so the start is built by the make, flow and sources of release 1.0. The
build folder was empty. ``make start-signoff`` then ran that commit's
``make signoff-base`` on the start (run S29), once and outside any release
run.

.. table:: Stages of the start (build of this session, beside other jobs)

   ================ ========== ==============================================
   stage            time (s)   S28 (s)
   ================ ========== ==============================================
   synth to place   588        n/r
   clock_tree       608        595
   global_route     1,319      1,426
   route            5,633      4,921
   route_repair     4,530      3,617
   route_tune       104        90
   finish           156        120
   total            12,938     about 11,500
   ================ ========== ==============================================

Routing and its repair ran beside the testbench, model and hand-off work of
this release, and beside trial runs of the ECO stage, so they took longer
than in S28, which ran alone.

S29 gave SIGNOFF PASS (28 checks). All 35 figures of the base in
``runs/signoff.csv`` are equal to the record to its printed precision:
setup +33.4, +152.2 and +201.2 ps at SS, TT and FF, hold +10.7, +14.6 and
+9.3 ps, port skew 30.1 ps, static drop 1.92% on VSS, power 137.75 mW,
wire length 710,574 um and 49,882 synthesized cells. The clock tree stage
mirrored 25,161 instances. The delivered 1.0 (S28) and its record came
from builds that mirrored 25,160 or 25,161 (run record *Release runs from
a clean clone*, section 7), so the start can differ from the delivered 1.0
in cell orientations and in the routes that follow them, while every
recorded figure is equal.

3. Functional ECO stage (run F1)
================================

``make func-eco`` (``flow/func_eco.tcl``) reads the start's final database,
takes the fill out and records every instance and every signal net's pins.
It finds each object by query, by register name or SRAM pin, and stops if
one is missing or found twice.

- ``u_miss_queue.inv_word[63]`` is a copy of ``inv_word[62]``'s scan flop
  on the same gated clock net and scan enable, at the same place. Its data
  input comes from ``inv_data[63]`` through the same three buffers that
  ``inv_word[62]`` has on its input, each placed beside its twin. In scan
  chain 13 it takes the scan input that ``inv_word[62]`` drove
  (``u_fill_unit.ready_q``), and the chain grows from 599 to 600 flops,
  with ``inv_word[63]`` at place 318 right after ``inv_word[62]``
  (``scan_order.rpt``).
- The global test is built once (``ALL`` and ``KEEP_GLOBAL``, and with
  ``inv_start`` for the range entries) from the registers' QN outputs.
- Each of the 10 range compare registers ``span_q`` gets the AND of its
  next state and the inverse of ``inv_start & ALL & KEEP_GLOBAL & (entry
  PASID == 0)``, the zero test taken from the entry's 20 PASID flops.
- Each bank's ``wr_match`` register gets the same with the zero test of the
  fill unit's held PASID, which both write tags carry.
- In each of the eight ways, the tag's valid bit (SRAM pin ``rd_out[58]``)
  reaches the sweep's pending writes and the lookup compare. The stage
  follows every load of that pin through buffers to the registers that it
  reaches, and only the loads that reach no register but the bank's
  ``pend_*`` take the masked valid bit. The zero test of the PASID comes
  from the SRAM's pins 36 to 55.

The patch adds 135 cells. Its new nets were repaired for slew and load on
placement estimates with every cell and net of the start set
do-not-touch, which added 39 buffers. Legalization ran with every other
cell locked. The stage counts 174 cells added, none moved, resized or
removed, 0.23% of the start's 75,514 instances, and 580 nets lose their
wires and are routed again, among them the 168 tag pins and 220 PASID
flop outputs that gained a load.

The first run put a way's four OR gates at its sweep loads, where the
20 tag wires of ways 2 and 3 of bank 0 met in a few global-route cells
beside the SRAMs: 29 overflow, and the stage stopped before the detailed
route. Placed at the middle of their drivers' pins, the gates left one
overflow where two ways' masks met at their loads. With the mask halfway
between the valid pin and the loads, the global route ended with no
overflow (commit 3e22abd). The first detailed route of that run was killed
by the kernel for want of memory at 29 GB, beside the sign-off S29, and the
stage was started again (run F1), beside the CI replica only.

F1 took 3,775 s on 14 threads. Its detailed route went from 3,605
violations to 750, 672, 40, 6, 6 and 0 in one attempt (57 minutes, peak
33.3 GB), then fill, extraction and GDS. Its own timing on the extraction
(``eco.rpt``, ``eco_paths.rpt``, ``eco_hold.rpt``) misses:

.. table:: Timing of F1 on the stage's extraction

   ============================ ========== ===================================
   figure                       F1         start (S29)
   ============================ ========== ===================================
   setup at SS, worst           -77.1 ps   +33.4 ps
   setup at SS, total           -1,945 ps  0
   hold at FF, TT, SS           -3.6,      +9.3, +14.6, +10.7 ps
                                -1.6,
                                +1.2 ps
   walker links in, out         +88.4,     met
                                +35.3 ps
   ============================ ========== ===================================

The setup misses all start at ``u_miss_queue.inv_start_q``, whose output
drives the invalidation's fan-out. The patch hung the range's global-test
gate (a NOR3 of ``ALL``, ``KEEP_GLOBAL`` and ``inv_start``) on that output
and placed it beside the new register, so the flop's clock-to-output grew
to 187.1 ps at SS:

::

   Startpoint: u_miss_queue.inv_start_q$_SDFF_PN0_
   Endpoint: u_miss_queue.g_walk[5].u_walk_gate.u_icg
    187.1  607.0 ^ u_miss_queue.inv_start_q$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
      2.9 1180.4 ^ u_miss_queue.g_walk[5].u_walk_gate.u_icg/ENA (ICGx2_ASAP7_75t_L)
    -77.1   slack (VIOLATED)

The hold miss is the new scan link from ``inv_word[63]`` to
``u_fill_unit.ready_q``: the patch connected the new bit at the end of the
hold buffers that led from ``inv_word[62]`` to ``ready_q``, so the buffers'
delay now lies between the two bits, which share a leaf, and none between
the new bit and ``ready_q``.

Commit aadcc42 placed the NOR3 beside ``inv_start_q`` and put the new bit
in at ``inv_word[62]``'s output, ahead of the hold buffers
(``hold10286``), which a trial of the patch on the start showed (chain 13
of 600 flops, the same order). The second part held (runs F4 and F5: hold
+7.9 ps at FF); the first moved the long wire to another start register
(section 4).

4. Runs F2 to F5
================

The last paragraph of section 3 did not hold. Each run below started from
the same start database; F2 and F3 were stopped once their placement
estimates showed the cause of a miss, before the detailed route ended.

**F2** (commit 5c92e2e). The NOR3 beside ``inv_start_q`` took ``ALL``
(``inv_word[62]``) and ``KEEP_GLOBAL`` from the invalidation word, about
110 um away, so the long branch moved from ``inv_start_q``'s output to bit
62's: 32.9 fF and 414 ps of slew on placement estimates, and -153.9 ps of
setup at SS on them (-181.6 ps at ``g_bank[0].u_page_bank.pend_set[8]``
through the sweep mask). Every net of the start is do-not-touch in the
stage's repair, so that branch could not be buffered. The range's gate is
now a NOR2 of the bits' OR gate (a new net, which the repair buffers) and
``inv_start_q``, beside ``inv_start_q``, and no start register drives a
long new wire.

**F3** (the NOR2, with the stage's shared steps moved to
``flow/eco_common.tcl``). Placement estimates read -39.2 ps at SS, against
+0.2 ps for the start on the same estimates (its extraction reads +33.4):
the SRAM's PASID bits through the sweep's two OR5 levels and the mask's
AND2 to ``pend_set`` and ``pend_ways`` (-36.1 ps), and bit 62 through the
bits' OR gate to the same registers (-24.8 ps). The stage had no repair
after routing, and most gates on those paths were SLVT already, while the
patch's gates were LVT. F3 was stopped in its detailed route.

**F4** (commit f5d61fa). After the extraction the stage moves the gates of
the paths that miss setup at SS to their SLVT twins (``vt_swap_setup`` in
``flow/eco_common.tcl``): the same size and pin shapes, checked cell by
cell, so no cell moves and no wire changes; registers, clock gates, macros
and cells on clock nets stay, and so does a gate with under 10 ps of hold
slack at any corner. On F1's final database it took setup from -77.1 to
-8.7 ps in 4 s. F4's detailed route went from 3,553 violations to 0 in one
attempt; on the extraction setup read -31.2 ps at SS, and after 46 swaps in
two rounds +10.7 ps, with hold +7.9 ps at FF, +8.8 ps at SS and +12.7 ps
at TT (3,410 s). Its sign-off S31 (section 5) failed LVS on the final
files, which the stage had written again after the extraction.

**F5** (commit a99eb9f). The extraction rewrites the database's wires and
stores its RC network in it (F4's database grew from 216 to 265 MB), and
the DEF written from it lacked 19 M2 wire shapes that the database held.
The swaps are now applied in a session of their own (``flow/vt_apply.tcl``)
to the database written before the extraction, which then writes the
database, DEF and netlist again.
F5 took 3,798 s on 14 threads: the same patch, global route and detailed
route as F4 (3,553 violations to 0 in one attempt), the same 46 swaps, and
final files of the usual size (database 216 MB, DEF 124 MB, GDS 140 MB).
Its report is ``runs/f5_eco.rpt`` and its picture ``runs/f5_base.png``.

.. table:: Run F5 (stage's extraction)

   ============================ ============ ============ ==================
   figure                       before swaps after swaps  start (S29)
   ============================ ============ ============ ==================
   cells added, moved           172, 0       172, 0       n/a
   nets routed again            577          577          n/a
   setup at SS, worst           -31.2 ps     +10.7 ps     +33.4 ps
   setup at SS, total           -320.1 ps    0            0
   hold at FF, SS, TT           +7.9, +8.8,  the same     +9.3, +10.7,
                                +12.7 ps                  +14.6 ps
   gates moved to SLVT          n/a          46 (29 of    n/a
                                             the start)
   ============================ ============ ============ ==================

Of the 46 gates, 17 are the patch's own (its OR2, OR5 and AND2 gates and
the repair's buffers on the new nets) and 29 are start gates on the sweep's
and the invalidation's paths to ``pend_set`` and ``pend_ways``, mostly RVT
before.

5. Sign-off of the base revision (runs S30 to S32)
==================================================

**S30** (F1). ``make signoff-views`` linked F1's final database and the 1.1 synthesis
(``build/flow/synth.v``), and ``signoff run signoff/iotlb.toml -D
variant=base -j 11`` judged them against the base budgets and the frozen
start (run S30, on F1, the stage of commit 3e22abd). It ended in 858 s with
SIGNOFF FAIL: 24 checks passed, and power, ir, parasitics, slack,
electrical and record failed. Lines from its log:

::

   PASS  equiv        6 of 6 items passed, 137 s
   PASS  placement    4 of 4 items passed, 157 s
   FAIL  parasitics   0 of 3 items passed, 254 s
           fail SS: 5 of 70168 loaded nets have no or partial parasitics (unrouted or open?): net6945,
           clknet_4_3__leaf_u_miss_queue.inv_clk, net10269, keep_global_net_3, u_miss_queue.inv_word[63]_n
   FAIL  electrical   11 of 13 items passed, 254 s
           fail slew/func/SS: 3 pins over; worst keep_global_6/C 0.3504 ns (at most 0.32), rebuffer7460/A 0.3379 ns
   FAIL  slack        37 of 42 items passed, 256 s
           fail setup/func/SS: -0.07706 ns (at least 0), u_miss_queue.inv_start_q$_SDFF_PN0_/QN to
           u_miss_queue.g_walk[5].u_walk_gate.u_icg/ENA; 120 of 19343 endpoints miss, by 1.945 ns in all
           fail hold/func/FF: -0.003633 ns (at least 0), u_miss_queue.inv_word[63]$_DFF_P_/QN to
           u_fill_unit.ready_q$_SDFF_PN0_/SI; 1 of 19339 endpoints miss
   PASS  frozen       11 of 11 items passed, 261 s
   PASS  lvs          7 of 7 items passed, 361 s
   PASS  clocks       16 of 16 items passed, 576 s
   PASS  routing      5 of 5 items passed, 729 s
   PASS  rtl          6 of 6 items passed, 746 s
   PASS  drc          3 of 3 items passed, 804 s
   PASS  mutants      2 of 2 items passed, 858 s
   PASS  goals        6 of 6 items passed, 0 s
   ERROR power        0 of 1 items passed, 396 s
           error run: the parasitics do not fit the layout (net u_miss_queue.inv_word\[63\]$_DFF_P_ not found)
   FAIL  record       33 of 36 items passed, 0 s
   SIGNOFF FAIL iotlb-base (not signed off): 24 passed; failed: power, ir, parasitics, slack, electrical, record

Equivalence with the 1.1 synthesis and the rtl check against the 1.1 RTL
pass, so the patch gives the specified function, and the frozen check
passes: ports, pins, pin order, outline, the placement of every start cell
(the SRAMs among them), the grid's layers V7 to M9 and the clock tree with
the one new sink, ``u_miss_queue.inv_word[63]``, excepted by name. The
routing check finds every net routed with no open.

The goal ``func_eco_changed_share`` reads 0.25% (174 added, none moved, of
69,555 placed cells) against 1%. The record check fails on the setup slack
and on that goal, which ``runs/signoff.csv`` does not hold yet.

The five nets without parasitics are every net on a pin of the new
register, and power and ir stopped on the same name. The stage named it with plain brackets, while the netlist reader
escapes them in every other register's name, and the extraction's names
did not match it. Commit 5c92e2e names it as bit 62 is named. The slew
misses are on ``inv_start_q``'s output net and the range's global-test
gate that F1 hung on it, and setup and hold fail as in section 3. All three
are mended in F5.

**S31** (F4). Equiv, frozen, grid, crossings, placement, electrical,
parasitics, corners, slack, power and gatesim passed, and LVS failed on
``gds/wires``: 19 wires, vias or pins of the database on M2 were missing
from the GDS (section 4, F5). The run was stopped after 19 checks, when
free memory fell under 2.5 GB beside the detailed route of the ECO stage
E1 (36 GB), which it would otherwise have cost.

**S32** (F5, ``signoff run signoff/iotlb.toml -D variant=base -j 12``,
959 s on this machine, beside the ECO stage's first steps). Every check of
the design passes; the record check fails, since the recorded figures are
still release 1.0's:

::

   PASS  equiv        6 of 6 items passed, 180 s
   PASS  frozen       11 of 11 items passed, 316 s
   PASS  electrical   13 of 13 items passed, 335 s
   PASS  parasitics   3 of 3 items passed, 337 s
   PASS  slack        42 of 42 items passed, 338 s
   PASS  lvs          7 of 7 items passed, 447 s
   PASS  power        4 of 4 items passed, 522 s
   PASS  ir           2 of 2 items passed, 723 s
   PASS  clocks       16 of 16 items passed, 737 s
   PASS  routing      5 of 5 items passed, 778 s
   PASS  rtl          6 of 6 items passed, 785 s
   PASS  drc          3 of 3 items passed, 947 s
   PASS  mutants      2 of 2 items passed, 959 s
   PASS  goals        6 of 6 items passed, 0 s
   FAIL  record       35 of 37 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): func_eco_changed_share
           fail setup_slack_ns: 0.010699, recorded as 0.033394 (within 0.0182)
   SIGNOFF FAIL iotlb-base (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Its figures: setup +10.7 ps at SS, hold +8.4 ps (worst of the corners),
power 137.82 mW (1.0: 137.75), wire length 717,320 um, cell area
9,923.9 um2 and ``func_eco_changed_share`` 0.248%. The frozen check
passes with the 29 start cells that the setup repair moved to SLVT (their
places unchanged), and the clock tree with the one exception. ``make
clock-report`` on F5 against the start: core_clk 8,995 registers against
8,994, skew 56.6 ps at SS and 31.0 ps at FF against 56.4 and 31.1, mean
insertion 420.8 ps at SS against 418.3 (the start's and F5's own
extractions; the rerouted nets lie beside clock wires). ``make
scan-sim-base`` shifts all 16 chains of F5's netlist, chain 13 with 600
flops, after the scan models gained the SLVT flavor of the reset flops
(commit 7d42e2d); before that it stopped on the base's SLVT reset flop,
which the start already had.

6. ECO revision (runs E1, E2 and S33e)
======================================

The ECO stage (``make eco``) reads the base revision's final database, and
its hold repair takes the walker inputs' minimum input delay 6 ps lower
than the SDC's, since sign-off S27e read +3.3 ps at FF on the ``fill_data``
capture registers against the +6 ps that flat timing at a top can need
(integration notes, section 7). E1 ran on F4 and was stopped in its
detailed route once F4's final files had to be written again (F5).

**E2** (on F5; the stage of commit a99eb9f as it stood at its start).
The stage moved the 212 walker pins to the notch with their buffers, removed 309
repeaters of the walker outputs and repaired at the final budgets: 341
cells added, 309 removed, 101 resized and 399 moved, 0.98% of the base's
75,686 instances against 3%, 1,083 nets routed again with no global-route
overflow. On placement estimates after the repair: setup +10.2 ps at SS,
hold +5.3 ps at FF. The detailed route went from 3,770 violations to 0 in
one attempt (67 minutes, beside S32 and the base's views at its start).
On the extraction: setup +12.1 ps at SS, hold +4.2 ps at FF (the
``fill_data`` capture registers ``u_fill_unit.in_word``), +15.7 ps at SS.

The session then stopped: its ``eco_route.tcl`` reached a call to
``vt_swap_hold``, a line added to the script while the run was going,
which the session's ``eco_common.tcl``, read at its start, did not define.
The final database, DEF, netlist and SPEF had been written. The part of
the stage after the extraction now stands in ``flow/eco_final.tcl``
(commit 111c0d9), which ``eco_route.tcl`` sources and which runs alone on
a stage's final files; run alone on E2's, it moved the six input buffers
on those paths from LVT to RVT (setup slack over 15 ps on each) and took
hold at FF to +7.7 ps, setup staying +12.1 ps, hold +14.4 ps at TT, walker
inputs +27.0 ps and outputs +122.1 ps of setup at SS; then the GDS. The
whole stage took about 4,400 s (4,260 s to the stop, 150 s alone). Its
report is ``runs/e2_eco.rpt`` and its picture ``runs/e2_eco.png``, with the
walker pins on the notch's vertical edge.

**S33e** (E2, ``signoff run signoff/iotlb.toml -D variant=eco -j 8
--record``). SIGNOFF PASS in 1,341 s, 29
checks passed and none failed: equiv against the 1.1 synthesis, rtl,
frozen against the base revision (ports, logic, clock tree, outline, grid
layers; 8 of 8 items), routing, DRC, LVS, slack at the final budgets
(setup +12.1 ps at SS, hold +8.9 ps at FF, +15.0 ps at SS and +14.4 ps at
TT), IR drop 1.92%, power 137.73 mW, and the goal ``eco_changed_share``
at 1.06% (341 added and 399 moved) against 3%. With ``--record`` its 36
figures took the place of 1.0's ECO figures in ``runs/signoff.csv``.
``make check-vt-eco``'s script reads an SLVT share of 11.99% (base:
11.94%) against 32%. Hold at FF thus stands at +9.2 ps in the base
revision (S32; its worst corner is SS at +8.4 ps) and +8.9 ps in the ECO
revision, both above the +6 ps that the release asks for.

7. Hand-off
===========

``make handoff-revision`` wrote and checked the views of both revisions
(``HANDOFF CHECK PASSED: 16 views, 698 ports`` each, 591 s for the base
beside E2's route, 616 s for the ECO revision beside S33e). ``make
change-list`` compared them:

- The base revision (F5) against the start's views, which the previous
  session wrote from the rebuilt 1.0 base (``runs/change_list_1_1_base.rpt``):
  outline, 698 pins and the pin order unchanged; every functional and
  shift model gains setup and hold arcs from ``core_clk`` to
  ``inv_data[63]``; the clock-to-output of ``scan_out[3]`` and
  ``scan_out[4]`` moves by 5.5 to 10.9 ps and the hold arc of
  ``inv_data[1]`` by 5.1 ps at SS; chain 13 grows from 599 to 600 flops
  with ``u_miss_queue.inv_word[63]`` inserted at place 318 between
  ``inv_word[62]`` and ``u_fill_unit.ready_q``, the other 15 chains
  unchanged in length and order; 172 cells added and 29 of another flavor.
- The ECO revision (E2) against the base revision
  (``runs/change_list_1_1_eco.rpt``): the 212 walker pins on the notch's
  edge on M4 and M6, the walker arcs moved (clock-to-output of
  ``miss_data`` up to 137 ps earlier at FF), every chain unchanged, 341
  cells added, 309 removed and 107 of another size or flavor.

The views of the delivered 1.0 ECO revision were not rebuilt on this
machine, so no change list compares the two ECO revisions; the ECO
revision's difference from 1.0 is the base's list above together with the
ECO stage's own changes, which are those of 1.0's ECO stage on a base with
the patch. The start's difference from the delivered 1.0 (FE4) is stated
in the integration notes, section 9: the start's clock tree stage mirrored
25,161 instances where the delivered builds mirrored 25,160 or 25,161.

8. Stage times and the six-hour bound
=====================================

The release run of ``make signoff`` runs the start, the functional ECO,
the ECO stage and the two sign-offs side by side, then the project checks.
Measured so far: the start 11,515 s alone (S28: 11,395 s to the routed
base and 120 s for the finish; 12,938 s in this release's build, beside
other work), the functional ECO 3,410 to 3,798 s (F4, F5), the ECO stage
about 4,400 s (E2, beside other work at its start; X27 took 4,078 s) and a
sign-off 959 s on 12 threads (S32). That sums to about 20,900 s before the
two sign-offs' overlap and the project checks, against 21,600 s, so the
bound is tight: the two detailed routes of the ECO stages (45 to 67
minutes each for 577 and 1,083 nets) are the stages to shorten if the
release run misses it. The release run was not made in this session.

9. Not run, and open
====================

- The release run of 1.1 from a clean checkout (``make signoff``, FE5) was
  not made: it needs about six hours with the machine to itself.
- The two 1.1 revisions were built and signed off by separate runs, not
  by ``make signoff``; S32 failed only on the record of 1.0's figures,
  which ``--record`` renewed for the checks that moved them (frozen,
  placement, slack, power, goals).
- E2's stage was finished by ``flow/eco_final.tcl`` run alone on its final
  files (section 6), not in one session; the release run makes it in one.
- The 1.0 ECO revision's views were not rebuilt, so no change list compares
  the two ECO revisions (section 7).
- The start's clock tree stage does not repeat byte for byte (pending list,
  ``cts_repeatability``), and the wire-estimate correlation stays pending
  (``rc_correlation``).
- The identification register still reads revision 0x01; the plan asks
  for no change to it.
- ``make mutant-proof`` now passes on the 1.1 RTL (1,407 s; the walk facts'
  induction took 872 s, and its time-out is now an hour), and its failing
  cases fail (40 s). Sign-off's mutants check numbers the surviving
  control mutant 100 (miss_queue.sv line 514, the line of 1.0's mutant 101).
- ``duplicates --change --base 0d98619`` (this session's changes) lists
  only the opening lines of ``flow/eco_final.tcl`` and
  ``flow/eco_route.tcl``; the two ECO stages share their steps in
  ``flow/eco_common.tcl``, and the setup and hold swaps one round
  procedure, whose swaps on F5's final database are the same as before
  the change (52 in a trial).
- The project checks that ``make signoff`` runs after the two sign-offs
  were not run as one set on these builds; of them ``make clock-report``,
  ``make scan-sim-base`` and the Vt check of both final netlists were
  run, and CI's replica ran the flow checks on the 1.1 RTL.
