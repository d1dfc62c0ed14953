.. ----------------------------------------------------------------------------
.. walker_trial.rst   walker pins on the notch edge, trial W10
.. ----------------------------------------------------------------------------

=====================================
Run record: walker pin trial W10
=====================================

1 Question
==========

The ECO revision moves the 212 walker pins from the south edge to the
notch's vertical edge and must meet 410 ps on the walker links (``miss_*``
and ``fill_*``), adding or moving at most 3% of the instances, under the
frozen clock tree. Design review item DR11 left open whether the walker
registers can stay where the base placement puts them, or must be held in
the walker corridor. Trial W10 moved the pins on copies of the databases of
runs P9 (placement), R9 (detailed route) and of the power grid of the same
run, and timed the walker links at the final budgets.

Every part ran in a scratch session (not committed) with the flow's own
procedures and corners: setup at SS, hold at FF, the ECO's constraints
(request and response at 455 ps, the walker links at 410 ps) and the wire
values of ``set_parasitics`` as they stood during the trial, the platform's
layer values scaled by 1.25 with the placement estimate weighted by R9's
wire length on each layer (signal 2.88e-2 kohm/um and 2.145e-1 fF/um). The
routed database was timed with its built clock tree and placement
estimates, the placed and global-placement databases with ideal clocks.
The pins were moved by the code of ``flow/eco.tcl``, which reads the eco
rows of the pin table in the integration notes (section 6).

The first attempt placed the pins with ``place_pin -force_to_die_boundary``,
which put every one of them on the east edge of the bounding box, inside
the notch:

.. code-block:: text

   [INFO PPL-0070] Pin miss_valid placed at (265.64um, 163.74um) instead of (177.12um, 163.74um).

The stage therefore writes the pin shapes itself, each ending on the notch
edge and centred on a track of its layer.

2 Registers where the base placement puts them
==============================================

On the routed database of run R9 the 147 registers behind the walker inputs
lie 173 um from their new pins on average (Manhattan) and 269 um at most.
The walker links read as follows after each step. Walker paths are counted
by endpoint, 148 from the inputs and 64 to the outputs (the constant
``miss_data`` bits are not timed).

.. table:: Walker links on the database of run R9, SS setup (ps)

   ================================= ========= ======= ========== ======= =============
   step                              inputs    failing outputs    failing cells added
   ================================= ========= ======= ========== ======= =============
   pins on the south edge (as built) +17.6     0       -9.2       2       0
   pins on the notch edge            -413.1    69      -246.9     17      0
   and a buffer at each port         -382.2    69      -282.7     36      290
   and slew and load repair          -154.7    22      -198.4     2       862
   ================================= ========= ======= ========== ======= =============

Hold at FF stays positive on the walker links throughout (on the inputs
+10.5 ps as built and +44.2 ps after repair). The remaining misses are the two paths that
the block does not register at its pins: ``miss_ready``, which drives the
miss queue's send counter, walk states and clock gate enable directly, and
``miss_valid`` (with ``fill_ready``), which passes the reset gate of
``u_core_reset.gate_stage``. After the repair the input path still carries
about 215 ps of buffered wire from the notch pin to the miss queue:

.. code-block:: text

   410.0  889.9 v input external delay
    28.2  920.3 v input8797/Y (BUFx3_ASAP7_75t_L)
    40.9  961.2 v wire9484/Y (BUFx16f_ASAP7_75t_R)
    86.8 1048.1 v wire9483/Y (BUFx16f_ASAP7_75t_R)
    86.0 1134.1 v wire9482/Y (BUFx16f_ASAP7_75t_R)
   104.7 1238.8 v hold6979/Y (BUFx2_ASAP7_75t_R)
   ...
         1463.9   u_miss_queue.send_count[2]$_SDFF_PN0_/D
         -154.7   slack (VIOLATED)

The whole ECO stage on the same database, with each walker port's buffer
moved beside its new pin (run X11, *Run record: ECO stage X10 and X11*),
comes closer but does not close. On its placement estimates two walker
endpoints still fail, and the stage adds or moves 2.91% of the instances,
most of it repair of R9's own slew misses:

.. code-block:: text

   miss_valid (output)                                   948.88  993.22  -44.34 (VIOLATED)
   u_miss_queue.u_miss_gate.u_icg/ENA (ICGx2_ASAP7_75t_L) 1174.04 1174.71   -0.67 (VIOLATED)

