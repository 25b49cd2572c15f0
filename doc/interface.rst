==================================
L2C Map Translator: Interface
==================================

1 Block
=======

The block ``l2c`` translates a host logical block number (LBN) into the chunk
address of that block. Requests enter on the west link and are answered on the
east link. The map is a four-level radix tree in controller DRAM. Its leaf lines
are cached in four banks, and a miss is walked through an AXI4 master on the
south edge. Software sets the block up through a register port on the north
edge.

All request traffic, the AXI port and every register live on ``clk``
(850 MHz, 1.176 ns). Only the register port runs on ``clk_reg`` (100 MHz), which
is asynchronous to ``clk``. A transfer on a valid/ready link takes place at a
rising edge of its clock at which valid and ready are both high. Every output of
the block is driven from a flop.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The following ports sit on the north edge, next to the register port.

=============  =====  =====  =======  ==================================================
Port           Dir    Width  Clock    Description
=============  =====  =====  =======  ==================================================
``clk``        in     1      none     Core clock, 1.176 ns
``clk_reg``    in     1      none     Register port clock, 10 ns, asynchronous to ``clk``
``rst_n``      in     1      async    Core reset, active low, also ARESETn of the AXI port
``rst_reg_n``  in     1      async    Register port reset, active low
``scan_en``    in     1      static   Scan shift enable, 0 in functional mode
``test_mode``  in     1      static   Test mode, 0 in functional mode
``scan_in``    in     31     both     Scan chain inputs, chains 0 to 29 on ``clk``, chain 30 on ``clk_reg``
``scan_out``   out    31     both     Scan chain outputs, in the same order
=============  =====  =====  =======  ==================================================

In functional mode ``scan_out`` carries the last flop of each chain and has no
defined value.

2.2 West request link
---------------------

The host command front end sends requests on the west edge.

=============  =====  =====  =====  ===========================================
Port           Dir    Width  Clock  Description
=============  =====  =====  =====  ===========================================
``req_valid``  in     1      clk    A request word is present
``req_ready``  out    1      clk    The block takes the word at this edge
``req_data``   in     128    clk    Request word (section 3.1)
=============  =====  =====  =====  ===========================================

2.3 East extent link
--------------------

Responses leave toward the chunk-store back end on the east edge. Once
``ext_valid`` is asserted, it stays asserted with ``ext_data`` stable until
``ext_ready`` is sampled high. While ``ext_valid`` is low, ``ext_data`` holds
the last word sent, or 0 if no word has been sent since the last core reset.

=============  =====  =====  =====  ===========================================
Port           Dir    Width  Clock  Description
=============  =====  =====  =====  ===========================================
``ext_valid``  out    1      clk    A response word is present
``ext_ready``  in     1      clk    The back end takes the word at this edge
``ext_data``   out    128    clk    Response word (section 3.2)
=============  =====  =====  =====  ===========================================

2.4 South AXI4 master
---------------------

The AXI4 master on the south edge reads map nodes and writes lines and journal
batches. Its use is given in section 7.

===============  =====  =====  =====  ========================================
Port             Dir    Width  Clock  Description
===============  =====  =====  =====  ========================================
``axi_awvalid``  out    1      clk    Write address valid
``axi_awready``  in     1      clk    Write address ready
``axi_awid``     out    6      clk    Write ID, always 0
``axi_awaddr``   out    40     clk    Write byte address
``axi_awlen``    out    8      clk    Beats minus one (0 or 15)
``axi_wvalid``   out    1      clk    Write data valid
``axi_wready``   in     1      clk    Write data ready
``axi_wdata``    out    128    clk    Write data
``axi_wlast``    out    1      clk    Last beat of a burst
``axi_bvalid``   in     1      clk    Write response valid
``axi_bready``   out    1      clk    Write response ready (section 8.1)
``axi_bid``      in     6      clk    Write response ID
``axi_bresp``    in     2      clk    Write response status
``axi_arvalid``  out    1      clk    Read address valid
``axi_arready``  in     1      clk    Read address ready
``axi_arid``     out    6      clk    Read ID, the fill-buffer slot (0 to 31)
``axi_araddr``   out    40     clk    Read byte address, 64-byte aligned
``axi_arlen``    out    8      clk    Beats minus one, always 3
``axi_rvalid``   in     1      clk    Read data valid
``axi_rready``   out    1      clk    Read data ready (section 8.1)
``axi_rid``      in     6      clk    Read data ID
``axi_rdata``    in     128    clk    Read data
``axi_rresp``    in     2      clk    Read response status
``axi_rlast``    in     1      clk    Last beat of a burst
===============  =====  =====  =====  ========================================

