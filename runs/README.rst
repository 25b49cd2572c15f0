========================
L2C Map Translator: Runs
========================

1 Table of runs
===============

Each run below was made on this machine with the flow in ``flow/`` and the
constraints in ``constraints/``. Timing is the flow's own report after detailed
placement (``3_detailed_place.rpt``): setup at the slow corner (SS, 0.63 V,
100 C) with placement parasitics and ideal clocks, 5% derates and the
specification's 35 ps setup and 8 ps hold uncertainty. Hold is the count of
hold violations at the fast corner. Overflow is the global placer's last
reported overflow. No run has reached global routing, so no DRC count exists.
Runs r01 to r04 were made from the working tree before the flow was first
committed; their commit column names the RTL commit.

=====  =========  ========  ========  ==========  ===========  ======  ========  =====  ===========
Run    Commit     Level     Stage     WNS (ps)    TNS (ps)     Hold    Overflow  DRC    Cells, area
=====  =========  ========  ========  ==========  ===========  ======  ========  =====  ===========
r01    9c29484    l2c_bank  placed    -5.9        -11          n/a     n/a       n/a    27,239 synth
r02    9c29484    l2c_walk  placed    -258.8      -499,571     n/a     n/a       n/a    67,057 synth
r03    58312c0    l2c       placed    -4,064      -6,221,351   n/a     n/a       n/a    39,333 placed, 81% util
r04    9c29484    l2c_bank  cts       -29         n/a          -32 ps  n/a       n/a    +3,920 hold buffers
r05    12d6988    l2c_bank  placed    +23.2       0            0       0.193     n/a    31,434 placed, 51.4% util
r06    12d6988    l2c_walk  placed    -585.0      -1,448,012   1       0.194     n/a    71,602 placed, 51.5% util
r07    2c6eb9e    l2c       placed    -3,938      -7,058,890   6,686   n/a       n/a    39,253 placed, 81% util
r08    2d04f5b    l2c_walk  placed    -40.2       -20,227      0       0.194     n/a    70,195 placed, 50.9% util
r09    c084266    l2c_bank  routed    +0.24 grt   n/a          n/a     0         stop   DRT-0255
r10    630ac90    l2c_bank  routed    n/a         n/a          n/a     0         9,983  DRT-0206
r11    630ac90    l2c       cts       n/a         n/a          -200    n/a       n/a    RSZ-0060, 8,283 hold bufs
r12    9989cfa    l2c_bank  final     -6.1 grt    n/a          n/a     0         0      PSM-0069 (VSS)
r13    9989cfa    l2c       grt       n/a         n/a          n/a     n/a       n/a    DRT-0073
r14    8880e51    l2c       grt       n/a         n/a          n/a     ~48,000   n/a    AXI port buffers
r15    87cbe31    l2c       grt       -74 func    -730         -85     ~3,900    n/a    10,937 hold bufs
r16    c084266    l2c_walk  routed    +0.18 cts   n/a          n/a     0         4,422  stopped in pass 3
r17    e19a484    l2c_bank  signoff   -26.5 func  -212         +9.9    0         0      GDS, LVS and DRC pass
r18    6310ac7    l2c       grt       -172 func   -2,568       n/a     140       n/a    overflow at the banks' corners
r19    a14c089    l2c_walk  routed    -4.0 grt    n/a          n/a     0         14,898 stopped in pass 2
r20    5d7629d    l2c_walk  signoff   -25.6 func  -400         n/a     0         155    report lost, see 2.15
r21    a1b5fcb    l2c_bank  signoff   -23.7 func  -47          +4.0    0         0      GDS, LVS and DRC pass
r22    d41bb81    l2c_walk  routed    -0.9 cts    n/a          n/a     0         26,890 stopped in pass 1
r23    d41bb81    l2c       final     -52.8 fin   -268         -22.7   162       399    no GDS (walk has none)
r24    2d95edd    l2c_bank  eco       -24.5 fin   -99          +3.6    n/a       0      ECO on r21, 282 hold bufs
r25    dc44228    l2c_bank  grt       -25.9 grt   -55          n/a     0         stop   stopped for the new stitch
r26    b9330b9    l2c_bank  signoff   -33.8 func  -691         +12.0   0         0      23 pass, electrical fails
r27    623645e    l2c_walk  placed    -461.3      -412,738     n/a     0.193     n/a    stopped, new walk path
r28    215485e    l2c_bank  signoff   -35.4 func  -112         +11.4   n/a       0      ECO on r26, SIGNOFF OPEN
=====  =========  ========  ========  ==========  ===========  ======  ========  =====  ===========

From r09 the stage column names the last stage reached, and timing is the
flow's own figure at the stage named beside it (grt for global route, cts for
the clock tree, fin for the flow's final report, func for the func mode, timed in a separate OpenSTA session
with placement parasitics in r15 and by sign-off in r17). Hold from r09 is the worst hold slack in ps at the
fast corner. Overflow from r09 is that of global routing, and DRC is the
router's marker count where it stopped.

2 Records
=========

2.1 r02: the walk engine at 2.5 times its estimate
--------------------------------------------------

The first walk engine synthesized to 67,057 cells in the flow (92,249 in an
earlier mapping with DFFHQx4), against the specification's estimate of 19,000
and its limit of 38,000. Per module, in generic Yosys cells, the miss table took
41,000 (about 1,250 an entry, from per-line list heads and tails read through
several wide multiplexers), the waiters 18,700 (128 links and 128 group keys in
flops) and the pending-write table 7,300.

