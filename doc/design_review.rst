====================================
L2C Map Translator: Design Review
====================================

1 Review of the plan
====================

Before any design work the plan was reviewed against the requirements alone.
Concrete cases were worked through it in three areas, ordinary operation (O),
limits, errors and mode changes (L), and budgets (B). Every finding below was
shown with a failing case, and the plan was changed to fix it. Rules and sections named in the tables are those of *L2C Map
Translator: Specification*. The column "Run" says whether the test or run that
covers the fix has been run and passed.

The findings and their fixes are listed below.

====  ========================================  ========  ====================================  ==========================  ========
Id    Failing case                              Severity  Fix                                   Covered by                  Run
====  ========================================  ========  ====================================  ==========================  ========
O1    A LOOKUP reads the tags one cycle before  serious   A line stays pending from its first   model/l2c_messages.m,       not yet
      its line is installed and misses. A                 miss until the walk closes it, and    bench run ordering
      later UPDATE hits and writes. The late              every access to a pending line goes
      miss then replays after the UPDATE and              to the walk. The walk closes only
      returns the new mapping, or is never                after the bank's marker has come
      answered.                                           back (rule 2).
O2    Two UPDATEs to one line enter one cycle   serious   The merge takes one cycle, every      model/l2c_bank_pipeline.m,  not yet
      apart. With a two-cycle merge the second            access passes the same stages, and    bench run ordering
      merges the stale line, and the first is             the forwarding chain covers every     (distances 1 to 6)
      lost in the cache and in DRAM.                      access that read before the write
                                                          (section 3.2).
O3    A fill picks the way of a line whose      serious   The victim choice skips ways with a   model/l2c_bank_pipeline.m,  not yet
      UPDATE is between its read and its                  write pending, and installs are       bench run ordering (fill
      write, and the UPDATE then writes under             forwarded with the whole tag row      and UPDATE to one set)
      the new tag. Two installs to one set                (rule 4).
      overwrite each other's tag row.
O4    An UPDATE that missed held its hazard     serious   A request is held only until the      bench runs ordering and     not yet
      slot, and with it the whole west link,              UPDATE has parked. Order is then      review
      for a full walk of up to 1,520 cycles               kept by the pending line and the
      whenever a read of the same block                   waiter list (rule 1).
      followed.
O5    Only identical lines were coalesced. A    serious   A miss entry is one walk of one leaf  bench run cold_seq (fetch   not yet
      cold sequential read of 32 windows took             group, and walks that need a group    count)
      32 entries and 128 fetches, where 11                in flight or resident share its slot
      suffice.                                            (section 4).
L1    130 LOOKUPs to one cold line use up the   serious   Waiter credits are taken at           model/l2c_messages.m        not yet
      128 waiter records. The next miss stalls            dispatch, a miss with no free entry   (deadlock), bench run full
      the bank whose fill would free them, and            waits on the allocation list, and     (200 LOOKUPs to one cold
      the block hangs.                                    fills, replays and closes have        line)
                                                          priority into a bank (rule 7).
L2    A core reset with reads and a partial     serious   ``rst_n`` is the AXI port's ARESETn,  bench run reset_core        not yet
      write burst outstanding leaves stale                and the fabric resets with it.
      beats and half a burst in a fabric that
      was not reset.
L3    The tag macros keep their contents        serious   The banks sweep every tag row         bench run reset_core,       not yet
      through a reset, so old or random rows              invalid after a core reset, and       four-state Icarus run
      hit, and a four-state simulation sees               ``req_ready`` stays low until the
      unknown hits.                                       sweep and the waiter free list are
                                                          done.
L4    A write-through gets SLVERR after its     serious   The error is logged with its line in  bench run errors            not yet
      UPDATE was answered. Nothing records it,            WERR_LINE, raises ``reg_irq``, and
      and after an eviction a LOOKUP returns              fetches of the line return
      the old mapping from DRAM.                          WALK_ERROR until software clears it
                                                          (rule 5).
L5    A two-bit upset turns tag A into tag B    minor     The check bits of each record also    bench run errors            not yet
      with the same parity, and a LOOKUP of B             cover the line's 14 tag bits, in the
      silently hits the line of A.                        cache and in DRAM.
B1    The fill buffer could not land 32         serious   Every fetch takes its slot before it  bench runs cold_rand and    not yet
      fetches and also keep interior groups,              is sent, interior groups stay         cold_seq (fetches in
      so under load each miss cost four                   resident, leaf groups are freed once  flight, cycles per fetch)
      fetches and one miss per 12 cycles did              sent, and the cold rate is stated.
      not close.                                          Case R5 completes the fix.
