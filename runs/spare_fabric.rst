Spare fabric: bringing the spare cells into the flow
====================================================

Release 1.2 puts spare groups and logic clusters into the base layers (see
the specification, Spare cells). Getting them through synthesis, the
sign-off checks and the clock tree took seven changes, each found on a test
database or a stage of run fab-t1 and fixed before that run went on. This
record gives the tool's lines, the cause and the fix of each. The figures of
the run itself are in the table at the end.

Equivalence of spares made in the layout
----------------------------------------

The first plan was to make the spare flops in the flow after synthesis. A
test database, release 1.1's ``final.odb`` with one spare group added by a
script (flop on a chain, D and the gate's enable on a tie-low cell), failed
sign-off's equivalence check::

  ERROR equiv        5 of 6 items passed, 79 s
        error registers: 1 of 9006 registers' next states are undecided: spare_g0_flop0

A held flop that only the layout has cannot be paired with anything, and its
QN reaches the next flop's SI, so it stays in the compare. Three variants
passed: the flop off the chain, the flop clocked without a gate, and the gate
enabled. Since the fabric needs a held flop on the chain behind its own
gate, the groups come in through the RTL (``spare_group``, behind a
synthesis view of kit cells), so that both netlists and the RTL have the
same flops. Sign-off's rtl check then passed on the synthesized netlist with
the 134 spare flops paired (7 of 7 items, 424 s). Logic clusters hold no
state and are still made in the flow.

Synthesis
---------

With ``(* keep *)`` on the RTL's register, synthesis merged each group's two
flops into one and added an inverter and a buffer to drive the kept wires
(67 flops instead of 134). The synthesis view now instantiates the two
``DFFHQNx1`` under the names that synthesis gives the RTL's register
(``spare_q[0]$_DFF_P_``), which keeps both and adds nothing. The groups on
the TAP's clock also lent that net their port's name
(``g_spare_tap[0].u_group.clk`` for ``tap_clk``), which the clock-tree script
finds the TAP tree by. ``tap_clk`` is now kept by name in the RTL.

Adding the spares perturbs the synthesis of the function too: 29,361
function cells against 29,238 in release 1.1, with 233 fewer SLVT ``XOR2x2``.
Placement read +7.1 to +8.4 ps of setup on the stash's group compare
(``key_copy`` to ``next_hop_q``), where release 1.1 read +64.2 ps at the same
stage. A single global placement without the spares' two passes gave the
same +7.11 ps on the same netlist, so the loss is the netlist's.

The gate's enable pins
----------------------

With the tie-low on the gate's ENA and ``scan_en`` on SE, OpenSTA took the
gate's output as constant low in every mode, shift included (``GCLK`` arrival
``-INF``, simulated value 0), so the spare flops had no clock and their scan
paths were not timed. Sign-off agreed on a test database with one group::

  FAIL  constrained  23 of 26 items passed, 963 s
        fail endpoints/shift: 1 endpoints are unconstrained: u_merge.res_data[8]$_SDFF_PP0_/SI
        note: 1 register inputs are timed in no mode, by exceptions or case analysis: u_merge.res_data[8]$_SDFF_PP0_/SI

The same database with ``scan_en`` on ENA and the tie on SE passed
``constrained`` (26 of 26) and ``clocks`` (21 of 21). The cell ORs its two
enables, so the gate is the one that was planned. In func and mbist, where
``scan_en`` is held low, the spare flops have no clock, and the clock-tree
script's means leave them out.

Resizing
--------

The repair after scan stitching sized one spare flop up to ``SDFHx2`` (to
drive its scan link), and legalization then failed on the fixed cells::

  [WARNING DPL-0005] Overlap check failed (1).
  [ERROR DPL-0033] detailed placement checks failed.

The flops and gates cannot be ``dont_touch``, since the tree builder and
stitching connect their pins, and holding them so made ``repair_design``
stop on the ``scan_en`` tree (``RSZ-3006``). Every resizing step now gives a
resized spare its own master back afterwards (``with_spares_held`` in
``flow/kit.tcl``). In run fab-t1 this restored one cell, after stitching.

The clock tree
--------------

Seen by the tree builder, the 67 spare gates spread over the whole core took
``core_clk``'s gate-level sinks from 167 to 232. The root tree grew from 47 to
69 buffers and from three to four levels, and the register mean after
sizing read 298.7 ps against 269.3 ps in release 1.1::

  root pad: 0 buffers, port buffer BUFx12f_ASAP7_75t_SL, root BUFx12f_ASAP7_75t_SL, register mean 293.9 ps against 274.3 ps

The gates are now held off the builder, as the SRAM clock pins are, and each
is hung on a tap of the finished tree near it, chosen for an arrival 30 ps
ahead of the register mean. The builder then saw 167 sinks again, and the
mean came to 276.3 ps against the 274.3 ps target.

Setup margin at SS
------------------

Release 1.1 signed off at +5.0 ps at SS in ``func`` and ``mbist``. The study
below read its database with sign-off's SS parasitics and release 1.0's
beside it. Only one endpoint was under +10 ps, ``u_stash.read_select[73]``
to ``u_stash.read_key[16]`` (the drain read), at +5.02 ps, and the next were
the other drain-read bits at +12.87 to +14.54 ps and the stash compare from
+16.32 ps. The whole loss on the worst path is clock skew:

