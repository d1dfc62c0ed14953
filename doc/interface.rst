.. ----------------------------------------------------------------------------
.. interface.rst   ports, fields, registers and ordering of the I/O TLB
.. ----------------------------------------------------------------------------

==========================
I/O TLB interface
==========================

1 Overview
==========

The I/O TLB (top module ``iotlb``) translates 48-bit DMA virtual addresses
(VA) into 52-bit physical addresses (PA) for two request ports of one PCIe
host port. Translations come from a page TLB of two banks of four ways and
from a range TLB of ``RANGE_ENTRIES`` entries. Misses are sent to the IOMMU
walker, whose fills return on their own link. Invalidations arrive on a
third link, and configuration travels on the chip's register ring in its own
clock domain.

This document gives everything that is visible at the ports: signals,
field layouts, registers, timing of the handshakes, and the outcome of every
case in which requests meet on one address or resource. A testbench can be
written from it alone. Pages are 4 KB unless stated otherwise, and a VA page
or PA page is an address shifted right by 12 bits (``vpn = va[47:12]``,
36 bits, and ``ppn = pa[51:12]``, 40 bits).

2 Clocks and resets
===================

The block has two clock domains, which are asynchronous to each other.

.. table:: Clocks and resets

   ============== ========= ================================================
   port           domain    description
   ============== ========= ================================================
   ``core_clk``   core      1.1 GHz (909 ps); request, response, walker and
                            invalidation links
   ``core_rst_n`` core      active low; may be asserted at any time, released
                            synchronously inside the block
   ``ring_clk``   ring      250 MHz (4 ns); register ring
   ``ring_rst_n`` ring      active low; as ``core_rst_n`` for the ring domain
   ============== ========= ================================================

A reset is asserted asynchronously and released through a two-stage
synchronizer, so the domain leaves reset on the second rising edge of its
clock after the reset port rises. Every outgoing ready and valid of a domain
is forced low, without a clock, from the moment its reset port falls. No
port accepts a transfer while the logic behind it is in reset.

2.1 Core reset
--------------

A core reset alone discards every translation in flight, every miss and walk,
the held fill and any invalidation in progress. The walker must be reset with
the core, because walk identifiers restart. After the synchronizer releases,
the block clears all page TLB tag words (256 cycles, both banks together) and
takes the current configuration from the ring domain. Until both have
finished, ``req0_ready``, ``req1_ready``, ``fill_ready`` and ``inv_ready``
stay low and ``rsp0_valid``, ``rsp1_valid`` and ``miss_valid`` stay low. With
the ring domain out of reset, ``reqP_ready`` rises 258 core cycles after the
core domain leaves reset. A ring reset in that time can delay it to 1 ring
cycle plus 6 core cycles after the ring domain leaves reset, at the latest. The
first request is accepted in the first cycle in which ``reqP_ready`` is high,
and it is translated with the core's copy of the configuration, which follows
the ring registers as given in section 7.2. The range TLB and the page TLB are
empty after a core reset.

2.2 Ring reset
--------------

A ring reset alone returns the ring registers to their defaults (section 7).
The core domain takes the default values through the normal crossing, a few
ring cycles after the ring domain leaves reset. Translations already accepted
finish with the values they started with; traffic on the core links goes on
without a stall. A flit that reaches ``ring_in`` while the ring domain is in
reset is dropped, and ``ring_out`` carries no valid flit during a ring reset.
The first flit presented in the cycle after the ring domain leaves reset is
served.

3 Ports
=======

Every payload bit, valid and outgoing ready passes through a register, with
no logic between the register and its pin. The two exceptions are the incoming readies ``rspP_ready`` and
``miss_ready``, which act in the cycle in which they are high. All links are
valid/ready links: a word transfers on a rising edge at which valid and ready
are both high, a sender holds valid and the payload stable until the
transfer, and valid never depends on ready.

The ports are listed below by interface (``P`` is 0 or 1).

