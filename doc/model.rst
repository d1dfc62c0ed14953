.. ----------------------------------------------------------------------------
.. model.rst   Murphi models of the miss, fill and lookup protocol
.. ----------------------------------------------------------------------------

=============================
Protocol and pipeline models
=============================

1 Models
========

The ordering rules of the unit (misses, duplicate merges, fills into the page
and range TLBs, invalidations and the lookup pipeline that reads and writes
those tables) are checked in two Murphi models, written before the RTL of the
fill unit, miss queue and range TLB. The message model (``model/messages.m``)
treats every transfer as one atomic step and checks the protocol. The pipeline
model (``model/pipeline.m``) steps the lookup pipeline one clock at a time and
checks its bounds and the hazards between lookups and table writes.

Both run under ``make model``, which translates each model with rumur (four
verifier threads), compiles the C with ``gcc -O2 -mcx16`` into
``build/model/`` and runs it. The target fails when a verifier exits with an
error or its log lacks the line ``No error found``. It is not part of CI.

The models are cut to the smallest size at which requests collide. Fields
that a state does not use are undefined, so that idle records do not multiply
the states.

2 Message model
===============

2.1 Contents
------------

The model holds the page table, the software that changes it, the request
ports with their response words and miss slots, the walk records, the walker,
the fill unit, the range TLB, the 4 KB ways of the page TLB and the
invalidation engine. A translation is a physical offset and a global bit, and
a page maps to its VA page number plus the offset, so that two pages abut in
PA exactly when they share the offset.

A request is accepted into the lowest free slot, which holds its response word
and miss slot. Acceptance, lookup and the response of a hit are one step. The
lookup tries the range entry, then the 4 KB ways. A miss merges into a walk of
the same page that still waits for its fill and is not stale, else it starts a
walk on a free record, else it waits in its miss slot and asks again. The
walker reads the page table once per walk, in a step of its own, and returns a
4 KB page, a one-page run, or a run that covers the whole 1 GB-aligned region
when every page of the region shares one translation. The fill unit holds one
fill, decides it, writes it and answers every request of its walk, oldest
first on each port, into the reserved response words.

Range decisions follow the specification: a fill inside a valid entry with
the same translation installs nothing, an upward merge changes the limit in
the deciding step, and a downward merge or an allocation clears the entry's
valid bit when it is decided and writes the new entry in a later step.

Software changes one page to the other offset and then raises an
invalidation that removes the old translation. It changes nothing more until
``inv_ready``. The invalidation is one of three forms: the page under the
PASID that the old translation was stored with (0 for a global page); the
same with ``KEEP_GLOBAL`` set, on the global page only, where a bit read when
``ALL`` is clear would keep a stale entry; and ``ALL`` over every VA, with or
without ``KEEP_GLOBAL``, the latter only on the private page. With ``ALL``
set the PASID field is left undefined, since the block does not read it.

The engine starts (marking walks and the held fill stale), clears the range
entry, clears the 4 KB ways, marks every request in the unit as admitted
before the last clearing write, and completes once every such request has
left and every stale walk has been answered. One PASID test serves the range
entry, the pending range write and the 4 KB ways. With ``ALL`` clear the
stored PASID must equal the invalidation's, and with ``ALL`` set every entry
matches except a global one under ``KEEP_GLOBAL``. Walks are marked stale
under the walk rule of the interface document, which ``KEEP_GLOBAL`` does not
narrow.

2.2 Sizes
---------

The sizes of the checked model are listed below.

=========================  ===========  =======================================
Item                       Size         Note
=========================  ===========  =======================================
Request ports              1            port 1 left out, see 2.3
Slots on the port          2            one response word and one miss slot
Walk records               2
Range entries              1
VA pages                   3            pages 0 and 1 in region 0, page 2 in
                                        region 1
Region (1 GB-aligned)      2 pages
PASIDs                     0 and 1      requests carry 1, region 1 is global
Physical offsets           2
Pages software changes     1 and 2      one private, one global
Invalidation forms         3 per page   see 2.1
=========================  ===========  =======================================

2.3 Left out
------------

The uncut model (two ports, four pages, two range entries, a separate miss
hand-off and walker link) was stopped after ten minutes and 61 million states
without an error and without finishing. The following were cut to bring the
run under five minutes:

* Port 1. Duplicate merges and the answer order are per slot and per port, so
  the second port adds states but no new case to the rules checked here.
* The second range entry, so allocation over a valid entry is reached only
  for the one entry. Overlapping entries and the priority encoder are not
  checked.
* The 2 MB way. Its install and clearing follow the 4 KB path.
* Page table changes of pages 0 and 3, changes of the global bit, and more
  than one open invalidation.
