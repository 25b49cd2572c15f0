===================================
L2C Map Translator: Specification
===================================

1 Function
==========

The block ``l2c`` is one of the two map translators of the array controller.
It turns a host logical block number (LBN) into chunk extents by looking the
block up in a four-level radix map held in controller DRAM. The leaf lines of
the map are cached on chip, and a miss walks the map over an AXI4 master. An
UPDATE rewrites the extents of one window, writes the line through to DRAM and
adds a record to a dirty-page journal.

The block is built in ASAP7 at 850 MHz as a top level with two hardened
partitions. Partition A (``l2c_bank``) is the map-page cache bank and is placed
four times (``u_bank0`` to ``u_bank3``). Partition B (``l2c_walk``) is the walk
engine (``u_walk``). The top holds request steering, the hazard tracker, the
journal and the register port.

The request and response words, the records, the map layout in DRAM, the
register map, the AXI use and the port behaviour under reset are specified in
*L2C Map Translator: Interface*. This document gives the design behind them.

1.1 Address split
-----------------

The 28-bit LBN is split as below. The split follows from the tag macro, a
256x64 part that leaves 16 bits for each of four ways, so the tag is 14 bits
and the set index 8.

==============  ============  ================================================
Field           Bits          Use
==============  ============  ================================================
Block           ``[3:0]``     Block within the 16-block window of a line
Bank            ``[5:4]``     Consecutive windows go to consecutive banks
Set             ``[13:6]``    256 sets
Tag             ``[27:14]``   Stored with a valid bit and a parity bit
Root index      ``[27:22]``   Level 3 pointer
Level 2 index   ``[21:16]``   Level 2 pointer
Level 1 index   ``[15:10]``   Level 1 pointer
Leaf line       ``[9:4]``     Line within the leaf node
Leaf group      ``[27:6]``    Key of a walk, four lines in one 64-byte group
==============  ============  ================================================

A tag row of the 256x64 macro holds four 16-bit way fields
``{parity, valid, tag[13:0]}`` with way 0 in bits [15:0] and even parity over
each field. The macro has no write mask, so every tag write writes the whole
row.

2 Units
=======

Each unit is one or more modules, one module per file. The units are listed
below.

=======  ============  =========================================================
Level    Unit          Function
=======  ============  =========================================================
top      ingress       West skid buffer with a registered ``req_ready``, length
                       clipped to the window, spine register
top      hazard        16 in-flight UPDATEs with range and payload, compare and
                       dispatch in one cycle
top      steer         Bank select, access credits, waiter credits, 4 to 1 miss
                       arbiter, fill path with UPDATE payloads attached
top      merge         Four bank response queues to one east link, two east
                       port slots behind a registered ``ext_ready``
top      journal       Write-through queues, two 256x64 macros holding
                       ping-pong batches of 256 records, batch sender
top      regs          Register port on ``clk_reg``, handshake crossing, CSRs in
                       the core domain, interrupt
bank     queues        Access and fill queues, entry arbitration, output credits
bank     lookup        Raw read register, tag compare and way select, ECC
                       decode of the two records of the selected line
bank     pending       32 lines sent to the walk and not yet closed, each
                       with a reopen bit for accesses after its latest marker
bank     chain         Forwarding chain of four merged or installed lines
bank     rmw           Record select and one-cycle merge that splits and joins
                       extents
bank     fill          Head decision, victim choice, replay source, held line
bank     sweep         Writes every tag row invalid after a core reset, then
                       returns the initial access credits
walk     miss table    ``MISS_ENTRIES`` walks of one leaf group each, match and
                       allocate in one cycle, waiter lists, allocation list
walk     waiters       128 waiter records with the low group bits in two 64x28
                       macros, links and high group bits in flops
walk     sequencer     One level step at a time for all entries, 16-entry
                       table of leaf node addresses
walk     fill buffer   32 slots of 64 bytes in two 128x64 macros, resident
                       interior groups
walk     sender        Fill sequences and CLOSE messages to the banks
walk     write count   Pending write-throughs counted by leaf group, 8 groups
walk     AXI master    Reads for fetches, writes for lines and journal bursts
=======  ============  =========================================================

``MISS_ENTRIES`` defaults to 32 and may be set from 24 to 48 after trial
synthesis. It is set as the default of ``l2c_walk``, because a hardened block is
instantiated without a parameter override.

3 Pipeline
==========

3.1 Hit path
------------

A LOOKUP that hits passes the 12 stages below. Each row is the cycle that ends
with the register named, and the first ends with the edge at which the west
link accepts the request. The east link can take the response at the edge
after stage 12, so the latency is 12 cycles against the specification's limit
of 14.

=====  ==========  ==========================================================
Cycle  Where       Stage
=====  ==========  ==========================================================
1      top         West port register
2      top         Spine register at the centre
3      top         Hazard compare and dispatch to the access register
4      top, bank   Bank input register
5      bank        Macro read, address from the bank input register
6      bank        Raw read data registered (576 bits)
7      bank        Tag compare of four ways, way select, pending-line check
8      bank        ECC decode and correction of the two records of the
                   selected line
9      bank        Merge (UPDATE) or record select (LOOKUP) at the
                   forwarding point, into the bank output register
10     top         Response queue, write-back of a merged line in the bank
11     top         Response merge into the spine register toward the east
12     top         East port slot
=====  ==========  ==========================================================

The east port holds two slots and shows one of them. ``ext_ready`` goes into
a single flop, which records whether the word at the port was taken at the
last edge. The port then shows the other slot, and the slot that was taken
counts as free in the same cycle, so the link still carries a word every
cycle while the input keeps its 590 ps budget for one flop.

The way is selected before the ECC decode, so only the two records of the hit
line are decoded. A LOOKUP or a replay reads the tag macro and the four data
macros. A plain UPDATE and a fill head read only the tag macro, because an
UPDATE goes to the walk in any case and a head needs only the tag row.

A bank starts one access a cycle. An access goes from the input register
straight to the macros when the access queue is empty, and the queue holds
accesses only while the bank is busy. Fills and replays go ahead of new
accesses. A write-back or an install takes the single-port macros for one
cycle, and the message behind it waits that cycle. A replay enters at least
three cycles after its head, so that the head's way is known when the replay
selects its way in cycle 7. Accesses may enter in the two cycles between.

3.2 Forwarding chain
--------------------

The forwarding chain keeps each merged or installed line, with its tag row, set
and way, for four cycles from its write in cycle 10. Every access that read
the macros before that write passes cycle 9 within those four cycles and takes
the newest matching entry there. Holding a line only from its merge to its
write is not enough. With UPDATE U1, LOOKUP L and UPDATE U2 entering one cycle
apart, U2 reads the macros before U1 writes and would merge into the old line.
Installs are kept in the chain like merged lines, because a tag write replaces
the whole row and two installs to one set would otherwise overwrite each other.

The chain has four entries. Its set and way compares are made one cycle early
against the entries as they will stand in the merge cycle, and are registered,
to keep them out of the merge cycle. The tag rows of the chain serve every
access, for the hit of a miss message and for the victim choice. Line data from
the chain serves only replays, because a line with a merge in flight is
pending and every other access to it goes to the walk.

3.3 Miss path
-------------

A miss, every access to a pending line and every UPDATE go to the walk. The
cache holds no DRAM address, so every UPDATE parks once. The bank marks the line
pending and sends a miss message with the line address, op, tag and either the
LOOKUP's offset and length or the UPDATE's hazard slot. The top arbiter adds the
bank number. The walk stores the message as a 20-bit waiter record (tag, op,
bank, offset and length or slot, hit bit) in the low bits of a 28-bit macro
word, whose upper 8 bits are written as zero. The 7-bit link and a 25-bit key
(group, bank and hit bit) of each record are kept in flops.

The pending table of a bank has 32 entries, each with the line, its cached way
and a reopen bit. New accesses are held while fewer than four entries are free,
which covers the accesses already between the macro read and the pending check.

The walk answers with one sequence for each line. A sequence starts with the
line (LINE), with only the line's DRAM address when the line is cached (ADDR),
or with a status when no line exists (NOLINE). The waiters of the line follow
as replays in arrival order. The top attaches each replayed UPDATE's offset,
length, chunk and flags from its hazard slot. The bank runs the replays as
accesses that never go back to the walk, and sends a MARKER through the miss
path after the last one. The marker's hit bit tells the walk whether the line
is now cached. The walk answers the marker with CLOSE, which ends the line's
pending state.

A LINE head is installed unless the tag is already present, every way is
pending, or a record of the line has a double-bit error or a tag that differs
from the line's own. An install writes the corrected records with check bits
computed again. A line that is not installed is held in a register for the
replays of its sequence, and each merge updates that copy. The replays of a
line with an uncorrectable record answer ECC_ERROR, and its marker has the hit
bit 0.

Every replayed UPDATE sends exactly one write-through to the journal, either
the merged line with its DRAM address or a note that nothing was written. The
journal forwards each one in order to the walk, which writes the line as a
one-beat AXI burst, and adds a record naming the line and its address to the
current batch. A full or flushed batch is sent to the walk as 16-beat bursts,
each beat carrying its own address. Bursts are never interleaved with line
writes on the ``wr_`` interface, and line writes go first between bursts.