3 Fence at detailed placement
=============================

A region over the south end of the corridor (x 151.9 to 175.0 um, y 76.6 to
122.6 um) held the 185 walker registers that ``make walker-check`` finds,
applied to the placement of run P9 by ``detailed_placement`` alone.

.. table:: Fence at detailed placement, P9 placement, ideal clocks (ps)

   ================================ ======================= ===============================
   region                           result                  reason
   ================================ ======================= ===============================
   type FENCE                       not created             odb knows INCLUSIVE, EXCLUSIVE
                                                            and SUGGESTED only
   EXCLUSIVE or INCLUSIVE, default  DPL-0036 on 305 cells   the registers lie up to 187 um
   displacement                                             away, beyond 500 sites
   EXCLUSIVE, displacement raised   8,937 cells moved,      registers 110 um from their
                                    whole design -795.6 ps  logic, cells pushed out of the
                                    (P9: -133.0 ps)         region
   ================================ ======================= ===============================

With the fence the walker links at the base pins read -47.8 ps in and
-133.4 ps out, against +105.7 and -1.8 ps without it. A fence at detailed
placement is therefore no way to hold the registers.

4 Registers held through global placement
=========================================

A region given to the global placer made it diverge, as the INCLUSIVE
region had before (GPL-0307):

.. code-block:: text

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The registers were then spread on a grid over the south end of the
corridor (x 150.9 to 170.0 um, y 75.6 to 123.6 um, 5 um left free along the
notch edge for the port buffers) and held FIRM through global placement,
released, and placed and repaired as the flow does (port buffers, slew and
load repair at 10%, detailed placement, setup repair at 10 ps, detailed
placement). The same steps without the held registers are the reference.
The ECO steps then moved the pins, moved each walker port's buffer beside
its new pin (205 buffers) and repaired slew and load.

.. table:: Walker links after global placement from the power grid of run 9, ideal clocks, SS setup (ps)

   ============================= ============= ============= ==================== ====================
   step                          reference in  reference out held, registers in   held, registers out
   ============================= ============= ============= ==================== ====================
   base pins, placed             +101.2        +52.6         +14.9                +63.0
   notch pins                    -293.2        -226.9        -374.3               -271.2
   port buffers moved            -206.1        -179.1        -209.4               -59.8
   and slew and load repair      -47.1         -133.2        -134.2               -59.8
   ============================= ============= ============= ==================== ====================

The whole placed design read -30.2 ps (TNS -99.7 ps) in the reference and
-53.5 ps (TNS -572.1 ps) with the registers held. 179 of the 185 held
registers ended inside the box. The links that still
miss are again ``miss_ready`` into the miss queue and ``miss_valid``: the
registers that they reach or start from (send counter, walk states,
``u_fill_unit.in_valid``, 25 in all) were left to the placer. Holding those
25 as well (210 registers, 201 of them inside the box) gave +15.7 and
+62.8 ps at the base pins and -50.3 ps (TNS -515.6 ps) on the whole placed
design.

Both placements then went through the repair of the ECO stage at the notch
pins (port buffers moved, slew and load repair at 15%, five passes of setup
repair at 10 ps).

.. table:: ECO repair at the notch pins, ideal clocks, SS setup (ps)

   ================================== ============== =============== =============
   placement                          walker inputs  walker outputs  cells added
   ================================== ============== =============== =============
   placer's own (reference)           +30.7          -74.6           658
   210 registers held in the corridor +22.8          +17.6           349
   ================================== ============== =============== =============

The reference misses on ``miss_valid``, whose reset gate and NOR gate stay
far from the notch edge:

.. code-block:: text

   Startpoint: u_core_reset.gate_stage$_DFF_PN0_
   Endpoint: miss_valid (output port clocked by core_clk)
                         -74.6   slack (VIOLATED)

With the registers held, every walker link meets 410 ps after the ECO
repair, and the whole design reads -5.1 ps (TNS -9.3 ps) on these
estimates. Both counts include 243 output buffers that the repair added a
second time to ports that already had one; the stage now buffers outputs
only on a base that has none.

5 Decision
==========

The budgets are not met from where the base placement puts the registers.
On the routed database of run R9 the whole ECO stage leaves ``miss_valid``
44.3 ps short with 2.91% of the instances added or moved, against a limit
of 3%. On a fresh placement the same repair leaves it 74.6 ps short.

