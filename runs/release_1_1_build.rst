.. ----------------------------------------------------------------------------
.. release_1_1_build.rst   release 1.1, page TLB mends and a new build
.. ----------------------------------------------------------------------------

=====================================
Release 1.1: page TLB mends and build
=====================================

Three faults of the page TLB bank were found after the functional ECO of
release 1.1 (run record *Release 1.1*). Their mends change the RTL of
``page_bank`` again, and the layout of release 1.1 is now built by the
flow from that RTL, from synthesis to GDS, with the ECO revision on it.
This record gives the faults and their mends, the reason for a new build,
the flow changes that the build needed, and its runs.

1. Faults and mends
===================

Each fault was seen at the ports with legal input on the default build.

.. table:: Faults of the page TLB bank

   ============================== ============================== ===============================
   fault                          cause                          mend (commit 121e974)
   ============================== ============================== ===============================
   way 1 of either bank never     ``plru_touch`` gave ``00`` for a touch of way 2 clears bit 1
   filled, so three 4 KB pages    a touch of way 2, so the pair  and keeps bit 0, in the update
   of one set evict each other    ``01`` never occurred          and in the look-through
   a page hit at edge ``n`` is    the victim, registered a cycle the look-through also applies
   replaced by a fill of its set  before the write, did not see  the hit in R3, and a 4 KB write
   accepted at ``n + 1`` or       lookups of the set in R1, R2   waits (``wr_wait``) while a
   ``n + 2``                      or R3                          lookup of its set is in R1 or R2
   a fill that does not match     a page write could be made in  a page write waits while a sweep
   the running invalidation is    the cycle in which a sweep     read is in flight
   cleared by the sweep           read of its set was compared,
                                  and the clearing write queued
                                  from that read then zeroed it
   ============================== ============================== ===============================

The testbench gained one test for each fault, written from the
specification: ``ways_in_turn`` in the run ``ways``, and
``case_hit_then_fill`` and ``case_fill_during_sweep`` in the run
``model_cases``. On the RTL of commit d681989 each fails with a walk
where a hit in 5 cycles is expected (``expected a hit, but a walk was sent
for its page``), and on the mended RTL all twelve runs pass.

Two more RTL changes followed before the build:

- **f7dd9b4.** A probe with one port streaming requests to one set found the
  bank in a pattern of two lookups and a free cycle: the hold was set, the
  free cycle after the last lookup still had ``wr_wait``, the hold cleared in
  it and the port's next requests reached the bank before the write, which
  was never made in 4,000 cycles (six trials). A free cycle in which a 4 KB
  write waits for a lookup of its set now keeps the hold count whether or
  not the hold is set. The same probe on f7dd9b4 made every write, the
  latest 12 cycles after its fill's transfer (290 trials).
- **7e3af31.** Run N3 (section 3) missed setup by 133 ps at global route on
  the victim path, where the look-through had put three multiplexers
  behind the 256-way select of the set's bits. Both bits are now decided
  from registers and set compares, and the set's bits pass one multiplexer.
  Yosys (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct``) proves
  the module equal to that of f7dd9b4 (135,243 equivalence cells, none
  unproven).

The function sign-off on the RTL of 7e3af31 with the new tests (run fn-pt,
``signoff run --only lock,design,bench,coverage,mutants``) passed: bench 12
runs, line coverage 673 of 673, branch coverage 294 of 296 (the two
``test_mode`` arms of the reset synchronizer), mutants 30 of 30 and
control mutants 19 of 20 (survivor 101, as before). Every throughput,
latency and ready-low figure of the bench is unchanged
(``dual_bank_per_cycle`` 2, ``same_bank_per_cycle`` 1,
``hit_latency_max`` 5 in the workload and 7 under load,
``clearing_ready_low_max`` 7, ``range_write_ready_low_max`` 10).

2. A new build
==============

The mends could not be laid out as a second functional ECO on the routed
base of the earlier 1.1 candidate (runs F5 and E2, commit d681989):

