.. ----------------------------------------------------------------------------
.. release.rst   release runs of both revisions from a clean clone
.. ----------------------------------------------------------------------------

=====================================
Release runs from a clean clone
=====================================

Two runs built both revisions from a clean clone of the repository into an
empty build folder, with the commands of ``make signoff``. Neither reused a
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
