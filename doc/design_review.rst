.. ----------------------------------------------------------------------------
.. design_review.rst   review cases against the I/O TLB specification
.. ----------------------------------------------------------------------------

=====================
I/O TLB design review
=====================

1 Cases
=======

The specification was reviewed twice, each time by working concrete cases
through it against the statement of work. Every case below held against the
specification as it then stood, and the specification was fixed. Rows DR1
to DR11 come from the first review and rows R2-1 to R2-6 from the second.
Rows M1 to M4 are the cases that the protocol models found (document
*Protocol and pipeline models*, section 5), rows PD1 to PD3 record where
the block departs from the plan, and rows FE1 to FE5 come from the review
of release 1.1. Sections named in the decision column are
those of the document *I/O TLB specification*.

Severity is high for a wrong translation, a lost or repeated transfer, or a
hang, and medium for a missed target or budget. The last column names what
covers the case: a testbench run by its plusargs, a protocol model
(``make model``), or a run record by its title. A case with nothing run
against it says so.

.. list-table:: Review cases
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - decision
     - covered by
   * - DR1
     - ``rsp0_ready`` is registered at the pin. The block learns of a
       transfer a cycle late, so a word goes out twice or valid drops every
       other cycle. A registered ``miss_ready`` sends a walk twice.
     - high
     - ``rspP_ready`` and ``miss_ready`` drive the output register's load
       enable and the buffer pop directly. The word credit is counted back a
       cycle later, which only holds it longer (3.4, 9.2).
     - ``test=random +seed=1``, ``test=stress +seed=2`` (random readys),
       ``test=workload`` (two responses per cycle)
   * - DR2
     - 16 miss slots shared by both ports and held from R1 to R4. Misses
       waiting on port 0 slow admission on both ports, and a burst of them
       stops port 1's hits.
     - high
     - 12 slots and 8 words per port. A hit frees its slot at R4 and a miss
       its word (3.4).
     - ``test=miss_dup``
   * - DR3
     - A walk is checked against an invalidation on its own page only. A walk
       for 0x4000_2000 returns a run over 0x4000_0000 after an invalidation
       of 0x4000_0000 to 0x4000_0FFF has completed, and later hits return
       the old address. A held fill has the same gap.
     - high
     - Walks are matched on their 1 GB-aligned region, and the held fill is
       stale with its walk (rule 5).
     - ``test=inval``, message model
   * - DR4
     - Completion waits only for lookups present when the invalidation
       starts. A request that read the old entry before its clearing write,
       or a response held by ``rsp0_ready`` low, leaves after completion.
     - high
     - Completion waits for every request accepted before the last clearing
       write to leave the pins, by epoch count (rule 5, 3.4).
     - ``test=inval`` (responses held under back-pressure), pipeline model
   * - DR5
     - ``core_rst_n`` falls mid-cycle while ``req0_ready`` is high. The host
       counts tag T as accepted and the reset discards it.
     - medium
     - Every outgoing ready and valid is forced low without a clock by its
       domain's reset, through a synchronizer flip-flop of its own (6.2).
     - ``test=core_reset``, ``test=ring_reset``
   * - DR6
     - Two walks in one 1 GB page both allocate range entries. A lookup sees
       two hit bits, and an OR encoder reads entry 3 OR 9 = 11.
     - high
     - A fill inside an entry with the same offset installs nothing, a fill
       abutting both sides merges into the lower, and a priority encoder
       picks the lowest entry (rules 1 and 2).
     - ``test=fills``
   * - DR7
     - A merge ignores PASID, permissions and attributes. A read-only ring
       merges with an abutting read-write buffer, or a PASID 7 run merges
       into a PASID 5 entry.
     - high
     - Permissions and attributes are kept with each entry, and a merge
       needs them, PASID and global equal (rule 1).
     - ``test=fills``
   * - DR8
     - 28 mW in a bank of 83 x 88 um is about 3.8 W/mm2, and the drop there
       is estimated at about 6.5% with point sources.
     - high
     - Pad-sized feed points, M8 and M9 at the bank pitch over the whole
       core, thin M7 straps, an IR run at floorplan, bank rows spread above
       2.5% (8). The floorplan reads 1.68% VDD and 1.88% VSS for the macros
       alone (estimate).
     - *Run record: trial placements P1 to P5*, section 3, and *Run record:
       first routed design*, section 6. The sign-off IR of run S9 failed
       (3.12% VDD, 3.13% VSS) and that of S11 read 3.006% on VDD at the
       port 0 range SRAM. The grid of trial I7 (denser M8 and M9, straps
       over the range SRAMs) reads 1.27% VDD and 1.46% VSS at floorplan
       (*Run record: static IR trials I0 to I7*). Every pass since the
       fourth builds that grid; release 1.1 reads 1.71% on VDD and 1.92% on
       VSS in both revisions (sign-off S37 and S37e, *Run record: Release
       1.1: miss merging mend*, section 8). Closed.
   * - DR9
     - The stage budget is too generous. 909 ps less 30, 25 and 30 ps, 5%
       and 85 ps leaves about 700 ps, not 800, and a pin path at 455 ps
       leaves 290 ps out and 350 ps in, not 400.
     - medium
     - Budgets derived again (9.1, 9.2).
     - *Run record: trial placement at 909 ps*, *Run record: trial
       placements P1 to P5* (placed timing, ideal clocks) and *Run record:
       first routed design*, section 4. The routed timing of run S9 missed
       setup by 101.6 ps on the range TLB compare and hold by 19.3 ps at
       the request inputs; S11 missed by 26.8 ps and 5.4 ps (*Run record:
       second full pass*). Release 1.1 meets setup at SS by +37.7 ps
       in the base revision (sign-off S37) and +30.7 ps in the ECO revision
       (S37e), and hold at every corner (*Run record: Release 1.1: miss
       merging mend*, section 8). Closed.
   * - DR10
     - A base change holds R1 for three cycles, and writes can take a bank
       without bound, so a hit returns at cycle 8 or 9.
     - high
     - Valid cleared at the decision, the write made in a cycle that no
       lookup needs, hits compared in the decision cycle or the one before
       turned into misses, a waited request granted first (rule 3, 3.3).
     - pipeline model, ``test=fills``, ``test=model_cases``,
       ``test=random +seed=1``
   * - DR11
     - Walker registers are placed both at the pins and in the corridor.
       Moving 212 port registers 94 um under a frozen clock tree adds about
       35 ps to their clock.
     - medium
     - The walker registers stand in the south end of the corridor in both
       revisions; the ECO moves pins and port buffers only (7.3, 10).
       Holding them through global placement pulled the miss queue apart
       (run P12: the placed design lost 85 to 165 ps on the queue's own
       paths), and a placement region makes the global placer diverge
       (GPL-0305, GPL-0307). The global placement stage therefore places
       the design freely and then moves the 185 registers into the
       corridor, each keeping its rank in x and y, before legalisation and
       repair (run P25).
     - Run record *Walker pin trial W10*, sections 4 to 10. P25: ``make
       walker-check`` passes (0 of 185 outside) and the placed design reads
       -9.3 ps against -11.3 ps without the move. The repair after
       routing splits far loads for the one slew miss that the move brought
       (S25a, section 10). Release 1.1's base (run N12) signs off in S37
       with ``make walker-check`` passing, and its ECO revision (run E5)
       moves no register and signs off in S37e with 0.96% of the instances
       added or moved and the walker links at +36.5 ps in and +58.1 ps out
       at the notch pins (*Run record: Release 1.1: miss merging mend*,
       sections 6 to 8).
   * - R2-1
     - Both ports stream hits to bank 0, so every cycle has a request that
       has already waited. A write that has waited two cycles never gets the
       bank, an invalidation never completes, and a fill for bank 0 is never
       written.
     - high
     - Fixed. Writes and sweep accesses take free cycles, and after two
       cycles of waiting both ``reqP_ready`` fall until the accepted
       requests have drained and the bank is free (3.3).
     - ``test=same_bank`` (an invalidation and seven fills under both
       ports, each bank), ``test=model_cases``
   * - R2-2
     - Entry E maps pages 0x110 to 0x11F. A fill for 0x100 to 0x10F merges
       downward, E's valid clears and the write waits. An invalidation of
       page 0x118 matches neither E nor the held fill, and the write then
       restores 0x118 with its old address.
     - high
     - Fixed. An invalidation compares the whole new range of a pending
       range entry write and cancels it on overlap (rule 5).
     - ``test=inval``, ``test=model_cases``, message model
   * - R2-3
     - A walk of PASID 5 reads a global entry. Software invalidates the page
       with PASID 0. The walk is not marked, its fill installs the old global
       translation, and every PASID hits it after completion.
     - high
     - Fixed. An invalidation of PASID 0 or ``ALL`` marks every overlapping
       walk stale, whatever its PASID (rule 5).
     - ``test=inval``, ``test=model_cases``, message model
   * - R2-4
     - A page is held in way 0 at A and, before its invalidation arrives, a
       2 MB page at B is filled into way 3. A lookup matches both ways and an
       AND-OR select returns A OR B.
     - high
     - Fixed. Fixed priority, range first and the lowest entry, then the
       lowest way, applied to the select lines before the data multiplexer
       (3.5, rule 2).
     - ``test=fills`` (a page in a 4 KB way and in way 3)
   * - R2-5
     - Port 0 streams hits while eight misses wait on one walk. The fill's
       answers take response words ahead of new admissions, so the accepted
       request in R0 waits four cycles or more and returns after nine.
     - medium
     - Fixed. An answer takes only a word that no acceptance has been
       promised, and after two cycles of waiting the port's ``reqP_ready``
       falls. Accepted hits go to the response register ahead of answers
       (3.3).
     - ``test=miss_dup`` (one walk answers eight misses while both ports
       hit)
   * - R2-6
     - The registers are programmed over the ring and then ``core_rst_n``
       alone is asserted. The core copy returns to its defaults, nothing
       starts a handshake, and requests are translated with the defaults
       while a ring read shows the programmed values.
     - high
     - Fixed. The handshake is refreshed continuously, and ``reqP_ready``
       stays low until the core has taken a transfer (rule 7, 6.4).
     - ``test=core_reset``
   * - M1
     - A downward merge is decided after an invalidation has started, so the
       entry is invalid when the range is cleared. The pending write then
       installs the old translation of the invalidated page.
     - high
     - The range clear treats a pending write as a valid entry with its
       whole new range and cancels it on overlap (rule 5).
     - message model, ``test=model_cases``, ``test=inval``
   * - M2
     - A range lookup whose compare falls in the cycle of a downward merge
       decision still sees the entry valid and reads the SRAM being
       rewritten.
     - high
     - Lookups compared in the decision cycle or the cycle before are turned
       into misses (rule 3).
     - pipeline model, ``test=model_cases``
   * - M3
     - A fill or clearing write waits for its bank or range slot with no
       stated bound.
     - medium
     - Bounded by lowering both ``reqP_ready`` after two cycles of waiting.
       The pipeline model needs a bound of five cycles, which the RTL does
       not meet, because its hold and ready are both registered and a range
       write waits for R2 and for an invalidation start. The RTL's ready low
       time of at most 10 consecutive cycles is derived in the document
       *I/O TLB interface*, section 4.4. The pipeline model has not been
       rerun with the RTL's timing.
     - bound on ``reqP_ready`` low time, checked by the testbench in every
       run; ``test=model_cases`` reaches 7 behind a clearing write and 10
       behind a range write
   * - M4
     - After ``rspP_ready`` has been low, words still queued at acceptance
       delay a new hit past seven cycles although the ready is high from its
       acceptance.
     - medium
     - The seven-cycle bound applies when ``rspP_ready`` has been high since
       edge ``n - 12``, with one cycle more for each word still waiting
       (document *I/O TLB interface*, section 4.3).
     - every run (latency check of the testbench), ``test=miss_dup``
   * - PD1
     - The plan keeps the full hit rate on a port with up to eight misses
       waiting. Slots are reserved at acceptance, two cycles before R1, so a
       hit holds its slot six cycles and only six remain for misses.
     - medium
     - Kept as built, since reserving at R1 would let an accepted request
       stall and break the seven-cycle bound. Full rate holds with up to six
       misses waiting (3.4).
     - ``test=miss_dup`` (one hit per cycle on each port with six misses of
       each waiting)
   * - PD2
     - The plan has 16 range entries. At 16 the core domain would not fit
       15 scan chains of 600 flip-flops.
     - medium
     - ``RANGE_ENTRIES`` is 10, within the accepted 8 to 20, held by the
       scan chain capacity (7.1).
     - *Run record: range entry count sizing*, *Run record: trial
       placements P1 to P5*
   * - PD3
     - The plan puts the miss queue and the walker registers in the 25 um
       corridor near the inner corner. The registers of the miss queue
       (3,124) and fill unit (422) alone take 1,292.5 um2, 2,154.2 um2 at
       the global placer's density of 0.60, against the corridor's
       1,201.1 um2 (x 149.9 to 175.0 um, y 75.6 to 123.6 um).
     - medium
     - The walker registers stand in the corridor (row DR11, run P25); the
       miss queue stays where the placer puts it, its registers across the
       south half of the west leg (their median at x 52 um, y 22 um in
       P24), and only the wires into and out of the walker registers cross
       to the corridor.
     - Run P24 (``make register-area`` on the global placement of commit
       76626b1), *Run record: walker pin trial W10*, sections 8 to 10
   * - FE1
     - ``KEEP_GLOBAL`` added at each use of the PASID test. An invalidation
       with ``ALL`` 1, ``KEEP_GLOBAL`` 1 and a PASID field of 0 still clears
       the global entries through the equal-PASID term if only the ``ALL``
       term is gated. The page TLB's match also serves the page write check,
       so a change that leaves the check out drops a global fill written
       during the sweep.
     - high
     - One PASID test, ``ALL ? !(KEEP_GLOBAL && stored == 0) : stored ==
       PASID``, for range entries, the pending range entry write, the page
       sweep and the page write check (rule 5). Walks are marked stale as
       before, every walk in the range when ``ALL`` is set (document *I/O
       TLB interface*, section 6.1).
     - ``test=inval +then=keep_global`` (test ``keep_global``: every
       ``ALL``, ``KEEP_GLOBAL`` and PASID field against global and private
       4 KB, 2 MB, run and 1 GB entries, a pending range write, page fills
       around the raise, walks held over the start and walks sent during the
       sweep, under traffic, then a core reset during such an
       invalidation); message model, run KG1 (*Run record: protocol model
       rerun*, section 5); function sign-off run fn-kg
   * - FE2
     - The ``KEEP_GLOBAL`` register on the wrong clock. A bit on another
       leaf loads every cycle and fails equivalence, and one placed beside
       the loads hangs a 100 to 200 um leaf wire on the frozen tree.
     - high
     - The register is clocked from the invalidation word's clock gate with
       bits 0 to 62. In the functional ECO of the earlier 1.1 candidate it
       stood beside ``inv_word[62]`` on that register's leaf. Release 1.1 is
       now built anew, so the flow places, clocks and stitches it like every
       other register.
     - *Release 1.1*, sections 3 to 5 (sign-off S32 of run F5: equiv,
       frozen with the one exception, clocks, electrical); *Release 1.1:
       miss merging mend*, section 8 (sign-off S37 of release 1.1's base:
       equiv, rtl, clocks, electrical)
   * - FE3
     - One checkout cannot hold both the 1.0 start and the 1.1 RTL. With
       rtl/ at 1.1 the base would be built again from the new RTL, and with
       rtl/ at 1.0 the bench, the rtl check and the ECO revision would stay
       at 1.0.
     - high
     - rtl/ holds 1.1, and the 1.1 layout is built from it by the flow, so
       one checkout holds one RTL. The rules that rebuilt the 1.0 start
       and patched it (``mk/release_1_1/``) run at commit d681989.
     - *Release 1.1: page TLB mends and build*, section 2; *Release 1.1*,
       section 2 (start sign-off S29 at d681989)
   * - FE4
     - The rebuilt start is not the delivered 1.0, and the grown scan chain
       changes the chip's scan patterns.
     - medium
     - The new build gives every chain a new order, which the integration
       notes state (section 8). Release 1.1's views are not compared with
       1.0's; ``make handoff-revision`` checks each revision's pin order
       against the integration notes, section 6 (runs N13 and E6).
     - *Release 1.1: miss merging mend*, section 9; integration notes,
       sections 8 and 9; ``make scan-sim`` (16 chains of the stitched
       netlist shift)
   * - FE5
     - The release run may not end within six hours, with the start, two
       ECO stages and two sign-offs in series.
     - medium
     - Release 1.1 is built anew, so the release run holds the flow, the
       ECO stage and the two sign-offs side by side, as in release 1.0
       (16,377 s in run S28).
     - *Release 1.1: miss merging mend*, sections 6 and 7 (stage times of
       runs N11, N12 and E5); the release run is not made yet

