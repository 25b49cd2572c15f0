=========================================
L2C Map Translator: Integration Notes
=========================================

1 Block
=======

The block ``l2c`` is a hard macro in ASAP7 at 850 MHz with one supply pair
(VDD, VSS). It takes map requests on its west edge, returns extents on its east
edge, reads and writes controller DRAM through a 128-bit AXI4 master on its
south edge, and is set up by software through a register port on its north
edge. It contains two hardened partitions, ``l2c_bank`` (placed four times)
and ``l2c_walk``, and 26 SRAM macros. The ports, words, registers, AXI use and
reset behaviour are specified in *L2C Map Translator: Interface*.

Two revisions are delivered, and their outlines are listed below. The reduced
revision gives a strip across the north edge to the northern neighbour
(section 3).

=========  ====================  ==========  ==================================
Revision   Outline (um)          Area (um2)  State
=========  ====================  ==========  ==================================
base       591.216 x 246.36      145,652     Bank routed (r29), walk placed
                                             (r37), top to global routing
reduced    591.216 x 234.04      138,368     Every level placed on the
                                             present RTL, not routed
=========  ====================  ==========  ==================================

The block routes its signals on M2 to M7 and carries its power mesh on M8 and
M9.

2 Pins
======

Every pin group has one edge, listed below. Coordinates are from the block's
lower left corner to the pins' lower left corners, as the base floorplan
placed them on the present RTL. Every input is timed with a
BUFx4_ASAP7_75t_R driver and every output with a 10 fF load.

======  =====  ===============================  ======  ==============================
Edge    Pins   Ports                            Layers  Position
======  =====  ===============================  ======  ==============================
West    130    ``req_*``                        M4, M6  y from 117.216 to 122.816 um
East    130    ``ext_*``                        M4, M6  y from 117.216 to 122.816 um
South   392    ``axi_*``                        M5      x from 276.816 to 314.352 um,
                                                        under ``u_walk``
North   149    ``reg_*`` (81), clocks, resets,  M5      x from 284.88 to 306.192 um,
               ``scan_*``, ``test_mode`` (68)           0.144 um apart
======  =====  ===============================  ======  ==============================

The west and east pins alternate between M4 and M6, 65 to a layer and about
90 nm apart on each, inside the band from 117.18 to 123.02 um. The band is
top-level area in both revisions (section 3), so the request and extent links of the chip keep the same coordinates in
both. Each south pin stands straight under the walk's own AXI pin and is one
wire to it. The north pins are in dictionary order of their names, from
``clk`` at the west end to ``test_mode`` at the east end.

The AXI signals that the block does not have are tied off in the fabric to
the AXI specification's defaults: AWSIZE and ARSIZE 0b100, AWBURST and ARBURST
0b01 (INCR), and WSTRB all ones.

3 Reduced revision
==================

