# L2C map translator

`l2c` is the logical-to-chunk map translator of a deduplicating all-flash array
controller. It turns host logical block numbers into chunk extents by walking a
four-level radix map held in controller DRAM, caches the leaf lines of that map
in four banks, and writes every map update through to DRAM with a dirty-page
journal. It is built in ASAP7 at 850 MHz as a top level with two hardened
partitions: `l2c_bank` (the cache bank, placed four times) and `l2c_walk` (the
walk engine), with 26 SRAM macros in all.

![Top level after placement, base revision](doc/images/l2c_placed.png)

The picture shows the top level after detailed placement (run r07, drawn by
scripts/layout_picture.py): the four banks at the corners and the walk engine
at the bottom centre as abstracts, and the top's own cells above the walk and
along the spine. The power mesh is left out.

## Status

The design is **not signed off**. This is the first full-size pass: the
specification, the protocol models, the RTL of every unit, the testbench, the
constraints, the floorplan and placement of every level exist. Clock trees,
routing, GDS, power and IR drop, DRC and LVS, the reduced revision and the
hand-off views do not exist yet. Placement figures come from run r05 at
commit `12d6988`, r07 at commit `2c6eb9e` and r08 at commit `2d04f5b`
(runs/README.rst); bench figures from `signoff run signoff/l2c.toml --only
bench` at commit `8a38d54`, repeated by the CI dry run at `4db1f0d`.

The table below gives each target of the specification against the figure
measured so far.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Setup at SS after placement, `l2c_bank` | WNS no worse than -59 ps (5% of 1.176 ns) | +23.2 ps, TNS 0 | r05 | met |
| Setup at SS after placement, `l2c_walk` | WNS no worse than -59 ps | -40.2 ps, TNS -20.2 ns | r08 | met |
| Setup at SS after placement, `l2c` own paths | WNS no worse than -59 ps | +61.6 ps | r07 | met |
| Setup across partition boundaries | 1.176 ns | not judged: partition views before clock tree | r07 | open |
| Hold at FF after placement | 8 ps uncertainty | bank 0 violations; walk 0 | r05, r08 | placement only |
| Hit lookups per cycle | at least 0.9 | 1.000 | bench workload | met |
| Hit latency | at most 14 cycles | 12 | bench workload | met |
| Miss rate, leaf node address known | one miss per 12 cycles (11.9 a fetch) | 17.5 to 18.6 cycles a fetch | bench review (B1), cold_rand | open |
| Placed cells | about 113,000 | 4 x 31,434 + 70,195 + 39,253 = 195,184 | r05, r07, r08 | open |
| SRAM macros | 26 | 26 | r05 to r07 | met |
| Utilization, partition A | 52% | 51.4% | r05 | met |
| Utilization, partition B | 50% | 51.5% | r06 | met |
| Outline | about 2.4 to 1 | 591.2 x 246.4 um, 2.40 to 1 | r07 | met |
| Channels between partitions | at most 12 um | 12.0 um | r07 | met |
| SLVT share | at most 35% of cells | bank 19.3%, walk 11.5%, top 25.7% | r01 to r03 | met at placement |
| Scan chains | 25, at most 2,000 flops each | bank 4 x 1,583; walk 4 x 3,170; top 4 x 2,357 | r05, r02, r03 | open |
| Static IR drop | 3% a rail, 2.5% top and 0.5% each partition | not run | | open |
| Clock trees, routing, antennas, DRC, LVS | sign-off | not run | | open |
| Reduced revision | re-closed at the same targets | not built | | open |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table
(doc/design_review.rst), the two Murphi models (`make model`, both pass), the
RTL of every unit, eight of the ten bench runs, the placed timing of the bank,
the walk and the top's own logic, the early constraint check of every level,
and the
floorplan and four-state checks with their failing cases.

Open, each with its figure:

- Bench runs review (case B1) and cold_rand fail on the miss rate
  (tb/pending): 17.5 and 18.6 cycles a fetch against 11.9.
- Paths between the top and the partitions are not judged yet: the partition
  views were written before any clock tree.
- The walk is about 3.5 times its estimated size (68,154 synthesized cells
  against 19,000) and the top about 2.4 times (33,008 against 14,000), so the
  block places about 195,000 cells against about 113,000, and the walk's and
  the top's scan chains exceed 2,000 flops with four chains each. The
  floorplan was resized to the measured areas. `MISS_ENTRIES` stays at 32
  although 24 would come nearer the cell target (by about 3,400 cells),
  because the specification's miss rate needs 32 fetches in flight.
- Mutants and coverage are not in CI yet, because the bench does not pass
  whole.
- Clock trees, routing, GDS, power and IR drop, DRC and LVS, the reduced
  revision, the hand-off views and `make signoff` to GDS.

## Tools

The project needs, as installed on the build machine: the sign-off command
`signoff` (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys
with read_slang, Verilator, Icarus Verilog and KLayout. `make model` needs the
Debian package rumur.

## Test command

```
make ci
```

`.ci/run` installs the packages that it uses and calls it. It runs
`signoff run signoff/l2c.toml --only lock,design,bench`, the bank through
global placement with its floorplan, grid and supply checks, the early
constraint check of every level, and the project's own checks on their bad
inputs.

## Layout of the repository

| Path | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| models/ | behavioural models of the four SRAM macros |
| tb/ | top-level testbench, reference model and AXI DRAM model |
| model/ | Murphi protocol models (`make model`) |
| constraints/ | SDC of each level, functional and shift modes |
| flow/ | flow library (flow/lib) and per-level setup, floorplan, power grid and clock hooks |
| signoff/ | sign-off configurations, the specification's locked limits, pending items |
| scripts/ | own checks: floorplan and scan targets, four-state simulation, layout picture |
| tests/ | inputs of the own checks (tests/cases) |
| doc/ | specification, interface, design review, protocol models, integration notes |
| runs/ | table of runs and a record of each run that decided something |