B2    With one source point per bump, the       serious   The specification's limit is split    sign-off IR check at every  not yet
      top's drop over a bank's macro row was              as 2.5% for the top and 0.5% for      level
      about 2.9%, above a 2% share.                       each partition, with sources along
                                                          the M9 straps under 16 um pads
                                                          (section 11).
B3    The 130 pins of an edge fit their band    minor     The band is derived (98 to 104.8 um)  floorplan check script in   not yet
      only at one-track spacing.                          and the pins alternate between M4     CI, pin comparison between
                                                          and M6 (section 10.3).                revisions
B4    In the reduced revision the spine moved   minor     ``u_walk`` shrinks to 86 x 92.8 um    floorplan check script,     not yet
      down across ``u_walk``, which stayed                and keeps its south edge and AXI pin  sign-off of the reduced
      where it was.                                       positions (section 10.5).             variant
B5    The top centre region was given as 50%    minor     The figure is corrected. The region   floorplan check script      not yet
      utilised but is about a third, and it is            is the top level's own placement      (utilisation, channel
      a 110 um gap between two banks.                     area, and the specification's 12 um   widths)
                                                          limit applies between facing
                                                          partitions.
====  ========================================  ========  ====================================  ==========================  ========

2 Later cases
=============

Six further cases were found later by reading the plan and the requirements.
Each held for the plan as it was written, and each is settled in the
specification. The cases are listed below.

====  ========================================  ========  ====================================  ==========================  ========
Id    Failing case                              Severity  Fix                                   Covered by                  Run
====  ========================================  ========  ====================================  ==========================  ========
R1    A pending line finishes its replays and   serious   The bank notes an access sent for     model/l2c_messages.m,       not yet
      the bank sends its marker. An UPDATE to             the line after its marker. The close  bench run review
      the line arrives before the close and               then leaves the line pending, and
      goes to the walk behind the marker. The             the walk serves those accesses as a
      close then clears the pending state                 new sequence (rule 2).
      while the UPDATE still waits, and an
      overlapping LOOKUP released by rule 1
      hits the old line.
R2    Line 1 has a write-through without a      serious   The pending-write count is kept per   model/l2c_messages.m,       not yet
      response when a miss on line 0 of the               leaf group and starts when the        bench run review
      same group fetches the group. Line 1 is             UPDATE replay is sent. A line is
      evicted, misses, and is served the old              never served from data fetched
      copy from that fetch, which later                   before an UPDATE to it (rule 5).
      UPDATEs write back over the good one.
R3    All four ways of a set hold lines with    serious   A pending line is never evicted.      model/l2c_bank_pipeline.m,  not yet
      parked UPDATEs when a fill for a fifth              With no victim, the fill's replays    bench run review
      line arrives. The fill either evicts a              run on the held fill data without an
      pending line, leaving its UPDATE nothing            install (rule 4).
      to merge, or has no victim and blocks
      the replays that would free a way.
R4    UPDATE U1, LOOKUP L and UPDATE U2 to one  serious   The chain keeps each line until       model/l2c_bank_pipeline.m,  not yet
      line enter one cycle apart. U2 reads the            every access that read before its     bench run ordering
      macros before U1 writes and outside U1's            write has passed the merge stage
      merge-to-write window, so U1's mapping              (section 3.2).
      is lost.
R5    The 32 slots cannot hold 32 leaf fetches  serious   Leaf node addresses are kept in a     bench run cold_rand         not yet
      and the resident interior groups.                   16-entry register table outside the   (cycles per fetch)
      Sharing three interior groups leaves 29             fill buffer (section 4.2).
      slots, or 13.1 cycles a miss.
R6    A miss parked on the allocation list has  serious   Each listed waiter has its group      model/l2c_messages.m,       not yet
      no place for its 22-bit group address,              address in a register store,          bench run full (miss table
      and a later access to the group can take            compared with every arriving miss     full)
      a freed entry first and replay ahead of             (section 4.1).
      it.
====  ========================================  ========  ====================================  ==========================  ========

3 Coverage
==========

The bench runs named above are those of the top-level testbench, and the
Murphi models are run by ``make model``. The floorplan check script, the
four-state Icarus run and the pin comparison between revisions are the
project's own scripts, and the IR check is part of sign-off. No entry has
been run yet, so every row is marked "not yet" until its result is recorded.
