.. ----------------------------------------------------------------------------
.. eco_revision.rst   ECO revision on the signed-off bases, runs X19 to X27
.. ----------------------------------------------------------------------------

==================================================
Run record: ECO revision on the signed-off base
==================================================

1 Runs
======

The ECO revision moves the 212 walker pins from the south edge to the
notch's vertical edge, buffers each walker port beside its new pin and
repairs the design at the final budgets (request and response links
455 ps, walker links 410 ps), starting from the routed base database with
the clock tree, SRAM placement, grid and outline frozen. Run X18 (run
record *Fourth full pass*, section 10) stopped in its detailed route. The
runs of this record start from the database that the base's finish stage
reads (``route_tune.odb`` of run T18, whose sign-off S18 passed), in the
build folder of the fourth pass (flowC).

.. table:: Runs of this record

   ===== ============================== ===========================================
   run   commit of the stage            result
   ===== ============================== ===========================================
   X19   a18475a                        routed in the same session after
                                        DRT-1231; five nets left open
   S19e  a18475a                        sign-off of X19: FAIL on the five opens
   X20   219b9ba                        each route attempt in a session of its own;
                                        routed clean
   S20e  219b9ba                        sign-off of X20: FAIL on the same five
                                        opens, from swapped gate inputs
   ===== ============================== ===========================================

Run X21 (commit 374a408), which also destroys the wires of the nets whose
pins the repair swapped, was still routing when this record was written
(section 4).

Since commit a18475a moved the routing procedures shared by the global
route, the repair after routing and the ECO stage into ``flow/common.tcl``,
the content stamps of every base stage differ from those of the fourth
pass's build folder. ``make eco`` on that folder therefore began to rebuild
the base chain: it rewrote the stages from scan insertion to detailed
placement before it was stopped in the clock tree stage, and the clock
tree, routed and final databases of the fourth pass were left as they
were. The ECO runs were then started with make's ``-o`` option on
``route_tune.odb`` and the base's final GDS, so that make treats the base
chain as built and the ECO stage reads the signed-off database as it is
(SHA-256 ``28127f0d...``). The same chain rebuilt from a clean clone of
a18475a gave a global-route database identical to G18's byte for byte
(section 5).

2 Run X19
=========

X19 ran the ECO stage of a18475a with 14 threads. Its first start was
killed by the kernel for memory, beside a probe session that read the base
database and the start of the clean rebuild of section 5; it ran again
alone. Up to the detailed route it gave the figures of X18 but one
resized cell more, since it starts after the tune stage's five swaps:

.. code-block:: text

   base_instances        74601
   walker_pins_moved     212
   port_buffers_moved    205
   outputs_unbuffered    0
   cells_added           360
   cells_removed         3
   cells_resized         115
   cells_moved           244
   added_or_moved_pct    0.81
   nets_rerouted         889
   global_overflow       0

Setup at SS on placement estimates went from -330.4 ps with the pins moved
to +10.8 ps after the repair, with hold +9.5 ps at FF and +27.0 ps at SS,
as in X18. The detailed route read 7,748 violations after its first
iteration and 792 after its second, and stopped again at the start of the
third on the same pin as X18:

.. code-block:: text

   [ERROR DRT-1231] Pin u_range_tlb.entry_valid\[2\]$_SDFF_PN0_/SE does not have access point
   route again without the wire of net6229 (u_range_tlb.entry_valid\[2\]$_SDFF_PN0_/SE, DRT-1231)

The stage then destroyed that net's wire and routed again in the same
session. The second route read 8,540, 1,578, 1,463 and 801 violations after
its first four iterations and 792 after each of the other 61. The count of
792 is the one the stopped route had reached; the stage reported it and,
as written then, went on to fill, extraction and GDS (5,120 s in all).

``drt::check_drc`` in a new session on X19's final database and on the
base's final database (S18, which sign-off's DRC passes) found 1,141 and
1,098 markers of the same five kinds, none of them a short; 48 markers are
only in X19's. The router's own count therefore did not describe the
database, and sign-off's routing check later read no rule violation and no
short in it. Sign-off S19e read:

.. code-block:: text

   FAIL  routing      4 of 5 items passed
           fail opens: 5 of 69670 signal nets open: _00569_ (_64191_/A on M1 at 100.025 36.252 um does not reach _60351_/A), ...
   FAIL  lvs          6 of 7 items passed
   FAIL  parasitics   0 of 3 items passed
   ERROR record       runs/signoff.csv has no row for iotlb-eco
   SIGNOFF FAIL iotlb-eco (not signed off): 26 passed; failed: routing, lvs, parasitics, record

