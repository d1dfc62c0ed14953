.. ----------------------------------------------------------------------------
.. runs.rst   table of the runs of the I/O TLB
.. ----------------------------------------------------------------------------

==============
Runs
==============

Every run that decided something is listed below, newest last. Timing is at
SS (0.63 V, 100 C) with scan flops, 5% derates (10% on the SRAM arcs) and
30 ps setup uncertainty; before the clock tree the clocks are ideal and hold
is read at SS. Area is the standard-cell area without macros; utilization is
over the L core. The records named in the last column give the tool's lines
and the reasons.

.. table:: Run table

   ===== ======================= ============= ======== ========== ========= ======== ===== ============ ==========================
   run   RTL                     stage reached WNS (ps) TNS (ps)   hold (ps) overflow DRC   area (um2)   record
   ===== ======================= ============= ======== ========== ========= ======== ===== ============ ==========================
   S1    first complete RTL      synthesis     n/a      n/a        n/a       n/a      n/a   6,149 (8 e.) sizing
   P1    first complete RTL      placement     -341.3   -566,044   16.9      n/a      n/a   8,484        trial placement, P1 to P5
   P2    10 entries              placement     -555.3   -1,042,218 12.8      n/a      n/a   n/r          P1 to P5
   P3    first timing round      placement     -151.4   -1,251     19.9      n/a      n/a   n/r          P1 to P5
   P5    flow repair tuned       placement     -43.6    -43.6      15.0      n/a      n/a   n/r          P1 to P5
   P6    commit 9220a1d          placement     +0.1     0.0        -2.8      n/a      n/a   7,347        P1 to P5 (section 3)
   P7    commit 339a642          placement     -0.8     -1.3       +1.8      n/a      n/a   n/r          P1 to P5 (section 4)
   B1    RTL of P3               global route  -182.8   -17,412    -23.5 FF  0        n/r   n/r          first clock trees
   C7    commit 339a642          clock tree    -32.0    -360.4     -3.7 FF   n/a      n/a   n/r          first clock trees
   R7    commit 339a642          global route  -293.4   -23,942    -59.1 FF  0        n/r   n/r          first clock trees (5)
   C8    commit a23de9e          clock tree    -0.7     -0.7       -1.2 FF   n/a      n/a   n/r          first clock trees (4)
   P9    commit 3cd77c1          placement     +1.8     0.0        +1.6      n/a      n/a   n/r          first routed design
   C9    commit 3cd77c1          clock tree    -2.8     -15.1      +1.8 FF   n/a      n/a   n/r          first routed design (2)
   G9    commit f36723c          global route  -4.3     -73.5      +4.9 FF   0        n/a   n/r          first routed design (3)
   R9    commit f36723c          detail route  -101.6   -6,881     -16.8 FF  0        0     n/r          first routed design (4)
   S9    commit 419ec79          sign-off      -101.6   -6,873     -19.3 SS  0        0     8,891        first routed design (6)
   P11   commit 803d868          placement     -41.2    -126.1     +24.9     n/a      n/a   n/r          second full pass (3)
   C11   commit 803d868          clock tree    -6.5     -42.9      +5.1 FF   n/a      n/a   n/r          second full pass (4)
   G11   commit 803d868          global route  -54.9    -1,348     +9.8 FF   0        n/a   n/r          second full pass (5)
   R11   commit a94617c          detail route  -26.8    -326.4     -9.4 FF   0        0     n/r          second full pass (7)
   E12   working tree of R11     repair, route -15.0    -84.2      +10.0 FF  0        n/r   n/r          second full pass (8), stopped
   S11   flow of this record     sign-off      -26.8    -326.4     -5.4 SS   0        0     9,696        second full pass (9)
   P12   commit 93f4ece          placement     -46.8    -198.1     +26.4     n/a      n/a   n/r          third full pass (3)
   C12a  flow of f5a69ff         clock tree    -47.8    -290       n/r       n/a      n/a   n/r          third full pass (4), dropped
   C12   flow of f5a69ff         clock tree    -49.2    n/r        +5.8 FF   n/a      n/a   n/r          third full pass (4)
   G12   flow of f5a69ff         global route  -33.5    -425.6     -7.2 FF   0        n/a   n/r          third full pass (5)
   R12   flow of f5a69ff         detail route  -21.9    -160.5     +1.8 FF   0        0     n/r          third full pass (7)
   E15   flow of f5a69ff         repair, route n/r      n/r        n/r       0        963   n/r          third full pass (6), stopped
   E16   flow of f5a69ff         repair, route -27.6 e. -356 e.    +10.0 FF  0        n/r   n/r          third full pass (8), cut off
   P12'  commit 93f4ece          placement     -46.8    -198.1     +26.4     n/a      n/a   n/r          fourth full pass (2), P12 again
   P13   commit fd629e3          placement     -11.3    -11.3      +19.3     n/a      n/a   n/r          fourth full pass (2)
   C13   commit fd629e3          clock tree    -20.4    -116.0     +6.9 FF   n/a      n/a   n/r          fourth full pass (3)
   G13   commit fd629e3          global route  +1.9     0.0        +9.1 FF   0        n/a   n/r          fourth full pass (4)
   C14   commit 5eb9e01 (part)   clock tree    -12.4    -90.0      +6.9 FF   n/a      n/a   n/r          fourth full pass (3)
   C15   commit 5eb9e01          clock tree    -14.0    -41.5      +5.4 FF   n/a      n/a   n/r          fourth full pass (3)
   C16   044a720, no repeater    clock tree    -15.2    -39.7      +7.4 FF   n/a      n/a   n/r          fourth full pass (3)
   C17   commit 044a720          clock tree    -13.5    -25.3      +7.4 FF   n/a      n/a   n/r          fourth full pass (3)
   G17a  commit 044a720          global route  -12.4    -199.2     n/r       0        n/a   n/r          fourth full pass (4), stopped
   G17   commit 27d9fb9          global route  -45.3    -1,290.3   +2.4 FF   0        n/a   n/r          fourth full pass (4)
   G18   commit 4cb13c9          global route  +13.5    0.0        +4.7 FF   0        n/a   n/r          fourth full pass (4)
   R18   commit 4cb13c9          detail route  +30.6    0.0        -0.8 FF   0        0     n/r          fourth full pass (6)
   E18   commit 4cb13c9          repair, route +30.8    0.0        +1.6 FF   0        0     n/r          fourth full pass (8)
   S18a  commit 4cb13c9          sign-off      +30.8    0.0        -0.7 FF   0        0     9,786        fourth full pass (9), failed
   T18   commit ef94edd          Vt tune       +30.8    0.0        +5.1 FF   0        0     n/r          fourth full pass (8)
   S18   commit ef94edd          sign-off      +30.8    0.0        +2.7 FF   0        0     9,786        fourth full pass (9), PASS
   X18   commit 36c36b8          ECO, route    +10.8 e. 0.0 e.     +9.5 e.   0        n/r   n/r          fourth full pass (10), stopped
   X19   commit a18475a          ECO, route    n/r      n/r        n/r       0        792   n/r          ECO revision (2), router count
   S19e  commit a18475a          sign-off      +22.9    0.0        +7.0 FF   0        0     9,895        ECO revision (2), FAIL: 5 opens
   X20   commit 219b9ba          ECO, route    +16.8    0.0        +7.0 FF   0        0     n/r          ECO revision (3)
   S20e  commit 219b9ba          sign-off      +24.6    0.0        +7.0 FF   0        0     9,895        ECO revision (4), FAIL: 5 opens
   G18c  a18475a, clean clone    global route  +13.5    0.0        +4.7 FF   0        n/a   n/r          ECO revision (5), G18 again
   X21   commit 374a408          ECO, route    +10.8 e. 0.0 e.     +9.5 e.   0        22    n/r          ECO revision (4), cut off
   X22   75fed60, clean clone    ECO, route    n/r      n/r        n/r       0        0     n/r          release runs (1)
   S22   75fed60, clean clone    sign-off      +30.8    0.0        +2.7 FF   0        0     9,786        release runs (1), base PASS
   S22e  75fed60, clean clone    sign-off      +22.1    n/r        +6.7      0        n/r   9,895        release runs (1), verdict lost
   X23a  8f6f685, clean clone    ECO, route    n/r      n/r        n/r       0        n/r   n/r          release runs (2), killed (memory)
   X23   8f6f685, clean clone    ECO, route    n/r      n/r        +14.3 TT  0        0     n/r          release runs (2)
   S23   8f6f685, clean clone    sign-off      +30.8    0.0        +2.7 FF   0        0     9,786        release runs (2), base PASS
   S23e  8f6f685, clean clone    sign-off      +22.1    0.0        +6.7 FF   0        0     9,895        release runs (2), ECO PASS
   P24   76626b1, empty folder   global place  -197.4   -7,101.4   n/r       n/a      n/a   n/r          walker pin trial (8), areas
   X24   76626b1, clean clone    ECO, route    n/r      n/r        +14.3 TT  0        0     n/r          release runs (3)
   S24   76626b1, clean clone    sign-off      +30.8    0.0        +2.7 FF   0        0     9,786        release runs (3), base PASS, release bars
   S24e  76626b1, clean clone    sign-off      +22.1    0.0        +6.7 FF   0        0     9,895        release runs (3), ECO PASS, release bars
   P25   d74dd33                 placement     -9.3     -9.3       +19.3     n/a      n/a   n/r          walker pin trial (9), registers in the corridor
   G25   d74dd33                 global route  +14.0    0.0        +3.4 FF   0        n/r   n/r          walker pin trial (10)
   R25   d74dd33                 detail route  +34.5    0.0        -5.7 FF   0        0     n/r          walker pin trial (10)
   S25a  d74dd33                 sign-off      +33.5    0.0        +8.6 SS   0        0     9,904        walker pin trial (10), base FAIL: one SE pin's slew
   S25   cb1ec75                 sign-off      +33.4    0.0        +9.3 FF   0        0     9,904        walker pin trial (10), base PASS, walker-check passes
   X26a  0ba2bfe                 ECO, repair   -72.5 e. -1,348 e.  +0.4 e.   0        n/r   n/r          ECO revision (7), stopped in route
   X26   5c2634c                 ECO, route    -31.5    -178.3     -2.5 FF   0        0     n/r          ECO revision (7), walker outputs fail
   X27a  e333305                 ECO, repair   +10.2 e. 0.0 e.     +5.0 e.   n/r      n/r   n/r          ECO revision (7), every instance counted as added, stopped
   X27   dbcbbee                 ECO, route    +18.1    0.0        +1.6 FF   0        0     n/r          ECO revision (7)
   S27e  dbcbbee                 sign-off      +15.5    0.0        +3.3 FF   0        0     9,898        ECO revision (7), ECO PASS
   G27c  0ba2bfe, clean clone    global route  +14.0    0.0        +3.4 FF   0        n/a   n/r          release runs (6), clock tree differs, stopped
   S27r  7f944da, project build  sign-off      +33.4    0.0        +9.3 FF   0        0     9,904        release runs (5), base PASS, release bars
   S27r  7f944da, project build  sign-off      +15.5    0.0        +3.3 FF   0        0     9,898        release runs (5), ECO PASS, release bars
   S28   f9d1a93, clean clone    sign-off      +33.4    0.0        +9.3 FF   0        0     9,904        release runs (8), base PASS, release bars
   S28e  f9d1a93, clean clone    sign-off      +15.5    0.0        +3.3 FF   0        0     9,898        release runs (8), ECO PASS, release bars
   S29   c830e17, make start     sign-off      +33.4    0.0        +9.3 FF   0        0     9,904        release 1.1 (2), start PASS
   F1    1.1 RTL, 3e22abd        func. ECO     -77.1    -1,945     -3.6 FF   0        0     n/r          release 1.1 (3), stage's extraction
   S30   1.1 RTL, F1             sign-off      -77.1    -1,945     -3.6 FF   n/a      n/r   n/r          release 1.1 (5), base FAIL: slack, electrical, parasitics
   F2    1.1 RTL, 5c92e2e        func. ECO     -154 e.  -6,573 e.  +4.1 e.   0        n/r   n/r          release 1.1 (4), bit 62's slew 414 ps e., stopped in route
   F3    1.1 RTL, NOR2 gate      func. ECO     -39.2 e. -513 e.    +4.1 e.   0        n/r   n/r          release 1.1 (4), no repair after route, stopped in route
   F4    1.1 RTL, f5d61fa        func. ECO     +10.7    0.0        +7.9 FF   0        0     n/r          release 1.1 (4), -31.2 ps before 46 SLVT swaps
   S31   1.1 RTL, F4             sign-off      n/r      n/r        n/r       n/a      n/r   n/r          release 1.1 (5), lvs FAIL (gds/wires), stopped for memory
   E1    1.1 RTL, F4             ECO, route    n/r      n/r        n/r       0        n/r   n/r          release 1.1 (6), stopped: its base was built again
   F5    1.1 RTL, a99eb9f        func. ECO     +10.7    0.0        +7.9 FF   0        0     n/r          release 1.1 (4), final files from before the extraction
   S32   1.1 RTL, F5             sign-off      +10.7    0.0        +9.2 FF   0        0     9,924        release 1.1 (5), base: all design checks pass, record FAIL
   E2    1.1 RTL, F5             ECO, route    +12.1    0.0        +7.7 FF   0        0     n/r          release 1.1 (6), finished by eco_final.tcl alone
   S33e  1.1 RTL, E2             sign-off      +12.1    0.0        +8.9 FF   0        0     9,919        release 1.1 (6), ECO PASS, figures recorded
   N1    121e974                 clock tree    n/r      n/r        n/r       n/a      n/a   n/r          1.1 build (3), stopped: write held for ever
   N2    f7dd9b4                 clock tree    n/r      n/r        n/r       n/a      n/a   n/r          1.1 build (3), branch balance error
   N3    f7dd9b4                 global route  -69.4    n/r        n/r       0        n/r   n/r          1.1 build (3), victim path, stopped
   N4    7e3af31                 route repair  +13.8 e. 0.0 e.     +10.0 e.  0        n/r   n/r          1.1 build (4), stopped in the repair's route
   N5    7e3af31, flow 02fe6c2   finish        +10.0    0.0        +8.7 FF   0        0     n/r          1.1 build (5), N4's routed database
   S34   d3f1dbe, N5             sign-off      +10.0    0.0        +8.7 FF   0        0     9,901        1.1 build (5), base PASS, figures recorded
   E3    13e4202, base S34       ECO, route    +9.6     0.0        -0.1 FF   0        0     n/r          1.1 build (6), one scan link short
   S35e  13e4202, E3             sign-off      n/r      n/r        -0.1 FF   n/a      n/r   n/r          1.1 build (6), ECO FAIL: slack, stopped
   E4    cff5996, base S34       ECO, route    +9.6     0.0        +7.6 FF   0        0     n/r          1.1 build (6), 14 registers to RVT
   S36e  cff5996, E4             sign-off      +9.6     0.0        +7.6 FF   0        0     9,912        1.1 build (6), ECO PASS, figures recorded
   R10   c830e17, clean clone    finish        +33.4    0.0        +8.0 FF   0        0     n/r          1.1 build (7), 1.0 base rebuilt for the change list
   R10e  c830e17, R10            ECO, route    +18.1    0.0        +1.6 FF   0        0     n/r          1.1 build (7), 1.0 ECO revision rebuilt for the change list
   N6    024c0e2                 global route  -122.1   -12,879    -13.0 FF  0        n/a   n/r          miss merging (5), merge key select, stopped
   N7    ad9e500                 clock tree    -76.0    -157.9     +2.0 FF   n/a      n/a   n/r          miss merging (5), walk registers folded, stopped
   N8    212abdd                 global route  -296.9   -10,201    +15.0 FF  0        n/a   n/r          miss merging (5), repair diverged, stopped
   N9    7725681                 global route  -73.0    -8,349     +15.0 FF  0        n/a   n/r          miss merging (5), bank 0's victim path, stopped
   N10   7725681, flow f0d9e9b   detail route  +37.2    0.0        -14.7 FF  0        0     n/r          miss merging (5), repair after routing stopped
   N11   7725681, flow 6391b2e   route repair  +37.7    0.0        +8.5 FF   0        1,682 n/r          miss merging (6), 1,682 violations, stopped
   N12   7725681, flow a341acb   finish        +37.7    0.0        +8.5 FF   0        0     n/r          miss merging (6), N11's routed database
   E5    a341acb, base N12       ECO, route    +35.4    0.0        +8.8 FF   0        0     n/r          miss merging (7), 37 slew split buffers
   S37   a341acb, N12            sign-off      +37.7    0.0        +8.5 FF   0        0     10,240       miss merging (8), base PASS, figures recorded
   S37e  a341acb, E5             sign-off      +30.7    0.0        +9.0 FF   0        0     10,256       miss merging (8), ECO PASS, figures recorded
   N13   7725681, flow a341acb   finish        +37.7    0.0        +8.5 FF   0        0     n/r          miss merging (9), N12 built again for the views
   E6    a341acb, base N13       ECO, route    +35.4    0.0        +8.8 FF   0        0     n/r          miss merging (9), E5 built again for the views
   ===== ======================= ============= ======== ========== ========= ======== ===== ============ ==========================

