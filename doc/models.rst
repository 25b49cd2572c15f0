Protocol models
===============

1 Design
--------

The ordering and replay rules between the banks, the top and the walk engine
are checked by three Murphi models in ``model/``. ``l2c_messages.m`` models the
messages between the partitions, one message at a time. ``l2c_bank_pipeline.m``
models one bank cycle by cycle from the macro read to the write-back.
``l2c_walk_fetch.m`` models the walk's fetches, from the fill-buffer slot and
the AXI read ID to the R beats and the sender's copy of the line (section 8).
All are built with Rumur and run by ``make model``, which fails on any error.
Data is abstract: a line holds a small counter, and every UPDATE adds one to
it, so a merge on a stale line gives a wrong value.

Every response is compared with a sequential model that applies the requests
in issue order (the bank input order in the pipeline model). The message and
pipeline models also check that a line has one copy in the set, that no pending line is evicted,
that DRAM and the cache agree with the sequential model whenever no UPDATE or
write-through of a line is in flight, and that every request can still be
answered from every reachable state. A message that arrives in a state that
does not expect it is an error.

The message and pipeline models check the close of a pending line with two
further properties. A
pending line must always have something left that can close it, which is an
open sequence, a marker or close on its way, a close owed by the walk, a waiter
of the line in the walk (in an entry or on the allocation list) or a message of
the line in a queue. A close must find its line still pending. The message
model also checks that the walk never starts a sequence of a line while it owes
that line a close, and that no waiter joins its group's entry while an earlier
waiter of the group is still listed. It checks the walk's answer to each
marker against the waiters that it holds when the marker arrives, and that a
group never holds an entry and a close row at once.

Three further checks of the message model follow the walk's fetch. Every
accepted request must stay in a queue, in the walk or in a replay until it is
answered, so a waiter that the walk drops is found at once. A response with
WALK_ERROR is allowed only for a request that was accepted before a fetch of
its group failed (*L2C Map Translator: Interface*, section 3.4). In the
configurations in which the sender takes a line's waiters at its head, a
group whose leaf fetch is held by pending writes must replay fewer UPDATEs
before that fetch than there are waiter records, so the wait cannot grow
with the UPDATEs of the group's other lines.

2 Message model
---------------

The top issues LOOKUPs and UPDATEs with waiter credits and hazard slots, and
holds a request behind an overlapping UPDATE that has not parked. The bank
keeps pending lines, sends misses and close markers, runs LINE, ADDR and NOLINE
sequences with their replays, and sends write-throughs. The walk keeps waiters
in arrival order, the allocation list and its pass, one miss-table entry per
group with its fill-buffer slot, the pending-write count per group and the
close that it owes each line. Write-throughs reach DRAM through one in-order
AXI write queue, and a core reset empties the core, loses every write still
queued and restarts the sequential model from DRAM. Channels are FIFOs with
the depths given in the table of sizes below.

The allocation list follows *L2C Map Translator: Specification*, section 4.1,
as restated at commit ``a1bd897``. A miss whose group holds an entry that is
neither collecting nor failed joins that entry. Any other miss takes a free
entry only when the list is empty, no pass runs and its group has no entry,
and is otherwise listed at the tail. A pass starts when the list holds a
waiter and an entry is free, and takes one listed waiter a step in arrival
order. A waiter whose group has a collecting entry joins it, unless that
entry's walk has failed. A waiter of a group without an entry takes a free
entry for its group unless a waiter of that group was kept earlier in the
pass. Every other waiter is kept. The walk marks kept groups in a hashed
filter, so once any waiter is kept, a false match may keep a waiter of an
unmarked group too, and the model leaves that choice free. The pass ends at
its last listed waiter, including waiters listed while it runs. An entry
given by the pass is collecting until the pass ends. It is fetched during the
pass, but sends no line and does not retire (and so releases no leaf slot)
until the pass ends.

The close rows follow section 4.1 of the specification as committed at
``5b5a423``. An entry that is not collecting or fetching, whose lines have no
waiter and no sequence being sent, and which still has an open sequence or an
owed close, moves them to a free row of its group and is freed. With every
row taken it keeps them and is freed after its last close. A miss of the
group that is listed marks its line in the row, and a row answers a marker
with CLOSE unless the line is marked. A row is freed with its last open or
owed line, and its marks go with it. An entry given to the group, directly or
by a pass, takes back the row's lines and marks. As in the RTL, the answer to
a marker is taken from the waiting bit of an entry (``line_waiting``) and its
listed bit (``line_listed``), or from the listed bit of a row
(``row_listed``). An entry sets the waiting bit when a waiter joins and when a
pass moves a waiter to it, and clears it when the line's sequence starts. It
sets the listed bit when a miss of an open line is listed behind it while it
collects or after its walk has failed. A collecting entry clears its listed
bits when its pass ends. A failed entry keeps them until it is freed, and
takes them to its row when it moves there. A row's listed bits become the
waiting bits of the group's next entry.

