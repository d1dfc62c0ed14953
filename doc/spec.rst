.. ----------------------------------------------------------------------------
.. spec.rst   specification of the I/O TLB
.. ----------------------------------------------------------------------------

=====================
I/O TLB specification
=====================

1 Design
========

The I/O TLB (level and top module ``iotlb``) is the range-and-page
translation cache of one PCIe host port of the DPU, in ASAP7 at 1.1 GHz. It
translates 48-bit DMA virtual addresses into 52-bit physical addresses for
two request ports. A page TLB of two banks of four ways holds 4 KB and 2 MB
pages in 16 SRAM macros. A range TLB of ``RANGE_ENTRIES`` entries in
flip-flops holds contiguous runs and 1 GB pages, with their physical bases in
two small SRAMs. Misses go to the IOMMU walker, and its fills come back on a
link of their own. Invalidations arrive on a third link, and configuration
travels on the chip's register ring in its own clock domain.

The block is implemented as one flat level. A partition boundary would cut
the fan-out of each port's VA and PASID to the range comparators and to the
SRAM address buses of both banks, which is the main timing risk, and a level
of this size routes in one piece. Two revisions of the level are delivered,
``iotlb-base`` and ``iotlb-eco`` (section 10).

What is seen at the ports and registers, and the outcome wherever requests
meet, is given in the document *I/O TLB interface*. This specification gives
the design behind it. Every figure that depends on the SRAM macros rests on
their typical-only views and is an estimate. Measured figures name the
testbench run or the run record that gave them.

The main figures of the block are listed below.

.. table:: Main figures

   ================================== ============================= ==================================
   item                               value                         basis
   ================================== ============================= ==================================
   core clock                         1.1 GHz (909 ps)              target
   ring clock                         250 MHz, asynchronous         target
   scan shift clock                   100 MHz                       target
   hits per cycle, ports in two banks 2                             target, ``test=workload``
   hits per cycle, ports in one bank  1                             target, ``test=same_bank``
   hit latency with no wait           5 cycles                      design
   hit latency bound                  7 cycles                      target
   full hit rate per port             up to 6 misses waiting        design, ``test=miss_dup``
   range entries                      10 (8 to 20 accepted)         parameter (section 7.1)
   synthesized cells                  47,473                        trial placement P5
   SRAM macros                        16 of 256x64, 2 of 32x46      design
   core area, L outline               36,388 um2                    floorplan of P5
   bounding box                       265.68 x 166.05 um            floorplan of P5
   static IR drop                     at most 3% per rail           target
   floorplan IR drop, macros only     1.68% VDD, 1.88% VSS          floorplan of P5 (estimate)
   SLVT cells                         at most 32%                   target
   ================================== ============================= ==================================

The runs P1 to P5 are those of the record *Run record: trial placements P1
to P5*.

2 Units
=======

The block has seven units and a top module that wires them. SRAMs, clock
gates and synchronizers sit behind the wrappers ``sram_256x64``,
``sram_32x46``, ``clock_gate``, ``sync_cell`` and ``reset_sync``. The units
are listed below with their modules.

.. table:: Units

   ================ ============== ==============================================
   unit             module         contents
   ================ ============== ==============================================
   request front    ``req_front``  pin register (R0) and lookup register (R1)
                                   per port, credit and epoch counters, bank
                                   arbiter, control of ``reqP_ready``
   page TLB bank    ``page_bank``  eight 256x64 SRAMs (tag and data of ways 0
   (two)                           to 3), pseudo-LRU bits, tag compare under the
                                   page-size mask, way select, bank result
                                   register, page write check, invalidation
                                   sweep, reset clearing sweep
   range TLB        ``range_tlb``  entries in flip-flops, lookup comparators
                                   and a priority encoder for each port, fill
                                   and invalidation comparators for each entry,
                                   merge decision, one 32x46 SRAM per port for
                                   page offset and attributes
   fill unit        ``fill_unit``  fill pins, held fill, fill classification,
                                   page TLB and range TLB write offers
   miss queue       ``miss_queue`` 12 miss slots per port, 8 walk records,
                                   duplicate merge, walker request pins, answers
                                   from fills, invalidation pins and engine
   response path    ``rsp_path``   page result register at the front, range or
                                   page choice, permission check, fault code,
                                   answer register, six-word response buffer
                                   and response register at the pins per port
   configuration    ``cfg_ring``,  ring node and registers in the ring domain,
                    ``cfg_core``   core side of the crossing
   top              ``iotlb``      wiring, reset synchronizers, gating of the
                                   outgoing readys and valids by reset
   ================ ============== ==============================================

3 Lookup pipeline
=================

3.1 Stages
----------

Every request passes through six stages of one core cycle each. Edge ``n`` is
the rising edge at which the request transfers into R0, and cycle ``k`` is the
cycle that follows edge ``k``. The R1 cycle in which the request wins its bank
is the grant cycle ``c``, which is ``n + 1`` when nothing delays it. The
stages are given below.

.. table:: Lookup stages

   ===== =========== ========== ===============================================
   stage cycle       place      work
   ===== =========== ========== ===============================================
   R0    n           west pins  pin register, one response word and one miss
                                slot reserved at acceptance
   R1    c           front      bank arbitration on ``va[21]``, range compare
                                of VA page and PASID against every entry, SRAM
                                index and enable driven to the bank's macros,
                                which capture them at the end of ``c``
   R2    c + 1       bank       tag and data read, tag compare, way select,
                                bank result register, range hit vector encoded
                                into the range SRAM address (captured at the
                                end of ``c + 1``)
   R3    c + 2       front      page result carried to the front register,
                                range SRAM read and PA addition
   R4    c + 3       front      range or page result chosen, permission check,
                                fault code, miss hand-off, credit return
   R5    c + 4       west pins  response register, loaded at the end of
                                ``c + 3``
   ===== =========== ========== ===============================================

A hit that waits for nothing raises ``rspP_valid`` after edge ``n + 5``. A
miss leaves R4 for its miss slot and is answered later from the walker's fill
(section 3.4). Misses are never replayed through the pipeline. A request that
has left R1 never stalls, because its response word and miss slot were
reserved when it was accepted. In bypass (``CONTROL.ENABLE`` 0) requests
take the same stages and nothing is looked up.

3.2 Hit latency
---------------

While ``rspP_ready`` is high a hit must raise ``rspP_valid`` no later than
after edge ``n + 7``. The grant may therefore come at most two cycles late
(``c`` at most ``n + 3``). Only another lookup can delay a grant, because
writes into the tables and answers from fills never delay an accepted request
(section 3.3).

The wait is counted from acceptance. A request that sits in R0 behind its
port's waiting R1 request is waiting too, and with both ports on one bank
each port is granted only every other cycle. ``reqP_ready`` high promises
that R0 is free at the next edge, and the front raises it only when at most
one accepted request of the port, counting the grant already decided for
the next cycle, would be ahead of the new one. A new request therefore waits
at most two cycles. With both ports streaming to one bank this admits each
port about every other cycle, which is the one lookup per cycle that the
bank serves. With the ports in different banks nothing waits and
``reqP_ready`` stays high.

3.3 Bank arbitration, writes and answers
----------------------------------------

Each bank serves one access per cycle, and every macro of the bank takes part
in it. An access is a lookup, a fill write, or a read or write of the
invalidation sweep. The bank arbiter follows these rules:

1. R1 requests of the two ports in different banks are granted together.
2. Of two R1 requests for one bank, the one that has already waited is
   granted. When neither has waited the order is free, and the bound of
   section 3.2 holds either way.
3. A fill write or a sweep access takes the bank only in a cycle in which no
   R1 request is granted to it. It never displaces an accepted lookup. Of
   these, the reset clearing sweep goes first, then the clearing writes of an
   invalidation, then page writes, then the sweep's reads.
4. A page write also waits in the cycle after a sweep read, while that read
   is compared, and a 4 KB page write waits while a lookup of its set is in
   R1 or R2 (section 3.6).
5. When such an access has waited two cycles, ``reqP_ready`` of both ports
   falls and stays low until the first cycle in which no lookup takes the
   bank, and the access is made in that cycle. A cycle without a lookup in
   which a 4 KB write waits for a lookup of its set neither counts as
   waiting nor ends the wait, so the readys stay low until the write is
   made, at most two cycles later, and lookups of one set cannot hold the
   write back.

Once ``reqP_ready`` has fallen, at most two accepted requests of each port
(in R0 and R1) can be ahead of the access. A page write is therefore made
within 14 cycles of being offered while no invalidation runs, and a sweep
access within about ten cycles, however the ports are loaded. An invalidation sweep under full traffic takes correspondingly
longer, but it ends in bounded time.

The two range SRAM copies are written together, at the end of a cycle in
which no lookup in R2 needs a range SRAM read. When a range SRAM write has
waited two cycles, ``range_tlb`` raises ``rt_hold`` and ``reqP_ready`` of both
ports falls in the same way.

An answer from a fill needs a response word that no accepted request has
been promised, and it takes one ahead of any new acceptance on its port. The
response path takes it into the port's answer register, and it enters the
response buffer in a later cycle. An R4 result goes straight to the response
register whenever that register is free, so an accepted hit is never queued
behind answers. When an answer
has waited two cycles for a word, ``reqP_ready`` of its port falls until it
has one. Accepted requests keep their timing in every one of these cases, so
the bound of section 3.2 holds under fills, invalidations and answers.

3.4 Credits
-----------

Each port has its own response words and miss slots, which are reserved when
a request is accepted. The credits are listed below.

.. table:: Credits per port

   ============== ===== =========== ==========================================
   credit         count reserved    returned
   ============== ===== =========== ==========================================
   response word  8     acceptance  at R4 for a miss, otherwise in the
                                    cycle after the response transfers at
                                    the pins
   miss slot      12    acceptance  at R4 for a hit or in bypass, otherwise
                                    when ``miss_queue`` hands the answer to
                                    the response path
   ============== ===== =========== ==========================================

A miss gives its response word back at R4 and needs a word again for its
answer. The answer takes the next free word ahead of a new acceptance on its
port. ``reqP_ready`` is low while the port has no free word or no free slot.

The word of a transfer is counted back one cycle late, so that
``rspP_ready`` drives only the response register and the buffer pop. A late
return only holds a credit longer. The epoch count below uses the same
delayed transfer, so ``old_epoch_empty`` rises one cycle after the last
old response has left.

The counts follow from the stage timing. At one hit per cycle a response word
is held from acceptance at edge ``n`` until it can be promised again for the
acceptance at edge ``n + 8``, so all eight words are in use and none is
spare. A miss slot is held from edge ``n`` until the acceptance at edge
``n + 6``, so six slots are in use at one hit per cycle. A port therefore
keeps one hit per cycle while up to six of its own misses wait
(``test=miss_dup`` measures one hit per cycle on each port with six misses of
each port waiting). With eight misses waiting, four slots remain and a port
of hits is accepted in four cycles of six (derived, not measured). Credits
are per port, so one port's misses never hold back the other port.

The plan kept the full hit rate with up to eight misses waiting, because it
reserved a slot when a request entered R1. The block reserves both credits
at acceptance instead. A request that is accepted must reach R4 without a
stall for the seven-cycle bound of section 3.2 to hold, and ``reqP_ready``
is a registered promise made a cycle before the acceptance, so the slot is
held two cycles longer than in the plan. The two cycles cost two waiting
misses, and the bound was kept.

Every accepted request also carries the current epoch bit of ``miss_queue``.
The front and the response path count the outstanding requests of each epoch
value, from acceptance to the transfer of the response, and report when none
of the old epoch remains (``old_epoch_empty``). Invalidation completion uses
this count (rule 5 of section 5).

3.5 Selection among matches
---------------------------

The page TLB bank of a request is ``va[21]``. Ways 0 to 2 hold 4 KB pages and
are indexed by ``va[19:12]``. Way 3 holds 2 MB pages and is indexed by
``va[29:22]``. A 4 KB way matches on the whole VA page, and way 3 on
``vpn[35:9]``. The rules for PASID and global entries are those of the
interface document, sections 4.1 and 6.1.

One lookup can match several entries, after a software error in the range
TLB or while an invalidation for a remapped region is on its way. Exactly one
translation is taken, in this fixed order:

1. a range hit, and of several the lowest-numbered entry,
2. otherwise a page hit, and of several the lowest way, so a 4 KB way wins
   over way 3.

The priority is applied to the select lines, which are made one-hot before
the data multiplexer, so the data of two matching ways or entries is never
combined. The reference model uses the same order.

3.6 Replacement
---------------

A 4 KB fill replaces among ways 0 to 2 by a pseudo-LRU bit pair per set, held
in flip-flops. Bit 1 set makes way 2 the victim, else bit 0 chooses way 1
(set) or way 0. The bits are updated as below.

.. table:: Pseudo-LRU update

   ============ ======= =======
   way used     bit 1   bit 0
   ============ ======= =======
   0            1       1
   1            1       0
   2            0       kept
   ============ ======= =======

A hit in ways 0 to 2 updates the bits of its set one cycle after the bank
result (at the end of R4), and a page write one cycle after the write, so
the set decode starts from registers. The victim is registered in the cycle
before the write. It applies to the set's bits the pending hit update, then
the hit in R3, then the pending write update. A 4 KB write waits while a
lookup of its set is in R1 or R2, whose hit is not known in time. The victim
is therefore the one that an immediate update by every earlier lookup and
write would give, and a way that a lookup read before the write is never
replaced by it. A 2 MB fill always goes to way 3 of its set, and way 3
leaves the bits unchanged. A core reset clears them.

The range TLB replaces the lowest-numbered invalid entry first. Otherwise
it replaces the entry named by an allocation pointer, which moves to one
past the last allocated entry, wrapping after the highest. This is the rule
of the message model. It is the least recently allocated entry only while no
invalid entry has been reused out of pointer order.

4 Memories
==========

4.1 Macros
----------

The macros are the kit's fakeram views. Their Liberty is typical only, so
their arcs carry a 10% derate and every figure that depends on them is an
estimate. The macros are listed below.

.. table:: SRAM macros

   =================== ============== ===== ================== ============= ==========
   macro               size (um)      count use                orientation   read (typ)
   =================== ============== ===== ================== ============= ==========
   ``fakeram_256x64``  16.72 x 42.00  16    tag and data, 4    R0 and MY in  218 ps
                                            ways x 2 banks     facing pairs
   ``fakeram_32x46``   6.08 x 11.20   2     range physical     R0            218 ps
                                            base, one per port
   =================== ============== ===== ================== ============= ==========

The macros have no bit mask, so every write is a whole word. Their signal
pins lie on M4 along one long side, and their supply pins are M4 stripes
across the whole width.

