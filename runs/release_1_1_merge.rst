.. ----------------------------------------------------------------------------
.. release_1_1_merge.rst   release 1.1, miss merging mend and a new build
.. ----------------------------------------------------------------------------

=====================================
Release 1.1: miss merging mend
=====================================

A miss that waited behind other misses for its compare with the walk
records could start a second walk of its page instead of merging into the
walk that waited for the page's fill. The mend changes the miss queue, so
the base revision of release 1.1 is built again from the RTL by the flow.
This record gives the fault, the mend, its tests and the runs of the new
build.

1. Fault
========

A miss was compared with the walk records only in the attach register,
which takes one slot per two cycles and alternates between the ports, each
port offering its oldest slot without a walk. Two cases follow, both seen
at the ports with legal input on the RTL of commit 7fe3320:

- **Behind waiting misses.** A miss that finds neither a walk of its page
  nor a free walk record is offered again at its port's next turn. While
  two such misses of one port wait, or one waits on each port, they take
  the port's turns, and the port's later misses are not compared until a
  record is freed. A later miss whose page's walk is answered meanwhile
  waits for the free record and then starts a second walk.
- **Behind a burst.** With records free, a miss's compare can come many
  cycles after its lookup, behind the older misses of both ports. By then
  the walk of its page may have been handed its fill, after which it takes
  no merge, so the miss starts a second walk.

Translations stayed right; the cost was a second walk and its wait. The
rule that was broken is the merge rule of document *I/O TLB interface*,
sections 5.1 and 8.

2. Mend
=======

When the fill unit hands a walk its fill (``fa_valid``), the walk's VA page
and PASID are now compared with every slot of both ports that has no walk,
and each matching slot attaches to the walk at that edge. A stale walk
takes no such merge, nor does one that the invalidation started in that
cycle marks stale. The attach register leaves alone a slot that was merged
this way since its compare. Every miss that entered its slot before its
page's walk was handed the fill is therefore merged, however many misses
stand ahead of it and whether or not a record is free.

The key's VA page comes from the fill unit's registers: the fill lies in
its walk's 1 GB region (document *I/O TLB interface*, section 5.2), so the
page is the fill's VPN bits 35:18 with the walk's own bits 17:0, which the
fill unit keeps for the PA page. The walk's PASID is selected from the walk
records by ``held_merge_walk``, a copy of the fill unit's walk number that
drives only the merge. Both walk number registers carry ``keep``, because
the flow keeps the flops of registers whose variable carries ``keep`` and
merges identical others into them.

Two other forms were not taken:

- Keeping each walk's VA page after the fill and a mask per slot of the
  walks filled while it waited passed the bench, but added 504 flip-flops.
  The core scan chains held 8,994 flip-flops against 15 chains of 600, so
  that form could not be scanned within the chain target.
- Comparing each miss with the 8 walk records as it enters its slot costs
  16 compares of 56 bits, and still leaves a miss that entered before its
  page's walk was allocated to the attach register's timing.

The mend adds 24 compares of 56 bits and three flip-flops. Synthesis of the
RTL of 212abdd gave 52,357 cells against 49,376 and 9,074 flip-flops
(8,997 in the core chains).

.. table:: RTL of the mend

   ======== =====================================================================
   commit   change
   ======== =====================================================================
   024c0e2  fill merge of the slots without a walk, in ``miss_slots`` and
            ``miss_queue``, key selected from the walk records by ``held_walk``
   ad9e500  copy ``held_merge_walk`` of the held walk number for the key select
   212abdd  both walk number registers kept apart in synthesis
   7725681  the key's VA page from the fill unit's registers; only the PASID
            selected from the walk records
   ======== =====================================================================

3. Tests and function sign-off
==============================

The testbench gained three tests, written from the interface document, and
one change of the reference model:

.. table:: Tests of the merge

   ======================= ====================================================================
   test                    what it checks
   ======================= ====================================================================
   ``merge_behind_wait``   all 8 walk records taken and held, misses of fresh pages waiting
                           for a record (one on each port at three offsets, two on one port,
                           two on each port) and 1 to 10 older misses on port 0, then a second
                           request for a waiting page P; P's fill alone is returned. The
                           request must leave within 147 cycles of the fill and no second walk
                           of P may be sent (22 rounds)
   ``merge_behind_burst``  P's walk held with seven records free, then 0 to 6 misses of fresh
                           pages on both ports, a request for P at edge ``n`` and P's fill at
                           ``n + 7`` to ``n + 20`` (100 rounds), with the same two checks
   ``merge_while_queued``  P's walk request held on the pins by ``miss_ready`` low for 3 to 30
                           cycles while 8 or 9 requests for P arrive on both ports, some in one
                           cycle; exactly one walk request for P (8 rounds)
   ======================= ====================================================================