The miss table was rebuilt with one waiter list an entry instead of four, one
shared read port on the entry table, 17-bit keys for resident interior groups
and an 8-group pending-write table. That brought the walk to 49,736 cells in a
plain LVT mapping (62,386 generic) and 68,154 in the flow with scan flops (run
r06). The remaining size is the allocation list, which keeps a 22-bit group
address for each of the 128 waiters because every waiter can be on it, and the
links, which stay in flops because a list of 128 waiters on 128 lines would need
up to 256 records with a preallocated tail.

========================  ===========  ===========
Figure                    r02          r06
========================  ===========  ===========
Synthesized cells         67,057       68,154
Sequential area (um2)     n/a          3,686
WNS (ps)                  -258.8       -585.0
========================  ===========  ===========

What was not done: no version of the walk has come near 19,000 cells, so the
floorplan was resized to the measured area (section 10 of the specification).

2.2 r03: the top timed against a walk view without a clock tree
---------------------------------------------------------------

The top placed at -4,064 ps. Its worst paths all ended at ``u_walk``, whose
timing view had been written from the placed walk, before its clock tree. The
view carries the walk's unbuffered clock net as about 3.3 ns of insertion
delay, so every path into the walk read 3.3 ns late. The top's own paths met
(+60 ps). Timing-driven global placement stopped in its second repair pass on a
port buffer with RSZ-2008, so the top places by wire length (GPL_TIMING_DRIVEN
= 0) and repair is left to the resize step.

The flow's default view stage became ``4_cts`` (``ABSTRACT_STAGE`` in the
Makefile). Run r07 used ``3_place`` views again, because the walk's clock tree
had not converged (r04 and section 2.4), so its paths into the walk are still
read against an ideal walk clock.

2.3 r04: clock tree of the bank
-------------------------------

The bank's clock tree completed once its scan chains were grouped by clock
gate, with 3,920 hold buffers (2.6% of area). Without the grouping it needed
more than 6,500 and stopped with RSZ-0060. A fresh timing run afterwards read
setup -29 ps and hold -32 ps at the fast corner, from about 90 ps of skew
between gated and free branches. The logs of this run were not kept. It is the
starting point for the clock work of the next pass.

2.4 r05 to r07: placement at one commit
---------------------------------------