=============================  ==========  ==========  =====================
part of the worst path         1.0 (ps)    1.1 (ps)    effect on slack (ps)
=============================  ==========  ==========  =====================
launch clock                   265.88      279.86      -14.0
capture clock                  242.94      230.28      -12.7
CRPR                                                   -0.7
data path                      715.75      715.32      +0.4
setup time                                             +2.6
slack                          +29.27      +5.02
=============================  ==========  ==========  =====================

About 19 ps of it comes from the two ungated leaves that feed the gates of
the two registers. The tree sizing of release 1.1 took the launch side's
leaf from ``BUFx8`` to ``BUFx4`` (+7.9 ps, just inside its 8 ps rule) and
the capture side's to ``BUFx6f`` (8.7 ps earlier). The rule refuses a size
only when it makes a sink later, and judges each buffer alone. The ECO's 5 ps
target then made no swap at all on that database.

Two changes are on main, judged on release 1.1's database and not yet in a
full run:

=====================================================  ===========================================  ====================  ==============================
change                                                 judged by                                    worst setup SS (ps)   logic power, TT estimate (mW)
=====================================================  ===========================================  ====================  ==============================
release 1.1 as released                                sign-off's extraction                        +5.02                 16.065
ECO setup target 15 ps                                 the ECO again on 1.1's routed database       +16.32                16.065
drain pointer's branch and its gate's leaf unsized     clock tree, global route, cells swapped in   +16.32 (path +18.83)  16.068
                                                       1.1's routed database
both branches of the drain read unsized                as above                                     +13.85                16.230
=====================================================  ===========================================  ====================  ==============================

The second line made 26 swaps, left hold as it was and took SLVT from
19.04% to 19.08%. At global route the drain-read path read +21.6 against
+14.8 ps with the unsized branch, 8 ps of the 15 ps skew gain going to other
routes of its data nets. A two-sided 8 ps window in the sizing moved the
drain read little (skew 39.2 to 37.2 ps) and the FF mean 1.3 ps later, and
was dropped. The stash compare, now the worst group, was not worked on.

Open items of release 1.1
-------------------------

* The pad unhook code is one procedure (``flow/clock_pads.tcl``). On release
  1.1's inputs the clock-tree stage wrote ``8_cts_func.odb`` byte for byte as
  run rel-1.1 did (1 thread), and the slew session chose the same trims.
* A route restart after DRT-1231 reads the trims of the first attempt back
  from ``9_eco_slew.trims``, with the hashes of the files the search reads.
  On release 1.1's routed database (route left out) the restart took 1 s for
  the trims against 1,514 s for the search.
* The latency trims hang on their pads' nets the wire that routing gives
  them. Release 1.1's trims now estimate ``core_clk`` at 267.41 and 176.47 ps
  at SS and FF against 267.31 and 176.37 ps routed (the old estimate read
  266.25 and 175.55 ps). Routed and extracted on release 1.1's routed
  database (run open-trim-route, 3 threads), the new trims read ``core_clk``
  +3.53 and -2.26 ps and ``tck`` -0.03 and +2.40 ps from release 1.0, so
  ``core_clk`` at SS is still 0.5 ps over the 3 ps aim. With these cells the
  mean moves about 1.7 times as much at SS as at FF, and the best trim would
  read +3.11 and -2.77 ps.
* Request inputs. In the timing-model check's parent, the four worst request
  pins of release 1.1 (``req_data[63]``, ``[61]``, ``[62]``, ``req_valid``)
  all end at the ``u_frontend.req_ready`` flop through one ``AO221``, which
  synthesis made RVT where 1.0 had it SLVT (+20.9 ps), and that flop's clock
  came 6.1 ps earlier. ``req_data[0]`` to ``[44]`` lost 28 to 34 ps mostly to
  capture registers clocked earlier against the mean. The ECO's func session
  now takes request paths to 40 ps at SS and keeps their cells from hold
  swaps. On release 1.1's database it made 4 swaps, and the parent's worst
  request setup went from 73.25 to 104.43 ps at SS. ``make check-model``
  fails below 73.25 ps; it failed on a copy of its tables with 73.10 ps.

The check on a bad database
---------------------------

``make spare-cells`` was run on a copy of run fab-t1's stitched database
(``7_scan_stitch.odb``, placement parasitics) with the 16 cells of
``g_spare[12]`` removed, beside the unbroken copy, which passes every check::

  spare groups: 64 core and 2 TAP of 65 and 2, logic clusters: 45; 66 groups and 45 clusters complete
  SPARE-CELLS FAIL: every spare group and cluster complete, 1 found
    g_spare[12] has no cells
    worst 27.70 um at place6468, limit 15 um
  SPARE-CELLS FAIL: every standard cell within 15.0 um of a complete group, 354 found

Copies of an earlier stitched database of this work, with one NAND input
taken off its tie and with a lockup latch bypassed, failed on exactly those
(``u_nand_0/A is not on the tie-low of g_spare[3]``, and the chain entering
``g_spare[0]`` without a lockup latch).

Run fab-t1
----------

The run took the stages through detailed routing from commit 8c17e5e at 8
threads, each stage from the one before in the same build folder. The ECO
and the stages after it ran from the tree that merges the setup study and
1.1's open items (b7239e1 and later), whose clock-tree stage differs, so
``make -o build/flow/8_cts.key`` kept the routed database.