On the RTL of 7fe3320 ``merge_behind_wait`` fails in 19 of its 22 rounds
and ``merge_behind_burst`` in 21 of its 100 (from two misses ahead with
the fill at ``n + 7`` to six ahead with the fill at ``n + 13``), with lines
such as ``BENCH FAIL merge_behind_burst ... P behind 4 misses, fill at
n+9: second walk 5 for page 000001000 pasid 00005, 7 cycles after the first
walk's fill``. ``merge_while_queued`` answers a survivor of sign-off's mutant check
(below). Sign-off takes at most twelve bench runs, so the three tests run
in the test ``merging`` after ``model_cases`` in one run
(``+test=model_cases +then=merging``).

The mend made ``ring_reset`` fail: a request accepted two cycles after its
page's fill had transferred (walk issued at cycle 2280, fill at 2293,
request at 2295) was merged into that walk and answered after edge
``n + 13`` with no walk of its own. Interface 5.1 allows the merge, since a
walk takes merges until its fill is installed or dropped, no later than 25
cycles after the transfer (50 with an invalidation in progress). The
model's walk check now accepts such a walk within that window, counted in
core cycles (commit 5ebe247). With the window set to 0 ``ring_reset``
fails again.

The function sign-off (``signoff run signoff/iotlb.toml --only
lock,design,bench,coverage,mutants``, at ``-j 4`` or ``-j 2``) was run
five times on the mended RTL:

.. table:: Function sign-off of the mend

   ======== ======= ============================================ =====================================
   run      commit  result                                       note
   ======== ======= ============================================ =====================================
   fn-n6    ee55365 design FAIL: 14 bench runs, at most 12       the merge tests as runs of their own
   fn-n8    737aec5 PASS; mutants 29 of 30, control 19 of 20     survivor 26 besides control 100
   fn-n8b   787daf3 PASS; mutants 30 of 30, control 19 of 20     survivor control 100 only
   fn-n9    7725681 PASS; mutants 30 of 30, control 19 of 20     survivor control 100 only
   fn-n10   9a38b5f PASS; mutants 30 of 30, control 19 of 20     merge rounds' steps shared in tasks
   ======== ======= ============================================ =====================================

Mutant 26 inverts the queued state in ``walk_open`` of walk record 7 alone,
so that record takes no merge while its walk request waits on the walker
pins. ``merge_while_queued`` first met it only with low walk identifiers,
and sign-off's own binary with ``+signoff_mutant=26`` still passed
``+test=model_cases +then=merging``. Six rounds now give the page's walk
identifier 7 (records 0 to 6 held by the walker, one or two of them freed
while walk 7 waits), check the identifier on ``miss_data``, and fail on a
copy of the RTL with the mutant: ``second walk request (walk 3) for page
780000000 pasid 00005; exactly one is expected``. In fn-n9 and fn-n10 sign-off's
mutant 26 is caught by ``+test=model_cases +then=merging``.

In fn-n10, on the RTL of the layout runs N9 and N10, the bench's 12 runs
pass with lines 677 of 677 and branches 295 of 297 (the two ``test_mode`` arms of the reset synchronizer), and every
throughput, latency and ready-low figure is as before:
``dual_bank_per_cycle`` 2, ``same_bank_per_cycle`` 1, ``hit_latency_max`` 5
in the workload and 7 under load, ``clearing_ready_low_max`` 7 and
``range_write_ready_low_max`` 10. Control mutant 100 is the mutation
numbered 101 on the earlier RTL. ``make mutant-proof`` proves again that
it changes no output of the miss queue and fill unit, on the RTL of
212abdd (walk facts 502 s, miter 876 s) and of 7725681 (417 s and
1,078 s, beside a flow run), and ``make mutant-proof-fails`` fails as
required on its broken copies after each. A CI replica of commit 737aec5 (``make ci``
from a clean clone with an empty HOME, beside the flow) passed in 811 s,
the four-state check included.

4. A new build
==============