While the valid output of the AW, W or AR channel is low, the other outputs of
that channel hold the values of its last transfer, or 0 if the channel has
made no transfer since the last core reset. ``axi_awid`` is always 0 and
``axi_arlen`` always 3.

2.5 North register port
-----------------------

The register port is a request/acknowledge port on ``clk_reg``. Its protocol is
given in section 6.1. While ``reg_ack`` is low, ``reg_rdata`` and ``reg_err``
hold the values of the last acknowledge, or 0 if no access has been
acknowledged since the last register port reset.

=============  =====  =====  =========  ======================================
Port           Dir    Width  Clock      Description
=============  =====  =====  =========  ======================================
``reg_req``    in     1      clk_reg    Access requested
``reg_write``  in     1      clk_reg    1 for a write, 0 for a read
``reg_addr``   in     12     clk_reg    Byte address
``reg_wdata``  in     32     clk_reg    Write data
``reg_ack``    out    1      clk_reg    Access complete, high for one cycle
``reg_rdata``  out    32     clk_reg    Read data, valid with ``reg_ack``
``reg_err``    out    1      clk_reg    Access refused, valid with ``reg_ack``
``reg_irq``    out    1      clk_reg    Interrupt, a level
=============  =====  =====  =========  ======================================

3 Requests and responses
========================

3.1 Request word
----------------

The request word carries one LOOKUP or UPDATE. Its fields are listed below.

==========  ==========  ==================================================
Bits        Field       Meaning
==========  ==========  ==================================================
[7:0]       tag         Returned unchanged in the response
[8]         op          0 LOOKUP, 1 UPDATE
[15:9]      reserved    Ignored
[43:16]     lbn         First block of the request
[47:44]     len         Length minus one
[87:48]     chunk       UPDATE only, chunk address of block ``lbn``
[95:88]     flags       UPDATE only, flags of the new mapping
[127:96]    reserved    Ignored
==========  ==========  ==================================================

A window is an aligned group of 16 blocks (``lbn[27:4]``), and one cache line
describes one window. A request covers the blocks ``lbn[3:0]`` up to
``min(lbn[3:0] + len, 15)`` of its window, because the length is clipped at the
window end. The chunk and flags fields of a LOOKUP are ignored, and its range
matters only for the hazard hold of section 5.2.

An UPDATE with ``flags[0]`` = 1 maps block ``lbn + i`` to chunk ``chunk + i``
modulo 2^40 with the given flags, for every block ``i`` of its range. An UPDATE
with ``flags[0]`` = 0 unmaps (trims) its range, and its chunk and other flag
bits are ignored. Blocks of the window outside the range keep their mapping.

The tag is not interpreted. The host keeps the tags of outstanding requests
distinct if it needs to match responses, because responses may leave in any
order.

3.2 Response word
-----------------

Every accepted request gets exactly one response word.

==========  ==========  ==================================================
Bits        Field       Meaning
==========  ==========  ==================================================
[7:0]       tag         Tag of the request
[8]         op          Op of the request
[11:9]      status      Section 3.3
[15:12]     zero        0
[43:16]     lbn         ``lbn`` of the request
[47:44]     left        Blocks left minus one, counted from ``lbn``
[87:48]     chunk       Chunk address of block ``lbn``
[95:88]     flags       Flags of block ``lbn``
[127:96]    zero        0
==========  ==========  ==================================================

The response describes block ``lbn`` only, whatever the request's length. For
HIT the fields are taken from the extent that holds ``lbn[3:0]``. With extent
start ``s``, length minus one ``n``, chunk ``c`` and flags ``f``, they are
``chunk = c + (lbn[3:0] - s)`` modulo 2^40, ``left = s + n - lbn[3:0]`` and
``flags = f``.
For UNMAPPED, ``chunk`` and ``flags`` are 0 and ``left`` counts the unmapped
blocks from ``lbn[3:0]`` up to the next extent or the window end, minus one.

