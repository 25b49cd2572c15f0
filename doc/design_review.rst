====================================
L2C Map Translator: Design Review
====================================

1 Review of the plan
====================

Before any design work the plan was reviewed against the requirements alone.
Concrete cases were worked through it in three areas, ordinary operation (O),
limits, errors and mode changes (L), and budgets (B). Every finding below was
shown with a failing case, and the plan was changed to fix it. Rules and
sections named in the tables are those of *L2C Map Translator: Specification*.
The column "Covered by" names the model, bench run or check that covers the
fix, and marks a model that has passed.

The findings and their fixes are listed below.

====  ========================================  ========  ====================================  ============================
Id    Failing case                              Severity  Fix                                   Covered by
====  ========================================  ========  ====================================  ============================
O1    A LOOKUP reads the tags one cycle before  serious   A line stays pending from its first   Message model (passed),
      its line is installed and misses. A                 miss until the walk closes it, and    bench runs ordering and
      later UPDATE hits and writes. The late              every access to a pending line goes   review
      miss then replays after the UPDATE and              to the walk. The walk closes only
      returns the new mapping, or is never                after the bank's marker has come
      answered.                                           back (rule 2).
O2    Two UPDATEs to one line enter one cycle   serious   The merge takes one cycle, every      Pipeline model (passed),
      apart. With a two-cycle merge the second            access passes the same stages, and    bench runs ordering
      merges the stale line, and the first is             the forwarding chain covers every     (distances 1 to 6) and
      lost in the cache and in DRAM.                      access that read before the write     review
                                                          (section 3.2).
O3    A fill picks the way of a line whose      serious   The victim choice skips ways with a   Pipeline model (passed),
      UPDATE is between its read and its                  write pending, and installs are       bench runs ordering (fill
      write, and the UPDATE then writes under             forwarded with the whole tag row      and UPDATE to one set) and
      the new tag. Two installs to one set                (rule 4).                             review
      overwrite each other's tag row.
O4    An UPDATE that missed held its hazard     serious   A request is held only until the      Bench runs ordering and
      slot, and with it the whole west link,              UPDATE has parked. Order is then      review
      for a full walk of up to 1,520 cycles               kept by the pending line and the
      whenever a read of the same block                   waiter list (rule 1).
      followed.
O5    Only identical lines were coalesced. A    serious   A miss entry is one walk of one leaf  Bench runs review and
      cold sequential read of 32 windows took             group, and walks that need a group    cold_seq (fetch count)
      32 entries and 128 fetches, where 11                in flight or resident share its slot
      suffice.                                            (sections 4.1 and 4.3).
L1    130 LOOKUPs to one cold line use up the   serious   Waiter credits are taken at           Message model (passed,
      128 waiter records. The next miss stalls            dispatch, a miss with no free entry   deadlock), bench runs
      the bank whose fill would free them, and            waits on the allocation list, and     review and full (200
      the block hangs.                                    fills, replays and closes have        LOOKUPs to one cold line)
                                                          priority into a bank (rule 7).
L2    A core reset with reads and a partial     serious   ``rst_n`` is the AXI port's ARESETn,  Bench run reset_core
      write burst outstanding leaves stale                and the fabric resets with it.
      beats and half a burst in a fabric that
      was not reset.
L3    The tag macros keep their contents        serious   The banks sweep every tag row         Bench run reset_core,
      through a reset, so old or random rows              invalid after a core reset, and       four-state Icarus run
      hit, and a four-state simulation sees               ``req_ready`` stays low until the
      unknown hits.                                       sweep and the waiter free list are
                                                          done.
L4    A write-through gets SLVERR after its     serious   The error is logged with its line in  Bench run errors
      UPDATE was answered. Nothing records it,            WERR_LINE, raises ``reg_irq``, and
      and after an eviction a LOOKUP returns              sequences of the line return
      the old mapping from DRAM.                          WALK_ERROR until software clears it
                                                          (rule 5).
L5    A two-bit upset turns tag A into tag B    minor     The check bits of each record also    Bench runs review and
      with the same parity, and a LOOKUP of B             cover the line's 14 tag bits, in the  errors
      silently hits the line of A.                        cache and in DRAM.
