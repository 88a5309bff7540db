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

Figures come from release 1.0, which is commit 38da467 with the database of
run rel-1.0, unless another run is named. That run was one `make signoff`
from a clean checkout of commit cf04719 with an empty `build/` and 8 threads
(*Runs*, and the record *Release 1.0*). A full rebuild at commit 07157e6
gave the same figures (see Status). Figures that rest on the SRAM's
typical-only model are estimates.

| target | specification | measured | run |
|---|---|---|---|
| lookup throughput | at least 1.19 G lookups/s | 1.209 G/s (96.75 lookups per 100 cycles at 0.8 ns) | sign-off bench |
| key-to-result latency | at most 8 cycles | 6 cycles (5 without an engine slot) | sign-off bench |
| R1 delete burst | at least 30 lookups per 100 cycles | 61.5, `req_ready` low at most 3 cycles | sign-off bench |
| coverage | 90% of lines and branches | 99.2% lines, 98.8% branches | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20; the four survivors proved equivalent in operation | sign-off mutants, `make mutant-proofs` |
| cells | about 30,000 (ceiling 60,000) | 29,238 after synthesis at `STASH_ENTRIES` 96 | sign-off size |
| die area | at most 22,952 um2 | 22,952 um2 (151 x 152 um) | sign-off goals |
| utilization after scan swap | 52% | 51.5% on 151 x 152 um | `make check-floorplan` |
| die aspect | at most 1.3 | 1.007 | sign-off goals |
| setup at 0.8 ns | no negative slack | +14.5 ps at SS in func and mbist, +162 ps TT, +222 ps FF; shift +451 ps at SS | sign-off slack |
| hold at SS and FF | no negative slack | +9.7 ps SS, +0.13 ps FF (shift, on `scan_in[2]`), every mode | sign-off slack |
| insertion delay | at most 350 ps at SS | 310.1 ps at the latest sink, mean 285.7 ps; macro lead 49.5 to 59.7 ps at SS, 40.2 to 45.2 ps at FF | `make insertion-delay` |
| clock-pin slew | at most 60 ps | 58.35 ps at TT | sign-off clocks |
| data slew | at most 320 ps | 293.5 ps at SS, 297.2 ps at FF, every mode | sign-off electrical |
| scan chains | 16, within 2% | 16 of 552 to 553 flops, 168 lockup latches; shift simulation passes | `make chain-lengths`, `make scan-sim` |
| SLVT share | at most 25% | 18.75% of cells | `make slvt-share` |
| static IR drop | at most 3% per rail | 0.65% VDD, 0.83% VSS at 38.67 mW on the workload (TT) | sign-off ir |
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
| `make eco` | the post-route ECO on the routed database: extraction, buffers on the nets whose slew comes near the limit (routed incrementally), a second extraction, threshold-voltage swaps in func and shift, hold buffers for what is left |
| `make handoff` | GDS, abstract, final netlist, SPEF for the slow and fast corners, Liberty models at SS and FF, one SDC per mode and the test pin map, into `build/flow` |
| `make check-model` | the timing models and abstract in a small parent against flat timing at SS and FF |
| `make mutant-proofs` | proofs that the mutants no testbench run can catch change nothing at the ports in operation |
| `make power-window` | the RTL testbench with a bound probe; fails unless cycles 200 and 3400 of the full-rate loop of `test=workload` fall at the `[power]` window of the sign-off configuration |
| `make latency-match` | the mean register latency of every clock, mode and corner in sign-off's report against release 1.0's (`scripts/latency_reference.tsv`); fails beyond 5 ps |
| `make power-estimate` | power at TT by class of any stage's database on a sign-off run's activity, for judging a tree before routing |
| `make pictures` | two pictures of the final database: cells by top-level unit, and the clock network by level |
| `make signoff` | every stage from a clean build to GDS and the hand-off views, then `signoff run signoff/host_lookup.toml` and the project's own checks |

Stages are redone when the content of their inputs changes (each stage keeps
a hash of its inputs in `build/flow/*.key`). `.ci/run` installs what CI needs
and calls `make ci`.

## Status

Release 1.0 (commit 38da467) is the current release. Main carries the work
towards release 1.1, a recovery of clock-network power that keeps every other
result of 1.0. Its flow has passed sign-off once, but not from a clean run,
so release 1.1 is not released yet:

* Power is now judged in the throughput window of `test=workload`
  (`[power] from_ns` and `to_ns`, held to the bench by `make power-window`).
  Release 1.0 reads 20.193 mW outside the macros there (10.618 mW over the
  whole run), and the goal `logic_power_mw` is at most 17.16 mW (record
  *Power window*).
* The clock tree of `flow/cts.tcl` is sized for power: 1,025 BUFx24 of the
  tree builder come down to smaller cells where their loads allow without
  moving any sink later, and the rarely clocked storage branches keep their
  cells. The ECO's slew session trims the mean register latency of
  `core_clk` and `tck` to release 1.0's on the routed database's own
  extraction (`flow/eco_latency.tcl`), and `make latency-match`, part of
  `make signoff`, fails when any mean is more than 5 ps from release 1.0's
  (record *Power recovery*).