In the reduced revision the northern neighbour takes 5% of the base height,
12.32 um, across the whole north edge. The RTL is frozen, and the netlist of
each level differs from the signed-off base only by sizing and buffering,
which sign-off checks against the base database (``signoff/*_reduced.toml``).
Function, registers, ports and timing targets are those of the base.

The changes are listed below.

======================  ==================================================
Item                    Reduced revision
======================  ==================================================
Outline                 12.32 um lower, same width and south edge
North pins              12.32 um lower, same x, layer and order
West, east, south pins  Same coordinates and layers
Bumps                   Same positions (section 6)
Partitions              6.16 um lower, bank 10.8 um and walk 19.0 um wider
Spine                   6.16 um lower, 111.05 to 123.02 um
======================  ==================================================

The chip floorplan must therefore move only the abutment and the routes on the
north edge. ``scripts/compare_pins.py`` compares the two revisions' final DEFs
and fails on any other pin difference, and ``make handoff VARIANT=reduced``
writes its table of every pin (``handoff/reduced/l2c_pins.csv``). Neither the
reduced revision's final DEF nor that table exists yet.

4 Clocks and resets
===================

The clocks and resets are listed below.

=============  ===========  ==================================================
Pin            Kind         Requirement
=============  ===========  ==================================================
``clk``        clock        850 MHz (1.176 ns), also the AXI fabric's ACLK
``clk_reg``    clock        100 MHz (10 ns), asynchronous to ``clk``
``rst_n``      reset        Active low, asserted asynchronously, also ARESETn
                            of the AXI port
``rst_reg_n``  reset        Active low, asserted asynchronously
=============  ===========  ==================================================

Each reset is released inside the block through a two-flop synchronizer, so
the chip need not synchronize it. A reset must be held low for at least four
cycles of its clock while the clock runs. The fabric side of the AXI port must
be reset whenever ``rst_n`` is asserted, because stale read beats or half a
write burst would otherwise reach the block after the reset. ``req_ready``
rises about 270 cycles after ``rst_n`` is released, once the tag sweep is
done.

The core clock enters at its north pin, and one tree of the top drives the
top's own flops, the journal macros and the clock pins of the five partitions,
each of which carries its own tree. The clock budget at SS is listed below
(FF insertion delays are about 0.65 times these).

============================================  ===============  ================
Point                                         Budget at SS     Measured
============================================  ===============  ================
``clk`` pin to each partition clock pin       200 to 260 ps,   232 and 228 ps
                                              within 40 ps     (r23)
Partition clock pin to its flops and macros   230 to 420 ps    Bank 235 to
                                                               377 ps (r21),
                                                               walk 241 to
                                                               416 ps (r22)
Pin to the top's own flops                    450 to 650 ps    Up to 768 ps
                                                               (r23)
Skew between a top flop and a partition flop  at most 150 ps   Up to 300 ps
on one interface                                               (r23)
============================================  ===============  ================

The top has not been rebuilt to this budget (section 9). The port budgets of
section 5 count from the mean clock arrival at the block's port registers,
450 to 650 ps after the ``clk`` pin at SS by this budget, so the fabric's
registers on ``clk`` should be clocked at that arrival, or the difference
taken from the budget.

5 Port budgets
==============

The external delays that the block allows at its pins are listed below. Each
is counted from the mean clock arrival at the block's port registers, for
input and output alike, in functional mode.

======  ===============  ============  ================================
Edge    Ports            Clock         External delay, input and output
======  ===============  ============  ================================
West    ``req_*``        ``clk``       470 ps
East    ``ext_*``        ``clk``       590 ps
South   ``axi_*``        ``clk``       640 ps
North   ``reg_*``        ``clk_reg``   4 ns
North   ``scan_*``,      both          Half a period
        ``test_mode``
======  ===============  ============  ================================

In scan shift every port has half of the 10 ns period. The register port
completes an access within 16 ``clk_reg`` cycles while both domains are out of
reset.

6 Power and bumps
=================

The block has one supply pair, VDD and VSS, fed at flip-chip bumps on its M9 mesh.
The bumps are 16 um pads, and each rail's bumps are 50 um apart in x and y,
with the two rails offset by half a pitch both ways. Each bump lands on the M9
strap of its rail under it. The bump plan is listed below.

=====  ======  ==================================  ======================
Rail   Bumps   Bump centres x (um)                 Bump centres y (um)
=====  ======  ==================================  ======================
VDD    60      8, 58, ... 558 (12 columns)         25, 75, ... 225 (5 rows)
VSS    48      33, 83, ... 583 (12 columns)        50, 100, 150, 200
=====  ======  ==================================  ======================

The same bumps serve the reduced revision, because the highest VDD row ends
at 233 um, inside its 234.04 um outline. The specification's static drop limit
of 3% a rail is split as 2.5% in the top, measured from these bumps, and 0.5%
in each partition. The bank's own drop is 0.29% (r29 sign-off). On the routed
top of run r47 the drop from the bumps was 4.62%, and with the present grid
(M7 straps at 5.4 um, M8 at 6.25 um and M9 at 12.5 um pitch) a probe of the
same database reads 1.64% on VDD and 1.79% on VSS. No top has yet been
routed with that grid (section 9).

7 Scan and test mode
====================

The block has full scan in 31 chains of at most 2,000 flops, each from its own
``scan_in`` bit to the same ``scan_out`` bit. The chains are listed below with
their lengths as stitched at global placement on the present RTL (the bank
and walk in the reduced variant, the top in the base).

=============  ============  ============  =================================
Chains         Level         Clock         Flops
=============  ============  ============  =================================
0 to 15        banks, four   ``clk``       1,600 a chain
               each
16 to 23       ``u_walk``    ``clk``       1,409 or 1,410 a chain
24 to 29       top           ``clk``       1,030 or 1,031 a chain
30             top           ``clk_reg``   84
=============  ============  ============  =================================

The reduced revision keeps every chain in the base's order with the same
lockup latches, so the base's scan patterns serve both revisions.

The modes are listed below. In shift both clocks run at 10 ns. A DLLx1 lockup
latch sits wherever a chain passes from one clock gate's flops to another's.
In test mode each reset pin drives its domain's reset directly, so that shift
and capture control every register's reset.

========  ===========  =============  ==============
Mode      ``scan_en``  ``test_mode``  Clocks
========  ===========  =============  ==============
func      0            0              1.176, 10 ns
shift     1            1              10, 10 ns
========  ===========  =============  ==============

8 Hand-off views
================

``make handoff VARIANT=base`` or ``VARIANT=reduced`` writes the views below
for the block and both partitions from the databases that sign-off judged and
from sign-off's parasitics. Each corner's Liberty and each mode's SDC is
written in a session of its own. The LEF, Liberty and SDC files are committed
under ``handoff/base`` and ``handoff/reduced`` with a manifest
(``manifest.csv``) that names every view with its generator, run, commit,
sign-off verdict and SHA-256 checksum. The GDS, netlist and SPEF are rebuilt
by the target under ``build/handoff``.

==============  =============================================================
View            Content
==============  =============================================================
GDS             Layout, the flow's final GDS
LEF             Abstract with pins and obstructions
Liberty         Timing model at the slow, typical and fast corners
Netlist         Gate-level Verilog as sign-off exported it
SPEF            Sign-off's parasitics, one file a corner
SDC             Constraints of the func and shift modes
==============  =============================================================

On ASAP7 the three corners share one set of extraction rules, so the three
SPEF files are equal. The macro timing rests on typical-only SRAM views
derated by 10%, so the Liberty models are estimates at that point.
The bank's views of the base revision are committed under ``handoff/base``
from run r56 (commit ``24ce5f8``), whose database sign-off judged SIGNOFF
PASS. The reduced bank's views are committed under ``handoff/reduced`` from run
r58, whose database sign-off judged SIGNOFF PASS. The walk's and the top's
views of each revision will follow their sign-off.

9 Open items
============

The design is not signed off. The RTL built is that of commit ``c1e2d05``:
the RTL frozen at ``9f14b10`` (the logic of ``a0f6d0e``) with later changes
in the walk only, namely a fix to its close rows (``c2f6232``), timing
restructures of its miss table (``52ff25e`` and ``52ef2cc``, proved equal
to the table before them; ``a9f1044``, judged by the bench alone), and the
repairs of the hand-over, failed walks, held leaf fetches and resets
(``57247a4``, ``c1e2d05``).
The open items are listed below with their latest figures.

- The miss interval is 12.12 cycles a miss in both runs that measure it
  (review B1 and cold_rand) against 12.0. Runs of 63 cold walks, one under
  each of 63 root pointers with nothing resident below them, sent back to
  back in ascending order of root pointer after 320 misses under the 64th,
  take 67.0 to 75.8 cycles a miss from the first acceptance to the last
  response against the plan's 47.5, over 16 random sets of paths (cold_rand with seeds 1 to 16,
  ``scripts/cold_walk_spread.sh`` at ``287096a``).
- ``l2c_bank`` is signed off (r44 at ``3a3f045``, SIGNOFF PASS, and again
  in r62). Its outline, pins and views are final.
- ``l2c_walk`` on the new miss table (r63) reads -118.8 ps of setup at SS
  under sign-off's parasitics after routing and before its ECO rounds,
  which are not yet finished, and catches 27 of 30 mutants. Its pins and
  outline are unchanged. It has 53,271 synthesized cells against the
  specification's 38,000 (sign-off's bar 57,000).
- ``l2c`` on views of an earlier walk (r64) misses hold by 22.9 ps at FF
  on 146 endpoints at the request port's inputs and the slew limit at 158
  pins; its reset removal in shift mode is met (+80.0 ps at SS).
- The reduced revision's bank is signed off (r58); its walk and top are
  to be built again on the new miss table.
- Line and branch coverage and mutants at the top are not counted while two
  bench runs fail.
- Not yet built are flat timing across the hierarchy on routed levels, the
  hand-off views of the walk and the top, and ``make release``.
