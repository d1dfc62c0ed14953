.. ----------------------------------------------------------------------------
.. third_pass.rst   third full pass, runs P12 to E16
.. ----------------------------------------------------------------------------

==================================
Run record: third full pass
==================================

1 Runs
======

The third pass ran the flow from synthesis to the repair after routing with
the changes that the second pass (run record *Second full pass*) left open:
the fill's set index registered per bank, the grid of IR trial I7, each SRAM
clock moved by its slack at the tree stage, 20 ps more hold at the request
inputs, one tie cell per tie load, and the repair after routing in the
chain. Each stage starts from the database that the one before it saved. The
flow is that of commit f5a69ff.

.. table:: Runs of this record

   ===== ===================== ===================================================
   run   stage                 change against the second pass
   ===== ===================== ===================================================
   P12   placement             fill set index per bank, I7 grid, tie cell per
                               load; walker hold tried and dropped (section 3)
   C12a  clock tree (trial)    SRAMs left on the builder's own tree
   C12   clock tree            SRAM clocks moved by setup slack
   G12   global route          request inputs repaired to 20 ps more hold
   R12   detailed route        none
   E15   repair after routing  trial of the fix on R11's database
   E16   repair after routing  in the chain, on R12
   F12   finish                not run (section 8)
   S12   sign-off              not run (section 8)
   ===== ===================== ===================================================

2 Netlist
=========

In run S11 the way select and SRAM address paths of both banks started at
one register, ``u_fill_unit.held_page2m``, whose fan-out to both banks'
write index and victim selects took about 360 ps of buffers before the
first gate:

.. code-block:: text

   0.4983 v u_fill_unit.held_page2m$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   0.8632 v _62150_/Y (BUFx2_ASAP7_75t_SL)
   ...
  -0.0221   slack (VIOLATED)   g_bank[0].u_page_bank.wr_way_sel[0]

The fill unit now decides the set index and the page size as the fill is
held, in one copy for each bank, kept apart by a keep attribute (commit
93f4ece). The cycle behaviour does not change, so the bench, coverage and
the models are unaffected; the bench's 12 runs pass. Synthesis also drops
the keep from the variables after marking the flops, which removes the 40
unused inverters that the second pass left on the kept request registers.
Synthesis gives 49,140 cells (S11: 49,428) and 8,966 flops after scan.

3 Placement
===========

The walker hold that trial W10 decided (210 registers held over the
corridor during global placement) was written into the global placement
stage and cost the placed design 85 to 165 ps (run record *Walker pin trial
W10*, section 7). It was dropped before this pass went on. P12 therefore
places as P11 did, with the I7 grid and one tie cell per tie load.

.. code-block:: text

   setup_wns_ps      -46.8
   setup_tns_ps      -198.1
   hold_wns_ps       26.4

The worst endpoints are the miss queue's ``match_q`` registers and bank 1's
way select; the way select misses by 32 ps where P11 missed by more, so
the change of section 2 did not remove the path but shortened it.

4 Clock tree
============

Trial C12a left the SRAMs on the builder's own macro tree and delayed each
by buffers at its pin. The builder's SRAM tree did not arrive early: the
SRAMs came 20 to 130 ps after the register mean before any delay, so their
read paths could not be helped, and setup after repair read -47.8 ps
(TNS -290 ps). That form was dropped.

Run C12 hangs each SRAM buffer on the register tree as before, then moves
each SRAM clock by its setup slack: a level up while its read paths have
less slack than its inputs by more than that level, and a buffer at the pin
while its inputs have under 40 ps, with parasitics estimated after each
move. Five data SRAMs and both range SRAMs were delayed, by 12 buffers in
all (one to four each). No SRAM moved up, since no tag SRAM's read paths
trailed its inputs by a whole level (bank 0 way 0 tag: read -11.7 ps,
inputs +46.6 ps before repair).

.. code-block:: text

   core_clk  ss  registers  8886  insertion min  472.1  mean  495.5  max  520.0  skew   47.9 ps
   core_clk  ff  registers  8886  insertion min  261.3  mean  279.8  max  308.4  skew   47.1 ps
   core_clk  ss  SRAM arrival from the register mean   17.8 to  160.1 ps
   setup_wns_ss_ps   -49.2
   hold_wns_ff_ps    5.8

Core skew fell from 91.1 to 47.9 ps at SS. Setup after the tree's repair is
-49.2 ps on the invalidation sweep's set registers of bank 1, which start
at ``u_miss_queue.inv_word[60]``; that path's capture clock is 73 ps
earlier than its launch clock, most of it the 5% derates on 450 ps of
tree below the common point.

5 Global route
==============

Global routing ended with no overflow. Repair on the global routes took
1,594 s.

.. table:: Global route G12 against G11 (ps)

   ====================== ========= =========
   figure                 G11       G12
   ====================== ========= =========
   setup before repair    n/r       -69.2
   setup after repair     -54.9     -33.5
   TNS after repair       -1,348    -425.6
   hold at FF after       +9.8      -7.2
   ====================== ========= =========

