# L2C map translator

`l2c` is the logical-to-chunk map translator of a deduplicating all-flash array
controller. It turns host logical block numbers into chunk extents by walking a
four-level radix map held in controller DRAM, caches the leaf lines of that map
in four banks, and writes every map update through to DRAM with a dirty-page
journal. It is built in ASAP7 at 850 MHz as a top level with two hardened
partitions: `l2c_bank` (the cache bank, placed four times) and `l2c_walk` (the
walk engine), with 26 SRAM macros in all.

![Cache bank after routing](doc/images/l2c_bank_routed.png)

The picture shows the cache bank after detailed routing (run r29, drawn by
scripts/layout_picture.py): the five SRAMs along the north edge with their
pin edges facing east into the escape channels, and the logic below them.

![Walk engine after detailed routing](doc/images/l2c_walk_routed.png)

The second picture shows the walk engine of run r92 on its 192.456 um core
after its two ECO rounds (drawn by the same script from `6_final.def` of
its variant r92_eco), at -79.2 ps of setup, not closed: the fill buffer's
two SRAMs on the west edge facing east, the waiter store's two on the
east edge, and the 40% density region under the south AXI pin band.

![Top after detailed routing](doc/images/l2c_routed_r83.png)

The third picture shows the top of run r83 after detailed routing (drawn by
the same script from `6_final.def` of its base variant), with the
partitions drawn as their abstracts (hatched), the top's own cells and
wires between them, and the spine across the middle of the die.

## Status

The design is **not signed off**. The RTL was frozen at commit `9f14b10`
(the logic of `a0f6d0e`), and every later change is in the walk. At
`c2f6232` a close row's group register loads only while a row is free
(design review case P7), at `52ff25e` the miss table's selects by the
target entry take its one-hot flag, and at `52ef2cc` each entry registers
its landing slot match a cycle ahead (both timing restructures, proved
equal to the table before them by tests/proofs/, which read the revision
that they prove from the history). Four defects found at the block's ports
are repaired at `57247a4` and `c1e2d05` (design review cases P8 to P11):

- A fetch is no longer handed over at its last beat while the sender holds
  the entry's list (P8, bench run `handover`).
- A miss of a failed walk is listed and walks again once the failed entry
  is freed, and the failed entry's listed bits hold back the CLOSE of its
  lines while a listed access waits (P9, bench run `fail_retry`, message
  model case 5.13). Interface section 3.4 states the bound: an access
  accepted after the beat that fails a walk walks again.
- An entry whose leaf fetch the group's pending writes hold back sends no
  sequence until the fetch goes (P10, bench run `write_stall`, plan rule 5).
- The beat ID, each entry's slot and its registered landing match are
  reset (P11).

The three bench runs fail on the RTL of `1df7ac3` and pass on the repaired
RTL; they run after `ordering`, `errors` and `full` and a core reset
(`+then=`), since a bench holds at most twelve runs. At `a070b22` the walk
bench passed 15 of 15, the top bench every run but the two miss-interval
runs (12.12 and 12.11 cycles a miss, as before), with hit latency 12 cycles
and 1.000 hit LOOKUPs a cycle. At `a9f1044` the landing entry's fields are
selected by its one-hot slot match and a match's collecting or failed flag
is an OR over the entries, for r67's worst routed paths.

