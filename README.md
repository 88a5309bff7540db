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

Figures come from release 1.1, which is commit 5bd4e35 with the database of
run rel-1.1, unless another run is named. That run was one `make signoff`
from a clean checkout of commit 1bff6d5 with an empty `build/` and 8 threads
(*Runs*, and the record *Release 1.1*). Release 1.0's figures stand beside
them where 1.1 changed them. Figures that rest on the SRAM's typical-only
model are estimates.

| target | specification | measured, release 1.1 | release 1.0 | run |
|---|---|---|---|---|
| lookup throughput | at least 1.19 G lookups/s | 1.209 G/s (96.75 lookups per 100 cycles at 0.8 ns) | same | sign-off bench |
| key-to-result latency | at most 8 cycles | 6 cycles (5 without an engine slot) | same | sign-off bench |
| R1 delete burst | at least 30 lookups per 100 cycles | 61.5, `req_ready` low at most 3 cycles | same | sign-off bench |
| coverage | 90% of lines and branches | 99.2% lines, 98.8% branches | same | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20; the four survivors proved equivalent in operation | same | sign-off mutants, `make mutant-proofs` |
| cells | about 30,000 (ceiling 60,000) | 29,238 after synthesis at `STASH_ENTRIES` 96; 34,550 placed | 29,238; 34,531 placed | sign-off size |
| die area | at most 22,952 um2 | 22,952 um2 (151 x 152 um) | same | sign-off goals |
| utilization after scan swap | 52% | 51.5% on 151 x 152 um | same | `make check-floorplan` |
| die aspect | at most 1.3 | 1.007 | same | sign-off goals |
| power outside the macros | 1.1: at most 17.16 mW in the full-rate window (0.85 of 1.0) | 16.487 mW in the window (-18.4%); 8.604 mW over the whole `test=workload` run (-19.0%) | 20.193 mW; 10.618 mW | sign-off power and goals; study run rel-1.1-whole |
| setup at 0.8 ns | no negative slack | +5.0 ps at SS in func and mbist, +149 ps TT, +214 ps FF; shift +445 ps at SS | +14.5 ps SS, +162 ps TT, +222 ps FF | sign-off slack |
| hold at SS and FF | no negative slack | +17.6 ps SS, +5.90 ps FF (shift, on `scan_in[10]`), every mode | +9.7 ps SS, +0.13 ps FF | sign-off slack |
| insertion delay | at most 350 ps at SS | 320.8 ps at the latest sink, mean 289.3 ps; macro lead 51.9 to 61.5 ps at SS, 38.9 to 45.8 ps at FF | 310.1 ps; 49.5 to 59.7 and 40.2 to 45.2 ps | `make insertion-delay` |
| mean register latency | 1.1: within 5 ps of 1.0's | `core_clk` 267.3, 208.0, 176.4 ps at SS, TT, FF; `tck` 227.3, 162.1, 127.5 ps | 263.3, 207.2, 178.0; 227.2, 160.4, 125.1 ps | `make latency-match` |
| clock-pin slew | at most 60 ps | 55.81 ps at TT | 58.35 ps | sign-off clocks |
| data slew | at most 320 ps | 285.2 ps at SS, 286.7 ps at FF, every mode | 293.5, 297.2 ps | sign-off electrical |
| scan chains | 16, within 2% | 16 of 552 to 553 flops, 168 lockup latches; shift simulation passes | same | `make chain-lengths`, `make scan-sim` |
| SLVT share | at most 25% | 19.04% of cells | 18.75% | `make slvt-share` |
| static IR drop | at most 3% per rail | 0.97% VDD, 1.00% VSS at 44.74 mW in the full-rate window (TT) | 1.01%, 1.01% in the window | sign-off ir |
| DRC, LVS, routing | clean | 0 judged DRC markers (deck on 52 of 256 windows, as the command chooses), LVS passes, 0 opens and 0 router violations | same | sign-off drc, lvs, routing |

The power goal and the latency bound are release 1.1's own bars, set in
`signoff/host_lookup.toml` and `make latency-match`; the other bars are the
specification's. Release 1.0 judged power over the whole workload run; its
window figures come from run rel-1.0-window on its database (record *Power
window*).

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
| `make signoff` | every stage from a clean build to GDS and the hand-off views, then `signoff run signoff/host_lookup.toml` and the project's own checks |

Stages are redone when the content of their inputs changes (each stage keeps
a hash of its inputs in `build/flow/*.key`). `.ci/run` installs what CI needs
and calls `make ci`.

## Status

Release 1.1 (commit 5bd4e35) is the current release. It keeps the
function, bench and every sign-off result of release 1.0 and takes 18.4% less power outside the macros in the full-rate window
(record *Power recovery* for the work, *Release 1.1* for the release run).