"n/a" marks a figure that the stage does not give yet and "n/r" one that the
run did not record; "e." marks a figure read on placement estimates of the
changed nets.

RTL freeze
==========

The RTL is frozen at commit a23de9e, the RTL of runs P9 to S9. The routed
runs call for no RTL change: their misses are in repair, the grid and
placement. From here an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit.

Changes after the freeze, each with the report that called for it:

.. table:: RTL changes after the freeze

   ======== ================================================ =====================================
   commit   change                                           report
   ======== ================================================ =====================================
   6414225  request VPN and PASID registers copied for each  trial G10, range compare depth
            half of the range entries
   93f4ece  fill set index and page size registered once     run S11, way select and SRAM address
            per bank                                         paths
   fd629e3  invalidation size decoded into a mask per table  run R12, every failing endpoint from
            as the invalidation is held                      one size bit
   3649580  bank copies of the invalidation keep mask with   four-state check, Icarus compile
            constant bank indices (netlist byte-identical)   error
   ddf615c  ``inv_data[63]`` becomes ``KEEP_GLOBAL``         release 1.1, interface section 6.1
   121e974  page bank: a touch of way 2 keeps bit 0, the     bench ``ways`` (``ways_in_turn``) and
            victim looks through the hit in R3 and a 4 KB    ``model_cases`` (``case_hit_then_fill``,
            write waits for lookups of its set in R1 and R2, ``case_fill_during_sweep``)
            a page write waits while a sweep read is
            compared
   f7dd9b4  page bank: the hold stays while a 4 KB write     probe of one port streaming to one
            waits for a lookup of its set                    set, write never made
   024c0e2  miss queue: every slot without a walk is         bench ``merge_behind_wait`` and
            compared with a walk's key as the walk is        ``merge_behind_burst``, a second walk
            handed its fill, and matching slots merge        where a merge is due
   ad9e500  fill unit: copy of the held walk number for      run N6, -91.6 ps on the merge key
            the merge key                                    select
   212abdd  fill unit: both walk number registers kept       run N7, the copy folded into
            apart in synthesis                               ``held_walk``
   7725681  the merge key's VA page from the fill unit's     run N8, -296.9 ps after repair at
            registers                                        global route
   ======== ================================================ =====================================

The first four change no cycle behaviour. The bench's 12 runs passed after
each, as their commits give; sign-off's mutant check (one listed control
survivor) was run on the RTL of fd629e3. The last two change when a page
write is made and which way it replaces (document *I/O TLB specification*,
sections 3.3 and 3.6); the bench's 12 runs pass on f7dd9b4 with every
throughput, latency and ready-low figure as before.
