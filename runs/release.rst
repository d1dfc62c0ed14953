.. ----------------------------------------------------------------------------
.. release.rst   release runs of both revisions from a clean clone
.. ----------------------------------------------------------------------------

=====================================
Release runs from a clean clone
=====================================

Three runs built both revisions from a clean clone of the repository into
an empty build folder, with the commands of ``make signoff``. Neither reused a
database of an earlier run.

1. Run S22: clean clone of commit 75fed60
=========================================

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 75fed60
(the ECO stage at the routing stages' fixed 14 threads). The stamps of the
stages up to the clock tree and global route were kept from an earlier
clean build of the same inputs; every stage from the detailed route on ran
in this run.

.. table:: Stages of S22

   ================ ========== =================================================
   stage            time (s)   result
   ================ ========== =================================================
   route            5,021      route.odb byte for byte equal to R18's
   route_repair     3,316      equal to E18's
   route_tune       98         equal to T18's
   finish           129        final database, DEF, netlist and picture equal to
                               F18's; the SPEF differs in its date line only and
                               the GDS in its date stamps only (KLayout's layout
                               comparison: identical, 204 cells)
   eco (run X22)    4,212      routed clean in the first attempt
   ================ ========== =================================================

The ECO stage's detailed route (run X22) went from 7,693 violations to 841,
672, 38, 22, 20, 20 and 0, the same course as X21, which was cut off at 22.
No DRT-1231 was reported. The nets whose pins changed had their wires
removed before the route (commits 0ddad3d and 374a408), which is what the
five opens of S20e lacked.

Sign-off of the base revision gave SIGNOFF PASS: 28 checks passed, and
frozen, antenna, rebuilt, levels, faults and record had nothing to judge.
The figures it recorded equal those of S18.

The sign-off of the ECO revision recorded its figures in
``runs/signoff.csv`` (``--record``): setup +22.1 ps at SS, hold +6.7 ps,
changed share 0.88% (``eco_changed_share``), power 137.75 mW, wire length
671,254 um. ``make check-vt-eco`` passed (SLVT 11.67%). ``make signoff``
ended with exit 1. The machine was replaced before the ECO's report and the
log were read, so its verdict and the failed checks were not read; the
walker-check project check fails as listed in ``signoff/pending``, and the
ECO's pending rows for the five opens of S20e were still in the pending
list then.

2. Run S23: clean clone of commit 8f6f685, on a new machine
============================================================

Commit 8f6f685 adds to 75fed60 the ECO figures of S22 in
``runs/signoff.csv`` and drops the ECO's pending rows for the five opens of
S20e. The machine was new, so every stage ran, from synthesis on, into an
empty build folder. The commands were those of ``make signoff``, in this
order: ``make signoff-views``; then ``make signoff-base
SIGNOFF_ARGS=--record`` and the project checks beside ``make eco``; then
``make signoff-eco SIGNOFF_ARGS=--record`` and ``make check-vt-eco``.

Running the base sign-off beside the ECO stage was a mistake, in two ways.
The two makes computed the same content stamps at the same moment, and the
base sign-off's make stopped on a stamp file that the other make had just
moved (nothing was rebuilt; the stamps kept their content and times). It
was started again when the project checks had ended. And the ECO stage's
detailed route (27.6 GB) was killed by the kernel for lack of memory while
the project checks ran (run X23a). ``make signoff-eco`` then ran the ECO
stage again on its own (run X23).

.. table:: Stages of S23 (``build/flow/runtimes.txt``)

   ================ ========== =================================================
   stage            time (s)   result
   ================ ========== =================================================
   synth            121
   scan             7
   floorplan        7
   power_grid       283
   global_place     41
   scan_stitch      23
   detail_place     84
   clock_tree       568
   global_route     786
   route            4,236      route.odb equal byte for byte to R18's and S22's
                               (SHA-256 abfe13fd...)
   route_repair     2,920      equal to S22's (4a6bcc2f...)
   route_tune       85         equal to S22's (28127f0d...)
   finish           115
   ================ ========== =================================================

The stage times are shorter than S22's on the same thread counts; the
results are the same byte for byte, so the chain repeats on a new machine.

Base revision: ``SIGNOFF PASS iotlb-base: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``. With ``--record`` it
left ``runs/signoff.csv`` unchanged.

Project checks: flow-check, ci-flow, flow-check-fails, check-vt (SLVT
11.70%), own-checks-fail and clock-report passed, and the checks that must
fail did so on their bad inputs. walker-check failed as listed in
``signoff/pending``: the walker registers lie outside the walker corridor
(design review DR11), for example ``u_fill_unit.in_word[0]`` at 22.9,
36.7 um.

ECO revision. Run X23 (``make signoff-eco`` rebuilding the ECO stage on
its own, 4,136 s) read from ``build/iotlb-eco/eco.rpt``: 212 walker pins and
205 port buffers moved, 360 cells added, 3 removed, 115 resized, 244 moved
(0.81% added or moved of 74,601 base instances), 5 nets reconnected, 894
nets rerouted, global overflow 0, one detailed route attempt ending with 0
violations (7,693 at the first iteration's end in S22's X22; in X23 the
route log reads 2,326 at 30% of the first iteration, 20 at 90% of the last
and 0 at its end), hold +14.3 ps at TT and walker links +38.6 ps in and
+51.7 ps out against 410 ps on the stage's own extraction.

Sign-off S23e: ``SIGNOFF PASS iotlb-eco: 29 passed; not applicable:
antenna, rebuilt, levels, faults, record``. ``make check-vt-eco``: SLVT
11.67%. With ``--record`` it left ``runs/signoff.csv`` unchanged, so the
ECO figures that S22 recorded are S23e's within sign-off's record bar.

.. table:: Sign-off figures of the release run (``build/signoff/*/report.json``)

   =================================== ===================== =====================
   figure                              iotlb-base (S23)      iotlb-eco (S23e)
   =================================== ===================== =====================
   verdict                             SIGNOFF PASS          SIGNOFF PASS
   setup slack SS, TT, FF (func)       +30.8 ps (as S18)     +22.1, +130.3,
                                                             +187.1 ps
   hold slack SS, TT, FF               +5.7, +5.1, +2.7 ps   +13.5, +10.3, +6.7 ps
                                       (as S18)
   slew and capacitance                0 pins over           0 pins over (worst
                                                             slew 280.8 ps at SS
                                                             against 320 ps)
   static drop VDD, VSS                1.71%, 1.92%          1.71%, 1.92%
   power (estimate)                    137.08 mW (as S18)    137.75 mW
   core skew, port skew at SS          n/r here              61.4 ps, 23.8 ps
   ``eco_changed_share`` (goal 3%)     n/a                   0.88%
   frozen: ports, logic, clock tree,   n/a                   0 changes each
   outline, V7 to M9
   equivalence, DRC, LVS, routing,     pass                  pass
   parasitics
   wire length                         647,855 um            671,254 um
   =================================== ===================== =====================

3. Run S24: release bars, clean clone of commit 76626b1
=======================================================

The machine had been replaced again, so run S24 built both revisions from
synthesis into an empty build folder on a clean clone of commit 76626b1,
with ``make signoff-views eco`` and then ``make signoff
SIGNOFF_ARGS=--release``, which applies sign-off's release bars: every
check runs and an open item fails. Nothing else ran beside the stages
except, during the placement stages, the CI replica and the placement of
run P24 in another build folder.

.. table:: Stages of S24 (``build/flow/runtimes.txt``)

   ================ ========== =================================================
   stage            time (s)   result
   ================ ========== =================================================
   synth            112
   scan             7
   floorplan        6
   power_grid       300
   global_place     46
   scan_stitch      31
   detail_place     94
   clock_tree       569
   global_route     833
   route            4,367      route.odb equal byte for byte to S23's
                               (abfe13fd...)
   route_repair     2,911      equal to S23's (4a6bcc2f...)
   route_tune       94         equal to S23's (28127f0d...)
   finish           132
   eco (run X24)    4,144      routed clean in one attempt
   ================ ========== =================================================

Run X24's report (``build/iotlb-eco/eco.rpt``) gives the figures of X23:
212 walker pins and 205 port buffers moved, 360 cells added, 3 removed,
115 resized, 244 moved, 0 global overflow, one detailed route attempt with
0 violations, hold +14.3 ps at TT, walker links +38.6 ps in and +51.7 ps
out.

A first call with ``SIGNOFF_ARGS="--release --record"`` stopped at once on
both revisions (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``), and its make went on to the
project checks. ``make signoff SIGNOFF_ARGS=--release`` was then run as
is:

.. code-block:: text

   SIGNOFF PASS iotlb-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iotlb-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

With the release bars, sign-off also compares every figure with
``runs/signoff.csv``: the record check passed 37 of 37 items for the base
and 38 of 38 for the ECO revision, so the figures of S24 are those
recorded from S18 and S22. The mutants check passed with its listed
survivor, control mutant 101.

.. table:: Sign-off figures of S24 (``build/signoff/*/report.json``)

   =================================== ===================== =====================
   figure                              iotlb-base (S24)      iotlb-eco (S24e)
   =================================== ===================== =====================
   verdict with ``--release``          SIGNOFF PASS          SIGNOFF PASS
   setup slack SS, TT, FF (func)       +30.8, +166.5,        +22.1, +130.3,
                                       +208.2 ps             +187.1 ps
   hold slack SS, TT, FF               +5.7, +5.1, +2.7 ps   +13.5, +10.3, +6.7 ps
   static drop (worse rail)            1.92%                 1.92%
   power (estimate)                    137.08 mW             137.75 mW
   core skew, port skew at SS          61.3 ps, 23.3 ps      61.4 ps, 23.8 ps
   cells added, moved                  n/a                   360, 244 (0.88%)
   =================================== ===================== =====================

The project checks ran twice, once after the first call and once in
``make signoff``. Each time flow-check, ci-flow, flow-check-fails,
check-vt (SLVT 11.70%), own-checks-fail, clock-report, clock-report-fails
and check-vt-eco (SLVT 11.67%) passed, and walker-check failed as listed
in ``signoff/pending`` (185 of 185 walker registers outside the corridor),
so the recipe of ``make signoff`` exits with 1 and make with 2.

4. Against the README
=====================

The README's figures for the base revision are those of S18; S22, S23 and
S24 rebuilt its databases byte for byte and signed them off with the same
figures, S24 with the release bars. Its ECO column was S20e's (a failing sign-off of run X20); it now
gives S23e's, which differ from S20e's because the stage changed since
X20 (the wires of nets whose pins changed are removed): setup +22.1 ps
against +24.6 ps, hold at SS +13.5 ps against +16.3 ps, walker links
+38.6 and +51.7 ps against +38.0 and +50.3 ps.

Still open after the release runs: walker-check (the walker registers are
not in the walker corridor) and the estimate-to-extraction correlation
(``make rc-correlation``), both in ``signoff/pending`` with their figures.
``make signoff`` exits 1 on walker-check, since every project check must
pass.

Hand-off: ``make handoff`` on the build of S23, and again on that of S24,
wrote the views of both revisions, and each check passed (``HANDOFF CHECK
PASSED: 13 views, 698 ports``, twice in each run).

5. Run S27r: release bars on the project build of the corridor base
===================================================================

The base of run S25 (commit cb1ec75) and the ECO revision of run X27
(commit dbcbbee) were built stage by stage in the project's build folder,
whose content stamps equal the inputs of commit 7f944da. On that build,
``make signoff SIGNOFF_ARGS=--release`` rebuilt nothing and gave:

.. code-block:: text

   PASS  record       37 of 37 items passed, 0 s
   SIGNOFF PASS iotlb-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       38 of 38 items passed, 0 s
   SIGNOFF PASS iotlb-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   checked /work/main/build/flow/place.odb: 185 walker registers, 0 outside x 149.9..175.0 um, y 75.6..123.6 um
   VT PASS SLVT share 11.90% is within the limit of 32%
   CLOCK REPORT PASSED
   VT PASS SLVT share 11.94% is within the limit of 32%

Every project check passed (flow-check, ci-flow, flow-check-fails,
walker-check, check-vt, own-checks-fail, clock-report, clock-report-fails
and check-vt-eco), so make exited 0. This is the first run in which
``make signoff`` ends without a failure, but it is not a run from a clean
checkout. The record bar on slack is 18.2 ps (2% of the period), on power
2.76 mW and on wire length 14,200 um.

``make handoff-revision VARIANT=base`` and ``VARIANT=eco`` on the same
build wrote the views of both revisions, and each check passed
(``HANDOFF CHECK PASSED: 13 views, 698 ports``). The ECO revision's pin
order puts the 212 walker pins on ``notch_east``.

.. table:: Sign-off figures of S27r (``build/signoff/*/report.json``)

   =================================== ===================== =====================
   figure                              iotlb-base            iotlb-eco
   =================================== ===================== =====================
   verdict with ``--release``          SIGNOFF PASS          SIGNOFF PASS
   setup slack SS, TT, FF (func)       +33.4, +152.2,        +15.5, +121.5,
                                       +201.2 ps             +177.4 ps
   hold slack SS, TT, FF               +10.7, +14.6, +9.3 ps +11.8, +8.5, +3.3 ps
   static drop VDD, VSS                1.72%, 1.92%          1.72%, 1.92%
   power (estimate)                    137.75 mW             137.65 mW
   port skew at SS                     30.1 ps               29.4 ps
   ``eco_changed_share`` (goal 3%)     n/a                   1.04%
   wire length                         710,574 um            695,154 um
   =================================== ===================== =====================

6. Clean clone of commit 0ba2bfe, stopped after the global route
================================================================

A clean clone of commit 0ba2bfe, with its own empty build folder, ran
``make global-route`` beside the ECO stage's runs X26a and X26, at nice 10.
Every stage up to the detailed placement rebuilt the project build's
databases byte for byte (``place.odb`` ``ff6fdc28...``), but its clock
tree database differs (``32c8f782...`` against ``9ec3e0b3...``). The two
clock tree logs differ in two lines only:

.. code-block:: text

   clean clone    [INFO DPL-0020] Mirrored 25160 instances
                  [INFO DPL-0022] HPWL after           598570.2 u
   project build  [INFO DPL-0020] Mirrored 25161 instances
                  [INFO DPL-0022] HPWL after           598570.4 u

Its global route read the same figures as the project build's G25
(setup +14.0 ps at SS, hold +3.4 ps at FF, no overflow). The clock tree
stage was then run twice more on a copy of the same placed
database, with the same 8 threads, in a scratch folder. The run beside the
repair steps of X27a and X27 gave the clean clone's result (whose clock
tree stage ran beside X26's detailed route), and the run beside the
sign-off S27r gave the project build's. The stage therefore does not
repeat on one input, and the difference appears in ``optimize_mirroring``
after a legalization whose log lines are equal. A fifth run of the stage
was stopped just before ``optimize_mirroring`` and its database saved.
``optimize_mirroring`` on that database, in seven sessions of 8 threads
(three one after the other, four side by side), mirrored 25,161 instances
each time and wrote the same database (``51816b49...``). The command
repeats on one input, so the two results come from a difference in the
database before it that the stage's log does not show. Section 7 shows
that this last inference was wrong.
In the release runs S22 to S24 the same stage repeated byte for byte. The
clean clone was stopped in its detailed route to leave the memory to the
ECO stage, so it gave no sign-off, and whether a clean rebuild of this
commit stays within the record bars was not measured.

7. Clock tree stage: the mirroring depends on the session, not the database
===========================================================================

Two more runs of the clock tree stage, side by side with 8 threads each on
copies of the same placed database (``ff6fdc28...``), were stopped after the
legalization that follows hold repair. Each saved its database there and
then ran ``optimize_mirroring`` in the same session. The clean clone of
commit f9d1a93 (section 8) had run the whole stage just before.

.. table:: Clock tree stage on one placed database

   ============================== ======================= ===================== =====================
   run                            database before the     instances mirrored    database after the
                                  mirroring                                     mirroring
   ============================== ======================= ===================== =====================
   probe 1, in the stage session  ``1b6c4e91...``         25,160                ``10e06e76...``
   probe 2, in the stage session  ``1b6c4e91...``         25,161                ``51816b49...``
   probe 1's database, three new  ``1b6c4e91...``         25,161 each           ``51816b49...`` each
   sessions (1, 8 and 8 threads)
   clean clone of f9d1a93, whole  not saved               25,162                (``cts.odb``
   stage                                                                        ``ed8da4c4...``)
   ============================== ======================= ===================== =====================

Both sessions reached the mirroring with the same database, byte for byte,
and mirrored a different number of instances. A new session on that
database gives one result, whatever its thread count, as the seven sessions
of section 6 did. The mirroring therefore depends on the state of the
session that ran the tree builder and the repairs before it, not on the
database that it is given. Which state that is (the order of objects in
memory after the multi-threaded steps is the likeliest) was not traced in
the tool's source. A stage that writes its database before the mirroring
and mirrors in a new session, or that leaves the mirroring to the start of
the global route stage, should repeat; that change alters the clock tree
stage's input, so it needs a full rebuild and has not been made.

8. Runs S28 and S28e: release bars, clean clone of commit f9d1a93
==================================================================

A clean clone of commit f9d1a93, with an empty build folder of its own,
ran ``make signoff-views eco`` and then ``make signoff
SIGNOFF_ARGS=--release``. Beside it ran only the two clock tree probes of
section 7 (during its global route), the mutant proofs of ``make
mutant-proof`` on 2 processes, and, during its sign-off, ``make
handoff-revision`` for each revision on the same build. The first make
took 14,333 s and the whole run 16,377 s, and both exited 0.

.. table:: Stages of S28 (``build/flow/runtimes.txt``, ``build/iotlb-eco/runtimes.txt``)

   ================ ========== =================================================
   stage            time (s)   database against the project build of S25 and X27
   ================ ========== =================================================
   synth            112
   scan             7
   floorplan        7
   power_grid       328
   global_place     47
   scan_stitch      29
   detail_place     96         ``place.odb`` equal (``ff6fdc28...``)
   clock_tree       595        differs (``ed8da4c4...``, 25,162 mirrored),
                               section 7
   global_route     1,426      figures equal (setup +14.0 ps, hold +3.4 ps at
                               FF, no overflow)
   route            4,921      differs, same course of violations (29,945,
                               6,552, 6,091, 333, 50, 27, 27, 0)
   route_repair     3,617      differs, figures equal
   route_tune       90         differs, figures equal (setup +33.4 ps, hold
                               +9.0, +13.0 and +8.0 ps at SS, TT and FF)
   finish           120
   eco (run X28)    2,938      differs, ``eco.rpt`` equal to X27's line for
                               line
   ================ ========== =================================================

Sign-off then gave, with the release bars:

.. code-block:: text

   PASS  record       37 of 37 items passed, 0 s
   SIGNOFF PASS iotlb-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       38 of 38 items passed, 0 s
   SIGNOFF PASS iotlb-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   checked /work/release/build/flow/place.odb: 185 walker registers, 0 outside x 149.9..175.0 um, y 75.6..123.6 um
   VT PASS SLVT share 11.90% is within the limit of 32%
   CLOCK REPORT PASSED
   VT PASS SLVT share 11.94% is within the limit of 32%

Every project check passed (flow-check, ci-flow, flow-check-fails,
walker-check, check-vt, own-checks-fail, clock-report, clock-report-fails
and check-vt-eco). Of the 154 figures of the base's report and the 160 of
the ECO revision's, every one equals that of S27r except the bench's
simulation time, although the databases from the clock tree on are not
the same bytes. The mutants check kept its listed survivor, control mutant
101.

.. table:: Sign-off figures of S28 and S28e (``build/signoff/*/report.json``)

   =================================== ===================== =====================
   figure                              iotlb-base (S28)      iotlb-eco (S28e)
   =================================== ===================== =====================
   verdict with ``--release``          SIGNOFF PASS          SIGNOFF PASS
   setup slack SS, TT, FF (func)       +33.4, +152.2,        +15.5, +121.5,
                                       +201.2 ps             +177.4 ps
   hold slack SS, TT, FF               +10.7, +14.6, +9.3 ps +11.8, +8.5, +3.3 ps
   static drop VDD, VSS                1.72%, 1.92%          1.72%, 1.92%
   power (estimate)                    137.75 mW             137.65 mW
   port skew at SS                     30.1 ps               29.4 ps
   ``eco_changed_share`` (goal 3%)     n/a                   1.04%
   cells added, moved                  n/a                   321, 399
   wire length                         710,574 um            695,154 um
   =================================== ===================== =====================

``make handoff-revision VARIANT=base`` and ``VARIANT=eco`` on the build of
S28 wrote the views of both revisions, and each check passed (``HANDOFF
CHECK PASSED: 13 views, 698 ports``).

9. Against the README
=====================

The README's figures are those of S25 (base) and S27e (ECO revision); S28
and S28e repeat each of them from a clean clone with the release bars, so
the README now names S28 as the release run. The commits after f9d1a93 up
to the release change records, documents and the mutant proofs of ``make
mutant-proof`` only, none of them an input of a flow stage or of
sign-off's configuration. On the build of S28, with the clone moved to commit
ea2ef84, ``make signoff-views eco`` found every stage's input stamps equal
and rebuilt nothing. What stays open: the estimate-to-extraction
correlation (``signoff/pending``), the clock tree stage that does not
repeat byte for byte (section 7, with no effect on any sign-off figure in
S27r and S28), and the weaknesses that the README lists.
The duplicates tool pairs the port lists of the three proof wrappers
(``formal/``) with each other and with the units they wrap; they were left
as they are.
