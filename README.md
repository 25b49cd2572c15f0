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

The second picture shows the walk engine of run r56 after its ECO round
and reroute (drawn by the same script from `6_final.def` of the eco
variant): the fill buffer's two SRAMs on the west edge facing east, the
waiter store's two on the east edge, and the 40% density region under the
south AXI pin band.

![Top after its ECO round](doc/images/l2c_routed_r51.png)

The third picture shows the top of run r51 after its ECO round and reroute
(drawn by the same script from `6_final.def` of the eco variant), with the
partitions drawn as their abstracts: the four banks in two rows, the walk at
the bottom centre, the journal SRAMs and the spine between the rows.

## Status

The design is **not signed off**. The RTL is frozen at commit `9f14b10` (the
logic of `a0f6d0e`, with six declarations moved ahead of their use so that
Icarus reads them), with one later fix at `c2f6232`: a close row's group
register in the walk's miss table now loads only while a row is free
(design review case P7). Bench run `rows`, written to catch surviving
mutants, found it; it failed on `9f14b10` and passes with the fix, with the
walk's 15 bench items. The frozen outline is in plan section 10.11.

The bank is signed off. Run r44, a `make -j2 signoff` from a fresh clone of
`3a3f045`, rebuilt it from synthesis (1,563 and 151 hold buffers, no router
marker, 35 threshold-voltage swaps in its ECO round), and `signoff run
signoff/l2c_bank.toml -D variant=eco` on that database read SIGNOFF PASS with
28 checks passed, the lock check included (setup +0.03 ps at SS, hold +5.9
ps at FF, runs section 2.30). Runs r47 and r56 rebuilt the same bank.

The walk is routed with no marker but not signed off. In run r56, a fresh
clone of `24ce5f8` whose walk differs from r47's only in the grid over the
waiter store's SRAMs, it read -277.9 ps of setup at SS and -25.0 ps of hold
at FF under sign-off's extraction, and -109.0 ps on 496 endpoints and +3.6
ps after its ECO round (r47: -195.5 ps before and -112.1 ps after). Its
setup is bound by one cone of the miss table, the group compare of 32
entries and 8 close rows reduced into every entry's `all_hit_q`, about 20
cells across the table, and by the length of its routed nets: r56's
placement differs from r47's by 0.05% of wire length and its global route
read 97 ps worse. Repair with global routes (r52) reached -39.4 ps in its
own estimate and -143.7 ps once its changed nets were routed globally, so
the estimates of changed nets are about 100 ps too kind at this density,
and the walk's flow does not use that step (runs sections 2.39 and 2.44).
With the new grid over the waiter store's SRAMs its IR drop is 0.37% (r47:
0.76%). Its sign-off read SIGNOFF FAIL with 23 checks passed, DRC, LVS and
gate-level simulation among them, and failed on setup, on 99 slew misses at
SS, on two port registers of the waiter store clocked 69.6 ps from the mean
against 58.8 ps, and on record; its benches caught 25 of 30 mutants against
26 at r56. Run entries now also makes entries owe two closes at once and
closes a line while another line's update waits, and the walk's mutants
check (`signoff run signoff/l2c_walk.toml --only mutants`, bench of
`dabcb11`) catches 27 of 30 and 16 of 20 in control logic, both bars met.