* Run rel-1.1-trim (commit 5e76fca, 8 threads) took the routed database of
  run rel-1.1-candidate, a clean `make signoff` of 09f7475 that had stopped
  in the ECO, through the fixed ECO, the final database and sign-off.
  Sign-off passed every check but `goals`, which failed only on the pending
  row of the power goal that the run had met, since removed. It reads
  16.487 mW outside the macros in the window (-18.4% against 1.0), 8.604 mW
  over the whole run (-19.0%) and 6.787 mW on `test=load` (-19.1%); every
  mean register latency within 5 ps of 1.0's (`core_clk` at SS +4.0 ps);
  setup +5.0 ps at SS (1.0: +14.5 ps), hold +5.90 ps at FF (1.0:
  +0.13 ps), clock-pin slew 55.81 ps at TT, latest sink 320.8 ps at SS.
  Every project check of `make signoff` passed in that run (insertion
  delay, SLVT share, reset and scan simulation, chain lengths, floorplan,
  test pin map, timing model, mutant proofs, power window, latency match).
* Release 1.1 needs one clean `make signoff` at the current commit and
  `signoff run signoff/host_lookup.toml --release`. The stages up to
  routing are those of run rel-1.1-candidate, which repeated release 1.0's
  databases through scan stitching. On this machine such a run takes about
  5 hours at 8 threads: 2 h 10 min to the routed database and 2 h 46 min
  from the ECO on (run rel-1.1-trim, whose slew session ran twice).
* The ECO and the final database read the parasitics before the SDC, so that
  the port budgets count from the register that sign-off picks. On copies
  of the 1.0 database this took sign-off hold from +0.126 ps to +3.96 ps at
  FF (record *Hold correlation*).

Release 1.0 is commit 38da467 with the database of run rel-1.0, which
`make signoff` built from a clean checkout of commit cf04719.
`signoff run signoff/host_lookup.toml --release` on that database at
38da467 gave `SIGNOFF PASS`, with nothing in `signoff/pending`. The project's
scripts passed on the same database: insertion delay, SLVT share, four-state
reset simulation on RTL and netlist, scan shift simulation on `final.v`,
floorplan, timing model and mutant proofs in the run itself, and chain
lengths and test pin map at 38da467.

The release run's own `signoff run --record` at cf04719 failed on one item
only, the row for data slew that `signoff/pending` still held and that the
new slew buffers had made stale. Its chain-length and test-pin-map scripts
failed on the committed pin map, which was still the fourth pass's. Both
files were brought up to date (844818e, 38da467), and neither is an input of
a flow stage. What ran again on the release database at 38da467 is listed in
the record *Release 1.0*.

Release 1.0 rebuilds from its commit. One `make signoff` from a clean
checkout of commit 07157e6, which adds only documents and run records to
38da467, ran with an empty `build/` and 8 threads on a second machine of the
same kind. It took 2 h 10 min, gave `SIGNOFF PASS` and ended with
`make signoff: every check passed`. Its figures match run rel-1.0 to the
last digit: setup +14.505 ps, hold +0.126 ps, 38.673 mW and 29,238 cells
after synthesis.

Setup at SS was closed by a register at the end of the stash's drain read
mux (commit 2c92cde, `runs/rtl_change_drain_read.rst`) and a post-route ECO
of threshold-voltage swaps and hold buffers (`runs/closure_setup.rst`,
`runs/closure_hold.rst`), the insertion delay by an SLVT clock tree
(`runs/closure_insertion.rst`), and data slew by buffers placed on the
extracted routed database (`runs/closure_slew.rst`). The thinnest margin of
1.0 is hold at FF on the scan inputs (+0.13 ps in shift). Its 8 ps gap to
the ECO's own reading came from the order in which the ECO read SDC and
parasitics (`runs/hold_correlation.rst`).

CI (`.ci/run` with an empty `HOME`) passed on cf04719 in 1,332 s, with two
full runs routing beside it, on d44739f, which carries the power-sized
tree and the power window, in 1,546 s at 3 threads beside two trial
runs, and on 09f7475 (the power-sized tree, the `tck` trim and the latency
check) in 1,762 s at 3 threads beside run rel-1.1-candidate, and on
346564e (the latency trims and the ECO's restart on a pin without access
point) in 1,708 s at 3 threads beside run rel-1.1-trim. That clone lay outside the project's folder, so its lock check had no
locked files to compare (N/A); the lock check passed at e02a7a8 in place.

The RTL was frozen at 8f6b13a with the outline of 151 x 152 um (22,952 um2)
and has changed three times since: for the second design review (8cf2a78),
for the drain read register (2c92cde) and for a simulation-only check in the
insert engine (1a1dd15, no netlist change). The design has one level, so its
sign-off timing is the flat timing.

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
