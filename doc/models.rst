Protocol models
===============

1 Design
--------

The ordering and replay rules between the banks, the top and the walk engine
are checked by two Murphi models in ``model/``. ``l2c_messages.m`` models the
messages between the partitions, one message at a time. ``l2c_bank_pipeline.m``
models one bank cycle by cycle from the macro read to the write-back. Both are
built with Rumur and run by ``make model``, which fails on any error. Data is
abstract: a line holds a small counter, and every UPDATE adds one to it, so a
merge on a stale line gives a wrong value.

Every response is compared with a sequential model that applies the requests
in issue order (the bank input order in the pipeline model). Both models also
check that a line has one copy in the set, that no pending line is evicted,
that DRAM and the cache agree with the sequential model whenever no UPDATE or
write-through of a line is in flight, and that every request can still be
answered from every reachable state. A message that arrives in a state that
does not expect it is an error.

2 Message model
---------------

The top issues LOOKUPs and UPDATEs with waiter credits and hazard slots, and
holds a request behind an overlapping UPDATE that has not parked. The bank
keeps pending lines, sends misses and close markers, runs LINE, ADDR and NOLINE
sequences with their replays, and sends write-throughs. The walk keeps waiters
in arrival order, the allocation list, one miss-table entry per group with its
fill-buffer slot, the pending-write count per group and the close. Write-throughs
reach DRAM through one in-order AXI write queue, and a core reset empties the
core, loses every write still queued and restarts the sequential model from
DRAM. Channels are FIFOs with the depths below.

The sizes below are the smallest at which every structure fills and requests
collide.

==================================  ====
Item                                Size
==================================  ====
Lines (group 0, mapped)             2
Lines (group 1, unmapped)           1
Ways in the set                     1
Requests and waiter records         2
Hazard slots                        2
Miss-table entries                  1
Values of a line                    2
Access queue depth                  1
Miss and fill queue depth           2
Write-through and AXI write depth   1
==================================  ====

The two lines of group 0 stand in for two lines of one group in different
banks, so they also share a set here. One reset is taken in each trace, because
a reset that is always possible would satisfy the drain check in every state.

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

The results below were measured by ``make model`` with two verifier threads
for each model, both models running at once.

===================  ==========  ===========  ========  ======
Model                States      Rules fired  Time (s)  Errors
===================  ==========  ===========  ========  ======
l2c_messages         4,230,162   15,909,602   140       0
l2c_bank_pipeline    4,781,425   11,393,826   154       0
===================  ==========  ===========  ========  ======

Cover points show that the following were reached: every waiter record in use,
the allocation list in use, full miss, fill, write-through and AXI queues, both
hazard slots in use, a fill run without install, a close that leaves its line
pending, a refetch of a stale slot line, two installs in flight and a replay
two cycles behind a merge.

5 Cases found
-------------

Each case below was found by removing one rule from a model. The sequences
are short enough to become testbench cases. Lines are named A and B (one group,
one set) and C (an unmapped group), and cycles count from the first read.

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

6 Decisions
-----------

The interface rules were modelled as stated, with these choices where they
leave the behaviour open:

* The walk sends CLOSE only when no waiter of the line arrived before the
  marker. Otherwise it starts a new sequence without a close.
* A fill-buffer slot line that has had an UPDATE replay sent is stale until
  the group is fetched again (case 5.2). This rule is given as rule 5 in
  *L2C Map Translator: Specification*, section 5.1.
* A waiter on the allocation list keeps its group address, and a new miss of
  a group with listed waiters is listed behind them (case 5.6).
* The hold of a LOOKUP behind an unparked UPDATE (rule 1 of *L2C Map
  Translator: Specification*) was also removed
  from the message model as a trial. No check failed, because an overlapping
  LOOKUP goes to the same bank queue behind the UPDATE and then finds its
  line pending. The rule is kept, and the bench must still cover it.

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