A walk fails when it finds an invalid pointer, which for an unmapped group the
model takes as a step of its own some time after the entry is given. In the
sender and hand-over configurations a leaf fetch may also end in an error. A
failed entry fetches nothing and sends every waiting line as NOLINE, with
WALK_ERROR after a fetch error and UNMAPPED otherwise. A miss of a group whose
entry has failed does not join it. It is listed, and the pass keeps it, as it
keeps a waiter of a marked group, until the failed entry is freed or has moved
to a close row. The group's next entry then walks again.

A failed entry marks a line as listed for every miss that is listed or kept
behind it while the line is open or still to be sent, and a waiter that a
pass moves into an entry clears its line's listed bit, because its waiting
bit takes over. This is the walk's rule, ``FULL_MARKS`` in the model. With
the mark set only for a line that is open when a miss arrives, every
configuration fails (case 5.13), because a miss listed behind a failed entry
whose line is still to be sent, or a listed waiter that the pass keeps for a
failed entry, holds back no CLOSE. The failing configuration ``marks_open``
runs that rule.

A leaf fetch waits while its group's pending-write count is above zero
(*L2C Map Translator: Specification*, section 5.1, rule 5). Once the
sequencer finds the fetch held, which is a step of its own in the model, the
entry starts no sequence until the fetch is sent, and its closes are still
sent. Entries that hold no fetch send as before.

In the sender and hand-over configurations the last beat of a leaf fetch may
also hand a line over (specification, section 4.1). The entry must not be
collecting, its only waiting line must be fresh, need the fetched line and
have no open sequence or owed close, the landed register must be empty, a
close row must be free and the sender must not hold the entry's list. The
line's sequence then takes the waiters of that line in the entry's list to
the landed register, the entry's open and owed lines and the handed line go
to a row, and the entry is freed. The landed sequence starts before any other
sequence or close. The sender holds an entry's list from the head of a
sequence that it took until that sequence's last replay, when it puts the
waiters of the entry's other lines back. Waiters put back into an entry that
has been freed are lost. The hand-over is a free choice whenever its
conditions hold, so sending such a line later is explored as well.

The message model runs in seven configurations, made from one file. The main
configuration has the sizes below, the smallest at which every structure fills
and requests collide. The list and pass configurations are made from it by
``make model`` and have two entries and three waiters, so that one pass gives
entries to two groups and moves a waiter past one that it keeps. The list
configuration has three groups, one of them mapped. The pass configuration has
four groups, all unmapped, which is the smallest case in which a pass gives an
entry after it has kept a waiter. To stay within five minutes both keep one
hazard slot, one value of a line, single-entry miss and fill queues and no core
reset.

The main, list and pass configurations have no close row, so every entry
keeps its lines until its last close, which is the case of section 4.1 in
which all four rows are taken. The rows configuration has one row, one entry
and three waiters, with the lines and groups of the main configuration and
the cuts of the list configuration. A line of a row is listed before its
marker only with three requests in flight (the replay whose marker is on its
way, the miss that holds the only entry and the listed miss). One entry and
one row for two groups reach both a row and the full case, in which one
group's entry keeps its lines while the other group holds the row.

In every configuration but two, a waiter that arrives while its line's
sequence is being sent joins that sequence, and an entry moves to its row
only once its sequences have been sent. In the sender and hand-over
configurations, as in the walk, the sender takes a line's waiters at its
head, a later waiter sets the line's waiting bit and waits for the next
sequence, and an entry may move to its row while its last sequence is still
being sent, as the miss-interval change of section 4.4 does when the sender
takes it. The sender configuration has the requests and lines of the main
configuration with one row, one hazard slot, one value of a line,
single-entry miss and fill queues and no core reset, and its fetches may fail
and hand their line over.

The hand-over configuration has the sender configuration's rules with three
requests and only the two lines of group 0. That is the fewest with which a
fetch lands while the sender holds its entry's list with a waiter of the
other line, and a later miss of the fetched line has joined the entry's new
list (case 5.14). With one group the close rows are never all taken.

The collect configuration lists a miss of an open line behind a collecting
entry. That needs four misses to pass the bank ahead of the line's marker:
one that takes the only entry, whose walk fails, two of the other line of the
group, which are listed behind the failed entry, and the miss itself, which
arrives while the pass that gives the group its next entry goes on to the
second listed miss (case 5.11). The configuration therefore has four
requests, a miss queue of four and two rows, and only LOOKUPs of unmapped
lines, to fit the time. With five requests it took 842 s (8,360,064 states),
past the budget.

The sizes of the seven configurations are given below.

==================================  ====  ====  ====  ====  ======  =========  =======
Item                                Main  List  Pass  Rows  Sender  Hand-over  Collect
==================================  ====  ====  ====  ====  ======  =========  =======
Lines in group 0                    2     1     1     2     2       2          2
Lines in groups of their own        1     2     3     1     1       0          1
Mapped lines                        2     1     0     2     2       2          0
Ways in the set                     1     1     1     1     1       1          1
Requests and waiter records         2     3     3     3     2       3          4
UPDATEs                             yes   yes   yes   yes   yes     yes        no
Hazard slots                        2     1     1     1     1       1          1
Miss-table entries                  1     2     2     1     1       1          1
Close rows                          0     0     0     1     1       1          2
Values of a line                    2     1     1     1     1       1          1
Access queue depth                  1     1     1     1     1       1          1
Miss queue depth                    2     1     1     1     1       1          4
Fill queue depth                    2     1     1     1     1       1          1
Write-through and AXI write depth   1     1     1     1     1       1          1
Core resets in a trace              1     0     0     0     0       0          0
Waiters taken at the head           no    no    no    no    yes     yes        no
Fetch errors                        no    no    no    no    yes     yes        no
Hand-over at the last beat          no    no    no    no    yes     yes        no
==================================  ====  ====  ====  ====  ======  =========  =======