2 Surviving mutant
==================

The mutants check of the function sign-off keeps one survivor, control
mutant 100 (numbered 101 on the RTL before the miss merging mend). It is
listed in the sign-off run S9 (*Run record: first routed design*, section
6) and survives again on the current RTL. The check's own
proof found no difference within 8 time frames and did not decide, so the
mutant stays a survivor of that check. It has since been proven
unobservable at the outputs of the miss queue and fill unit, by the proofs
below.

Both proofs run on ``miss_queue`` and ``fill_unit`` connected as in
``iotlb``, with one clock, one reset, ``core_up`` and the scan enable
shared. Every other input of the two units is left free, so the rest of
the block, the walker and the SRAM contents are over-approximated. The scan
enable is held low, because it opens every clock gate and the RTL leaves
shift mode to the scan chains inserted later. The clock gates are the
behavioural model of the testbench, which Yosys turns into load enables
(``formalff -declockgate``). Both proofs are k-induction in SymbiYosys with
``smtbmc`` and Yices, at depth 2, and both returned PASS. They are stated in
the following table.

.. list-table:: Proofs of mutant 100
   :header-rows: 1
   :widths: 14 44 28 14

   * - proof
     - what is proven
     - assumptions
     - run time
   * - walk facts
     - After any reset, ``fa_valid`` is high only for a walk record in
       the sent state, and the walk request register loads only while the
       record at the head of the send queue is queued. Auxiliary
       invariants: the send queue holds at most 8 distinct queued records
       between head and tail, and the record in the walk request register
       is queued and not in the queue.
     - none beyond the level; resets in mid-traffic are included, and
       registers without a reset start at any value
     - 417 s
   * - miter
     - A copy with mutant 100 applied, driven by the same inputs, gives
       equal values on every output of both units in every cycle after
       reset. Every register of the two copies is equal, except the
       mutated ``access`` field, which is equal while its record is queued.
     - reset in the first cycle; both copies start in one state, with the
       registers that have no reset at zero
     - 1,078 s