3.4 Partition interfaces
------------------------

Every partition port is registered inside the partition, the core reset
included. The walk's AXI valid and ready outputs are the only exception: each
is its register ANDed with the walk's registered reset, so that they fall at
the first edge of a core reset although the walk sees the reset a cycle late.
Flow control between the partitions uses credits. The sender holds as many credits as the
receiver's queue has entries, spends one a message, and regains one for each
one-cycle credit pulse. The interfaces are listed below.

==========  =============  =======  ==========================================
Prefix      Direction      Credits  Notes
==========  =============  =======  ==========================================
``acc_``    top to bank    6        Returned only after the tag sweep
``rsp_``    bank to top    4        Per bank, held by the bank
``miss_``   bank to top    4        Per bank, held by the bank
``miss_``   top to walk    none     Absorbed every cycle, ``miss_ready`` is a
                                    level
``fill_``   walk to bank   8        Per bank, held by the walk, relayed by the
                                    top
``wt_``     bank to top    1        Per bank, held by the bank
``wr_``     top to walk    2        Held by the journal (section 4.4)
``wdone_``  walk to top    none     One pulse per line write or journal burst
``cfg_``    top to walk    none     Static configuration from the registers
==========  =============  =======  ==========================================

A bank reserves its response, miss and write-through credits when an access
enters its pipeline, so the pipeline never stalls part way. The top dispatches a
request only while it holds a waiter credit. It holds 128, takes one at dispatch
and returns it when the request's response leaves on the east link. Every
request parks at most once, so the walk never holds more than 128 waiters.

The top relays fills through one register. The walk's fill outputs are its
own registers, so the hazard slot named by a replayed UPDATE is read in the
cycle that the message arrives, and its payload enters the relay register
with the message.

3.5 Queue depths
----------------

Each queue of the top is as deep as the credits of its sender, because a
bank may fill it while the east link or the walk takes nothing. A bank
needs as many credits as the rate that it must sustain times the round trip
of a credit. The round trips follow from the pipeline of section 3.1 and
are listed below. A credit is taken at the issue in cycle 5 and can be taken
again in the cycle named.

==========  ==========================================================  =====
Credit      Path of the credit                                          Again
==========  ==========================================================  =====
``rsp_``    Bank output register (9), top queue (10), earliest pop      14
            (11), top credit register (12), bank input register (13)
``miss_``   A hit returns it inside the bank in cycle 9                 10
``miss_``   A message to the walk takes the path of a response, and     14
            the walk takes one message a cycle
``wt_``     Write-back (10), top queue (11), forward (12), top credit   15
            register (13), bank input register (14)
==========  ==========================================================  =====

The east link carries one response a cycle for all four banks. Consecutive
windows go to consecutive banks, so a stream of hits over a range of windows
gives each bank a quarter of the link, which needs 0.25 x 9 = 2.25 credits.
Four credits let one bank carry 4 / 9 = 0.44 responses a cycle, so the link
keeps 0.9 hits a cycle while no bank carries more than 49% of them. Eight
would let one bank carry 0.89 a cycle for twice the flops.

Four miss credits let one bank start 0.8 hits a cycle, above the share that
its response credits allow, and send 0.44 messages a cycle to the walk. The
walk needs one miss every 12 cycles, and at most one UPDATE every three
cycles can pass the write path of section 4.4, so either rate leaves room.

One write-through credit gives a bank one replayed UPDATE every 10 cycles,
and the four banks together 0.4 a cycle, above the write path's one every
three cycles. UPDATEs to a single window pass at one every 10 cycles.

The queues keep the complement of their words, because the kit's flops have
only an inverted output, and a one-hot read pointer selects the head.

4 Walk engine
=============

4.1 Miss table and waiters
--------------------------

A miss-table entry is one walk of one leaf group (key ``lbn[27:6]``), so the
four lines of a group share it, and the bank field of each waiter names its
line. Match and allocate take one cycle, and an entry allocated in one cycle is
matched by the message of the next, so misses to one group never allocate two
entries.

Each entry keeps one list of its waiters in arrival order, whatever their
line. When a line is ready, the sender takes the entry's whole list, replays
the waiters of that line in order, and puts the waiters of the other lines back
at the front of the entry's list in their order. A miss that arrives while the
sender holds the list starts a new list, which follows the returned waiters.
The entry records for each line whether a waiter is waiting, whether a sequence
is open, whether a close is owed, and whether every waiter since the last
sequence found the line cached, in which case the sequence is ADDR.

An entry does not wait for the markers of its sequences. Once every waiting
line has been sent and its leaf slot released, the entry moves its open and
owed bits to one of eight close rows, keyed by the group, and is freed in the
same cycle. A row answers the markers of its lines by the rule of section 5.1,
and its closes are picked in turn with the sequences and closes of the
entries. A miss of the group that joins the allocation list marks its line in
the row as listed, and a listed line counts as waiting when its marker
arrives, so that no CLOSE is sent ahead of it. When the group next receives an
entry, the row's bits move to that entry in the cycle of the allocation and
the row is freed, so a group never holds both an entry and a row. A row is
also freed when its last open sequence is closed. While all four rows are
taken, an entry keeps its bits and is freed after its last CLOSE. A miss
listed behind a collecting entry whose line is open, or behind a failed entry
whose line is open or still to be sent, marks the line as listed in that
entry, and so does a waiter that a pass keeps for a failed entry. A listed
line likewise counts as waiting when its marker arrives. A waiter that a
pass moves into the entry clears the bit, since its waiting bit takes over.
A collecting entry clears these bits when its pass ends, and a failed entry
keeps them until it is freed or hands them to its close row.

An entry whose only waiting line is served by its leaf fetch is handed over
at the fetch's last beat. In that cycle the line's sequence goes to the
sender, the entry's open and owed bits go to a free close row with the
handed line counted as open, and the entry is freed and becomes the spare
entry. The hand-over needs the conditions below, and an entry that misses
any of them is sent and freed as described above.

* The entry is not collecting, and every beat of the fetch arrived without
  an error.
* Exactly one line is waiting, and it is fresh (section 4.3), has no open
  sequence, no owed CLOSE and is not to be sent as ADDR.
* No message of the group arrives in that cycle, no take of the entry is
  pending, and the sender does not hold the entry's list.
* The sender's landed-sequence register is empty and a close row is free.

A miss of the group that arrives after the hand-over finds no entry and is
treated as any miss without one. The entry that the group receives next
inherits the row, so the handed line is not fresh for its fetch and waits
for its marker.

A miss that cannot take an entry joins the allocation list, one list for all
groups in arrival order. While that list is not empty, every miss without an
entry is listed behind it, even when an entry is free. A miss whose group has
an entry that is neither collecting nor failed joins that entry directly,
because no waiter of its group can be listed.

A miss whose group's walk has failed is listed as well. The failed entry sends
its own waiters as NOLINE and is then freed or moved to a close row like any
other entry, and every pass keeps the group's listed waiters, marking the
filter, until then. The group's next entry walks again. An access that reached
the table before the walk failed ends with the walk's status, and every later
one walks again, however long the sender takes over the failed entry's
sequences.

When an entry is free, a pass runs along the list from its head. It takes one
waiter every two cycles, and waits while a message arrives or the sender reads
a record. The pass gives a free entry to the group of each waiter that it meets,
unless a waiter kept earlier in the same pass may belong to that group. Every
later waiter of a group that the pass has allocated joins that group's entry,
and every other waiter stays listed in its order. The pass marks the group of
each waiter that it keeps in a filter of 64 bits, indexed by a hash of the
group, and a marked group is not allocated again in that pass. A false match
only keeps a waiter until the next pass. An entry allocated by the pass is
collecting until the pass ends. Misses to a collecting group are listed behind,
and a collecting entry sends no line, because waiters of its group may still be
listed.

The order of the waiters of one group, and so of one line, is kept for three
reasons. A group is allocated only at its first listed waiter, since a group
with a kept waiter ahead is marked. Every later listed waiter of the group
reaches its entry in list order before the entry may send. New misses to the
group are listed behind until then. A pass starts only when an entry is free
and begins at the head of the list, so the oldest listed group receives an
entry no later than the next pass, and no arriving miss allocates ahead of a
listed one. The group of every waiter is kept with its record, the low eight
bits in the record's macro word and the rest in flops, so the pass needs no
other store.

A listed miss is prepared while the pass's cursor is on it. As its key
arrives from the macro, its group's leaf node address is read from the leaf
address table and its pending-write count from the count table, in cycles
that the sequencer's probe, decision and decode leave free. A pass step that
gives an entry to a prepared miss also takes a slot and sends the leaf fetch,
when a slot and the read address channel are free, the leaf fetch spacing of
section 4.4 allows it, the sequencer is not in its decision or decode cycle,
and the miss's line has no open sequence and is not a hit. The step marks as
fresh every line of the entry without an open sequence. While only the
channel, the spacing or the sequencer holds such a fetch, the pass waits at
the miss for those few cycles. Every other allocation is stepped by the
sequencer as before. The count is read as the key arrives, and a replay of
the group sent after that belongs to a line with an open sequence, which the
fetch does not serve. Entries step through the sequencer while the pass runs, but
release no leaf slot until it ends. The free list of waiter records is built
in the first cycle after a core reset.