================  =====================================================  ==============================
stage             fab-t1                                                 release 1.1 (run rel-1.1)
================  =====================================================  ==============================
synthesis         30,433 cells, 1,072 of them spare                      29,238 cells
placement         setup +8.35 ps; 65 + 2 groups, 45 clusters             setup +64.2 ps
scan swap         52.5% (cells 6,073 um2), ``FLOORPLAN CHECK PASS``      51.5% (cells 5,840 um2)
stitching         16 chains of 560 or 561 flops, 235 lockup latches      552 or 553 flops, 168 latches
clock tree        register mean 276.3 ps at placement parasitics         274.5 ps
                  (target 274.3 ps); setup +1.53 ps, hold +5.03 ps       +1.29 ps, +5.06 ps
global route      15 extra iterations, no overflow; 738,876 um           5 iterations; 708,704 um
after repair      setup -18.64 ps (TNS -600.7 ps), hold -12.64 ps        -9.51 ps (-36.5), +3.87 ps
detailed route    0 violations after 8 iterations                        0 after 9
================  =====================================================  ==============================

On the clock-tree database with placement parasitics, ``make spare-cells``
passed every check of the fabric (general reach 14.31 um, dense reach 3.13
to 3.62 um) and listed one control endpoint under one spare stage,
``u_frontend.req_ready`` at 43.3 ps.

The ECO's first attempt stopped in the slew session on its own consistency
check: the chosen ``core_clk`` trim read +2.38 and -2.52 ps at SS and FF
when made, against +2.44 and -2.47 ps in its trial. The allowed gap is now
0.1 ps. Before the trims the means read ``tck`` -23.0 and -13.6 ps and
``core_clk`` -3.1 and -7.0 ps from release 1.0's, and the trims chose
+0.66 and -1.57 ps for ``tck`` (one ``BUFx2`` pad) and +2.38 and -2.52 ps
for ``core_clk`` (port buffer ``BUFx24``). The second attempt put 38 buffers
on nets near the slew limit (2 in release 1.1), and its incremental route
started from 28,876 router violations (2,916 in release 1.1).

The ECO's func session, on the extraction after the slew session, started
at -53.6 ps of setup (TNS -139.2 ps) and +3.1 ps of hold. Four rounds for
the control registers' data pins made 37 swaps before a round found no
cell left to swap, two rounds for the rest of the design made 224, and the
request rounds found nothing to swap::

  func before: setup -53.6 ps (TNS -139.2 ps), hold 3.1 ps
  func setup round 7, 211 swaps: setup 3.3 ps (TNS 0.0 ps), hold 3.1 ps
  func setup round 8, 13 swaps: setup 15.7 ps (TNS 0.0 ps), hold 3.1 ps
  ECO func: 261 setup, 0 request, 0 slew and 1 hold swaps, SLVT 6809 of 36854 cells

That is 18.5% SLVT in the ECO's count of cells.