Everything else passed at the final budgets: setup +22.9 ps at SS
(``rsp1_ready`` into the response path's count, now with 455 ps of input
budget), hold +14.5, +12.6 and +7.0 ps at SS, TT and FF, no slew or
capacitance miss, DRC (258 rules), the frozen comparison with the base
(ports, logic, clock tree, outline and the layers V7 to M9 unchanged),
equivalence with the RTL, port skew 23.9 ps at SS, static drop 1.71% on
VDD and 1.92% on VSS, and the goal ``eco_changed_share`` at 0.88% against
3%.

The five opens were taken at first for what the second route in the same
session had left behind, and the stage was changed to run each detailed
route attempt in a session of its own (commit 219b9ba): ``flow/eco.tcl``
saves the globally routed checkpoint ``eco_global.odb`` and starts
``flow/eco_route.tcl``, which destroys the wires of the nets of every pin
that an earlier attempt named, routes, stops when any violation is left,
and fills, extracts and writes the views. Run X20 (section 3) showed that
the opens have another cause (section 4); the change is kept, since the
count of the second route in one session did not describe its database.

3 Run X20
=========

X20 ran the stage of commit 219b9ba with 14 threads, alone but for short
sessions of section 6 and the base's hand-off views. Up to the global
route it repeated X19 line for line (the same 889 nets to route, no
overflow). The first route attempt stopped again on DRT-1231 at the same
pin, after 7,748 and 792 violations; the second, a new session without the
wire of ``net6229``, routed clean in five iterations:

.. code-block:: text

   == detailed route, attempt 1, without the wires of 0 pins' nets
   == detailed route, attempt 2, without the wires of 1 pins' nets
   routed without the wire of net6229 (u_range_tlb.entry_valid\[2\]$_SDFF_PN0_/SE, DRT-1231)
   [INFO DRT-0199]   Number of violations = 7753.
   [INFO DRT-0199]   Number of violations = 787.
   [INFO DRT-0199]   Number of violations = 671.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 10:32:52, elapsed time = 00:50:17, memory = 28445.99 (MB), peak = 32639.07 (MB)

The stage took 5,596 s in all, of which about 32 minutes went to the first
attempt. On its own extraction it reads:

.. code-block:: text

   setup_wns_ss_ps   16.8
   setup_tns_ss_ps   0.0
   hold_wns_ff_ps    7.0
   hold_wns_ss_ps    20.6
   hold_wns_tt_ps        16.3
   walker_in_setup_ps    38.0
   walker_out_setup_ps   50.3

.. table:: X20 at the final budgets, SS setup (ps)

   ========================== ================= ================= ===================
   figure                     pins moved        after repair      routed, extracted
                              (estimates)       (estimates)
   ========================== ================= ================= ===================
   setup WNS                  -330.4            +10.8             +16.8
   setup TNS                  -7,444.3          0.0               0.0
   walker inputs (410 ps)     n/r               n/r               +38.0
   walker outputs (410 ps)    n/r               n/r               +50.3
   hold at FF                 +9.5              +9.5              +7.0
   ========================== ================= ================= ===================

The worst walker input path runs from ``miss_ready`` through its port
buffer beside the notch and three repeaters to the walk state of
``u_miss_queue.g_walk[2]``; the worst output starts at
``u_miss_queue.miss_word[58]`` and ends at ``miss_data[58]``.

4 Sign-off S20e
===============

``make signoff-eco`` (``SIGNOFF_ARGS=--record``, 14 threads) on X20:

.. code-block:: text

   FAIL  routing      4 of 5 items passed, 725 s
           fail opens: 5 of 69670 signal nets open: _00569_ (_64191_/A on M1 at 100.025 36.252 um does not reach _60351_/A), _30121_ (...), _13705_ (...), _20704_ (...), _20719_ (...)
   FAIL  lvs          6 of 7 items passed, 439 s
   FAIL  parasitics   0 of 3 items passed, 301 s
   SIGNOFF FAIL iotlb-eco (not signed off): 26 passed; failed: routing, lvs, parasitics; not applicable: antenna, rebuilt, levels, faults, record

The same five nets as in X19 are open. They are no router failure: setup
repair swapped the inputs of three commutative gates (``_64191_`` A and B,
``_68114_`` A and B, ``_56942_`` B1 and B2), which moved no cell and
changed no master, so the stage kept the five nets' base wires, and those
end on the pins that the other net now owns. The router counts no open,
so its count of 0 held. A probe that listed every signal net's pins on
the base database and on X20's globally routed checkpoint found 164 nets
whose pins had changed; 159 of them had lost their wires through a moved,
added or resized cell, and exactly these five had not. The stage now
records every net's pins at its start and destroys the wire of each net
whose pins differ after the repair (commit 0ddad3d, ``nets_reconnected``
in ``eco.rpt``), as the repair stage after routing already did.

The other 26 checks passed at the final budgets. The sign-off's figures
were written to ``runs/signoff.csv`` by ``--record`` and not committed,
since the run did not pass.

