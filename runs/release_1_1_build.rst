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
route of the changed nets then stopped twice on a pin without an access
point (DRT-1231, on scan enable pins of untouched nets) and began again
each time. The third attempt was at 2,149 violations after its second
iteration when the session ended, so N4 gave no routed base and no
sign-off.

5. Not run, and open
====================

- Run N4 ends in the repair stage. The base revision of the new build has
  no final database, no sign-off and no hand-off views yet; the ECO
  revision on it is not made.
- The stage's DRT-1231 restarts cost about 20 minutes each. The two pins
  met here are not yet in a list that the repair stage reads before its
  first attempt.
- No change list compares the 1.1 views with the 1.0 views.
- The bounds that the interface gives for fills and answers were derived
  from the RTL and met in a probe bench outside the repository. The
  testbench does not check them.
