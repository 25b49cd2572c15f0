=========================================
L2C Map Translator: Integration Notes
=========================================

1 Block
=======

The block ``l2c`` is a hard macro of 502 x 208 um (first estimate) in ASAP7 at
850 MHz. It takes map requests from the host command front end on its west
edge, returns extents to the chunk-store back end on its east edge, and reads
and writes controller DRAM through a 128-bit AXI4 master on its south edge.
Software reaches it through a register port on the north edge. Two revisions
are delivered. The base revision serves the first full-chip trial, and the
reduced revision, which gives a 10.4 um strip across the north edge to the
northern neighbour, is the one taped out.

The ports, words, registers and behaviour are specified in *L2C Map
Translator: Interface*. This note covers what the chip must provide and what
it receives.

2 Clocks and resets
===================

The block needs the clocks and resets below.

=============  ===========  ==================================================
Pin            Kind         Requirement
=============  ===========  ==================================================
``clk``        clock        850 MHz (1.176 ns), also the AXI fabric's ACLK
``clk_reg``    clock        100 MHz (10 ns), asynchronous to ``clk``
``rst_n``      reset        Active low, asynchronous assertion. Also ARESETn of
                            the AXI port
``rst_reg_n``  reset        Active low, asynchronous assertion
``scan_en``    test         0 in functional mode
``test_mode``  test         0 in functional mode
=============  ===========  ==================================================

The AXI port runs on ``clk``. ``rst_n`` is its ARESETn, so the fabric side of
that port must be reset whenever ``rst_n`` is asserted, as the AXI
specification requires. A core reset with transactions outstanding is safe only
when the fabric drops them too, because stale read beats or half a write burst
would otherwise reach the block after the reset.

Each reset is released through a two-flop synchronizer inside the block, so the
chip need not synchronize it. Each reset must be held low for at least four
cycles of its clock, and the clock must run during that time. After ``rst_n``
is released, ``req_ready`` rises within 300 cycles, once the tag sweep is done.
The two resets are independent. A register port reset leaves the core and its
registers running, and a core reset leaves the register port running but
clears every register.

In test mode (``test_mode`` = 1) the reset pins drive the reset of every
register directly. In scan shift both clocks run at 10 ns with ``scan_en`` and
``test_mode`` at 1. Chains 0 to 29 shift on ``clk`` and chain 30 on
``clk_reg``.

3 Programming sequence
======================

The registers sit in the core domain and return to their reset values after
every core reset, so they are programmed again after each one. The sequence
below must finish before the first request is sent.

====  ===================  ====================================================
Step  Register             Action
====  ===================  ====================================================
1     STATUS               Read until bit 0 (core ready) is 1
2     ROOT_LO, ROOT_HI     Write the root node address, 512-byte aligned
3     JOURNAL_LO,          Write the journal area address, 4 KB aligned
      JOURNAL_HI
4     IRQ_ENABLE           Write 0x3 to enable both interrupts
====  ===================  ====================================================

ROOT and JOURNAL may be changed later only while no request is in flight. The
map itself (root, interior nodes with valid pointers and their check bits, and
leaf lines in canonical form) is built in DRAM by software before the first
request. The block never allocates nodes.

The journal area holds two batches of 2,048 bytes. The block writes them in
turn and does not wait for software, so a batch area is rewritten two batches
later. Software copies a batch after its JOURNAL_DONE interrupt, and writes 1 to
JOURNAL_FLUSH before a shutdown to write out a partly filled batch. A flush is
ignored while the current batch is empty or still busy, so software waits for
STATUS[2:1] = 0 before it and for JOURNAL_DONE after it.

4 Interrupt
===========

``reg_irq`` is an active-high level, registered on ``clk_reg``. It is high
while an enabled bit of IRQ_STATUS is set, and falls a few ``clk_reg`` cycles
after software clears the bit by writing 1 to it. The two events are listed
below.

==============  ================================================================
Event           Handling
==============  ================================================================
WRITE_ERROR     A line write got a response other than OKAY. WERR_LINE holds the
                first such line, and every access to it that goes to the walk,
                each UPDATE included, returns WALK_ERROR. Software restores the
                line in DRAM, then writes 1 to IRQ_STATUS[0], which also clears
                WERR_LINE. An error response to a journal burst sets it too,
                with WERR_LINE unchanged.
