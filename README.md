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

The second picture shows the walk engine of run r47 after its ECO round
and reroute (drawn by the same script from `6_final.def` of the eco
variant): the fill buffer's two SRAMs on the west edge facing east, the
waiter store's two on the east edge, and the 40% density region under the
south AXI pin band.

![Top after detailed routing](doc/images/l2c_routed_r47.png)

The third picture shows the top of run r47 after detailed routing, before
its ECO round, with the partitions drawn as their abstracts: the four banks
in two rows, the walk at the bottom centre, the journal SRAMs and the spine
between the rows.

## Status

The design is **not signed off**. The RTL is frozen at commit `9f14b10` (the
logic of `a0f6d0e`, with six declarations moved ahead of their use so that
Icarus reads them), where the walk's last round passes every bench run but the
two that measure the miss interval, and the walk placed on its own reads -53.0
ps in the func mode at SS (run r37), within 5% of the period. The frozen
outline is in plan section 10.11.

The bank is signed off. Run r44, a `make -j2 signoff` from a fresh clone of
`3a3f045` beside the checkout, rebuilt it from synthesis exactly as r29 and
r42 (1,563 and 151 hold buffers, no router marker, 35 threshold-voltage swaps
in its ECO round), and `signoff run signoff/l2c_bank.toml -D variant=eco`
on that database read SIGNOFF PASS with 28 checks passed, the lock check
included (setup +0.03 ps at SS, hold +5.9 ps at FF, runs section 2.30).