4.2 Word layouts
----------------

A page TLB tag word has the layout below.

.. table:: Tag word

   ====== =========== ==================================================
   bits   field       meaning
   ====== =========== ==================================================
   35:0   ``VPN``     VA page, bits 8:0 zero in way 3
   55:36  ``PASID``   stored PASID, 0 for a global entry
   56     ``SIZE``    1 for a 2 MB page
   57     ``GLOBAL``  the entry is global
   58     ``VALID``   the entry is valid
   63:59  reserved    0
   ====== =========== ==================================================

The split of an entry into a tag half, which names the virtual page and its
context, and a data half, which gives the physical page, protection and
storage attributes, follows the TLB entry organization of Shamani et al.,
*Integration issues of a run-time configurable memory management unit to a
RISC processor on FPGA*, section 4.1. Here the two halves sit in separate
macros, so the tag compare runs while the data word is read.

A page TLB data word has the layout below.

.. table:: Data word

   ====== =========== ==================================================
   bits   field       meaning
   ====== =========== ==================================================
   39:0   ``PPN``     PA page, bits 8:0 zero in way 3
   42:40  ``PERM``    permissions, bits as ``reqP_type``
   46:43  ``ATTR``    memory attributes
   63:47  reserved    0
   ====== =========== ==================================================

A range SRAM word is addressed by the entry index and has the layout below.
Both copies hold the same words.

.. table:: Range SRAM word

   ====== =========== ==================================================
   bits   field       meaning
   ====== =========== ==================================================
   39:0   ``OFFSET``  PA page of the entry's base less its VA page,
                      modulo 2\ :sup:`40`
   43:40  ``ATTR``    memory attributes
   45:44  reserved    0
   ====== =========== ==================================================

The lookup adds the request's VA page to ``OFFSET`` in R3, which gives the
PA page directly, so R2 holds no base multiplexer or subtractor.

Each range entry keeps the fields below in flip-flops, 140 bits an entry and
1,400 for 10 entries. The entry keeps its VA to PA page offset rather than
the PA page after its limit, because a fill abuts an entry in PA exactly
when it abuts it in VA with the same offset. The offset never changes after
allocation, because a merge keeps it. The global bit is a stored PASID of 0.

.. table:: Range entry flip-flops

   ============== ===== ================================================
   field          bits  meaning
   ============== ===== ================================================
   base           36    first VA page
   limit          36    last VA page
   PASID          20    stored PASID, 0 for a global entry
   valid          1     the entry matches lookups
   permissions    3     bits as ``reqP_type``
   attributes     4     memory attributes
   offset         40    PA page less VA page, modulo 2\ :sup:`40`
   ============== ===== ================================================

5 Ordering rules
================

The rules below are the block's protocol. The protocol models are written
against them, and the interface document gives their outcome at the ports.

1. **Merge.** A fill merges into a range entry only when stored PASID, global
   bit, permissions and attributes are equal and the fill abuts the entry in
   both VA and PA. A fill is decided from compares with the entries that
   were registered in the cycle before, so two range fills are decided at
   least two cycles apart. A merge that extends an entry upward changes only
   its limit, at the end of the cycle that decides it, so the compares of the
   next fill already see the new limit. A fill that abuts entries on both
   sides merges into the lower one.
2. **One translation.** A fill that lies inside a valid entry with the same
   PASID and the same VA to PA offset installs nothing and only answers its
   walk. Entries can still overlap after a software error, and a page can be
   held in a 4 KB way and in way 3 at once. Every lookup takes exactly one
   translation in the fixed order of section 3.5 (range first and the lowest
   entry, then the lowest way), applied to the select lines before the data
   multiplexer.
3. **Base change.** A change of an entry's base or physical base (an
   allocation, or a merge downward) clears the entry's valid bit and loads
   its new base, limit and PASID into the flip-flops, in the cycle that
   decides it. Both SRAM copies are then written in one cycle that no lookup
   needs (section 3.3), and the entry becomes valid with that write. A
   lookup whose range compare falls in the decision cycle or the cycle before
   it and that hits the entry is turned into a miss (masked in R2, squashed
   in R3). Until the write the entry is a pending range entry write, and no
   other range fill is decided, so the next fill sees the new entry.
4. **Walk merge.** A miss merges into a walk only while that walk waits for
   its fill and is not stale. A fill answers every request merged into its
   walk, through the response words, in arrival order per port.
5. **Invalidation.** An entry matches an invalidation when it overlaps the
   invalidation's VA range and passes its PASID test. With ``ALL`` clear the
   stored PASID must equal the invalidation's PASID, and ``KEEP_GLOBAL`` is
   not read. With ``ALL`` set the PASID field is not read, and every entry
   passes except a global one (stored PASID 0) when ``KEEP_GLOBAL`` is set.
   The one test serves range entries, the pending range entry write, the
   page TLB sweep and the page write check. An accepted invalidation does
   the following:

   a. It clears every matching range entry. It compares the whole new range
      of a pending range entry write with its own range, and on overlap with
      a matching PASID cancels the write, so the entry stays invalid. The
      compares are made in the ``inv_start`` cycle and registered, and the
      entries are cleared in the next cycle. No range fill is decided and no
      range SRAM write is made in either cycle.
   b. It drops every page write offered to a bank that matches it, from its
      start until that bank's sweep ends, even when the fill's walk is not
      stale. The requests of that walk are still answered.
   c. It marks stale every walk whose 1 GB-aligned region overlaps its range
      and whose PASID equals its own. An invalidation of PASID 0 or of
      ``ALL`` marks stale every overlapping walk, whatever the walk's PASID,
      because a walk can return a global translation. ``KEEP_GLOBAL`` does
      not narrow this, because a walk can also return a translation that is
      not global.
   d. The fill held in the fill unit still belongs to a walk that has not
      been answered, so it is stale exactly when its walk is.
   e. It clears every matching page TLB entry, set by set, in both banks.

   A stale walk takes no new merges, and its fill answers its requests but
   is not installed. The epoch bit flips after the last clearing write. The
   invalidation completes, and ``inv_ready`` is high for one cycle, only when
   every request accepted before that write has left through the response
   pins (``old_epoch_empty``), wherever it waited, and every stale walk has
   been answered.
6. **Fills never wait for responses.** ``fill_ready`` never depends on
   ``rspP_ready``. Answers wait in the miss slots, not in the fill path.
7. **Core reset.** During a core reset and its clearing sweep (256 cycles,
   both banks together) every core-domain ready is low. The walker must be
   reset with the core, because walk identifiers restart. The core's copy of
   the configuration returns to its defaults with the reset. The ring domain
   resends every register through the continuously refreshed handshake
   (section 6.4), so the core takes the programmed values with the first
   complete transfer after it leaves reset. ``reqP_ready`` stays low until
   the sweep has ended and that transfer has been taken.
8. **Ring reset.** A ring reset alone returns the registers to their
   defaults, and the core takes the defaults through the same handshake.
   Translations in flight finish with the values they were accepted with,
   and the core links do not stall.

6 Clocks, resets, scan and crossings
====================================

6.1 Clocks
----------

The block has two clock domains, asynchronous to each other. Their clocks are
listed below.

.. table:: Clocks

   ============ ========= ========== ============== ============= ==============
   clock        function  shift      setup          hold          pin
                period    period     uncertainty    uncertainty
   ============ ========= ========== ============== ============= ==============
   ``core_clk`` 909 ps    10 ns      30 ps          8 ps          west, centre
   ``ring_clk`` 4.0 ns    10 ns      100 ps         8 ps          north, west
                                                                  leg
   ============ ========= ========== ============== ============= ==============

