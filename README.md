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

Figures come from release 1.2, which is commit 6295497 with the database of
run rel-1.2-e, unless another run is named. That run was one `make signoff`
from a clean checkout of 6295497 with an empty `build/` and 8 threads
(*Runs*, and the record *Release 1.2*). Its final database is byte for
byte that of run rel-1.2-d, and its sign-off figures are the same. Release
1.1's figures stand beside them. Figures that rest on the SRAM's typical-only model are estimates.

| target | specification | measured, release 1.2 | release 1.1 | run |
|---|---|---|---|---|
| lookup throughput | at least 1.19 G lookups/s | 1.209 G/s (96.75 lookups per 100 cycles at 0.8 ns) | same | sign-off bench |
| key-to-result latency | at most 8 cycles | 6 cycles (5 without an engine slot) | same | sign-off bench |
| R1 delete burst | at least 30 lookups per 100 cycles | 61.5, `req_ready` low at most 3 cycles | same | sign-off bench |
| coverage | 90% of lines and branches | 99.2% lines, 98.8% branches | same | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20; the four survivors proved equivalent in operation | same | sign-off mutants, `make mutant-proofs` |
| cells | about 30,000 (ceiling 60,000) | 30,207 after synthesis at `STASH_ENTRIES` 96, of which 1,075 are spare cells; 35,957 placed | 29,238; 34,550 placed | sign-off size |
| spare cells | every cell within 15 um of a group, control registers within 5 um of spare gates | 67 groups (65 on `core_clk`, 2 on the TAP's clock) and 45 logic clusters, 1,657 cells, 200.3 um2; reach 14.28 um, control registers 3.19 to 3.73 um | none | `make spare-cells` |
| die area | at most 22,952 um2 | 22,952 um2 (151 x 152 um) | same | sign-off goals |
| utilization after scan swap | 52% | 52.3% on 151 x 152 um | 51.5% | `make check-floorplan` |
| die aspect | at most 1.3 | 1.007 | same | sign-off goals |
| power outside the macros | at most 17.16 mW in the full-rate window (0.85 of 1.0) | 16.414 mW in the window (-0.4%); 8.594 mW over the whole `test=workload` run (-0.1%) | 16.487 mW; 8.604 mW | sign-off power and goals; study run rel-1.2-whole |
| setup at 0.8 ns | 1.2: at least +10 ps at SS in func and mbist | +15.6 ps at SS in func and mbist, +185 ps TT, +239 ps FF; shift +396 ps at SS | +5.0 ps SS, +149 ps TT, +214 ps FF; shift +445 ps | sign-off slack and goals |
| hold at SS and FF | no negative slack | +6.35 ps SS, +5.37 ps FF (both in shift, from `scan_in[3]` and `scan_in[2]`), every mode | +17.6 ps SS, +5.90 ps FF | sign-off slack |
| insertion delay | at most 350 ps at SS | 330.7 ps at the latest sink, mean 288.6 ps; macro lead 52.2 to 69.5 ps at SS, 40.9 to 44.9 ps at FF | 320.8 ps; 51.9 to 61.5 and 38.9 to 45.8 ps | `make insertion-delay` |
| mean register latency | within 5 ps of 1.0's | `core_clk` 266.6, 207.6, 176.2 ps at SS, TT, FF; `tck` 226.3, 158.0, 121.0 ps | 267.3, 208.0, 176.4; 227.3, 162.1, 127.5 ps | `make latency-match` |
| clock-pin slew | at most 60 ps | 44.36 ps at TT | 55.81 ps | sign-off clocks |
| data slew | at most 320 ps | 292.1 ps at SS, 299.0 ps at FF, every mode | 285.2, 286.7 ps | sign-off electrical |
| scan chains | 16, within 2% | 16 of 560 to 561 flops, 235 lockup latches; shift simulation passes | 552 to 553, 168 | `make chain-lengths`, `make scan-sim` |
| SLVT share | at most 25% | 17.39% of cells | 19.04% | `make slvt-share` |
| static IR drop | at most 3% per rail | 1.00% VDD, 1.00% VSS at 44.63 mW in the full-rate window (TT) | 0.97%, 1.00% at 44.74 mW | sign-off ir |
| DRC, LVS, routing | clean | 0 judged DRC markers (deck on 52 of 256 windows, as the command chooses), LVS passes, 0 opens and 0 router violations | same | sign-off drc, lvs, routing |

The power goal, the setup goal and the latency bound are the releases' own
bars, set in `signoff/host_lookup.toml` and `make latency-match`; the other
bars are the specification's. Release 1.2's spare cells are counted apart
from the function's 29,132 cells after synthesis.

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
| `make eco` | the post-route ECO on the routed database: extraction, buffers on the nets whose slew comes near the limit (routed incrementally), a second extraction, threshold-voltage swaps in func and shift, hold buffers for what is left |
| `make handoff` | GDS, abstract, final netlist, SPEF for the slow and fast corners, Liberty models at SS and FF, one SDC per mode and the test pin map, into `build/flow` |
| `make check-model` | the timing models and abstract in a small parent against flat timing at SS and FF |
| `make mutant-proofs` | proofs that the mutants no testbench run can catch change nothing at the ports in operation |
| `make power-window` | the RTL testbench with a bound probe; fails unless cycles 200 and 3400 of the full-rate loop of `test=workload` fall at the `[power]` window of the sign-off configuration |
| `make latency-match` | the mean register latency of every clock, mode and corner in sign-off's report against release 1.0's (`scripts/latency_reference.tsv`); fails beyond 5 ps |
| `make power-estimate` | power at TT by class of any stage's database on a sign-off run's activity, for judging a tree before routing |
| `make pictures` | three pictures of the final database: cells by top-level unit, the clock network by level, and the spare cells over the units |
| `make spare-cells` | the spare fabric on the final database (every group and cluster complete, tied, unloaded, on the chains, fixed, within its reach) and the control registers' setup slack at SS against one spare stage, on sign-off's parasitics |
| `make spare-fixes` | the specification's four worked spare fixes applied in memory to the final database and timed in func and shift at SS |
| `make signoff` | every stage from a clean build to GDS and the hand-off views, then `signoff run signoff/host_lookup.toml` and the project's own checks |

Stages are redone when the content of their inputs changes (each stage keeps
a hash of its inputs in `build/flow/*.key`). `.ci/run` installs what CI needs
and calls `make ci`.

## Status

Release 1.2 (commit 6295497) is the current release. It puts a spare-cell
fabric into the base layers, so that a functional fix found later can be made
in the metal layers alone, takes setup at SS back to +15.6 ps, holds `tdo`
and `tdo_en` at 0 while `trst_n` is low, and keeps every sign-off result of
release 1.1 (record *Spare fabric* for the work, *Release 1.2* for the
release runs).

| release | commit | database | verdict |
|---|---|---|---|
| 1.2 | 6295497 | run rel-1.2-e: `make signoff` from a clean checkout of 6295497, empty `build/`, 8 threads, 3 h 37 min, `make signoff: every check passed` | `--release` gave `SIGNOFF PASS` at 6295497 |
| 1.1 | 5bd4e35 | run rel-1.1: `make signoff` from a clean checkout of 1bff6d5, empty `build/`, 8 threads, 4 h 49 min, `make signoff: every check passed` | `--release` gave `SIGNOFF PASS` at 5bd4e35 |
| 1.0 | 38da467 | run rel-1.0: `make signoff` from a clean checkout of cf04719 | `--release` gave `SIGNOFF PASS` at 38da467; a clean `make signoff` of 07157e6 (documents only beyond 38da467) gave the same figures to the last digit |

A released design rebuilds from its own commit: check out 6295497 for
release 1.2, 5bd4e35 for release 1.1 and 38da467 for release 1.0. Commits
after 6295497 change documents, run records and the record scripts
`scripts/compare_reports.py` and `scripts/power_classes.py` only, none of
them an input of a flow stage, so a build of main is release 1.2.

What release 1.2 changed:

* Spare cells (specification, Spare cells): 67 groups from the RTL
  (`spare_group`, 16 cells each: two `SDFHx1` behind their own clock gate,
  ten x1 gates and a buffer, a tie-low and a tie-high cell), 65 on a lattice
  that keeps every standard cell within 15 um of a group and 2 on the TAP's
  clock beside the TAP, a root clock gate for the 65 core groups
  (`spare_clock`), and 45 logic clusters made by the flow beside the control
  registers of the engine, the front end's decode, the result stage and the
  TAP, which keep them within 5 um of spare gates. The spares are placed and
  fixed before global placement, sit on the 16 chains behind lockup latches,
  and take 5 uW in the full-rate window, because their gates are shut in
  operation. `make spare-cells` and `make spare-fixes`, part of `make
  signoff`, check the fabric and four worked fixes on the final database.
* Setup: the drain pointer's clock branch and its gate's leaf keep the tree
  builder's cells, the ECO takes setup to 15 ps, the control registers' data
  pins to one spare stage (54.0 ps) and 4 ps more, and the request inputs to
  40 ps. The worst path, the stash's drain read, reads +15.6 ps at SS
  against +5.0 ps in 1.1.
* TAP: `tdo` and `tdo_en` come from falling-edge flops gated by the `trst_n`
  pin, so a parked TAP (`trst_n` low, `tck` stopped) drives neither
  (*Host-table lookup slice: interface*, Ports). `make reset-sim` runs that
  case from power-up on the RTL and the synthesis netlist.
* The ECO runs its slew session a second time after the hold buffers, on a
  fresh extraction, and buffers a hold miss at an output port between its
  driver and the port. The pad unhook code is one procedure
  (`flow/clock_pads.tcl`), and a route restart after DRT-1231 reuses the
  latency trims of the first attempt.

Open on main (`signoff/pending` is empty):

* The mean register latency of `core_clk` at SS is +3.3 ps from release
  1.0's in `func` and `mbist` and +3.1 ps in `shift`. Release 1.2 aimed at
  3 ps and misses that aim by 0.3 ps; the bound of 5 ps holds.
* The TAP registers' mean sits 36 ps behind the core mean at the clock-tree
  stage (309.3 against 273.4 ps in rel-1.2-c); the shift timing and the
  latency match pass with it (record *Spare fabric*).
* Spare gates carry `scan_en` on ENA and the tie on SE, the other way round
  from the design's own gates, because timing analysis takes a gate with a
  constant ENA as shut (record *Spare fabric*).
* The ECO's slew and buffer sessions each restart once on DRT-1231 in
  release 1.2's run, and routing's repair adds 515 hold buffers.
* RTL clock gating for registers that load on every cycle without need was
  tried for 1.1 and held back (record *Power recovery*).

CI (`.ci/run`, empty `HOME`, 3 threads) passed on 5b24f6b in 1,078 s, on
3453cfc in 886 s beside the release run's checks and `--release`, and on the release 1.2 work at
98e0474, c3e9267 and 75101f3 in 1,141, 923 and 944 s. On the machine before
this one it passed on 5bd4e35 (release 1.1) in 1,662 s and on cf04719
(release 1.0's run commit) in 1,332 s. A clone outside the project's folder
has no locked files to compare, so its lock check is N/A; the lock check
passes in place.

The RTL was frozen at 8f6b13a with the outline of 151 x 152 um (22,952 um2)
and has changed four times since: for the second design review (8cf2a78),
for the drain read register (2c92cde), for a simulation-only check in the
insert engine (1a1dd15, no netlist change) and for the TAP's outputs while
`trst_n` is low (75101f3). Release 1.2 adds the spare groups
(`rtl/spare_group.sv`, instanced as `g_spare` and `g_spare_tap`) and their
root gate (`rtl/spare_clock.sv`, `u_spare_clock`), which serve no function
until a fix; the locked release 1.0 bench passes on it with the spare module
left out of coverage. The design has one level, so its sign-off timing is
the flat timing.

## Hand-off views

`make handoff` (part of `make signoff`) builds these into `build/flow`. None
is committed. How each was made and checked is in `doc/integration.rst`.

| view | file | made by |
|---|---|---|
| layout | `final.gds` | `flow/gds.py` from `final.def` with the kit's cell GDS |
| abstract | `host_lookup.lef` | `flow/views.tcl`, checked by `scripts/check_abstract.tcl` |
| netlist | `final.v` | `flow/finish.tcl` |
| parasitics | `host_lookup_slow.spef`, `host_lookup_fast.spef` | extraction of the final database (one deck, so both carry the same RC) |
| timing models | `host_lookup_slow.lib`, `host_lookup_fast.lib` | `flow/views.tcl`, func mode, each corner in a session of its own; checked by `make check-model` |
| constraints | `host_lookup_func.sdc`, `host_lookup_mbist.sdc`, `host_lookup_shift.sdc` | `flow/views.tcl` |
| test pin map | `test_pins.rst`, committed as `doc/test_pins.rst` | `scripts/scan_pinmap.py`; `make check-test-pins` compares the two |
