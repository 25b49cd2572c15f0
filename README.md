# L2C map translator

`l2c` is the logical-to-chunk map translator of a deduplicating all-flash array
controller. It turns host logical block numbers into chunk extents by walking a
four-level radix map held in controller DRAM, caches the leaf lines of that map
in four banks, and writes every map update through to DRAM with a dirty-page
journal. It is built in ASAP7 at 850 MHz as a top level with two hardened
partitions: `l2c_bank` (the cache bank, placed four times) and `l2c_walk` (the
walk engine), with 26 SRAM macros in all.

![Cache bank after routing](doc/images/l2c_bank_routed.png)

The picture shows the cache bank after detailed routing (run r26, drawn by
scripts/layout_picture.py): the five SRAMs along the north edge with their
pin edges facing east into the escape channels, and the logic below them.

## Status

The design is **not signed off**, and its RTL is not frozen. This revision
holds the second RTL round: review finding P4 is fixed in the bank (run
`reopen` passes), every register table is written as registers of their own
names, the walk's reset follows its pin in test mode, the top's east port
takes `ext_ready` into one flop, and the top and the walk were cut to
17,156 and 56,454 synthesized cells (33,045 and 68,143 before). The chains
hold at most 2,000 flops (31 chains at the top) with lockup latches between
clock-gate groups. The miss interval, the locked goal of 12.0 cycles a miss,
is not met (17.37 cycles a miss), and the walk's new allocation pass left a
461 ps path at placement (r27), so the walk has no layout of this RTL.

Figures come from the runs of runs/README.rst at the commits named there,
and the bench figures from `signoff run signoff/l2c.toml --only bench` at
commit `08f58bf`. The build folder of r21 to r23 was replaced by the runs of
this revision for the bank (r26) and the walk (r27), so the top's r23
figures below are of the earlier RTL.

The table below gives each target of the specification against the figure
measured so far.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Setup at SS, `l2c_bank`, func mode | WNS at least 0 | -36.6 ps at global route (TNS -0.19 ns) | r26 | open |
| Setup at SS, `l2c_bank`, routed (earlier RTL) | WNS at least 0 | -23.7 ps on 2 of 13,449 endpoints | r21 sign-off | open |
| Hold at FF, `l2c_bank` (earlier RTL) | 8 ps uncertainty | +4.0 ps | r21 sign-off | met |
| LVS, DRC, IR, equivalence, gate simulation, `l2c_bank` (earlier RTL) | sign-off | pass | r21 sign-off | met |
| Setup at SS, `l2c_walk` | WNS at least 0 | -461 ps at placement, ideal clocks | r27 | open |
| Logic cells, `l2c_walk` | the specification's 38,000 (sign-off bar 57,000) | 56,454 synthesized | r27 | open |
| Cells, top's own | the specification's 28,000 | 17,156 synthesized | `08f58bf` | met at synthesis |
| Top's own utilization | at most 60% | 21.1% at r23's placement (33,045 cells) | r23, floorplan check | met |
| Setup at SS, `l2c`, routed (earlier RTL) | WNS at least 0 | -52.8 ps (flow's final report) | r23 | open |
| Hold at FF, `l2c`, routed (earlier RTL) | 8 ps uncertainty | -22.7 ps at a journal SRAM | r23 | open |
| Routing, `l2c` (earlier RTL) | no marker | 399 markers after 5 passes (cap) | r23 | open |
| Scan chains | at most 2,000 flops a chain | bank 4 of 1,600 flops (r26); walk 8 and top 7 chains planned | r26 | met on the bank |
| Hit lookups per cycle | at least 0.9 | 1.000 | bench, workload | met |
| Hit latency | at most 14 cycles | 12 | bench, workload | met |
| Miss interval, leaf node address known | at most 12.0 cycles a miss | 17.37 (B1) and 17.39 (cold_rand) | bench at `08f58bf` | open |
| Line and branch coverage, top | 90% | not counted while runs fail | bench | open |
| Mutants, `l2c_bank` | 26 of 30, 14 of 20 control | 24 of 30 with the top bench, 27 with the bank's port bench | bench at `c283bc5` | met with the port bench |
| Mutants, `l2c_walk` | 26 of 30, 14 of 20 control | 20 of 30, 16 of 20 | walk at `ddd3022` | open |
| Protocol models | no error | pass, with the P4 and pass checks | `make model` at `d6564fa` | met |
| SRAM macros | 26 | 26 | every run | met |
| Outline | about 2.4 to 1 | 591.2 x 246.4 um, 2.40 to 1 | r07 onwards | met |
| Reduced revision | re-closed at the same targets | not built | | open |

## What is closed and what is open

Closed: the specification (doc/plan.rst, with the clock budget of section 9.1
and the floorplan of section 10.7), doc/interface.rst, the review table
(doc/design_review.rst, P4 fixed), the Murphi models (`make model`, which now
check that a pending line can always close and model the allocation pass),
the early constraint check of every level, the floorplan check (now with the
top's own utilization) and the four-state check with their failing cases,
the scan stitch and shift check, and the bank's mutant bar with its port
bench.

Open, each with its figure (tb/pending holds the sign-off misses):

- Miss interval: 17.37 cycles a miss against 12.0. Plan section 4.4 gives
  the 32 cycles that hold an entry outside its fetch and the three changes
  that the goal needs (landing leaf beats passed straight to the fill path,
  the close owed kept outside the entry, overlapped sequencer steps).
- `l2c_walk`: 56,454 synthesized cells against the specification's 38,000;
  a 461 ps path at placement through the link read port that the sender and
  the allocation pass share (r27); 20 of 30 mutants.
- `l2c_bank`: setup -36.6 ps at global route (r26), on the clock gate enable
  of the forwarding chain's first entry through the merge's write decision.
  The RTL change that takes the write decision off that enable is on the
  branch of the next bank run and has not been laid out.
- `l2c`: not rebuilt on this RTL; its clock budget (plan 9.1) is not yet
  built to, and r23 put the top's own flops up to 118 ps past it.
- Flat timing across the hierarchy, the top's IR drop from the bumps, the
  ECO stage on a level that reaches sign-off (r24 routed clean but lost its
  repair), the reduced revision, hand-off views, `make signoff` from a clean
  checkout in one command, and RTL freeze.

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
`signoff run signoff/l2c.toml --only lock,design,bench,coverage`, the bank
through global placement with its floorplan, grid and supply checks, the early
constraint check of every level, and the project's own checks on their bad
inputs. Coverage at the top stays open (tb/pending) while two bench runs fail.

`make signoff` builds every level to GDS, runs `signoff run` at each level
(partitions first) and then `make layout-checks`: the floorplan targets, clock
skew and insertion delay, SLVT share and scan chain lengths
(scripts/layout_report.tcl), shift through every chain (scripts/scan_shift.sh)
and timing flat across the hierarchy (scripts/flat_timing.tcl).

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
