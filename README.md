# L2C map translator

`l2c` is the logical-to-chunk map translator of a deduplicating all-flash array
controller. It turns host logical block numbers into chunk extents by walking a
four-level radix map held in controller DRAM, caches the leaf lines of that map
in four banks, and writes every map update through to DRAM with a dirty-page
journal. It is built in ASAP7 at 850 MHz as a top level with two hardened
partitions: `l2c_bank` (the cache bank, placed four times) and `l2c_walk` (the
walk engine), with 26 SRAM macros in all.

![Cache bank after routing](doc/images/l2c_bank_routed.png)

The picture shows the cache bank after detailed routing (run r17, drawn by
scripts/layout_picture.py): the five SRAMs along the north edge with their
pin edges facing east into the escape channels, and the logic below them.

## Status

The design is **not signed off**. This pass took the design from placement
towards GDS. The bank reached GDS and a whole `signoff run` in both modes
(run r17), which ends SIGNOFF OPEN: 23 checks pass, among them LVS, DRC,
routing, IR and equivalence, and five stay open (tb/pending). The walk's detailed route was stopped unfinished (r16), and the
top's global route still overflowed the spine by about 3,900 tracks after 15
of its overflow iterations (r15), so neither has a GDS, and neither went
through `signoff run`. The RTL is not frozen.

Figures come from the runs in runs/README.rst at the commits named there; the
bench figures from `signoff run signoff/l2c.toml --only lock,design,bench,coverage`
in the CI dry run at commit `8e6bb5c`, which exited 0.

The table below gives each target of the specification against the figure
measured so far.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Setup at SS, `l2c_bank`, routed, func mode | WNS at least 0 | -26.5 ps, 22 of 13,309 endpoints, -0.21 ns in all | r17 sign-off | open |
| Hold at FF, `l2c_bank`, routed | 8 ps uncertainty | met | r17 sign-off | met |
| LVS, equivalence, grid, crossings, clocks, constraints, `l2c_bank` | sign-off | pass | r17 sign-off | met |
| Setup at SS after placement, `l2c_walk` | WNS no worse than -59 ps | -40.2 ps; +0.18 ps after the tree | r08, r16 | met at placement |
| Routing, `l2c_walk` | no marker | 4,422 markers when stopped in pass 3 | r16 | open |
| Setup and hold, `l2c`, after the tree, func mode | 0 | setup -74 ps (scan_in into the banks), hold -85 ps (req_data into the west ingress) | r15 | open |
| Global routing, `l2c` | no overflow | about 3,900 tracks over in the spine after 15 overflow iterations | r15 | open |
| Hit lookups per cycle | at least 0.9 | 1.000 | CI bench, workload | met |
| Hit latency | at most 14 cycles | 12 | CI bench, workload | met |
| Miss rate, leaf node address known | one miss per 12 cycles (11.9 a fetch) | 17.5 to 18.6 cycles a fetch | CI bench, review (B1) and cold_rand | open |
| Line and branch coverage | 90% | not counted while two runs fail; 99.8% and 99.3% over the other eight | CI bench; copy at 831f17d | open |
| Placed cells | about 113,000 | 4 x 31,434 + 70,195 + 39,253 = 195,184 at placement | r05, r07, r08 | open |
| SRAM macros | 26 | 26 | r05 to r15 | met |
| Utilization, partition A | 52% | 51.4% placed, 54.6% routed | r05, r17 | open after routing |
| Utilization, partition B | 50% | 51.5% placed | r06 | met at placement |
| Outline | about 2.4 to 1 | 591.2 x 246.4 um, 2.40 to 1 | r07 | met |
| Scan chains | 25, at most 2,000 flops each | bank 4 x 1,583 (shift simulated on the routed netlist); walk 4 x 3,168; top 4 x 2,357 and 84 | r17, placed netlists | open |
| SLVT share | at most 35% of cells | bank 16.4% routed; top 27.2% placed | r17 layout report; placed top | met where measured |
| Static IR drop | 2.5% top, 0.5% each partition | bank 0.29%; walk and top not run | r17 sign-off | met for the bank |
| DRC | sign-off | bank clean (DRC, LVS, router markers); walk and top have no GDS | r17 sign-off | met for the bank |
| Reduced revision | re-closed at the same targets | not built | | open |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table
(doc/design_review.rst), the two Murphi models (`make model`, both pass), the
RTL of every unit, eight of the ten bench runs, the early constraint check of
every level, and the floorplan and four-state checks with their failing cases.
The flow now runs every level through the clock tree, routing and GDS:
SRAM clock pins hang on a leaf each after the tree, clock gates move to the
tree net that levels their registers (flow/lib/balance_gates.tcl), macros and
partitions stand on their track phase, and partition views are written one
corner a session without a port driver (flow/lib/views.tcl). The bank is
routed with no marker and went through a whole `signoff run` in both modes
(r17). The own layout scripts exist and were seen to fail on their bad inputs:
scan shift through every chain, the layout report, flat timing, and the bump
feed points of the top (signoff/l2c_power.toml, written by
scripts/power_sources.tcl).

Open, each with its figure:

- `l2c_bank` sign-off (r17): setup in the func mode at SS misses by 26.5 ps
  on 22 endpoints, from the fill ports; `scan_out[0]` and `scan_out[1]` leave
  from a flop with no port buffer, because the chains are stitched after the
  flow buffers the ports; its cells fill 54.6% of the core after routing
  against the 50 to 54% band.Gate simulation from random starts sees a core
  port away from its reset value in reset; the bank's bench entry runs only
  the workload and catches 11 of 30 mutants; the `rtl` check finds 402
  registers whose netlist next state differs from the RTL's. These two are
  not yet read. All five are rows of tb/pending.
- `l2c_walk`: detailed routing was stopped with 4,422 markers in its fourth
  pass (r16). Its standard cells fill 51% of the area that its SRAMs leave,
  against 32% in the bank, and it needs fewer cells or a larger core. It has
  no GDS and no `signoff run`.
- `l2c`: global routing overflows by about 3,900 tracks in the 12 um spine and
  at the heads of the channels beside the walk (r15), and a route that goes on
  through the overflow did not end within the session, so the top has no GDS
  and no `signoff run`. Its tree, timed in the func mode, leaves setup -74 ps
  on `scan_in` into the banks and hold -85 ps on `req_data` into the west
  ingress.
- Bench runs review (case B1) and cold_rand fail on the miss rate
  (tb/pending): 17.5 and 18.6 cycles a fetch against 11.9. A trial of the walk
  (review case P2) measured 15.5 and 14.8, and a burst of 64 fetches cannot go
  below 13.9 with 32 entries, so the figure needs more fetches in flight.
  Mutants cannot be counted, and coverage is counted only outside sign-off,
  until both pass.
- The walk (about 73,000 cells) and the top (about 44,000 with repair) are
  far over their estimates, so the scan chains of the walk (4 x 3,168) and
  the top (4 x 2,357) exceed 2,000 flops with the ports that the plan gives.
- Flat timing across the hierarchy, the top's IR drop from the bumps, the
  reduced revision, `make signoff` from a clean checkout, and RTL freeze.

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
inputs. Coverage stays open (tb/pending) while two bench runs fail.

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
| scripts/ | own checks: floorplan, scan shift, layout report, flat timing, four-state simulation, bump points, layout picture |
| tests/ | inputs of the own checks (tests/cases) and their helpers |
| doc/ | specification, interface, design review, protocol models, integration notes |
| runs/ | table of runs and a record of each run that decided something |