An UPDATE that ends with HIT or UNMAPPED returns exactly the response that a
LOOKUP of ``lbn`` sent right after it would return. For HIT, ``left`` therefore
runs to the end of the extent that holds ``lbn`` after the update, which may
reach beyond the UPDATE's own range. An UPDATE whose window has no leaf node
returns UNMAPPED with ``left`` = 15 - ``lbn[3:0]``. For OVERFLOW, ECC_ERROR and
WALK_ERROR the fields ``left``, ``chunk`` and ``flags`` are 0.

As an example, take a window holding blocks 0 to 7 at chunk 0x100 and blocks
8 to 15 at chunk 0x200, both with flags 0x01. A LOOKUP of block 5 returns HIT
with chunk 0x105 and left 2. An UPDATE of blocks 3 and 4 to chunk 0x103 with
flags 0x01 changes nothing in effect, returns HIT with chunk 0x103 and left 4,
and still writes its line through.

3.3 Statuses
------------

The status codes and the cases that produce them are listed below.

====  ==============  =========================================================
Code  Status          When
====  ==============  =========================================================
0     HIT             ``lbn`` is mapped (after the update, for an UPDATE)
1     UNMAPPED        ``lbn`` is not mapped, or an interior pointer on the path
                      is invalid, or an UPDATE trimmed its range
2     OVERFLOW        An UPDATE would leave more than two extents in the window
3     ECC_ERROR       A record of the line has an uncorrectable error
4     WALK_ERROR      The walk failed (section 3.4)
====  ==============  =========================================================

Codes 5 to 7 are never produced. A request that ends with OVERFLOW, ECC_ERROR or
WALK_ERROR changes nothing, and neither does an UPDATE that finds an invalid
interior pointer. The block never allocates map nodes, so an UPDATE whose window
has no leaf node returns UNMAPPED. Every other UPDATE writes its line to DRAM
and adds one journal record, even when the mapping did not change.

3.4 Error cases
---------------

ECC_ERROR is returned for every access to a cached line in which either record
has a double-bit error, or in which a record's corrected tag bits differ from
the access's tag ``lbn[27:14]``. A single-bit error in a record's data or check
bits is corrected in the response and in any merge. The line in the cache is
rewritten only by an UPDATE, and a line with an uncorrectable record stays
cached until it is evicted. A line read from DRAM with an uncorrectable record
is not installed. The accesses that waited for it end with ECC_ERROR, and a
later access reads it again.

WALK_ERROR is returned to every access that was waiting on a walk that failed.
A walk fails when a read beat returns ``axi_rresp`` other than OKAY, when
``axi_rlast`` is not on the fourth beat, or when a pointer has a double-bit
error. While WERR_LINE is valid (section 6.3), every access to the line held
in it that goes to the walk ends with WALK_ERROR. These are the misses, the
accesses to a pending line and every UPDATE. A failed walk installs nothing.
An access accepted after the beat that fails a walk walks again, unless its
line is held in WERR_LINE. A walk that fails on a pointer with a double-bit
error fails when the walk engine decodes the pointer, within 512 cycles of
the pointer's beat, and an access accepted in that time may also end with
WALK_ERROR.

4 Map in DRAM
=============

4.1 Extent record and line
--------------------------

An extent record is 64 bits, and a line is two records ``{record1, record0}``
with record0 in bits [63:0].

==========  ==========  ===============================================
Bits        Field       Meaning
==========  ==========  ===============================================
[3:0]       start       First block of the extent in the window
[7:4]       length      Blocks minus one
[47:8]      chunk       Chunk address of block ``start``
[55:48]     flags       ``flags[0]`` = 1 means mapped
[63:56]     check       SEC-DED check bits over the tag and data
==========  ==========  ===============================================

The check bits of a leaf record are computed over 70 bits, with the record's
data bits [55:0] in cover bits [55:0] and the line's tag ``lbn[27:14]`` in
cover bits [69:56].