The core clock tree is built from the west-centre pin. The clock pins of the
SRAMs are taken off the macro tree and hung on the register tree after clock
tree synthesis, so that bank registers and macros see one arrival. Clock
gates are ICG cells behind ``clock_gate``, one for each register bank of
eight or more flip-flops that loads under an enable (a range entry, a miss
slot, a walk record, a response word).

6.2 Resets
----------

Both domains use synchronous resets behind a reset synchronizer per domain,
because the kit's scan flip-flops have no asynchronous reset. The synchronizer
output asserts without a clock and is released on the second rising edge of
its clock after the reset port rises. The core synchronizer forces every
outgoing ready and valid (``reqP_ready``, ``fill_ready``, ``inv_ready``,
``rspP_valid``, ``miss_valid``) low at once, so none is high in the cycle in
which a reset starts, and the ring synchronizer likewise clears the valid
bit of ``ring_out``.

Each synchronizer has a third flip-flop, loaded from its second stage, that
drives only these gates, so the gates open one cycle after the domain leaves
reset. The gates thus stay off the buffer tree of the domain's synchronous
reset, which made ``inv_ready`` miss its budget in the first trial placement
(*Run record: trial placements P1 to P5*, section 2). The three flip-flops of
each synchronizer are the only ones with an asynchronous clear. What a reset
of each domain alone does is given below.

.. table:: Resets

   ================ ==========================================================
   reset            effect
   ================ ==========================================================
   ``core_rst_n``   Discards every translation in flight, every miss and
   alone            walk, the held fill and any invalidation in progress.
                    Empties both TLBs (the page TLB by a 256-cycle clearing
                    sweep). The core copy of the configuration returns to its
                    defaults and is refreshed from the ring domain. All core
                    readys stay low until the sweep has ended and the
                    configuration has been taken. The ring keeps serving, and
                    ``STATUS.CORE_UP`` reads 0 until the core is up.
   ``ring_rst_n``   Returns the ring registers to their defaults and drops
   alone            flits that arrive during the reset. ``ring_out`` carries
                    no valid flit. The core takes the defaults through the
                    handshake and its links go on without a stall.
   both             As the core reset, with the core taking the default
                    configuration.
   ================ ==========================================================

The walker must be reset with the core (rule 7). No port accepts a transfer
while the logic behind it is in reset.

6.3 Scan
--------

The block has full scan with 16 chains, kept within one domain each. Every
flip-flop is on a chain except the three flip-flops of each reset
synchronizer. The chains are listed below.

.. table:: Scan chains

   ======= ==================== ============ ==========================
   chains  ports                clock        flip-flops per chain
   ======= ==================== ============ ==========================
   0 to 14 ``scan_in[14:0]``,   ``core_clk`` at most 600, so at most
           ``scan_out[14:0]``                9,000 in the core domain
   15      ``scan_in[15]``,     ``ring_clk`` at most 600
           ``scan_out[15]``
   ======= ==================== ============ ==========================

The chains are stitched after placement by location, each running south to
north to its output on the north edge. In the placement of the current RTL
(timing-fix run tfix3, second pass) the core chains hold 583 or 584
flip-flops, 8,747 in all, and the ring chain 77. Trial placement P5 had
8,824 scan flip-flops in all and a longest chain of 583.

``scan_en`` is the shift enable of every scan flip-flop and the test enable
of every clock gate. ``test_mode`` makes each reset synchronizer pass its
reset port in place of its output, so the resets are controlled from the pins
during test. The modes are given below.

.. table:: Modes

   ======== ============ ============= ============ ============
   mode     ``scan_en``  ``test_mode`` ``core_clk`` ``ring_clk``
   ======== ============ ============= ============ ============
   func     0            0             909 ps       4.0 ns
   shift    1            1             10 ns        10 ns
   ======== ============ ============= ============ ============

6.4 Clock-domain crossings
--------------------------

Configuration crosses from the ring domain to the core by a two-phase request
and acknowledge handshake that runs continuously. The ring side loads the
crossing data register from its registers and toggles the request. The core
side sees the request change through a two-stage synchronizer, takes the held
data into its copy and toggles the acknowledge. When the ring side sees the
acknowledge through its own synchronizer it starts the next transfer at once.
The data therefore never changes while the core can take it, and the core
copy is refreshed every few ring cycles.

Because every transfer carries every register, a reset of either side alone
needs no trigger. During a core reset the core's acknowledge follows the
request, so the first value that the core takes after the reset comes from a
fresh transfer. During a ring reset the held data does not change, and the
first transfer after it carries the default values. By the RTL, a register
write reaches the core copy within about three ring cycles and four core
cycles of the ring edge that serves it, inside the bound of the interface
document, section 7.2 (derived from the RTL, not measured alone, though the
testbench checks the interface bound in ``test=ring_regs`` and
``test=ring_reset``). The crossings are listed below.

.. table:: Crossings

   ======================== ====== ====== ==================================
   signal                   from   to     scheme
   ======================== ====== ====== ==================================
   handshake request        ring   core   two-stage synchronizer
   handshake acknowledge    core   ring   two-stage synchronizer
   configuration data       ring   core   held data, taken on the
                                          synchronized request
   ``STATUS.CORE_UP``       core   ring   two-stage synchronizer
   ``core_rst_n``           pin    core   reset synchronizer
   ``ring_rst_n``           pin    ring   reset synchronizer
   ======================== ====== ====== ==================================

Each crossing path is bounded by a maximum delay of one core period (909 ps).
The held data then settles well before the synchronized request can take it.
``scan_en`` and ``test_mode`` are constant in each mode.

7 Floorplan
===========

7.1 Outline and area
--------------------

The outline is an L polygon. Its bounding box is W x H with W:H = 8:5. The
northeast notch, left for the IOMMU command and walker block, covers x from
2W/3 to W and y from 3H/5 to H. The core is inset 2.16 um (eight rows) from
every edge of the outline. Utilization is taken as standard cells, taps and
macros over the L core, at the floorplan of the scan-mapped netlist, and
starts at 52%.

The floorplan script sizes the box from the synthesized netlist. The macros
take 16 x 16.72 x 42.0 = 11,236 um2 and 2 x 6.08 x 11.2 = 136 um2, 11,372 um2
in all, and the taps are one every 25 um of row and one at each row end. With
an inset ``m`` the L core is (W - 2m)(H - 2m) - (W/3)(2H/5), and W = 1.6 H.
The height is then rounded to five rows (1.35 um), so that the notch's lower
edge lies on a row edge, and the width to 0.432 um. The outline of trial
placement P5 (7,191 um2 of cells) is listed below.

.. table:: Outline of trial placement P5

   ====================== ============================ =============
   region                 extent (um)                  size (um)
   ====================== ============================ =============
   bounding box           x 0 to 265.68, y 0 to 166.05 265.68 x 166.05
   notch                  x 177.12 to 265.68,          88.56 x 66.42
                          y 99.63 to 166.05
   L core                 inset 2.16 from the outline  36,388 um2
   foot core (under the   x 177.12 to 263.52,          86.4 x 95.3
   notch)                 y 2.16 to 97.47
   ====================== ============================ =============