| release | commit | database | verdict |
|---|---|---|---|
| 1.1 | 5bd4e35 | run rel-1.1: `make signoff` from a clean checkout of 1bff6d5, empty `build/`, 8 threads, 4 h 49 min, `make signoff: every check passed` | `--release` gave `SIGNOFF PASS` at 5bd4e35 |
| 1.0 | 38da467 | run rel-1.0: `make signoff` from a clean checkout of cf04719 | `--release` gave `SIGNOFF PASS` at 38da467; a clean `make signoff` of 07157e6 (documents only beyond 38da467) gave the same figures to the last digit |

Commits after 1bff6d5 up to 5bd4e35 change documents and run records only,
and none is an input of a flow stage, so `make signoff` at 5bd4e35 rebuilds
the release 1.1 database. A released design rebuilds from its own commit:
check out 5bd4e35 for release 1.1 and 38da467 for release 1.0. Main has
moved on to release 1.2 (below), so a build of main is not release 1.1.

What release 1.1 changed:

* The clock tree of `flow/cts.tcl` is sized for power. The tree builder's
  1,025 BUFx24 come down to smaller cells where their loads allow without
  moving any sink later, and the rarely clocked storage branches keep their
  cells. The clock network takes 4.54 mW in the window against 8.24 mW.
* The ECO's slew session trims the mean register latency of `core_clk` and
  `tck` to release 1.0's on the routed database's own extraction
  (`flow/eco_latency.tcl`), because the parent balances its port flops to
  that mean. `make latency-match`, part of `make signoff`, fails when any
  mean is more than 5 ps from release 1.0's.
* Power is judged in the full-rate window of `test=workload`
  (`[power] from_ns` and `to_ns`, held to the bench by `make power-window`),
  with the goal `logic_power_mw` of at most 17.16 mW (record *Power window*).
* The ECO and the final database read the parasitics before the SDC, so that
  the port budgets count from the register that sign-off picks: hold at FF
  went from +0.13 ps to +5.90 ps (record *Hold correlation*).
* The ECO's incremental route restarts from its input database when the
  router finds a pin without access point (DRT-1231), clearing that cell's
  wires first (up to three attempts).

### Release 1.2 on main, not signed off

Main carries the work for release 1.2: a spare-cell fabric in the base
layers, so that a later functional fix can be made in the metal layers
alone, and the setup margin at SS taken back (goals of at least +10 ps in
`func` and `mbist` in `signoff/host_lookup.toml`). It also holds `tdo` and
`tdo_en` at 0 while `trst_n` is low, with or without `tck` (75101f3):
release 1.1 leaves them at their power-up value when the TAP is parked, so
its layout is not reused. The function otherwise, the ports, the outline
and the locked release 1.0 bench do not change. Release 1.2 is not signed
off, so release 1.1 stays the current release.

Run rel-1.2-c, a clean `make signoff` of 75101f3 (8 threads, record
*Release 1.2*), is the first of main to route: the detailed route cleared
after 25 passes in 40 minutes. Sign-off on its final database read setup
+16.2 ps at SS in `func` and `mbist`, hold +5.05 ps at FF, 16.413 mW
outside the macros in the full-rate window (goal at most 17.16 mW), and
passed every check but two. `clocks` asked for the pending rows of port
skew and clock-pin slew at TT to go, since both now pass, and `electrical`
failed on data slew (349.5 ps at SS on one net, 337.6 ps at FF on a scan
enable branch, limit 320 ps) left by the ECO's incremental routes. The ECO
now runs its slew session again on its own result (3352183). Of the
project's checks, `make mutant-proofs` failed on the spare groups, which
have no outputs (fixed in 3352183), and `make chain-lengths` and `make
check-test-pins` on the old pin map (rewritten, b75989a); the others
passed, `make spare-fixes` on a routed database for the first time.

Run rel-1.2-d ran the same `make signoff` with those fixes in a clone of
3352183 (dbecc89 from its sign-off step on) with rel-1.2-c's `build/`
copied in: the stage keys took synthesis to the detailed route unchanged,
and the ECO ran again, repeating rel-1.2-c's sessions byte for byte before
its last slew session added six buffers on the three nets over 300 ps.
Sign-off gave `SIGNOFF PASS host_lookup: 27 passed` with setup +15.6 ps at
SS, hold +5.37 ps at FF, 16.414 mW in the window, the worst data slew
299.0 ps and a static drop of 1.00% per rail. `runs/signoff.csv` is that
run's record, and every project check of `make signoff` passed on it
(`make signoff: every check passed`). `signoff run --release` at d61cf48
gave `SIGNOFF PASS host_lookup: 29 passed` with the lock compared (record
*Release 1.2*, section "Release verdict").

Pictures of rel-1.2-d's final database by unit and of its clock network:
`runs/release_1_2_units.png`, `runs/release_1_2_clock.png`.