A line is stored in canonical form. Mapped records come first, sorted by start,
and they do not overlap. Two mapped records are never mergeable, which means
that record1 never starts right after record0 ends with its chunk continuing
record0's and with equal flags. An unmapped record has all 56 data bits zero.
An all-zero line with check bits computed for its tag is a window with nothing
mapped. The canonical line of a window is therefore fixed by its mapping: each
extent is a maximal run of blocks whose chunks increase by one modulo 2^40 and
whose flags are equal. An UPDATE whose result has more than two such runs ends
with OVERFLOW.

A line whose record0 is unmapped and whose record1 is mapped is not canonical,
but the block reads it as the extent of record1. An UPDATE of such a line
writes it back in canonical form.

4.2 Pointer record
------------------

An interior node holds 64 pointer records of 64 bits.

==========  ==========  ===============================================
Bits        Field       Meaning
==========  ==========  ===============================================
[8:0]       zero        0
[39:9]      address     Byte address [39:9] of the next node
[54:40]     zero        0
[55]        valid       0 means the subtree below is unmapped
[63:56]     check       SEC-DED check bits, tag part of the cover 0
==========  ==========  ===============================================

A single-bit error in a pointer, in its data or check bits, is corrected. A
double-bit error fails the walk.

4.3 Check bits
--------------

The check bits are those of the function ``ecc_encode`` in the package
``l2c_pkg``. The 70 cover bits are placed in order at the Hamming positions 1
to 77 that are not powers of two. Check bits [6:0] are the XOR of the positions
of all set cover bits, and check bit 7 makes the parity of all 70 cover bits and
eight check bits even. A tag that differs in one or two bits from the one the
check bits were computed with is always detected. Wider differences are
detected in most cases but not all, so tests of tag mismatch use one- or two-bit
differences.

4.4 Levels and addresses
------------------------

The root node address comes from ROOT_LO and ROOT_HI. Every fetch reads the
aligned 64-byte group that holds the wanted entry, which is eight pointers or
four lines. The levels are listed below.

=====  ========  ======  ==============  ==========================
Level  Node      Size    Index           Entry address
=====  ========  ======  ==============  ==========================
3      root      512 B   ``lbn[27:22]``  root + 8 x index
2      interior  512 B   ``lbn[21:16]``  level 2 node + 8 x index
1      interior  512 B   ``lbn[15:10]``  level 1 node + 8 x index
0      leaf      1 KB    ``lbn[9:4]``    leaf node + 16 x index
=====  ========  ======  ==============  ==========================

Interior nodes are 512-byte aligned and leaf nodes 1,024-byte aligned, so bit 9
of a level 1 pointer must be 0. A group holds the lines ``lbn[9:6]`` of a leaf
node, and the line within the group is ``lbn[5:4]``, which is also the bank.
Records are stored little-endian. A beat at a 16-byte aligned address ``A``
carries the record at ``A`` in bits [63:0] and the record at ``A + 8`` in bits
[127:64], so a line is exactly one beat.

5 Ordering and contention
=========================

5.1 Outcome of requests
-----------------------

The outcome of every request is that of applying the accepted requests one at a
time in the order in which the west link accepted them. A request therefore sees
every UPDATE accepted before it and none accepted after it. This holds for any
two requests to one line, whether their ranges overlap or not. Requests to
different windows do not affect each other's responses.

Responses leave in any order, also for two requests to one line. For each line,
DRAM receives the write-throughs of its UPDATEs in acceptance order.

5.2 Points where requests meet
------------------------------

The table below gives the outcome wherever requests can meet on one address or
resource. Where only timing changes, the responses are those of section 5.1.

==================  ============================================================
Where               Outcome
==================  ============================================================
One line            Acceptance order decides, as in section 5.1. An UPDATE's
                    result is seen by every later request, including one that
                    reaches the bank while the line waits for its walk to close.
One set             A fill never evicts a line that is pending or has a write in
                    flight, and never installs a second copy of a line. When all
                    four ways are pending, the fill's waiters are served from
                    the fetched line without installing it. Only timing changes.
Pending lines       A bank keeps up to 32 lines pending. New accesses to the
                    bank wait while fewer than four entries are free. Only
                    timing changes.
One bank queue      Accesses to one bank enter its pipeline in acceptance order.
                    Fills and replays go ahead of new accesses.