B1    The fill buffer could not land 32         serious   Every fetch takes its slot before it  Bench runs cold_rand,
      fetches and also keep interior groups,              is sent, interior groups stay         cold_seq and review
      so under load each miss cost four                   resident, leaf groups are freed once  (fetches in flight, cycles
      fetches and one miss per 12 cycles did              used, and the cold rate is stated.    per fetch)
      not close.                                          Case R5 completes the fix.
B2    With one source point per bump, the       serious   The specification's limit is split    Sign-off IR check at every
      top's drop over a bank's macro row was              as 2.5% for the top and 0.5% for      level
      about 2.9%, above a 2% share.                       each partition, with sources along
                                                          the M9 straps under 16 um pads
                                                          (section 11).
B3    The 130 pins of an edge fit their band    minor     The band is derived (98 to 104.8 um)  Floorplan check script,
      only at one-track spacing.                          and the pins alternate between M4     with the pin comparison
                                                          and M6 (section 10.3).                between revisions
B4    In the reduced revision the spine moved   minor     ``u_walk`` shrinks to 86 x 92.8 um    Floorplan check script,
      down across ``u_walk``, which stayed                and keeps its south edge and AXI pin  sign-off of the reduced
      where it was.                                       positions (section 10.5).             variant
B5    The top centre region was given as 50%    minor     The figure is corrected. The region   Floorplan check script
      utilised but is about a third, and it is            is the top level's own placement      (utilisation, channel
      a 110 um gap between two banks.                     area, and the specification's 12 um   widths)
                                                          limit applies between facing
                                                          partitions.
====  ========================================  ========  ====================================  ============================

2 Later cases
=============

Six further cases were found later by reading the plan and the requirements
(R1 to R6). Each held for the plan as it was written. Three more were found by
the protocol models, where the first notes of the interface rules left a case
open (M1 to M3, from *Protocol models*, section 5, cases 5.2, 5.4 and 5.6), and
three in the first pass to layout (P1 to P3), one from the bench after it (P4) and two from the walk's
placement and miss rate (P5 and P6). Each case is settled in the
specification or stays open as stated. The models later showed, each with a
failing configuration, the rules that the close rows and the sender need (M4
to M6, cases 5.10 to 5.12) and the rules that the walk's fetch path needs (S1
to S4 and S6, section 8). S1 to S5 were first found by working the fetch
path's cases through a draft change for the miss interval, which took the
fill-buffer slot at the first R beat and raised the entry count, and the
draft was withdrawn. P7 was found after RTL freeze by a bench run written
to catch surviving mutants. P8 to P10 were found after freeze by
verification at the block's ports, and P11 by a four-state simulation of
the synthesized netlist. The cases are listed below.

====  ========================================  ========  ====================================  ============================
Id    Failing case                              Severity  Fix                                   Covered by
====  ========================================  ========  ====================================  ============================
R1    A pending line finishes its replays and   serious   The bank notes an access sent for     Message model (passed),
      the bank sends its marker. An UPDATE to             the line after its marker. The close  bench run review
      the line arrives before the close and               then leaves the line pending, and
      goes to the walk behind the marker. The             the walk serves those accesses as a
      close then clears the pending state                 new sequence (rule 2).
      while the UPDATE still waits, and an
      overlapping LOOKUP released by rule 1
      hits the old line.
R2    Line 1 has a write-through without a      serious   The pending-write count is kept per   Message model (passed),
      response when a miss on line 0 of the               leaf group and starts when the        bench run review
      same group fetches the group. Line 1 is             UPDATE replay is sent. A line is
      evicted, misses, and is served the old              never served from data fetched
      copy from that fetch, which later                   before an UPDATE to it (rule 5).
      UPDATEs write back over the good one.
R3    All four ways of a set hold lines with    serious   A pending line is never evicted.      Pipeline model (passed),
      parked UPDATEs when a fill for a fifth              With no victim, the fill's replays    bench run full
      line arrives. The fill either evicts a              run on the held fill data without an
      pending line, leaving its UPDATE nothing            install (rule 4).
      to merge, or has no victim and blocks
      the replays that would free a way.
R4    UPDATE U1, LOOKUP L and UPDATE U2 to one  serious   The chain keeps each line until       Pipeline model (passed),
      line enter one cycle apart. U2 reads the            every access that read before its     bench runs ordering and
      macros before U1 writes and outside U1's            write has passed the merge stage      review
      merge-to-write window, so U1's mapping              (section 3.2).
      is lost.
