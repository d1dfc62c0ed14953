.. ----------------------------------------------------------------------------
.. integration.rst   chip integration notes for the I/O TLB
.. ----------------------------------------------------------------------------

===========================
I/O TLB integration notes
===========================

1 Instances
===========

The DPU carries two instances of ``iotlb``, one for each PCIe host port. The
two instances are identical, with the same GDS, netlist and views, and they
need no strap. They differ only in their position on the register ring, which
is how software tells them apart (section 2). The ``ID`` register reads the
same in both.

Each instance sits beside the IOMMU command and walker block, which fills the
notch at the northeast corner of the L outline. The notch is outside the
block.

2 Register ring
===============

A ring flit is addressed by position. A node serves a valid flit whose
``HOPS`` is 0 and whose ``DONE`` is 0, and passes every other flit on, with
``HOPS`` one less while ``DONE`` is 0. An instance with ``k`` ring nodes
between it and the node that sends the flit is therefore reached with
``HOPS = k``. Each
node it passes costs two ring cycles, because a node registers ``ring_in``
and drives ``ring_out`` from a register. The flit format and the registers
are given in the document *I/O TLB interface*, section 7.

The ring domain has its own clock and reset. It serves accesses while the core
domain is in reset, and ``STATUS.CORE_UP`` tells software when the core is
ready.

3 Clocks and resets
===================

The clock and reset ports are listed below.

.. table:: Clock and reset ports

   ============== ========================= ============================================
   port           edge                      requirement
   ============== ========================= ============================================
   ``core_clk``   west, centre              1.1 GHz
   ``core_rst_n`` west                      active low, may be asserted at any time
   ``ring_clk``   north of the west leg     250 MHz, with no phase relation to
                                            ``core_clk``
   ``ring_rst_n`` north of the west leg     active low, may be asserted at any time
   ============== ========================= ============================================

Each reset is synchronized inside the block, so the chip may assert it
asynchronously. A domain leaves reset on the second rising edge of its clock
after its reset port rises, and every outgoing ready and valid of the domain
falls without a clock as soon as the reset port falls.

The IOMMU walker must be reset whenever ``core_rst_n`` is asserted, because
walk identifiers restart with the core. The chip can use one reset for both,
or a walker reset that covers every core reset. After a core reset the
block keeps its request, fill and invalidation readys low for the 256-cycle
clearing sweep and until it has taken its configuration from the ring
domain. A ring reset alone does not stop the core links.

4 Power
=======

The block has one supply, ``VDD`` and ``VSS``, and its grid uses M1, M2, M5,
M6, M7, M8 and M9 (section 8 of the document *I/O TLB specification*).
Signals route on M1 to M7, and M7 also carries thin grid straps every 20 um.
M8 and M9 carry 1.6 um strap pairs every 5 um over the whole block.

The static IR drop of the block is limited to 3% per rail. The block is one
flat level and owns the whole 3%. That figure assumes that the block is fed
straight from the DPU's bumps, 16 um pads placed 50 um apart for each rail,
landing on the block's M9 straps. Both rails share the bump columns, the
first 3.16 um from the block's west edge, and the VSS rows lie 25 um north
of the VDD rows (12.5 um from the south edge), so each rail has pads along
the east and west edges. If the chip feeds the block through a
grid of its own, or places the bumps farther apart, the drop of the chip's
path adds to the block's, and the 3% must be shared out between the chip and
the block before the block's grid is rerun.