The two lines of group 0 stand in for two lines of one group in different
banks, so they also share a set here. One reset is taken in each trace of the
main configuration, because a reset that is always possible would satisfy the
drain check in every state. With one value, the list and pass configurations
check order through the list properties and the replay order rather than
through data, which the main configuration covers.

3 Pipeline model
----------------

Accesses, line and address fills, replays and closes enter one per cycle and
pass the stages read, data register, compare, select, merge and write. The
macros are single ported. A write at the write stage takes the read slot of
its cycle, which is the only stall. An install writes the whole tag row of the
set. The merge stage takes the line leaving the write stage as a bypass, and
the forwarding chain applies every write to each access that read the set
before that write and has not yet merged. The victim choice takes the way named
by the LFSR when its line is not pending, else another way whose line is not
pending, and installs nothing when every way is pending. Tag compare, pending
check and way select are resolved at the merge stage, which sees the same data
that the compare and select stages see with the chain.

The pipeline model uses one set of two ways, three lines, two requests and two
values of a line.

4 Results
---------

The results below were measured by ``make model -j 3`` at commit
``07a9bbc``, with two verifier threads for each passing configuration
and one for each failing one, on the shared machine at a load of about 12
on its 15 cores. Time is the verifier's own figure. Every passing
configuration reached every cover.

=====================  ==========  ===========  ========  ======
Model                  States      Rules fired  Time (s)  Errors
=====================  ==========  ===========  ========  ======
l2c_messages           4,901,487   18,510,557   216       0
l2c_messages_list      2,884,660   11,077,658   181       0
l2c_messages_pass      4,651,697   17,481,560   290       0
l2c_messages_rows      3,857,926   13,892,525   250       0
l2c_messages_sender    2,518,937   8,845,053    121       0
l2c_messages_handover  3,267,430   11,260,920   165       0
l2c_messages_collect   1,320,378   4,761,438    90        0
l2c_bank_pipeline      4,781,425   11,393,826   145       0
l2c_walk_fetch         2,067,531   14,998,461   90        0
=====================  ==========  ===========  ========  ======

Each failing configuration failed on the check named in the table below.

================================  ==========================================  =========
Configuration                     First failing check                         States
================================  ==========================================  =========
l2c_messages_row_unlisted         fill for a line that is not pending         426,254
l2c_messages_collect_uncounted    fill for a line that is not pending         228,461
l2c_messages_sender_uncounted     fill for a line that is not pending         25,386
l2c_messages_handover_held        request lost                                290,100
l2c_messages_sender_failed_join   access accepted after its walk failed       2,691
                                  ends in error
l2c_messages_sender_hold_ignored  held leaf fetch overtaken by later UPDATEs  676,528
l2c_messages_marks_open           close decided against the waiters           2,355
l2c_walk_fetch_s1                 deadlock                                    750
l2c_walk_fetch_s2                 walk reads a slot replaced after its probe  276,147
l2c_walk_fetch_s3                 group fetched twice while in flight         700
l2c_walk_fetch_s4                 read ID reused before the last beat of its  974
                                  burst
l2c_walk_fetch_copy               sender copies a line overwritten by the     29,169
                                  next fetch
================================  ==========================================  =========

Cover points show that the following were reached: every waiter record in use,
the allocation list in use, full miss, fill, write-through and AXI queues, both
hazard slots in use, a fill run without install, a close that leaves its line
pending, a refetch of a stale slot line, two installs in flight and a replay
two cycles behind a merge. In the list and pass configurations they also show
a pass that gives entries to two groups, a waiter that stays listed, and a
pass that reaches a waiter of a group it gave an entry after a waiter stayed
listed. A copy of the pass configuration with a flag for the event showed that
a pass gives an entry after it has kept a waiter (3,931,055 states, no error,
drain check not run).

The covers of the main configuration
also show a leaf fetch held by pending writes and a failed entry with a listed waiter, which the list
configuration reaches as well. In the rows configuration the covers also show
a close row in use, a full row with an entry that keeps its open lines, a
row's lines handed to an entry given by a pass, a listed line of a row whose
marker is still to come and a failed entry that takes a listed line to its
row. In the sender and hand-over configurations they show a row that holds a
line whose sequence is still being sent, a fetch that lands while the sender
holds its entry's list, a line handed over while the sender is busy, and a
failed fetch with a waiter. In the collect configuration they also show a
listed line of a collecting entry whose marker is still to come. A copy of
the collect configuration at ``ffac894`` with ``FULL_MARKS`` set and a cover
added for it showed two rows held at once (1,320,378 states, no error). In
the fetch model they show an error burst in flight,
a walk that waits on an interior fetch, a listed miss behind full entries, a
resident group replaced while a walk needs it, a line copied from the macros
after its entry was freed while another fetch is in flight, a line kept in its
slot for its head while the copy register is busy, and a pass fetch while a
pointer read is pending.

