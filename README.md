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

Figures come from the fourth full `make signoff` (run pass4-signoff in
`runs/runs.rst`), whose database was built at commit d977b10 with 8 threads
and signed off on the tree of commit 6f7e035, unless another run is named.
Figures that rest on the SRAM's typical-only model are estimates.

| target | specification | measured | run |
|---|---|---|---|
| lookup throughput | at least 1.19 G lookups/s | 1.209 G/s (96.75 lookups per 100 cycles at 0.8 ns) | sign-off bench |
| key-to-result latency | at most 8 cycles | 6 cycles (5 without an engine slot) | sign-off bench |
| R1 delete burst | at least 30 lookups per 100 cycles | 61.5, `req_ready` low at most 3 cycles | sign-off bench |
| coverage | 90% of lines and branches | 99.2% lines, 98.8% branches | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20; the four survivors proved equivalent in operation | sign-off mutants (`--only lock,design,bench,coverage,mutants` on commit 48703d4), `make mutant-proofs` |
| cells | about 30,000 (ceiling 60,000) | 29,304 after synthesis at `STASH_ENTRIES` 96 | sign-off size |
| die area | at most 22,952 um2 | 22,952 um2 (151 x 152 um) | sign-off goals |
| utilization after scan swap | 52% | 51.5% on 151 x 152 um (57% routed) | `make check-floorplan` |
| die aspect | at most 1.3 | 1.007 | sign-off goals |
| setup at 0.8 ns | no negative slack | +8.3 ps at SS in func and mbist, +164 ps TT, +214 ps FF; shift +437 ps at SS | sign-off slack |
| hold at SS and FF | no negative slack | +17.9 ps SS, +8.05 ps FF, every mode | sign-off slack |
| insertion delay | at most 350 ps at SS | 318.6 ps at the latest sink, mean 292.0 ps; macro lead 49.8 to 72.9 ps at SS, 44.1 to 53.1 ps at FF | `make insertion-delay` |
| clock-pin slew | at most 60 ps | 57.6 ps at TT | sign-off clocks |
| data slew | at most 320 ps | **not met**: 393.2 ps at SS at 4 pins, 336.0 ps at FF at 8 pins (stash broadcast nets); TT met | sign-off electrical |
| scan chains | 16, within 2% | 16 of 552 to 553 flops, 168 lockup latches; shift simulation passes | `make chain-lengths`, `make scan-sim` |
| SLVT share | at most 25% | 18.6% of cells | `make slvt-share` |
| static IR drop | at most 3% per rail | 0.72% VDD, 0.80% VSS at 38.7 mW on the workload (TT) | sign-off ir |
| DRC, LVS, routing | clean | 0 judged DRC markers (deck on 52 of 256 windows, as the command chooses), LVS passes, 0 opens and 0 router violations | sign-off drc, lvs, routing |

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
| `make mutant-proofs` | proofs that the mutants no testbench run can catch change nothing at the ports in operation |
| `make signoff` | every stage from a clean build to GDS and the hand-off views, then `signoff run signoff/host_lookup.toml` and the project's own checks |

Stages are redone when the content of their inputs changes (each stage keeps
a hash of its inputs in `build/flow/*.key`). `.ci/run` installs what CI needs
and calls `make ci`.

## Status

The design is not signed off. The fourth full `make signoff` (database of
commit d977b10) gave `SIGNOFF FAIL` on one class, data slew, which stands in
`signoff/pending` after three attempts (`runs/closure_slew.rst`): 4 pins at SS
up to 393.2 ps and 8 at FF up to 336.0 ps, at far loads of the broadcast nets
across the stash, against 320 ps. The slack check failed only on the pending
row for setup and hold, which that run closed and which has been removed
since. Every other check passed, and so did the project's scripts
(insertion delay, SLVT share, four-state reset simulation, scan shift
simulation, chain lengths, floorplan, test pin map, timing model and mutant
proofs). A dependency of the last scripts re-synthesized from the later RTL
of 1a1dd15 during that run, so the scan shift simulation, chain lengths,
pin map, timing model and mutant proofs were run again by hand on the same
final database (commands in `flow/scan.mk` and `flow/handoff.mk`), and the
floorplan check and the netlist reset simulation ran on the stages of that
later RTL, whose netlist is unchanged.

Setup at SS was closed by a register at the end of the stash's drain read
mux (commit 2c92cde, `runs/rtl_change_drain_read.rst`) and a post-route ECO
stage of threshold-voltage swaps and hold buffers (`make eco`,
`runs/closure_setup.rst`, `runs/closure_hold.rst`), and the insertion delay
by an SLVT clock tree (`runs/closure_insertion.rst`).

The RTL was frozen at 8f6b13a with the outline of 151 x 152 um (22,952 um2)
and has changed three times since: for the second design review (8cf2a78),
for the drain read register (2c92cde) and for a simulation-only check in the
insert engine (1a1dd15, no netlist change). The design has one level, so its
sign-off timing is the flat timing. The hand-off views, their checks and
what the integrating team needs are in `doc/integration.rst`.