A pending line      Every access to a line that has been sent to the walk and
                    not closed goes to the walk too, hit or miss, and is
                    replayed in arrival order.
Waiter store        At most 128 dispatched requests are unanswered. Further
                    requests wait in the west input buffer and the west link
                    stalls. A burst of any length to one cold line completes.
Miss entry          One walk serves every access to the four lines of one leaf
                    group. When all entries are busy, misses wait in arrival
                    order and keep their order against later accesses to the
                    same group.
Hazard slots        A request that overlaps an UPDATE (same window, block ranges
                    that intersect) is held at dispatch until that UPDATE has been
                    passed to the walk, and the west link stalls meanwhile. A 17th
                    UPDATE in flight waits for a free slot.
Journal batches     Records are written in the order of the write-throughs. With
                    both batches busy, write-throughs stop until one is free,
                    and UPDATEs stall behind them.
AXI write ID 0      Every write uses ID 0 and is sent in journal order, so
                    write responses return in that order. Journal bursts are
                    never interleaved with line writes, and line writes waiting
                    in the journal go first between bursts.
AXI read IDs        Each read uses the ID of its fill-buffer slot, which is not
                    reused until the last beat of the read has arrived. Beats of
                    different IDs may return in any order and interleaved.
Reads after writes  The AR of a leaf group's read is raised only after the walk
                    has found no UPDATE to any of the group's lines replayed
                    with its write-through still without a response. A line
                    written while the read waits for ``axi_arready`` is not
                    served from that read.
==================  ============================================================

6 Register port and registers
=============================

6.1 Protocol
------------

The master raises ``reg_req`` together with ``reg_write``, ``reg_addr`` and
``reg_wdata``, and holds all four until it samples ``reg_ack`` high.
``reg_ack`` is high for exactly one ``clk_reg`` cycle, and ``reg_rdata`` and
``reg_err`` are valid in that cycle. Every cycle in which ``reg_req`` is high
after the acknowledge cycle starts a new access, so the master lowers
``reg_req`` in the cycle after ``reg_ack`` unless it has another access.

The access is carried out in the core domain through a level handshake. While
both domains are out of reset, an access completes within 16 ``clk_reg``
cycles. An access ends with ``reg_err`` = 1 when ``reg_addr[1:0]`` is not 0,
when the address is not listed in section 6.2, or when it writes a read-only
register. Such an access writes nothing and returns read data 0. A read of the
write-only register returns 0 without an error. Read data is not defined for a
write.

6.2 Register map
----------------

The registers are 32 bits wide and sit in the core domain, so a core reset sets
them to their reset values. Unused bits read 0.

=======  ===============  ======  ==========  ==============================================
Addr     Name             Access  Reset       Bits
=======  ===============  ======  ==========  ==============================================
0x000    ID               RO      0x4C324301  [31:0] block identifier
0x004    STATUS           RO      0           [0] core ready, [1] batch 0 busy,
                                              [2] batch 1 busy, [8:4] hazard slots in use
0x008    ROOT_LO          RW      0           [31:9] root node address [31:9]
0x00C    ROOT_HI          RW      0           [7:0] root node address [39:32]
0x010    JOURNAL_LO       RW      0           [31:12] journal area address [31:12]
0x014    JOURNAL_HI       RW      0           [7:0] journal area address [39:32]
0x018    IRQ_STATUS       RW1C    0           [0] WRITE_ERROR, [1] JOURNAL_DONE
0x01C    IRQ_ENABLE       RW      0           [1:0] enables of the IRQ_STATUS bits
0x020    WERR_LINE        RO      0           [23:0] ``lbn[27:4]`` of the first write
                                              error, [31] valid
0x024    JOURNAL_COUNT    RO      0           [31:0] batches written
0x028    JOURNAL_FLUSH    WO      0           [0] write 1 to send the current batch
0x030    REQUEST_COUNT    RO      0           [31:0] requests accepted on the west link
0x034    PARK_COUNT       RO      0           [31:0] accesses sent to the walk
=======  ===============  ======  ==========  ==============================================

6.3 Register behaviour
----------------------

