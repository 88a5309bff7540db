# Mulvane-HT host-table lookup slice

`host_lookup` is the host-table lookup of one packet pipeline of an
eight-pipeline router. It holds up to 2,048 routes in a bucketized cuckoo
hash (two tables of four ways, one 256x64 SRAM per way) and 96 more in a
flop stash, takes one lookup per cycle from the parser and gives one 32-bit
result per lookup to the action stage five cycles later. Inserts and deletes
arrive in the same request stream and are carried out by an insert and drain
engine in borrowed slots. The block is built in ASAP7 for 1.25 GHz at the SS
corner (0.63 V, 100 C), with full scan, a March C- memory BIST through the
functional SRAM ports and an 1149.1-style TAP.

![placed layout](runs/layout.png)

## Targets and measured results

Figures name the run (see `runs/runs.rst`) and the commit they come from.
Timing figures before routing are estimates from placement or clock-tree
parasitics; figures that rest on the SRAM's typical-only model are estimates
too.

| target | specification | measured | run, commit |
|---|---|---|---|
| lookup throughput | at least 1.19 G lookups/s | 96.75 lookups per 100 cycles, 1.21 G/s at 0.8 ns | bench `+test=workload`, 888907f |
| key-to-result latency | at most 8 cycles | 5 cycles, 6 with an engine slot between | bench, all runs, 888907f |
| R1 delete burst | at least 30 lookups per 100 cycles | 61.5, `req_ready` low at most 3 cycles | bench `+test=r1_burst`, 888907f |
| coverage | 90% of lines and branches | 98.7% lines, 98.2% branches | `make ci`, d5925a9 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | `make ci`, d5925a9 |
| cells | about 48,000 (ceiling 96,000) | 30,107 after synthesis at `STASH_ENTRIES` 96 | synth-96, 42d12dd |
| utilization after scan swap | 52% | 51.0% on 151 x 152 um | freeze, 8f6b13a |
| die aspect | at most 1.3 | 1.007 | freeze, 8f6b13a |
| setup at 0.8 ns, SS | no negative slack | +62.2 ps placed; -4.1 ps after the clock tree; -18.5 ps at global route after repair | freeze, freeze-cts (8f6b13a), freeze-grt-fresh (084732f) |
| hold at SS and FF | no negative slack | +17.4 ps SS, +5.0 ps FF after the clock tree | freeze-cts, 8f6b13a |
| insertion delay | at most 350 ps at SS | 357.6 ps at the latest sink (a lockup latch), 350.8 ps at the latest register, mean 316.8 ps; macro lead 50 to 64 ps at SS, 38 to 40 ps at FF (`make insertion-delay` fails) | freeze-cts, placement parasitics, 8f6b13a |
| scan chains | 16, within 2% | 16 of 548 to 549 flops, 167 lockup latches | `make chain-lengths`, d5925a9 |
| SLVT share | at most 25% | 14.1% of cells after the clock tree | `make slvt-share` on 8_cts.odb, 8f6b13a |
| static IR drop | at most 3% per rail | 2.94% VSS at bank 4 before the clock tree (estimate, SS, vectorless) | freeze, 8f6b13a |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog, one module per file |
| `tb/` | the self-checking testbench and the project's model of the SRAM macro |
| `model/`, `tests/cases/` | the request-level reference model and the test inputs it generates |
| `constraints/` | one SDC per mode (`func`, `mbist`, `shift`) |
| `flow/` | ORFS synthesis settings and the project's Tcl stages, from floorplan to GDS |
| `scripts/` | the project's own checks (scan shift, reset four-state, insertion delay, SLVT share, chain lengths) |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `doc/` | specification, interface, design review table, test pin map |
| `runs/` | the runs table, run records and the layout picture |

## Tools

The build needs Yosys (with `read_slang`), OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform (`FLOW_HOME`, default `/opt/orfs/flow`), Verilator,
Icarus Verilog, KLayout and Python 3. Sign-off is the installed `signoff`
command, which the project needs and does not contain: only its
`SIGNOFF PASS` counts as signed off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, then the flow through placement with its checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies), `signoff run --early` and the floorplan check |
| `make repair` | synthesis, floorplan, power grid, placement, scan swap and repair |
| `make signoff` | every stage from a clean build to GDS and the hand-off views, then `signoff run signoff/host_lookup.toml` and the project's own checks |

Stages are redone when the content of their inputs changes (each stage keeps
a hash of its inputs in `build/flow/*.key`). `.ci/run` installs what CI needs
and calls `make ci`.

## Status

The design is not signed off. What stands:

- Closed: the specification, interface and review table; the reference
  model and generated test cases; the full RTL (frozen at 8f6b13a); the
  testbench with twelve runs, coverage and mutants passing in CI; the three
  mode constraints; the flow through placement with its checks, which CI
  runs; scan swap and stitching with the test pin map
  (`doc/test_pins.rst`); and the project's own checks (scan shift
  simulation, four-state reset simulation, insertion delay, SLVT share,
  chain lengths, floorplan), each shown failing on a planted fault.
- Open: routing. With clock nets on M4 to M7 and a 0.10 layer adjustment,
  global routing of the clock-tree database ends with no overflow, and
  after repair and a fresh global route setup reads -18.5 ps (TNS -35.5 ps)
  and hold +2.1 ps on global-route parasitics (commit 084732f). Detailed
  routing of that database ended its first pass with 72,614 violations
  after 45 minutes and has no finished result, so
  antenna repair, fill, GDS, the hand-off views and a whole `make signoff`
  have not run, and the layout, decks, power, IR and timing checks of
  `signoff` have no result.
- Open: insertion delay. On the clock-tree database with placement
  parasitics `make insertion-delay` reads 357.6 ps at SS, 7.6 ps over the
  limit, at a lockup latch and at the result register in the east.
- Open: the static IR margin. Before the tree the worst node away from the
  port buffers reads 2.94% on VSS, at bank 4 in the south-west corner, 40 um
  from the nearest VSS bump. Sign-off `ir` on the routed design decides it.
- Open items are listed in `signoff/pending` with their figures.