4.2 Sequencer
-------------

One sequencer serves all entries, one step at a time. A step takes a load
cycle, a probe cycle in which the fill-buffer lookup and the leaf address
lookup are registered, and a decision cycle. The next entry is picked in the
decision cycle, so steps of different entries follow each other every three
cycles. A step that reads a pointer from a resident group adds a data cycle
and a decode cycle, and waits while landing beats or line reads hold the
fill-buffer macros. A miss whose leaf node address is in the leaf table sends
its fetch in its first step. A miss that finds its three interior groups
resident but not its leaf address takes five steps (26 cycles).

Entries are stepped in turn, so a walk whose group has landed is stepped
within 32 steps. A step takes at most five cycles and the waits for the
macros, and leaf fetches are spaced five cycles apart, so at least one cycle
in five is free of landing beats. A walk that fails on a pointer with a
double-bit error therefore fails within 512 cycles of that pointer's beat.
This bound is derived here and was not measured under the worst load.

The leaf fetch of a group waits until the group has no pending write-through.
The walk counts them in a table of eight groups, incremented when the sender
sends an UPDATE replay and decremented at the line's write response or at the
note that nothing was written. The sender holds its replays while a new group
would need a row and fewer than two rows are free. A step that finds the
group's count above zero marks the entry, and a marked entry sends no
sequence of any of its lines until its fetch is sent. Its CLOSEs are still
sent. No further UPDATE replay of the group is then sent, so the fetch waits
at most for the write responses of the replays already sent.

4.3 Fill buffer and leaf addresses
----------------------------------

The fill buffer has 32 slots of 64 bytes in two 128x64 macros. Slot ``s`` beat
``k`` is at word ``4s + k``, with the low 64 bits of each beat in ``u_fill0``
and the high 64 bits in ``u_fill1``. Beats are written in arrival order, and
reads of the macros yield to every landing beat. The AXI read ID of a fetch
is its slot number. The rules below keep ``axi_rready`` at 1 and every read
ID unique.

* Every fetch takes its slot before its AR is sent, and an interior group
  keeps its slot from the AR, so every R beat has landing space.
* Slots are taken only by the sequencer's decision and by the allocation
  pass (section 4.1), never both in one cycle.
* A slot is freed at its last beat at the earliest, an error burst
  included, so no read ID is reused before the last beat of its read.
* Nothing that an R beat waits for waits on an R beat. Beats wait for
  nothing, and the line copy below waits only for a cycle without a beat.

The line of a sequence handed over at the last beat (section 4.1) is copied
into the sender's line register. When it is the fourth beat, it is taken
from the R beat and the slot is freed in the same cycle. Otherwise it is
read back in the first cycle without a landing beat, and the slot is freed
in that cycle. The register serves one sequence at a time. A hand-over that
finds it in use keeps the slot, and the sender reads the line from the slot
with the head and frees the slot in that cycle. The sender holds one handed
sequence in a register of its own while it is busy and starts it before any
other pick.

A walk that needs a group already in flight or resident waits on that slot or
reads it, which coalesces walks to one node. An interior group stays resident
after its walks have read it, until its slot is reallocated. A free slot is
taken first, then a resident group whose recently-used bit is clear. The bit is
set when the slot is filled or read, and all bits are cleared when no resident
group is left with a clear bit.

A leaf group's slot is freed once no waiting line can still use it, because
leaf data goes stale after a write-through. The copy of a line in a leaf slot
serves one sequence of that line only. A line whose sequence was open when the
fetch was sent gets no copy, because UPDATEs of that sequence may have been
sent after the fetch, and its next sequence fetches the group again.

Recently used leaf node addresses are kept in a register table of 16 entries
keyed by ``lbn[27:10]``, outside the fill buffer, and replaced in turn. With 32
fetches in flight, all 32 slots can hold leaf fetches while the table still
gives a one-fetch miss. Without it, the three interior groups of a walk would
need resident slots too. Even in the best case, where every miss shares the
same three groups, 29 slots remain and 380 / 29 gives 13.1 cycles a miss, above
the 12 required. A change of ``cfg_root`` frees every resident interior group
and clears the leaf address table, because both belong to one map.

4.4 Throughput
--------------

The requirement is one miss per 12 cycles against a 380-cycle fetch, measured
from the AR handshake to the last R beat. Each walk holds one entry and, while
its fetch is in flight, one slot, so with 32 of each the interval between
misses is the time that an entry is held divided by 32. The floor is
380 / 32 = 11.9 cycles, which leaves about four cycles a miss for everything
that holds the entry outside its fetch.

An entry whose one waiting line is served by its fetch is freed at the last
beat and becomes the spare entry in that cycle (section 4.1), and a miss that
the pass gives it to sends its fetch in the same step. The cycles that still
hold an entry outside its fetch are listed below, for a miss with a known
leaf node address and one waiter, taken from the allocation list with the
pass's cursor on it, and with the sender's landed-sequence register empty.

=========================================================  ======
Part                                                       Cycles
=========================================================  ======
Beat input register, landing and hand-over                 1
Pass step that gives the spare entry and sends the fetch   1
AR register to handshake                                   1
Total                                                      3
=========================================================  ======

A slot is freed in the cycle of the hand-over when the line is the fourth
beat and one cycle later otherwise, so with every slot busy the fetch may
wait that cycle too. An entry is then held for 383 or 384 cycles, which
gives 11.97 to 12.0 cycles a miss, with no cycle to spare for queueing.

Fetches that leave in one burst land in one burst, 380 cycles later, and
the first 32 of a stream leave together. At two cycles a fetch, the sender
could not send each landed line, its replay and the CLOSE that follows its
marker as fast as they landed, and the entries that waited for it kept the
stream in waves of 32. Leaf fetches are therefore spaced at least five
cycles apart, which covers those three fill messages and a cycle of slack.
Interior fetches are not spaced.

The testbench's miss interval reads 12.12 cycles a miss in case B1 of
``+test=review`` and 12.12 in ``+test=cold_rand`` (commit ac18527), against
12.57 and 12.41 before the hand-over (commit 5b5a423), so an entry is held
about 388 cycles. Every landing in case B1 was handed over. The four cycles
above the table are queueing at the allocation pass. A freed entry waits 3.3
cycles on average as the spare before the pass gives it away, because the
pass examines one listed miss every two cycles and a step also waits while
a message takes the group compare or the sender owns the link port. About
one allocation in ten also finds no free slot and is stepped by the
sequencer. Reaching 12.0 needs the next listed miss held ready with its
entry's state, so that it takes the entry in the cycle of the hand-over
whatever the cursor is doing. That register would have to collect the
later waiters of its group like an entry, and it is not built.

A cold walk makes up to four dependent fetches, so its latency is at least
4 x 380 = 1,520 cycles, and with nothing resident the rate would be
4 x 380 / 32 = 47.5 cycles a miss. Runs of 63 cold walks, one under each of
63 root pointers with nothing resident below them, sent back to back in
ascending order of root pointer after 320 misses under the 64th, with the
last beat of every fetch returned 380 cycles after its AR, take 67.0 to 75.8
cycles a miss from the first acceptance to the last response. Other orders
were not measured. These are the 16 random sets of paths
of ``+test=cold_rand`` with ``+seed=1`` to ``+seed=16``, run by
``scripts/cold_walk_spread.sh`` at commit ``287096a``, and the testbench's
bound is 50. Runs with more fetches read the higher figures (198 fetches at
67.0, 216 at 75.8). After each level's fetch lands, the 32 waiting walks are
stepped one at a time, and a step that reads a pointer from a resident group
takes six or seven cycles. Each level therefore adds up to about 200 cycles of
queueing in the sequencer to its 380-cycle fetch, and the 63 walks run in two
waves of 32. The leaf fetch spacing stretches the last level of a wave to at
least 160 cycles. A cold sequential read of 32 windows reads 8 leaf groups and
3 interior groups, 11 fetches in all. Above 32 walks, further walks wait for a
free slot. Every UPDATE visits the walk once and needs no fetch when its leaf
address is known.

The AXI master sends one AW and one W beat every two cycles at most, and up to
16 writes may wait for their responses. A line write is one beat and each
journal record half a beat, so the write path carries at most one UPDATE
every three cycles.

The write queue of the AXI master has one row for each ``wr_`` credit, and a
row is freed when its request moves to the AW and W registers. The round trip
of a credit is given below, from the cycle in which the journal spends it.

=====  ====================================================================
Cycle  Step
=====  ====================================================================
0      The journal spends the credit and loads its request register
1      The walk writes the request into a queue row
2      The request moves to the AW and W registers and frees its row
3      The walk's credit register pulses and the journal counts the credit
4      The journal can spend the credit again
=====  ====================================================================