STATUS[0] is set once the banks have cleared their tags and returned their
access credits and the walk has built its waiter list after a core reset, which
is also when ``req_ready`` can first rise. A batch is busy from the moment it is sent until all of its bursts have
their write responses. The counters wrap and are cleared only by a core reset.
PARK_COUNT counts every access that a bank sends to the walk (misses, accesses
to pending lines and UPDATEs), but not replays.

ROOT and JOURNAL are static configuration. Software writes them after a core
reset and before the first request is accepted, and changes them only while no
request is in flight. The outcome of a change under traffic is not defined. A
change of ROOT drops the interior nodes and leaf node addresses that the walk
keeps, so the first misses after it walk from the root. It keeps the cached
lines, so software that points ROOT at a map with other lines resets the core
first. Software flushes the journal and waits until STATUS[2:1] is 0 before it
changes JOURNAL, and the batch alternation continues across the change.

``reg_irq`` is high while some bit is set in both IRQ_STATUS and IRQ_ENABLE.
It is a level on ``clk_reg`` and follows a change in the core domain within
three ``clk_reg`` cycles. Writing 1 to an IRQ_STATUS bit clears it, and writing 0 has no effect.

WRITE_ERROR is set when a line write-through gets an ``axi_bresp`` other than
OKAY. The first such line is held in WERR_LINE with its valid bit. Later
errors while WERR_LINE is valid set nothing new. While WERR_LINE is valid,
every access to that line that goes to the walk ends with WALK_ERROR (section
3.4), because DRAM may hold an old copy of it. LOOKUPs that hit the cached line
and find it not pending are not affected. Clearing IRQ_STATUS[0] also clears
WERR_LINE[31], and bits [23:0] keep their value. An error response to a journal
burst also sets IRQ_STATUS[0] and leaves WERR_LINE unchanged.

JOURNAL_DONE is set, and JOURNAL_COUNT is incremented, when every burst of a
batch has its write response. Writing 1 to JOURNAL_FLUSH[0] sends the current
batch at once, padded with zero records. A flush is ignored when the current
batch is empty, and also while the current batch is still busy from its
previous use. Software that must be sure of a flush checks that
STATUS[2:1] is 0 first.

7 AXI use
=========

7.1 Transactions
----------------

The block uses the three kinds of transaction below. No burst crosses a
4 KB boundary.

===============  =======  =====  ======  ========  ===============================
Transaction      Channel  ID     Beats   Aligned   Content
===============  =======  =====  ======  ========  ===============================
Node fetch       read     slot   4       64 B      Eight pointers or four lines
Line write       write    0      1       16 B      One line, check bits included
Journal burst    write    0      16      256 B     32 journal records
===============  =======  =====  ======  ========  ===============================

Up to 32 reads are outstanding, one per fill-buffer slot. From their rise
after a core reset (section 8.1), ``axi_rready`` and ``axi_bready`` stay 1, so
R beats and write responses are never held. The fabric may return the read
data of different IDs in any order and interleaved. An R beat with an ID of 32
or above, which no read uses, is ignored.

A read ID is used again only after the last beat of its previous burst has
been taken, also when an earlier beat of that burst returned an error and its
walk has already failed. The last beat of a burst is the one with
``axi_rlast``, or the fourth when ``axi_rlast`` is missing there, and the
fabric sends no beat of that burst after it. The block reads only the root node
and nodes named by valid pointers, and it never reads an interior group while
an earlier read of that group is outstanding. Line writes and journal bursts
are sent in the order in which the journal passes them on. For
one line this is the acceptance order of its UPDATEs. The block sends at most
one AW and one W beat every two cycles and lets up to 16 writes wait for
their responses.

The line writes that wait for their responses belong to at most seven leaf
groups. The walk holds the replays of an UPDATE to an eighth group until every
write-through of one of the seven has its response, and every fill and replay
behind them waits too.

7.2 Signals that are not ports
------------------------------

The AXI signals that the block does not have take the values that the AXI
specification defines for absent signals. The fabric connects them as below.

=====================  ==========================================
Signal                 Value
=====================  ==========================================
AWSIZE, ARSIZE         0b100, the full 16-byte width
AWBURST, ARBURST       INCR
WSTRB                  All ones
Other absent signals   The AXI specification's defaults
=====================  ==========================================

7.3 Journal
-----------