.. table:: S20e against the base's sign-off S18

   ================================== ==================== ====================
   figure                             S18 (base budgets)   S20e (final budgets)
   ================================== ==================== ====================
   setup at SS, TT, FF (ps)           +30.8, +166.5,       +24.6, +133.7,
                                      +208.2               +187.0
   hold at SS, TT, FF (ps)            +5.7, +5.1, +2.7     +16.3, +13.9, +7.0
   worst setup endpoint               bank 0 tag SRAM to   ``rsp1_ready`` to the
                                      ``res_ppn[4]``       response count
   walker links (410 ps), SS          n/a (base pins)      in +38.0, out +50.3
                                                           (X20's extraction)
   slew and capacitance               no pin over          no pin over
   static drop VDD, VSS               1.71%, 1.92%         1.71%, 1.92%
   core port skew at SS               n/r                  23.9 ps (at most
                                                           45.5 ps)
   cells added, removed, resized,     n/a                  360, 3, 115, 244
   moved
   ``eco_changed_share`` (goal 3%)    n/a                  0.88%
   frozen comparison with the base    n/a                  pass (ports, logic,
                                                           clock tree, outline,
                                                           V7 to M9)
   equivalence with the RTL           pass                 pass
   DRC (258 rules)                    pass                 pass
   routing, LVS, parasitics           pass                 fail: 5 opens
   ================================== ==================== ====================

The moved walker pins of X20, drawn on its routed database by
``scripts/pin_picture.tcl`` (212 pin shapes end on the notch edge at
x 177.12 um):

.. figure:: eco_pins.png

   Walker pins of X20 on the notch's vertical edge, routed.

``make handoff-revision VARIANT=eco`` wrote the views of X20 and its check
passed (13 views, 698 ports, the walker pins on the notch edge in the pin
order), which exercises the view scripts on the ECO revision; these views
are of a revision that has not been signed off. The base's views were
written again with the same scripts and passed (13 views, 698 ports).

Run X21 started the stage of commit 374a408 (the five reconnected nets
rerouted, ``eco/no_access_pins.txt`` read) on the same base at 03:25. Its
report read ``nets_reconnected 5`` and ``nets_rerouted 894``, and its
figures up to the global route equalled X20's. The first route attempt,
with ``net6229`` already without its wire, passed the third iteration
without DRT-1231 and read 7,693, 841, 672, 38 and 22 violations after its
first five iterations when this record was written, about an hour in. The
run stops with the session, so X21 gave no routed database and no
sign-off.

5 Clean rebuild of the base
===========================

A clean clone of commit a18475a, with its own build folder, ran ``make
finish`` on its own from synthesis; it was stopped in the clock tree
stage to leave the memory to X19's route and restarted as ``make
global-route``. Every stage up to the global route rebuilt the fourth
pass's results exactly:

.. code-block:: text

   synth 124 s  scan 8 s  floorplan 8 s  power_grid 364 s  global_place 48 s
   scan_stitch 30 s  detail_place 96 s  clock_tree 639 s  global_route 975 s

   45df08e6...  cts.odb             (clean clone)   45df08e6...  cts.odb             (fourth pass, C17)
   b35ec20d...  global_route.odb    (clean clone)   b35ec20d...  global_route.odb    (fourth pass, G18)

The global route reads setup +13.5 ps and hold +4.7 ps at FF, as G18 did.
The detailed route, the repair after routing, the tune, finish, ECO and the
sign-off of both revisions from this clone did not fit in the session; the
clone's stages resume from their content stamps.

6 Not done
==========

The items this section listed (no ECO database without the five opens, no
clean-checkout run to GDS) were closed by the release run S23 (run record
*Release runs from a clean clone*, section 2): run X23 routed clean and
S23e is SIGNOFF PASS. Still not done:

- The in-session count of 792 violations after DRT-1231 (X19) was not
  explained further; each attempt now runs in a new session.

7 Runs X26a, X26 and X27 on the corridor base
=============================================

The base of run S25 (commit cb1ec75) has its walker registers in the walker
corridor, and its repair after routing added hold buffers between many
walker input pins and their port buffers. The ECO stage of commit 0ba2bfe
was run on it (X26a) and stopped in its detailed route, because the repair
on placement estimates had ended at -72.5 ps at SS (``RSZ-0062``). Three
causes were read on its placed database:

- ``miss_ready`` drives the enable of the miss queue's clock gate through
  three gates that stood by the base's south pins at x 70 to 73, y 38 to
  41 um, 90 um from the gate at x 160.1, y 81.3 um. The enable is checked
  against the gate's own clock, about 195 ps before the registers' clock,
  and read -78.5 ps.
- 102 walker inputs have a chain of hold buffers in front of their port
  buffer. The stage moved only the buffer on the pin, so ``fill_data[8]``
  ran from the notch to the port buffer at the south edge (x 116.3, y
  2.2 um) and back to the corridor, -33.7 ps.
- Phantom misses of the estimates, such as bank 1's ``res_ppn`` (-39.1 ps)
  and the miss queue's ``inv_keep_q`` (-21.2 ps), are paths that the
  base's extraction passes at the same budgets (``rc_correlation`` in
  ``signoff/pending``). They cost resized cells, not slack.