The mend adds about 3,000 cells of compares, spread over the 24 slots. The
functional ECO script of the earlier 1.1 candidate (``flow/func_eco.tcl``)
adds gates one by one by query, which suits a change of a few gates, not
this one. The base revision is therefore built anew by the flow from the
RTL, as in the build of run N4, and the ECO revision is to be made on it
by the ECO stage. A CI replica of commit f0d9e9b, the RTL and flow of run
N10, passed in 604 s.

5. Runs N6 to N10
=================

Each run started the flow from synthesis in one build folder (8 threads,
14 for routing), or from the first stage whose inputs changed, and was
judged on its clock tree and global route databases. Timing is setup at SS and hold at FF; the clock tree figures are
on placement estimates, and the hold column gives the last figure that each
run reached.

.. table:: Runs of the mended RTL

   ===== ======= ============ ============= ======= ===========================================
   run   RTL     stage        setup (ps)    hold    note
   ===== ======= ============ ============= ======= ===========================================
   N6    024c0e2 global route -91.6 CTS,    -13.0   stopped: key select from ``held_walk``
                              -122.1 GR,
                              -211 repair
   N7    ad9e500 global route -76.0 CTS     +2.0    stopped: ``held_walk`` folded into the copy
   N8    212abdd global route -40.1 CTS,    +2.6    stopped: repair diverged
                              -107.5 GR,
                              -296.9 repair
   N9    7725681 global route -73.4 CTS,    +15.0   stopped: bank 0's victim path
                              -134.9 GR,
                              -73.0 repair
   N10   7725681 route repair +1.6 CTS,     -14.7   flow of f0d9e9b; repair after routing
                              -29.6 GR,             stopped in its detailed route
                              +5.8 repair,
                              +37.2 routed
   ===== ======= ============ ============= ======= ===========================================

**N6.** Utilization at the floorplan rose to 53.44% (52.34% in N4) with the
outline held. Every failing endpoint of the clock tree database was a
slot's ``attached`` bit or walk number. The worst path started at the fill
unit's ``held_walk[2]``, crossed the core through 15 buffers (257 ps) to the
key select of the walk records, and was launched 76 ps later in the clock
tree than the slots capture. Global route opened at -101.6 ps, and the
setup repair reached -211 ps in its first pass.

**N7.** The copy ``held_merge_walk`` was meant to sit beside the walk
records. Synthesis folded ``held_walk`` into it, so the one register drove
both units, and the clock tree database read -76.0 ps at range entry 7's
clock gate enable, reached from ``held_merge_walk[1]`` through the fill
unit's stale test.

**N8.** With both registers kept (9,074 flip-flops), the copy was placed at
(46, 36) um beside the walk records' page fields, and the clock tree
database read -40.1 ps. The slot paths still ran through a chain of 15
buffers on the select, each driving the next and one load (230 ps), then
the select of 56 page bits placed among the slots up to 55 um away, and the
56-bit compare (four levels of OR4 and OR5, about 270 ps at SS). Global
route opened at -72.7 ps before repair and -107.5 ps after the repair of
slew and capacitance, and its setup repair ended at -296.9 ps with 135
endpoints failing, every worst one a slot register. N8 was stopped.

**N9.** The key's VA page now comes from the fill unit's registers, so only
the 20 PASID bits are selected, and synthesis gave 52,079 cells
(utilization 53.34% at the floorplan). The slot paths left the worst list:
at placement the slots' worst endpoint read +14.9 ps with ideal clocks.
Bank 0's victim path, the known worst path of the build (run record
*Release 1.1: page TLB mends and build*, section 4), read -53.6 ps at
placement against -21.5 ps in N4, -73.4 ps on the clock tree database, and
-73.0 ps after the setup repair at global route, with 119 endpoints failing
against -36.6 ps in N4. The placer had put both banks' copies of the fill
unit's ``held_set`` together at x = 109 to 120 um, west of their place in
N4 (138 to 142 um) and 55 to 90 um from bank 0's victim registers, and the
select crossed that distance through nine buffers (280 ps). N9 was stopped.