* The response words of hits, which leave in their lookup step. Fill answers
  still wait in the response words.
* Permissions, attributes and faults. A translation here is its offset and
  global bit only.
* The ring, resets and configuration.
* Invalidations with ``ALL`` set over less than every VA, ranges of several
  pages without ``ALL``, and ``ALL`` with ``KEEP_GLOBAL`` on the global page,
  which would leave the old translation in place.
* The page write check. A fill is decided in one step and the 4 KB ways are
  cleared in one step, so no page write falls inside a sweep.
* Whether a kept entry survives. The checks below find a stale translation
  but not an entry cleared that should have stayed, so a block that ignored
  ``KEEP_GLOBAL`` would pass here. The testbench test ``keep_global``
  (run ``test=inval +then=keep_global``) checks what is kept.

2.4 Checks
----------

The checks and how each is stated in the model are listed below.

===============  ==============================================================
Check            Statement
===============  ==============================================================
Data             Every response, when it leaves, gives the current translation
                 of its page or the one removed by the open invalidation.
Data             While no invalidation is open, every valid range entry and
                 4 KB entry agrees with the page table.
Ownership        A waiting request points to a live walk, the walker holds
                 exactly the sent walks, the fill unit owns the one filled
                 walk, a pending range write owns an invalid entry, each live
                 slot is in the arrival queue once and in the response queue
                 exactly when answered, and at most one walk per page takes
                 merges.
Order            Fill answers on a port are written in arrival order.
Messages         A fill for a walk that does not wait for one, a walk sent on
                 an identifier still in use at the walker, a response word
                 without an answer and ``inv_ready`` without an invalidation
                 are errors.
Deadlock         Open work always has a step of its own, waiting on nothing
                 but the response ready. The verifier's own deadlock check is
                 also on.
===============  ==============================================================

The rumur liveness property (every state reaches an idle state) was tried
first and dropped. On a 32 million state version of the model its proof was
stopped when its rate showed more than an hour to go. The deadlock check above
finds a stuck state but not a livelock.

3 Pipeline model
================

3.1 Contents
------------

One rule is one clock edge. Its parameters are the inputs of that cycle: a
request on each port, ``rsp0_ready`` and one event from the fill or
invalidation links. Each port has the R0 skid buffer of two entries, the
registered ``reqP_ready``, the registers of R1 to R4, its response words (R5
at the head) and counts of waiting misses and pending fill answers. The page
TLB is abstract: a request is declared a page hit or a miss in bank 0 or 1.
The range TLB is one entry with a valid bit and a version number in its flops
and in its SRAM copies.

The cycle follows the specification's decisions:

* ``reqP_ready`` is registered and is high only when one response word, one
  miss slot and one skid entry are free for the next request.
* Bank arbitration serves the older skid head first, and the other port on a
  tie, alternating.
* A fill or clearing write takes its bank, or for the range entry both ports'
  R1 slot, only in a cycle in which no skid head needs it. After it has waited
  two cycles both readys are low from the next cycle until it is done.
* A range fill write updates flops and SRAM in one slot, and the lookups doing
  R2 or R3 work in that cycle that hit the entry become misses.
* A fill answer is written only in a cycle in which R4 writes no hit, and only
  into a word beyond the one held back for ``reqP_ready``. While one waits,
  that port's ready is low.
* An invalidation marks every lookup and word in flight as possibly stale,
  clears bank 0, bank 1 and the range entry in turn, marks everything in
  flight at the last clearing write as early, and completes when nothing
  early is left.

Register ``stage[k]`` of the model holds the lookup that does the work of
stage R(k+1) in the current cycle. A hit therefore writes its response word
five edges after its R1 cycle, which matches the five-cycle hit latency of the
specification.

3.2 Sizes
---------

The sizes of the checked model are listed below.

=========================  ===========  =======================================
Item                       Size         Note
=========================  ===========  =======================================
Skid entries               2 per port
Response words, port 0     2            R5 included
Miss slots, port 0         2
Credits, port 1            8            never bind
Banks                      2
Range entries              1
Write wait bound           5 cycles     ``WRITE_LIMIT``, see 4
=========================  ===========  =======================================

Port 0 sends page hits to either bank, misses to bank 0 and range lookups to
bank 0, and its response ready is free. Port 1 sends page hits to bank 0 only
and is always ready. Fills answer every waiting miss of port 0 and write bank
0 or the range entry.

3.3 Left out
------------

With six response words and five miss slots on both ports the model did not
finish within five minutes, so the credits of port 0 were cut to two and port
1 was reduced to hits on bank 0. The following are not checked:

* Full-rate streaming on port 0. Port 0 reaches at most two requests in
  flight, so the case in which both ports stream to one bank is covered only
  by port 1 streaming against port 0 bursts.