Commit 5c2634c moves every buffer of a walker port's chain that stands
within 10 um of the old pin beside the new pin, and moves the cells of
each walker input path to a clock gate's enable that misses the setup
margin beside the gate. Run X26 routed clean in one attempt, but on the
stage's own extraction the walker outputs read -31.5 ps at SS and the
fill inputs' hold -2.5 ps at FF:

.. code-block:: text

   Startpoint: u_miss_queue.miss_word[33]$_DFF_P_
   Endpoint: miss_data[33] (output port clocked by core_clk)
    29.9  545.0 ^ wire3071/Y (BUFx6f_ASAP7_75t_L)     x 144.4, y 69.9
    33.7  578.7 ^ wire3070/Y (BUFx6f_ASAP7_75t_L)     x 120.7, y 56.2
    39.5  618.3 ^ wire3069/Y (BUFx6f_ASAP7_75t_L)     x  96.8, y 41.6
    22.9  641.1 v _57622_/Y (INVx1_ASAP7_75t_R)        x  71.5, y 26.2
    72.4  780.1 v wire17646/Y (BUFx16f_ASAP7_75t_R)   x 105.8, y 63.5
    88.8  868.9 v wire17645/Y (BUFx16f_ASAP7_75t_R)   x 133.5, y 117.7
   -31.5   slack (VIOLATED)

The base's repeaters on a walker output led from the register toward the
old south pin, and the ECO's new wire ran back from there to the notch.
Commit e333305 removes the base's repeaters on each walker output path
whose register stands in the corridor (309 of them) and moves the path's
logic beside that register, and repairs hold with 5 ps over the SDC's
uncertainty (on X26's estimates only walker input paths lay within 8 ps).
Its first start (X27a) reused the name of the stage's table of base
instances, counted every instance as added and removed the wires of
70,240 nets, and was stopped in its global route. Commit dbcbbee fixes the
name and makes the stage stop before routing when more than 3% of the
instances are added or moved.

.. table:: ECO stage runs on the base of S25 (``eco.rpt``, timing at SS on
           placement estimates, then on the stage's extraction)

   ================================== ============== ============== ==============
   figure                             X26a (0ba2bfe) X26 (5c2634c)  X27 (dbcbbee)
   ================================== ============== ============== ==============
   walker buffers moved to the notch  205            317            317
   enable cells moved to the gate     0              3              3
   output repeaters removed, cells    0, 0           0, 0           309, 66
   moved to the register
   setup after moving pins            -332.8         -354.9         -355.7
   setup after repair                 -72.5          +10.1          +10.2
   hold at FF after repair            +0.4           0.0            +5.0
   cells added, moved, resized        442, 256, 275  412, 371, 249  321, 399, 93
   added or moved                     0.92%          1.04%          0.95%
   nets rerouted                      1,190          1,251          1,015
   detailed route                     stopped        0 violations   0 violations
   setup (extraction), worst          n/a            -31.5          +18.1
   walker inputs, outputs (410 ps)    n/a            +22.2, -31.5   +24.2, +128.4
   hold at FF, TT, SS (extraction)    n/a            -2.5, +3.3,    +1.6, +9.5,
                                                     +5.6           +13.7
   stage time                         stopped        4,467 s        4,078 s
   ================================== ============== ============== ==============

X27's detailed route read 3,583, 653, 568, 22, 1, 1 and 0 violations
(58 min on 14 threads, peak 33.4 GB). Its worst walker input path runs
from ``miss_ready`` to the miss queue's ``send_count[2]``, and the walker
outputs now keep 128.4 ps.

Not done in these runs:

- The two new steps of the stage, the enable paths and the walker
  outputs, repeat the same loop over a path's cells (the duplicates tool
  pairs them). They were left as they are, because merging them changes
  the stage's inputs and would rebuild X27 and its sign-off.
- Sign-off's share of 1.04% equals the stage's 720 added or moved
  instances over 69,381, the base's 75,514 instances less its 6,115 taps
  and 18 SRAMs, while the stage divides by all 75,514 (0.95%). That
  reading is arithmetic on the two figures; sign-off's rule was not read.
- The repair still runs on placement estimates, which call bank 1's
  ``res_ppn`` and the miss queue's ``inv_keep_q`` late by 20 to 40 ps where
  the extraction passes them; the resized cells that this costs were not
  counted separately.