R5    The 32 slots cannot hold 32 leaf fetches  serious   Leaf node addresses are kept in a     Bench runs cold_rand and
      and the resident interior groups.                   16-entry register table outside the   review (cycles per fetch)
      Sharing three interior groups leaves 29             fill buffer (section 4.3).
      slots, or 13.1 cycles a miss.
R6    A miss parked on the allocation list has  serious   Each listed waiter keeps its group    Message model (passed),
      no place for its 22-bit group address,              address in its key, and a miss of a   bench runs review and full
      and a later access to the group can take            group with listed waiters is listed   (miss table full)
      a freed entry first and replay ahead of             behind them (section 4.1).
      it.
M1    LOOKUP A and UPDATE U of B, one group,    serious   A fetched copy of a line serves one   Message model (passed),
      miss. B is installed, U merges it, and              sequence only, and never a line       bench run review
      its write-through is still queued. A is             whose sequence was open when the
      installed over B, and a later LOOKUP of             fetch was sent. Such a line is
      B joins the open entry and is served                fetched again once its group's count
      the old B from the fill-buffer slot.                is zero (rule 5).
M2    UPDATE U of B parks. The LINE fill of B   serious   Each written line stays in the chain  Pipeline model (passed),
      installs and writes the tag row, and U's            until every access that read the set  bench runs ordering and
      replay, which read the set before that              before the write has merged, three    review
      write, merges after a short chain has               cycles after the write. A replay
      dropped the install and finds no line.              waits until its head's way is known
                                                          (sections 3.1 and 3.2).
M3    The only entry is busy and LOOKUP A1      serious   One allocation list in arrival        Message model (passed),
      waits on the allocation list. When the              order. While it is in use every miss  bench runs review and full
      entry frees, LOOKUP A2 of the same line             without an entry is listed, and a
      takes it first. The waiters of A are                pass along the list gives entries in
      split and A's sequence never starts, or             list order, so every listed waiter
      they replay out of order.                           joins its group's entry (section
                                                          4.1).
P1    The bench passes on the RTL but fails     serious   The bank's fill stage writes the      Bench run ordering on the
      run ordering on the RTL as Yosys reads              victim's tag field through constant   RTL and on that Yosys
      it (for mutants): an indexed store is               slices, with the same logic.          output, both pass (run
      written back as a part-select with a                                                      outside sign-off)
      negative base, which Verilator reads
      unshifted, so a fill installs an empty
      tag row.
P2    A burst of 64 misses with known leaf      serious   Open. A trial of the walk that        Bench runs review and
      addresses, measured from the first read             spaces reads six cycles apart, lets   cold_rand (fail, listed in
      to the last beat, cannot go below 13.9              the allocation-list pass go on past   tb/pending)
      cycles a fetch with 32 entries, a                   a listed waiter, and sends close
      380-cycle read and four beats a fetch.              answers before line sends measured
      The design reaches 17.5, because                    15.5 and 14.8. The specification's
      landing beats hold the fill-buffer                  11.9 needs more fetches in flight
      macros from the sender, freed entries               than 32 entries give once beat and
      wait for the end of an allocation-list              reuse time are counted.
      pass, and close answers queue behind
      line sends.
P3    At the top, hold misses by up to 270 ps   serious   SRAMs take a leaf each, and after     Runs r11 onwards
      on thousands of paths after the clock               the tree each clock gate moves to
      tree, and repair stops at its buffer                the tree net that levels its flops
      limit. The tree builder takes clock                 with the free ones
      gates for macro sinks and pads them,                (flow/lib/balance_gates.tcl).
      and the registers, to the partitions'
      longest clock path, which was an SRAM
      pin on a shared leaf.
