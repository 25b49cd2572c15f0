# L2C map translator

`l2c` is the logical-to-chunk map translator of a deduplicating all-flash array
controller. It turns host logical block numbers into chunk extents by walking a
four-level radix map held in controller DRAM, caches the leaf lines of that map
in four banks, and writes every map update through to DRAM with a dirty-page
journal. It is built in ASAP7 at 850 MHz as a top level with two hardened
partitions: `l2c_bank` (the cache bank, placed four times) and `l2c_walk` (the
walk engine), with 26 SRAM macros in all.

![Cache bank after routing](doc/images/l2c_bank_routed.png)

The picture shows the cache bank after detailed routing (run r21, drawn by
scripts/layout_picture.py): the five SRAMs along the north edge with their
pin edges facing east into the escape channels, and the logic below them.

## Status

The design is **not signed off**. The build folder of the earlier runs was
lost with its machine, and every level was built again from an empty build
folder at the commits named in runs/README.rst (runs r21 to r23). The bank
was routed with no marker and went through a whole `signoff run` in both
modes (r21): 23 checks pass, among them LVS, DRC, routing, IR, equivalence
and gate-level simulation, and setup (-23.7 ps on two endpoints), mutants
and the RTL next-state check stay open. The walk's detailed route was
stopped in its second pass for time (r22), so the walk has no GDS in this
build, and its figures below come from r20, whose build folder is lost. The
top went through its first detailed route and final report (r23): 399
router markers, setup -52.8 ps and hold -22.7 ps in the flow's report. It
has no GDS, because its merge needs the walk's, and no `signoff run`.
The RTL is not frozen: review finding P4 (a line left pending after its walk
has closed it) is an open RTL fault, found by the bench run `reopen`.

Figures come from the runs in runs/README.rst at the commits named there; the
bench figures from `signoff run signoff/l2c.toml --only lock,design,bench,coverage`
in the CI dry run at commit `a1b5fcb`, which exited 0, and the mutant figures
from `signoff run --only bench,coverage,mutants` at the bench of commit
`b2653f4`.

The table below gives each target of the specification against the figure
measured so far.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Setup at SS, `l2c_bank`, routed, func mode | WNS at least 0 | -23.7 ps on 2 of 13,449 endpoints, -0.05 ns | r21 sign-off | open |
| Hold at FF, `l2c_bank` | 8 ps uncertainty | +4.0 ps | r21 sign-off | met |
| LVS, DRC, IR, equivalence, gate simulation, `l2c_bank` | sign-off | pass | r21 sign-off | met |
| Routing, `l2c_bank` | no marker | 0 markers after 7 passes | r21 | met |
| Setup at SS, `l2c_walk`, routed, func mode | WNS at least 0 | -25.6 ps, 63 of 25,789 endpoints (sign-off) | r20 | open |
| Routing, `l2c_walk` | no marker | 155 markers after 4 passes (cap) | r20 | open |
| Logic cells, `l2c_walk` | at most 57,000 | 62,503 | r20 sign-off | open |
| Static IR drop, `l2c_walk` | 0.5% | VDD 1.35%, VSS 1.17% | r20 sign-off | open |
| Setup at SS, `l2c`, routed | WNS at least 0 | -52.8 ps, -0.27 ns (flow's final report) | r23 | open |
| Hold at FF, `l2c`, routed | 8 ps uncertainty | -22.7 ps at a journal SRAM (flow's final report) | r23 | open |
| Global routing, `l2c` | no overflow | 162 tracks over, at the banks' corners | r23 | open |
| Routing, `l2c` | no marker | 399 markers after 5 passes (cap) | r23 | open |
| Hit lookups per cycle | at least 0.9 | 1.000 | CI bench, workload | met |
| Hit latency | at most 14 cycles | 12 | CI bench, workload | met |
| Miss rate, leaf node address known | one miss per 12 cycles (11.9 a fetch) | 17.5 to 18.6 cycles a fetch | CI bench, review (B1) and cold_rand | open |
| Line and branch coverage, top | 90% | not counted while runs fail | CI bench | open |
| Line and branch coverage, `l2c_walk` | 90% | 100% and 99.5% | mutant run at `b2653f4` | met |
| Mutants, `l2c_walk` | 85% of all, 70% of control | 26 of 30, 15 of 20 | mutant run at `b2653f4` | met |
| Mutants, `l2c_bank` | 85% of all, 70% of control | 23 of 30, 17 of 20 | mutant run at `b2653f4` | open |
| SRAM macros | 26 | 26 | every run | met |
| Outline | about 2.4 to 1 | 591.2 x 246.4 um, 2.40 to 1 | r07 onwards | met |
| Reduced revision | re-closed at the same targets | not built | | open |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table
(doc/design_review.rst), the two Murphi models (`make model`, both pass), the
RTL of every unit, the early constraint check of every level, the floorplan
and four-state checks with their failing cases, and the walk's coverage and
mutant bars. The flow takes every level through the clock tree, routing and
GDS, writes partition views one corner a session (ideal clocks before the
tree), and has an ECO stage on the routed database (`make eco-LEVEL`,
flow/lib/eco.tcl) that has been run to GDS only on the kit's small `gcd`
design. The bank routes with no marker (r21).

Open, each with its figure (the rows of tb/pending hold the sign-off misses):

- `l2c_bank`: setup misses by 23.7 ps on two endpoints from the forwarding
  chain into the fill stage's clock gate enable and the read-modify-write
  merge (r21 sign-off). The ECO round read +3.4 ps after its repair, but its
  route has not ended within the session. The `rtl` check finds 377
  registers whose next state differs, because the flow's synthesis keeps
  the pending table's unpacked arrays as one wide word.
  23 of 30 mutants are caught; the seven survivors are described in
  tb/pending.
- `l2c_walk`: at r20 it missed setup by 25.6 ps, left 155 router markers
  after the pass cap (16 shorts in LVS), had 62,503 logic cells against
  57,000 and a static drop of 1.35% against 0.5%. Its SRAM grid has since
  lost its halo, and the rebuild of r22 routes with repair after global
  routing left to the ECO stage.
- `l2c`: the first detailed route of the top (r23) left 399 markers, most
  at the banks' corners beside the spine where global routing overflows by
  162 tracks; the flow's final report reads setup -52.8 ps (east link into
  the merge) and hold -22.7 ps (a journal SRAM's data pins). Hold repair
  after the tree added 10,202 buffers, most of them on scan shift paths. It
  has no GDS while the walk has none, and no `signoff run`.
- Review finding P4: the bench run `reopen` fails, because a line stays
  pending after its walk has closed it. The fix needs the message model's
  marker and close rules first, and then new bank and walk layouts.
- Bench runs review (case B1) and cold_rand fail on the miss rate: 17.5 and
  18.6 cycles a fetch against 11.9. Coverage at the top is counted only once
  every run passes.
- The walk and the top are over their cell estimates, so the scan chains of
  the walk and the top exceed 2,000 flops with the ports that the plan gives.
- Flat timing across the hierarchy, the top's IR drop from the bumps, the
  reduced revision, `make signoff` from a clean checkout in one command, and
  RTL freeze.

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
inputs. Coverage at the top stays open (tb/pending) while three bench runs fail.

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