The walk and the top are routed with no marker but not signed off. Run r47,
the same command from a fresh clone of `0e26b84`, took the walk through its
tree (-6.1 ps in the flow's view, 855 hold buffers at the 8 ps margin), a
global route with no overflow (53.7% use) and a detailed route that ended
with no marker. Three fixes got it there: the hold margin of the bank and
the top, a 40% placement density under the south AXI pin band (r44: 148 to
31 tracks of overflow), and the tree's double-spacing rule kept on the trunk
of `clk` alone (a probe of r44's tree: 31 tracks to none).

Under sign-off's extraction the routed walk read -195.5 ps of setup at SS
and -31.6 ps of hold at FF, from weak cells on long routed nets and 79 ps of
routed skew between leaves of the tree. Its ECO round, estimated at -13.0
ps, read -112.1 ps and +2.4 ps once its 4,206 changed nets were routed with
no marker. Its sign-off read SIGNOFF FAIL with 22 checks passed. It failed
on setup, on 101 slew misses in the miss table, on an IR drop of 0.76% at
the waiter store's SRAMs, and on 38 constant or unread ports, which are now
listed with their causes.

The top, routed against both closed partitions, ended its detailed route
with no marker. Under sign-off's extraction it read -11.5 ps of setup and
-36.9 ps of hold, and its ECO round stopped after its reroute on a
connectivity error at the `clk_reg` trunk (DRT-0206), which ended `make
signoff`. A sign-off of the routed top before the round failed on hold
(-43.4 ps at FF on 731 endpoints), slew, 363 unbuffered ports, IR (4.62%
at `u_bank2`), 105 constant or unread ports and 55 unlisted crossings, and
passed LVS; its DRC and levels checks had not ended (runs section 2.36). The walk's
detailed route in r47 was killed once for want of memory while a side run
routed the top, so r47, 4 h 41 min over its two commands, is not the whole
`make signoff` in one command (runs section 2.33).

The top, routed against r44's closed bank and a view of r44's walk after
its tree (r48), had no global-route overflow and ended its capped detailed
route with 4 M3 spacing markers beside the grid; its router now runs to its
own end. The walk's last RTL round took the miss interval from 12.57 and
12.41 to 12.12 and 12.12 cycles a miss (specification 12.0, third attempt,
listed with its cause in plan section 4.4) and the walk's size to 53,507
synthesized cells.

In the reduced revision, the bank is routed with no marker and read SIGNOFF
FAIL at r45, with one scan input 1.9 ps short of hold at FF and three checks
that did not find the base netlist; its ECO round now repairs hold. The
reduced walk's tree repair held at -112.8 ps (r49), because the register
branch of the tree reached the fill buffer 75 ps later across the reduced
core's extra 19 um of width. On a core grown by 8.64 um instead (r50) its
repair ended at -15.6 ps in the flow's view, at 54% of the core; that run
was stopped ahead of routing. The reduced top is not built.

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
| Whole sign-off, `l2c_bank` | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, the lock included | r44 sign-off at `3a3f045` | met |
| Static IR drop, `l2c_bank` | at most 0.5% | 0.29% | r29 sign-off | met |
| Utilization, `l2c_bank` | 52% | 53.4% after routing | r29 sign-off | met |
| Setup at SS, `l2c_walk`, placed on its own | at least -59 ps (5% of the period) before freeze | -53.0 ps in the func mode (r27: -461.3 ps) | r37 | met |
| Setup at SS, `l2c_walk`, routed | WNS at least 0 | -195.5 ps under sign-off's extraction, 1,830 endpoints; -112.1 ps on 999 after the ECO round's reroute (estimated -13.0 ps) | r47 | open |
| Hold at FF, `l2c_walk`, routed | 8 ps uncertainty | +2.4 ps after the ECO round (-31.6 ps before it) | r47 sign-off | met |
| Whole sign-off, `l2c_walk` | SIGNOFF PASS | SIGNOFF FAIL, 22 checks passed; failed: slack (setup), electrical (101 pins over the slew limit in the miss table), ir, structure (since fixed in signoff/l2c_walk.toml), record | r47 sign-off at `0e26b84` | open |
| Routing, `l2c_walk` | no marker | global route with no overflow at 53.7% use; detailed route ended with no marker (18,395, 2,439, 1,718, 28, 2, 2, 0) | r47 | met before the ECO round |
| Static IR drop, `l2c_walk` | at most 0.5% | 0.76% on VDD and 0.75% on VSS at the waiter store's SRAMs (1.35% at r20) | r47 sign-off | open |
| Cells, `l2c_walk` | the specification's 38,000 (sign-off bar 57,000) | 53,507 synthesized | `a0f6d0e` | under the bar, over the plan |
| Cells, top's own | the specification's 28,000 | 17,156 synthesized | `08f58bf` | met at synthesis |
| Top's own utilization | at most 60% | 21.1% at r23's placement | r23, floorplan check | met |
| Setup at SS, `l2c`, routed on the closed partitions' views | WNS at least 0 | -11.5 ps on 5 endpoints before its ECO round | r47 | open |
| Hold at FF, `l2c`, routed | 8 ps uncertainty | -43.4 ps on 731 endpoints at FF (sign-off, before the ECO round, which stopped on DRT-0206) | r47 sign-off | open |
| Static IR drop, `l2c` | at most 2.5% from the bumps | 4.62% on VDD, 4.35% on VSS at `u_bank2` | r47 sign-off | open |
| Whole sign-off, `l2c` | SIGNOFF PASS | not ended; failed so far: slack, electrical (slew, 363 unbuffered ports), ir, structure, crossings, gatesim (miss interval runs) | r47 sign-off, base variant | open |
| Routing, `l2c` | no marker | no global-route overflow; detailed route ended with no marker before the ECO round | r47 | met before the ECO round |
| Clock budget, `l2c` (plan 9.1) | pins 200 to 260 ps, top flops 450 to 650 ps, skew 150 ps | pins 253 to 284 ps, flops 555 to 639 ps, skew 159 ps | r35 | open |
| Scan chains | at most 2,000 flops a chain | bank 4 chains of 1,600 flops (r29); walk 8 and top 7 chains set | r29 | met on the bank |
| Hit lookups per cycle | at least 0.9 | 1.000 | bench, workload | met |
| Hit latency | at most 14 cycles | 12 | bench, workload | met |
| Miss interval, leaf node address known | at most 12.0 cycles a miss | 12.12 (B1) and 12.12 (cold_rand) | bench at `736366a` | open |
| Cold walk | 47.5 cycles a miss (plan) | 75.8 | bench at `736366a`, cold_rand | open |
| Line and branch coverage, top | 90% | not counted while two runs fail; 99.46% and 99.27% with them left out | bench at `76cdbdb` | open |
| Mutants, `l2c_bank` | 26 of 30, 14 of 20 control | 93.3% and 90% with the bank's port bench; 25 of 30 and 18 of 20 by the top bench alone, which a release counts | r29 sign-off at `7472443` | met with the port bench |
| Mutants, `l2c_walk` | 26 of 30, 14 of 20 control | 24 of 30 (80% against 85%), 1 more proved equivalent by signoff | r47 sign-off, bench of `826d2d0` | open |
| Protocol models | no error | pass, with the close rows and the fetch path's slot and read-ID rules | `make model` at `b846375` | met |
| SRAM macros | 26 | 26 | every run | met |
| Outline | about 2.4 to 1, die area at most 145,700 um2 | 591.2 x 246.4 um, 2.40 to 1, 145,652 um2 | r07 onwards | met |
| Reduced revision | re-closed at the same targets | bank SIGNOFF FAIL (hold -1.9 ps at one scan input, setup +16.4 ps, frozen check passed); walk's tree repair held at -112.8 ps; top not built | r45, r49 | open |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of every level | `make handoff` written and run on the bank of r26 only | | open |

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
- `l2c_bank`: signed off (r44, repeated by r47); hold buffers 214 over the
  aim of 1,500, most on input port registers whose minimum input delay is
  0 ps.
- `l2c_walk` (r47): setup -112.1 ps at SS after its ECO round, from weak
  cells on long routed nets and 79 ps of routed skew between leaves of the
  register tree, which the ECO's estimate (-13.0 ps) did not foresee; 101
  pins over the slew limit in the miss table; IR 0.76% at the waiter
  store's SRAMs; 24 of 30 mutants; 53,507 cells against the specification's
  planned 38,000.
- `l2c` (r47): the ECO round's DRT-0206 at the `clk_reg` trunk; hold -43.4
  ps at FF on 731 endpoints before it; slew in the journal; 363 ports with
  no port buffer; IR 4.62% from the bumps at `u_bank2`; constant and unread
  ports of the top and the partitions' constant outputs at the top's
  crossings, not yet listed; flat timing and the layout checks not run.
- Reduced revision: the bank's hold miss of 1.9 ps at one scan input (r45),
  whose hold round stopped on pins without access; the walk's tree repair
  at -15.6 ps on the narrower core (r50), not routed; the top not built.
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
inputs (floorplan, pin comparison, four-state simulation). Coverage and
mutants at the top stay open (tb/pending) while two bench runs fail.

`make signoff` builds every level to GDS, runs `signoff run` at each level
(partitions first) and then `make layout-checks`: the floorplan targets, clock
skew and insertion delay, SLVT share and scan chain lengths
(scripts/layout_report.tcl), shift through every chain (scripts/scan_shift.sh)
and timing flat across the hierarchy (scripts/flat_timing.tcl).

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