P4    A line stays pending after its walk has   serious   The reopen bit records an access      Bench run reopen (passes
      closed it. The bank sets a pending                  sent after the line's latest marker,  from dc44228); the message
      entry's reopen bit on any access after              so sending a marker clears it, as     model's bank rules
      its marker and clears it only on a                  the message model's bank already
      close, while the walk sends no close for            did. The walk never starts a line's
      a marker whose waiters came both before             next sequence while its CLOSE is
      and after it and serves them in one new             owed, so a CLOSE always answers the
      sequence. The reopen bit then falls on              latest marker (section 5.1, rule 2).
      the next close, so later hits on the
      line park and take 36 cycles.
P5    Run r27 placed the walk at -461 ps. The   serious   The sender reads a record's link in   Placement of the walk alone
      allocation pass's cursor key was read               the cycle after the record, through   after the change, bench runs
      through the waiter store's link port,               the link port that its state then     review and cold_rand
      which the sender's record read took in              owns, and marks its read window from
      the same cycle, so the key depended on              its state registers. Key reads are
      the sender's head decision and through              made outside that window (section
      it on a landing beat's ID.                          4.1).
P6    The first 32 fetches of a miss stream     minor     Leaf fetches leave at least five      Bench runs review (B1) and
      leave together and land together 380                cycles apart, and an entry whose one  cold_rand (12.12 cycles a
      cycles later. Their lines, replays and              line its fetch serves is freed at     miss, listed in tb/pending)
      closes queue at the sender, whose                   the last beat, with its sequence
      entries are then held, and the stream               held by the sender (sections 4.1,
      stays in waves of 32 at 12.3 to 12.5                4.3 and 4.4).
      cycles a miss.
M4    A line's entry moves to a close row       serious   A miss of the group that is listed    Message model, rows
      while its marker is on its way. A LOOKUP            marks its line in the row, and the    configuration (passed);
      of the line reaches the walk before the             row answers a marked line's marker    failing configuration
      marker and is listed, because another               without a CLOSE (section 4.1).        row_unlisted
      group holds the only entry. A row that
      answers the marker with CLOSE frees the
      line in the bank, and the listed
      LOOKUP's sequence later finds it not
      pending.
M5    A group's entry is given by a pass while  serious   A miss of an open line listed behind  Message model, collect
      its line A still has an open sequence,              a collecting entry counts as waiting  configuration (passed);
      and the pass goes on to a second listed             for the line's marker (section 4.1).  failing configuration
      miss of the group. A LOOKUP of A arrives                                                  collect_uncounted
      before A's marker and is listed behind
      the collecting entry. If it does not
      count as waiting, the marker is answered
      with CLOSE, which frees A in the bank,
      and the LOOKUP's sequence later finds A
      not pending.
M6    The sender takes a line's waiters at its  serious   A waiter that joins while the sender  Message model, sender
      head, and a second LOOKUP of the line               holds its line's list sets the        configuration (passed);
      joins the entry just after. The marker              line's waiting bit, so the marker     failing configuration
      of the first sequence arrives, and if               starts a new sequence (section 4.1).  sender_uncounted
      the late waiter left no mark the walk
      answers it with CLOSE, which frees the
      line in the bank, and the second
      LOOKUP's sequence finds it not pending.
S1    Fetches take their slot at the first R    serious   Every fetch takes its slot before     Fetch model (passed);
      beat. Two fetches are in flight with one            its AR, and the read ID is the slot   failing configuration s1
      free slot, and the first beat of the                number (section 4.3).
      second is presented while the first has
      three beats to come. ``axi_rready``
      waits for a slot that only those beats
      can free.
S2    A walk probes a resident interior group   serious   The pass takes only a free slot, and  Fetch model (passed);
      and decides to read it. The pass gives a            never between the sequencer's probe   failing configuration s2
      listed miss an entry and, finding no                and decision.
      free slot, replaces that group with the
      miss's leaf fetch before the read.
S3    Two walks need one interior group. The    serious   An interior group keeps its slot      Fetch model (passed);
      second probes before the first beat of              from the AR, and a walk that finds    failing configuration s3
      the first walk's fetch and, not finding             it in flight waits on it.
      the group, fetches it again into a
      second slot.
S4    A leaf fetch gets SLVERR on its first     serious   A slot and its read ID are freed at   Fetch model (passed);
      beat and its slot is freed at once. The             the last beat of the burst, an error  failing configuration s4
      next fetch takes the slot and sends its             burst included.
      AR with the same ID while three beats of
      the failed burst are still to come.
S5    The bench's miss interval, measured from  serious   ``MISS_ENTRIES`` stays 32, and the    Bench runs review and
      fetch 33 over 256 fetches, covers whole             cycles outside the fetch are cut at   cold_rand, figure
      rounds only at 32 entries: at 35 it                 their two causes (a listed miss's AR  ``miss_interval_cycles``
      reads 12.38 against a true 11.49, and               prepared while listed, entry and
      raising the entry count to reach 12.0               slot freed at the last beat).
      would add about 4,500 cells, past the
      walk's cell bar.
S6    The entry and slot are freed at the last  serious   The slot stays taken until the line   Fetch model (passed);
      beat while the line, in an earlier beat,            has been copied to the sender, or     failing configuration copy
      is still to be copied from the macros.              the next fetch's first beat waits
      The next fetch takes the slot and its               for that copy.
      first beat overwrites the line.
P7    Every close row is taken and a fetch      serious   A row's group register is loaded      Bench run rows (failed on
      lands. The group register of the free               only while a row is free              the RTL of ``9f14b10``,
      row is loaded at every last beat, and               (section 4.1).                        passes with the fix)
      with no row free the index names row 0,
      so row 0's group is overwritten by the
      landing entry's. Row 0's markers then
      match no row, and its lines are never
      closed in their bank.