The buffer session left one hold miss to a buffer and routed clean (``ECO
buffers: 1 added, detailed route 0 violations``), and the final stage wrote
its database. On it, with the flow's own extraction
(``final.spef``; sign-off's SS parasitics were not made for this run),
``make spare-cells`` passed every check in func and mbist: 67 groups and 45
clusters complete, 1,657 spare cells of 200.3 um2, every spare fixed, tied
and unloaded as planned and on its chain behind lockup latches, a general
reach of 14.31 um and dense reaches of 3.13 to 3.62 um, and no control data
pin under one spare stage (worst 137.0 ps in the engine, 69.9 ps in the
decode, 58.0 ps in the result stage and 633.4 ps in the TAP).

.. figure:: fab_t1_spares.png

   Run fab-t1's final database: the cells paled by unit (flow/pictures.py),
   SRAMs in dark blue, spare groups in black and logic clusters in dark red,
   drawn 0.6 um larger than they are.

Sign-off of fab-t1
------------------

Sign-off then ran on fab-t1's final database and views, from the project's
folder at commit c511388 with 4 threads (``signoff run
signoff/host_lookup.toml -j 4 --out DIR``, 58 min), and ``make
insertion-delay`` ran on the same database. Setup at SS came back to
+14.9 ps in ``func`` and ``mbist`` (goal at least +10 ps), hold was +5.3 ps
at FF, and power outside the macros read 17.140 mW in the window against the
goal of 17.16 mW. Every check passed but two::

  FAIL  clocks       16 of 21 items passed
        fail port_skew/func/SS/core_clk: 0.045542 ns (at most 0.04), u_merge.res_data[31]$_SDFF_PN0_/CLK at 0.2186, mean 0.2641; 30 of 184 port registers over
        fail slew/func/TT: 64.139 ps (at most 60), u_stash.g_group[3].next_hop_q[5]$_SDFF_PN0_/CLK; 3 of 9010 pins over
  FAIL  record       18 of 22 items passed
  SIGNOFF FAIL host_lookup (not signed off): 27 passed; failed: clocks, record

``record`` compares with release 1.1's recorded figures and fails for any
new run. ``make insertion-delay`` failed too::

  func SS, latest sinks:
    core_clk: 514.5 ps at g_spare[38].u_group.u_gate.u_icg/CLK
  shift SS, latest sinks:
    core_clk: 556.9 ps at scan_lockup_15_28/CLK
  INSERTION-DELAY FAIL: func SS: 199 reached by no clock
  INSERTION-DELAY FAIL: func SS: core_clk reaches 514.5 ps, over 350 ps

The clock-tree stage had hung each core spare gate on the nearest buffer
of the ungated tree whose output arrived within 25 ps of 30 ps before the
register mean. Only a few nets qualified, the level-2 nets of the ungated
registers' tree among them, so 25 gates went on one net and 22 on another,
with wires across half the core. Its log already showed the spread::

  spare gates: 67 on taps, clock pins from 234.6 to 489.9 ps, register mean 276.3 ps

The ECO's slew session then put a ``BUFx4`` in front of 26 of those gates
(worst load slew 512.6 ps before it), which with the session's other
buffers took 0.354 mW in the window, and the level-2 drivers of that tree,
left at ``BUFx24`` by the tree's sizing step for their load, took 0.15 mW
more than in release 1.1.
The same loads slowed the ungated registers: at the clock-tree stage,
``u_merge.res_valid`` was clocked at 343.0 ps against 301.1 ps in release
1.1, through six delay buffers and a level-2 net of 42.4 fF. The early side
of the port-register spread is the result stage's gated branch, whose
registers the tree clocked at 248.3 ps against 282.4 ps in release 1.1. The
slow clock pins at TT are on the stash group compare branch, a leaf net of
36.7 fF whose far pins the routing stretched beyond what the tree stage's
leaf split saw.

The 199 sinks without a clock in ``func`` and ``mbist`` are the spare flops
and the lockup latches on their branches, which their gates hold shut. The
check counted them as failures; it now counts a sink apart when a clock gate
with its test enable on a tie-low cell and its enable on ``scan_en`` holds
it, in those two modes only (``199 held by 67 shut spare gates, 0 reached by
no clock`` on fab-t1), and still fails on any other sink without a clock.

The first release run of 1.2 (rel-1.2-a: ``make signoff`` from a clean
clone of c511388, empty ``build/``, 8 threads) stopped before these
findings were in. Its stages through scan stitching were byte for byte those
of fab-t1, and its clock tree, which now kept the drain pointer's branch at
the builder's cells, read +1.39 ps of setup and +5.03 ps of hold after
repair. Global routing then left -23.30 ps (TNS -344.7 ps, no overflow), and
the routing stage stopped at its own floor of -19 ps::

  Error: route.tcl, 104 setup slack -23.298141287156152 ps at global route, detailed route not started

The worst path runs from the reset synchronizer's output flop, through a
chain of five hold buffers (140 ps) at its output and the reset's fanout
buffers, to a stash key copy. In release 1.1 the reset net fans out at the
flop. The hold buffers follow from the same spare loads: the reset flop is
clocked about 80 ps ahead of the register mean for the clock gates'
enables, and the ungated registers behind the slowed level-2 nets (the
front end's ``head_valid`` and ``req_ready``, the result's ``res_valid``)
came 30 to 40 ps later than in release 1.1, so their hold against the reset
took the buffers that now delay every reset path.

Fix: the core groups now take their clock from one root gate of their own
(``spare_clock``, in the RTL), with ``scan_en`` on its enable and a tie-low
cell on its test enable like each group's gate, placed in the middle of the
core groups. In operation the root gate is shut and the spare tree below it
is still, so it takes no clock power. A fix that uses a spare flop opens the
root gate as well as the group's (specification, Spare cells). The TAP
groups keep their place on the TAP registers' clock.

Spare tree
----------

Trial fab-t2 (commit 01247b0, 6 threads) left the root gate's branch to the
tree builder. Synthesis and placement went through with the root gate (``spare
root gate at 74.30 74.79 um``, 37 clusters), but the builder delayed the
root gate's clock by a chain of 15 delay buffers and put two levels of
``BUFx24`` behind each group gate, so in shift the spare flops were clocked
at 764 ps::

     1    2.3   14.3   24.3  541.8 ^ delaybuf_26_core_clk/Y (BUFx4_ASAP7_75t_SL)
     1    2.7   31.2   23.3  565.0 ^ u_spare_clock.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_SL)
     ...
                10.9    0.1  764.3 ^ g_spare[38].u_group.spare_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The clock-tree stage now keeps the spare gates and the root gate off the
builder and builds the spare tree itself: a ``BUFx16f`` driver at the root
gate, a buffer for each quadrant of the 65 gates and one for each quarter of
a quadrant, by bisection of the gates' places, each buffer in the middle of
its loads. Its buffers step up while their loads see more than 48 ps of slew
at SS, like the rest of the tree, and the root gate goes on the ungated tap
near it that brings the spare flops' mean nearest the register mean, timed
with ``scan_en`` free (OpenSTA passes no clock through a gate whose ENA is
held at 1). The first version of this stage (fab-t2 again, from the clock
tree on) read 81.7 ps of slew at the spare gates, so the buffers were sized
after that. The stage of commit 1f8fdc9 (trial fab-t3, from the same scan
stitch) reads::

  spare tree: 30 buffer steps up, root gate on clknet_0_core_clk (10.4 um away), spare flops from 258.4 to 276.5 ps, mean 265.9 ps against register mean 272.9 ps, gate clock slew 47.3 ps