Every check added with the rules of sections 2 and 6 was seen to fail on a
copy of the model with the one change named below, run with one verifier
thread so that the trace is the shortest. The copies are not kept. The first
five rows were run at commit ``830492c``, whose close rules are unchanged
since, and the rest at commit ``d6564fa``. Trace length counts the rules fired
after the start state.

==================================  =============  ==========================================  =====
Change                              Model          First failing check                         Rules
==================================  =============  ==========================================  =====
Late note cleared only by a close   l2c_messages   pending line can still close                23
Late note cleared only by a close   pipeline       pending line can still close                23
Line freed at its marker            l2c_messages   close finds its line freed                  10
Head sent while a close is owed     l2c_messages   sequence open while its close is owed       12
Same, without that invariant        l2c_messages   close finds its line freed                  20
Arrival joins a pass entry          list           listed waiter of a group that holds an      28
                                                   entry
Pass stops at a kept waiter         list           listed waiter of a group that holds an      34
                                                   entry
Kept groups ignored by the pass     list           waiter joined ahead of a listed one         33
Arrivals never matched to entries   list           second entry for one group                  6
==================================  =============  ==========================================  =====

The first two rows are case 5.8, and rows six to eight are case 5.9. With the
rules as committed, the models pass the same checks (first table).

A head-only list was also run as a trial on copies of the model at commit
``830492c``. Only the head of the list may take or join an entry, and every
miss is listed while the list holds a waiter. If an entry cannot retire while
a waiter of its group is listed, both the main and the list configuration
deadlock (18 and 27 rules). The head then waits for an entry that is held only
for a listed waiter behind it. If an entry retires once no waiter of its group
is joined to it, both configurations pass with the drain check (5,031,610 and
2,820,421 states).

5 Cases found
-------------

Each case below was found by removing or changing one rule of a model. The
sequences are short enough to become testbench cases. Lines are named A and B
(one group, one set) and C (an unmapped group), and cycles count from the first
read. In the list configuration, lines D and E are unmapped and each has a
group of its own, and A is alone in its group.

5.1 Access sent after the close marker
   UPDATE U of A parks, A is fetched and installed, and U replays as the last
   waiter, so the bank sends the marker. LOOKUP L of A reaches the bank before
   the close, finds A pending and goes to the walk. The close then clears the
   pending state, and the walk later sends an ADDR sequence for a line that is
   no longer pending, while a LOOKUP after the close would hit A directly. The
   bank must note any access sent to the walk after the marker and keep the
   line pending through that close.

5.2 Stale line served from the fill-buffer slot
   LOOKUP of A and UPDATE U of B miss. The group is fetched and B is installed.
   U merges B to 1 and its write-through is still queued. A is then installed
   over B, which is no longer pending, and the entry stays open for A. A LOOKUP
   of B misses, joins the open entry and gets B as 0 from the slot. The
   pending-write count holds new fetches only. The walk must therefore mark a
   slot line stale when it sends an UPDATE replay for it, and fetch the group
   again once the count is zero before it serves that line as data.

5.3 Pending line evicted
   A is installed with a LOOKUP of A still waiting in the walk, so A stays
   pending for a second sequence. A fill of B in the same set picks A's way.
   The ADDR sequence for A then finds no line. In the pipeline model the same
   happens when an UPDATE of A parks after the install. The victim choice must
   skip every pending line, not only a line with a write in the pipeline, and
   the fill must run without install when every way is pending.

5.4 Short forwarding window
   UPDATE U of B is read in cycle 1 and goes to the walk. The LINE fill of B
   is read in cycle 6, merges in 10 and writes the tag row in 11. U's replay is
   read in cycle 8 and merges in 12. A chain that holds the install only from
   its merge to its write misses the replay, which finds no line. The chain
   must keep each written line until every access that read the set before
   the write has merged, which is three cycles after the write.

5.5 Tag rows not forwarded
   A LINE fill and its replay enter in adjacent cycles. If only data is
   forwarded, the replay merges against the tag row that it read before the
   install and finds no line. Installs must forward the whole tag row.

5.6 Miss that overtakes the allocation list
   LOOKUP of C takes the only entry and LOOKUP of A waits on the allocation
   list. When C closes and its entry retires, a second LOOKUP of A arrives and
   takes the free entry ahead of the listed one. The two waiters of A are then
   split between the entry and the list, and A's sequence can never start. A
   design that let the listed waiter join later would replay it out of order
   instead. A miss must compare its group with every listed waiter and join the
   list behind them, and each listed waiter must keep its 22-bit group address.

5.7 Hit on a pending line
   UPDATE U of A parks, A is installed, and LOOKUP L of A issued after U hits
   the cached line before U replays and returns the old value. Every access to
   a pending line must go to the walk.