P8    A fetch lands its last beat while the     serious   An entry is handed over only while    Bench run handover (failed
      sender holds the entry's list for an                the sender does not hold its list     on the RTL of ``1df7ac3``,
      ADDR sequence of another line, and only             (section 4.1).                        passes with the fix);
      the fetched line waits. The entry is                                                      message model, failing
      handed over and freed, and the sender                                                     configuration handover_held
      then splices its kept waiter into the
      freed entry (lost) or into the entry
      after it was given to another group
      (answered with another window's line).
P9    A walk fails while accesses to its        serious   A miss of a failed walk is listed     Bench run fail_retry
      group keep coming. Each joins the                   and walks again once the failed       (failed on the RTL of
      failed entry, which is never freed, so              entry is freed. Interface 3.4 bounds  ``1df7ac3``, passes with the
      every later access ends with                        the accesses that may still end with  fix); message model, failing
      WALK_ERROR.                                         WALK_ERROR.                           configurations
                                                                                                sender_failed_join and
                                                                                                marks_open (case 5.13)
P10   UPDATEs of one line of a leaf group       serious   An entry whose leaf fetch the count   Bench run write_stall
      come faster than their write                        holds back sends no sequence until    (failed on the RTL of
      responses. Each replay raises the                   the fetch is sent (rule 5).           ``1df7ac3``, passes with the
      group's pending-write count before it                                                     fix); message model, failing
      falls, and a miss on another line of                                                      configuration
      the group waits for its fetch without                                                     sender_hold_ignored
      bound.
P11   The netlist starts with every register    moderate  The beat ID, each entry's slot and    Four-state check on a
      unknown. A free miss-table entry's slot             its registered landing match are      generic netlist, which passes
      and landing match have no reset, and                reset.                                with and without the fix;
      from the first read beat the netlist                                                      the unknown outputs were not
      carries them into req_ready and the                                                       reproduced there
      AXI valids.
====  ========================================  ========  ====================================  ============================

3 Coverage
==========

The message model, the pipeline model and the fetch model are the Murphi
models in ``model/``. ``make model`` runs every configuration, and each passed
in under five minutes at commits ``5256257`` and ``b846375``, with the
failing configurations named in the table failing on their check
(*Protocol models*, section 4).

The bench runs named above are those of the top-level testbench, run by
``signoff run signoff/l2c.toml --only bench`` at commit ``2c521c5``, whose RTL
is the frozen RTL of ``a0f6d0e``. The table below gives their results.

==========  ======  =================================================
Run         Result  Note
==========  ======  =================================================
workload    pass    1.000 hit lookups a cycle, 12-cycle hit latency
cold_seq    pass    11 fetches for 32 windows, no group fetched twice
cold_rand   fail    12.12 cycles a miss against 12.0, cold walks 75.8
ordering    pass
review      fail    case B1, 12.12 cycles a miss against 12.0
reset_core  pass
reset_reg   pass
errors      pass    SLVERR on first beats, no read ID reused early
full        pass    every close row taken
regs        pass
reopen      pass
resident    pass    interior groups under reallocation pressure
==========  ======  =================================================

Every functional case of the tables above passed in its run. The failing
runs fail on the miss interval alone (section 4.4 of the specification gives
its cause). The runs took 51 s of Verilator time together, over the 40 s
that keeps gate simulation and mutants short. The floorplan check, the pin
comparison and the four-state Icarus run are the project's own scripts and
pass in CI. The IR check is part of sign-off and passed on the bank (r29).