The W register takes a beat every second cycle, so a four-cycle round trip
needs 0.5 x 4 = 2 credits, and the queue has two rows of 191 bits. A request
spent in cycle 4 reaches the head of the queue in cycle 6, when the W register
takes its next beat, and after ``axi_wready`` has stalled the two full rows
drain at the W register's own rate. Two credits carry 0.5 requests a cycle
whatever their kind. A line write with its half journal beat is 1.5 requests
and 1.5 beats, and a note that nothing was written is one request and no
beat, so every mix of them passes at least one UPDATE every three cycles.
Further rows would only hold requests that the W register cannot take yet.
They would free the banks' write-through credits sooner during a burst of
line writes, but they would not raise the rate.

The response table has 16 rows, one for each write that may wait for its
response. Each row keeps the line and whether the write is a journal burst,
for the pending-write count and the completion. A row is taken when the AW
register is loaded and freed in the cycle after the write response, so at one
line write every two cycles the 16 rows keep the AW channel busy while each
response arrives within 29 cycles of its AW handshake.

For hits, each bank starts one access a cycle and the west link accepts one
request a cycle. The sustained rate of at least 0.9 hit LOOKUPs a cycle allows
for write-backs and installs, which take a bank's macros for a cycle, and for
uneven spread over the banks.

5 Ordering rules
================

5.1 Rules
---------

The rules below decide the outcome wherever requests meet on one line. The
resulting behaviour at the ports is given in *L2C Map Translator: Interface*,
section 5. The testbench checks it against a reference model that applies
requests in acceptance order, and the protocol models of section 14 check the
rules themselves.

1. A request that overlaps an in-flight UPDATE (same window, ranges that
   intersect) is held at dispatch until that UPDATE has parked, which is when the
   top's miss arbiter passes it toward the walk. Dispatch is in order, so the west
   link stalls for those cycles.

2. A bank keeps a line pending from the access that sends it to the walk until
   the walk closes it, and sends every access to a pending line to the walk,
   hit or miss. After the last replay of a sequence the bank sends a MARKER.
   The walk answers it with CLOSE only when it holds no waiter for the line
   that arrived before the marker, whether in an entry or on the allocation
   list. Otherwise it serves those waiters, and any that arrived after the
   marker, in one new sequence with its own marker. The line's reopen bit is
   set by an access for the line sent after its latest marker, and every
   marker clears it. A CLOSE that finds the bit set clears it and leaves the
   line pending, because the walk serves that access in a new sequence. A
   CLOSE that finds it clear ends the pending state. The walk starts no
   sequence of a line while it owes a CLOSE of that line, so the CLOSE reaches
   the bank before the next sequence's head. The miss path carries one message
   a cycle, and the bank updates the bit in the order the messages are sent,
   so a marker and an access never reach the bit in the same cycle. Every
   access that left the bank before an install therefore replays before any
   later access hits.

3. A request sees every UPDATE accepted before it and none accepted after it.
   A LOOKUP accepted before an overlapping UPDATE returns the old mapping. Two
   LOOKUPs to one line may complete in either order.

4. A fill never installs a second copy of a line. If the tag is already
   present, the fill data is dropped and the waiters replay against the cached
   line. The victim choice (an LFSR) skips every way whose line is pending or
   has a write in flight, so a pending line is never evicted. When all four
   ways are pending, or when the fetched line has an uncorrectable record,
   the line is not installed. Its replays run on the fill data held in a
   register, and later waiters fetch the line again.

5. The walk keeps a pending-write count for each leaf group with UPDATEs in
   flight. It counts up when an UPDATE replay is sent and down at that
   UPDATE's line write response or its note that nothing was written. A fetch
   of a leaf group waits until the group's count is zero, and while it waits
   the group's entry sends no sequence (section 4.2). A fetched copy of a
   line serves one sequence only, and never a line whose sequence was open
   when the fetch was sent, so a line is never served from data fetched before
   an UPDATE to it. A line write error is logged with its line in the sticky
   registers and raises ``reg_irq``. Until software clears it, every sequence
   of that line, ADDR included, is sent as NOLINE with WALK_ERROR.

6. A hazard slot keeps its UPDATE's payload until the bank's response for it
   reaches the top, which is after the merge has written the line or refused
   it. The slot is freed in that cycle, before the response leaves on the east
   link. A 17th UPDATE waits for a free slot.

7. No message that frees a structure waits behind one that needs it. Waiter
   credits are taken at dispatch, so the walk absorbs every miss message in the
   cycle it arrives. A miss that finds no free entry waits on the allocation
   list (section 4.1). Fills, replays and close messages have priority into a
   bank, and every fetch holds its landing slot before it is sent.

5.2 Later review cases
----------------------

Six cases found later by reading the plan are listed as R1 to R6 in *L2C Map
Translator: Design Review*, section 2, and three cases found by the protocol
models as M1 to M3. They are settled in the rules and sections above as the
table below shows.

====  ==========================================================  ==============
Case  Settlement                                                  Where
====  ==========================================================  ==============
R1    An access sent after the marker keeps the line pending      Rule 2
R2    Fetches wait on a count per leaf group, not per line        Rule 5
R3    Pending lines are never evicted, and a fill with no         Rule 4
      victim runs its replays without installing
R4    Forwarding reaches every access that read before the write  Section 3.2
R5    Leaf node addresses kept outside the fill buffer            Section 4.3
R6    Group address stored for every waiter on the allocation     Section 4.1
      list
M1    A fetched copy of a line serves one sequence only           Rule 5
M2    Installs stay in the chain until every earlier reader has   Section 3.2
      merged, and replays wait for their head's way
M3    One allocation list in arrival order, collected by group    Section 4.1
====  ==========================================================  ==============

6 Errors and statuses
=====================

The statuses and the cases that produce them are given in *L2C Map Translator:
Interface*, sections 3.3 and 3.4. Within the bank, the way is chosen first and
the two records of that line are checked with the access's tag. A single-bit
error is corrected in the response and in any merge, and the macro is rewritten
only when an UPDATE writes the line. A double-bit error, or a corrected tag that
differs from the access's tag, ends every access to that line with ECC_ERROR,
and an UPDATE then sends a note that nothing was written. A fetched line with
such a record is not installed (rule 4). Covering the tag with the record's
check bits catches a tag upset in one or two bits and most lines read from a
wrong DRAM address. A tag field whose parity fails does not hit and may be
chosen as a victim. OVERFLOW, ECC_ERROR and WALK_ERROR responses carry 0 in
their left, chunk and flags fields.

In the walk, a single-bit error in a pointer is corrected, and a double-bit
error, a read error response or a misplaced ``axi_rlast`` ends the walk with
WALK_ERROR for all its waiters. A write error response to a line write is
passed to the top, which logs the first one in WERR_LINE. While that register
is valid, the walk answers every sequence of that line with NOLINE and
WALK_ERROR. An error response to a journal burst sets WRITE_ERROR alone.

7 Resets
========

Both resets are asserted asynchronously at the pins and released through
two-flop synchronizers (``l2c_reset_sync``). Everything else resets
synchronously, because no ASAP7 scan flop has an asynchronous reset. The
partitions receive the synchronized core reset. In test mode the pin drives the
reset directly, so that shift and capture control every register's reset. The
top's only internal resets are the outputs of its two synchronizers, and each
selects its pin while ``test_mode`` is 1.

A core reset alone (``rst_n``) empties the core. Requests in flight are dropped
without a response, every core register returns to its reset value, the CSRs
included, and the journal's unsent records are lost. ``rst_n`` is also the AXI
port's ARESETn, so the fabric side resets with it and no stale beat or half
burst survives. UPDATEs whose line writes had no response may be lost, which
leaves each line in DRAM at the result of some prefix of its UPDATEs. After the
release the banks write all 256 tag rows invalid and then return their six
initial access credits, and the walk builds its waiter free list and then
raises ``miss_ready``. ``req_ready`` stays low until every bank has returned
all its credits and ``miss_ready`` is high, about 270 cycles after the release.
The core side of the register crossing is reset too. A register access pending
during the core reset gets no ``reg_ack`` and is carried out after the reset.
An access that the core had carried out but not yet acknowledged is carried
out a second time.

A register port reset alone (``rst_reg_n``) leaves the core running with its
CSRs. It clears the register side of the handshake, and the core side finishes
the handshake by itself once it sees the request fall. An access in flight is
abandoned without ``reg_ack``, and a write in flight may or may not have taken
effect. ``reg_irq`` passes through a synchronizer that is reset too, so it
reads 0 for two ``clk_reg`` cycles after the release. No port accepts a
transfer while the logic behind it is in reset, and ``req_ready``,
``ext_valid`` and ``reg_ack`` are low during the reset of their side. The port
states in each case are given in *L2C Map Translator: Interface*, section 8.

8 Memories
==========

The 26 macros are ASAP7 fakeram parts behind the wrappers ``l2c_sram_*``. The
kit ships no behavioural model of the 128x64 and 64x28 parts, so the project
writes them. The macros are listed below.

===============  ==============  ======  =====  ============  ====  ===============
Macro            Instances       Where   Count  Size (um)     mW    Use
===============  ==============  ======  =====  ============  ====  ===============
fakeram_256x128  u_data0 to 3    bank    16     16.72 x 84.0  4.0   Data ways
fakeram_256x64   u_tags          bank    4      16.72 x 42.0  2.5   Tags
fakeram_256x64   u_journal0, 1   top     2      16.72 x 42.0  2.5   Journal batches
fakeram7_128x64  u_fill0, 1      walk    2      16.72 x 21.6  2.5   Fill buffer
fakeram7_64x28   u_waiters0, 1   walk    2      14.63 x 6.0   1.0   Waiters
===============  ==============  ======  =====  ============  ====  ===============