The miter does not cover other power-up values of the registers without a
reset, because with free values the two copies form an equivalence problem
that the solver did not finish in 15 minutes. The walk facts, which do
cover them, are the reason the mutated field is never read after a fill.
Neither proof covers shift mode. Since the outputs of both units are equal
for every input sequence, the rest of the block sees no difference. The
proofs run with ``make mutant-proof`` in about 25 minutes, one after the
other, on the RTL of commit 7725681 beside a flow run. ``make mutant-proof-fails`` runs
them on broken copies and passes only on FAIL: the fill unit answering a
fill of a walk that was not sent fails the walk facts at step 4, and
the failing case 109 fails the miter at step 13, in 32 s together.

.. list-table:: Surviving mutant
   :header-rows: 1
   :widths: 8 30 46 16

   * - mutant
     - change
     - why no port observes it
     - covered by
   * - 100
     - ``miss_queue`` line 528, walk record 1: ``allocate_here`` stuck at 1
       as the condition that loads the ``access`` field. The field then
       also loads the attach register's type when the record takes its
       fill.
     - The record's fields are clocked by a gate that opens only for
       ``allocate_here`` or ``fill_here``, so the mutant changes ``access``
       only at a fill. ``access`` is read in one place, the walk request
       register, and only while the record is queued. A fill reaches only
       a sent record. After the fill the record answers, is freed, and is
       queued again only by a new allocation, which loads ``access`` in
       the RTL and in the mutant alike.
     - ``make mutant-proof`` (walk facts and miter, PASS);
       the failing case 109 (the same line stuck at 0 in walk record 4,
       drawn as mutant 109 by an earlier mutants check) fails the miter