With the spare loads off the ungated registers' tree, the port registers at
the clock-tree stage spread from 281.6 to 311.3 ps (248.3 to 343.0 ps in
fab-t1 and rel-1.2-a, 274.1 to 301.1 ps in release 1.1), and the reset
synchronizer's output fans out at the flop again, with no hold chain, after
the stage's repair (setup +0.14 ps, hold +5.08 ps in fab-t2).

Two figures of this clock-tree stage moved for reasons that have nothing to
do with the spares, and were left as they are. The TAP registers' mean in
shift came 35 ps behind the core mean (308.4 against 272.9 ps, 275.9
against 276.3 ps in fab-t1), because the builder put the TAP tree's root
buffer 87 um from the TAP clock mux, whose ``AO21x1`` now drives that wire
with 240 ps of slew at SS. The SRAM clock pins lead the register mean by
39.8 to 44.2 ps at SS after three pads (48.1 to 52.5 ps before the spare
tree change, 50.9 to 60.6 ps in fab-t1), against the 47 ps of the
specification's macro branch lead, because a pad steps about 15 ps.

Clock-pin slew
--------------

Sign-off failed fab-t1 on three register clock pins over 60 ps at TT, worst
``u_stash.g_group[3].next_hop_q[5]`` at 64.1 ps (68 ps at SS on the routed
extraction), against 55.81 ps in release 1.1. At the clock-tree stage of
fab-t1 that pin read 54.7 ps at SS on the placement estimate, just under the
55 ps at which the stage splits a leaf net. The clock-tree stage now logs its
worst register clock pin, and on fab-t3's scan stitch it reads::

  register clock pins: worst slew 67.5 ps at SS on the estimate, at u_stash.g_group[5].next_hop_q[8]$_SDFF_PN0_/CLK

That pin hangs 21.5 ps of wire from a ``BUFx24`` with 15 loads and 23.6 fF.
Trial fab-t4 ran the clock-tree stage alone from the same scan stitch with
the split at 48 ps (66 nets split, against 39 at 55 ps) and then with up to
three rounds of splits (208 nets), and the worst pin stayed at 67.5 ps in
both, so it is not a leaf net that the split step sees as slow. Both changes
were taken back.

Trial fab-t5 then printed that pin's slew after each step of the stage
(same scan stitch, 4 threads). It read 44.9 ps from the sizing through the
spare tree and 67.5 ps after the legalization that follows the clock-net
marking. Its flops had moved by less than 1 um, and the leaf's ``BUFx24``
driver had moved by 0.8 um, which changed the Steiner tree of the estimate so
that the five far flops hang at the end of one long run. On the final
database the same pin reads 44.9 ps with the driver put back 0.8 um and
67.5 ps where legalization left it. A wide leaf net's slew therefore depends
on small moves, and the largest buffer cannot help, since the wire dominates.

The stage now splits again after that legalization every leaf net with a
register clock pin over 48 ps at SS, the new half under the smallest tree
buffer, which the step-up pass then sizes for its loads::

  slow leaf nets split after legalization: 32
  slow clock pins: 139 buffer steps up
  register clock pins: worst slew 47.4 ps at SS on the estimate, at u_stash.g_entry[42].key_q[3]$_DFF_P_/CLK

Setup and hold after the stage's repair are as in fab-t3 (+0.14 ps, +5.08 ps).
A copy of the driver's own master (``BUFx24`` for most of these nets) gave the
same worst pin with 102 steps, and was not kept because of its clock power.
Whether the routed tree stays under 60 ps at TT is not known until a routed
run.

Global route of fab-t3
----------------------

Trial fab-t3 (commit 1f8fdc9, 8 threads) placed with +73.0 ps of setup
against +8.35 ps in fab-t1 (synthesis gave 30,435 cells against 30,425), and
its clock tree repaired to +0.14 ps of setup and +5.08 ps of hold. Its global
route needed more than 60 extra iterations to clear overflow, against 15 in
fab-t1 and rel-1.2-a and 5 in release 1.1, and was stopped with the session
at iteration 61.

To read the congestion, global route ran again with three iterations and
``-allow_congestion`` on fab-t3's clock-tree database and on fab-t1's, and
its report was binned by 15 um. fab-t3 left 1,043 units of overflow (M6 647,
M4 221, M2 143) against 130 for fab-t1, and 593 of its 872 congested gcells
lie over bank 6 in the south macro row (x 75 to 105 um, y 0 to 45 um), where
the capacity is 7 or 8 tracks per gcell edge on M6::

  violation type: Horizontal congestion
  	srcs: net:_03660_ net:_03777_ net:_03804_ net:_03894_ net:net5325 net:g_bank\[6\].u_bank.rdata\[19\] net:g_bank\[6\].u_bank.rdata\[22\] net:net8313
  	comment: capacity:7 usage:8 overflow:1

Over a macro, M2 and M3 are blocked and M4 and M6 are the only horizontal
layers. The nets with pins on both sides of bank 6 within its row were
counted on each stage's database:

==============  ===========  ===========  ===========
stage           release 1.1  fab-t1       fab-t3
==============  ===========  ===========  ===========
placement       376          479          525
clock tree      454          497          559
==============  ===========  ===========  ===========