The journal area holds two batches of 256 records. Batch 0 is at the JOURNAL
address and batch 1 at JOURNAL + 2048. Each line write adds one record, and the
records of a batch are stored in order at 8-byte steps. The first batch after a
core reset is batch 0, and the batches then alternate. A batch is sent as eight
16-beat bursts once it holds 256 records or is flushed. Each record has the
layout below.

==========  ==============================================
Bits        Field
==========  ==============================================
[39:0]      DRAM address of the line written
[63:40]     ``lbn[27:4]`` of the line
==========  ==============================================

8 Resets
========

8.1 Core reset
--------------

Both resets are asserted asynchronously and released through two-flop
synchronizers. The clock of a domain must run while its reset is asserted, and
a reset must be held low for at least four cycles of its clock. Outputs reach
their reset values at the first clock edge after the assertion, except the
data outputs of the AXI port, which take one edge more.

A core reset (``rst_n``) alone empties the core. The table below gives the state
of each port.

=====================  ======================================================
Port or state          During a core reset and after it
=====================  ======================================================
``req_ready``          Low. It rises once every bank has cleared its 256 tag
                       rows and returned its six initial access credits and the
                       walk has built its waiter list, about 270 cycles after
                       the release and never later than 300.
``ext_valid``          Low. Requests in flight are dropped without a response.
AXI outputs            All valid and ready outputs low. The fabric resets with
                       ``rst_n``, so no transaction survives on either side.
                       The address, ID, length, data and last outputs are 0,
                       except ``axi_arlen`` (3), and stay so until their
                       channel's first transfer. ``axi_rready`` and
                       ``axi_bready`` rise after the release of ``rst_n``, no
                       later than ``req_ready``, and stay 1 until the next
                       core reset.
``ext_data``           0 until the first response.
Cache and walk         All lines invalid, all walks and waiters dropped.
DRAM                   Each line holds the result of some prefix, in acceptance
                       order, of the UPDATEs to it. UPDATEs whose write-through
                       had no response may be lost. The unsent journal batch is
                       lost, and a batch being written may be partly written.
Registers              Reset values of section 6.2. ROOT and JOURNAL must be
                       written again before the first request is accepted.
Register port          Stays in operation. An access is not acknowledged while
                       the core is in reset, except one that the core had
                       acknowledged just before it. It is carried out after the
                       core leaves reset and acts on the reset register values.
                       An access that the core had carried out but not yet
                       acknowledged is carried out again.
``reg_irq``            Falls within three ``clk_reg`` cycles, because IRQ_STATUS
                       is cleared.
=====================  ======================================================

A request presented in the first cycle after the core reset ends is accepted
once ``req_ready`` rises and is answered normally.

8.2 Register port reset
-----------------------

A register port reset (``rst_reg_n``) alone leaves the core running, with its
traffic and its registers untouched. The table below gives the state of each
port.

=====================  ======================================================
Port or state          During a register port reset and after it
=====================  ======================================================
``reg_ack``            Low. An access in flight is abandoned and never
                       acknowledged. A write in flight may or may not have
                       been performed.
``reg_rdata``          0 until the first acknowledge after the release
``reg_err``            0 until the first acknowledge after the release
``reg_irq``            Low, and 0 for two ``clk_reg`` cycles after the release
                       inside the block, then follows IRQ_STATUS and IRQ_ENABLE
                       again.
Crossing               The register side returns to idle at once. The core side
                       finishes an access in flight by itself and returns to
                       idle.
Core and registers     Unaffected. Requests, walks and AXI traffic continue.
=====================  ======================================================

An access whose ``reg_req`` rises in the first cycle after the register port
reset ends is performed normally.

9 Latency and throughput
========================

9.1 Latency definition
----------------------

A request accepted at clock edge E0 (``req_valid`` and ``req_ready`` high) whose
response is taken at edge E1 (``ext_valid`` and ``ext_ready`` high) has a
latency of E1 - E0 cycles. A LOOKUP that hits, sent when no other request is in
flight and with ``ext_ready`` high, has a latency of at most 14 cycles, the
specification's limit. The pipeline takes 12.

9.2 Throughput
--------------

The figures below assume ``ext_ready`` high. The bench figures
``hit_lookups_per_cycle`` and ``hit_latency_cycles`` are measured on the
sustained workload, the first with ``req_valid`` held high over a window of
LOOKUPs that hit and are spread evenly over the four banks, the second on
LOOKUPs sent alone.