* Spare cells (specification, Spare cells): 67 groups from the RTL
  (`spare_group`, 16 cells each: two `SDFHx1` behind their own clock gate,
  ten x1 gates and a buffer, a tie-low and a tie-high cell), 65 on a lattice
  that keeps every standard cell within 15 um of a group and 2 on the TAP's
  clock beside the TAP, a root clock gate for the 65 core groups
  (`spare_clock`, with its own tie cells), and logic clusters made by the
  flow, which keep every control register of the engine, the front end's
  decode, the result stage and the TAP within 5 um of spare gates. In trial
  fab-t3 that is 1,072 cells in the groups, 3 in the root gate and 481 in 37
  clusters, 191.1 um2 in all, and the clock-tree stage adds a spare tree of
  21 buffers (4.0 um2), counted apart from the function's cells. The spares
  are placed and fixed between a trial and an incremental global placement,
  sit on the 16 chains behind lockup latches, and `make spare-cells`, part
  of `make signoff`, checks them on the final database.
* Spare clock: in operation the root gate and the group gates are shut, so
  the spare flops and their tree take no clock power. The clock-tree stage
  builds the spare tree itself and hangs the root gate where the spare
  flops' mean lands near the register mean (fab-t3: 258.4 to 276.5 ps
  against 272.9 ps at the clock-tree stage). Hanging each spare gate on a
  tap of the ungated tree, as fab-t1 did, put 47 gates on two nets with
  512 ps of slew, clocked them at up to 514 ps and made the ECO add 26
  buffers; the tree builder, given the root gate, delayed its branch by 15
  delay buffers (fab-t2).
* Setup (record *Spare fabric*): the drain pointer's clock branch and its
  gate's leaf keep the tree builder's cells, the ECO takes setup to 15 ps,
  the control registers' data pins to one spare stage (54.0 ps) and 4 ps
  more, and the request inputs to 40 ps.

Open on main (`signoff/pending` lists the checks; it is empty, and run
rel-1.2-d's sign-off passed with it):

* Release 1.2 has passed `signoff run --release` at d61cf48 but is not yet
  declared: its release record still lacks the comparison with release
  1.1, and the README's table keeps release 1.1's figures until it gets
  release 1.2's.
* 1.1's open items: one pad unhook procedure (`flow/clock_pads.tcl`); a
  restart of the ECO's route after DRT-1231 reuses the latency trims of the
  first attempt; the trims are timed with their pads' wires; `make
  check-model` fails when the parent's request setup at SS falls below 1.1's
  73.25 ps.
* The TAP registers' mean sits 36 ps behind the core mean at the clock-tree
  stage (309.3 against 273.4 ps in rel-1.2-c); the shift timing and the
  latency match pass with it (record *Spare fabric*).
* Spare gates carry `scan_en` on ENA and the tie on SE, the other way round
  from the design's own gates, because timing analysis takes a gate with a
  constant ENA as shut (record *Spare fabric*).
* RTL clock gating for registers that load on every cycle without need was
  tried for 1.1 and held back (record *Power recovery*).

CI (`.ci/run`, empty `HOME`, 3 threads) passed on 98e0474 in 1,141 s, on
c3e9267 in 923 s and on
75101f3 in 944 s on a new machine, beside runs rel-1.2-c and rel-1.2-d;
earlier on 0896da9 in 1,675 s, 833fbfe in
1,634 s, 172f2a9 in 1,592 s, e23f8ae in 1,695 s, 1f8fdc9 in 2,230 s and
b7239e1 in 1,830 s, beside trial runs.

CI (`.ci/run` with an empty `HOME`) passed on 5bd4e35 in 1,662 s at 3
threads, beside the release run's last checks and `--release`. Earlier it
passed on cf04719 (release 1.0's run commit) in 1,332 s, and on
the 1.1 work at d44739f, 09f7475 and 346564e in 1,546, 1,762 and 1,708 s
at 3 threads beside full runs, and at 1bff6d5 in 1,342 s. A clone outside
the project's folder has no locked files to compare, so its lock check is
N/A; the lock check passes in place.

The RTL was frozen at 8f6b13a with the outline of 151 x 152 um (22,952 um2)
and has changed three times since: for the second design review (8cf2a78),
for the drain read register (2c92cde) and for a simulation-only check in the
insert engine (1a1dd15, no netlist change). Release 1.1 changes no RTL.
The release 1.2 work on main adds the spare groups (`rtl/spare_group.sv`,
instanced as `g_spare` and `g_spare_tap`, 04e6e1a and d7132c4) and their
root gate (`rtl/spare_clock.sv`, `u_spare_clock`, 01247b0), and keeps the
net name `tap_clk`; the function does not change, and the locked release
1.0 bench passes on it with the spare module left out of coverage. The
design has one level, so its sign-off timing is the flat timing.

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