- The replacement mend changes the next state of bit 0 of each of the 512
  replacement sets (two banks of 256). In the netlist each of those bits is
  its own flip-flop with its own enable logic (``plru[0..511]`` per bank in
  the synthesis), so the patch needs at least one new or changed gate per
  set. That is about two thirds of the 1% limit (about 755 cells) before
  the look-through, the write waits and their repair.
- That base is itself a functional ECO on a rebuild of the 1.0 base. A
  release run would rebuild the 1.0 base (about 3.2 hours), both
  functional ECOs (about an hour each) and the ECO revision (about an
  hour) before its sign-off, which is more than the six hours that a
  release run may take.

The base revision is therefore built by the flow from the 1.1 RTL, as in
release 1.0, and the ECO revision is made on it by the ECO stage. The
rules that built the earlier candidate moved to ``mk/release_1_1/``, which
the Makefile does not read; they run at commit d681989.

3. Flow changes and stopped runs
================================

**Clock tree mirroring.** In release 1.0 the clock tree stage did not
repeat byte for byte: ``optimize_mirroring`` gave 25,160 or 25,161
instances on one database, depending on the session (run record *Release
runs from a clean clone*, section 7). The stage now writes
``cts_tree.odb`` after the hold repair and its legalization, and
``flow/clock_tree_mirror.tcl`` mirrors in a new session (commit e305766).
The stage was run a second time in a scratch folder on the placed
database of each of two builds, 8 threads as in the build:

.. table:: Clock tree stage run twice on one placed database

   ============ ===================== ============== ==========================
   placed       second run beside     mirrored       databases against the build
   database
   ============ ===================== ============== ==========================
   N3           N3's global route     24,518, equal  ``cts_tree.odb`` and
                                                     ``cts.odb`` equal byte for
                                                     byte
   N4           N4's detailed route,  24,403, equal  both differ in their bytes;
                at nice 19                           the DEF written from each
                                                     ``cts.odb`` is equal
   ============ ===================== ============== ==========================

The logs of the two N4 runs are equal line for line. What differs in the
database bytes was not traced, so the stage is still listed as not
repeating byte for byte (``signoff/pending``).

**Branch balance.** Run N2 stopped in the clock tree stage with ``invalid
command name "NULL"``: the walk from a clock gate's branch met a buffer
with an open output (a dummy load of the tree builder under
``u_fill_unit.u_held_gate``) and asked its missing output net for loads.
The walk now skips such a net, and a branch with no register below it is
left alone (commit f695176).

.. table:: Stopped builds

   ===== ================ ============== ===============================================
   run   RTL              stopped in     reason
   ===== ================ ============== ===============================================
   N1    121e974          clock tree     stopped by hand once the probe found the write
                                         that waits for ever (f7dd9b4)
   N2    f7dd9b4          clock tree     branch balance, open buffer output
   N3    f7dd9b4          global route   setup -133.0 ps before repair and -69.4 ps
                                         after it, at ``g_bank[0].u_page_bank.wr_way[0]``
                                         from ``u_fill_unit.held_set[0]`` (7e3af31)
   ===== ================ ============== ===============================================

4. Run N4
=========

N4 built the RTL of commit 7e3af31 with the flow of f695176 (8 threads, 14
for routing). The synthesis gave 49,376 cells, and the RTL of d3f1dbe,
changed later for Icarus, synthesizes to the same netlist byte for byte.
The scan chains hold 599 or 600 core flip-flops (8,994 in all) and 77 in
the ring chain. The pins of its floorplan database equal, shape by shape,
those of 1.0's floorplan stage run again from commit c830e17 (696 pin
shapes). Its stage reports are in ``runs/n4_base.rpt`` and a picture of
its routed database, before the repair, in ``runs/n4_route.png``.

