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

![Walk engine after its ECO round](doc/images/l2c_walk_routed.png)

The second picture shows the walk engine of run r63 after its first ECO
round and reroute (drawn by the same script from `6_final.def` of its eco1
variant): the fill buffer's two SRAMs on the west edge facing east, the
waiter store's two on the east edge, and the 40% density region under the
south AXI pin band.

![Top after its ECO round](doc/images/l2c_routed_r68.png)

The third picture shows the top of run r68 after its ECO round and reroute
(drawn by the same script from `6_final.def` of the eco variant), with the
partitions drawn as their abstracts: the four banks in two rows, the walk at
the bottom centre, the journal SRAMs and the spine between the rows, and the
channels beside the walk holding the repeaters of the long nets.

## Status

The design is **not signed off**. The RTL is frozen at commit `9f14b10` (the
logic of `a0f6d0e`, with six declarations moved ahead of their use so that
Icarus reads them), with two later changes, both in the walk's miss table.
At `c2f6232` a close row's group register loads only while a row is free
(design review case P7, found by bench run `rows`). At `52ff25e` the
table's selects by the target entry take the entry's one-hot flag instead
of its encoded index, a timing restructure whose cause is the walk's worst
global-route path (runs section 2.50). No register changed with it, and
tests/proofs/miss_table_onehot_equiv.sh proves the table equal to the one
before. The frozen outline is in plan section 10.11.

The bank is signed off. Run r62, a `make -j2 signoff` from a fresh clone of
`97b1baf` with an empty build folder, rebuilt it exactly (35 threshold-voltage
swaps in its ECO round) and judged it SIGNOFF PASS with 27 checks passed
(record not applicable to a recording run), setup +0.028 ps at SS and hold
+5.891 ps at FF, the figures of r44, r56 and r59 (runs section 2.49).