The count grows at placement, not at the clock tree or the scan stitch: the
scan chains cross a macro fewer times in fab-t3 (140 hops) than in release
1.1 (191). The spare groups and clusters take 140 um2 of fixed cells, 44 um2
of them in the band between the macro rows, and at the placement target of
0.45 more of the stash's entry flops and their logic went into the south
row (352 um2 of entry flops there against 311 um2 in 1.1, 540 um2 of other
logic against 470 um2). The three-iteration route of fab-t3's placement
alone read 32, after the scan stitch 329, and after the clock tree 1,043.
The tree adds its leaf wires on M4 and M6 in the same rows.

Two placements of fab-t3's power grid database were tried, each judged by
the same three-iteration route (6 threads). Routability-driven placement on
the incremental pass after the spare cells gave the same placement as
fab-t3 (525 crossing nets, overflow 32), and on both passes it moved a TAP
register so that ``flow/spares.tcl`` found no spot for its cluster. A
target density of 0.50 gave 399 crossing nets, 4.6% less routing demand and
an overflow of 7, with +16.3 ps of setup at placement, and is now the
placement stage's target (commit 28c3656). A fence for the stash in the
band was tried too and failed legalization (31 cells outside the band found
no site). Later, routability-driven placement with the global router as its
estimate (``-routability_use_grt``, reserve as below, 0.50) ran 13
routability iterations of the first pass without reaching its target and
then crashed in the resizer's buffer insertion (signal 8 in
``dpl::Opendp::pointOffMacro``), so it gave no placement.

Trial fab-t6
------------

Trial fab-t6 ran the flow from fab-t3's power grid with the placement at
0.50 and the clock-tree stage of commit ddc8141 (commit 28c3656, 8 threads).
Its placement is byte for byte the one judged above. The clock-tree stage
read::

  root pad: 0 buffers, port buffer BUFx12f_ASAP7_75t_SL, root BUFx12f_ASAP7_75t_SL, register mean 275.6 ps against 274.3 ps
  TAP leg: 0 pad buffers, TAP mean 281.1 ps against core mean 275.6 ps
  spare tree: 30 buffer steps up, root gate on delaynet_20_core_clk (13.1 um away), spare flops from 274.7 to 293.2 ps, mean 282.6 ps against register mean 275.6 ps, gate clock slew 47.3 ps
  slow leaf nets split after legalization: 28
  register clock pins: worst slew 47.9 ps at SS on the estimate, at u_stash.g_entry[47].next_hop_q[13]$_DFF_P_/CLK

with +3.18 ps of setup and +5.58 ps of hold after its repair, and the SRAM
clock pins 50.0 to 53.7 ps ahead of the register mean. Its global route had
not cleared overflow after 36 extra iterations and was stopped. The
three-iteration route put 1,647 units of overflow on its tree (M6 965, M4
432, M2 241), now over bank 2 in the north row (x 75 to 105 um, y 105 to
150 um), where the pin channel of banks 2 and 3 holds 170 um2 of cells in
a 15 um bin.

The horizontal guides that cross a vertical line were then counted on the
three-iteration routes, one per gcell row (tracks in use):

==============  ===========  ======  ======  ======
line x = 95 um  release 1.1  fab-t1  fab-t3  fab-t6
==============  ===========  ======  ======  ======
south row       420          548     657     562
band            2,282        2,494   2,613   2,720
north row       393          562     576     656
all             3,095        3,604   3,846   3,938
==============  ===========  ======  ======  ======

Over a macro row only M6 is horizontal, about 590 tracks at 8 per gcell, so
the row that carries more than that overflows. The band holds about 2,900
tracks across the line at the reserve of 0.30 on M2 and 0.20 on M4.
Release 1.1's tree (5 units of overflow after three iterations) carries
3,095 tracks there, and the trials 16 to 27% more. Against fab-t1 the
increase is spread over the function's nets (the stash entries and their
logic, and the other logic, each up by about 8%), not in the spare nets.
Against release 1.1 it lies mostly in nets between unnamed logic cells, 952
of them across the line in 1.1 and 1,547 in fab-t6. Among those, nets from
an ``OAI22x1`` to one load went from 156 to 305 and nets from an ``OR4x1``
from 86 to 137. Followed forward, 298 of the 305 end at ``u_stash.read_key``
or ``read_next_hop``, so they are the stash's drain read, the one-hot AND-OR
select over all 96 entries (155 such nets in 1.1 and 231 in fab-t1). Whether its mapping or its placement makes the
difference is not known yet.

The three-iteration route on fab-t6's tree was then run with other reserves:

=======================================  ================  =====  =====  =====
reserve                                   overflow (all)    M2     M4     M6
=======================================  ================  =====  =====  =====
0.30 M2, 0.20 M4 (as before)             1,647             241    432    965
0.20 M2                                  830               116    250    456
0.10 M4                                  977               107    323    540
0.20 M2 and 0.10 M4                      332               34     94     195
as before, without resistance-aware      1,773             190    577    1,001
=======================================  ================  =====  =====  =====

The routing stage and the ECO's route set-up now keep 0.20 on M2 and 0.10
on M4 (commit 07d89b5). The reserve was set in release 1.0 for a placement
at 0.60, where a flat 10% left 72,600 markers in the first detailed route,
so whether the detailed router clears at the smaller reserve is shown by
fab-t6's route from its clock tree.