The IR analysis of the block adds 3.5 mW for each 256x64 macro and 1 mW for
each 32x46 macro, 58 mW in all, which are estimates because the macro views
are typical only. The cells' power comes from the sustained workload. With
the macros alone, the floorplan of trial placement P5 reads 1.68% on VDD and
1.88% on VSS with 20 VDD and 16 VSS pads (*Run record: trial placements P1
to P5*, section 3). The drop was solved by the project's own solver from the
network that the grid tool writes, because the tool's own analysis gave
results that no such network can give. The sign-off run S9 on the routed
block, at 134.65 mW with the cells' power from the workload, read 3.12% on
VDD and 3.13% on VSS with the earlier bump plan, whose VSS array ended 27 um
short of the east edge. Sign-off run S11, at 137.07 mW with the bump plan
above as feed points (``signoff/iotlb-power.toml``), reads 3.006% on VDD
and meets 3% on VSS (*Run record: second full pass*, section 9). Straps of
their own over the range SRAMs and M8 and M9 at 5 um read 1.72% and 1.92%
on S9's design (*Run record: static IR trials I0 to I7*). With the grid
described in this section, release 1.1 reads 1.71% on VDD and 1.92% on VSS
at 138.3 mW in both revisions (sign-off S37 of the base and S37e of the ECO
revision; *Run record: Release 1.1: miss merging mend*, section 8).

5 Pins
======

Pins on the west and east edges are on M4 and M6, and pins on the north and
south edges on M5 and M7. The pin groups and their edges are listed below.

.. table:: Pin edges

   ======================================== ================================ ============
   ports                                    edge                             layers
   ======================================== ================================ ============
   ``req0_*``, ``req1_*``, ``rsp0_*``,      west                             M4, M6
   ``rsp1_*``, ``core_clk``, ``core_rst_n``
   ``inv_*``, ``ring_in``, ``ring_out``,    north of the west leg, west of   M5, M7
   ``ring_clk``, ``ring_rst_n``,            bank 1
   ``scan_en``, ``test_mode``,
   ``scan_in``, ``scan_out``
   ``miss_*``, ``fill_*`` (base)            south of the west leg, next to   M5, M7
                                            the foot
   ``miss_*``, ``fill_*`` (ECO)             the notch's vertical edge        M4, M6
   ======================================== ================================ ============

On the west edge port 0 takes the southern half and port 1 the northern
half, with ``core_clk`` and ``core_rst_n`` at the centre. The north pins run
east from the west corner in the order test, ring, invalidation.

6 Walker pin order
==================

The walker bus has 212 pins. They are placed in the order of the walker's own
pins, so the bus runs to the walker without crossings. In both revisions the
order runs toward the inner corner of the L, so ``fill_data[127]`` is the pin
nearest to it.

The table below is the one statement of the order, edges, layers and pitch.
The ECO stage places the walker pins from its ``eco`` rows, and the hand-off
check holds the pin order of each revision to the rows of that revision. Each
row is a group of pins from its first index on, bus bits in rising order. Pin
``k`` of a group is placed at ``first + k pitch`` along its edge, as x on the
south edge and as y on the notch's vertical edge (``notch_east`` in the pin
order file, x = 177.12 um), so a negative pitch runs from north to south.
Pins of even index are on the layer of the ``even`` column and pins of odd
index on that of the ``odd`` column. Every pin is centred on the track of its
layer nearest its place, which moves it by at most half a track pitch
(0.032 um on M6 and M7, 0.024 um on M4 and M5).

.. include:: walker_pins.rst

The places are those of the outline that the floorplan holds fixed,
265.68 x 166.05 um with the notch corner at x 177.12 um and y 99.63 um. The
ECO pins share the notch's vertical edge less the core margin (2.16 um) at
each end, 166.05 - 99.63 - 4.32 = 62.10 um, which gives a pitch of
62.10 / 212 = 0.2929 um. The base pins share the south edge of the west leg
from 0.4 X to X - 2.16 um (X = 177.12 um), 104.11 / 212 = 0.4911 um. The base rows describe where the floorplan puts the pins, which
it computes from the outline by the same rule. The ECO moves pin shapes
and the walker ports' own buffers and reroutes their wires, and moves no
register. The walker registers stand in the walker corridor, at x 150 to
172 um and y 77 to 98 um, 0 to 25 um from the notch's vertical edge (run
P25, *Run record: walker pin trial W10*, sections 9 and 10). At the notch
pins the walker links keep +36.5 ps in and +58.1 ps out at SS against
410 ps (run E5 on the base of N12, the ECO stage's own extraction; *Run
record: Release 1.1: miss merging mend*, section 7). The worst input path
runs from ``miss_ready`` to the miss queue's send count, and the worst
output path from the core's reset gating to ``fill_ready``.