5.8 Late-access note kept across a marker
   LOOKUP L1 of C goes to the walk, and LOOKUP L2 of C follows it. The walk
   sends L1's NOLINE sequence before L2 arrives there, so L1's replay is the
   last one, and the bank's marker M1 follows L2 on the miss path. LOOKUP L3
   of C then reaches the bank and is noted as late. The walk
   holds L2 when M1 arrives, so it sends no close and serves L2 and L3 in one
   new sequence, whose marker M2 is answered with CLOSE. If the note is
   cleared only by a close, it is still set when that close arrives, and C
   stays pending with nothing left that could close it. Every later access to
   C then parks. The bank must clear the note when it sends a marker, because
   every access noted before that marker is served in the sequence that the
   marker ends. The pipeline model reaches the same state with LOOKUPs of A
   in 23 cycles. This is case P4 of *L2C Map Translator: Design Review*,
   section 2.

5.9 Allocation-list pass
   Three trials in the list configuration each change one part of the pass.
   If a miss joins an entry that the running pass has given its group, it
   overtakes a waiter of the group that the pass has not yet reached. If the
   pass stops at the first waiter that stays listed, a later waiter of a group
   that the pass gave an entry is left on the list while its group holds an
   entry. The next pass meets it there, and a miss of that group in between
   would join the entry ahead of it. If the pass gives entries after a waiter
   has stayed listed without regard to the kept groups, a later waiter of the
   kept waiter's line takes an entry freed during the pass and joins ahead of
   it. In the third trace LOOKUPs of D and E hold both entries and a LOOKUP of
   A is listed. D closes and its entry retires while a second LOOKUP of D is
   listed, and the pass gives A the free entry. A third LOOKUP of D is listed,
   the pass keeps the second because no entry is free, E's entry retires, and
   the third LOOKUP of D takes it.

5.10 Listed line of a close row
   In the rows configuration, LOOKUP L1 of A takes the only entry, and
   LOOKUP L2 of C is listed. LOOKUP L3 of A reaches the bank while A is
   pending. The walk sends L1's replay, A's entry moves to the row, and the
   pass gives C the entry. L3 then reaches the walk and is listed, ahead of
   A's marker. If the row does not mark L3's line, it answers the marker with
   CLOSE, which ends A's pending state because L3 left the bank before the
   marker. C is served, its entry moves to the row, and the next pass gives A
   an entry for L3, whose ADDR head finds A not pending (29 rules). With the
   mark, the marker is answered without a CLOSE and L3 is served in a new
   sequence. This is case M4 of *L2C Map Translator: Design Review*, section
   2, and the failing configuration ``row_unlisted`` of ``make model``.

5.11 Miss listed behind a collecting entry
   In the collect configuration, A and B are the two lines of one unmapped
   group. LOOKUPs L1 of A, L2 and L3 of B and L4 of A pass the bank in that
   order. L1 takes the only entry, whose walk fails, so L2 and L3 are listed.
   A's NOLINE sequence is sent and the failed entry moves to a row with A's
   open line. The pass gives the group the entry at L2, taking back A's open
   line, and L4 arrives before the pass reaches L3. L4 is listed behind the
   collecting entry, and A's marker then arrives. If L4 does not mark A as
   listed, the marker is answered with CLOSE, which ends A's pending state
   because L4 left the bank before the marker, and L4's NOLINE head later
   finds A not pending (27 rules). This is case M5 of *L2C Map Translator:
   Design Review*, section 2, and the failing configuration
   ``collect_uncounted``.

5.12 Waiter that joins after the head
   In the sender configuration, LOOKUPs L1 and L2 of A pass the bank. The
   walk takes L1, fetches the group and sends A's head, which takes L1 alone,
   and L2 then joins the entry. L1's replay and A's marker follow. If L2 does
   not set the line's waiting bit, the marker is answered with CLOSE, which
   ends A's pending state, and L2's head then finds A not pending (17 rules).
   This is case M6 of *L2C Map Translator: Design Review*, section 2, and the
   failing configuration ``sender_uncounted``.

5.13 Miss listed behind a failed walk
   In the main configuration, LOOKUPs L1 and L2 of C pass the bank. L1 takes
   the only entry, and the walk finds C's pointer invalid before L2 arrives,
   so L2 is listed. C is not open then, so the walk's rule marks nothing.
   C's NOLINE head takes L1, and its marker is answered with CLOSE, which
   ends C's pending state because L2 left the bank before the marker. The
   entry retires, the pass gives C an entry for L2, and L2's NOLINE head
   finds C not pending (19 rules with the direct check of the close decision
   dropped, and 12 rules to that check). For a mapped group whose fetch
   fails while a waiter of a cached line is joined, the same CLOSE would let
   a later LOOKUP hit the line ahead of a listed UPDATE. That follows from the
   rule and was not run, because the configurations with fetch errors have
   one value of a line.

   Two copies of the model showed that a narrower repair is not enough.
   With a line that is still to be sent also marked at the miss's arrival,
   the sender configuration fails in the same way on a waiter that was
   listed before its group had an entry, which the pass keeps after the
   entry that it gave at an earlier waiter has failed. With kept waiters
   marked as well, the collect configuration fails on a mark that outlives
   its waiter. A miss listed behind a collecting entry marks its open line,
   the pass moves the miss into the entry, and the entry fails during the
   pass, so the mark stays after the miss's sequence. The line's next marker
   is then answered without a CLOSE although no waiter is left, and the line
   stays pending with nothing that could close it (32 rules, check that a
   pending line can still close, with the direct checks of the marks
   dropped). The rule of section 2 (``FULL_MARKS``), which the walk follows
   from ``c1e2d05`` on, covers all three, and with it every configuration
   passes (section 4).