The walker registers, together with the 25 registers of the ``miss_ready``,
``fill_valid``, ``miss_valid`` and ``fill_ready`` paths, are therefore held
in the south end of the corridor from global placement on, with 5 um left
free along the notch edge for the port buffers. A placement region cannot
do it in this build: the global placer diverges on one (GPL-0305,
GPL-0307), and at detailed placement alone it moved 8,937 cells and cost
662 ps. The registers are instead placed over the corridor and fixed while
the global placer runs, then released to detailed placement. With them
held, the ECO repair meets every walker link at the notch pins with 349
cells added (243 of them needless second output buffers) and 205 port
buffers moved, under 1% of the 65,988 instances of R9 (cells that
legalization moved were not counted in this trial), and the placed
design loses about 20 ps against the reference before repair.

The change belongs to the global placement stage of the base, which this
trial does not edit. Until the base is placed so, ``make walker-check``
fails and the ECO cannot meet the walker budgets.

6 Not done
==========

The trial timed placement estimates only, with ideal clocks on the
databases before the tree; no part of it was routed or extracted. The hold of the moved links
was read at FF only. The held placement was not taken through scan
stitching, the clock tree or routing, so the clock cost of registers in the
corridor (DR11 estimates 35 ps for moving them under a built tree) is not
measured.

7 Held in the flow, run P12
===========================

The hold of section 4 was written into the global placement stage (the 210
registers on an 8-column grid over the corridor, FIRM while the global
placer ran, then released) and run on the netlist of this pass (fill set
index registered per bank, 49,140 cells), on the power grid of the I7 plan.
The stage was run three times from the same grid database, each followed by
scan stitching and detailed placement with its setup repair, with the
calibrated wire values and ideal clocks.

.. table:: Detailed placement of run P12 with and without the held registers, SS setup (ps)

   ======================== ============== ============ ============ ============================================
   registers held           global place   placed WNS   placed TNS   worst endpoints
   ======================== ============== ============ ============ ============================================
   210 (walker and cone)    -583.6         -212.2       -3,300.6     miss queue ``answer_walk_q`` from
                                                                     ``answer_slot_q``, through 170 ps of
                                                                     repeated wire
   185 (walker only)        -412.0         -131.2       -1,183.6     miss queue ``match_q``
   none                     -254.7         -46.8        -198.1       miss queue ``match_q``, bank 1 way select
   ======================== ============== ============ ============ ============================================

With the registers held, the miss queue's walk states and slot registers are
pulled to the corridor while the request side of the queue stays with the
banks, and the queue's own paths pay for the distance. That cost is four to
ten times what trial W10 measured on P9's netlist (-53.5 against -30.2 ps),
and more than the base's repair stages recover. The base is therefore
placed without the hold, the walker registers stay where the placer puts
them, and ``make walker-check`` keeps failing. The ECO revision's walker
links remain open under this placement (section 5: ``miss_valid`` about
75 ps short on a fresh placement).

8 Area of the units against the corridor, run P24
=================================================

The plan puts the miss queue and the walker registers in the corridor, and
section 7 showed that holding the walker side of the queue there costs the
queue's own paths. Run P24 measured whether the whole queue could stand
there: ``make register-area`` (``scripts/register_area.tcl``) on the global
placement of commit 76626b1, built from an empty folder. The netlist is
flat, so only registers keep their unit's name, and their area is a lower
bound of each unit's area.

.. code-block:: text

   unit             registers   area (um2)
   g_bank\[0\]            713        259.9
   g_bank\[1\]            714        260.3
   u_fill_unit            422        153.8
   u_miss_queue          3124       1138.7
   u_range_tlb           1759        641.2
   u_req_front            494        180.1
   u_rsp_path            1758        640.8
   corridor x 149.9..175.0 um, y 75.6..123.6 um: 1201.1 um2
   miss queue and fill unit registers: 1292.5 um2, 2154.2 um2 at density 0.60, 1.79 times the corridor

(The configuration and reset units, 90 registers, are left out of the
excerpt.) The registers of the miss queue and the fill unit alone need 1.79
times the corridor at the placer's density, before any of their logic, so
the queue cannot stand in the corridor at its built size. In P24 the
placer put the queue's registers across the south half of the west leg
(10th to 90th percentile x 12 to 113 um, y 10 to 65 um; median x 52 um,
y 22 um).