That route (commit 07d89b5, 8 threads, from fab-t6's clock-tree database)
cleared overflow after 31 extra iterations in 46 minutes (fab-t1: 15). On
its parasitics setup read -100.19 ps (TNS -5,112.8 ps, 227 endpoints), worst
at ``u_stash.g_group[2].next_hop_q[4]``. The repair took setup to its
10 ps margin with 566 cells resized, 475 of them to a faster threshold
voltage, and 378 hold buffers (SLVT 18.08% of the cells after it, against
17.97% in fab-t1 at the same stage), and the second global route read::

  worst slack max -17.61
  tns max -132.07
  worst slack min 3.12

inside the stage's floor of -19 ps, so detailed routing started. The worst
path is the stash group compare of release 1.1, from
``u_stash.g_group[9].key_copy[8]``, whose QN drives 16.65 fF with 209.5 ps
of slew, through the compare's OR tree and two long-wire buffers to
``next_hop_q[10]``.

The detailed router then left 43,574 markers after its first pass and
25,957 after the second, against 26,956 and 9,117 for fab-t1 and 25,915
and 9,109 for release 1.1, with 35 and 24 minutes per pass. The run was
stopped with the session after the second pass. The smaller reserve thus
lets global routing converge but leaves the detailed router about three
times the markers, the strain that the reserve was set against in release
1.0, and whether they clear within the stage's 64 passes is not known.

The release run of 1.2 is one clean ``make signoff`` of main.

Worked fixes on the database
----------------------------

``make spare-fixes`` (``scripts/spare_fixes.tcl``) applies the four worked
fixes of the specification to a database in memory, finds the nets that
each fix changes by their logic function within three cells of the named
registers, checks every new net's function over all states of its inputs,
and times the result at SS in func and shift. It was run on fab-t6's
clock-tree database with the placement estimate (1 thread, 1 min 53 s)::

  SPARE-FIXES PASS: func: 17 flops of the fixes clocked
  SPARE-FIXES PASS: func: 199 unconstrained endpoints and unclocked register pins before the fixes, 195 after, 0 new
  SPARE-FIXES PASS: shift: 134 of 134 spare flops clocked
  SPARE-FIXES PASS: func: clock insertion delay at the flops of the fixes at most 350 ps at SS, latest 278.7 ps at u_frontend.back_second$_SDFF_PN0_
  SPARE-FIXES PASS: every check in func and shift, database .../8_cts.odb

==========  ==================  ==================  ===================
Fix         Setup at SS (func)  Hold at SS (func)   Hold at SS (shift)
==========  ==================  ==================  ===================
(a)         +232.6 ps           +68.0 ps            +70.5 ps
(b)         +291.7 ps           +179.1 ps           +179.1 ps
(c)         +116.6 ps           +58.9 ps            +56.4 ps
(d)         +212.2 ps           +83.5 ps            +28.9 ps
==========  ==================  ==================  ===================

The first version of the script applied fixes (b) and (d) as the
specification then wrote them, and both failed. In fab-t6's netlist the
engine's term ``moves != 16`` is a ``NAND2`` with three loads and its
complement an ``AND2`` with two, not one net with five, and
``flush_entries`` exists only as its complement, at the QN of its flop, so
the ``NOR2`` of fix (d) needs an inverter. The specification now rebuilds
the complement with the cluster's ``AOI22x1`` where synthesis made one, and
inverts ``flush_entries`` with the group's ``XOR2x1``, which takes fix (d)
to 6 gates of a group. Taking the nearest copy of the reset for fix (a)
picked a late leaf of the reset tree and failed setup by 34.8 ps, so the
script takes the earliest copy within 15 um.

On a copy of the same database with the root spare gate's clock pin open the
script failed, as it should::

  SPARE-FIXES FAIL: func: fix (a), res_data[29] from a spare flop, not applied: the root gate u_spare_clock has no clock net
  SPARE-FIXES FAIL: shift: 4 of 134 spare flops clocked, not g_spare[0].u_group.spare_q[0]$_DFF_P_, ...
  SPARE-FIXES FAIL: failed checks 5 in func, 5 in shift, database .../bad_root_clock.odb

Only SS is loaded, so hold at FF, which matters most for the +28.9 ps of fix
(d)'s scan link, is not checked, and neither is the routing of the new wires.
With a sign-off SPEF the nets that the fixes make or change still take the
placement estimate. The script has not yet run on a routed database.

Detailed route at the smaller reserve
-------------------------------------

The clean ``make signoff`` of 0454b5c (run rel-1.2-b, 8 threads) repeated
fab-t6 exactly through the global route (31 extra iterations, -100.19 ps
before repair), so fab-t6's detailed route is what that run would have met.
We continued it from fab-t6's global-route database at 6 threads (the
router's results differ slightly between thread counts, 42,811 markers
after the first pass against 43,574 at 8 threads) and stopped the clean run
in its repair, because its detailed route could not end within the session.

=====  ========  ==========
Pass   Markers   Time (min)
=====  ========  ==========
0      42,811    24
1      23,613    28
2      25,284    19
3      10,593    22
4      7,031     15
5      5,266     14
6      4,336     12
7      3,678     10
=====  ========  ==========