5.14 Hand-over while the sender holds the entry's list
   In the hand-over configuration, LOOKUP L1 of A is handed over at its
   fetch's last beat, A is installed, and LOOKUP L2 of A, which found A
   pending and cached, joins the group's next entry. LOOKUP L3 of B joins the
   same entry and its fetch is sent. A's ADDR head takes the entry's list,
   which holds L2 and L3, and keeps L3. LOOKUP L4 of B then joins the entry's
   new list, and the fetch lands with B the only waiting line. If the
   hand-over does not wait for the sender, it hands B over with L4 and frees
   the entry, and A's last replay puts L3 back into the freed entry, where it
   is lost (24 rules, check ``request lost``). This is the case of the walk
   that the hand-over's condition on the sender's list closes, and the
   failing configuration ``handover_held``.

5.15 Miss that joins a failed walk
   In the sender configuration, LOOKUP L1 of A takes the entry and its fetch
   ends in an error. LOOKUP L2 of B, accepted after that, reaches the walk. If
   it joins the failed entry, B is sent as NOLINE and L2 ends with WALK_ERROR
   (12 rules). Listed instead, L2 waits until the failed entry is freed and
   walks again. This is the failing configuration ``sender_failed_join``.

5.16 Leaf fetch held while UPDATEs of another line go on
   In the sender configuration, UPDATE U1 of A is handed over at its fetch's
   last beat and replayed, so its group has a pending write. LOOKUP L of B
   takes the group's next entry, and UPDATE U2 of A joins it. The sequencer
   finds B's fetch held by the count. If the entry still sends A's ADDR
   sequences, U2 is replayed and raises the count before U1's write has its
   response, and UPDATE U3 of A follows in the same way, so B's fetch waits as
   long as such UPDATEs come (33 rules, check that a held fetch is overtaken
   by fewer UPDATE replays than there are waiter records). This is the
   failing configuration ``sender_hold_ignored``.

6 Decisions
-----------

The interface rules were modelled as stated. The choices where they leave
the behaviour open, and the trials of other choices, are listed below.

* The walk sends CLOSE only when no waiter of the line arrived before the
  marker. Otherwise it starts a new sequence without a close.
* The bank clears its note of a late access when it sends a marker, and a
  close frees the line unless an access was noted after that marker
  (case 5.8).
* The walk keeps the close that it owes a line as a bit of its own, and starts
  no sequence of that line until the close has been sent, as the walk's
  readiness of a line (``line_ready``) requires no close owed. Without that
  wait, the owed close reaches the bank after the next sequence and frees the
  line before that sequence's marker is answered, and the second close finds
  the line freed.
* A fill-buffer slot line that has had an UPDATE replay sent is stale until
  the group is fetched again (case 5.2). This rule is given as rule 5 in
  *L2C Map Translator: Specification*, section 5.1.
* A waiter on the allocation list keeps its group address, and a new miss of
  a group with listed waiters is listed behind them (case 5.6).
* Each part of the pass rule of section 4.1 is needed. A miss to a collecting
  group must be listed, the pass must go on to the end of the list and move
  the waiters of the groups that it has allocated, and a group with a kept
  waiter must not be allocated in the same pass (case 5.9).
* Before section 4.1 stated that a collecting entry sends no line, the model
  was also explored at commit ``830492c`` with sequences allowed from entries
  in a pass, in the rule of that time. The main configuration (7,685,557
  states, with fetches also allowed while a close is owed) and the list
  configuration (6,062,090 states) showed no invariant or assertion failure.
  Their drain checks were stopped and are not claimed.
* A line does not start its group's fetch while the walk owes it a close, as
  in earlier revisions of the model. The walk's fetch request does not wait
  for the close, and the pass's fetch of the miss-interval change waits only
  for the line to have no open sequence. Copies of the main and rows
  configurations of commit ``6ff81b4`` that let the fetch start while a
  close is owed passed with the drain check (4,356,018 states in 380 s and
  2,714,100 states in 274 s, one verifier thread each).
* The walk's answer to a marker is taken from one bit a line, as in the RTL,
  and not from the list of waiters. The model asserts at every marker that
  the bit agrees with the waiters that the walk holds. The failing
  configurations ``row_unlisted`` and ``collect_uncounted`` drop that
  assertion, so that the ordering checks are the ones that fail.
* Outside the sender configuration an entry moves to its close row only once
  the last replay of each of its sequences has been sent, and a waiter that
  arrives while a sequence is being sent joins that sequence. A copy of the
  rows configuration of commit ``5256257`` with the sender configuration's
  rule (``SENDER_LIST``) passed with the drain check, 7,098,663 states in
  606 s with two verifier threads, which is past the budget.