**N10.** The global placement stage now moves each flop of ``held_set`` and
``held_way3`` to the mean position of the pins it drives, after the walker
registers (commit f0d9e9b), and the stages from global placement on ran
again on N9's synthesis and grid. The placed design met setup with ideal
clocks (+10.3 ps), the clock tree database read +1.6 ps at SS and -6.3 ps
of hold at FF, and global route opened at -29.6 ps. The repair at global
route ended at +5.8 ps at SS and 0.0 ps of hold at FF (+0.5 ps at SS),
with no overflow after any of its steps, against -36.6 and -20.8 ps in N4.
The worst paths after the repair are the invalidation's size bits into the
miss queue's masks (+5.8 ps) and bank 1's tag SRAM into its result
register (+9.2 ps); neither the merge paths nor the victim paths are among
them. The detailed route ended with no violation in 4,049 s (N4: 5,396
s for the stage), and the extraction read setup +37.2 ps at SS and hold
-14.7 ps at FF (-21.4 ps at SS), against -0.5 and -14.7 ps in N4. The
repair after routing added 220 cells for hold and slew, which took hold to
+10.1 ps at FF on its estimates with one slew miss left, and was stopped
in its detailed route of the 210 changed nets. The stage reports are in
``runs/n10_base.rpt`` and a picture of the routed database in
``runs/n10_route.png``.

6. Runs N11 and N12: the base revision from an empty build folder
==================================================================

The build folder of N10 did not survive a change of machine, so run N11
built the base revision again from synthesis in an empty folder (RTL
7725681, flow of commit 6391b2e up to the repair after routing, 8 threads
and 14 for routing). Every
figure up to the detailed route equals N10's: the global route repair
ended at +5.8 ps at SS and 0.0 ps of hold at FF with no overflow, the
detailed route ended with no violation in 4,107 s, and its extraction read
setup +37.2 ps at SS and hold -14.7 ps at FF with 32 slew misses at SS.

The repair after routing added the same 220 cells and rerouted the same
210 nets, but its detailed route stopped twice on a pin without an access
point (DRT-1231), at ``u_rsp_path.g_port[1].g_entry[4].entry_q[52]/D`` and
``u_rsp_path.g_port[1].out_word[62]/D``. The third attempt in the same
session carried the stopped attempts' violations and ended with 1,682, and
the stage passed that database on to the tune and the finish. N11 was
stopped in its finish stage. The stage now removes the wires of those
two pins' nets before its first attempt, with the three of run N4, and
stops on a detailed route that leaves any violation (commit a341acb).

Run N12 ran the repair after routing again on N11's routed database. Its
detailed route ended with no violation and no retry in 2,962 s (3,198 s
for the stage), with setup +37.7 ps at SS, hold +8.5 ps at FF and +16.9 ps
at SS on the stage's extraction, and one slew miss at SS. The tune gave
two buffers an SLVT twin for slew, which left no slew miss at any corner,
and the finish wrote the GDS (``runs/n12_base.rpt``, ``runs/n12_base.png``).

7. ECO revision: slew on the ECO's new wires (run E5)
=====================================================

A sign-off of the ECO revision built from a clean checkout of commit
6391b2e failed ``electrical`` on slew at SS in both modes: six pins over
320 ps, the worst the inputs of the port buffers of ``miss_data[43]``
(357.2 ps) and ``miss_data[47]`` (356.7 ps). The same run failed
``record`` on the cell count, the cell area and the ECO's changed share,
whose recorded figures were those of the layouts before the miss merging
mend. The ECO stage repaired slew on placement estimates alone, 15% inside
the limit, while the base flow reads its slew again after routing (the
repair after routing and the tune). The walker output nets of the ECO run
from the walker registers in the corridor (y 77 to 98 um) to the port
buffers beside the notch pins (y 101.8 to 163.9 um), about 75 um, and the
extraction's wire capacitance lies up to 52% over the placement estimate
(pending item ``rc_correlation``).