A bank holds 6,320 um2 of macros and dissipates 18.5 mW in them. The walk holds
898 um2 and 7 mW, and the top 1,404 um2 and 5 mW. The 26 macros take
27,583 um2 and 86 mW in all. The powers are the specification's figures.

Read data arrives 218 ps after the clock at the typical corner. The views are
typical only, so timing derates the macros by 10%, which gives 240 ps at the
slow corner. All figures that rest on these views are estimates.

9 Clocks, modes and scan
========================

The block has two clocks, listed below.

===========  ==================  =============================================
Clock        Period              Domain
===========  ==================  =============================================
``clk``      1.176 ns (850 MHz)  All core logic, both partitions, every macro
``clk_reg``  10 ns (100 MHz)     Register port and its half of the handshake,
                                 asynchronous to ``clk``
===========  ==================  =============================================

The modes are listed below. In shift mode both clocks run at 10 ns.

========  ===========  =============  ==============
Mode      ``scan_en``  ``test_mode``  Clocks
========  ===========  =============  ==============
func      0            0              1.176, 10 ns
shift     1            1              10, 10 ns
========  ===========  =============  ==============

Every clock gate is an ICG behind the wrapper ``l2c_clock_gate``, with its test
enable on ``scan_en``. The register port crosses into the core through a
four-phase handshake, with the request and acknowledge levels passed through
two-flop synchronizers (``l2c_sync``) and the address and data held stable
while they cross.

The design has full scan in 31 chains of at most 2,000 flops each, and the
stitch stops with an error if a chain would hold more. Chains never mix
clocks. Within a chain the flops behind one clock gate stay together, in
nearest-neighbour order from their placement, and a lockup latch (DLLx1,
open while the clock is low) sits wherever the chain passes from one gate's
flops to another's, whose clock arrivals can differ. A partition's chains run
from its scan port to its scan port and meet no top flop, so they need no
latch at the top. The chains are assigned as below.

=============  ============  ========
Chains         Level         Clock
=============  ============  ========
0 to 3         ``u_bank0``   clk
4 to 7         ``u_bank1``   clk
8 to 11        ``u_bank2``   clk
12 to 15       ``u_bank3``   clk
16 to 23       ``u_walk``    clk
24 to 29       top           clk
30             top           clk_reg
=============  ============  ========

9.1 Clock budget
----------------

The core clock enters the top at its north pin, and one tree of the top
drives its own flops, the journal macros and the clock pins of the five
partitions. Each partition carries its own tree from that pin. The
partitions' flops talk to the top's flops across registered interfaces, so
the top's flops must reach their edge when the partitions' flops do, within
the skew allowed below. The budget is given at SS. FF insertion delays are
about 0.65 times these.

=================================================  ===============  =============================
Point                                              Budget at SS     Measured
=================================================  ===============  =============================
Top to each partition clock pin                    200 to 260 ps,   253 to 284 ps, within 32 ps
                                                   pins within      (r35)
                                                   40 ps
Inside a partition, pin to flop or macro clock     230 to 420 ps    Bank 227 to 354 ps (r26 view),
pin                                                                 walk 320 ps planned (r27
                                                                    placed view)
Top's own flops                                    450 to 650 ps    555 to 639 ps (r35)
Journal SRAM clock pins, ahead of the top's flops  about 40 ps      293 to 299 ps against a mean
at FF                                                               of 344 ps (r35)
Skew between a top flop and a partition flop       at most 150 ps   Up to 159 ps, 109 ps at FF
on one interface                                                    (r35)
=================================================  ===============  =============================

The figures of r35 are the flow's clock budget report after the tree, with
placement parasitics (``make cts-l2c``). The top's own flops are brought to the
mean arrival of the partitions' flops, each partition pin's arrival plus the
middle of the range in its view, 566 ps at r35. The tree builder does not reach
this by itself. It pads each partition pin until the pin's arrival and the
insertion delay of the view add up alike, which put the walk's pin 47 ps after
the banks', and it pads the top's registers and clock gates with chains of
delay buffers, which at r23 put the top's flops 150 to 200 ps after the
partitions' flops. The flow therefore sets the budget after the tree
(``flow/l2c/post_cts.tcl``). A partition pin more than 15 ps past 230 ps moves
up its own clock path, onto a net that no other partition pin uses, and nothing
else moves onto the nets of a pin's way. The register tree is fed from the
point of its delay chain that brings the free flops to the target, and each
leaf buffer and clock gate moves to the tree net whose arrival, with its own
delay to its flops, meets the target. Each journal SRAM is clocked about 40 ps
ahead of the top's flops at FF, so that its data and address pins, which ask 50
ps of hold, need no hold buffers.

The banks' pins lie about 230 um of wire from the north clock pin, and the
clock port's driver adds 60 to 70 ps at SS, so two of them arrive 23 ps past
the budget, and the skew on bank 1's interface is 9 ps over it. Gated queues of
the merge, journal and hazard units could not be brought as early as the target
asks within 120 um of their gates. A placed partition's view states the planned
320 ps (SS) as its insertion, because its clock is still one unbuffered net
(``VIEW_STAGE`` before ``4_cts``), and the top must be built again against the
routed partitions' views before sign-off.

10 Floorplan
============

10.1 Arrangement
----------------

Requests enter west, are steered at the centre and leave east, and DRAM
traffic leaves south. The banks sit at the four corners with their ports at
the inner corner, so all bank interfaces meet at one central junction. The
request and response buses run along a horizontal spine channel, because the
partitions own M1 to M6 and M7, the only top signal layer above them, is
vertical.

::

     north: clocks, resets, scan, register port (centre)
    +-----------------+---------------+-----------------+
    | u_bank0  (R0)   | top: regs,    | u_bank1  (MY)   |
    | macros west     | hazard, steer,| macros east     |
    |        ports SE | merge, journal| ports SW        |
    +=west pins====== spine channel ========= east pins=+
    | u_bank2  (MX)   | u_walk        | u_bank3  (R180) |
    | macros west     | ports north   | macros east     |
    |        ports NE | AXI south     | ports NW        |
    +-----------------+---------------+-----------------+
     south: AXI (under u_walk)

Inside a bank the five macros stand side by side along the outer edge, each
with an escape channel of about 6 um and its pin edge toward the logic. The
logic fills the inner part next to the ports. M5 and M6 over the macros carry
the 1,200 read and write bits.

10.2 Sizes
----------

The sizes follow from the macros and the utilisation targets. The inputs are
first estimates and will be replaced by the areas of the first synthesis. The
first estimate takes an average of 0.18 um2 a placed cell, with scan flops,
taps and repair buffers included.

======================  =========  ========  =========  ================
Input (first estimate)  Bank       Walk      Top        Source
======================  =========  ========  =========  ================
Cells                   20,000     19,000    14,000     Estimate
Cell area (um2)         3,600      3,420     2,520      0.18 um2 a cell
Macro area (um2)        6,320      898       1,404      Section 8
Target utilisation      52%        50%       none
======================  =========  ========  =========  ================

The partition height is set by the data macros, 84 um plus a 7 um margin above
and below, which gives 98 um. The die height is two partition rows and the
12 um spine, 2 x 98 + 12 = 208 um. A bank needs a core of
(6,320 + 3,600) / 0.52 = 19,077 um2, or 194.7 um at 98 um, and is made 196 um
wide. The top row holds two banks and the top centre region, and the bottom row
two banks, ``u_walk`` and two 12 um channels. With the top centre region at
110 um, the die is 2 x 196 + 110 = 502 um wide, 2.41 times its height, and
``u_walk`` is 110 - 2 x 12 = 86 um wide. The resulting regions are listed below.

====================  ============  ==========  ===========  ===========
Region (first est.)   Size (um)     Area (um2)  Content      Utilisation
====================  ============  ==========  ===========  ===========
Die                   502 x 208     104,416     all          46%
``l2c_bank``          196 x 98      19,208      9,920 um2    51.6%
``l2c_walk``          86 x 98       8,428       4,318 um2    51.2%
Top centre region     110 x 98      10,780      3,924 um2    36%
Spine channel         502 x 12      6,024       registers
Partition channels    12 wide
====================  ============  ==========  ===========  ===========

The top centre region is the top level's own placement area, not a channel. It
is left at about a third, because every bank, walk and port bus meets in it.
The specification's 12 um limit holds for every gap where two partitions face
each other.

Inside a bank the macro row is 5 x 16.72 + 5 x 6 = 113.6 um wide. That leaves
82.4 x 98 um for the logic, which its 3,600 um2 of cells fill to 45%.

After the first synthesis the widths are recomputed from the measured areas.
The bank width is (macro area + cell area) / (0.52 x 98). The walk must fill
the bottom row between the southern banks less two channels of at most
12 um, so its width follows from the banks' and the die's, and its
utilization is checked against 50% (section 10.11). The top centre region is
as wide as ``u_walk`` and its two channels, and the die width is the sum of
one row. The ratio of the resized die is checked against about 2.4 before the
outline is frozen.