* The main, list and pass configurations keep no close row (section 2), so
  they check the case in which every row is taken.
* The hold of a LOOKUP behind an unparked UPDATE (rule 1 of *L2C Map
  Translator: Specification*) was also removed from the message model as a
  trial. No check failed, because an overlapping LOOKUP goes to the same bank
  queue behind the UPDATE and then finds its line pending. The rule is kept,
  and the bench must still cover it.
* A fetch fails in the step that takes its last beat, and the requests valid
  in that step are the ones that may end with WALK_ERROR. The model thus
  takes the bound of *L2C Map Translator: Interface*, section 3.4 as zero
  cycles and checks that every miss that reaches the walk after the failure
  walks again.
* Waiters that the sender puts back into a freed entry are dropped. In the
  walk they may also reach the entry after it has been given to another
  group, where they are replayed for that group's line. Either is a lost or
  misdirected response, and the first is enough for the check.
* The walk starts no sequence of an entry whose fetch is held, which is
  stronger than needed for the bound. A rule that held only UPDATE replays
  of the group's other lines was not tried.

7 Limits of the models
----------------------

The models leave the following out. The response path and the east link
always drain. Journal batches, write errors, ECC errors and register access are
not modelled. The interior levels of the walk are taken as resident, so an
ADDR sequence needs no fetch, and a NOLINE walk needs only its entry. The
message model has one bank and one way, so ownership across ways is checked
only in the pipeline model. The pipeline model takes line data straight from
DRAM, with the walk's wait for write responses, and answers the close in the
cycle after the marker at the earliest, which is shorter than the real round
trip. Credits for the response, miss and write-through queues are taken as
always available in the pipeline model. The fill-buffer budget (32 slots for
fetches and resident interior groups) is a throughput question and is left to
the bench.

The pass is modelled one waiter a step. The walk's two cycles a step, its link
writes, its waits while a message arrives or the sender reads a record, and
the one-cycle delay of its spare entry are left out, and any number of other events may fall between two
steps. The list and pass configurations leave out core resets, data values, a
second hazard slot, queue depths above one on the miss and fill paths, and
refetches of a stale slot line, which the main configuration covers. The one
mapped line of the list configuration is never evicted, so its later
sequences are ADDR, and every sequence of the pass configuration is NOLINE.
Passes that give more than two entries or meet more than three waiters are not
reached in any configuration.

Fetch errors, the hand-over and the bound on a held fetch are checked only in
the sender and hand-over configurations, which have one value of a line. A
failed UPDATE is therefore checked for its status and its write count but not
for its data, and the failed walk is checked for a leaf fetch only. An
interior fetch error, the delay from the failing beat to the walk's failed
state and the window of accesses that interface section 3.4 allows in that
time are left to the bench. The sender's holding of a list, the hand-over and
the fetch hold are each one atomic step. With one entry and one row in both
configurations, a fetch never lands while the sender holds the list of
another group, because that group's row then takes the only row.

Close rows are left out of the main configuration (section 2). Two rows are
held at once only in the collect configuration, which has no UPDATE, no data
and no cached line. In the walk's miss-interval change an entry moves to its
row when the sender takes its last sequence, while that sequence's replays
are still being sent, and the pass may send a leaf fetch for a line that is
owed a close. Only the sender configuration lets an entry move while its
sequence is sent, with two requests, and ``make model`` starts no fetch for a
line that is owed a close, which only the copies of section 6 allowed.

8 Fetch model
-------------

``l2c_walk_fetch.m`` follows the rules of the walk's change for the miss
interval (section 4.4 of the specification). Each miss is the walk of one
leaf group. A miss whose leaf node address is known fetches its leaf group at
once, and any other miss first reads its pointer from the one interior
group. A miss is listed while every entry is taken. Only the sequencer and
the allocation pass take slots, and the AXI read ID of a fetch is its slot
number.

The rules modelled are listed below.

* The sequencer probes the fill buffer, decides in the next cycle, and reads
  a pointer from a resident group after its decision. It takes a free slot
  first, then a resident group. An interior group keeps its slot from its AR,
  and a walk that finds it in flight waits on that slot. The decision checks
  the probed slot again, because its last beat may land in between.
* A pass step that gives a listed miss an entry also sends its leaf fetch when
  the leaf address is known and a slot is free. It takes no slot between the
  sequencer's probe and decision, but may take one between the decision and
  the pointer read.
* The fabric may present the next beat of any outstanding read ID, in any
  order and after any delay, and any beat may carry SLVERR. A burst is always
  four beats, and a beat stays on the channel until it is taken.
* Every beat is taken when it is presented. At the last beat an interior
  group becomes resident, or its slot is freed and its walks fail when a beat
  had an error. A leaf fetch with an error frees its slot at the last beat
  and its walk sends NOLINE.