7 Boundary timing
=================

Port budgets are the delay outside the block, counted from the mean clock
arrival at the block's port registers. The chip must meet the budgets below
at SS, 0.63 V and 100 C. The block's own figures assume a ``BUFx2`` driver and
a 10 fF load at each port.

.. table:: Port budgets

   ================================= =========== =========== ================
   ports                             base        ECO         clock
   ================================= =========== =========== ================
   ``reqP_*``, ``rspP_*``            364 ps      455 ps      ``core_clk``
   ``miss_*``, ``fill_*``            410 ps      410 ps      ``core_clk``
   ``inv_*``                         455 ps      455 ps      ``core_clk``
   ``ring_in``, ``ring_out``         2.0 ns      2.0 ns      ``ring_clk``
   test ports, shift mode            4.0 ns      4.0 ns      either, 100 MHz
   ================================= =========== =========== ================

Every payload bit, valid and outgoing ready has a register at its pin inside
the block. The core's outgoing readys and valids also pass one AND gate of
the reset gating. The incoming readies ``rspP_ready`` and ``miss_ready`` act in the
cycle in which they are high, through the budget above. Every outgoing ready
also falls without a clock when its domain's reset is asserted.

In release 1.1 the base revision's least hold slack is +20.2, +14.0 and
+8.5 ps at SS, TT and FF (sign-off S37): at SS and TT on the scan link from
the fill unit's ``held_first[18]`` into the range TLB's ``span_q[7]``, at FF
on the scan link from the miss queue's ``miss_word[51]`` into bank 0's
``fill_set[2]``. The ECO revision reads +19.5, +13.8 and +9.0 ps (sign-off
S37e): at SS on the scan link from the fill unit's ``held_set[7]`` into bank
0's ``plru[369]``, at TT on the base's link into ``span_q[7]``, and at FF
from bank 1's ``res_set[4]`` to its ``hit_set[4]``. None of these paths
starts or ends at a port. Timing the block flat inside the chip can read
hold inside it 4 to 6 ps worse than the block's own sign-off, so a top that
times the block flat must recheck hold against these figures, and one that
drives the walker inputs with less than 0 ps of minimum delay must recheck
those inputs. Neither revision has been timed inside a top.

8 Scan
======

The block has 16 scan chains, all shifted at 100 MHz. The chip's test logic
drives the ports below.

.. table:: Scan ports and chains

   ============================== ============ ============================
   ports                          clock        use
   ============================== ============ ============================
   ``scan_in[14:0]``,             ``core_clk`` 15 chains of the core domain,
   ``scan_out[14:0]``                          at most 600 flip-flops each
   ``scan_in[15]``,               ``ring_clk`` one chain of the ring domain,
   ``scan_out[15]``                            at most 600 flip-flops
   ``scan_en``                    both         shift enable, and test enable
                                               of every clock gate
   ``test_mode``                  both         resets taken from the reset
                                               ports
   ============================== ============ ============================

The modes are given below. In function both test inputs must be held at 0.

.. table:: Modes

   ======== ============ ============= ===================================
   mode     ``scan_en``  ``test_mode`` clocks
   ======== ============ ============= ===================================
   func     0            0             ``core_clk`` 1.1 GHz,
                                       ``ring_clk`` 250 MHz
   shift    1            1             both at 100 MHz
   ======== ============ ============= ===================================

