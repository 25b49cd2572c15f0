=====================================================
Run w1: routing layers and power grid of the walk
=====================================================

1 Build
=======

The walk was built from synthesis at commit ``fdb205a`` in its 164.8 x
116.1 um outline, with the M5 straps at 2.7 um (``b510f21``) and the
larger reserve of the lower layers in global routing (``a6d3467``).
Placement, the tree and global routing ran with ``make place-l2c_walk``,
``make cts-l2c_walk`` and ``make grt-l2c_walk`` at three or four threads.
Setup repair after the tree was left out of this run
(``SETUP_SLACK_MARGIN=-1000`` on the command line), because the RTL of this
commit reads -404 ps after placement and is being changed. Hold repair ran
as usual and added 2,481 buffers. The core is 55% filled after placement and
59% after the tree.

2 Cause
=======

Run r22 (the wider walk) found no overflow in global routing and then left
26,890 markers after the router's first pass, 18,202 of them on M2 (9,408
end-of-line keep-outs, 4,580 rechecks, 2,032 shorts). Global routing had
filled 35% of M2's tracks with wires, while M5 and M6 carried 10% and 12%.
The kit's cells reach their pins on M2, and the grid's via stacks from M2 to
M5 cut M3 and M4 at every strap, so the router had far less of M2 than
global routing counted. The SRAM pins were not the cause. The router found
an access point for all 203 of them, and for every cell pin.

3 Fix
=====

Global routing now holds back 65% of M2, 50% of M3, 40% of M4, 25% of M5
and 15% of M6. With these shares it overflowed first over the miss table
(x 57 to 77 um, y 22 to 54 um, 485 gcells after five rounds), where the
read multiplexers of 32 entries give the densest horizontal demand, and
cleared it in 30 rounds by moving wires to M5 and M6. Cells there were
already spread by the placer to 27% to 40%, so the demand is wire and not
pin density.

=================================  ===============  ===============
Figure                             r22              w1
=================================  ===============  ===============
Overflow after global routing      0                0
M2 tracks used by global routing   35%              23%
M3 tracks used                     32%              32%
M4 tracks used                     34%              38%
M5 tracks used                     10%              31%
M6 tracks used                     12%              31%
Markers at 30% to 50% of pass 0    5,833            4,665
Markers after pass 0               26,890           not reached
=================================  ===============  ===============

4 What failed or was not checked
================================

The detailed route of w1 ran at four threads and was ended by a kill
signal from outside the flow 62 minutes into its first pass, at 17.6 GB,
while the machine's free memory was low. It had passed 50% with 4,665
markers, 20% fewer than r22 at the same point, and the slice after 50%,
which holds the miss table, had been running for over 20 minutes. No
marker count by type exists for w1, and no routed database. The first pass
is about 2.2 times slower at four threads than r22's at nine, so at four
threads the first pass alone would take close to three hours.