The walk is not signed off. Its last judged database is r63's after two
ECO rounds (r65, the judging that `make signoff` runs): SIGNOFF FAIL with
25 checks passed, the slew and capacitance limits, hold, LVS, DRC,
routing, IR, the bench, coverage, mutants, gate-level simulation and
equivalence among them, failing setup (-17.1 ps on 2 endpoints, from a
landing beat's ID register to the sender's status), port skew at two
waiter link registers (90.8 ps after the mean against 58.8 ps) and clock
slew at two scan lockup latches (82.8 ps at TT against 60 ps). At `52ef2cc`
each miss table entry registers its landing slot match a cycle ahead
(tests/proofs/walk_land_match_equiv.sh proves the table equal to the one
before in the functional mode), each scan chain starts and ends on a flop
of the free clock, and register clock pins that the tree reaches late or
from far get a buffer of their own (runs section 2.53). Run r67 builds
that walk (a clone of `52ef2cc`, brought to `691fafc` before its ECO
stage): it routed with no marker and read -125.1 ps on 1,084 endpoints
under sign-off's parasitics before its ECO rounds (r63: -118.8 ps on 663),
no longer from the beat ID but from the miss table's head and tail gate
enables, the sender's kind through the landing entry's selects, and the
fill buffer's tag gate enables. Its first round's setup repair took 90
minutes to reach +3.6 ps of its 60 ps margin in its estimate, and its
reroute read -37.1 ps on 171 endpoints, +2.6 ps of hold and 13 slew
violators (r63's first round: -28.0 ps on 4). Its second round read
-82.0 ps on 808 endpoints once routed (estimate -6.9 ps on 2), so a round
on a walk this far from closure loses more in its reroute than it gains;
its sign-off had not ended at this commit.

The top is not signed off. Run r68 took the top of `ce6f16d` against
r63's closed walk and the bank's committed views through its ECO round
(runs section 2.54). The round now reads the project's SDC again at the
routed mean clock arrival, as sign-off does, and the flow repairs slew
with a 40% margin and puts repeaters on long nets. `signoff run
signoff/l2c.toml --only slack,electrical,clocks` read hold met at every
corner and mode (+4.7 ps; r66: -14.7 ps at the request port's inputs),
output setup met (r66: -32.7 ps at `scan_out[3]`), one slew miss at SS
(r66: 364), and setup -2.1 ps on one endpoint, clock pin slew 60.5 ps at
TT on four journal flops against 60 ps, and the port check's tool row.
Its hold buffers were 5,285 (739 after the tree, 1,815 after global
routing and 2,731 in the ECO round at a 15 ps margin, now 8 ps), against
the plan's hundreds. Run r69, the top of `e783bc5` against r67's routed
walk, had its tree spread the banks' clock pins from 270 to 493 ps
against the budget's 230 ps, which cost 3,727 hold buffers after the tree,
and its side sign-off after the ECO round read setup and hold met between
registers (+2.7 ps of hold), no slew miss, output setup -21.5 ps at
`scan_out[1]` (from `u_bank0`), port skew 69.0 ps at one journal flop
and clock pin slew 64.1 ps at TT on 20 journal flops (runs section 2.55). The top has not been built on a closed walk of the present RTL.

No `make signoff` from a clean checkout has yet run to its end in one
command. In r62 the bank was closed 65 minutes after the start and the
walk reached global routing in 53 minutes, but its walk was stopped after
its detailed route once r63 had shown the new miss table to cut the cone.
The walk now builds at a fixed 6 threads beside the bank at 8
(`WALK_CORES` in the Makefile), so that the run repeats r63's walk exactly.

In the reduced revision, the bank is signed off on the base's unchanged
RTL (r58: SIGNOFF PASS with 28 checks passed, the frozen check against the
closed base bank and the lock among them, setup +15.2 ps, hold +4.1 ps;
its views are in handoff/reduced). The reduced walk must be built again on
the new miss table, since its frozen check compares it with the closed
base walk, and the reduced top after it; neither has been built on this
RTL. The reduced top, placed against earlier views (r57), passes the
floorplan check: die 591.22 x 234.04 um, channels at most 11.98 um, and
652 pins kept and 149 north pins moved with the edge.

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
| Whole sign-off, `l2c_bank` | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, the lock included; again in `make signoff` of r59 and r62 (27 passed, record not applicable to a recording run), setup +0.028 ps, hold +5.891 ps | r44 sign-off at `3a3f045`, r62 at `97b1baf` | met |
| Static IR drop, `l2c_bank` | at most 0.5% | 0.29% | r29 sign-off | met |
| Utilization, `l2c_bank` | 52% | 53.4% after routing | r29 sign-off | met |
| Setup at SS, `l2c_walk`, placed on its own | at least -59 ps (5% of the period) before freeze | -53.0 ps in the func mode (r27: -461.3 ps) | r37 | met |
| Setup at SS, `l2c_walk`, routed | WNS at least 0 | registered landing match (r67): -134.7 ps at global routing, -125.1 ps on 1,084 endpoints under sign-off's extraction before the ECO rounds, +3.8 ps estimated after the first round's repair (its routed figure pending); one-hot miss table (r63): -28.0 ps on 4 after the first round (sign-off), -17.1 ps on 2 after the second (r65) | r67, r63, r65 | open |
| Hold at FF, `l2c_walk`, routed | 8 ps uncertainty | -10.3 ps on 67 before the ECO rounds, met at every corner after the first round (sign-off), +4.1 ps after the second (r63); +3.6 ps after the ECO round on the RTL before (r56) | r63, r56 sign-off | open on r63 |
| Whole sign-off, `l2c_walk` | SIGNOFF PASS | SIGNOFF FAIL, 25 checks passed, slew, hold, DRC, LVS, IR, bench, coverage, mutants and gate-level simulation among them; failed: slack (setup -17.1 ps on 2), clocks (port skew 90.8 ps against 58.8 ps at two waiter link registers, clock slew 82.8 ps at two scan lockup latches) | r65, r63's two ECO rounds at `52ff25e` (the first round's database: -28.0 ps, and record) | open |
| Routing, `l2c_walk` | no marker | global route with no overflow at 53.6% use; no marker after the detailed route (18,400, 2,656, 1,828, 48, 2, 2, 0) and after the ECO round's reroute | r56 | met |
| Static IR drop, `l2c_walk` | at most 0.5% | 0.37% with the new grid over the waiter store's SRAMs, routed (r47: 0.76%) | r56 sign-off | met |
| Cells, `l2c_walk` | the specification's 38,000 (sign-off bar 57,000) | 53,271 synthesized (53,495 before the one-hot selects) | `52ff25e`, r63 | under the bar, over the plan |
| Cells, top's own | the specification's 28,000 | 17,156 synthesized | `08f58bf` | met at synthesis |
| Top's own utilization | at most 60% | 21.1% at r23's placement | r23, floorplan check | met |
| Setup at SS, `l2c`, routed on the closed partitions' views | WNS at least 0 | -2.1 ps on 1 endpoint (u_hazard to u_ingress's spine) after the ECO round on r63's closed walk; output setup met (r66: -32.7 ps at `scan_out[3]`) | r68 side sign-off | open |
| Hold at FF, `l2c`, routed | 8 ps uncertainty | +4.7 ps, met at every corner and mode (r66: -14.7 ps on 42 at the request port's inputs); hold buffers 5,285 against the plan's hundreds | r68 side sign-off | met on r68, buffers open |
| Static IR drop, `l2c` | at most 2.5% from the bumps | 1.64% on VDD and 1.79% on VSS with the new grid, routed (r47: 4.62%) | r56 sign-off | met |
| Whole sign-off, `l2c` | SIGNOFF PASS | SIGNOFF FAIL, 20 checks passed, DRC and LVS among them; failed: slack (hold, output setup, removal), electrical (463 slew misses; port_buffers, a tool row), ir, gatesim (miss-interval runs), levels (the walk), goals (miss interval), record (no row) | r51 sign-off, eco variant | open |
| Routing, `l2c` | no marker | no global-route overflow; no marker after the detailed route and after the ECO round's reroute | r47, r51 | met |
| Clock budget, `l2c` (plan 9.1) | pins 200 to 260 ps, top flops 450 to 650 ps, skew 150 ps | pins 253 to 284 ps, flops 555 to 639 ps, skew 159 ps | r35 | open |
| Scan chains | at most 2,000 flops a chain | bank 4 chains of 1,600 flops (r29); walk 8 and top 7 chains set | r29 | met on the bank |
| Hit lookups per cycle | at least 0.9 | 1.000 | bench, workload | met |
| Hit latency | at most 14 cycles | 12 | bench, workload | met |
| Miss interval, leaf node address known | at most 12.0 cycles a miss | 12.12 (B1) and 12.12 (cold_rand) | bench at `736366a` | open |
| Cold walk, 63 walks under 63 root pointers, nothing resident | 47.5 cycles a miss (plan) | 67.0 to 75.8 cycles a miss from the first acceptance to the last response, over 16 random sets of paths | cold_rand with seeds 1 to 16, scripts/cold_walk_spread.sh at `287096a` | open |
| Line and branch coverage, top | 90% | not counted while two runs fail; 99.46% and 99.27% with them left out | bench at `76cdbdb` | open |
| Mutants, `l2c_bank` | 26 of 30, 14 of 20 control | 93.3% and 90% with the bank's port bench; 25 of 30 and 18 of 20 by the top bench alone, which a release counts | r29 sign-off at `7472443` | met with the port bench |
| Mutants, `l2c_walk` | 26 of 30, 14 of 20 control | 27 of 30 (17 of 20 control) on the one-hot miss table with the bench of `606c6f1` | signoff --only mutants | met |
| Protocol models | no error | the message model fails: a miss listed behind a failed walk holds back no CLOSE (doc/models.rst, case 5.13); with the listed marks given there every configuration passes | `make model` at `ffac894` | open |
| SRAM macros | 26 | 26 | every run | met |
| Outline | about 2.4 to 1, die area at most 145,700 um2, channels between partitions at most 12 um | 591.2 x 246.4 um, 2.40 to 1, 145,652 um2, spine 11.83 um; the 192.456 um walk leaves channels of 11.66 and 11.62 um by the floorplan's rules (plan section 10.11), not yet built, where the built tops up to r69 had about 25.5 um beside the 164.808 um walk | r07 onwards, floorplan rules | die met, channels open |
| Reduced revision | re-closed at the same targets | bank SIGNOFF PASS, 28 checks, setup +15.2 ps, hold +4.1 ps, frozen check passed, after two ECO rounds (r55, r58); walk's tree repair at -15.6 ps in the flow's view (r50), not routed; top placed against their views, floorplan check passed | r58 sign-off, r50, r57 | open |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of every level | the bank's of both revisions committed with their manifests (handoff/base, handoff/reduced); the walk's and the top's not written, as neither is signed off | r56, r58 | open |

## What is closed and what is open

Closed: the specification (doc/plan.rst), doc/interface.rst, the review
table (doc/design_review.rst, with the fetch path's cases S1 to S6 and the
models' cases M4 to M6), the early constraint check of every level, the floorplan check,
the pin comparison of the two revisions (scripts/compare_pins.py) and the
four-state check with their failing cases, the scan stitch and shift check,
the bank's layout on its final RTL (r29), and the bank's rtl check, electrical
check and mutant bar with its port bench.

Open, each with its figure (tb/pending holds the sign-off misses):

- Protocol models (`make model` at `ffac894`): every configuration of the
  message model fails on the close decision, because the walk marks a miss
  listed behind a failed walk only when its line is open at the miss's
  arrival (doc/models.rst, case 5.13). With the marks given there the
  message, pipeline and fetch models pass and each failing configuration
  fails on its check.
- Miss interval: 12.12 and 12.12 cycles a miss against 12.0 after three
  attempts. An entry is held about 388 cycles against the 383 or 384 that
  plan section 4.4 budgets, because a freed entry waits 3.3 cycles on
  average before the allocation pass gives it away.
- `l2c_bank`: signed off (r44, repeated by r47, r56, r59 and r62); hold
  buffers 214 over the aim of 1,500, most on input port registers whose
  minimum input delay is 0 ps.
- `l2c_walk`: not signed off. r65 (r63's database after two ECO rounds)
  failed setup by 17.1 ps on 2 endpoints from a landing beat's ID, port
  skew at two waiter link registers (90.8 ps against 58.8 ps) and clock
  slew at two scan lockup latches (82.8 ps at TT against 60 ps). r67 (the
  registered landing match, chain ends on the free clock, clock sink
  buffers) read -125.1 ps on 1,084 endpoints routed before its ECO, led by
  the miss table's head and tail gate enables, the sender's kind and
  status through the landing entry's selects and the fill buffer's tag
  gate enables (from the group compare register, 160 ps after the gate's
  clock), and its first round's setup repair held at -32.8 ps on a tag
  gate for most of its 90 minutes. The walk's ECO setup repair is the
  longest stage of `make signoff`. 53,271 cells against the
  specification's planned 38,000. Mutant survivors (27 of 30 and 17 of 20
  in control logic, both bars met): 3 (a clock inverted at one waiter
  row's link gate, a write half a cycle early that no zero-delay
  simulation tells apart), 5 (row 7 of the write count, which no sequence
  can claim), 10 (proved equivalent, tests/proofs/ecc_syndrome_equiv.sh),
  92 (a pass delay of up to four cycles that no specified figure bounds
  beyond the miss interval, which the RTL already misses), 98 (equivalent
  while at most one valid entry matches a group, which the allocation
  rules keep) and 103 (in the mutated netlist only entry 18 is never freed
  by that path; a case that needs all 32 fetches in flight at the end of
  runs `full` and `rows` did not catch it, so that entry is not freed
  there by that path, and the case was not kept).
- `l2c` (r68, on r63's closed walk): setup -2.1 ps on one endpoint at SS,
  one slew miss at SS (`u_ingress/request_accepted`), clock pin slew 60.5
  ps at TT on four journal flops (the clock sink repair now runs at the
  top), the port check's tool row, and 5,285 hold buffers against the
  plan's hundreds; flat timing and the layout checks not run on this RTL
  (DRC and LVS passed on r51). The top has not been built on a closed walk
  of the present RTL.
- Reduced revision: the bank signed off (r58); the walk and the top to be
  built again on the one-hot miss table.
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
