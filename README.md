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

![routed layout](runs/layout.png)

## Targets and measured results

Figures come from the second full `make signoff` (run pass2 in `runs/runs.rst`, commit
210d729, 8 threads) unless another run is named. Figures that rest on the SRAM's
typical-only model are estimates.

| target | specification | measured | run |
|---|---|---|---|
| lookup throughput | at least 1.19 G lookups/s | 1.209 G/s (96.75 lookups per 100 cycles at 0.8 ns) | sign-off bench |
| key-to-result latency | at most 8 cycles | 6 cycles (5 without an engine slot) | sign-off bench |
| R1 delete burst | at least 30 lookups per 100 cycles | 61.5, `req_ready` low at most 3 cycles | sign-off bench |
| coverage | 90% of lines and branches | 99.2% lines, 98.8% branches | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | `signoff --only mutants`, f92dccf |
| cells | about 30,000 (ceiling 60,000) | 29,080 after synthesis at `STASH_ENTRIES` 96 | sign-off size |
| utilization after scan swap | 52% | 51.4% on 151 x 152 um (54.9% routed) | `make check-floorplan` |
| die aspect | at most 1.3 | 1.007 | sign-off goals |
| setup at 0.8 ns | no negative slack | -26.8 ps at SS in func and mbist (31 endpoints, TNS -0.337 ns); +149 ps TT, +218 ps FF; shift +400 ps at SS | sign-off slack |
| hold at SS and FF | no negative slack | +18.4 ps SS, -0.4 ps FF (2 endpoints) in every mode | sign-off slack |
| insertion delay | at most 350 ps at SS | 357.0 ps at the latest sink, mean 319.5 ps; macro lead 47.6 to 67.2 ps at SS, 37.2 to 42.5 ps at FF | `make insertion-delay` |
| clock-pin slew | at most 60 ps | met at every corner | sign-off clocks |
| data slew | at most 320 ps | 348.8 ps at SS at 29 pins (stash clock-gate enables, scan enable) | sign-off electrical |
| scan chains | 16, within 2% | 16 of 548 to 549 flops, 166 lockup latches; shift simulation passes | `make chain-lengths`, `make scan-sim` |
| SLVT share | at most 25% | 12.8% of cells | `make slvt-share` |
| static IR drop | at most 3% per rail | 0.66% VDD, 0.78% VSS at 37.0 mW on the workload (TT) | sign-off ir |
| DRC, LVS, antennas | clean | 0 judged DRC markers (deck on 52 of 256 windows), LVS and antennas pass | sign-off drc, lvs, antenna |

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
| `make eco` | the post-route ECO on the routed database: extraction, threshold-voltage swaps in func and shift, hold buffers for what is left |
| `make handoff` | GDS, abstract, final netlist, SPEF for the slow and fast corners, Liberty models at SS and FF, one SDC per mode and the test pin map, into `build/flow` |
| `make check-model` | the timing models and abstract in a small parent against flat timing at SS and FF |
| `make signoff` | every stage from a clean build to GDS and the hand-off views, then `signoff run signoff/host_lookup.toml` and the project's own checks |

Stages are redone when the content of their inputs changes (each stage keeps
a hash of its inputs in `build/flow/*.key`). `.ci/run` installs what CI needs
and calls `make ci`.

## Status

The design is not signed off. The second full `make signoff` (commit 210d729)
gave `SIGNOFF FAIL` with these misses, each listed in `signoff/pending`:

- setup -26.8 ps at SS in func and mbist and hold -0.4 ps at FF, on stash
  paths whose extracted loads exceed what repair estimates;
- data slew up to 348.8 ps at 29 pins against 320 ps;
- insertion delay 357.0 ps against 350 ps (`make insertion-delay`).

Every other check of `signoff` passed, including routing, DRC, LVS, IR drop,
power, equivalence, gate-level simulation and crossings, and so did the
project's scan shift simulation, four-state reset simulation, chain lengths,
SLVT share and floorplan check. A threshold-voltage ECO on the routed
database reaches +0.37 ps of setup but loses the wires of the swapped cells,
so it is not in the flow (`runs/second_pass.rst`).

The RTL was frozen at 8f6b13a with the outline of 151 x 152 um (22,952 um2)
and changed once since, for the second design review (commit 8cf2a78,
`runs/rtl_change_second_review.rst`). The design has one level, so its
sign-off timing is the flat timing. The sign-off command's DRC deck ran on
52 of the die's 256 windows, as the command chooses them.