=======================================  ============  =========================
Figure                                   Value         Condition
=======================================  ============  =========================
Requests accepted                        1 a cycle     Peak
Hit LOOKUPs (``hit_lookups_per_cycle``)  at least 0.9  Sustained, four banks
Hit latency (``hit_latency_cycles``)     at most 14    No other request in flight
Misses                                   1 per 12      Leaf node address known
                                         cycles
Misses                                   1 per 26      Interior groups resident,
                                         cycles        leaf address not known
Fetches in flight                        32            380-cycle DRAM read
Fetches for a cold walk                  up to 4       Nothing resident
Cold random misses                       1 per 48      No interior group resident
                                         cycles
Cold sequential read of 32 windows       11 fetches    8 leaf and 3 interior
                                                         groups
Requests in flight                       128           Waiter credits
UPDATEs in flight                        16            Hazard slots
Walks in flight                          32            Miss entries
=======================================  ============  =========================

A miss with its leaf node address known costs one 64-byte fetch, and 32
fetches of 380 cycles in flight give one miss per 11.9 cycles. A cold walk
reads up to four groups one after the other, so it takes at least four DRAM
latencies, and 4 x 380 / 32 gives one miss per 47.5 cycles when nothing is
resident. A miss whose interior groups are resident but whose leaf node
address is not known reads three pointers, and the walk then handles one such
miss every 26 cycles. Every UPDATE visits the walk once, and it needs no fetch
when its leaf node address is known.

9.3 Miss interval
-----------------

The bench figure ``miss_interval_cycles`` is measured at the AXI port on a
stream of LOOKUPs that miss and whose leaf node addresses are known. The DRAM
model behind the port never holds ``axi_arready`` low, keeps any number of
reads in flight, and returns the last beat of every fetch exactly 380 cycles
after its AR handshake. Runs that test ordering add a random delay of up to
16 cycles to some fetches so that reads return out of order, and they do not
measure this figure. The leaf fetches of the stream are counted from the
first. The first 32 start together and fill the fill buffer, so they are left
out. The figure is the number of cycles from the AR handshake of the 33rd leaf
fetch to that of the 289th, divided by 256. It must not exceed the
specification's limit of 12.0 cycles.

10 Partition ports
==================

Every output of ``l2c_bank`` is driven from a flop, which the bank's reset sets
at the first clock edge of the reset. While a message's valid output is low,
the other outputs of that message hold the values of the last message, or
their reset values if the bank has sent none since its reset. The outputs are
listed below.

=============================================  ===========  =================
Output                                         Reset value  While valid is low
=============================================  ===========  =================
``acc_credit``, ``fill_credit``                0            One-cycle pulses
``rsp_valid``, ``miss_valid``, ``wt_valid``    0
``rsp_op`` to ``rsp_slot``                     0            Held
``miss_kind`` to ``miss_slot``                 0            Held
``wt_kind``                                    1 (none)     Held
``wt_line``, ``wt_addr``, ``wt_data``          0            Held
=============================================  ===========  =================

A bank returns its six initial access credits within 300 cycles of the
release of its reset, and one more for each access that enters its pipeline.

The message fields at the ports of ``l2c_walk`` are coded as below.

=============================================  ==============================================
Port                                           Coding
=============================================  ==============================================
``miss_kind``                                  0 access, 1 marker
``fill_kind``                                  0 LINE, 1 ADDR, 2 NOLINE, 3 REPLAY, 4 CLOSE
``fill_status``                                Status code of section 3.3
``fill_last``                                  1 on the last replay of a sequence
``wr_kind``                                    0 line write, 1 UPDATE that wrote nothing,
                                               2 journal beat
``wdone_kind``                                 0 line write, 2 journal burst. A kind 1
                                               request gives no pulse.
``fill_addr``, ``wr_addr``                     Byte address [39:4]
``cfg_root``                                   Root node address [39:9]
``miss_line``, ``fill_line``, ``wr_line``      ``lbn[27:4]``
``wdone_line``, ``cfg_werr_line``              ``lbn[27:4]``
=============================================  ==============================================