The ECO run X23 later met the walker links at the notch pins from the
placer's positions (+38.6 ps in, +51.7 ps out at SS) with 0.88% of the
instances added or moved, and sign-off S23e passed (*Run record: Release
runs from a clean clone*, section 2). The decision of section 5, that the
budgets need the registers held, is superseded by that run; the walker
registers stay outside the corridor and ``make walker-check`` fails, as
listed in the pending list.

9 Moved after global placement, run P25
=======================================

Section 7 held the registers through global placement, and the placer then
pulled the miss queue's walk states and slots toward them. Run P25 leaves
global placement as it was and moves only the 185 registers that ``make
walker-check`` finds once the placer is done, before the port buffers and
the repair of the stage: each register keeps its rank in x and in y among
the 185, and the ranks are spread over a box in the corridor's south part.
Legalisation, repair and the rest of the flow then run unchanged, so the
queue's logic stays where the placer put it and only the wires into and
out of the 185 registers grow.

The trial ran the stages global placement, scan stitching and detailed
placement in a scratch folder from the power grid database of release run
S24 (commit 76626b1), with 7 threads, the calibrated wire values and ideal
clocks. Each row changes the box only.

.. table:: Box of the moved registers, run P25, SS setup at detailed placement (ps)

   ====================================== ============== ========== ===================================
   box in the corridor                    outside after  placed     note
                                          legalisation   WNS
   ====================================== ============== ========== ===================================
   none (S24's placement)                 185            -11.3      reference
   y 76.1..85.6, 1 um from the notch      7              -10.5      pushed below the corridor's
                                                                    south edge
   the same, held FIRM through a second   7              -10.5      the incremental global placer
   (incremental) global placement                                   moved nothing; result equal
   y 77.6..87.6, 1 um from the notch      4              -10.5      scan flops crossed the east edge
   y 77.6..97.6, 1 um from the notch      3              -5.1       the same
   y 77.6..97.6, 3 um from the notch      0              -9.3       committed (d74dd33)
   ====================================== ============== ========== ===================================

The committed version, rebuilt by ``make`` in the project's build folder
with 8 threads, gave the same figures (placed WNS and TNS -9.3 ps, 57,172
cells, 9,074 registers) and ``make walker-check`` passed:

.. code-block:: text

   walker registers: 185 moved into x 150.4..172.0 um, y 77.6..97.6 um
   checked /work/main/build/flow/place.odb: 185 walker registers, 0 outside x 149.9..175.0 um, y 75.6..123.6 um
   WALKER CHECK PASSED

The walker links at the base pins, and the paths into and out of the 185
registers, on the same placed databases (ideal clocks, SS setup, the
base's constraints):

.. table:: Walker links at detailed placement, SS setup (ps)

   ===================================== ================= ===============
   worst slack                           S24 placement     P25 placement
   ===================================== ================= ===============
   from the walker input ports           +124.7            +125.2
   to the walker output ports            +56.4             +14.2
   into the 185 registers                +93.7             +23.7
   out of the 185 registers              +148.4            +14.2
   whole design                          -11.3             -9.3
   ===================================== ================= ===============

The move costs the register to pin outputs 42 ps, which still meet the
base budget, and the paths into the registers 70 ps, which still have
23.7 ps at placement. Pictures: ``runs/walker_s24.png`` (placement of S24)
and ``runs/walker_p25.png`` (placement of P25), both written by ``make
walker-picture`` (``scripts/walker_picture.tcl`` and
``scripts/walker_picture.py``): walker registers in red, other registers in
grey, macros in green, the corridor as a yellow frame.

This is the fourth attempt, and the first that keeps the queue's own
placement. Section 10 gives its run through the clock tree, routing, the
ECO and sign-off.

10 The corridor placement through sign-off, runs G25 to S25
===========================================================

The committed placement (d74dd33) was taken through the rest of the base
chain in the project's build folder with ``make eco``, which builds the
base up to the tune stage; the stages before global placement were those of
commit 76626b1, equal in content. Thread counts were the flow's own (8, and
14 for routing).

.. table:: Base chain with the walker registers in the corridor, against release run S24 (SS setup, FF hold, ps)

   ============================= ===================== ======================= ==============================
   stage                         S24 (76626b1)         corridor (d74dd33)      note
   ============================= ===================== ======================= ==============================
   detailed placement            -11.3                 -9.3                    ideal clocks
   clock tree, after repair      -13.5, hold +7.4      -10.8, hold +4.9        core skew 62.4 ps at SS
   global route, before repair   -23.9 (TNS -994.8)    -40.1 (TNS -2,641.1)    wire 745.8 mm against 813.0 mm
   global route, after repair    +13.5, hold +4.7      +14.0, hold +3.4        no overflow
   detailed route                +30.6, hold -0.8      +34.5, hold -5.7        0 violations; 4,367 s
                                                                               against 5,025 s
   repair after routing          +30.8, hold +1.6      +33.5, hold +8.1        150 cells added against
                                                                               104; one slew violator
                                                                               left in each
   ============================= ===================== ======================= ==============================

The registers' wires make the design longer: placement's half-perimeter
wire length grew from 529.0 to 562.7 mm (6.4%), 7.9 mm of it on the
walker registers' own nets and most of the rest on the buffers that repair
put on them. Global routing grew 9.7% and detailed routing took 11% longer,
with 17% more violations after the first two passes (6,552 against 5,090),
all cleared.

Sign-off S25a (``make finish`` and ``make signoff-base``) on that database
failed one check, electrical, on one pin, and passed 27:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 370 s
           fail slew/func/SS: 1 pins over; worst u_fill_unit.u_in_gate.u_icg/SE 0.3575 ns (at most 0.32)
   SIGNOFF FAIL iotlb-base (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock gate of the fill unit's input registers stood at x 73.9 um,
y 56.4 um through detailed placement, where scan stitching hung its scan
enable pin on a leaf of the scan enable tree with twelve registers beside
it. The clock tree stage then moved the gate to x 162.6 um, y 91.3 um,
beside its registers in the corridor, about 125 um from that leaf's
buffer. The net carries 36.9 fF of wire on a ``BUFx12f``. Repair after routing left it, because ``repair_design`` does not
split a routed net; lifting the case analysis of ``scan_en`` and
``test_mode`` around it, tried first, changed nothing (the same 33
buffers in 23 nets). The stage now gives each load that is still over the
limit at SS and more than 20 um from its driver a buffer of its own halfway
along (commit cb1ec75). On the rerun it put one buffer on that pin
(124.5 um from its driver), and the repair left no slew violator at SS.

Every other figure of S25a met its limit: setup +33.5, +153.2 and
+201.7 ps at SS, TT and FF; hold +8.6, +13.7 and +9.3 ps; core skew
52.6 ps; port skew 30.1 ps at SS against 45.5 ps; the walker outputs
+36.8 ps at the base pins (``miss_data[3]``); static drop 1.72% and 1.92%;
137.75 mW; cell area 9,904.1 um2; no DRC violation.

The rerun of the repair after routing (3,905 s, 151 cells added, setup
+33.4 ps, hold +8.0 ps at FF after its detailed route, 0 violations),
the tune (no slew or hold miss left) and the finish were followed by
``make signoff-base SIGNOFF_ARGS=--record`` (run S25) and the project
checks of ``make signoff`` on the same build:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 346 s
   SIGNOFF PASS iotlb-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   checked /work/main/build/flow/place.odb: 185 walker registers, 0 outside x 149.9..175.0 um, y 75.6..123.6 um
   WALKER CHECK PASSED
   VT PASS SLVT share 11.90% is within the limit of 32%
   CLOCK REPORT PASSED

.. table:: Sign-off of the base, S24 against S25 (ps unless stated)

   =============================== ================== ==================
   figure                          S24 (76626b1)      S25 (cb1ec75)
   =============================== ================== ==================
   setup SS, TT, FF                +30.8, +166.5,     +33.4, +152.2,
                                   +208.2             +201.2
   hold SS, TT, FF                 +5.7, +5.1, +2.7   +10.7, +14.6, +9.3
   core skew at SS                 61.3               52.7
   port skew at SS (limit 45.5)    23.3               30.1
   walker outputs at the base pins n/r                +34.5
   static drop VDD, VSS            1.71%, 1.92%       1.72%, 1.92%
   power at TT                     137.08 mW          137.75 mW
   cell area                       9,786.3 um2        9,904.2 um2
   wire length                     647.9 mm           710.6 mm
   walker registers outside        185 of 185         0 of 185
   =============================== ================== ==================

The registers in the corridor cost 62.7 mm of wire (10%) and 118 um2 of
cells, and the base keeps its setup and gains hold. The ECO stage has not
been run on this base; its walker links start from registers 0 to 25 um
from the notch pins instead of from the west leg.