JOURNAL_DONE    A batch has been written. JOURNAL_COUNT gives the number of
                batches since the core reset. Batch 0 is written first, so an
                odd count means batch 0 was written last.
==============  ================================================================

5 Register port
===============

The register port is a request/acknowledge port on ``clk_reg``. The master
holds ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` until it sees
``reg_ack``, which is high for one cycle with ``reg_rdata`` and ``reg_err``.
An access completes within 16 ``clk_reg`` cycles while both domains are out of
reset. An access still pending when a core reset starts is carried out after
it. The port budget is 4 ns each way on ``clk_reg``, measured from the mean
clock arrival at the block pins.

6 AXI master
============

The AXI4 master has 128-bit data, 40-bit addresses and 6-bit IDs. The signals
that the block does not have are tied off in the fabric to the values below,
which are the defaults that the AXI specification gives for absent signals.

=====================  ==========================================
Signal                 Value
=====================  ==========================================
AWSIZE, ARSIZE         0b100 (16 bytes, the full width)
AWBURST, ARBURST       0b01 (INCR)
WSTRB                  All ones
Other absent signals   The AXI specification's defaults
=====================  ==========================================

Reads are four-beat bursts of one 64-byte group, with IDs 0 to 31 and up to 32
outstanding. Their data may return in any order across IDs and interleaved.
``axi_rready`` is held high, so the fabric never needs to buffer read data for
the block. Writes use ID 0 only, as one-beat line writes and 16-beat journal
bursts, and are expected to complete in order. The block sends at most one AW
and one W beat every two cycles, and up to 16 writes may wait for their
responses, with ``axi_bready`` held high. The block relies on the write
response of a line before it reads that line's group again, so the fabric must
not acknowledge a write before it is visible to later reads. The port budget
is 640 ps each way on ``clk``.

7 Pins
======

Every pin group has one edge, listed below. West and east pins are placed only
in the band from 98 to 104.8 um above the south edge, which is inside the top
level's spine in both revisions.

======  =====  ===============================  ==========  ==================
Edge    Pins   Ports                            Budget      Position
======  =====  ===============================  ==========  ==================
West    130    ``req_*``                        470 ps      98 to 104.8 um,
                                                            M4 and M6
East    130    ``ext_*``                        590 ps      98 to 104.8 um,
                                                            M4 and M6
South   392    ``axi_*``                        640 ps      Under ``u_walk``,
                                                            centre of the edge
North   149    ``reg_*``, clocks, resets,       4 ns        Centre of the edge
               scan, ``test_mode``              (reg_*)
======  =====  ===============================  ==========  ==================

Every input is timed with a BUFx4 driver and every output with a 10 fF load.
The budgets are external delays from the mean clock arrival at the block pins.

8 Hand-off views
================

Each revision is delivered with the views below, for the block and for both
partitions. The two revisions come with a comparison of their pin coordinates.

==============  =====================================================
View            Content
==============  =====================================================
GDS             Layout
LEF             Abstract with pins and obstructions
Liberty         Timing model at the slow and fast corners
Netlist         Gate-level Verilog
SPEF            Extracted parasitics
SDC             Constraints by mode (func, shift)
==============  =====================================================

The macro timing rests on typical-only SRAM views derated by 10%, so the
timing in the Liberty models is an estimate at that point.

9 Reduced revision
==================

In the reduced revision the northern neighbour takes a strip of 5% of the block
height, 10.4 um, across the whole north edge. The block becomes 502 x 197.6 um
(first estimate). The RTL is frozen, and the netlist differs from the base
revision only by buffering and sizing, so function, registers and timing
targets are the same.

The west, east and south pins keep their coordinates and layers, because the
base pin plan already keeps them clear of the strip. The north pins move down
with the edge by 10.4 um and keep their order and x positions. Inside, the
partitions are 5.2 um shorter and the spine moves down by 5.2 um. The chip
floorplan must therefore move only the abutment and the routes on the north
edge.