Utilization is 51.5% at the floorplan and 53.0% after detailed placement
(P5). The timing-fix run tfix3 (second pass, 7,347 um2 of cells) kept the
same box and read 51.9% at the floorplan.

The foot must hold bank 0 (section 7.2), which sets a floor under the box.
The foot's core height 3H/5 - 4.32 um may not fall below the bank's 89.5 um,
so H may not fall below 156.4 um. The floorplan script stops when the foot
cannot hold the bank.

The planned size was about 51,000 cells. The first synthesis of the full RTL
at 10 range entries gave 50,933 cells and 8,716 flip-flops, and one entry
costs about 990 cells and 142 flip-flops (*Run record: range entry count
sizing*). ``RANGE_ENTRIES`` was set to 10 there, the count nearest the
planned cells that also keeps the core domain within 15 chains of 600
flip-flops. The RTL was then restructured for timing, and later syntheses
read 47,473 cells (P5) to 48,900 cells (tfix3, second pass), so the cell
count alone no longer points to 10. The count is now held by the scan chain
capacity. The core chains of tfix3 hold 8,747 flip-flops of the 9,000 that
15 chains take. An eleventh entry would bring them to about 8,890 and leave
about 110 flip-flops of room, and a twelfth would exceed 9,000. The entry
count stays at 10, within the accepted range of 8 to 20, and throughput does
not depend on it.

7.2 Banks
---------

Each bank is a block of two rows of four macros. In each row the tag and data
macros of one way face each other across an 8 um channel that holds that
way's compare logic. The data macro is placed MY (pins east) and the tag
macro R0 (pins west), so both have their pins toward the channel, and the two
pairs of a row meet back to back. Ways 0 and 1 form the south row and ways 2
and 3 the north row.

The block is 4 x 16.72 + 2 x 8 = 82.9 um wide and nominally 2 x 42.0 + 4 =
88 um high. Macro origins are kept on a 2.16 um grid in y (eight rows and 45
M4 tracks), so the macros' M4 pins stay on track in either orientation. The
row pitch is therefore rounded up from 46.0 to 47.52 um, and with the x
offsets rounded up to the 0.054 um site the placed block is 82.92 x 89.52 um,
7,423 um2.

Bank 0 is placed in the foot against its east edge and centred in its
height. Bank 1 stands against the north edge of the west leg, between the
north-west pins and a 25 um walker corridor along the notch's vertical edge.
In the P5 outline bank 0 covers x from 180.58 to 263.50 um and y from 4.32
to 93.84 um, and bank 1 x from 67.01 to 149.94 um and y from 73.44 to
162.96 um (computed from the floorplan script's placement rules).

7.3 Units and the walker corridor
---------------------------------

The request front, the range TLB, the range SRAMs and the response path fill
the strip of the west leg west of bank 1 (x below 67.0 um in the P5
outline), next to their pins. The two range SRAMs are placed R0, pins west toward the front,
at x = W/6, the port 0 copy at 0.3 H and the port 1 copy at 0.7 H.

The walker corridor runs from x 149.94 to 174.96 um and from the notch's
lower edge to the north edge of the core, about 1,660 um2 in the P5 outline.
The walker registers sit at its south end, near the inner corner of the L,
in both revisions. The global placement stage places the design freely and
then moves the 185 walker registers into the corridor's south 20 um (x 150.4
to 172.0 um, y 77.6 to 97.6 um), each keeping its rank in x and y, before
legalisation and repair. In the placement of run P25 all 185 lie in the
corridor (``make walker-check``) and the placed design's setup is -9.3 ps
against -11.3 ps without the move. The miss queue itself is not in the
corridor: its registers and those of the fill unit alone take 1,292.5 um2,
1.79 times the south end of the corridor (x 149.9 to 175.0 um, y 75.6 to
123.6 um) at the placer's density of 0.60 (run P24), so it stays where the
placer puts it, across the south half of the west leg. Outside
the two bank blocks the L core has about 21,540 um2 for the 7,191 um2 of
cells of P5.

After the walker registers, the stage moves each flop of the fill unit's
bank copies of the set index and page size (``held_set`` and
``held_way3``) to the mean position of the pins it drives, so that each
copy sits by its own bank's victim select. Placed freely, both copies lay
together 55 to 90 um from bank 0's victim registers in run N9.

7.4 Pins
--------

Pins on the west and east edges are on M4 and M6, and pins on the north and
south edges on M5 and M7. Consecutive pins alternate between the two layers
of their edge, and each pin is placed on a track of its layer. The pin
groups are given below.

.. table:: Pin edges

   ==================== ============================= ===== ============ ==========
   group                edge                          pins  layers       revision
   ==================== ============================= ===== ============ ==========
   request, response,   west                          314   M4, M6       both
   ``core_clk``,
   ``core_rst_n``
   test, ring,          north of the west leg, west   170   M5, M7       both
   ``ring_clk``,        of bank 1
   ``ring_rst_n``,
   invalidation
   walker miss and fill south of the west leg,        212   M5, M7       base
                        under the corridor
   walker miss and fill notch's vertical edge         212   M4, M6       ECO
   ==================== ============================= ===== ============ ==========

On the west edge port 0 (response, then request) takes the southern half
and port 1 (request, then response) the northern half, with ``core_clk`` and
``core_rst_n`` in the 4 um at the centre. That is one pin every 0.51 um in
the P5 outline. The north pins run from the west corner to bank 1 in the
order test, ring, invalidation, one every 0.37 um.

The walker pins follow the order of the walker's own pins, and in both
revisions the order runs toward the inner corner of the L. In the base
revision they are spread evenly from x = 0.4 X to X - 2.16 um on the south
edge, where X = 2W/3 is the x of the notch's vertical edge, one every
0.49 um in the P5 outline. In the ECO revision they are to be spread evenly
down the notch's vertical edge, from 2.16 um below the north edge to 2.16 um
above the notch's lower edge, one every 0.29 um. The ECO stage places them so (run E5). The document *I/O TLB
integration notes*, section 6, gives the order and the positions.

7.5 Distances and wire delay
----------------------------

Wire delay is estimated at about 0.4 ps per um of buffered wire. The main
distances, estimated from the planned outline before any placement, are
given below (Manhattan).

.. table:: Distances (estimates)

   ================================================== ============= ===========
   path                                               distance (um) wire (ps)
   ================================================== ============= ===========
   walker registers to base walker pins               95 to 190     38 to 76
   walker registers to ECO walker pins                15 to 75      6 to 30
   R1 registers to the farthest bank 1 macro pins     150           60
   R1 registers to the farthest bank 0 macro pins     230           92
   bank 0 result register to the R3 register          200           80
   ================================================== ============= ===========

The walker paths have about 330 ps out and 390 ps in (section 9.2), so either
pin position leaves them well inside their budget.

8 Power grid
============

8.1 Grid
--------

Signals route on M1 to M7, and M8 and M9 carry only the grid. M7 is shared
with thin grid straps. The layers of the grid are listed below.

.. table:: Grid layers

   ========== ============================================================
   layers     use
   ========== ============================================================
   M1, M2     standard-cell rails, 0.018 um on the 0.54 um row pitch
   M5, M6     straps over the logic, 5.4 um pitch (0.12 um and 0.288 um)
   M5         straps across each macro's M4 supply stripes
   M7         0.544 um straps every 20 um, joining M6 to M8
   M8, M9     1.6 um strap pairs every 5 um over the whole core
   ========== ============================================================