* Misses, range lookups and response back-pressure on port 1.
* Fill writes to bank 1.
* A response buffer holding words at acceptance with ``rspP_ready`` high
  afterwards (see 5.4).
* Progress of misses and fill answers. The rumur liveness property was
  dropped for its run time. Writes and skid waits are bounded by assertions.
* Page TLB contents, the way select and the priority among ways.

3.4 Checks
----------

The checks and how each is stated in the model are listed below.

=================  ============================================================
Check              Statement
=================  ============================================================
Skid wait          An accepted request leaves R0 within two cycles.
Hit latency        A hit that has seen ``rspP_ready`` high in every cycle
                   since its acceptance finds its port's response words empty
                   when R4 writes it, so it is in R5 by the seventh edge.
Write bound        No fill or clearing write waits more than five cycles for
                   its bank or range slot.
Rule 3 squash      A range lookup that reads the range SRAM reads the version
                   that its R1 compare saw in the flops.
Rule 5 completion  When ``inv_ready`` is given, no lookup, response word, miss
                   or fill answer that may carry a removed translation is left.
Credits            Words and slots never exceed the credits, and no request is
                   accepted without a free skid entry.
=================  ============================================================

4 Results
=========

The figures below are from ``make model`` on the final models (rumur
v2025.02.02, four threads).

==========  ============  ==============  ==========  ========
Model       States        Rules fired     Time        Result
==========  ============  ==============  ==========  ========
messages    26,997,008    88,028,752      179 s       no error
pipeline    1,613,278     44,547,880      162 s       no error
==========  ============  ==============  ==========  ========

The message model had 8,194,484 states and 25,950,900 rules fired before
``KEEP_GLOBAL`` and the invalidation of every VA were added.

The write bound was found by running the pipeline model with ``WRITE_LIMIT``
at 3, 4 and 5. At 3 and 4 the clearing write fails, and the shortest trace at
4 is the case of ``tests/cases/model_clearing_write_bound.txt``. At 5 the run
finishes without error, so a write is done within six cycles of being posted.

The checks below were seen to fail on a copy of the model with one rule
broken. ``make model-mutants`` makes the copies (``model/mutants.py``), runs
them and fails if any copy passes. Its last run gave the results listed
below.

==============================================  ===============================
Broken rule                                     Check that failed
==============================================  ===============================
Walks marked stale only on a matching PASID     Data (tables agree), after
                                                35,252 states
``KEEP_GLOBAL`` read with ``ALL`` clear         Data (tables agree), after
                                                436,705 states
``KEEP_GLOBAL`` narrowing the stale walks       Data (tables agree), after
                                                78,230 states