* At the last beat of a good leaf fetch the line's sequence may go to the
  sender's landed register when that is empty, even while the sender is
  busy, and the entry is freed. With the copy register free the line is
  copied into it, from the beat when it is the burst's last beat, and the
  slot is freed at once, or otherwise from the macros in a step with no beat
  on the channel, and the slot is freed then. With the copy register busy
  the slot stays taken until the sender reads the line at the sequence's
  head. A landed sequence starts before any other, and its head waits for its
  line. Any other landing keeps the data in the slot until the sender reads
  the line and releases the slot.

The checks are listed below.

=====================================  ====================================================
Property                               Check
=====================================  ====================================================
``axi_rready`` never waits             Every presented beat is taken at once. Every miss
                                       can still be answered from every reachable state,
                                       and no state is without a rule to fire.
No read ID reused too early            Every AR finds no beat of its ID still to come or
                                       on the channel, error bursts included.
No slot replaced under a walk          A pointer read, and a decision to wait on a slot,
                                       find the group that the probe found.
A group in flight is fetched once      Every AR finds no slot in flight for its group, and
                                       no two slots hold one group.
No line overwritten before its copy    The sender's copy finds no beat of a later fetch
                                       landed on its line.
=====================================  ====================================================

The model has three misses, two entries, two slots (so two read IDs), one
interior group, three leaf groups and four beats a burst. Two walks then share
the interior group, a third miss is listed behind full entries, and a pass
that finds no free slot meets a resident group.

Five failing configurations change one rule each, as listed below, and
``make model`` requires each to fail on its check (section 4). They run with
one verifier thread, so the trace is the shortest.

=================  ==========================================================
Configuration      Change
=================  ==========================================================
``s1``             Slot taken at the first R beat, with one slot and two
                   read IDs
``s2``             Pass takes a resident group when no slot is free
``s3``             In-flight interior group found only once it lands
``s4``             Slot and ID of a failed leaf fetch freed at its first
                   error beat
``copy``           Slot freed at the last beat before its line is copied,
                   with no wait
=================  ==========================================================

The traces give the cases below.

8.1 Slot taken at the first beat (S1)
   Two leaf fetches are sent with read IDs 0 and 1 and one free slot. The
   first beat of ID 0 takes the slot, and the first beat of ID 1 is presented
   next and waits for a slot. The three remaining beats of ID 0 are behind it,
   so the slot is never freed.

8.2 Resident group replaced by the pass (S2)
   Miss A walks the interior group into slot 0, and miss B fetches its leaf
   group into slot 1. A's step probes the interior group, now resident, and
   decides to read it. B's leaf lands with its line in beat 0, the sender
   takes B's sequence and slot 1 stays taken for the copy. The pass gives
   listed miss C the freed entry and, with no slot free, takes slot 0 for
   C's leaf fetch. A's pointer read then reads C's slot.

8.3 Interior group fetched twice (S3)
   Misses A and B both need the interior group. A's step fetches it into slot
   0. B's step probes before the first beat and, finding no slot, fetches the
   group into slot 1.

8.4 Read ID reused after an error (S4)
   A's leaf fetch gets SLVERR on its first beat, and its slot and ID are
   freed. B's leaf fetch takes the slot and sends its AR with ID 0 while three
   beats of A's burst are still to come.

8.5 Line overwritten before its copy (S6)
   A's leaf lands with its line in beat 0, its sequence goes to the landed
   register, and the copy register waits for the line. If the slot were freed
   then, B's fetch could take it, and B's first beat
   would be written over A's line before the sender copies it. The slot
   therefore stays taken until the copy. A first beat that waited for the
   copy would serve as well, because the copy waits only for a step without
   a beat, which the waiting beat gives.

The walk's rules left some choices open, and the model takes those below.

* A walk whose interior fetch ends in an error fails and sends NOLINE, and
  the slot is freed at the burst's last beat.
* The pass may take a slot at any point of a sequencer step except between
  the probe and the decision. A first version of the model let it take one
  there. An interior fetch ended in an error and freed its slot, the pass
  took the slot for a leaf fetch, and a walk whose probe had found the
  interior group in flight then waited on the leaf fetch. The decision must
  therefore see that the slot now holds a leaf fetch (the RTL's
  ``check_live`` does), or the pass must keep out of that cycle.
* No beat waits on the sender, its landed register or its copy register.
  The copy, and a head that reads its line from a kept slot, wait only for a
  step with no beat on the channel, so no cycle of waits passes through an R
  beat.

The model leaves out the AR channel's own flow control, the five-cycle
spacing of leaf fetches, the pass's wait at a prepared waiter, the
sequencer's own use of the leaf address table and write counts, the leaf
address table and its misses, more than one interior level, the pending-write count,
``cfg_root`` changes and the sender's sequences and closes, which are taken to
finish. A resident group that a walk waits on is never taken, because it is
in flight while the walk waits. The conditions of the handoff at the last
beat other than an empty landed register (one waiting line, a fresh copy, a
free close row, no message in the cycle, no list held by the sender) are a
free choice, as is the beat that holds the line, so the model's results hold
for any of them. Misses of a group that has a walk are not modelled, so the
listing of misses behind a failed walk is checked only in the message model,
and so are the hand-over's waiters and the held leaf fetch. Steps are atomic except the sequencer's probe, decision and pointer
read, so races within one cycle are not modelled.