10.3 Pins
---------

The block pins by edge are listed below.

======  =====  ===========================================  ====================
Edge    Pins   Ports                                        Placement
======  =====  ===========================================  ====================
West    130    ``req_*``                                    Band 98 to 104.8 um,
                                                            M4 and M6
East    130    ``ext_*``                                    Band 98 to 104.8 um,
                                                            M4 and M6
South   392    ``axi_*``                                    Under ``u_walk``
North   149    ``reg_*`` (81), clocks, resets, test (68)    Centre, M5, 0.288 um
                                                            apart
======  =====  ===========================================  ====================

The west and east pins sit in the spine, which is top-level area. In the base
revision the spine runs from 98 to 110 um and in the reduced revision from
92.8 to 104.8 um. The pins must keep their coordinates, so they are placed only
where both spines overlap, from 98 to 104.8 um. The band is 12 um less the
5.2 um shift of the spine, 6.8 um. Spread over it, 130 pins come 52 nm apart.
They alternate between M4 and M6, so each layer has a pin every 105 nm, which
is 2.2 tracks of M4 (48 nm pitch) and 1.6 tracks of M6 (64 nm pitch). On M4
alone the pins would sit on adjacent tracks, and M6 alone has only 106 tracks
in the band.

The 392 south pins lie within the 86 um of ``u_walk``, a pin every 219 nm or
4.6 tracks of M5. The north pins are grouped at the centre of the north edge,
six M5 tracks apart, 42.9 um in all. At three tracks apart the router's vias
from the pins up to M6 met their neighbours' at the die edge, which left 123
of r23's 399 markers there.

A bank has 712 pins, 700 of them interface bits at its inner corner. The walk
has 956, with its 392 AXI pins on its south edge, which lies on the die edge,
and 564 on its north edge facing the spine.

10.4 Spine and channels
-----------------------

The spine carries 130 request wires from the west pins to the centre and 130
response wires from the centre to the east pins, with the port and spine
registers and their repeaters. A 12 um channel has 250 M4 and 187 M6 tracks,
437 horizontal tracks in all, so each half of the spine uses 30% of them for
the buses. The channels between ``u_walk`` and the southern banks are
11.664 um (west) and 11.616 um (east) wide and carry no bus. They carry the
repeaters of the long nets, and top cells fill at most 20% of them.

The buses of the two banks of a side leave the spine together past the banks'
corner, where the spine opens into the top's own area. Top cells are kept
sparse there, so that their pins and short nets leave the horizontal tracks
to the buses. Over each bank's row of spine pins and 6 um past it they fill
at most 20% of the spine, and from 6 um inside the last bank pin to 12 um
past the corner at most 1%. The table below gives global routing's overflow
at the corners.

=====  ======================================  ===================
Run    Spine at the corners                    Overflow (tracks)
=====  ======================================  ===================
r23    20% over the pin rows, walk 191.8 um    162
r31    20% over the pin rows, walk 164.8 um    44
r32    and 1% at the corners                   0
r35    as r32, with r35's clock tree            17, at the east corner
=====  ======================================  ===================

The corners stay at the edge of their capacity, so the overflow follows the
clock tree and the repair buffers that global routing meets there.

10.5 Reduced revision
---------------------

The reduced revision gives a strip of 5% of the die height, 10.4 um, across the
whole north edge to the northern neighbour. The RTL stays frozen, and the
netlist changes only by buffering and sizing. Each partition row loses 5.2 um,
so the bank master and ``u_walk`` are 92.8 um tall and the spine moves down by
5.2 um. ``u_walk`` keeps its south edge on the die edge, so the south pins keep
their coordinates. The west and east pins keep theirs inside the common band,
and the north pins move down with the edge in the same order. The macro margins
above and below the data macros shrink to 4.4 um. The resulting regions are
listed below.

====================  ============  ==========  ===========  ===========
Region (first est.)   Size (um)     Area (um2)  Content      Utilisation
====================  ============  ==========  ===========  ===========
Die                   502 x 197.6   99,195      all          48%
``l2c_bank``          196 x 92.8    18,189      9,920 um2    54.5%
``l2c_walk``          86 x 92.8     7,981       4,318 um2    54.1%
Top centre region     110 x 92.8    10,208      3,924 um2    38%
Spine channel         502 x 12      6,024       registers
====================  ============  ==========  ===========  ===========

Both partitions stay within the specification's limit of 56% for the reduced
revision, and the channel widths do not change.

10.6 Floorplan after the first synthesis
----------------------------------------

The first synthesis measured far more cells than the first estimate, so the
floorplan was resized from the measured areas with the method of section 10.2.
The flow's settings (``flow/*/config.mk``) hold the sizes below, and the runs
named are recorded in the runs table.

====================  ===============  ============  ==================  ======
Region                Size (um)        Cells placed  Utilisation         Run
====================  ===============  ============  ==================  ======
Die                   591.2 x 246.4    195,184       2.40 to 1           r07
``l2c_bank``          186.6 x 116.1    31,434        51.4%               r05
``l2c_walk``          191.8 x 116.1    70,195        50.9%               r08
Top's own cells       between          39,253        81% of the area     r07
                      partitions                     left to the top
Spine channel         591.2 x 12       registers
Partition channels    12.0 wide
====================  ===============  ============  ==================  ======

The banks keep their corners and orientations (R0, MY, MX, R180). The walk,
whose area is about 2.5 times the first estimate, is as wide as a bank, and
the top's own cells sit above it and along the spine. The spine lies at 117.18
to 129.18 um. The reduced revision gives a strip of 5% of 246.36 um, 12.32 um,
so each partition row loses 6.16 um and the west and east pins are placed in
the band from 117.18 to 123.02 um (5.84 um), which is top-level area in both
revisions. The 130 pins of each of those edges alternate between M4 and M6,
65 to a layer, 90 nm apart on each. The reduced revision has not been built.

10.7 Floorplan after the second synthesis
-----------------------------------------

The second synthesis measured the sizes below (the flow's synthesis reports,
by unit with ``scripts/cells_by_unit.py``; the top synthesized with the
partitions as black boxes). The bank's outline does not change, and it
keeps the die's height and therefore its 2.40 to 1 outline. The walk is
narrowed to 50% of its new area.

==============  ===============  ==============  =================================
Level           Cells, commit    Outline (um)    Note
==============  ===============  ==============  =================================
``l2c_bank``    27,316, dc44228  186.6 x 116.1   Unchanged outline
``l2c_walk``    56,454, 623645e  164.8 x 116.1   Was 191.8 um wide for 68,143 cells;
                                                 59,248 at 5b5a423
Top's own       17,156, 08f58bf  see below       Was 33,045 cells
==============  ===============  ==============  =================================

The walk's cells by unit at commit 5b5a423 are listed below, as
``scripts/cells_by_unit.py`` counts them from the synthesis report (59,769
library cells; the report's own total, 59,248, leaves some out). The walk is
over the specification's planned 38,000 and over sign-off's bar of 57,000,
so this table stands as its measured size until the structures named in it
are changed.

==================  ======  ======  ======  ===========================================
Unit                Flops   Gates   Cells   Structure that costs the cells
==================  ======  ======  ======  ===========================================
Miss table          3,606   164     28,810  32 entries of about 105 state bits, each
                                            written from three to five places, 32-to-1
                                            read multiplexers, four close rows
Waiters             2,818   256     12,784  128 upper group keys and links in flops,
                                            with two read and two write ports
AXI master          2,190   24      7,107   Eight 191-bit write queue rows, sized by
                                            the journal's eight credits
Fill buffer         768     32      3,746   32 slot tags and states
Sequencer           959     19      3,632   Leaf address table of 16 entries, ECC
Write count         248     8       1,666   Eight rows of pending write-throughs
Sender              405     3       1,320   Pick and replay registers
Walk's own          282     0       702     Port registers
==================  ======  ======  ======  ===========================================

At the frozen RTL (commit ``a0f6d0e``) the walk synthesizes to 53,507
cells by the same script, under sign-off's bar of 57,000. The write queue
fell to two rows (AXI master 2,118 cells), the waiter store to one link write
a cycle (10,384), and the fill buffer and sender grew with the hand-over at
the last beat (4,466 and 2,076). The miss table stays at 28,254 and is the
part of the walk that still stands over the specification's planned size.

The top's own cells by unit at commit 08f58bf are listed below (17,246 by the
script, 17,156 in the report). Its queues are as deep as the credit round
trips of section 3.5 and hold the complement of their words.

==================  ======  ======  ======
Unit                Flops   Gates   Cells
==================  ======  ======  ======
Merge               1,808   19      4,045
Journal             1,085   6       3,528
Hazard              1,402   16      3,315
Steer               1,250   17      3,059
Register port       357     0       1,934
Ingress             371     4       1,283
==================  ======  ======  ======