.. table:: Ports

   ======================= ===== ====== ==========================================
   port                    dir   width  description
   ======================= ===== ====== ==========================================
   ``reqP_valid``          in    1      request valid
   ``reqP_ready``          out   1      request ready
   ``reqP_va``             in    48     virtual address
   ``reqP_pasid``          in    20     process address space ID
   ``reqP_type``           in    3      access type, bit 0 read, bit 1 write,
                                        bit 2 execute
   ``reqP_tag``            in    9      request tag, returned unchanged
   ``rspP_valid``          out   1      response valid
   ``rspP_ready``          in    1      response ready
   ``rspP_pa``             out   52     physical address
   ``rspP_perm``           out   3      permissions of the translation, bits as
                                        ``reqP_type``
   ``rspP_fault``          out   8      fault code (section 4.2)
   ``rspP_tag``            out   9      tag of the request
   ``miss_valid``          out   1      walk request valid
   ``miss_ready``          in    1      walk request ready
   ``miss_data``           out   80     walk request (section 5.1)
   ``fill_valid``          in    1      fill valid
   ``fill_ready``          out   1      fill ready
   ``fill_data``           in    128    fill (section 5.2)
   ``inv_valid``           in    1      invalidation valid
   ``inv_ready``           out   1      invalidation done (section 6)
   ``inv_data``            in    64     invalidation (section 6.1)
   ``ring_in``             in    34     ring flit in (section 7)
   ``ring_out``            out   34     ring flit out
   ``scan_en``             in    1      scan shift enable; 0 in function
   ``test_mode``           in    1      test mode; 0 in function
   ``scan_in``             in    16     scan chain inputs; bits 14:0 core
                                        domain, bit 15 ring domain
   ``scan_out``            out   16     scan chain outputs, bits as
                                        ``scan_in``
   ======================= ===== ====== ==========================================

The ring ports are in the ring domain, and every other data port is in the
core domain. In function ``scan_en`` and ``test_mode`` are held at 0.

4 Requests and responses
========================

4.1 Translation
---------------

Each request is answered by exactly one response on the response port of the
same number, carrying the request's tag. A translation is taken from the first
of these that holds the request's page and PASID:

1. a valid range entry whose VA range holds the page, when
   ``CONTROL.RANGE_EN`` is 1; of several, the lowest-numbered entry;
2. a valid page TLB entry, lowest way first (ways 0 to 2 hold 4 KB pages,
   way 3 holds 2 MB pages);
3. otherwise the request misses and is answered from the walker's fill.

An entry matches a request when its PASID equals the request's PASID or the
entry is global. A global entry is stored with PASID 0, so every entry of
PASID 0 is global and matches every PASID.