The flip-flops of the two reset synchronizers (three in each) are the only
ones off the chains. In release 1.1 the 15 core chains hold 599 or 600
flip-flops (8,997 in all: chains 0, 5 and 10 hold 599) and the ring chain
77 (run N11, ``scan_chains.rpt`` of the stitch stage). Release 1.1 is a new build, and
the chains are stitched again by placement, so the order of the flip-flops
in each chain differs from 1.0's. Patterns must be generated from the 1.1
netlist.

9 Hand-off views
================

Both revisions are delivered, ``iotlb-base`` at the base budgets and
``iotlb-eco`` at the final ones. ``make handoff`` builds the views of both:
those of the base from the finish stage's final database into
``build/flow/handoff``, and those of the ECO revision from the ECO
stage's final database into ``build/iotlb-eco/handoff``. ``make handoff-revision
VARIANT=base`` (or ``eco``) builds one revision's. Each run then checks
that every file is present and not empty, that the abstract and each timing
model carry every port with its direction, that each model gives the supplies
as power and ground pins at its corner's voltage and neither as a signal pin,
that each shift model has the scan arcs of every chain, that the pin order
lists every port and puts the walker pins on the edge, layer and place that
the rows of its revision give in section 6, and that the SPEF and SDC name
the design and ``core_clk``. The views are listed below.

.. table:: Hand-off views

   ========== ========================== ========================================= ==============================
   view       files                      content                                   difference between revisions
   ========== ========================== ========================================= ==============================
   GDS        ``iotlb.gds``              the layout of the L outline, SRAMs as     walker pins, port buffers,
                                         empty cells                               resized and moved cells
   LEF        ``iotlb.lef``              abstract with outline, pins and           walker pins on another edge
                                         obstructions
   Liberty    ``iotlb_ss.lib``,          timing model of the ports in the func     request and response arcs,
              ``iotlb_tt.lib``,          mode, one corner each: SS 0.63 V 100 C,   walker arcs
              ``iotlb_ff.lib``           TT 0.7 V 25 C, FF 0.77 V 0 C
   Liberty    ``iotlb_shift_ss.lib``,    timing model of the ports in the shift    walker arcs
   (shift)    ``iotlb_shift_tt.lib``,    mode, one corner each as above
              ``iotlb_shift_ff.lib``
   netlist    ``iotlb.v``,               final Verilog netlist with scan, without  port buffers and sizes
              ``iotlb_pwr.v``            and with supply connections
   SPEF       ``iotlb_ss.spef``,         parasitics extracted from the final       rerouted nets
              ``iotlb_tt.spef``,         layout
              ``iotlb_ff.spef``
   SDC        ``iotlb_func.sdc``,        constraints of the func and shift modes,  request and response budgets
              ``iotlb_shift.sdc``        as read on the final layout
   pin order  ``iotlb_pins.txt``         each port with its edge, layer and place  walker pins
   ========== ========================== ========================================= ==============================

ASAP7 has one set of extraction rules, so the three SPEF files hold the same
extraction under each corner's name. The base's final stage writes SS and FF
only, and its TT file is a copy of the SS one. The timing models are written
one corner per session, from the functional constraints without the driving
cell, so that the fast model does not take the slow corner's clock-to-output
and the driver is not counted twice at the top. Their input transitions are
ideal. The functional models give no arc for ``scan_en`` and ``test_mode``
(held at 0 in func) or for the reserved bits that the interface leaves unread
or drives 0. The SRAM macros have typical-only timing views, so the arcs that
pass through them are estimates. The abstract's obstructions follow the L
outline, so the notch stays free for the block placed in it.

Every model gives ``VDD`` as a ``pg_pin`` of type ``primary_power`` and
``VSS`` as one of type ``primary_ground``, with a ``voltage_map`` at the
library level, and every signal pin names them as its related power and
ground pins. The voltages are those that the kit's cell Liberty of the corner
maps: ``VDD`` at 0.63 V (SS), 0.7 V (TT) and 0.77 V (FF), and ``VSS`` at 0 V.
The model writer has no option for supply pins, so
``scripts/liberty_supplies.py`` rewrites its output, and the ``comment`` of
each library says so.