In the arrangement of section 10.6 the top's own area was the centre of the
north row and the spine, and the walk filled the bottom row between the
southern banks, so the top's area followed the walk's width. The walk now
stands centred in the bottom row with the top's own area on both of its
sides, 26.6 um wide each, so the top keeps the whole centre column whatever
the walk's width. That area is given to the top because its congestion sits
where the banks' port corners meet the spine (r23), and the bottom-row
regions put top rows beside both southern corners, where the southern banks'
fill, miss and response buses turn into the spine. The facing pairs across
the spine stay 12 um apart. The top's own cells, taps and journal macros
fill 21.1% of the top's own area at r23's placement (33,045 cells), measured
by ``scripts/check_floorplan.py``, which holds the top to at most 60%. The
81% recorded for r07 was the flow's design utilization, which counts the
partitions as cells.

10.8 Reduced revision after the second synthesis
------------------------------------------------

The reduced revision starts from the outline of section 10.7. The northern
neighbour takes 5% of the 246.36 um die height, 12.32 um, across the whole
north edge, so the die becomes 591.216 x 234.04 um with the same width, south
edge and 1.08 um core margin. Each partition row gives up half of the strip,
6.16 um, and the spine moves down by as much, from 117.18 to 129.18 um to
111.02 to 123.02 um.

The RTL is frozen, so every level's netlist may differ from the closed base
only by sizing and buffering, and a partition that only lost height would
reach a higher utilization with the same cells. Each partition is therefore
widened until its rows cover at least the base core's area. The width grows
in steps of 0.432 um, the common pitch of the site and of the M3 and M5
tracks. The walk's AXI pins are centred on its south edge, so the walk grows
by an even number of steps, which keeps them on the same M5 tracks, straight
under the top's unmoved south pins. A reduced core of 107.78 um holds 399 rows
of 0.27 um (107.73 um).

At the base core's area the present walk (59,769 synthesized cells at
5b5a423) filled 54.7% of its core at global placement, and the bank's cells
have grown by about three points from there to routing (section 10.9), which
would end the walk above the specification's 56%. The walk is therefore
widened to about 52% at global placement. The sizes are listed below.

==============  ================  ===========  ================  ===========  =====
Level           Base die (um)     Base rows    Reduced die (um)  Reduced      Steps
                                  (um2)                          rows (um2)
==============  ================  ===========  ================  ===========  =====
``l2c_bank``    186.624 x 116.1   21,018       197.424 x 109.94  21,036       25
``l2c_walk``    164.808 x 116.1   18,532       183.816 x 109.94  19,570       44
``l2c``         591.216 x 246.36               591.216 x 234.04
==============  ================  ===========  ================  ===========  =====

The two southern banks then leave 193.208 um of the bottom row to the walk,
which stands centred with a gap of about 5.2 um to each of them, within the
specification's 12 um for channels, so each gap gets the channel keep-out and
the top's own cells of the bottom row move to the spine and the top row. The
pairs that face each other across the spine stay 12 um apart. The top's own
area, the core less the partitions, falls from 37,969 to 29,586 um2 as
``scripts/check_floorplan.py`` counts it.

The reduced top's core ends on its 859th row, 1.03 um below the die edge.
With the 1.08 um margin of the base it would hold 858 rows, and the northern
banks, which stand on the core's top edge, would come 0.24 um lower and face
the top pins of the west and east band.

The west and east pins keep the band of section 10.6, 117.18 to 123.02 um,
which is the upper part of the reduced spine. The reduced floorplan
(``flow/l2c/floorplan_reduced.tcl``) copies every west, east and south pin
from the base's final database with its layer and shape, and every north pin
with its x and layer onto the lowered edge. A band derived again from the
shorter partitions would move each pin by the track snap of the partitions'
corners. ``scripts/compare_pins.py`` checks the result on both revisions'
DEFs.

The bump plan of section 11 does not change. The highest VDD row is centred
at 225 um and its pads end at 233 um, inside the reduced die, so every feed
point of ``signoff/l2c_power.toml`` lies on the same M9 strap in both
revisions.

