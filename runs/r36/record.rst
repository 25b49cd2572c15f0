==================================================
Run r36: routing layers and power grid of the walk
==================================================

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

Global routing now holds back 65% of M2, 50% of M3, 40% of M4, 25% of M5 and
15% of M6. With these shares it overflowed first over the miss table (x 57
to 77 um, y 22 to 54 um, 485 gcells after five rounds), whose own nets fill
the congested gcells, and cleared it in 29 rounds by moving wires to M5 and
M6. Cells there were already spread by the placer to 27% to 40%, so the
demand is wire and not pin density.

=================================  ===============  ===============
Figure                             r22              r36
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

4 Static drop
=============

Run r20 read 1.35% on VDD and 1.17% on VSS, against the specification's
0.5% for a partition, with the highest drop at the waiter SRAMs' east edge.
The SRAM grid has had no halo since, and was not measured again. OpenROAD's
``analyze_power_grid`` on a placed walk (TT, default activity, no tree)
then put the worst drop under the densest flops and clock gates, in the
miss table and beside the AXI pins on the south edge, and not at the SRAMs.
It came from the M1 and M2 rails between the via stacks and from the
current of each stack. Halving the M6 pitch took off less than a fifth of
it, a wider M5 strap about a quarter, and halving the M5 pitch more than
half, so the M5 pitch was halved. The figures below are that tool's, not
sign-off's, on the same placement with the grid built again.

==============================  ===============  ===============
Worst drop, analyze_power_grid  M5 at 5.4 um     M5 at 2.7 um
==============================  ===============  ===============
r27 placement, VDD              18.3 mV (2.6%)   8.3 mV
r36 placement, VDD               16.8 mV          8.3 mV
r36 placement, VSS               18.7 mV          8.9 mV
==============================  ===============  ===============

Sign-off could not measure the drop of r36. Its database was taken from
global routing to ``6_final.odb`` without detailed routing (variant
``irgrid``), and ``signoff run signoff/l2c_walk.toml --only ir,grid``
passed ``grid`` (7 of 7 items) and stopped ``ir`` because extraction found
no routed net, so the workload's power was never computed
(``signoff_ir.txt``).

5 What failed or was not checked
================================

The detailed route of r36 ran at four threads and was ended by a kill
signal from outside the flow 62 minutes into its first pass, at 17.6 GB,
while the machine's free memory was low. It had passed 50% with 4,665
markers, 20% fewer than r22 at the same point, and had spent over 20
minutes on the slice after 50% without a new count. No
marker count by type exists for r36, and no routed database. The first pass
is about 2.2 times slower at four threads than r22's at nine, so at four
threads the first pass alone would take close to three hours.

The static drop has no sign-off figure after the change, and the tool's
figure at the default activity is not the workload's power, so whether the
walk now meets 0.5% is open. Setup repair after the tree was left out, and
the global-route timing of this run (-792 ps) says nothing of the flow.