When ``CONTROL.ENABLE`` is 0 the block is in bypass. Every request is then
answered after the same pipeline delay with ``pa = {4'b0, va}``, ``perm =
3'b111`` and ``fault = 0``, and nothing is looked up or sent to the walker.

The response address is the translation's PA page for the request's VA page
with the request's page offset: ``rspP_pa = {ppn, reqP_va[11:0]}``. For a
2 MB page the low 9 bits of ``ppn`` come from the VA page, for a 1 GB page the
low 18 bits, and for a range entry ``ppn = pa_base + (vpn - va_base)``.

4.2 Permissions and faults
--------------------------

The request's type is checked against the translation's permissions. The
fault code has the fields below.

.. table:: Fault code

   ======= ================ ==============================================
   bits    name             meaning
   ======= ================ ==============================================
   0       ``PERMISSION``   a bit of ``reqP_type`` is not set in the
                            permissions
   1       ``TRANSLATION``  the walker returned a fault for this page
   5:2     ``STATUS``       the walker's fault status when bit 1 is set,
                            else 0
   7:6     reserved         0
   ======= ================ ==============================================

A request of type 0 is a translation probe and never has a permission fault.
With ``PERMISSION`` set, ``rspP_pa`` and ``rspP_perm`` still carry the
translation. With ``TRANSLATION`` set, ``PERMISSION`` is 0 and ``rspP_pa`` and
``rspP_perm`` are 0.

4.3 Latency and throughput
--------------------------

A request accepted on rising edge ``n`` that hits raises ``rspP_valid`` after
edge ``n + 5`` when nothing delays it. A hit raises ``rspP_valid`` no later
than after edge ``n + 7`` when ``rspP_ready`` is high at every edge from
``n + 5`` to ``n + 7``, however many earlier responses of its port are still
waiting. Writes into the tables and answers from fills never delay a request
that has already been accepted. They take the resources that accepted
requests leave free, and where none is free they lower ``reqP_ready`` until
one is.

The page TLB bank of a request is ``va[21]``. Two requests of different ports
in different banks are looked up in the same cycle, so two hits per cycle are
sustained. Requests of both ports in one bank share it, one per cycle, and
the port whose request has waited goes first.

Every accepted request holds a miss slot and a response word of its port from
acceptance. A hit returns its slot when it reaches R4, and a miss returns its
word there and keeps its slot until it is answered. Each port has exactly 12
miss slots and 8 response words. With the walker stalled a port accepts
exactly 12 requests that miss, and with ``rspP_ready`` low exactly 8 that hit.
A port keeps its full hit rate while up to 6 of its misses wait. One port's
misses never hold back the other port.

``reqP_ready`` is low while the port has no free slot or word. It may also be
low while an earlier request of the port waits for its bank, while a table
write or an answer has waited two cycles, and during a core reset. A port
never has more than one accepted request waiting ahead of a new one.

4.4 Ready low time
------------------

Outside a core reset, ``reqP_ready`` of a port is low for at most 10
consecutive cycles, provided that no more than five of the port's requests
have been accepted and not yet transferred at the pins at any time since
three cycles before ``reqP_ready`` fell. With so few requests waiting, the
port's response words, miss slots and fill answers never hold ``reqP_ready``
low, and only a bank wait and table writes remain. The testbench checks this
bound in every run.

A table write is a page write or invalidation sweep access, which needs its
bank in a cycle without a lookup, or a range SRAM write, which needs a cycle
in which no lookup in R2 reads the range SRAM. The longest case has both
ports streaming range hits into the bank of the write. Cycle ``w`` is the
first cycle in which the write finds its resource taken, and the hold that
lowers the readys is a flip-flop set in the cycle ``h`` after the second
such cycle. A 4 KB page write also waits in a free cycle that follows a
lookup of its set by one or two cycles, and that cycle neither counts nor
restarts the count. The hold is therefore set in ``w + 2`` for most writes,
and as late as ``w + 4`` for a 4 KB page write. The cycles that follow are
listed below.

.. table:: Readys around a waiting table write

   ======================= ======================== ======================== ========================
   cycle                   page write or sweep      4 KB write after a       range SRAM write
                           access                   lookup of its set
   ======================= ======================== ======================== ========================
   ``w`` and ``w + 1``     waits behind a lookup    as for a page write      waits behind an R2
                                                                             range read
   ``h``                   hold set; ``reqP_ready`` as for a page write      as for a page write
                           is still high on the
                           port granted in ``h``,
                           which can take one more
                           request
   ``h + 1`` to ``h + 4``  both ``reqP_ready`` low; as for a page write, and as for a page write
                           the two accepted         the grant in ``h + 4``
                           requests of each port in is to the write's set
                           R0 and R1 are granted,
                           one per cycle
   ``h + 5``               bank free, write made    bank free, write waits   last range read in R2
   ``h + 6``               hold cleared             write waits              write made
   ``h + 7``               ``reqP_ready`` high      write made               hold cleared
   ``h + 8``                                        hold cleared             ``reqP_ready`` high
   ``h + 9``                                        ``reqP_ready`` high
   ======================= ======================== ======================== ========================

No range SRAM write is made in the cycle in which an invalidation starts or
in the cycle after it. An invalidation that starts in cycle ``h + 6`` moves
the range write to ``h + 8``, and ``reqP_ready`` rises in ``h + 10``. A port
that lost the bank to the other port in cycle ``h`` also has ``reqP_ready``
low in that cycle. The hold of a bank clears after the first cycle without
a lookup in which no 4 KB page write waits for a lookup of its set,
whichever access takes that cycle. Writes that wait at the same time
therefore do not lengthen the time, because every bank is free from
``h + 5``, a 4 KB page write waits for no lookup after ``h + 6``, and the
range SRAMs are free from ``h + 6``. The resulting times are given in the
following table.

.. table:: Longest ready low time

   ==================================== ========== ============== ==============
   case                                 write made ``reqP_ready`` with the bank
                                                   low (cycles)   wait before
   ==================================== ========== ============== ==============
   page write or sweep access           ``h + 5``  6              7
   4 KB write after a lookup of its set ``h + 7``  8              9
   range SRAM write                     ``h + 6``  7              8
   range SRAM write, invalidation start ``h + 8``  9              10
   ==================================== ========== ============== ==============

With the ports in different banks the requests drain two per cycle, and the
times are shorter. The bench run ``test=model_cases`` reaches 7 cycles
behind a clearing write (figure ``clearing_ready_low_max``) and 10 behind a
range write (figure ``range_write_ready_low_max``).

4.5 Response order
------------------

Responses of one port may leave in any order; the tag tells them apart. The
host must not reuse a tag of a port while a request with that tag is waiting
for its response. Requests answered by one fill leave in the order in which
they were accepted on their port. A hit can overtake a miss that was accepted
earlier. While ``rspP_ready`` is high, every request that a fill answers
has left the response pins within 147 cycles of the fill's transfer, or
within 172 cycles when an invalidation is in progress at some time between
the transfer and the last of these responses. For this and the bounds of
sections 5.1 and 5.2, an invalidation is in progress from the edge at which
it is taken to its completion edge (section 6.2). The testbench does not
check this bound.

5 Walker links
==============

5.1 Walk requests
-----------------

A request that misses is merged into a walk of the same VA page and PASID
that has not been marked stale. A walk takes merges until its fill has been
installed or dropped, also after the fill has transferred, which is no later
than 25 cycles after the edge at which the fill transfers, or 50 cycles when
an invalidation is in progress (section 4.5) at some time in between. The
testbench does not check this bound. A
request that finds no such walk takes a free walk record, and a walk request
is sent on ``miss_data``. The block has 8 walk records; a miss that finds
none waits in its miss slot until one is free. At most one walk that is not
stale exists for a VA page and PASID.

.. table:: Walk request, ``miss_data``

   ======== ============ =================================================
   bits     name         meaning
   ======== ============ =================================================
   35:0     ``VPN``      VA page, ``va[47:12]``
   55:36    ``PASID``    PASID of the request
   58:56    ``WALK``     walk identifier, 0 to 7
   61:59    ``TYPE``     access type of the request that started the walk
   79:62    reserved     0
   ======== ============ =================================================

5.2 Fills
---------

The walker answers every walk request exactly once with a fill that carries
the walk's identifier. A fill describes the largest translation that the
walker found around the page, aligned as given.

.. table:: Fill, ``fill_data``

   ========= ============ =================================================
   bits      name         meaning
   ========= ============ =================================================
   2:0       ``WALK``     walk identifier
   38:3      ``VPN``      first VA page of the translation, aligned to its
                          size
   78:39     ``PPN``      first PA page of the translation, aligned alike
   98:79     ``PASID``    PASID of the walk
   100:99    ``SIZE``     0 4 KB, 1 2 MB, 2 1 GB, 3 a 4 KB page that
                          answers the walk's requests and is not installed
   108:101   ``RUN``      4 KB pages after the first in a contiguous run,
                          0 for a single page; 0 unless ``SIZE`` is 0
   111:109   ``PERM``     permissions, bits as ``reqP_type``
   115:112   ``ATTR``     memory attributes
   116       ``GLOBAL``   the translation is global
   120:117   ``FAULT``    0 for a valid translation, else the walker's fault
                          status
   127:121   reserved     0
   ========= ============ =================================================

The walker guarantees that the translation holds the walk's VA page and that
a run does not cross a 1 GB boundary, so every fill lies within the
1 GB-aligned region of its walk. Bits of ``VPN`` and ``PPN`` below the page
size are ignored. A fill whose walk identifier names no
walk that is waiting for a fill is accepted and dropped.

A fill is accepted when ``fill_ready`` is high, which never depends on
``rspP_ready``. It then answers every request merged into its walk and is
installed as follows, unless its ``FAULT`` is nonzero or the walk was marked
stale (section 6), in which case nothing is installed.

.. table:: Where a fill is installed

   ========================== ==============================================
   fill                       installed in
   ========================== ==============================================
   4 KB, ``RUN`` 0            page TLB, bank ``VPN[9]`` (VA bit 21), set
                              ``VPN[7:0]``, one of ways 0 to 2 by
                              pseudo-LRU; the way used last in the set is
                              never the victim
   2 MB                       page TLB, bank ``VPN[9]``, set ``VPN[17:10]``,
                              way 3
   4 KB with ``RUN`` > 0,     range TLB (section 5.3)
   or 1 GB
   ========================== ==============================================

A request accepted 25 cycles or more after the fill's transfer finds the
page TLB entry that the fill installs, and one accepted 28 cycles or more
after it finds the range entry that holds the fill, until a later fill
replaces the entry or an invalidation removes it. When an invalidation is
in progress (section 4.5) at some time between the transfer and the
acceptance, the figures are 50 cycles for the page TLB entry and 46 for the
range entry. The testbench does not check these bounds.

5.3 Range entries
-----------------

A fill for the range TLB covers VA pages ``VPN`` to ``VPN + RUN`` (or the
whole 1 GB page) at PA pages from ``PPN``. With ``GLOBAL`` set it is stored
with PASID 0. It is compared with every valid range entry of the same stored
PASID, permissions and attributes:

1. If it lies inside an entry with the same VA to PA offset, nothing is
   installed.
2. If it abuts an entry from above in both VA and PA (its first VA page
   follows the entry's last, and likewise in PA), that entry's limit grows.
   The change is made in the cycle that decides it, so a fill accepted in the
   next cycle already sees the new limit.
3. Otherwise, if it abuts an entry from below in both VA and PA, that entry's
   base moves down. When it abuts one entry from below and another from
   above, it merges into the lower entry (rule 2). The change is complete
   before the next fill is compared with the entries.
4. Otherwise it takes a new entry: an invalid one first, else the entry
   after the one allocated last, in index order, wrapping after the highest
   entry.

An entry whose base or physical base changes (rules 3 and 4) stops matching
from the cycle that decides the change until it has been rewritten. Lookups
in flight that would hit it may be answered as misses and then by a walk;
either outcome gives a valid translation. Entries may still
overlap after a software error; the lowest-numbered entry then wins.

6 Invalidations
===============

6.1 Fields
----------

An invalidation removes translations of one PASID, or of all, over an aligned
VA range. An invalidation of every PASID can keep the global entries.

.. table:: Invalidation, ``inv_data``

   ======== =============== ===============================================
   bits     name            meaning
   ======== =============== ===============================================
   35:0     ``VPN``         first VA page of the range, aligned to its size
   55:36    ``PASID``       PASID; 0 selects global entries
   61:56    ``SIZE``        the range covers ``2**SIZE`` pages; 36 or more
                            covers every VA
   62       ``ALL``         every PASID; ``PASID`` is not read
   63       ``KEEP_GLOBAL`` with ``ALL`` set, global entries are kept; not
                            read when ``ALL`` is 0
   ======== =============== ===============================================

A range or page entry matches when it overlaps the range and its stored PASID
passes the test below. A global entry is stored with PASID 0.

.. table:: PASID test of an entry

   ======= =============== ==============================================
   ``ALL`` ``KEEP_GLOBAL`` the entry matches when
   ======= =============== ==============================================
   0       0 or 1          its stored PASID equals ``PASID``
   1       0               always
   1       1               its stored PASID is not 0
   ======= =============== ==============================================

The same test decides for range entries, for a pending range entry write, for
page TLB entries in the sweep and for a page TLB fill written while the sweep
runs. Bit 63 was reserved in release 1.0, so a sender written for that
release drives 0 and sees no change.

A walk matches when its 1 GB-aligned region overlaps the range and its PASID
equals ``PASID``, or ``PASID`` is 0, or ``ALL`` is set. A walk of any PASID
may return a global translation, so an invalidation of global entries matches
walks of every PASID. A walk may equally return a translation that is not
global, so with ``ALL`` set every walk in the range matches, whatever
``KEEP_GLOBAL``.

6.2 Completion
--------------

The sender raises ``inv_valid`` with stable ``inv_data`` and holds both until
``inv_ready`` is high for one cycle; that transfer marks the invalidation as
complete. An invalidation is taken at the first edge at which ``inv_valid`` is
high while the core is up (from the edge at which ``reqP_ready`` rises after a
core reset) and no other invalidation runs. On taking it, the block

1. clears every matching range entry, and cancels a pending range entry
   write whose new range matches;
2. marks stale every matching walk; a stale walk takes no new merges and its
   fill is answered but not installed, and the fill held in the block is
   stale when its walk is;
3. clears every matching page TLB entry, set by set, in both banks.

It raises ``inv_ready`` only when every request accepted before its last
clearing write has left through the response pins, wherever it waited, and
every stale walk has been answered. From the completion edge on, no response
of either port carries a translation that the invalidation removed, whenever
its request was accepted, unless the walker returns the translation again. A
page TLB fill that matches the invalidation in progress may be left
uninstalled; its requests are still answered.

While ``rspP_ready`` and ``miss_ready`` are high and the walker answers, an
invalidation completes within 3,000 core cycles even when both ports stream
hits into one bank, and a fill waits at most 500 cycles for ``fill_ready``.
Invalidations are taken one at a time, and the next one is taken no earlier
than the second cycle after ``inv_ready``.

7 Register ring
===============

7.1 Flits
---------

The ring carries one flit per ``ring_clk`` cycle in each direction. Each node
registers ``ring_in`` and drives ``ring_out`` from a register, so a flit
passes a node in two cycles. A flit is addressed by its position on the ring:
a node serves a valid flit whose ``DONE`` is 0 and whose ``HOPS`` is 0, and
forwards any other valid flit with ``HOPS`` less one when ``DONE`` is 0, or
unchanged when ``DONE`` is 1. An invalid flit is forwarded unchanged.

.. table:: Ring flit

   ======== =========== ===================================================
   bits     name        meaning
   ======== =========== ===================================================
   23:0     ``DATA``    write data, or read data once served
   26:24    ``REG``     register index
   30:27    ``HOPS``    nodes to pass before the target
   31       ``DONE``    set by the node that served the flit
   32       ``WRITE``   1 write, 0 read
   33       ``VALID``   the flit is valid
   ======== =========== ===================================================

A served write keeps its data and a served read carries the register's value.
An access to an index with no register is served: a read returns 0 and a
write is ignored.

7.2 Registers
-------------

The registers are in the ring domain. The core domain holds a copy of
``CONTROL`` that follows the ring register within 4 ring cycles plus 8 core
cycles of the ring edge at which the write is served. Each request uses the
copy held when it is accepted.

.. table:: Registers

   ===== ============ ====== ========== =======================================
   index name         access reset      fields
   ===== ============ ====== ========== =======================================
   0     ``CONTROL``  RW     0x000003   bit 0 ``ENABLE`` (0 bypass), bit 1
                                        ``RANGE_EN`` (0 range entries do not
                                        match), other bits read 0
   1     ``ID``       RO     see right  bits 23:16 0x7B, bits 15:8 revision
                                        0x01, bits 4:0 ``RANGE_ENTRIES``
                                        (10 in this revision)
   2     ``STATUS``   RO     0          bit 0 ``CORE_UP``: the core domain is
                                        out of reset, has cleared its tables
                                        and holds the current configuration
   ===== ============ ====== ========== =======================================

The ring serves accesses while the core domain is in reset. ``STATUS`` reads
0 from 10 ring cycles after ``core_rst_n`` falls until ``reqP_ready`` rises,
and 1 from 12 ring cycles after ``reqP_ready`` rises, except that after a ring
reset alone a read presented in the first ring cycle after the ring domain
leaves reset returns 0, and one presented in a later cycle returns 1. A value
written to ``CONTROL`` during a core reset is taken by the core when it
leaves reset. After a core reset alone the ring domain sends every register
again and the request readys stay low until the core has taken them.

8 Cases in which requests meet
==============================

The outcome, or that the order is free, is given for every case in which
requests meet on one address or resource.

.. table:: Meeting cases

   ===================================== ======================================
   case                                  outcome
   ===================================== ======================================
   both ports, different banks           both looked up in the same cycle
   both ports, one bank                  one per cycle; a request that has
                                         waited goes first, then the other
                                         port; each waits at most two cycles
   both ports, one page, both miss       one walk; both answered by its fill,
                                         each port in its own arrival order
   miss while a walk for the page        merged into the walk, unless the walk
   waits                                 is stale; then a new walk
   miss on a page whose fill is being    a new walk may be sent; both fills
   installed                             are installed, and lookups see the
                                         lowest matching way
   fill against a lookup of the same     the lookup sees the entry either
   entry                                 before or after the write; the order
                                         is free, and both results are valid
   fill that changes a range entry's     lookups in flight that hit the entry
   base                                  become misses and are answered by a
                                         walk
   two fills for one range               the second lies inside, abuts, or
                                         allocates (section 5.3)
   4 KB and 2 MB entries for one page    the lowest way wins (4 KB ways)
   range and page entry for one page     the range entry wins
   overlapping range entries             the lowest-numbered entry wins
   invalidation against lookups          lookups accepted before its last
                                         clearing write leave before
                                         ``inv_ready``; lookups after it never
                                         see a removed entry
   invalidation against a walk           the walk is marked stale when it
                                         matches (section 6.1); its requests
                                         are answered from its fill before
                                         completion
   invalidation against a held fill or   the fill is not installed when its
   a pending range write                 walk is stale, and may be left
                                         uninstalled when it is a page TLB
                                         fill that matches (section 6.2); the
                                         pending write is cancelled when its
                                         new range matches
   writes against lookups on one bank    accepted lookups go first; a waiting
                                         write lowers ``reqP_ready`` until
                                         it has been made, and completes in
                                         bounded time
   fill answers against hits on one      accepted hits go first; a waiting
   port                                  answer lowers that port's
                                         ``reqP_ready``
   ``rspP_ready`` low                    responses wait in 8 words per port,
                                         then ``reqP_ready`` falls
   ``miss_ready`` low                    walks wait; the miss slots fill, then
                                         ``reqP_ready`` falls
   no fill arrives                       the missed requests wait; other
                                         requests go on while slots remain
   core reset mid-traffic                section 2.1
   ring reset mid-traffic                section 2.2
   ring access during a core reset       served; ``STATUS`` reads 0
   ===================================== ======================================