The walk is 192.456 um wide (`af41be7`), so that the channels to the
southern banks are 11.66 and 11.62 um against the specification's 12 um;
its cells then fill about 46% of its core after placement, under the
floorplan target of 48 to 52%. It places at a density target of 0.58
without the placer's routability mode (r73, r77) and routes globally with
resistance-aware layers and no overflow (r79, repeated by r81 on a new
machine). On its global routes the miss table's crowded nets read 20 to
35% lighter than routed: r81 read -59.4 ps there and -173.3 ps routed on
the same netlist, and with the layers' capacitance 1.25 times the
platform's its global routes read -172.9 ps (runs section 2.63). Repair on
the routed database could not reach those nets: three ECO attempts on r81
read -163.0 ps (r85), -132.6 ps (r87, three rounds) and -118.8 ps (r88),
each far worse than its estimate. Since `d5687c1` the walk repairs on its
global routes in a step of its own (`flow/lib/grt_repair.tcl`, `make
grt-l2c_walk`) with that scale: on r81's routes it took setup from -163.9
to -88.5 ps and TNS from -105.0 to -16.3 ns, and the detailed route on its
result ended with no marker at -85.1 ps (TNS -6.36 ns) and 6 slew
violators in the flow's report, within 3.4 ps of the scaled estimate (r92,
runs section 2.64). On sign-off's extraction, read by its first ECO round,
r92 reads -85.1 ps on 370 endpoints and hold -12.2 ps on 26. Its first ECO
round (slew, capacitance and hold) routed with no marker at -84.6 ps, hold
+3.8 ps and no slew violator, and its second (threshold-voltage swaps)
reads -79.2 ps on 135 endpoints and hold -0.9 ps on 2, since its swaps
came after the hold repair (runs section 2.64). What limits the walk is the logic from the fill buffer's
slot state through the miss table to its group gates' enables: the gates'
registers launch paths with no slack to spare, so clocking the gates later
does not help the worst path, and no threshold-voltage swap moved those
enables past -93 ps in r88. The launch side has room instead: on r92's
final database 2,270 of the 2,711 failing paths start at two slot-state
registers that their leaf clocks 33 ps after the free registers' mean,
with 73 and 119 ps of setup slack at their inputs (r96). The ECO round
`skew` (`flow/lib/eco_skew.tcl`, since `8d8681e`) clocks such registers
earlier from new buffers on higher nets of their own branch. Estimated at
-31.7 ps, it read -223.4 ps once routed (r97), because 20 new buffers on
one net of the tree slowed its whole branch and the estimate had no wire
for the new pins; since `bfcc3f2` a net takes two new buffers at most and
the estimate counts the wire to the register. So bounded, the round
estimated -65.1 ps on r92's final database and read -108.9 ps once routed
(r101), since two new loads placed away from a high net's route still
slowed its branch by about 50 ps; on the reduced walk it routed at -22.7
ps against -22.9 ps before it (r99; runs section 2.65). The round is in no
level's default rounds.