The bank placed with +23.2 ps of setup slack and no hold violation, at 51.4%
utilization (the specification's target is 52%). Its worst path runs from the
forwarding chain's set compare through the merge to ``rsp_chunk``.

The walk missed by 585 ps. Its worst path runs in one cycle from
``u_miss_table/collect_active`` through the allocation-list cursor, the
128-entry key store read, the compare against the miss entries and back into
the waiter link write enables, about 40 gate levels. A second group of paths
starts at the partition input ``rst_n``, which the walk uses without a register.
Both need RTL changes: register ``rst_n`` inside the walk and split the
allocation-list pass over two cycles.

2.5 r07: the top against placed partition views
------------------------------------------------

The top was placed at commit ``2c6eb9e`` with views of runs r05 and r06 written
from their placed databases (``ABSTRACT_STAGE=3_place``). The flow's report reads
-3,938 ps, and a separate OpenSTA session in the func mode, with the platform's
wire RC and placement parasitics, splits the paths as below.

=======================================  ==========  ====================================
Paths                                    Slack (ps)  Worst endpoint
=======================================  ==========  ====================================
Top's own registers, clk                 +61.6       ``u_journal/wr_data[105]``
Top's outputs                            +194.0      ``ext_valid``
Crossings (set_max_delay)                +962.9      ``u_regs/u_crossing/reg_rdata[28]``
Into partition pins                      -3,284.8    ``u_walk/axi_rvalid``
Hold, top's own registers                -3,184.4    ``u_steer/u_fill/landed_addr[11]``
=======================================  ==========  ====================================

The partition views were written before any clock tree, so their clock pins
carry the unbuffered internal clock and scan enable nets. The walk's view asks
for its inputs 2,434 ps before the edge, and its outputs arrive about 3.2 ns
late, which turns into the setup and hold figures on the partition side. The
top's own logic meets the period at placement. The paths across partition
boundaries can be judged only with views written after each partition's clock
tree, which is the next step. The top's cells fill the centre region and the
spine at 81% of the area left between the partitions.

2.6 r08: the walk after its reset register and the split pass
--------------------------------------------------------------

Run r06 showed two causes (section 2.4). The walk now registers ``rst_n`` once
and uses that register everywhere inside, with its AXI valid and ready outputs
gated by it so that they still fall at the first edge of a core reset. The
allocation-list pass registers the cursor's key before the compare against the
entries, so a step takes two cycles, and the relink takes the owner's list tail
by its one-hot vector. The bench results were unchanged (eight of ten runs
pass, review and cold_rand fail on the miss rate as before).

=======================  ==========  ==========
Figure                   r06         r08
=======================  ==========  ==========
WNS (ps)                 -585.0      -40.2
TNS (ps)                 -1,448,012  -20,227
Hold violations (FF)     1           0
Placed instances         71,602      70,195
Utilization              51.5%       50.9%
=======================  ==========  ==========

The worst path now runs from the registered miss message (``in_group``) to a
waiter link (``u_waiters/link[74][4]``). The walk is within 5% of the period at
placement. The free-map search of the waiter records is the next longest path
in a mapping without placement (26 cell levels).

2.7 r09 and r10: the bank's first detailed routes
-------------------------------------------------

The bank went through its clock tree and global routing at commit ``c084266``
with no overflow (18.9% of the routing resource used) and +0.24 ps of setup
slack after repair. Detailed routing then stopped twice on the pins of one
SRAM.

In r09 the router found no path for eleven pins of ``u_data1`` (DRT-0255),
all in one column of route boxes against its pin edge. The macros were set
6 um apart and snapped to the site grid, so ``u_data1`` sat 0.04 um off the
phase of ``u_data0`` on the M3 and M5 track grids, and its pin edge had other
access points. The macros now step by a multiple of 0.432 um, the common pitch
of the site, M3 and M5 (commit ``630ac90``).

In r10 the first pass ended with one net open at a pin of ``u_tags``
(DRT-0206). The SRAMs' M4 pins stand on the 0.048 um track pitch from their
own origin, and the macro row's height had been snapped to the 0.27 um row
grid only, which left every pin 0.012 or 0.036 um off its track. The macros'
lower edges now land on 2.16 um, the common pitch of the rows and M4
(commit ``9989cfa``).

=========================  ==============  ==============
Figure                     r09             r10
=========================  ==============  ==============
Hold buffers at the tree   3,442           574
Setup after global route   +0.24 ps        n/a
First-pass markers         n/a             9,983
Stop                       DRT-0255        DRT-0206
=========================  ==============  ==============

2.8 r11: the top's clock tree against early views
-------------------------------------------------

A trial of the top at commit ``630ac90``, with views written from the
partitions' clock-tree databases, stopped in hold repair after 8,283 buffers
(RSZ-0060) with hold still at -200 ps. Two causes were read from its paths.

The tree builder takes every clock gate for a macro sink with no insertion
delay, and builds the gates, the partitions and the free registers as
separate trees that it levels by padding. The bank's view gave a longest
clock path of 540 ps (slow) against a shortest of 252 ps, because the flow had
hung all four data SRAMs on one leaf, and the tree builder padded the top's
registers to that longest path: the free registers arrived at 880 ps (slow),
about 250 ps after the bank's own registers, and every bank-to-top path
missed hold. The gated registers came a gate and a subtree later still.

Each SRAM now takes a leaf of its own, which brought the bank's view to
268 to 403 ps (slow). After the tree, each clock gate moves to the tree net
whose arrival, with the gate's own delay to its registers, comes nearest the
mean arrival of the free registers (``flow/lib/balance_gates.tcl``, commit
``9989cfa``). The hold buffers of the bank's tree stage were 3,442, 574 and
1,369 in r09, r10 and the first run with both changes, from about 3,300 failing
endpoints each time, so that count follows small changes of placement more
than it follows the tree. What the change buys is in the views.

2.9 r12: the bank's first complete route
----------------------------------------

With the macros on their track phase (commit ``9989cfa``), the bank routed in
three passes with no marker left (11,171, then 1,273, then none), and then
stopped in the flow's final drop analysis: VSS failed its connectivity check
(PSM-0069) on 683 filler and row-end cells, all in the rows of the channels
between two SRAMs. Those rows meet no other row, so they reach the grid only
through the M5 straps that cross them, and the 1 um halo of the SRAM grid cut
the one VSS strap that fell in the channel east of ``u_data0``. The SRAM grid
now keeps no halo (commit ``e19a484``), which leaves every 6.2 um channel
at least one VDD and one VSS strap of the 5.4 um pitch.

=============================  ==============
Figure (r12)                   Value
=============================  ==============
Setup after global route       -6.1 ps
Hold buffers, tree and route   1,369 and 646
Router markers by pass         11,171, 1,273, 0
Stop                           PSM-0069 (VSS)
=============================  ==============

2.10 r13 and r14: the top's first global routes
-----------------------------------------------

The top was built at commit ``9989cfa`` against views written from the
partitions' clock-tree databases (``make abstract-LEVEL VIEW_STAGE=4_cts``), so
that it could start before the partitions were routed. Its tree now met the
partitions: in the func mode the partition clock pins arrived at 336 to
374 ps (slow) and the top's free registers at 762 ps, and hold repair finished
with 5,029 buffers.

In r13 global routing stopped on pin access: no access point for any pin of
the five partitions (DRT-0073). The partitions' pins stand on their own M4 and
M5 tracks, and the partitions had been snapped to the top's site grid, which
is not a multiple of the 0.048 um track pitch. Each partition now moves inward
by less than a pitch until its pins land on the top's tracks, with the
mirroring of its orientation taken into account (commit ``8880e51``).

In r14 global routing reported about 48,000 tracks of overflow, nearly all in
cells of no capacity over the walk. The flow had buffered every AXI port, and
the walk stands on the core's lower edge with no rows under it, so the port
buffers went into the channels beside the walk, 100 um away, and each AXI net
ran there and back along the 1 um strip under the walk. The AXI nets are now
marked do-not-touch at the floorplan, so each stays one straight wire from its
pin to the walk's pin, where the walk's own port buffer takes it
(commit ``87cbe31``). The overflow then fell to about 3,900 tracks, in the
spine and at the heads of the two channels beside the walk, where the
west-to-east buses, the junction and the top's own cells meet in 12 um.
Global routing of the top now goes on through that overflow
(``-allow_congestion``), so that detailed routing shows what it leaves.

==========================  ===========  ===========  ===========
Figure                      r13          r14          r15
==========================  ===========  ===========  ===========
Hold buffers at the tree    5,029        5,029        10,937
Global route overflow       n/a          ~48,000      ~3,900
Stop                        DRT-0073     overflow     none
==========================  ===========  ===========  ===========

A further global route of the top with ``-allow_congestion`` (commit
``87cbe31``) restarted its 30 overflow iterations each time it dropped the
non-default rule of one more clock net (GRT-0273), had not ended after 96
minutes, and was stopped at the end of the session. The top has therefore no
routed database.

At the tree of r15, timed in the func mode with placement parasitics, the
top's worst setup slack is -74 ps on the paths from ``scan_in`` into the
banks' ``scan_in`` pins, which the func mode still times, and its worst hold
slack is -85 ps on ``req_data`` into the west ingress skid registers.

2.11 r16: the walk's detailed route, stopped
--------------------------------------------

The walk went through its clock tree and global routing at commit
``c084266`` with no overflow (M2 51% used, M3 40%), and +0.18 ps of setup
slack after repair. Detailed routing then converged slowly, and the run was
stopped in its fourth pass, after two hours, to leave the machine to the bank
and the top before the session ended. No routed database of the walk exists.

=====  ==============  ==================
Pass   Markers after   Time of the pass
=====  ==============  ==================
0      35,339          40 min
1      8,953           50 min
2      7,947           about 30 min
3      4,422 at 90%    stopped at 24 min
=====  ==============  ==================

The cause is the walk's density of standard cells. Its core holds 10,549 um2
of cells after the tree (53% of the core with its four small SRAMs, 51% of
the area that they leave), where the bank's 4,702 um2 fill 32% outside its
SRAMs, which route in three short passes. The walk's 73,000 cells are 3.7
times the specification's estimate for it, and the floorplan kept its 50%
utilization target by area, which counts the SRAMs. A walk that routes needs
either fewer cells (its waiter links and group keys in flops are most of
them, section 2.1) or a larger core, and either changes the top's outline.

2.12 r17: the bank to GDS and through sign-off
----------------------------------------------

The bank was built at commit ``e19a484`` (SRAM grid without a halo) from the
netlist synthesized at ``c084266``. Commit ``d77d66e`` later rewrote one indexed
store of ``l2c_bank_fill.sv`` with the same logic, and sign-off's equivalence
check passes between that RTL and this netlist. Detailed routing ended with no
marker after six passes (10,949, then 1,302, then 944, then a few, then none),
and the flow's final report read setup -25.6 ps (TNS -0.19 ns) and no hold
violation. ``signoff run signoff/l2c_bank.toml --record`` (at commit ``2200a6d``) then ran every check in both
modes; its lines are in ``r17/signoff.txt``, and the project's own checks on
the routed bank in the other files of ``r17/``.

=================================  ==============================================
Figure (r17)                       Value
=================================  ==============================================
Setup, func, SS                    -26.5 ps, 22 of 13,309 endpoints, -0.21 ns
Hold                               +9.9 ps
Power (workload, TT)               37.4 mW, of which SRAMs 30.7 mW
Static IR drop                     0.29% (limit 0.5%)
Clock skew at registers            56.4 ps slow, 32.6 ps fast (own report)
Mean insertion delay               330 ps slow, 188 ps fast
SRAM clock pins                    369 to 449 ps slow
SLVT share                         16.4% of 34,766 cells
Scan chains                        4 x 1,583 flops, shift simulated on 6_final.v
Utilization, routed                54.6% (floorplan target 50 to 54%)
Passed                             LVS, DRC, routing, grid, IR, power, equiv,
                                   crossings, clocks, constraints, coverage
=================================  ==============================================

Its verdict was SIGNOFF FAIL, with 22 checks passed and five failed. The
five are now rows of ``tb/pending``, which the run had read before they were
added, and a second whole run at commit ``a3868cb`` ended SIGNOFF OPEN with 23
checks passed and those five open (``r17/signoff_rerun.txt``). Setup misses on paths from
the fill ports. Two scan outputs leave from a flop without a port buffer,
because the chains are stitched after the flow buffers the ports, so the
stitch script should add one. The gate-level runs from random starts see a
core port away from its reset value 2,000 ns into reset, where the RTL run
does not; it has not been traced yet. The bank's bench entry runs only the
workload, which catches 11 of 30 mutants. The ``rtl`` check finds the
netlist's next state different from the RTL's for 402 registers, one output
and 40 SRAM inputs, while the equivalence check between the synthesized and
final netlists passes; this has not been read yet either. The first run also
failed ``structure`` on a constant journal-kind bit and the unread
``test_mode``, which are now allowed with their reasons (commit ``2200a6d``),
and ``record``, which the run with ``--record`` answers.

2.13 r18: the top's spine beside the banks' pin rows
----------------------------------------------------

The overflow of r15 stood in the 12 um spine where the banks' pin rows face
it. Each bank brings its fill and miss buses (about 200 pins on 47 um of its
spine edge) to the spine, and bank 0 and bank 2 face each other there, so
both fill buses and the west request link cross the same 12 um to reach the
centre region. Three changes went in at commit ``a14c089``:

- keep-outs of 20% density in the spine over each bank's pin row and 6 um
  past its corner (137.7 to 190.7 um and 400.5 to 453.5 um), so that top
  cells leave M2 to the buses;
- layer adjustments of 10% on M4 to M7 in place of the platform's 25%,
  because the top has no cell pins above M3;
- the double-spacing rule kept only on the trunks of ``clk`` and
  ``clk_reg``. Global routing had restarted its overflow iterations each
  time it dropped the rule from one congested gated clock root (GRT-0273),
  and 196 such roots of at most 56 um exist.

Global routing then ended in 5 minutes with 140 tracks of overflow, all in
the gcells that straddle the west banks' corner (x 184 to 188 um) and a few
at the east corner.

=================================  ===========  ===========
Figure                             r15          r18
=================================  ===========  ===========
Overflow after global routing      ~3,900       140
Time of global routing             stopped      5 min
Worst overflow of one edge         n/a          6 tracks
=================================  ===========  ===========

The incremental reroute after ``repair_design`` then ran 45 minutes without
output and was stopped, and with repair skipped the reroute after power
recovery stopped on GRT-0116, because only the first route gets
``-allow_congestion``. The top now skips repair after global routing, and its
incremental reroutes go on through the overflow (``flow/l2c/route.tcl``,
commit ``6310ac7``). A trial that lowered the reserve of M2, M4 and M6 inside
the spine with ``set_global_routing_region_adjustment`` made things worse
(2,729 tracks over, with M4 and M6 reported at 44 million tracks), and was
not kept.

Timed in the func mode at SS with global-route parasitics and the
partitions' views (an OpenSTA session of its own), 20 endpoints failed: the
16 ``scan_in`` pins of the banks at up to -172 ps, because the views carry
their scan input arcs without the enable's condition, and four journal read
pointers at up to -87 ps. The func mode now holds ``scan_in`` low with
``scan_en`` (commit ``11267d4``). Hold was read at SS only in that session
and is left to sign-off.

The top's detailed route then started from this global route with six
threads beside the walk's (r19). It reported 18,557 markers after its first
pass (17 minutes) and 5,336 at 90% of its second, when it was stopped to
keep the machine's memory for the walk: the two routers together held 43 of
the 47 GB, the top's 16 GB of it.

2.14 r19: the walk with its SRAM pins on tracks and padded cells
----------------------------------------------------------------

In r16 the router reported that no pin of the walk's four SRAMs lay on its
routing grid (DRT-0418, 203 pins), and 694 ``Rect Only`` markers on M4 stayed
through every pass. The walk's floorplan had placed its SRAMs without the
track phase that the bank's use. From commit ``a14c089`` they stand on the M4
track phase, every cell carries one site of padding on each side in global
and detailed placement (density target 0.64), and global routing keeps 40%
of M2 and 30% of M3 in reserve for pin access.

=================================  ===========  ===========
Figure                             r16          r19
=================================  ===========  ===========
Setup after placement (ps)         -40.2 (r08)  -63.8
Setup after the tree (ps)          +0.18        -24.2
Global route overflow              0            0
M2 and M3 use after global route   51%, 40%     63%, 46%
Setup after global route (ps)      n/a          -4.0
Markers after the first pass       35,339       26,938
Time of the first pass             40 min       26 min
Rect Only markers on M4            694          0
=================================  ===========  ===========

The setup repair after the tree worked through all of the 1,709 failing
endpoints in its first attempt and had not moved the worst slack (-29 ps, on
the enables of the miss table's clock gates) after 40 minutes; it was
stopped, and the walk now repairs the worst tenth of them
(``TNS_END_PERCENT`` = 10). The clock gates' enables are its worst paths,
because each gate sits on the tree net that levels its registers with the
free ones, and so sees the clock before them.

The second pass of the detailed route stood at 14,898 markers at 70% after
33 minutes. With two hours or more still ahead and the top waiting for the
walk's GDS, the run was stopped, and the walk is now routed with a cap of
three passes and 14 threads (``DETAILED_ROUTE_END_ITERATION``), so that it
reaches GDS and sign-off with its markers counted.

2.15 r20: the walk to GDS with three passes of detailed routing
---------------------------------------------------------------

The walk's detailed route was started again from the global route of r19
(placed at commit ``a14c089``), with the cap of commit ``5d7629d``, and it
stopped after passes 0 to 3 (14 threads, 74
minutes, about 29 GB at its peak). The markers fell from 26,938 to 4,137,
3,266 and 155; of the 155, 60 were M2 end-of-line keep-outs and 25 shorts.
The flow's final report read setup -25.6 ps (TNS -0.40 ns) at SS.

A whole ``signoff run signoff/l2c_walk.toml`` then ran, and the machine was
replaced before its ``report.json`` was written, so only the lines that it
had printed were read; the build folder of this run is lost and its
figures cannot be rebuilt without a new run. Those lines gave:

=================================  ==============================================
Figure (r20, printed lines)        Value
=================================  ==============================================
Setup, func, SS                    -25.6 ps, 63 of 25,789 endpoints, -0.40 ns,
                                   from ``u_sequencer`` to ``u_miss_table``
Logic cells                        62,503 (the specification's limit 57,000)
Static IR drop                     VDD 1.35%, VSS 1.17% (limit 0.5%), highest
                                   at the east edge of the waiter SRAMs
LVS                                16 shorts, from the router's 155 markers
DRC                                2 M4.S.1 in the sampled windows
Coverage (workload run only)       88.8% of lines, 84.4% of branches
Structure                          30 constant outputs (AXI address and length
                                   bits that the walk never drives high) and
                                   9 unread inputs (``axi_bid`` and others)
Electrical                         no port buffer on ``scan_in[0]``,
                                   ``scan_out[2]`` and ``scan_out[3]``
Passed                             lock, placement, grid, design, crossings,
                                   equiv, macros, parasitics, bench, corners,
                                   gatesim, power, exceptions, clocks,
                                   constrained, sdc
=================================  ==============================================

The scan outputs without a port buffer are those that the stitch script
buffers from commit ``878a75a``, which came after r19's placement.

2.16 r21: the bank rebuilt with its fill port body chosen after the register
-----------------------------------------------------------------------------

The machine's build folder was lost with r20, and every level was built
again from a clean build folder. The bank's r17 misses were all on paths from
``fill_kind`` to the 128 bits of the fill port's body register, where the
kind's decode fans out to 128 selects within the port's input budget.
Commit ``a1b5fcb`` registers the line data, the packed replay fields and the
decoded kind side by side, and chooses the body after the register. The
bench (``signoff run signoff/l2c_bank.toml --only bench``) passed on the new
RTL before the build.

The build ran with seven threads. Setup repair after the tree ended at
+0.26 ps and hold repair added 5,244 buffers, most of them on scan inputs.
Global routing had no overflow, and its repair started from -61.5 ps. The
detailed route took 98 minutes and seven passes (11,105 markers, then 1,244,
913, 24, 5, 5 and none).

=================================  ===========  ===========
Figure                             r17          r21
=================================  ===========  ===========
Setup after the tree (ps)          n/a          +0.26
Hold buffers after the tree        n/a          5,244
Router markers, last pass          0            0
Final setup, flow's report (ps)    -25.6        -23.7
Final TNS, flow's report (ns)      -0.19        -0.05
Worst path                         fill_kind    u_chain to u_rmw
Instances (without fill)           n/a          38,710
=================================  ===========  ===========

The misses left are two endpoints on the path from the forwarding chain's
cached entry to the read-modify-write merge (``u_chain/entry_cached`` to
``u_rmw``), 23.7 ps short.

``signoff run signoff/l2c_bank.toml -j 8 --record`` then ran every check in
both modes at commit ``9c1fac8`` (the layout's sources unchanged since
``a1b5fcb``); its lines are in ``r21/signoff.txt`` and the flow's final report
in ``r21/flow_finish.txt``. Its verdict was SIGNOFF FAIL with 23 checks
passed. The one failed check, ``electrical``, failed only on the pending row
for the scan outputs' port buffers, which the stitch script now adds (commit
``878a75a``): every electrical item passed, and the row has since been
removed. Three checks stay open with their rows of ``tb/pending``.

=================================  ==================  ==================
Figure (sign-off)                  r17                 r21
=================================  ==================  ==================
Setup, func, SS                    -26.5 ps, 22 ends   -23.7 ps, 2 ends
TNS, func, SS                      -0.21 ns            -0.05 ns
Hold                               +9.9 ps             +4.0 ps
Power (workload, TT)               37.4 mW             37.5 mW
Cell area                          5,039 um2           5,054 um2
Electrical                         2 scan outputs      pass
Mutants                            11 of 30            23 of 30
RTL next-state check               402 registers       377 registers
Passed                             22                  23 (24 without
                                                       the stale row)
=================================  ==================  ==================

The second bank sign-off run of this build, started beside the two detailed
routes, was stopped by a memory watchdog when the machine's free memory fell
to 1.35 GB, and was started again once the walk's route had been stopped.

An ECO round on the routed database (``make eco-l2c_bank``, commit
``2d95edd``, three threads) then read -23.7 ps on two endpoints before repair
and +3.4 ps estimated after it, with 86 cells resized and 282 hold buffers
added to bring the worst hold from 4.0 ps to the 15 ps margin. Its detailed
route stopped once on DRT-1231 at a scan enable pin, cleared that net's
wires and started again, and was stopped 25 minutes later with 490 markers
in its first pass, because the top's detailed route needed its memory. The
ECO round has not completed on any level of the design.

2.17 r22: the walk rebuilt, with repair after global routing left out
---------------------------------------------------------------------

The walk was built again with eight threads through the tree, with its SRAM
grid now without a halo (commit ``7332413``), for the drop of r20 at the
waiter SRAMs' east edge. Setup repair after the tree, over the worst tenth of
1,741 failing endpoints, took 111 minutes (``Took 6648 seconds``) and ended at
-0.94 ps with three endpoints failing; hold repair then added 2,481 buffers.
The repair after global routing started again from -29.1 ps on 1,443
endpoints and had reached -24.1 ps after 70 iterations at about the same
pace, so it was stopped, and the walk now leaves repair after global routing
to the ECO stage (commit ``d41bb81``). Global routing and the capped detailed
route then ran with nine threads, beside the top's detailed route with six.

The first pass took 77 minutes (against 26 with fourteen threads alone in
r20) and left 26,890 markers, and the second stood at 14,868 markers at 60%
after 38 minutes. At that pace the two passes left would have taken about
another 100 minutes, and the walk's GDS, views and sign-off would not have
been reached in the session, so the route was stopped, and its memory (25 GB) and threads went to the bank's sign-off run
and the top's route. The walk has no routed database from this build.

2.18 r23: the top's first detailed route
----------------------------------------

The top was synthesized and placed against the bank's views from its tree
(r21) and the walk's from its placement, because the walk's repair after the
tree held the top back. The first placement view of the walk, with the clock
propagated through the still unbuffered clock net, gave clock to output of
1.4 to 4.1 ns, and placement views now keep ideal clocks (commit
``f1edb26``). The top's tree was then built against the bank's final views
and the walk's views from its tree.

The first setup repair after the tree started at -1,623 ps on 9,840
endpoints, with the banks' ``scan_en`` pins worst: repair after placement had
driven the scan enable's 10,000 loads through a chain of 25 BUFx24 cells.
From iteration 209 it stood at -564 ps on ``SE`` pins of the journal queues
through 1,200 more iterations, and the stage was stopped. The flow's SDC now
bounds ``scan_en`` and ``test_mode`` by the shift budget (5 ns), because only
shift moves them and sign-off times that mode at its own period (commit
``d41bb81``). The second repair found 18 failing endpoints and ended at
-56.7 ps, on the banks' ``scan_in`` pins, whose views carry their arcs
without the enable's condition (the func mode holds them low), and hold
repair added 10,202 buffers. Global routing ended with 162 tracks of
overflow, against 140 in r18.

The detailed route ran with six threads, capped at five passes, and took
146 minutes (18 GB at its peak), beside the walk's route for its first two
passes. It left 18,430 markers after the first pass, then 3,641, 2,936, 545
and 399. Of the 399, 155 are M2 end-of-line keep-outs, 95 shorts (9 of them
against a partition's obstruction), 55 metal spacings and 49 cut spacings,
and most lie at the banks' corners beside the spine (x 175 and 400 um, y 100
to 150 um), where global routing overflowed, and below the journal SRAMs.
The flow's final report (one extraction, both corners) then read:

=================================  ===========  ===========
Figure                             r18          r23
=================================  ===========  ===========
Setup after the tree (ps)          n/a          -56.7
Failing endpoints after the tree   n/a          18
Hold buffers after the tree        n/a          10,202
Global route overflow (tracks)     140          162
Router markers, last pass          5,336 (cut)  399
Final setup, SS (ps)               n/a          -52.8
Final TNS, SS (ns)                 n/a          -0.27
Final hold, FF (ps)                n/a          -22.7
Instances (without fill)           n/a          50,944
=================================  ===========  ===========

The worst setup path runs from the east link's ``ext_ready`` (590 ps budget)
to ``u_merge/waiter_return``, and the next from a journal queue's read
pointer, as in r18. The hold miss is at the data pins of a journal SRAM,
whose view asks 50 ps of hold. The top has no GDS, because its merge needs
the walk's, and it has not been through ``signoff run``. The final report's
lines are in ``r23/flow_finish.txt`` and the router's and the tree's in the
other files of ``r23/``, and ``doc/images/l2c_routed.png`` shows the routed
top with the partitions as their abstracts.

2.19 r24: the ECO stage on the bank's r21 database
--------------------------------------------------

The ECO stage (``make eco-l2c_bank`` at four threads, with sign-off's SS and
FF parasitics of r21 given as ``ECO_SPEF_SLOW`` and ``ECO_SPEF_FAST``) ran on
the routed bank of r21 and reached GDS. Its repair resized 86 cells and
added 282 hold buffers. The detailed route stopped once on DRT-1231 (a scan
enable pin of the access queue without access), cleared that net's wires and
ran again, and ended with no marker after passes of 1,473, 277 and 264
markers, in about 75 minutes. Its own timing before and after read:

=================================  ==============  ==============  ==============
Figure                             Before (r21)    Repair estimate After routing
=================================  ==============  ==============  ==============
Setup, SS (ps)                     -23.7           +3.4            -24.5
Failing setup endpoints            2               0               32
Hold, FF (ps)                      +4.0            +15.0           +3.6
=================================  ==============  ==============  ==============

The repair judged the changed nets by placement estimates and repaired hold
to the flow's 15 ps margin, where sign-off already passed at +4.0 ps. The
282 hold buffers and the rerouted nets around them took back what the
resizing had gained, and the worst path (``u_chain/entry_valid[0]`` to the
clock gate of ``u_chain/g_entry[0]``) read -24.5 ps after extraction. The
ECO now uses margins of its own, 20 ps for setup to leave room for the new
wires and 4 ps for hold, since sign-off's hold already holds an 8 ps
uncertainty. The r24 database was not taken through ``signoff run``, because
the bank's RTL changed after r21 (``dc44228``) and the base flow was started
again from it.

2.20 r25 to r27: the bank and the walk after the RTL round
----------------------------------------------------------

The RTL round changed the bank (the marker clears the reopen bit, review P4;
the pending table and the raw read register as registers of their own
names), the top (queue depths from the credit round trips, fewer credits in
``l2c_pkg``, which the bank reads, and the east port's ready into one flop)
and the walk (register tables as named entries, waiter group bits in the
waiter macros, a new allocation-list pass on the miss table's own compare).
Synthesis gave 27,316 cells for the bank, 56,454 for the walk (68,143
before) and 17,156 for the top (33,045 before).

Run r25 took the bank at ``dc44228`` through the tree (setup +0.4 ps after
repair, 5,693 hold buffers) and global routing (-25.9 ps, TNS -55 ps), and
was stopped in the first pass of detailed routing, because its chains had
been stitched before the new stitch of ``b9330b9`` (chains of one clock gate
together, lockup latches between gates) and a routed database must rebuild
from committed files. Run r26 is the same bank with that stitch. It placed
at 52% with -15.3 ps of setup on ideal clocks, ended the tree's repair at
+0.2 ps with 5,470 hold buffers (3.6% of the area, about 3,400 of them on the
SRAMs' data and address pins, which ask 50 ps of hold), and read -36.6 ps
(TNS -0.19 ns) after global routing. Every one of its worst paths, as in r21
and r24, runs from the forwarding chain through the read-modify-write merge
into the clock gate enable of the chain's first entry
(``u_chain/g_entry[0].u_gate``): the merge's write decision is part of the
push that opens that gate, and a clock gate's enable is due before the
leaf clock arrives.

Run r27 placed the new walk on its narrowed outline (164.8 x 116.1 um, 52%
after placement, overflow 0.19) and read -461.3 ps (TNS -413 ns) with ideal
clocks. The worst path runs from a landing beat's ID register through the
fill buffer's busy logic and the sender's take decision to the waiter store's
shared link read port, and on through the link and key multiplexers into
the allocation pass's cursor register (``u_miss_table/cursor_key_q``). The
sender and the pass now share that read port, so the pass's key depends on
the sender's decision of the same cycle. The run was stopped in the tree's
repair, because a path 461 ps over is a structure to change in the RTL and
not a repair's work.

The bank of r26 then routed with no marker in seven passes (10,724, 1,361,
709, 25, 2, 2 and 0 markers, 57 minutes at eight threads) and went through
a whole ``signoff run signoff/l2c_bank.toml -j 8 --record``. Its lines are in
``r26/signoff.txt``, with the flow's final report and the router's passes
beside them.

=================================  ==============  ==============
Figure                             r21             r26
=================================  ==============  ==============
Setup, SS, func (ps)               -23.7           -33.8
Failing setup endpoints            2               84
Hold, FF (ps)                      +4.0            +12.0
Static IR drop                     pass            0.29%
Placed cells                       n/a             34,867
Checks passed                      23              23
=================================  ==============  ==============

The rtl check now passes, since every entry of the pending table is a
register of its own name, and the mutants pass with the bank's port bench
(76.7% by the top bench alone, which is what a release counts). Electrical
fails on one item: chain 1 starts at ``scan_in[1]`` on a flop's SI pin with
no buffer between, because the stitch used the port's net as it found it and
only the other three inputs met hold buffers. The stitch now gives every scan
input a buffer of its own beside the pin (``215485e``, checked on a bank
placement with the shift simulation). The worst setup paths end at the clock
gate enables of the held line (-33.8 ps) and of the chain's first entry
(-29.9 ps), and then at the held line's and the chain head's data pins
(-16.5 ps), all from the forwarding chain through the merge. Both gates now
open on a superset of the write (``f654be2``), so that the merge's write
decision leaves their enables, and the data paths are left to the ECO stage.
Neither change has been laid out.

2.21 r28: the ECO stage on the bank's r26 database
--------------------------------------------------

The ECO stage ran on r26 with its own margins (20 ps for setup, 4 ps for
hold; ``make eco-l2c_bank`` at six threads, with r26's sign-off parasitics of
SS and FF). Hold already passed, so it added no buffer, and it resized 88
cells. The changed nets routed with no marker after passes of 1,466, 259,
235 and on to 0 markers, and the round reached GDS in about 45 minutes.

=================================  ==============  ==============  ==============
Figure                             Before (r26)    Repair estimate After routing
=================================  ==============  ==============  ==============
Setup, SS (ps)                     -33.8           +20.0           -35.4
Failing setup endpoints            84              0               19
TNS, SS (ps)                       -691            0               -112
Hold, FF (ps)                      +11.6           +11.6           +11.7
=================================  ==============  ==============  ==============

Sizing took the merge's data paths in, and 65 of the 84 failing endpoints
with them, but not the two clock gate enables. The gate's enable is due
before the gate's own clock, so the path needs its logic shortened, which is
the RTL change of ``f654be2``. The estimate of +20 ps became -35.4 ps once the
resized cells' nets were routed, which shows that the estimate at the gates'
enables is not to be trusted by 55 ps.

The ECO's database then went through a whole ``signoff run
signoff/l2c_bank.toml -D variant=eco -j 6`` from a checkout at ``215485e``,
whose bank RTL is that of r26 (``r28/signoff.txt``). It read SIGNOFF OPEN
with 25 checks passed, equivalence with the synthesized netlist among them,
and only the two pending rows open: setup -35.4 ps on 19 endpoints
(-0.11 ns in all, from ``u_chain/set_equal[1]`` to the held line's gate
enable) and the scan input without a port buffer. Hold read +11.4 ps and
the static drop 0.29%.