The ECO stage now (commit efe3c51) gives each load on a net that the ECO
changed, more than 20 um from its driver and over 213 ps (320 / 1.5) at
SS on the estimates, a ``BUFx4`` halfway, in up to three rounds, before
the hold repair and the legalization. After the extraction, a pin still
over its slew limit at SS gets an SLVT driver where the driver keeps 10 ps
of hold slack, and the stage's report gives the slew misses at SS, TT and
FF. The parser of the timer's slew report is shared with the tune stage,
whose violators came out the same with it on the placed database of N11
(9,298 pins at SS and 8,600 at FF with the tune's lowered limit).

**E5** (commit a341acb, on N12's finished base) took 2,814 s. Its slew
split gave 37 loads a buffer in its first round: 33 walker output port
buffers 67 to 78 um from their drivers at 233 to 272 ps on the estimates,
two hold buffers and two gates 77 to 133 um from theirs. The second round
found none. The detailed route ended in
one attempt with no violation. On the stage's extraction no pin was over
its slew limit at SS when the slew swap ran, so it moved no cell, and none
at SS, TT or FF after the swaps. The
reports are in ``runs/e5_eco.rpt`` and a picture of the final database in
``runs/e5_eco.png``.

.. table:: ECO stage E5 (the stage's extraction)

   ======================== ================================================
   figure                   E5
   ======================== ================================================
   cells                    266 added (37 slew split buffers), 107
                            removed, 46 resized, 423 moved; 0.89% added or
                            moved; one input buffer to RVT for hold
   routing                  960 nets routed again, no overflow, detailed
                            route 0 violations in one attempt
   setup, SS                +35.4 ps
   hold, FF / TT / SS       +8.8 / +13.8 / +17.0 ps (FF +5.8 ps before
                            the swap)
   slew                     no pin over at SS, TT or FF
   walker links             +36.5 ps in, +58.1 ps out
   ======================== ================================================

8. Sign-off S37 and S37e
========================

``make signoff SIGNOFF_ARGS=--record`` on the build of N12 and E5 ran the
sign-off of both revisions side by side (7 threads each) and then the
project's own checks. ``iotlb-base`` (S37) gave SIGNOFF PASS with 28
checks passed and ``iotlb-eco`` (S37e) SIGNOFF PASS with 29, with antenna,
rebuilt, levels, faults and record not applicable (frozen too for the
base). Every project check then passed (``make walker-check``, the
floorplan and stage checks and their failing cases, ``make check-vt`` at
14.01% SLVT, ``make check-vt-eco`` at 14.00%, ``make clock-report`` and the
own checks' failing cases), and make exited 0 after 1,450 s. The recorded
figures of both revisions in ``runs/signoff.csv`` are
those of these runs; the earlier ones were of the layouts before the miss
merging mend.

.. table:: Sign-off S37 (base) and S37e (ECO)

   ======================== ======================== ========================
   figure                   S37                      S37e
   ======================== ======================== ========================
   setup, SS / TT / FF      +37.7 / +150.2 /         +30.7 / +139.4 /
                            +190.1 ps                +186.2 ps
   hold, FF / TT / SS       +8.5 / +14.0 / +20.2 ps  +9.0 / +13.8 / +19.5 ps
   slew, worst at SS        284.8 ps of 320          279.8 ps of 320
   capacitance, worst       15.0 fF of 23.0          15.1 fF of 23.0
   drop, VDD / VSS          1.71% / 1.92%            1.71% / 1.92%
   power (TT, workload)     138.3 mW                 138.3 mW
   cells                    52,061 synthesized,      as base
                            10,240 um2               10,256 um2
   ECO change               n/a                      0.96% (at most 3%)
   routing                  0 violations             0 violations
   ======================== ======================== ========================

9. Hand-off views (runs N13 and E6)
===================================

The build folder of N12 and E5 did not survive a change of machine, so run
N13 built the base revision again from synthesis in an empty build folder
at commit e45e7fa (RTL 7725681, the flow of a341acb, 8 threads and 14 for
routing), and run E6 built the ECO revision on it with ``make eco``.
Every figure of N13's stage reports equals that of N12 (``runs/n12_base.rpt``)
and, up to the detailed route, of N10 (``runs/n10_base.rpt``); only the run
times differ, this machine taking 1.3 to 1.6 times as long
(``runs/n13_base.rpt``). Synthesis gave 52,079 cells, the 16 chains the same
lengths, the global route 838,670 um of wire with no overflow and its repair
+5.8 ps of setup at SS and 0.0 ps of hold at FF, the detailed route no
violation with +37.2 ps and -14.7 ps on its extraction, and the repair after
routing the same 220 cells, 210 rerouted nets, five nets without an access
point at first and no retry, ending at +37.7 ps of setup at SS and +8.5 ps of
hold at FF; the tune made the same two SLVT swaps. E6's reports
equal E5's in every figure (``runs/e6_eco.rpt`` against ``runs/e5_eco.rpt``):
the same 266 cells added, 107 removed, 46 resized and 423 moved (0.89%), the
same 37 slew split buffers, 960 rerouted nets, the detailed route with no
violation in one attempt, +35.4 ps of setup at SS, the same input buffer to
RVT and +8.8 ps of hold at FF, and the walker links at +36.5 ps in and
+58.1 ps out; the stage took 4,602 s. N13 and E6 have no sign-off run of
their own.

The first try wrote the base views beside the ECO stage with ``make
handoff-revision VARIANT=base HANDOFF_FROM=build/flow``. Named so, the
database target keeps the prerequisites of the base flow's own rule for it,
so both makes read the base stages' input stamps at once: the ECO stage's
make stopped when a stamp that it compared was replaced by the other make's
equal one, and the hand-off make stopped in its rule for a missing
database. No stamp's content changed and no stage ran again. The ECO stage
was then started alone, and the base views were written in a clone of
commit ab0c0d7 with an empty build folder of its own, by ``make
handoff-revision VARIANT=base HANDOFF_FROM=<folder>`` on a copy of N13's
final folder (database, GDS and SPEF). ``make -j 3 handoff-revision
VARIANT=eco`` wrote the ECO revision's views from E6's final database once
the ECO stage had ended.

The check passed on the base views: 16 views and 698 ports, 1,069 arcs
in each functional model and 1,079 in each shift model with the scan arcs of
16 of 16 chains, 77,534 instances in both netlists, and the pin order with
314 signal pins on the west edge, 170 on the north edge and 212 on the south
edge (the TT SPEF is the SS extraction under its name, as in every base).
It passed on the ECO revision's views with the same counts, 77,693
instances in both netlists and the 212 walker pins on the notch's east
edge. ``make handoff-check-fails`` and ``make change-list-fails``
failed the damaged copies as they should on the base views and on the ECO revision's
(``runs/handoff_1_1_merge.rpt``).

``make change-list OLD=<base views> NEW=build/iotlb-eco/handoff``
compared the two revisions' views (``runs/change_list_1_1_merge_eco.rpt``).
It gives the 212 walker pins with other shapes and places (south edge on M5
and M7 in the base, the notch's vertical edge on M4 and M6), no port added
or removed, 259 to 338 arcs of each model moved by more than 5 ps and none
added or removed (the most at SS the output transition of ``req1_ready``,
223.8 ps faster, and the walker ports' arcs by up to 124 ps), the 16 scan
chains unchanged in length and order with 9,074 scan flops, and 266
instances added, 107 removed and 47 with another cell (the stage's 46
resized and the one input buffer given its RVT twin).

The views of the 1.1 build before this mend (commit 7fe3320) and those of
release 1.0 were written on machines that have since been replaced, and no
copy of them is kept, so no change list compares these views with theirs.
Building commit 7fe3320 again takes about 2.5 hours in the routing stages
of its base (route 5,396 s in N4, repair 3,753 s in N5) and about 53 minutes
in its ECO stage (E4), each on 14 threads with a peak of 31 to 33 GB of the
machine's 47 GB, on top of this build's own (3.1 hours for the route and
the repair after routing of N13 on this machine, 1.3 hours for the ECO
stage of E6) at the same peak. The two cannot run side by side, and in
series they do not end within one session.

10. Not run, and open
=====================

- No change list compares the views of N13 and E6 with those of the 1.1
  build before this mend or with release 1.0's (section 9). N13 and E6 have
  no sign-off run of their own; their stage reports equal those of N12
  and E5, which S37 and S37e signed off (section 9).
  No release run from a clean checkout was made.
- ``HANDOFF_FROM`` naming the base revision's own build folder keeps
  the finish rule's prerequisites, so that hand-off make reads the base
  stages' input stamps and stops in its rule for a missing database; and
  two makes in one checkout that both read those stamps can stop each
  other (section 9). Views written beside a running stage need a clone
  and a copy of the database.
- The repair after routing lists the pins without an access point that
  earlier routes met; a route that meets a new one retries in the same
  session, which carries the stopped attempt's violations, and the stage
  then stops instead of finishing.
- Utilization at the floorplan is 53.34% against the 52% starting
  target, with the outline held as frozen for release 1.0's pins; the
  flow's band of 51 to 57% passes.
- The bounds of interface section 4.5 and 5.1 were derived for the RTL
  before this mend and are not derived again. A merge at the fill attaches
  a slot at the edge at which its walk turns to answering, as a slot
  compared before the fill is attached, so the answer bound is expected
  to hold, but no probe bench was run on the mended RTL.
- The merge key's VA page relies on the walker's guarantee that a fill
  lies in its walk's 1 GB region (interface section 5.2), as the PA page
  already did. A fill breaking it could merge a slot of another page.
- ``merge_behind_burst`` holds its checks strict from a fill at ``n + 7``
  on, which relies on the request's lookup ending by then with no bank
  wait in those rounds. The identifier 7 of the new ``merge_while_queued``
  rounds relies on the lowest free record being taken, which the interface
  does not state; the round fails if it changes.