The slot-state registers come late because of the tree stage itself: the
gates that `flow/lib/balance_gates.tcl` moves up the tree hang three to
nine on the BUFx8 drivers of the register branch's fifth level, whose
edges then read 60 to 83 ps at SS, and the branches below them arrive up
to 49 ps after the free registers' mean (r103, which repeats r81 and r92
on a new machine). Since `d2b5eb0` the tree stage can give such drivers a
stronger master (`flow/lib/tree_drivers.tcl`), and the walk sets it at
45 ps (`TREE_DRIVER_SLEW`): the tree reads -137.0 ps (TNS -32.0 ns) before
its repair against -160.4 ps (TNS -59.0 ns), the repair meets setup in 61
minutes against 101, and with 35% of M4 held back at global routing (at
40% the new netlist kept one track of overflow) the repair step on the
scaled global routes ends at -64.9 ps (TNS -9.8 ns, 623 endpoints)
against r103's -88.5 ps (TNS -16.3 ns, 887), and routed with no marker it
reads -73.4 ps (TNS -2.57 ns) in the flow's report against r92's -85.1 ps
(TNS -6.36 ns) (r107, runs section 2.66).
Clocking the launching registers earlier at the tree stage, or the gates
driving their registers with one level or none below them, gained less or
lost before the tree's repair (r104 to r106, r108), and levelling the
gates again after the sizing read worse at global routing (r110). r107's
ECO rounds and sign-off have not run. The walk is not signed off and has not been
judged whole on the repaired RTL. Sign-off of r81's routed database before
its ECO passed DRC, LVS, IR, bench, coverage, gate-level simulation, equiv
and the rest that reported, and failed the rtl check once on
`fill_status[1]` in cycle 0 of one of 64 random runs, which the check run
alone on the same database did not repeat (runs sections 2.61 and 2.62).
Its last whole judging is r65 (r63's database at `52ff25e`): SIGNOFF
FAIL, setup -17.1 ps on 2 endpoints, port skew at two waiter link
registers and clock slew at two scan lockup latches.

The bank is signed off. Run r102 rebuilt it on a new machine from an empty
build folder at `b73f9b5` (its RTL and flow are those of r62), and
sign-off judged it SIGNOFF PASS with 28 checks passed, setup +0.028 ps at
SS and hold +5.891 ps at FF, the figures of r44 to r82, with an SLVT share
of 18.4% on r70's and r82's equal databases (runs sections 2.56, 2.61 and
2.66).

The top is not signed off. Run r83 took the top of `045da42` through
global routing against r82's closed bank and r81's walk after its tree
(estimates at the walk's pins): the banks' clock pins lay at 336 to 374 ps
against the budget's 230 ps (r76: 357 to 396 ps), the tree's and global
routing's hold repairs added 156 and 292 buffers (r76: 273 and 33, r68:
5,285 in all), and global routing read -9.95 ps with no overflow (r76:
11 tracks on M4). The floorplan check passed on r76's tree with the new
walk. r83's detailed route ended with no marker, and the flow's report
reads -5.16 ps on the views of the walk's tree. With views written from
r81's routed walk before its ECO round, `signoff run --only
slack,clocks,electrical,crossings` on r83's routed top read setup met at
every corner and mode (+5.5 ps, output setup included), the clocks check
passed (16 of 16, the port skew at `u_merge/waiter_return` of r76's probe
within its limit), crossings passed, electrical open only on the port
check's tool row, and hold short by 13.2 ps on 6 endpoints at SS and 5.8
ps on 12 at FF, ahead of the top's ECO round. The top's ECO round on
those views (r84) added 245 hold buffers and routed with no marker, and
sign-off then passed slack (output setup +14.1 ps, hold +6.4 ps at FF),
clocks and crossings, with electrical open only on the tool row. A run of
every check but bench, coverage, mutants, DRC and record on r84 passed 21
checks, LVS, IR, rtl and equiv among them, and failed gatesim only on the
listed miss interval, levels (no partition run judged those GDS files)
and goals (no bench run), and DRC, run alone, passed on 300 of the die's
1,500 windows (runs section 2.62). The top has no final
database with a closed walk, so it was not judged whole on this RTL.

No `make signoff` from a clean checkout has yet run to its end in one
command. The reduced revision's bank is signed off (r58, handoff/reduced);
its walk and top must be built again after the base walk closes, since the
reduced walk's frozen check compares it with the closed base walk.

Figures come from the runs of runs/README.rst at the commits named there,
the bench figures from `signoff run signoff/l2c.toml --only bench` at the
commits named in the table.

The table below gives each target of the specification against the figure
measured so far.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Setup at SS, `l2c_bank`, func mode | WNS at least 0 | +0.03 ps after 35 swaps (routed: -23.5 ps) | r44 sign-off | met |
| Hold at FF, `l2c_bank` | 8 ps uncertainty | +5.9 ps | r44 sign-off | met |
| Hold buffers, `l2c_bank` | hundreds (plan) | 1,714, 60 of them on SRAM pins (5,871 at r26) | r29 | open |
| Whole sign-off, `l2c_bank` | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, the lock included; again in `make signoff` of r59 and r62 and on new machines in r70, r82 and r102, setup +0.028 ps, hold +5.891 ps | r44 sign-off at `3a3f045`, r62 at `97b1baf`, r70 at `1df7ac3`, r82 at `045da42`, r102 at `b73f9b5` | met |
| SLVT share, `l2c_bank` | at most 35% of cells | 18.4% (5,690 of 30,947) on the final database | r70 and r82, scripts/layout_report.tcl | met |
| Static IR drop, `l2c_bank` | at most 0.5% | 0.29% | r29 sign-off | met |
| Utilization, `l2c_bank` | 52% | 53.4% after routing | r29 sign-off | met |
| Utilization, `l2c_walk` | 50% (floorplan target 48 to 52%) | 46% after the placement repair on the 192.456 um core (the flow's figure), which the channel limit sets; about 54% on the 164.808 um core | r73, r74, r72 | open |
| SLVT share, `l2c_walk` and `l2c` | at most 35% of cells | walk 11.7% (7,721 of 65,803) on r92's final database after its rounds, not closed (r87: 12.1%); reduced walk 11.3% (7,428 of 65,804) on r98's final database, not closed; top not measured | r92, r98, scripts/layout_report.tcl | open |
| Setup at SS, `l2c_walk`, placed on its own | at least -59 ps (5% of the period) before freeze | -53.0 ps in the func mode (r27: -461.3 ps) | r37 | met |
| Setup at SS, `l2c_walk`, routed | WNS at least 0 | 192.456 um core, RTL of `c1e2d05`: with the tree's drivers sized (`d2b5eb0`, r107), -64.9 ps on 623 endpoints (TNS -9.8 ns) after the repair step on the scaled global routes, against -88.5 ps (TNS -16.3 ns) for the tree as built (r103 and r92), and -73.4 ps (TNS -2.57 ns) routed in the flow's report against r92's -85.1 ps, before its ECO rounds; -79.2 ps on 135 endpoints after r92's two ECO rounds (slew and hold, then swaps), in their own extraction, -85.1 ps (TNS -6.36 ns) before them after the repair on scaled global routes (r92, flow's report; -88.5 ps estimated), -17.0 ps after the tree (OpenSTA under the project's SDC), -69.8 ps at global routing with resistance-aware layers (r79 and r81), -458.4 ps without (r77), -173.3 ps on 1,647 endpoints routed, before the ECO round, under sign-off's extraction (r81), -163.0 ps on 710 after the first ECO round's whole reroute, in its own extraction (r85), -176.0 ps on 755 after the same round routed incrementally, -154.0 ps on 527 after a round of slew and hold repair and -132.6 ps on 415 after a round of swaps, in its own extraction (r87), -118.8 ps on 581 after swaps alone on r85's round (r88); on r92's final database the skew round (earlier clocks for the registers that launch failing paths) estimated -31.7 ps and read -223.4 ps routed (r97), and bounded to two new buffers a tree net estimated -65.1 ps and read -108.9 ps routed (r101); earlier RTL: -17.1 ps on 2 after two ECO rounds (r65, runs section 2.50) | r107, r92, r77, r79, r81, r85, r87, r88, r97, r101, r65 | open |
| Hold at FF, `l2c_walk`, routed | 8 ps uncertainty | 192.456 um core: -0.9 ps on 2 endpoints after r92's round of swaps, +3.8 ps after its round of slew and hold repair, -12.2 ps on 26 before it (r92, own extraction); -34.3 ps on 213 routed, before the ECO round (r81), -0.2 ps on 1 after the first ECO round (r85, own extraction), +4.3 ps with none failing after three rounds routed incrementally (r87, own extraction); 164.808 um core: -10.3 ps on 67 before the ECO rounds, met at every corner after the first round (sign-off), +4.1 ps after the second (r63); +3.6 ps after the ECO round on the RTL before (r56) | r63, r56 sign-off | open on r63 |
| Whole sign-off, `l2c_walk` | SIGNOFF PASS | r92's database, slack, clocks and electrical only: electrical passed (13 of 13, no slew pin over), slack failed (setup -79.18 ps on 134 endpoints at SS func, hold -0.86 ps on 2 at FF), clocks passed (10 of 10, run alone after a time-out on a loaded machine); r87's database, slack, clocks and electrical only: clocks passed, slack failed (setup -132.64 ps on 415, hold met), electrical failed (92 slew pins); r65: SIGNOFF FAIL, 25 checks passed, slew, hold, DRC, LVS, IR, bench, coverage, mutants and gate-level simulation among them; failed: slack (setup -17.1 ps on 2), clocks (port skew 90.8 ps against 58.8 ps at two waiter link registers, clock slew 82.8 ps at two scan lockup latches) | r92 at `3d424d4` (runs 2.64); r87 at `71d16a2` with later ECO fixes (runs 2.63); r65, r63's two ECO rounds at `52ff25e` (the first round's database: -28.0 ps, and record) | open |
| Routing, `l2c_walk` | no marker | 192.456 um core: no overflow after the repair step's incremental route and no marker after the detailed route and after the ECO round's reroute (r92); global route with no overflow at 55.4% use, no marker after the detailed route (23,520, 3,547, 2,476, 58, 7, 7, 0) (r81); 164.808 um core: no marker after the ECO round's reroute (r56) | r92, r81, r56 | met |
| Static IR drop, `l2c_walk` | at most 0.5% | 0.37% with the new grid over the waiter store's SRAMs, routed (r47: 0.76%) | r56 sign-off | met |
| Cells, `l2c_walk` | the specification's 38,000 (sign-off bar 57,000) | 53,271 synthesized (53,495 before the one-hot selects) | `52ff25e`, r63 | under the bar, over the plan |
| Cells, top's own | the specification's 28,000 | 17,156 synthesized | `08f58bf` | met at synthesis |
| Top's own utilization | at most 60% | 21.1% at r23's placement | r23, floorplan check | met |
| Setup at SS, `l2c`, routed on the closed partitions' views | WNS at least 0 | +14.1 ps (output setup) after the top's ECO round (r84), +5.5 ps before it (r83), on the views of r81's routed walk before its ECO round; -2.1 ps on 1 endpoint (u_hazard to u_ingress's spine) after the ECO round on r63's closed walk (r68) | r84, r83 and r68 side sign-off | met on r81's routed views, not on a closed walk |
| Hold at FF, `l2c`, routed | 8 ps uncertainty | +6.4 ps at FF and +8.0 ps at SS after the top's ECO round (245 hold buffers) on r81's routed walk views (r84), -13.2 ps on 6 at SS (`u_walk/fill_addr[33]` to `u_steer`) and -5.8 ps on 12 at FF before it (r83); +4.7 ps, met at every corner and mode after the ECO round (r68; r66: -14.7 ps on 42 at the request port's inputs); hold buffers 5,285 against the plan's hundreds (r68), 448 through global routing on the 192.456 um walk (r83, views of the walk's tree; r76: 306) | r84, r83 and r68 side sign-off, r83 | met on r84's views, not on a closed walk; buffers open |
| Static IR drop, `l2c` | at most 2.5% from the bumps | 1.64% on VDD and 1.79% on VSS with the new grid, routed (r47: 4.62%) | r56 sign-off | met |
| Whole sign-off, `l2c` | SIGNOFF PASS | SIGNOFF FAIL, 20 checks passed, DRC and LVS among them; failed: slack (hold, output setup, removal), electrical (463 slew misses; port_buffers, a tool row), ir, gatesim (miss-interval runs), levels (the walk), goals (miss interval), record (no row) | r51 sign-off, eco variant | open |
| Routing, `l2c` | no marker | no global-route overflow; no marker after the detailed route and after the ECO round's reroute | r47, r51 | met |
| Clock budget, `l2c` (plan 9.1) | pins 200 to 260 ps, top flops 450 to 650 ps, skew 150 ps | pins 336 to 374 ps, flops aimed at 593 ps (r83; r76: 357 to 396 ps and 614 ps); pins 253 to 284 ps, flops 555 to 639 ps, skew 159 ps (r35) | r83, r35 | open |
| Scan chains | at most 2,000 flops a chain | bank 4 chains of 1,600 flops (r29); walk 8 and top 7 chains set | r29 | met on the bank |
| Hit lookups per cycle | at least 0.9 | 1.000 | bench, workload, at `a070b22` | met |
| Hit latency | at most 14 cycles | 12 | bench, workload, at `a070b22` | met |
| Miss interval, leaf node address known | at most 12.0 cycles a miss | 12.12 (B1) and 12.11 (cold_rand) | bench at `a070b22` (12.12 and 12.12 at `736366a`) | open |
| Cold walk, 63 walks under 63 root pointers, nothing resident below them | 47.5 cycles a miss (plan) | 67.0 to 75.8 cycles a miss from the first acceptance to the last response, over 16 random sets of paths, the walks sent back to back in ascending order of root pointer after 320 misses under the 64th; other orders not measured | cold_rand with seeds 1 to 16, scripts/cold_walk_spread.sh at `287096a`, again 67.0 to 75.8 at `a070b22` | open |
| Line and branch coverage, top | 90% | not counted while two runs fail; 99.46% and 99.27% with them left out | bench at `76cdbdb` | open |
| Mutants, `l2c_bank` | 26 of 30, 14 of 20 control | 27 of 30 and 18 of 20 with the bank's port bench; 24 of 30 and 18 of 20 by the top bench alone, which a release counts; survivors 0 (a reopened pending entry's valid), 8 (the sweep's busy flag) and 9 (a clock inverted at one access queue gate), and in control 92 and 99 (a pending entry's way load); r29 at `7472443`: 28 of 30 and 18 of 20, 25 of 30 by the top bench alone | `signoff run signoff/l2c_bank.toml --only mutants` at `6bc23f8`, the same verdicts at `f63178a` | met with the port bench, short of the bar by the top bench alone at a release |
| Mutants, `l2c_walk` | 26 of 30, 14 of 20 control | 26 of 30 (17 of 20 control) on the repaired RTL with the bench of `3d9215f`; survivors 3, 5, 10 as before and 18 (a failed entry's listed bit for bank 1 carried to close row 5); in control 97, 101 and 108 | signoff --only mutants at `3d9215f` | met |
| Protocol models | no error | pass, with the hand-over, failed-walk and held-fetch rules, and every failing configuration fails on its check | `make model` at `07a9bbc` | met |
| SRAM macros | 26 | 26 | every run | met |
| Outline | about 2.4 to 1, die area at most 145,700 um2, channels between partitions at most 12 um | 591.2 x 246.4 um, 2.40 to 1, 145,652 um2; floorplan check on the top with the 192.456 um walk: 4 facing pairs, widest 11.83 um (the spine), the channels beside the walk 11.66 and 11.62 um; the built tops up to r69 had about 25.5 um beside the 164.808 um walk | r76, floorplan check | met on r76's placement |
| Reduced revision | re-closed at the same targets | bank SIGNOFF PASS, 29 checks, setup +0.77 ps, hold +4.451 ps, frozen check passed, rebuilt on r102's base (r112); 28 checks, setup +15.2 ps, hold +4.1 ps after two ECO rounds (r55, r58); walk on this RTL: with the chains stitched in the base's order after placement, global routing overflowed by 1,304 tracks (r89); stitched ahead of the main placement, placement reads -30.3 ps and the scan-input nets are as short as the base's, and global routing stopped with 13 tracks of overflow (r90, `ea3ef85`); with M2 and M4 held back at 0.60 and 0.35 it ends with no overflow at 57.1% use, the repair step reads -49.0 ps, and the detailed route ends with no marker at -45.1 ps and 58 slew violators (r94); its ECO rounds none and swaps (r98): sign-off passes electrical (13 of 13) and fails slack, setup -22.9 ps on 40 endpoints at SS func with hold +5.6 ps at FF, SLVT share 11.3%; a skew round and swaps on that database: sign-off passes electrical and reads setup -22.7 ps on 30 endpoints and hold -0.6 ps at one scan input at FF (r99); top placed against older views, floorplan check passed | r112 and r58 sign-off, r89, r90, r94, r98 sign-off, r99, r57 | open |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of every level | the bank's of both revisions committed with their manifests (handoff/base, handoff/reduced); the walk's and the top's not written, as neither is signed off | r56, r58 | open |

## What is closed and what is open

Closed: the specification (doc/plan.rst), doc/interface.rst, the review
table (doc/design_review.rst, cases up to P11), the Murphi models (`make
model` at `07a9bbc`, with failing configurations that each rule's check is
seen to catch), the early constraint check of every level, the floorplan
check (which holds the channels beside the walk to 12 um again, with a
failing case), the pin comparison of the two revisions and the four-state
check on RTL and on a generic netlist with their failing cases, the scan
stitch and shift check, and the bank: signed off (r44, repeated by r47,
r56, r59, r62, r70, r82 and r102), with its rtl check, electrical check and mutant
bar with its port bench.

Open, each with its figure (tb/pending holds the sign-off misses):

- `l2c_walk`: not signed off and not judged whole on the repaired RTL.
  The repair on its scaled global routes (`d5687c1`) routes with no
  marker at -85.1 ps (TNS -6.36 ns, r92), against -173.3 ps for r81, and
  after two ECO rounds reads -79.2 ps on 135 endpoints with hold -0.9 ps
  on 2 (r87 after three rounds: -132.6 ps; runs section 2.64). Its worst paths end at the miss
  table's group gates' enables, whose registers launch paths with no slack
  to spare, and start at the fill buffer's 96 slot-state registers, which
  their branch of the tree clocks 33 ps after the mean. Five layout
  attempts have missed: r85, r87, r88, r92, and the skew round that clocks
  the launching registers earlier on the routed database (r97: -223.4 ps
  routed against -31.7 ps estimated; bounded, r101: -108.9 ps routed
  against -65.1 ps estimated; runs section 2.65). Their branch came late
  because moved gates slowed its drivers; with those drivers sized at the
  tree stage (r107, runs section 2.66) the repair step on the scaled
  global routes reads -64.9 ps against r92's -88.5 ps, and routed -73.4
  ps against r92's -85.1 ps in the flow's report; its ECO rounds and
  sign-off follow. Its utilization is 46% after placement against the target of
  50% (48 to 52%), because the 12 um channel limit sets its width inside
  the frozen die. Mutants: 26 of 30 and 17 of 20, both bars met; the
  survivor in the repaired logic (a failed entry's listed bit for bank 1
  carried to close row 5) needs a failed walk retiring to that row with a
  listed access on an open line of bank 1, which no run reaches; 3, 5 and
  10 as before (a clock inverted at one waiter link gate, row 7 of the
  write count, an equivalent syndrome constant), and in control 97, 101
  and 108. 53,271 cells synthesized at `52ff25e` against the
  specification's planned 38,000.
- Miss interval: 12.12 and 12.11 cycles a miss against 12.0 after three
  attempts. An entry is held about 388 cycles against the 383 or 384 that
  plan section 4.4 budgets, because a freed entry waits 3.3 cycles on
  average before the allocation pass gives it away. Cold walk 67.0 to 75.8
  cycles a miss against the plan's 47.5, with the walks in ascending order of
  root pointer.
- `l2c`: r83 routed with no marker on this RTL against r82's closed bank
  and the walk's tree views, and its ECO round on views of r81's routed
  walk before the walk's ECO (r84) passed slack, clocks, crossings, LVS,
  IR, DRC and the rest of a trial sign-off but for gatesim on the listed
  miss interval, levels and goals; the banks' clock pins lie at 336 to 374
  ps against the budget's 230 ps, and the port check's tool row stands.
  Its views, ECO round and sign-off must run again on the closed walk.
- SLVT share of the walk and the top: 11.7% on r92's walk and 11.3% on
  the reduced walk's r98, neither closed; the top has no final database
  on this RTL.
- The walk's rtl check on r81's routed database: `fill_status[1]` differed
  from the RTL in cycle 0 of one of 64 random runs in the full sign-off
  run, and the check run alone on the same database passed with every
  output proved; the cause of the difference was not found.
- Weaknesses found by reasoning or probes and not settled: the four-state
  check on a generic netlist passes on the RTL of `1df7ac3` as well, so the
  unknown control outputs that motivated case P11 were not reproduced
  there, and the RTL check needs a testbench force for Icarus, which
  evaluates a compare with a package constant inside a port expression of
  `rtl/l2c_journal.sv` as unknown; a listed miss prepared by the allocation
  pass reads its group's pending-write count as its key arrives, and if the
  pass then waits for the read channel while a line of the group is
  replayed and its marker returns, that line could be taken as fresh for
  the fetch with its write-through still unanswered (not simulated); the
  decode bound of interface section 3.4 (512 cycles) is derived, not
  measured under the worst load.
- Reduced revision: the bank signed off (r58, rebuilt on r102's base as
  r112, SIGNOFF PASS). The walk's chains are
  stitched in the base's order ahead of the main placement (r90,
  `ea3ef85`), and with less held back on M2 and M4 its global route ends
  with no overflow at 57.1% use; the repair step reads -49.0 ps there,
  and the detailed route ends with no marker at -45.1 ps and 58 slew
  violators in the flow's report (r94, runs section 2.64). Its ECO
  rounds none and swaps (r98) leave setup -22.9 ps on 40 endpoints at SS
  in sign-off, with hold +5.6 ps and electrical passed, and after a skew
  round and swaps on that database sign-off reads -22.7 ps on 30 with
  hold -0.6 ps at one scan input (r99, runs section 2.65). Its close and the top follow.
- Hand-off views of the walk and the top, `make signoff` from a clean
  checkout in one command within 6 hours, and release 1.0.

## Tools

The project needs, as installed on the build machine: the sign-off command
`signoff` (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, OpenSTA
(`sta`), Yosys with read_slang, Verilator, Icarus Verilog and KLayout.
`make model` needs the Debian package rumur.

## Test command

```
make ci
```

`.ci/run` installs the packages that it uses and calls it. It runs
`signoff run signoff/l2c.toml --only lock,design,bench,coverage,mutants`, the
mutants of the bank and the walk with their own configurations, the bank
through global placement with its floorplan, grid and supply checks, the early
constraint check of every level, and the project's own checks on their bad
inputs (floorplan, pin comparison, partition ports, four-state simulation). Coverage and
mutants at the top stay open (tb/pending) while two bench runs fail.

The four-state check (scripts/xcheck.sh) synthesizes l2c to Yosys's generic
cells, with the SRAM macros and the clock gate kept as the models of the RTL,
and simulates the netlist beside the RTL in Icarus with every register
unknown at the start. Both get the same inputs: reset, configuration, a walk
of a small map with line writes and a journal batch, then three sequences of
random traffic with a core reset and a register port reset each at random
points. The check fails if a control output of either is unknown after
reset, or if a netlist output differs from a known RTL output. The netlist
shows what the RTL hides, because an unknown `if` condition in RTL takes its
`else` branch. `--rtl` runs the RTL alone.

`make signoff` builds every level to GDS, runs `signoff run` at each level as
soon as it is closed (the top after the partitions) and then `make
layout-checks`: the floorplan targets, clock skew and insertion delay, SLVT
share and scan chain lengths (scripts/layout_report.tcl), shift through every
chain (scripts/scan_shift.sh), the top's ports that a partition buffers
(scripts/check_partition_ports.py) and timing flat across the hierarchy
(scripts/flat_timing.tcl).

`make handoff` writes the GDS, LEF, Liberty of each corner, netlist, SPEF and
SDC of each mode of every level from the databases that sign-off judged, with
a manifest in handoff/VARIANT, and `make release` runs `signoff run
--release` at every level of both revisions after `make signoff`. The reduced
revision is built with `VARIANT=reduced` and judged by signoff/*_reduced.toml.

## Layout of the repository

| Path | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| models/ | behavioural models of the four SRAM macros |
| tb/ | top-level testbench, reference model and AXI DRAM model; tb/pending lists open items |
| model/ | Murphi protocol models (`make model`) |
| constraints/ | SDC of each level, functional and shift modes |
| flow/ | flow library (flow/lib) and per-level setup, floorplan, power grid and clock hooks |
| signoff/ | sign-off configurations, the specification's locked limits, bump feed points |
| scripts/ | own checks: floorplan, scan shift, layout report, flat timing, four-state simulation, bump points, layout picture, cells by unit, cold walk spread |
| tests/ | inputs of the own checks (tests/cases) and their helpers |
| doc/ | specification, interface, design review, protocol models, integration notes |
| runs/ | table of runs and a record of each run that decided something |