The plan made M8 and M9 twice as dense over the banks as over the logic.
Since those layers carry nothing else, the grid runs them at the pitch that
the banks need everywhere. M6 and M8 both run east-west, so without M7
straps they meet only through stacked vias from M5, and the grid generator
drops many of those where they would meet an M6 strap of the other net. The
thin M7 straps join them. The vias from M6 to M7 and from M8 to M9 use a
spread cut pitch (0.078 um and 0.114 um), because the stock via arrays break
the V6 and V8 spacing rules. Sign-off's DRC passes with it in both revisions of release 1.1 (S37 and
S37e).

The feed points are taken as the DPU's bumps, 16 um pads 50 um apart for each
rail on M9. Both rails share the columns from the west edge to 5 um short of
the east edge, and the VSS rows lie half a pitch north of the VDD rows. The
outline holds 20 VDD pads and 16 VSS pads. The document *I/O TLB integration
notes*, section 4, states this assumption.

8.2 IR budget
-------------

The static drop is limited to 3% per rail. The level is flat, so the whole 3%
belongs to it. The IR run on the floorplan takes the supply at 0.63 V, the
slow corner, where 3% is 18.9 mV. The sign-off analysis takes the limit as a
share of the supply of its own corner (21 mV at the typical 0.70 V), so the
floorplan run is the stricter of the two for the same currents.

Each 256x64 macro is taken at 3.5 mW and each 32x46 macro at 1 mW, 58 mW in
all. These powers are estimates, since the macro views are typical only. A
bank draws 28 mW in 82.9 x 88 um, about 3.8 W/mm2 and 44 mA at 0.63 V. The
cells' power comes from sign-off's power check, which simulates a workload
at the signed-off period: with these macro powers it reads 138.3 mW for the
block in both revisions of release 1.1 (S37 and S37e).

The grid is sized by an IR run on the floorplan with these macro powers,
before placement. When that run reads more than 2.5% (15.8 mV), the rows of a
bank are spread apart. ``analyze_power_grid`` in the installed build read
drops of volts, and node voltages below zero, on networks that its own
``write_pg_spice`` gives as millivolts. The grid stage therefore writes the
network with ``write_pg_spice`` and solves it with the project's own solver
(``flow/ir_solve.py``). The results are listed below (*Run record: trial
placements P1 to P5*, section 3).

.. table:: Floorplan IR drop, macros only

   ====================================== ========== ========== ===========
   grid                                   VDD        VSS        floorplan
   ====================================== ========== ========== ===========
   M5 to M8 stacked vias, no M7 straps    2.05%      not run    P2
   M7 straps, as built                    1.68%      1.88%      P2 to P5
                                          (10.6 mV)  (11.8 mV)
   ====================================== ========== ========== ===========

Both rails lie under 2.5%, so the bank rows keep their 5.5 um gap. The worst
node is the east column of bank 0. The figure counts the macros only and
rests on their estimated powers. The cells' share and the sign-off IR run
are still to come.

9 Timing budgets
================

9.1 Stage budget
----------------

The slow corner is SS at 0.63 V and 100 C, and hold is also checked at FF.
Cells and nets carry 5% OCV derates, and the typical-only macro arcs 10%. The
budget of one register to register stage is derived below.

.. table:: Stage budget

   =============================================== ========== ==========
   item                                            ps         basis
   =============================================== ========== ==========
   core period                                     909        target
   setup uncertainty                               -30        target
   scan flip-flop setup                            -25        estimate
   clock skew                                      -30        budget
   remainder                                       824
   OCV, 5% of the remainder                        -41        target
   remainder after OCV                             783
   clock to output (LVT flip-flop, SS)             -85        estimate
   logic and wire per stage                        about 700  estimate
   =============================================== ========== ==========

In R2 the macro read replaces the flip-flop's clock to output. It takes
218 ps in the typical view and 240 ps with the 10% derate, which leaves about
540 ps by the same arithmetic. The tag compare, way select and the wire to
the bank result register are held to about 500 ps, which keeps about 40 ps
as margin on the typical-only view (estimate). The range SRAM read in R3
leaves the same for the PA addition. At the end of R1 the macros' 50 ps
setup (55 ps derated) replaces the flip-flop setup, which leaves about
670 ps for arbitration, range compare and the wire to the far bank
(estimate).

At SS with ideal clocks and placement parasitics, setup read WNS -43.6 ps in
trial placement P5 and +0.1 ps (TNS 0) in the placement of the current RTL
(tfix3, second pass), where hold read -2.8 ps on a request input before the
clock tree. Paths through the macros rest on their typical-only views, so
these figures are estimates for those paths. No clock tree, route or
sign-off timing has been run.

9.2 Port budgets
----------------

A port budget is the delay that lies outside the block, counted from the mean
clock arrival at the registers. Inside, an input path gets
``(909 - B - 30 - 25 - 30) x 0.95`` and an output path gets
``(909 - B - 30 - 30) x 0.95 - 85``, with ``B`` the budget in ps. The
budgets and what they leave inside are listed below.

.. table:: Port budgets

   =========================== =========== ============ ============ =========
   ports                       budget      input path   output path  revision
                                           inside       inside
   =========================== =========== ============ ============ =========
   request and response        364 ps      437 ps       376 ps       base
                               (40%)
   request and response        455 ps      350 ps       290 ps       ECO
                               (50%)
   walker miss and fill        410 ps      393 ps       332 ps       both
   invalidation                455 ps      350 ps       290 ps       both
   ring                        2.0 ns      1,750 ps     1,690 ps     both
   test, shift mode            4.0 ns      5,550 ps     5,490 ps     both
                               (40%)
   =========================== =========== ============ ============ =========

The inside figures rest on the estimated setup and clock to output of
section 9.1. The ring uses its 4.0 ns period and 100 ps uncertainty, and the
test ports the 10 ns shift period. Every payload bit, valid and outgoing
ready has a register at its pin, so these paths hold only wire and buffers.
The outgoing readys and valids of the core also pass the AND gate of the
reset gating (section 6.2), driven from its own synchronizer flip-flop. The incoming readies ``rspP_ready`` and
``miss_ready`` drive the load enable of their output register and the pop of
their buffer directly, because a registered ready would send a word twice or
drop one. The registers of each port must lie within 30 ps of the mean clock
arrival.

9.3 Threshold voltages
----------------------

LVT cells are used freely, and SLVT cells are limited to 32% of the cells.

10 ECO revision
===============

The ECO revision serves the top-level change that moves the DMA engines
farther away. It starts from the routed base database with the clock tree,
SRAM placement and grid frozen. It adds or moves at most 3% of the
instances, about 1,520 of the 50,826 placed cells of P5, and the RTL does
not change.
The revised netlist must be proved equivalent to the RTL.

The revision must meet the 455 ps request and response budgets, and it moves
the walker pins from the south edge of the west leg to the notch's vertical
edge, in the same order. The walker registers stand in the corridor
(section 7.3) and the request and response registers at their pins in both
revisions. The ECO therefore needs new pin shapes, moved or added port
buffers, resized cells and a few moved gates, and no register moves under
the frozen clock tree. The buffers at each walker pin (the port buffer and
any hold buffers before it) move with the pin. The gates between
``miss_ready`` and the miss queue's clock gate move beside the gate, whose
enable is checked against the gate's early clock. The base's repeaters on
each walker output are removed and its gates move beside the register that
launches it. Its sign-off uses the same limits, a frozen table, and named
entries that tighten the ``req`` and ``rsp`` port budgets to 50%. On the
base of run N12, run E5 added or moved 0.89% of the instances (266 added,
423 moved, 107 removed, 46 resized), and its sign-off S37e passed with 0.96%
in sign-off's count.