The reduced flow synthesizes the frozen RTL again, which gives the base's
netlist, but a scan chain stitched again by location would change the scan
input of almost every flop. The reduced variant therefore stitches each
chain in the order that it has in the closed base's final database
(``flow/lib/scan_order.tcl``), traced from its ``scan_in`` port through
buffers and lockup latches to its ``scan_out`` port, with the base's lockup
latches under their own names. Each level's reduced sign-off configuration
(``signoff/*_reduced.toml``) includes the base configuration with its locked
limits, is run with ``-D variant=reduced``, and holds a ``[frozen]`` section
that keeps the ports, the logic and the pin order of the closed base's final
database.

10.9 Reduced floorplans on the present netlists
-----------------------------------------------

The reduced floorplans were built on the RTL of commit fdb205a through global
placement with two threads (the flow's floorplan and ``3_3_place_gp`` steps
with ``FLOW_VARIANT=reduced``) and held to ``scripts/check_floorplan.py
--variant reduced``. The top used the partitions' views written from their
placements (``make abstract-%`` with ``VIEW_STAGE=3_3_place_gp``), and its base
was built the same way for the pins and chains to copy and compare. No
reduced level has been routed. The results are listed below.

============  =================  ============  ===============================
Level         Core (um)          Utilization   Chains and checks
============  =================  ============  ===============================
``l2c_bank``  195.26 x 107.73    51.6%         4 of 1,600 flops, every check
                                               passes
``l2c_walk``  181.66 x 107.73    51.8%         8 of at most 1,410 flops, every
                                               check passes (56.1% after its
                                               tree, see below)
``l2c``       589.06 x 231.93    16.6% own     7 of at most 1,031 flops,
                                               spine 11.98 um, every check
                                               passes
============  =================  ============  ===============================

The bank's cells and taps took 4,542 um2 at global placement and 5,178 um2
routed at r26 (54.7% of the base core), about three points of growth.
Taken on through the clock tree and its repair, the reduced bank reads 54.3% (5,112 um2 of cells and
taps, with 4,810 hold buffers), and the flow's report after the tree reads
-162.6 ps of setup, against -163.4 ps for a base build of the same commit at
that stage.

The reduced walk is 183.816 x 109.94 um, 20 steps of 0.432 um narrower than
the base walk, so that its AXI pins stay on the base's tracks. It leaves
5.184 um to ``u_bank2`` and 5.136 um to ``u_bank3`` (section 10.11). On the
netlist of fdb205a, which was above sign-off's bar of 57,000 synthesized
cells, it read 56.1% after its clock tree and repair (10,082 um2 of cells and
taps, with 2,567 hold buffers and 4.3 points of growth from global
placement), and the flow's report after the tree read -421.4 ps of setup.
The cells of the frozen netlist's routed base walk (9,181 um2, run r63) would
fill about 52% of the same core.

Synthesis in the reduced variant gave the base's netlists byte for byte.
Stitched again by location, the reduced bank differed from a base placement
of the same netlist in the scan input of 6,113 flops (``signoff run
--only frozen``, item logic). With the chains copied in the base order, the
bank and the top pass ports, logic and pin order against base placements of
the same netlists. The top's pins item, which the configuration leaves out,
lists exactly the 149 north pins, 12.32 um lower. ``scripts/compare_pins.py`` passes on the
two tops at floorplan and at global placement, with 652 west, east and south
pins in place.

10.10 Routing layers and power grid of the walk
-----------------------------------------------

The walk's cells fill 59% of its core after the clock tree (run r36), where
the bank's logic region is filled to about a third. The kit's cells are
reached on M2, so in the walk M2 is mostly taken by pin access and by the
via stacks of the grid, which also cut M3 and M4 at every strap. Global
routing therefore holds back more of the lower layers than the platform's
flat 25%, and sends the longer wires to M5 and M6. The shares held back and
the use that global routing then reports, as a share of every track of the
layer, are listed below.

=====  ===========  ===============  ===============
Layer  Held back    Use, run r22     Use, run r36
=====  ===========  ===============  ===============
M2     65%          35%              23%
M3     50%          32%              32%
M4     40%          34%              38%
M5     25%          10%              31%
M6     15%          12%              31%
=====  ===========  ===============  ===============

With the earlier shares (40% of M2, 30% of M3, 20% of M4 to M6) global routing
of r22 found no overflow, and the router then left 18,202 of its 26,890
markers of the first pass on M2. With the shares above global routing first
overflows over the miss table, whose own nets fill the congested gcells, and
clears it by moving wires upward. The router then met 20% fewer markers than
in r22 at the same point of its first pass (run r36, which was ended halfway
through that pass).

The walk's core grid has M5 straps at 2.7 um, half the bank's pitch, with
M6 straps at 5.4 um. A cell's current reaches the M6 pins through its M1 and
M2 rails, the via stack from M2 to M5 and the M5 strap. The walk's cells are
packed nearly twice as densely as the bank's, and its drop is set by the
rails between stacks and by the current of each stack, not by the SRAMs.

10.11 Frozen outline
--------------------

The RTL built is that of commit ``c1e2d05``. It was frozen at ``9f14b10``
(the logic of ``a0f6d0e``, with six declarations moved ahead of their use for
the four-state check's Icarus build); every later change is in the walk: the
close rows' group register (``c2f6232``, design review case P7), timing
restructures of the miss table (one-hot selects at ``52ff25e`` and a
registered landing match at ``52ef2cc``, each proved equal to the table
before it by ``tests/proofs/``; one-hot landing selects at ``a9f1044``,
judged by the bench alone), and the repairs of the hand-over, failed walks,
held leaf fetches and resets (``57247a4``, ``c1e2d05``, cases P8 to P11).
The bench passes every run but ``+test=review`` and ``+test=cold_rand``, whose miss
interval (12.12 cycles a miss against 12.0) is listed with its cause in
section 4.4. The walk placed on its own at ``a0f6d0e`` reads -53.0 ps in the
func mode at SS with scan flops, clock gates, OCV and uncertainty (placement
parasitics), within 5% of the period.

The banks take the corners and the walk is centred between the southern
banks, each moved inward by less than a track pitch so that its pins land
on the top's tracks (``flow/l2c/floorplan.tcl``). The top's rows end at
590.112 um, a whole number of sites from the core's left edge, and the walk
is centred on them. The base outline is listed below. The banks' corners
were read from the top's floorplan database of run r35. The walk's corner is
computed by the same rules, because no top has yet been floorplanned with
the 192.456 um walk.

===============  ==================  =====================  ===========
Object           Size (um)           Lower left (um)        Orientation
===============  ==================  =====================  ===========
Die              591.216 x 246.36    0, 0
``u_bank0``      186.624 x 116.1     1.104, 129.024         R0
``u_bank1``      186.624 x 116.1     403.464, 129.024       MY
``u_bank2``      186.624 x 116.1     1.104, 1.092           MX
``u_bank3``      186.624 x 116.1     403.464, 1.092         R180
``u_walk``       192.456 x 116.1     199.392, 1.104         R0
===============  ==================  =====================  ===========

The reduced outline, computed by the same rules, is listed below.

===============  ==================  =====================  ===========
Object           Size (um)           Lower left (um)        Orientation
===============  ==================  =====================  ===========
Die              591.216 x 234.04    0, 0
``u_bank0``      197.424 x 109.94    1.104, 123.024         R0
``u_bank1``      197.424 x 109.94    392.664, 123.024       MY
``u_bank2``      197.424 x 109.94    1.104, 1.108           MX
``u_bank3``      197.424 x 109.94    392.664, 1.108         R180
``u_walk``       183.816 x 109.94    203.712, 1.104         R0
===============  ==================  =====================  ===========

The gaps between facing partitions are listed below. The specification's
12 um limit holds for each of them, and only the top centre region between
the northern banks is the top's own area.

==============================  =========  ============
Gap                             Base (um)  Reduced (um)
==============================  =========  ============
Spine, north to south banks     11.832     11.976
``u_bank2`` to ``u_walk``       11.664     5.184
``u_walk`` to ``u_bank3``       11.616     5.136
==============================  =========  ============

The walk's width is set by the channels. It moves in steps of 0.432 um, the
common pitch of the site and of the M5 tracks, and by an even number of them,
so that its centred AXI pins keep their M5 tracks under the top's south pins.
At 192.456 um both channels are within 12 um, and two steps narrower the
western one would be 12.096 um. The walk's core is 190.296 x 113.94 um (21,682
um2). The routed walk of run r63 held 9,181 um2 of cells (sign-off's figure,
without taps) and 898 um2 of SRAMs, which with the taps fill about 47% of that
core, below the 50% target and the floorplan check's 48%. In the reduced
revision the same cells would fill about 52% of the 181.656 x 107.73 um core,
against the limit of 56%.

The west and east pins stand in the band from 117.216 to 122.816 um, which
lies in the spine of both revisions. The AXI pins are on the south edge under
``u_walk``, and the clocks, resets, scan and register port on the north edge.
The die area is 145,652 um2 against the specification's 145,700 um2.

11 Power
========

The top carries a mesh on M8 and M9 and straps on M7 that land on the
partitions' M6 power pins. The partitions use M1 and M2 rails with M5 and M6
straps, and the M5 straps cross the macros' M4 supply pins. The top is fed at
flip-chip bumps on M9, 16 um pads with each rail's bumps 50 um apart in each
direction. ``power.sources`` lists points along the M9 straps under each pad,
not one point per bump.

The specification's static IR-drop limit of 3% a rail is divided between the levels, because
their drops add. The top takes 2.5% and each partition 0.5%. A partition's own
drop from its M6 pins is small, while the top carries the current of every
macro row over the longest distance. A bank's macros draw 18.5 mW from a row of
113.6 x 84 um, about 1.9 W/mm2, which is the densest load on the grid. The
macro powers are the specification's figures of section 8. The
logic power comes from the activity of the sustained workload run.

12 Timing plan
==============

12.1 Corners and margins
------------------------

Setup is checked at SS, 0.63 V and 100 C with 5% OCV, and hold also at FF.
Setup uncertainty is 35 ps and hold uncertainty 8 ps. The macros carry 10% on
top of OCV because their views are typical only. At 1.176 ns a cycle holds
about 55 FO4 delays at SS, so logic depth is not the limit. The macro read
(240 ps derated), the spine runs of up to 250 um, the one-cycle merge with its
forwarding mux and the two one-cycle decisions are. The hazard compare takes
the UPDATE dispatched in the previous cycle from a copy of its fields, and the
miss-table match sees an entry allocated in the previous cycle, because
ordering forbids a bubble. Registers and clock buffers use LVT, and SLVT is
used only where a path needs it, up to the specification's limit of 35% of
cells.

12.2 Port budgets
-----------------

The external delays at the block edges are the specification's. The time left
inside the block, after 35 ps of setup uncertainty, is listed below.

=======  ===========  ===========  =================================
Edge     Clock        Outside      Inside
=======  ===========  ===========  =================================
West     clk          470 ps       671 ps to the west port register
East     clk          590 ps       551 ps from the east port register
South    clk          640 ps       501 ps to or from the walk
North    clk_reg      4 ns         5.97 ns
=======  ===========  ===========  =================================

12.3 Partition boundaries
-------------------------

Every partition port is registered inside its partition, so a path that
crosses a boundary runs from a flop in one level to a flop in the other. The
1,176 ps cycle is split as below.

==========================================  ========
Part of a boundary path                     ps
==========================================  ========
Inside the partition                        476
Of which setup uncertainty                  35
Left for clock to output and the pin run    441
Outside the partition (top)                 700
Top flop clock to output and setup          75
Top share of OCV, 5% of the path            35
Left for the top's wire and repeaters       590
==========================================  ========

The longest top run between a partition pin and a top register is about
250 um. An M6 wire of that length has about 3.0 kohm and 44 fF, which with two
repeaters comes to about 150 ps at SS (estimate), well inside 590 ps. The
AXI ports of ``u_walk`` take the 640 ps edge budget and 60 ps for the run from
the die pin to the walk pin within the same 700 ps.

12.4 Clock crossings
--------------------

The register handshake crosses between ``clk_reg`` and ``clk`` in both
directions. Each crossing carries a maximum delay of one core period without
clock latency, because the synchronizers give it two, and no hold check,
because the receiving side samples only after a synchronizer has seen the
level change. The reset pins are bounded the same way. Every timing exception
has its reason written beside it in the constraints.

13 Names bound by the specification's limits
============================================

The specification's limits, as configured for sign-off, refer to the names
below, which must not change.

=====================  ============================================================
Kind                   Names
=====================  ============================================================
Levels                 ``l2c``, ``l2c_bank``, ``l2c_walk``
Clocks                 ``clk``, ``clk_reg``
Modes                  ``func``, ``shift``
Port prefixes          ``req_``, ``ext_``, ``axi_``, ``reg_``
Bench figures          ``hit_lookups_per_cycle`` (at least 0.9),
                       ``hit_latency_cycles`` (at most 14)
Macros                 ``fakeram_256x128``, ``fakeram_256x64``, ``fakeram7_128x64``,
                       ``fakeram7_64x28``
Variants               ``base``, ``reduced``
=====================  ============================================================

The specification's cell limits are twice the estimates, 40,000 for
``l2c_bank``, 38,000 for ``l2c_walk`` and 28,000 for the top's own logic. Its
IR-drop limits are 2.5% for ``l2c`` and 0.5% for each partition. The top routes to M7 with power on M9,
and the partitions route and carry power up to M6.

14 Protocol models
==================

The message protocol between the banks and the walk, the bank pipeline and
the walk's fetch path are model-checked in Murphi, in
``model/l2c_messages.m``, ``model/l2c_bank_pipeline.m`` and
``model/l2c_walk_fetch.m``, at the smallest size at which requests collide.
They check ownership (one copy of a line, a pending line never evicted), data
(every response equals the sequential result), order (rule 3) and freedom from
deadlock with every structure full, and also the close rows, the hand-over
at the last beat and the failed walks of section 4.1, the held leaf fetch of
rule 5 and the slot and read-ID rules of section 4.3. ``make model`` runs
them outside CI, together with failing configurations that must fail on
their check. Their sizes, what they leave out and what they found are given
in *Protocol models*. The message model fails on the listed bit of a failed
entry, which the walk sets only for a line that is open when the miss
arrives (*Protocol models*, case 5.13). With the rule given there every model
passes, each in about five minutes or less.