Fab-t1 (reserve 0.30 on M2 and 0.20 on M4) went from 9,117 after pass 1 to
623 after pass 3 and to none after pass 7. Here pass 3 left 10,593 and each
later pass removed only 15 to 34%, so the route was stopped after pass 7
with no sign of clearing within the stage's 64 passes in the hours left. The
markers of pass 3 lie on M2, M3 and M4 alike (2,967, 2,652 and 3,091, most
of them end-of-line keep-out and shorts), so the reserve that the global
route gave up on M2 and M4 comes back as detailed-route strain.

M6 straps
---------

Over a macro only M6 is horizontal, and the power grid's M6 straps, one of
each rail every 5.4 um, take 11% of it. We rebuilt the grid on fab-t6's
clock-tree database with ``pdngen -ripup`` and the M6 pitch at 10.8 um, the
pitch of M7, and ran three global-route iterations (2 threads each). The
rebuild at 5.4 um gave fab-t6's figure exactly, so the method adds nothing
of its own:

==========  =====================  =============  ==================
M6 pitch    Reserve M2 / M3 / M4   M6 capacity    Overflow
==========  =====================  =============  ==================
5.4 um      0.30 / 0.25 / 0.20     480,811        1,647
10.8 um     0.30 / 0.25 / 0.20     517,480        726
10.8 um     0.20 / 0.25 / 0.10     517,480        83
==========  =====================  =============  ==================

The drop estimate of ``flow/ir.tcl`` (vectorless, 121 mW at SS) on the same
database went from 16.1 to 20.1 mV on VDD and from 17.2 to 22.4 mV on VSS,
and the hand estimate of the specification from 9.1 to 10.8 mV on VSS,
against 18.9 mV. Main now has M6 straps every 10.8 um (e23f8ae).

Two routes were started from the rebuilt database with the routing stage
of e23f8ae: fab-t7 with the old reserve set back in a working copy (0.30
and 0.20 on M2 and M4, 8 threads) and fab-t8 with main's (0.20 and 0.10,
6 threads). Both take fab-t6's placement and clock tree
as they are, which assumes that neither placement nor the clock tree
depends on the straps above M2.
CI's placement of e23f8ae (3 threads, new straps) and fab-t6's (8 threads,
old straps) are identical in every cell's location and orientation, so at
least the placement does not.

Fab-t8's global route cleared after 14 extra iterations (fab-t6: 31) and
read -67.42 ps before the repair (fab-t6: -100.19 ps). The repair resized
454 cells (404 by threshold voltage) and added 366 hold buffers, and after
the second global route::

  worst slack max -17.12
  tns max -224.39
  worst slack min 14.24

=====  ===============  ===============  ===============
Pass   fab-t8 markers   fab-t6 markers   fab-t1 markers
=====  ===============  ===============  ===============
0      37,241           42,811           26,956
1      18,941           23,613           9,117
2      19,880           25,284           9,057
3      5,981            10,593           623
4      2,667            7,031            51
5      1,759            5,266            25
6      1,337            4,336            25
7      975              3,678            0
8      860
9      790
10     623
11     495
12     362
13     218
14     162
15     154
16     142
=====  ===============  ===============  ===============

The wider pitch thus takes about 44% off the markers at pass 3, spread over
M2 to M4 as before (1,694, 1,676 and 1,664), and 69% at pass 6, but fab-t8
still trails fab-t1 by many passes. From pass 14 each pass removed less
than a tenth of what was left, and the run was stopped with the session
after pass 16 with 142 markers, so whether it clears is not known. The report of pass 10 puts the 623 markers at the
edges of the band next to the macro rows between x = 75 and 120 um: 237 in
the 30 by 15 um box at (75, 45) and 222 in the 45 by 15 um box at (75, 90),
most of them end-of-line keep-out (234), shorts (136) and metal spacing
(124). Fab-t7, with the old reserve, stopped after 77
extra iterations with 24 units of overflow left::

  [WARNING GRT-0704] Try reduce the layer adjustment from 10% to 0%
  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Three global-route iterations on the rebuilt database with one of the two
reserves set back show what each costs (2 threads):

=====================  ========
Reserve M2 / M3 / M4   Overflow
=====================  ========
0.30 / 0.25 / 0.20     726
0.30 / 0.25 / 0.10     272
0.20 / 0.25 / 0.20     260
0.20 / 0.25 / 0.10     83
=====================  ========

Fab-t6's 332 cleared in 31 iterations, so either reserve alone can probably
be given back, which the detailed router would feel on that layer. We gave
back M2's, the layer that pin access needs most, in trial fab-t9 (0.30 on M2
and 0.10 on M4 in a working copy of e23f8ae's routing stage, 8 threads, from
the same rebuilt database). Its global route cleared after 24 extra
iterations and read -79.69 ps before the repair, which resized 615 cells
(520 by threshold voltage) and added 364 hold buffers, and the second
global route then stopped the stage::

  worst slack max -19.02
  tns max -219.67
  worst slack min 0.72
  Error: route.tcl, 109 setup slack -19.016455153278 ps at global route, detailed route not started

The wires that the M2 reserve pushes off M2 cost about 2 ps of setup
against fab-t8, and the trial ended 0.02 ps below the floor.