11 Microarchitecture
====================

11.1 Structure
--------------

The top module ``iotlb`` instantiates one ``req_front``, two ``page_bank``,
one ``range_tlb``, one ``fill_unit``, one ``miss_queue``, one ``rsp_path``,
one ``cfg_ring`` and one ``cfg_core``, with the two reset synchronizers.
Every module takes ``clk``, ``rst_n`` (the synchronized reset of its domain)
and ``test_en`` (the top's ``scan_en``). Registers reset synchronously, and
data registers that need no reset have none. Per-port and per-bank signals
are packed arrays indexed by port or bank.

``req_front`` owns the request pins, the R0 and R1 registers, the credit and
epoch counters and every reason for ``reqP_ready`` to fall. It decides each
grant one cycle ahead, from the requests that R1 will hold, so the SRAM
address multiplexers and the ready start from flip-flops.

``page_bank`` owns its eight macros, its pseudo-LRU bits, the check of a page
write offer, the invalidation sweep (256 sets, all four tags compared per
set) and the reset clearing sweep. ``range_tlb`` owns both 32x46 macros.
``miss_queue`` owns the walker request pins and the invalidation pins,
``fill_unit`` the fill pins, and ``rsp_path`` the response pins.

Four smaller modules serve these units. They are ``lowest_one`` (a tree
priority encoder, used for the range hit vectors, merge candidates, free
entries and walks), ``less_than`` (a log-depth magnitude comparator, used
for every range compare), ``age_matrix`` (the arrival order of the miss
slots of a port) and ``miss_slots`` (the 12 miss slots of one port,
instantiated twice in ``miss_queue``).

``rsp_path`` keeps, for each port, the response register at the pins, a
six-word response buffer and an answer register, which together hold the
port's eight response words. An R4 result goes to the response register
whenever it is free, and otherwise enters the buffer. The response register
takes the oldest buffered word only in a cycle with no R4 result. An answer
is taken into the answer register at the ``ans_valid`` and ``ans_ready``
edge, and it enters the buffer in a later cycle, so the late answer fields
of the miss queue load one register only. The answer register also holds an
R4 result that finds the buffer full. ``rspP_ready`` drives only the load
enable of the response register and the buffer pop. Head and tail of the
buffer are one-hot, so no pointer decode sits behind ``rspP_ready``.

``page_bank`` gives its free cycles first to the reset clearing sweep, then
to invalidation clearing writes, then to page writes, then to sweep
reads. A sweep read is compared in the next cycle, and each set with a
matching way joins a queue of two clearing writes. Reads pause while that
queue could overflow, so a sweep without matches reads one set per cycle.
No page write is made while a read is compared or a clearing write is
queued, so a clearing write never reaches a way written after its read.

11.2 Lookup signals
-------------------

The range TLB takes each granted lookup in its grant cycle and returns the
result in R4. Its signals are listed below.

.. table:: Range TLB lookup

   ================= ===== ========= ======== ================================
   signal            bits  dir       cycle    meaning
   ================= ===== ========= ======== ================================
   ``lk_go``         2     in        c        port p's R1 request is granted
   ``lk_vpn``        2x36  in        c        VA page
   ``lk_pasid``      2x20  in        c        PASID
   ``lk_range_en``   2     in        c        ``CONTROL.RANGE_EN`` taken with
                                              the request
   ``rt_hit``        2     out       c + 3    range hit, squash applied
   ``rt_ppn``        2x40  out       c + 3    PA page for the request's page
   ``rt_perm``       2x3   out       c + 3    permissions
   ``rt_attr``       2x4   out       c + 3    attributes
   ``rt_hold``       1     out       any      a range SRAM write has waited
                                              two cycles
   ================= ===== ========= ======== ================================

11.3 Miss and answer signals
----------------------------

A lookup that misses is handed to the miss queue in R4, and answers come back
to the response path. The signals are listed below (``miss_queue`` is the
reference for the direction).

.. table:: Misses and answers

   ==================== ===== ==== ======== ====================================
   signal               bits  dir  cycle    meaning
   ==================== ===== ==== ======== ====================================
   ``mq_valid``         2     in   c + 3    the lookup missed, or its range hit
                                            was squashed and no way hit
   ``mq_vpn``           2x36  in   c + 3    VA page
   ``mq_pasid``         2x20  in   c + 3    PASID
   ``mq_offset``        2x12  in   c + 3    ``va[11:0]``
   ``mq_type``          2x3   in   c + 3    access type
   ``mq_tag``           2x9   in   c + 3    request tag
   ``mq_epoch``         2     in   c + 3    epoch bit of the request
   ``ans_valid``        2     out  any      an answer for port p is ready
   ``ans_pa``           2x52  out  any      physical address
   ``ans_perm``         2x3   out  any      permissions
   ``ans_fault``        2x8   out  any      fault code
   ``ans_tag``          2x9   out  any      request tag
   ``ans_epoch``        2     out  any      epoch bit of the request
   ``ans_ready``        2     in   any      the response path takes the answer
                                            at this edge
   ==================== ===== ==== ======== ====================================

Answers of one walk leave in arrival order per port. The miss queue needs no
admission check, because the credits of the front guarantee a free slot of
the port.

Waiting misses are matched against the walk records one slot at a time, in
an attach register that holds the port and a registered one-hot slot select.
A slot spends two cycles there. In the first its VA page and PASID, read
from the slot through the one-hot select with no decoder, are compared with
every queued or sent walk that is not stale, and the match vector is
registered. In the second the slot merges into the matching walk, or takes
the lowest free walk record, or stays unattached when none is free. A walk
answered or marked stale since the compare takes no merge. The next slot is
loaded only after the decision, so one slot is attached every two cycles and
a walk allocated for one slot is seen by the next. Two misses of one page and
PASID therefore never start two walks that are not stale. The ports take
turns when both have a waiting slot, and nothing is attached in the
``inv_start`` cycle.

The attach register may reach a slot only after its page's walk has been
handed its fill, or not at all while older slots of its port wait for a free
record. When the fill unit hands a walk its fill (``fa_valid``), the walk's
VA page and PASID are therefore compared with every slot of both ports that
has no walk, and each matching slot attaches to the walk at that edge. The
key's VA page comes from the fill unit's registers (``fa_vpn``): the fill
lies in its walk's 1 GB region, so the page is the fill's VPN bits 35:18
with the walk's own bits 17:0. The walk's PASID is selected from the walk
records by ``fa_merge_walk``, a copy of the fill unit's walk number that
drives nothing else, so that it is placed beside the walk records. A stale
walk takes no such merge, nor does a walk that the invalidation
started in that cycle marks stale. A slot merged in this way while it is in
the attach register is left as it is by the register's decision.

11.4 Invalidation signals
-------------------------

The miss queue runs each invalidation and drives the page banks' sweeps. The
range TLB takes the same ``inv_*`` signals, and the fill unit takes
``inv_start``, which holds its fill decision for that cycle. The signals are
listed below (``miss_queue`` is the reference for the direction).

.. table:: Invalidation and epoch

   ==================== ===== ==== ======================================
   signal               bits  dir  meaning
   ==================== ===== ==== ======================================
   ``epoch``            1     out  current epoch bit, flipped after the
                                   last clearing write
   ``old_epoch_empty``  1     in   no request of the other epoch value
                                   still waits for its response transfer
   ``inv_start``        1     out  one cycle, an invalidation starts
   ``inv_vpn``          36    out  first VA page, stable until completion
   ``inv_mask``         36    out  page number bits below ``SIZE``,
                                   for the range TLB
   ``inv_keep``         2x36  out  page number bits at or above
                                   ``SIZE``, one copy per bank
   ``inv_pasid``        20    out  PASID of the invalidation
   ``inv_all``          1     out  every PASID
   ``inv_keep_global``  1     out  with ``inv_all``, global entries do
                                   not match
   ``sweep_done``       2     in   per bank, low from the cycle after
                                   ``inv_start`` until its last clearing
                                   write is made, high otherwise
   ==================== ===== ==== ======================================

The size is decoded into the two masks as the invalidation is taken into
the pin register, in one register copy for each table, so that no register
bit drives the compares of all three tables.

``inv_start`` fans out to the range TLB, both page banks and the fill unit,
so it leaves a flip-flop that is set one cycle ahead. It is high in the cycle
after the invalidation is taken into the pin register, and an invalidation
held before ``core_up`` starts one cycle after ``core_up`` rises. In the
``inv_start`` cycle every matching walk is marked stale, the banks start
their sweeps, and the fill unit and the attach register stand still. The
range TLB compares its entries in that cycle and clears them in the next
(rule 5).

11.5 Page write signals
-----------------------

The fill unit offers page TLB writes to each bank and holds the offer stable
from its held fill until it is taken. The bank has no write register of its
own. In every cycle of an offer it registers the target way (way 3 for a
2 MB page, else the pseudo-LRU victim, with a one-hot copy for the SRAM
enables) and the compare with the invalidation in progress. From the second
cycle on the write is made in the first bank slot that no request, no
clearing write and no compare of a sweep read needs, and in which no lookup
of its set is in R1 or R2 (4 KB writes, section 3.6). ``pw_ready`` is high
in exactly that cycle, so
``pw_ready`` means that the words are written at this edge. ``pw_ready``
comes from flip-flops alone. The SRAM enables do not wait for ``pw_valid``,
which settles late. They rely on the fill unit withdrawing a checked offer
only in the ``inv_start`` cycle, when no write is made, and an assertion in
``page_bank`` fails the testbench if an offer is withdrawn in another cycle.
The signals are listed below (``fill_unit`` is the reference for the
direction).

.. table:: Page writes

   ============= ===== ==== ===============================================
   signal        bits  dir  meaning
   ============= ===== ==== ===============================================
   ``pw_valid``  2     out  per bank, a write is offered
   ``pw_way3``   2     out  1 for a 2 MB page into way 3, 0 for a 4 KB page
                            into the way chosen by the pseudo-LRU
   ``pw_set``    2x8   out  set
   ``pw_tag``    2x64  out  tag word
   ``pw_data``   2x64  out  data word
   ``pw_ready``  2     in   the bank writes the words, or drops them, at
                            this edge
   ============= ===== ==== ===============================================

A write that matches the invalidation in progress, compared from the
``inv_start`` cycle until the bank's sweep has finished, is taken and dropped
there, as rule 5 requires. A write made before ``inv_start`` precedes every
sweep read, so the sweep clears it if it matches. A write that does not
match is installed and stays, because it waits while a sweep read of the
bank is compared and while clearing writes are queued.

11.6 Range fill signals
-----------------------

The fill unit hands a run or a 1 GB page to the range TLB, which decides
merge, allocation or nothing in the cycle of the transfer. Each entry has its
own fill comparators and its own invalidation comparators, and the compares
are registered, so the decision cycle holds only the registered results,
priority encoders and the write select, and ``inv_start`` picks between the
two compares only in the last gate. The fill unit therefore offers a range
fill from the second cycle in which it is held, and ``rf_ready`` is also low
in the cycle after ``inv_start``, when the registers hold the invalidation
compare. The signals are
listed below (``fill_unit`` is the reference for the direction).

.. table:: Range fills

   ============== ===== ==== ===============================================
   signal         bits  dir  meaning
   ============== ===== ==== ===============================================
   ``rf_valid``   1     out  the held fill is a run or a 1 GB page to be
                             decided in this cycle
   ``rf_ready``   1     in   no range entry write is pending and no
                             invalidation starts in this cycle
   ``rf_first``   36    out  first VA page of the fill
   ``rf_last``    36    out  last VA page of the fill
   ``rf_before``  37    out  ``rf_first`` less one, bit 36 set when
                             ``rf_first`` is 0
   ``rf_after``   37    out  ``rf_last`` plus one
   ``rf_offset``  40    out  PA page of ``rf_first`` less ``rf_first``,
                             modulo 2\ :sup:`40`
   ``rf_pasid``   20    out  stored PASID, 0 for a global fill
   ``rf_perm``    3     out  permissions
   ``rf_attr``    4     out  attributes
   ============== ===== ==== ===============================================

11.7 Walk and answer hand-off
-----------------------------

The fill unit reads the state of the fill's walk from the miss queue and
hands the finished fill back, after which the miss queue answers the walk's
requests. The signals are listed below (``miss_queue`` is the reference for
the direction).

.. table:: Walk state and answers

   ================= ===== ==== ==============================================
   signal            bits  dir  meaning
   ================= ===== ==== ==============================================
   ``walk_waiting``  8     out  per walk, request sent and fill not yet taken
   ``walk_stale``    8     out  per walk, the walk is stale
   ``fq_walk``       3     in   walk of the fill in the fill pin register
   ``fq_walk_vpn``   18    out  VA page bits 17:0 of walk ``fq_walk``
   ``fa_valid``      1     in   the held fill is finished in this cycle, and
                                its walk turns to answering at the edge
   ``fa_walk``       3     in   walk of the finished fill
   ``fa_merge_walk`` 3     in   copy of ``fa_walk`` for the merge's PASID
                                select
   ``fa_vpn``        36    in   VA page of the walk, the merge key
   ``fa_ppn``        40    in   PA page for the walk's own VA page
   ``fa_perm``       3     in   permissions of the fill
   ``fa_status``     4     in   ``FAULT`` of the fill, 0 for a translation
   ================= ===== ==== ==============================================

11.8 Core start
---------------

The top drives ``core_up`` to the fill unit and the miss queue. It rises in
the cycle after both page banks have ended their clearing sweep and
``cfg_core`` holds a configuration taken from the ring domain, and it falls
only with a core reset. While it is low the fill unit keeps ``fill_ready``
low and the miss queue starts no invalidation. The top also forces every
outgoing ready and valid low with the gate flip-flop of the core reset
synchronizer (section 6.2).

11.9 Request ready
------------------

``reqP_ready`` leaves a register and is forced low by the core reset. The
reasons for it to fall are collected below.

.. table:: Reasons for reqP_ready low

   ======================================== ============ =====================
   reason                                   ports        section
   ======================================== ============ =====================
   core reset, clearing sweep, or no        both         6.2, rule 7
   configuration taken yet
   no free response word or miss slot       own          3.4
   more than one accepted request would be  own          3.2
   ahead of a new one
   a bank write or sweep access has waited  both         3.3
   two cycles
   a range SRAM write has waited two cycles both         3.3
   (``rt_hold``)
   an answer has waited two cycles          own          3.3
   ======================================== ============ =====================