The worst paths are still the invalidation sweep's set registers. Detailed
routing started from G12 short of the +15 ps condition, for the reason that
the second pass gave: a second tree and global route would leave no time
for the repair after routing and the ECO revision.

6 Repair after routing, the fix
===============================

The repair stage's detailed route had met 1.2 million violations in the
first iteration on R11's database (runs E12, E13) and under 200 with no
change (E14). The cause is the extraction that the stage ran in its own
session before the route. Comparing every wire of R11's database before and
after ``extract_parasitics`` (a scratch session, not committed) showed that
it rewrites all 67,927 routed nets: the wire encodings fell from 9,408,653
to 3,944,424 entries, every one of the router's 173,709 patches was lost,
and the paths with a non-default rule fell from 7,229 to 582, while the
vias stayed at 900,468. The router leaves nets that have wires alone in its
first passes but checks their shapes, so the damaged wiring showed up as
violations across the whole layout. The route and finish stages already
write their databases before extracting, for the same reason.

The stage now reads the route stage's SPEF for every unchanged net and
extracts only after its own detailed route (commit f5a69ff). Run E15
repeated E12's repair on R11's database with this change (150 cells added,
10 resized, 7 Vt swaps, 6 moved, 190 wires destroyed, no overflow), on 6
threads:

.. table:: Detailed route of the repair, R11's database

   ===== ================================ ======== ==================================
   run   change                           threads  violations
   ===== ================================ ======== ==================================
   E12   repair, extracted in the session 14       1,224,503 at 30% of iteration 0
   E14   none                             12       197 at 30% of iteration 0
   E15   repair, route stage's SPEF       6        753 at 30% of iteration 0, 1,949
                                                   after it, 963 at 80% of iteration 1
   ===== ================================ ======== ==================================

E15 found every pin an access point (no DRT-1231). Its first iteration took
36 minutes, 88% of the CPU time of the route stage's own first iteration,
because this router visits every worker in its first three iterations even
when little has changed; at 14 threads the stage's detailed route is
estimated at 50 to 60 minutes. E15 was stopped at 80% of its second
iteration so that this pass's own detailed route could have the memory (30
GB), so it gave no final count and no timing. The violations after the
first iteration were mostly shorts (570, 450 of them on M6 and M7), metal
spacing (648, 572 on M1 and M2), end-of-line keep-out (289) and cut
spacing on V3 to V6 (169).

7 Detailed route
================

Run R12 routed G12 on M2 to M7 with 14 threads in 5,543 s (peak 31.6 GB).
The violations fell 23,664, 3,746, 2,958, 163, 43, 11, 0 over seven
iterations. On the extraction setup reads -21.9 ps (TNS -160.5 ps), against
-26.8 ps (TNS -326.4 ps) for R11, and hold +1.8 ps at FF and -2.9 ps at SS.

.. code-block:: text

   drc_violations        0
   detail_route_s        5543
   setup_wns_ss_ps   -21.9
   setup_tns_ss_ps   -160.5
   hold_wns_ff_ps    1.8
   hold_wns_ss_ps    -2.9

Every failing endpoint starts at ``u_miss_queue.inv_word[60]``, one bit of
the invalidation word, which reaches bank 1's sweep set registers
(``pend_set``, worst -21.9 ps) and the range TLB's ``span_q`` (-7.9 ps).
The SRAM read paths that set S11's figure no longer appear among the worst
ten. The request inputs' worst hold is now +2.9 ps (``req1_pasid[12]``),
where R11 read -5.4 ps at SS.

8 Repair after routing in the chain
===================================

Run E16 ran the repair stage of the chain (commit f5a69ff) on R12's
database. It read the route stage's SPEF and repaired on the extraction:

.. table:: Repair E16 on R12's database

   ============================= ========= ================
   figure                        before    after repair
   ============================= ========= ================
   setup at SS (ps)              -21.9     -27.6
   setup TNS at SS (ps)          -160.5    -356
   hold at FF (ps)               +1.8      +10.0
   hold at SS (ps)               -2.9      +18.2
   ============================= ========= ================

The repair added 57 cells, resized 11, swapped the threshold of 25 and moved
8; 103 nets were rerouted globally with no overflow. The setup figure after
repair is read on the placement estimates of the changed nets, which are
longer than their extraction, so it is no measure of the routed result. Its
detailed route had 667 violations at 50% of the first iteration, 5 min 40 s
in, in line with E15.

The machine that ran this pass was shut down during E16's detailed route.
The build folder did not survive, so E16 gave no routed figures, and the
finish (F12) and sign-off (S12) of this pass did not run. The pass is
repeated in run record *Fourth full pass* with the change of section 7's
finding.

9 What this pass decided
========================

- The repair stage must read the route stage's extraction; extracting in
  its own session destroys the router's patches (section 6).
- Moving each SRAM clock by its slack at the tree stage (C12) halved the
  core skew and took the SRAM read paths out of the worst paths (sections 4
  and 7).
- The last setup misses of R12 all start at one bit of the invalidation
  size, which the three tables each decoded into a 36-bit mask. The fourth
  pass decodes the size once per table as the invalidation is held.
