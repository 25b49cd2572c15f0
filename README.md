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
takes `ext_ready` into one flop, the top was cut from 33,045 to 17,156
synthesized cells, and the walk frees an entry once only its closes are owed
(four close rows), which took the miss interval from 17.4 to 12.4 and 12.6
cycles a miss against the locked goal of 12.0. The chains hold at most 2,000
flops (31 chains at the top) with lockup latches between clock-gate groups.

The bank was rebuilt on this RTL and went through a whole `signoff run`
(r26): 23 checks pass, among them the rtl check, equivalence, LVS, DRC,
routing, IR, gate-level simulation and mutants, and setup (-33.8 ps) and one
electrical item (a scan input without a port buffer) stay open. Both have
changes on main that were made after r26 and have not been laid out: the two
clock gate enables of r26's worst paths no longer wait on the merge's write
decision (commit `f654be2`), and every scan input gets a port buffer
(`215485e`). The walk of this RTL has not been laid out: its first
placement (r27, before the close rows) read -461 ps through a link read
port that the sender and the allocation pass share. The top was not rebuilt
on this RTL; its figures are r23's.

Figures come from the runs of runs/README.rst at the commits named there,
the bench figures from `signoff run signoff/l2c.toml --only bench` at
`a282362`, and the mutant figures from the runs named in the table.

The table below gives each target of the specification against the figure
measured so far.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Setup at SS, `l2c_bank`, routed, func mode | WNS at least 0 | -33.8 ps on 84 of 13,472 endpoints, -0.69 ns | r26 sign-off | open |
| Setup at SS, `l2c_bank`, after the ECO stage | WNS at least 0 | -35.4 ps on 19 endpoints, -0.11 ns; SIGNOFF OPEN with 25 checks passed | r28 sign-off | open |
| Hold at FF, `l2c_bank` | 8 ps uncertainty | +12.0 ps | r26 sign-off | met |
| LVS, DRC, routing, IR, equivalence, rtl, gate simulation, `l2c_bank` | sign-off | pass | r26 sign-off | met |
| Electrical, `l2c_bank` | sign-off | scan_in[1] without a port buffer | r26 sign-off | open |
| Static IR drop, `l2c_bank` | at most 0.5% | 0.29% | r26 sign-off | met |
| Setup at SS, `l2c_walk` | WNS at least 0 | -461 ps at placement, ideal clocks, RTL before the close rows | r27 | open |
| Cells, `l2c_walk` | the specification's 38,000 (sign-off bar 57,000) | 59,769 synthesized | `5b5a423` | open |
| Cells, top's own | the specification's 28,000 | 17,156 synthesized | `08f58bf` | met at synthesis |
| Top's own utilization | at most 60% | 21.1% at r23's placement (33,045 cells) | r23, floorplan check | met |
| Setup at SS, `l2c`, routed (earlier RTL) | WNS at least 0 | -52.8 ps (flow's final report) | r23 | open |
| Hold at FF, `l2c`, routed (earlier RTL) | 8 ps uncertainty | -22.7 ps at a journal SRAM | r23 | open |
| Routing, `l2c` (earlier RTL) | no marker | 399 markers after 5 passes (cap) | r23 | open |
| Scan chains | at most 2,000 flops a chain | bank 4 chains of 1,600 flops (r26); walk 8 and top 7 chains set | r26 | met on the bank |
| Hit lookups per cycle | at least 0.9 | 1.000 | bench, workload | met |
| Hit latency | at most 14 cycles | 12 | bench, workload | met |
| Miss interval, leaf node address known | at most 12.0 cycles a miss | 12.57 (B1) and 12.41 (cold_rand) | bench at `a282362` | open |
| Cold walk | 47.5 cycles a miss (plan) | 73.6 | bench, cold_rand | open |
| Line and branch coverage, top | 90% | not counted while runs fail | bench | open |
| Mutants, `l2c_bank` | 26 of 30, 14 of 20 control | pass with the bank's port bench (76.7% by the top bench alone) | r26 sign-off | met |
| Mutants, `l2c_walk` | 26 of 30, 14 of 20 control | 22 of 30, 17 of 20 | bench at `aac2c4c` | open |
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
the scan stitch and shift check, and the bank's rtl check and mutant bar.

Open, each with its figure (tb/pending holds the sign-off misses):

- Miss interval: 12.57 and 12.41 cycles a miss against 12.0. Plan section
  4.4 gives the 13 cycles that still hold an entry outside its fetch: the AR
  of a listed miss waits 8 cycles for a freed entry and slot, and the entry
  is freed 5 cycles after the last beat. The Murphi models do not yet cover
  the close rows.
- `l2c_walk`: 59,769 synthesized cells against the specification's 38,000
  (sign-off's bar 57,000); the path of r27 through the shared link read port;
  22 of 30 mutants.
- `l2c_bank`: setup -33.8 ps at r26 sign-off, and the scan input's port
  buffer (fixed in the stitch). The ECO stage on r26 (r28: 88 cells resized,
  no buffer, routed with no marker) took TNS from -0.69 to -0.11 ns and the
  failing endpoints from 84 to 19, but not the two clock gate enables
  (-35.4 ps), which the RTL change of `f654be2` addresses.
- `l2c`: not rebuilt on this RTL; its clock budget (plan 9.1) is not yet
  built to, and r23 put the top's own flops up to 118 ps past it.
- Flat timing across the hierarchy, the top's IR drop from the bumps, the
  reduced revision, hand-off views, `make signoff` from a clean checkout in
  one command, and RTL freeze.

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