No cancel of the pending range write            Data (tables agree)
Fill answers by lowest slot number              Order
Nothing marked early at the last clearing       Data (response), after 64,750
write                                           states
No retry of a miss without a walk record        Deadlock (the verifier's own)
No squash on a range write                      Rule 3 squash
Response words not counted for completion       Rule 5 completion
Fill answer written beside an R4 hit            Credits (word count overflow)
Readys kept high while a write waits            Write bound
==============================================  ===============================

The ownership invariants, the unexpected-message assertions, the model's own
deadlock invariant and the hit-latency assertion have not been seen to fail
on a broken copy. They fired only while the models were being written (the
deadlock invariant once, on a wrong statement of its own), so they stand
unproven as checks.

5 Counterexamples and decisions
===============================

5.1 Downward merge decided while an invalidation runs
-----------------------------------------------------

With the pending range write compared only when the invalidation starts, the
message model failed its table check. A run is installed as a range entry for
page 1. Page 1 is changed and its invalidation starts, when nothing is
pending. A new walk for page 0 returns a one-page run that abuts the entry
from below, so the fill unit decides a downward merge and clears the entry's
valid bit. The range clearing write then finds no valid entry, the pending
write installs pages 0 and 1 with the old translation of page 1, and the
invalidation completes.

The compare was moved to the range clearing write, and the model passes. The
rule for the specification is:

  The range clearing write of an invalidation treats a pending range write as
  a valid entry with its whole new range. Where that range overlaps the
  invalidation's VA range under the invalidation's PASID rule, the pending
  write is cancelled, and the fill only answers its walk.

Bench case: ``tests/cases/model_merge_during_invalidation.txt``.

5.2 Range lookup compared in the cycle of the merge decision
------------------------------------------------------------

The first pipeline run failed the squash check. The failure came from the
model, which squashed the lookups in the registers after R2 and R3 instead of
the ones doing R2 and R3 work. It shows that the lookup whose R1 compare falls
in the decision cycle still sees the entry valid, and that it is doing R2 work
when the earliest write slot comes. The squash in the specification covers it
once it reads:

  The range write squashes every lookup that hits the entry and does R2 or R3
  work in the cycle of the write, including a lookup compared in the cycle of
  the decision.

Bench case: ``tests/cases/model_range_squash_decision_cycle.txt``.

5.3 Write bound
---------------

The bound search of section 4 gives the figure for the specification:

  A fill or clearing write waits at most five cycles for its bank or range
  slot, and both reqP_ready are low for at most the cycles after its second
  cycle of waiting.

Bench case: ``tests/cases/model_clearing_write_bound.txt``.

5.4 Hit latency after back-pressure
-----------------------------------

This weakness was found by reasoning and is outside the pipeline model's
sizes. With eight response words, ``rspP_ready`` low can leave up to seven
words waiting. When ready rises and a request is accepted in the same cycle,
its hit reaches R4 after four cycles with three or more older words still
ahead, so it leaves no earlier than the eighth cycle even though the ready
stays high from its acceptance. The bound needs a condition:

  A hit is in R5 within 7 cycles of its acceptance when rspP_ready is high in
  every cycle from its acceptance and its port's response buffer is empty at
  acceptance. Otherwise it leaves one cycle later for each word that was
  ahead of it.

5.5 Decisions modelled
----------------------

The models contain the following choices, which the specification must state
in the same words:

* Fill answers on a port are written oldest first. A miss slot carries its
  arrival order, because slots are freed out of order and the lowest slot
  number is not the oldest (``tests/cases/model_fill_answer_order.txt``).
* An invalidation with PASID 0 marks stale every walk whose 1 GB-aligned
  region overlaps its range, whatever the walk's PASID, and the held fill if
  it overlaps (``tests/cases/model_stale_global_walk.txt``). In the RTL the
  held fill is stale exactly when its walk is.
* Every fill, including a run or 1 GB page, lies within the 1 GB-aligned
  region of its walk's VA, because the stale marking compares regions. The
  interface document makes this a guarantee of the walker. The RTL does not
  check it or treat a fill that breaks it as a fault.
* A fill answer takes a response word only beyond the one held back for a
  high reqP_ready.
* An invalidation with ``ALL`` and ``KEEP_GLOBAL`` set keeps global entries
  but still marks stale every walk in its range, because a walk of any PASID
  can return a translation that is not global.

6 Models and the RTL
====================

The models were written before the RTL settled, and neither has been run
against the RTL. The RTL follows the rules above, with the timing
differences below. The models were not changed for them and have not been
rerun.

* The range TLB decides a fill from compares registered a cycle earlier, so
  two range fills are decided at least two cycles apart. The models decide
  in the step that holds the fill. An upward merge is still seen by the
  next fill.
* The range clearing of an invalidation is made in the cycle after
  ``inv_start``, from compares registered in that cycle, and no range fill
  is decided and no range SRAM write is made in either cycle.
* The miss queue attaches one waiting miss every two cycles, and a walk
  allocated for one miss is seen by the next. The message model merges or
  allocates in one step.
* A response word is counted back one cycle after its transfer at the pins,
  so ``reqP_ready`` and ``old_epoch_empty`` follow a transfer a cycle later
  than in the pipeline model.
* An answer enters an answer register and reaches the response buffer in a
  later cycle. The pipeline model writes it into a word directly.
* Both credits are reserved at acceptance, as in the pipeline model. A port
  then keeps its full hit rate with up to six misses waiting, where the plan
  had eight.

The write bound of section 5.3 is that of the pipeline model, and the RTL
does not meet it. In the case of
``tests/cases/model_clearing_write_bound.txt`` (``test=model_cases``, figure
``clearing_ready_low_max``) the RTL holds a port's ``reqP_ready`` low for 7
consecutive cycles where the model allows 4. Traces of that run show one
clearing write behind the 7 cycles, not two. The RTL differs from the model
in the following ways:

* The hold is a flip-flop set in the write's third cycle of waiting, and
  ``reqP_ready`` is registered from it. The readys fall a cycle later than in
  the model, and one port can take one more request.
* The hold clears at the edge after the write is made, and ``reqP_ready``
  rises a cycle after that. In the model the readys rise in the cycle after
  the write.
* A range SRAM write waits for the range reads in R2, a cycle behind the
  bank, and it is not made in the cycle in which an invalidation starts or
  in the cycle after it. The model makes it in a cycle with no R0 head.

A page write or sweep access in the RTL therefore waits up to 7 cycles and a
range SRAM write up to 10, against the model's 5. The interface document
(section 4.4) derives the RTL's ready low time, and the testbench asserts its
bound of 10 consecutive cycles in every run. The pipeline model has not been
given this cycle behaviour and has not been rerun with it, so the model still
checks the plan's write timing and not the RTL's.