The top is routed against both closed partitions. In run r56, with the
new top grid (M7 at 5.4 um, M8 at 6.25 um, M9 at 12.5 um) and repair with
its global routes, its ECO round added 269 hold buffers and routed in one
attempt with no marker, and its sign-off, taken without DRC and the bench's
checks, read setup met at every corner (+31.2 ps at SS), hold -10.9 ps at
FF on 136 endpoints, the worst at the walk's AXI read data pins, whose
nets keep no buffer of the top's, reset removal -113.1 ps and hold -33.5 ps
in shift mode from `rst_n`, 364 slew misses in the steer unit's fill
logic, and IR 1.64% on VDD and 1.79% on VSS from the bumps (r47: 4.62%),
which passes. Structure, crossings, equivalence, LVS, routing, power,
clocks, the SDC checks and the corners passed, 20 checks in all (runs
section 2.44). On r47's
database the ECO round had routed on its third attempt (r51), after the
router broke the `clk_reg` trunk's kept wires, which the round now routes
whole, and that top's full sign-off passed DRC and LVS. The 363 AXI ports
that run straight to the walk's pins, where the walk buffers them, read as
unbuffered in sign-off's port check, which does not look inside a
partition: this is a tool row in tb/pending, and
scripts/check_partition_ports.py stands in (357 buffered in the walk, 6
read by no cell, none failing on r47's netlists).

The machine was replaced between sessions and every build folder was
lost, so every level is being rebuilt from committed files. Run r59, a
`make -j2 signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` from a fresh clone of
`f185b6e` started at 12:38 UTC, rebuilt the bank exactly (35 swaps) and its
`make signoff` judged it SIGNOFF PASS with 27 checks passed, setup +0.028
ps and hold +5.891 ps, the figures of r56 (runs section 2.46). Its walk
routed globally with no overflow at -174.1 ps, on the same group compare,
and its walk ECO round and top had not ended when this was written. Run
r60 registered the miss table's group compares a cycle ahead: the walk's
bench passed, but the cone moved to the compares' own inputs (-191.2 ps at
the start of the tree's repair, against -161.8 ps), so the change was not
committed (runs section 2.47). This is the second of three attempts at the
walk's setup. The third is in the Makefile and has not run yet: the walk's
ECO takes two rounds, the second from the first's routed result and
extraction, and repairs to 60 ps, since r56's round read 57 ps worse once
routed than its estimate. Every round that may buffer now repairs slew and
capacitance first (the walk's 99 and the top's 364 slew misses), and the
walk holds its AXI inputs 25 ps ahead of its mean arrival for the top's
hold at those pins. Of these, only the slew repair has run, in the first round of r61 on r59's walk (54 violators to none in its estimate), which was stopped for memory before routing (runs section 2.48).

No `make signoff` from a clean checkout has yet run to its end in one
command. Run r53 was killed for memory, with side runs beside its walk's
detailed route (runs section 2.38). Run r56, a fresh clone of `24ce5f8`,
built and closed every level to GDS in 4 h 14 min; its walk is that of
`9f14b10`, before the close-row fix. Its sign-off runs came at the end, one
after another, and the walk's and the top's could not end within the
session, so the figures above come from sign-offs of its databases taken by
hand beside it. `make signoff` now judges each level as soon as it is
closed, beside the next level's build, and the top with 12 jobs.

In the reduced revision, the bank's ECO round with hold repair (r55) was
stopped on its fourth route attempt, each having found a new pin without
access, and started again it routed whole with no marker, at -13.2 ps of
setup and +4.1 ps of hold in its own extraction. A round of 118
threshold-voltage swaps on that database (r58) read +15.2 ps and +4.1 ps,
and `signoff run signoff/l2c_bank_reduced.toml -D variant=reduced_eco_eco`
on it read SIGNOFF PASS with 28 checks passed, the frozen check against
r56's closed bank and the lock among them, so the reduced bank is signed
off. `make signoff VARIANT=reduced` now runs both rounds, the second from the
first's routed result, and waits for the base's closed databases, whose
chain order the revision keeps; this has not yet run end to end, and the
reduced bank's views in handoff/reduced come from r58 (runs section 2.45). The reduced walk's tree repair
ended at -15.6 ps in the
flow's view on a core grown by 8.64 um (r50), not routed. The reduced top,
placed against views of those two (r57), passes the floorplan check: die
591.22 x 234.04 um, channels at most 11.98 um, and 652 pins kept and 149
north pins moved with the edge.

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
| Whole sign-off, `l2c_bank` | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, the lock included; again in r59's `make signoff` (27 passed, record not applicable to a recording run) | r44 sign-off at `3a3f045`, r59 at `f185b6e` | met |
| Static IR drop, `l2c_bank` | at most 0.5% | 0.29% | r29 sign-off | met |
| Utilization, `l2c_bank` | 52% | 53.4% after routing | r29 sign-off | met |
| Setup at SS, `l2c_walk`, placed on its own | at least -59 ps (5% of the period) before freeze | -53.0 ps in the func mode (r27: -461.3 ps) | r37 | met |
| Setup at SS, `l2c_walk`, routed | WNS at least 0 | -277.9 ps under sign-off's extraction, 1,552 endpoints; -109.0 ps on 496 after the ECO round's reroute (r47: -195.5 ps and -112.1 ps); -174.1 ps at global routing and -171.1 ps under sign-off's extraction before the ECO round in r59 | r56 sign-off, r59 | open |
| Hold at FF, `l2c_walk`, routed | 8 ps uncertainty | +3.6 ps after the ECO round (-25.0 ps before it) | r56 sign-off | met |
| Whole sign-off, `l2c_walk` | SIGNOFF PASS | SIGNOFF FAIL, 23 checks passed, ir, structure, DRC, LVS and gate-level simulation among them; failed: slack (setup), clocks (2 port registers 69.6 ps from the mean against 58.8 ps), electrical (99 pins over the slew limit at SS), record (no row); mutants open | r56 sign-off at `24ce5f8` (RTL of `9f14b10`) | open |
| Routing, `l2c_walk` | no marker | global route with no overflow at 53.6% use; no marker after the detailed route (18,400, 2,656, 1,828, 48, 2, 2, 0) and after the ECO round's reroute | r56 | met |
| Static IR drop, `l2c_walk` | at most 0.5% | 0.37% with the new grid over the waiter store's SRAMs, routed (r47: 0.76%) | r56 sign-off | met |
| Cells, `l2c_walk` | the specification's 38,000 (sign-off bar 57,000) | 53,507 synthesized | `a0f6d0e` | under the bar, over the plan |
| Cells, top's own | the specification's 28,000 | 17,156 synthesized | `08f58bf` | met at synthesis |
| Top's own utilization | at most 60% | 21.1% at r23's placement | r23, floorplan check | met |
| Setup at SS, `l2c`, routed on the closed partitions' views | WNS at least 0 | met at every corner and mode, +31.2 ps at SS after the ECO round | r56 sign-off | met |
| Hold at FF, `l2c`, routed | 8 ps uncertainty | -10.9 ps on 136 endpoints at the walk's AXI read data pins after the ECO round (r51: -15.1 ps on 34); in shift mode reset removal -113.1 ps and hold -33.5 ps from `rst_n` | r56 sign-off | open |
| Static IR drop, `l2c` | at most 2.5% from the bumps | 1.64% on VDD and 1.79% on VSS with the new grid, routed (r47: 4.62%) | r56 sign-off | met |
| Whole sign-off, `l2c` | SIGNOFF PASS | SIGNOFF FAIL, 20 checks passed, DRC and LVS among them; failed: slack (hold, output setup, removal), electrical (463 slew misses; port_buffers, a tool row), ir, gatesim (miss-interval runs), levels (the walk), goals (miss interval), record (no row) | r51 sign-off, eco variant | open |
| Routing, `l2c` | no marker | no global-route overflow; no marker after the detailed route and after the ECO round's reroute | r47, r51 | met |
| Clock budget, `l2c` (plan 9.1) | pins 200 to 260 ps, top flops 450 to 650 ps, skew 150 ps | pins 253 to 284 ps, flops 555 to 639 ps, skew 159 ps | r35 | open |
| Scan chains | at most 2,000 flops a chain | bank 4 chains of 1,600 flops (r29); walk 8 and top 7 chains set | r29 | met on the bank |
| Hit lookups per cycle | at least 0.9 | 1.000 | bench, workload | met |
| Hit latency | at most 14 cycles | 12 | bench, workload | met |
| Miss interval, leaf node address known | at most 12.0 cycles a miss | 12.12 (B1) and 12.12 (cold_rand) | bench at `736366a` | open |
| Cold walk | 47.5 cycles a miss (plan) | 75.8 | bench at `736366a`, cold_rand | open |
| Line and branch coverage, top | 90% | not counted while two runs fail; 99.46% and 99.27% with them left out | bench at `76cdbdb` | open |
| Mutants, `l2c_bank` | 26 of 30, 14 of 20 control | 93.3% and 90% with the bank's port bench; 25 of 30 and 18 of 20 by the top bench alone, which a release counts | r29 sign-off at `7472443` | met with the port bench |
| Mutants, `l2c_walk` | 26 of 30, 14 of 20 control | 25 of 30 (16 of 20 control) on the walk of `3a3f045` with the bench of `a8bed8b` | walk_mutants2 | open |
| Protocol models | no error | pass, with the close rows and the fetch path's slot and read-ID rules | `make model` at `b846375` | met |
| SRAM macros | 26 | 26 | every run | met |
| Outline | about 2.4 to 1, die area at most 145,700 um2 | 591.2 x 246.4 um, 2.40 to 1, 145,652 um2 | r07 onwards | met |
| Reduced revision | re-closed at the same targets | bank SIGNOFF PASS, 28 checks, setup +15.2 ps, hold +4.1 ps, frozen check passed, after two ECO rounds (r55, r58); walk's tree repair at -15.6 ps in the flow's view (r50), not routed; top placed against their views, floorplan check passed | r58 sign-off, r50, r57 | open |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of every level | the bank's of both revisions committed with their manifests (handoff/base, handoff/reduced); the walk's and the top's not written, as neither is signed off | r56, r58 | open |

## What is closed and what is open

Closed: the specification (doc/plan.rst), doc/interface.rst, the review
table (doc/design_review.rst, with the fetch path's cases S1 to S6 and the
models' cases M4 to M6), the Murphi models (`make model`: message, pipeline
and fetch models, and failing configurations that each rule's check is seen
to catch), the early constraint check of every level, the floorplan check,
the pin comparison of the two revisions (scripts/compare_pins.py) and the
four-state check with their failing cases, the scan stitch and shift check,
the bank's layout on its final RTL (r29), and the bank's rtl check, electrical
check and mutant bar with its port bench.

Open, each with its figure (tb/pending holds the sign-off misses):

- Miss interval: 12.12 and 12.12 cycles a miss against 12.0 after three
  attempts. An entry is held about 388 cycles against the 383 or 384 that
  plan section 4.4 budgets, because a freed entry waits 3.3 cycles on
  average before the allocation pass gives it away.
- `l2c_bank`: signed off (r44, repeated by r47 and r56); hold buffers 214
  over the aim of 1,500, most on input port registers whose minimum input
  delay is 0 ps.
- `l2c_walk` (r47): setup -112.1 ps at SS after its ECO round, bound by
  routed net lengths that the estimates before routing leave out (runs
  section 2.39); 99 pins over the slew limit; port skew at two waiter
  registers; 25 of 30 mutants;
  53,507 cells against the specification's planned 38,000; not yet rebuilt
  with the close-row fix of `c2f6232`.
- `l2c` (r56): hold -10.9 ps at FF on 136 endpoints at the walk's AXI read
  data pins, reset removal -113.1 ps and hold -33.5 ps in shift mode from
  `rst_n`; 364 slew misses; the port check's tool row; flat timing and the
  layout checks not run (DRC and LVS passed on r51).
- Reduced revision: the bank signed off (r58), its second ECO round not yet
  in `make signoff`; the walk's tree at
  -15.6 ps on its reduced core (r50), not routed; the top placed only (r57).
- Hand-off views of every level, `make signoff` from a clean checkout in one
  command within 6 hours, and release 1.0.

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
| scripts/ | own checks: floorplan, scan shift, layout report, flat timing, four-state simulation, bump points, layout picture, cells by unit |
| tests/ | inputs of the own checks (tests/cases) and their helpers |
| doc/ | specification, interface, design review, protocol models, integration notes |
| runs/ | table of runs and a record of each run that decided something |