.. table:: Run N4 by stage (SS setup, FF hold)

   ================= ======== =========== =========== ========================
   stage             time (s) setup (ps)  hold (ps)   note
   ================= ======== =========== =========== ========================
   clock tree        441      -52.0       +4.8        the victim path, bank 0
   global route      1,496    -36.6       -20.8       after repair; overflow 0
   detailed route    5,396    -0.5        -14.7       extracted; 0 violations
   repair on the     n/r      +13.8       +10.0       estimates after 217
   routed database                                    cells; then stopped
   ================= ======== =========== =========== ========================

At global route the five setup misses after repair were all on the victim
path of bank 0 (``wr_way`` and ``wr_way_sel``, from the fill unit's
``held_set``, 260 ps of repeaters away), and the hold misses at FF on the
range SRAMs' address pins. After the detailed route the extraction read
-0.5 ps at one endpoint and -14.7 ps of hold at the range SRAMs. The repair
stage took both to +13.8 and +10.0 ps on its estimates, and its detailed
route of the changed nets then stopped on a pin without an access point
(DRT-1231) three times: on the scan enable pins of
``g_bank[1].u_page_bank.plru[142]`` and
``u_miss_queue.g_port[0].u_slots.g_slot[7].vpn[16]`` and on the scan input
of ``u_miss_queue.g_port[1].u_slots.g_slot[1].vpn[29]``, none of them on a
net that the repair changed. Each attempt began with the violations of the
one before it (638, then 1,396, then 2,149), and the third stop came as the
session ended, so N4 gave no routed base.

5. Run N5 and sign-off of the base revision
===========================================

N5 ran the repair, tune and finish stages again on N4's routed database
(``route.odb``, kept in the build folder), with the flow of commit
02fe6c2: the repair stage now destroys the wires of the nets of the three
pins above before its first detailed route attempt. The synthesis stage ran
again on the RTL of d3f1dbe and wrote the same netlist, so no stage
between synthesis and routing ran again (their inputs' content was
unchanged). The repair gave the same counts as in N4 (217 cells added,
one resized, two Vt swaps, 232 nets routed again), and the detailed route ended
in its first attempt with no violation and no DRT-1231. The stage reports
are in ``runs/n5_base.rpt`` and a picture of the final database in
``runs/s34_base.png``.

.. table:: Run N5 by stage (SS setup, FF hold)

   ================= ======== =========== =========== ========================
   stage             time (s) setup (ps)  hold (ps)   note
   ================= ======== =========== =========== ========================
   repair on the     3,753    +10.0       +8.7        extracted after the
   routed database                                    detailed route (3,457 s,
                                                      0 violations)
   tune              126      +10.0       +8.7        no swap needed
   finish            157      +10.0       +8.7        final database
   ================= ======== =========== =========== ========================

Sign-off S34 of the base revision (``signoff run signoff/iotlb.toml -D
variant=base -j 4 --out build/signoff/iotlb-base --record``) gave SIGNOFF
PASS, 28 checks passed, with frozen, antenna, rebuilt, levels, faults and
record not applicable (record because ``--record`` wrote the figures to
``runs/signoff.csv``). Its figures:

.. table:: Sign-off S34, base revision

   ======================== ============================================================
   figure                   S34
   ======================== ============================================================
   setup, SS                +9.98 ps, ``u_fill_unit.held_set[0]`` to
                            ``g_bank[0].u_page_bank.wr_way_sel[0]``
   hold, FF                 +8.71 ps, ``u_range_tlb.kill_index[3]`` to the base SRAM's
                            ``addr_in[3]`` (port 0)
   hold, SS                 +19.3 ps, ``fill_data[39]`` to the fill unit's input register
   slew and capacitance     no pin over; worst 285.5 ps of 320 and 17.4 fF of 23.0 (SS)
   drop                     1.72% (VDD) and 1.92% (VSS), at most 3%
   power (TT, workload)     138.1 mW
   routing                  0 violations, 0 opens of 69,822 nets, 0 shorts
   equivalence              layout to synthesized netlist and synthesized netlist to
                            the RTL of d3f1dbe, every output, register and macro input
   cells, area              49,358 synthesized cells (sign-off's count), 9,901.1 um2
                            of standard cells, wire 709,883 um
   ======================== ============================================================

The project's own checks passed on this build: ``flow-check``, ``ci-flow``,
``flow-check-fails``, ``walker-check`` (185 walker registers, none outside
the corridor), ``check-vt`` (SLVT share 12.96% of a limit of 32%),
``own-checks-fail``, ``clock-report`` (``core_clk`` skew 56.5 ps at SS and
35.0 ps at FF over 8,997 registers) and ``clock-report-fails``. The signal
pins of the final database equal, shape by shape, those of 1.0's floorplan
stage (696 shapes); the final database adds the 103 supply pin shapes of
the grid.

6. ECO revision (runs E3, S35e, E4 and S36e)
============================================

The ECO stage (``make eco``, 14 threads) ran on S34's base with the
scripts of release 1.0's ECO revision, which apply to the new base as they
stand: the walker pins move to the notch's vertical edge with the buffers
at each pin, the clock-gate enable logic of ``miss_ready`` moves beside
its gate, and the base's repeaters on the walker outputs are removed. The
pin that the ECO pin list names (``u_range_tlb.entry_valid[2]``, from runs
on the 1.0 base) stands in this base too, and its net was routed anew.

**E3** (commit 13e4202). The first start was killed by the kernel for
memory in its detailed route (about 30 GB, beside the tools of sign-off
S34, on 47 GB); the stage was started again while S34 ran its last
checks, and its router was held for 7 minutes (``SIGSTOP``) until S34
ended. The stage added 418 cells, removed 243 repeaters, resized 75 and
moved 376 (1.06% added or moved against 3%), routed 1,123 nets again with
no overflow, and its detailed route ended in one attempt with no
violation. On its extraction setup was +9.6 ps at SS and hold -0.1 ps at
FF, at the scan input of ``g_bank[0].u_page_bank.plru[326]`` from
``u_miss_queue.miss_word[57]`` through one RVT hold buffer: the ECO's moved
chain buffers and the bank's later clock (227.0 ps against 191.2 ps at FF)
leave that link short. The stage's hold step moves only gates to a slower
flavor, and the hold buffer is already of the slowest, so it changed
nothing. The ECO sign-off S35e on E3 failed ``slack`` on that endpoint
(hold -0.069 ps at FF in both modes; the 15 other checks that had ended
by then passed) and was stopped, so its remaining checks did not run.

**The hold step.** The final steps of the stage (``flow/eco_final.tcl``)
now give a hold path at FF under 7 ps, whose gates cannot move, its
launching register's next slower twin, where that register's outputs keep
15 ps of setup slack at SS (``vt_swap_hold_launch``, commit cff5996). The
twin has the same cell outline and pins, so no wire changes. Run alone on
E3's final files, the step moved 14 registers of ``miss_word`` from LVT to
RVT and raised hold at FF to +7.6 ps, with setup unchanged at +9.6 ps.

**E4** (the whole stage again with the new step) took 3,182 s and wrote
the same 14 swaps, and a final DEF and netlist equal byte for byte to
those of E3's files finished alone. Its reports are in
``runs/e4_eco.rpt`` and a picture of its final database in
``runs/e4_eco.png``.

.. table:: ECO stage E4 (the stage's extraction)

   ======================== ================================================
   figure                   E4
   ======================== ================================================
   cells                    418 added, 243 removed, 75 resized, 376 moved;
                            1.06% added or moved; 14 registers to RVT
   routing                  1,123 nets routed again, no overflow, detailed
                            route 0 violations in one attempt
   setup, SS                +9.6 ps
   hold, FF / TT / SS       +7.6 / +14.0 / +16.5 ps
   walker links             +40.3 ps in, +108.8 ps out
   ======================== ================================================

Sign-off S36e of the ECO revision (``signoff run signoff/iotlb.toml -D
variant=eco -j 8 --out build/signoff/iotlb-eco --record``, on E4) gave
SIGNOFF PASS, 29 checks passed, with antenna, rebuilt, levels, faults and
record not applicable. The frozen items (ports, logic, clock tree, outline,
V7 to M9) are unchanged against S34's base, and the register swaps count as
resized cells there.

.. table:: Sign-off S36e, ECO revision

   ======================== ============================================================
   figure                   S36e
   ======================== ============================================================
   setup, SS / TT / FF      +9.58 ps (the base's victim path, as in S34) / +123.7 /
                            +168.3 ps
   hold, FF / TT / SS       +7.60 / +14.0 / +19.5 ps; at FF and TT the scan input of
                            ``g_bank[0].u_page_bank.plru[300]`` from
                            ``u_miss_queue.miss_word[6]``
   slew and capacitance     no pin over; worst 285.8 ps of 320 and 17.2 fF of 23.0 (SS)
   drop                     1.72% (VDD) and 1.92% (VSS)
   power (TT, workload)     138.0 mW
   ECO change               1.15% of the base's placed cells added or moved
                            (``eco_changed_share``, at most 3%)
   routing                  0 violations, 0 opens of 69,997 nets, 0 shorts
   equivalence              layout to synthesized netlist and synthesized netlist to
                            the RTL of d3f1dbe
   ======================== ============================================================

``make check-vt-eco`` reads an SLVT share of 13.00%. ``make
handoff-revision`` wrote and checked the views of both revisions (16 views
and 698 ports each). ``make change-list OLD=build/flow/handoff
NEW=build/iotlb-eco/handoff`` compares the ECO revision's views with the
base's (``runs/change_list_1_1_build_eco.rpt``): the 212 walker pins moved
from the south edge to the notch's east edge, between 275 and 346 arcs of
each model moved by more than 5 ps (the walker ports' setup, hold and
output arcs most, by up to 152 ps), every scan chain keeps its length and
order, and the netlist has 418 instances added, 243 removed and 89 with
another cell. A CI replica of commit cff5996 from a clean clone with an
empty HOME passed in 683 s beside S36e.

7. Change lists against release 1.0 (runs R10 and R10e)
=======================================================

The views of release 1.0 were rebuilt in a clean clone of commit c830e17
with its own build folder: ``make finish``, ``make handoff-revision
VARIANT=base``, ``make eco`` and ``make handoff-revision VARIANT=eco``,
on the otherwise idle machine (run R10 for the base, R10e for the ECO
revision). R10 took 13,145 s to the final database (route 6,194 s, repair
after routing 4,037 s) and gave the figures of the delivered 1.0 base:
setup +33.4 ps at SS and hold +8.0 ps at FF in the finish stage's
extraction, 0 route violations. Its clock tree stage is the one that does
not repeat byte for byte in 1.0 (record *Release runs from a clean clone*,
section 7), so R10's database can differ from S28's in a few mirrored
cells; no sign-off was run on it.

``make change-list OLD=<R10 views> NEW=build/flow/handoff`` wrote
``runs/change_list_1_1_build_base_vs_1_0.rpt``. Its findings for the base
revision:

.. table:: Base revision 1.1 (N4 and N5) against 1.0 (R10)

   ================ =========================================================
   view             change
   ================ =========================================================
   outline, pins    unchanged: 265.68 x 166.05 um, 698 abstract pins equal
                    in name, direction, use and shapes, 799 pin order rows
   timing models    1,069 arcs against 1,067: setup and hold from
                    ``core_clk`` to ``inv_data[63]`` added; 1,019 (SS),
                    955 (TT) and 867 (FF) arcs moved by more than 5 ps,
                    the largest the ring outputs' clock to output (up to
                    319 ps earlier at SS); ``VDD`` and ``VSS`` become
                    supply pins (``pg_pin``) in place of signal pins
   shift models     new in 1.1 (1,079 arcs each)
   scan chains      16 chains in both; 9,071 scan flops against 9,068,
                    lengths 599 or 600 (ring chain 77), every core chain
                    in a new order
   netlist          75,197 instances against 75,514; the cell names of a
                    new synthesis differ, so the counts of added (4,293),
                    removed (4,610) and resized (39,882) instances count
                    renamed cells
   ================ =========================================================

R10e, the ECO stage of c830e17 on R10's final database, took 3,143 s and
added and moved as many cells as S28e's ECO revision (321 and 399), with
93 resized and 309 repeaters removed (0.95% in the stage's count), one
detailed route attempt with 0 violations, setup +18.1 ps at SS and hold
+1.6 ps at FF in the stage's extraction. ``make change-list OLD=<R10e
views> NEW=build/iotlb-eco/handoff`` wrote
``runs/change_list_1_1_build_eco_vs_1_0.rpt``. The ECO revisions differ
as the base revisions do: pins and pin order unchanged (the walker pins
on the notch in both), the ``inv_data[63]`` arcs added, 893 (FF) to 1,020
(SS) arcs moved by more than 5 ps, the same ring outputs first, supply
pins as ``pg_pin``, shift models new, and the same scan chain lengths.
Three arcs have other table axes (``inv_ready``, ``rsp0_valid`` and
``rsp1_valid``), one in the base revisions.

The ring outputs' clock to output was traced in the netlists only, for
``ring_out[29]``: in R10 its register drives the port buffer through three
``BUFx12f`` long-wire repeaters, and in 1.1 through none, so the register
stands nearer its pin in the new build. The placement itself was not
compared.

8. Not run, and open
====================

- The release run from a clean checkout is not made. The base of this
  build comes from two runs of the flow, N4 to the detailed route and N5
  from the repair after routing, with the repair stage's pin list added
  in between; no single run of the committed scripts has yet gone from
  synthesis to both sign-offs.
- The ECO stage's new hold step moved 14 registers to RVT in E4; it has
  run on this base only, and no case in the tree makes it fail.
- Code written twice: the lines that destroy the wire of a named pin's net
  stand in ``flow/route_repair.tcl``, in ``detailed_route_again``
  (``flow/common.tcl``) and in ``flow/eco_route.tcl``, and the swap loop
  of ``vt_swap_hold_launch`` repeats that of ``vt_swap_rounds``
  (``flow/eco_common.tcl``). Joining them changes files that the backend
  and ECO stages read, so that the signed-off layouts would no longer
  come from the committed scripts; it waits for the next build.
- The bounds that the interface gives for fills and answers, with and
  without an invalidation in progress, were derived from the RTL and met
  in a probe bench outside the repository. The testbench does not check
  them.
- Open fault of this build, mended since (run record *Release 1.1: miss
  merging mend*): a port's misses are compared
  with the walk records one at a time, oldest first (the attach candidate
  of ``miss_slots.sv``). A miss that finds no walk of its page and no free
  record goes back and is picked again, so while two or more of them wait
  the port's later misses are not compared. A later miss whose page's walk is
  answered meanwhile then starts a second walk instead of merging, against
  the merge rule of the interface (sections 5.1 and 8). The probe bench
  met it in 664 of 539,040 trials, all with both ports streaming misses
  to fresh pages: two port 0 requests accepted 42 and 46 cycles before the
  fill of their page's walk, after its walk request, were answered only by
  a second walk sent 14 cycles after that fill. Every translation was
  right. The cost is one more walk and its wait. The testbench's
  ``merge_behind_wait`` test builds the case with 1 to 10 older misses and
  fails from two on (``BENCH FAIL merge_behind_wait ... behind 2 misses:
  not answered by the fill of the walk that waited for its page at
  acceptance``); its variant ``merge_ahead_of_wait`` passes. The test is
  kept out of the bench list while the fault was open.