The shift models are written from the shift constraints (both clocks at
10 ns, ``scan_en`` and ``test_mode`` at 1), also without the driving cell.
Each scan input has setup and hold arcs, and each scan output an arc, against
its chain's clock: ``core_clk`` for chains 0 to 14 and ``ring_clk`` for
chain 15. OpenSTA passes no clock through a clock gate whose test enable is
held at 1, so these models hold the scan flops' scan enables at 1 in place of
the ``scan_en`` port and leave the clock gates open, as they are in shift.
``scan_en`` therefore carries setup and hold arcs against ``core_clk``, which
are the clock gates' test enable checks. A top that holds ``scan_en`` at 1 in
shift does not time them.

``make change-list OLD=<folder> NEW=<folder>`` compares two folders of views
and writes its report beside ``NEW``. The report gives the abstract's pins and
the pin order, the arcs of each model that were added, removed or moved by
more than 5 ps, the length and order of each scan chain as traced in the
netlist, and the cells that were added, removed or resized.

Release 1.1's views are written from the base revision of run N13 and
the ECO revision of run E6. These two runs built the layouts signed off in
S37 and S37e again, in an empty build folder at the same RTL and flow: every
stage report of N13 equals that of N12 and every figure of E6's ECO report equals that of E5 (*Run record:
Release 1.1: miss merging mend*, section 9). ``make handoff-revision``
passes its check on both: 16 views, the 698 ports in the abstract and in
every model, 1,069 arcs in each functional model and 1,079 in each shift
model with the scan arcs of all 16 chains, and 77,534 and 77,693 instances in
the netlists of the base and ECO revisions. The change list between the two
revisions (``make change-list``, same record, section 9) gives what the ECO
revision changes: the 212 walker pins on the notch's vertical edge
on M4 and M6, 259 to 338 arcs of each model moved by more than 5 ps (the
most at SS the output transition of ``req1_ready``, 223.8 ps faster, and
the walker ports' arcs by up to 124 ps), no arc added or removed, every one
of the 16 scan chains unchanged in length and order (9,074 scan flops), and
266 instances added, 107 removed and 47 given another cell.

Release 1.1 is built anew from its RTL, so every placement and route
differs from release 1.0's, the order of the flip-flops in each core chain
is new (section 8) and the timing models change throughout. The models give
``inv_data[63]``, which 1.0 left unread, a setup and a hold arc against
``core_clk``. No change list compares these views with release 1.0's or with
those of the 1.1 build before the miss merging mend, whose views were not
kept. The worst hold slack inside the block is +8.5 ps at FF in the base
revision (S37) and +9.0 ps in the ECO revision (S37e), above the 4 to 6 ps
by which flat timing can read hold worse (section 7).

The top level needs the following from this document together with the
views. They hold for both revisions except where a column differs.

.. table:: Integration data

   ======================== =========================================== ===========================
   item                     base                                        ECO
   ======================== =========================================== ===========================
   clocks                   ``core_clk`` 909 ps, ``ring_clk`` 4.0 ns,   as base
                            asynchronous; both 10 ns in shift
                            (section 3)
   resets                   ``core_rst_n``, ``ring_rst_n``, active low, as base
                            asserted at any time, released through the
                            block's synchronizers (section 3)
   port budgets             section 7, request and response 364 ps      request and response 455 ps
   walker pins              south edge, M5 and M7                       notch's vertical edge, M4
                                                                        and M6
   supply feed              the DPU's bumps on M9, 16 um pads 50 um     as base
                            apart for each rail (section 4)
   share of the drop limit  all of the 3% per rail, because the block   as base
                            is flat and fed straight from the bumps
                            (section 4)
   ======================== =========================================== ===========================

The ECO revision's netlist must be proved equivalent to the same RTL as the
base revision before it is handed off.
