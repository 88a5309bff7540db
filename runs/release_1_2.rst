Release 1.2
===========

Release 1.2 puts a spare-cell fabric into the base layers and takes back
setup margin at SS (record *Spare fabric*). Its RTL also holds ``tdo`` and
``tdo_en`` at 0 while ``trst_n`` is low (75101f3), so release 1.1's layout
could not be reused and the release needed a new run from synthesis.

Run rel-1.2-c: the first clean run that routed
-----------------------------------------------

``make signoff NUM_CORES=8`` from a clean checkout of 75101f3 with an empty
``build/``, started at 15:09 (UTC). Each stage ran once, in order:

==================  ==========================================================
stage               result
==================  ==========================================================
synthesis           30,207 cells with the spare groups
placement           +67.18 ps at SS (ideal clocks), +54.49 ps after the
                    repair, hold +5.46 ps; utilization 52.3% after the swap
clock tree          -60.88 ps before its repair, +2.16 ps after, hold
                    +5.17 ps; worst register clock pin 48.0 ps at SS on the
                    estimate; TAP mean 309.3 ps against the core's 273.4 ps
global route        cleared after 3 extra iterations; -72.55 ps (TNS
                    -2,947.8 ps) and hold -8.32 ps before the repair, 220
                    slew buffers, 240 resized, 515 hold buffers, then
                    -7.39 ps (TNS -31.68 ps) and hold +15.06 ps
detailed route      25 passes in 40 min, 0 violations, 617,380 um
ECO                 slew session 17 buffers and the latency trims (routed
                    clean on its second attempt, after DRT-1231 on a stash
                    flop's SE pin); func +2.6 to +16.2 ps of setup with 56
                    swaps, hold +5.5 ps; shift hold -1.0 ps, one hold
                    buffer at ``u_mbist.u_sync_start.meta``, routed clean
sign-off            25 checks passed; ``clocks`` and ``electrical`` failed
==================  ==========================================================

Figures at the ECO are at SS on the flow's extraction. The detailed route,
which stopped at 40 markers in trial fab-t13 and needed 1 h 50 min at 6
threads in fab-t14, converged on its own here::

    27400, 11235, 11073, 1533, 328, 117, 50, 30, 23, 23, 8, 7, 7, 1 (x11), 0

Sign-off (``signoff run --record`` inside the run) wrote
``setup_slack_ns=0.016243 hold_slack_ns=0.005051 logic_power_mw=16.413
power_mw=44.628 synth_cells=30207 wire_length_um=618436``, so setup at SS
is back above the +10 ps goal and power in the full-rate window is
0.75 mW under the 17.16 mW goal. ``clocks`` failed only on the two pending
rows, port skew and clock-pin slew at TT, with the words "nothing fails
under the pending row ... remove the row". ``electrical`` failed on data
slew::

    fail slew/func/SS: 2 pins over; worst _45531_/A1 0.3495 ns (at most 0.32), _45851_/A1 0.3486 ns (at most 0.32)
    fail slew/func/FF: 20 pins over; worst u_stash.g_entry[64].key_q[0]$_DFF_P_/SE 0.3376 ns (at most 0.32), ...

Both nets were known to the ECO. ``net5325`` (a ``BUFx6f`` on 20 loads)
read 317.1 ps in the slew session, which took seven far loads onto three
buffers; its rerouted wire then carried 48.5 fF to the other 13, and the
func session's slew swap to SLVT was not enough. ``net7944``, a scan
enable branch of 68 loads across the stash, was under the session's 285 ps
grouping level on the routed database and read 337.6 ps at FF after the
later incremental routes. The flow's own extraction of ``final.odb``
equals sign-off's SPEF byte for byte past the header, so the flow could
see both. ``flow/eco_slew.tcl`` now runs a second time after the hold
buffers, on a fresh extraction and without trims (3352183). Tried alone on
this run's ``9_eco.odb`` it selected exactly three nets (``net5325`` at
349.5 ps, ``net7944`` at 337.6 ps and ``net7963`` at 307.5 ps) and placed
six buffers; that trial was stopped at 66 markers after pass 7 of its
incremental route, once the full run below had started.

The project's checks after sign-off on the same database:

* passed: ``make insertion-delay`` (latest sink 330.5 ps at SS, mean
  288.5 ps, macro lead 53.3 to 69.8 ps), ``make slvt-share`` (17.40%),
  ``make reset-sim`` (both TAP cases, RTL and netlist), ``make scan-sim``
  (16 chains and 8 macros over 1,210 shift cycles), ``make
  check-floorplan``, ``make check-model``, ``make power-window``, ``make
  latency-match`` (``core_clk`` +3.1, +0.3 and -1.9 ps at SS, TT and FF;
  ``tck`` -0.9, -2.4 and -4.0 ps), ``make spare-cells`` and ``make
  spare-fixes`` (all four worked fixes in func and shift, on the routed
  database for the first time);
* failed: ``make chain-lengths`` and ``make check-test-pins``, because
  ``doc/test_pins.rst`` was written from an earlier stitch (now rewritten
  from this run's, b75989a), and ``make mutant-proofs``, where three of the
  four proofs stopped on "dut.g_spare_tap[1].u_group was not taken out of
  the design": the spare groups have no outputs, so nothing of them is left
  in the miter to check. The proof script now skips a box without outputs
  (3352183).

Run rel-1.2-d
-------------

``make signoff NUM_CORES=8`` in a clone of 3352183 with rel-1.2-c's
``build/`` copied in, started at 19:09. The clone was moved forward to
b75989a and dbecc89 before the sign-off step; those commits change only
``doc/test_pins.rst``, ``signoff/pending`` and ``scripts/mutant_proof.py``,
none of them an input of a flow stage. The stage keys hash their inputs'
content, so synthesis to the detailed route were taken from rel-1.2-c
unchanged, and the ECO ran again from ``9_route.odb``.

The ECO repeated rel-1.2-c's sessions exactly: the same ``.changes`` files
for the slew, func, shift and buffer sessions (each a byte-for-byte match,
DRT-1231 restarts included), and its buffer session wrote a database equal
to rel-1.2-c's ``9_eco.odb``. The new last slew session then found the same
three nets as the trial above and added six buffers::

    net net5325 driver place5325/Y BUFx6f_ASAP7_75t_SL slew 128.5 ps, 20 loads, worst 349.5 ps
    net net7944 driver wire7944/Y BUFx24_ASAP7_75t_L slew 40.8 ps, 68 loads, worst 337.6 ps
    net net7963 driver wire7963/Y BUFx24_ASAP7_75t_R slew 55.2 ps, 62 loads, worst 307.5 ps
    # 6 buffers added, detailed route 0 violations

Its incremental route cleared after pass 16 (16060, 3712, 2883, 867, 450,
237, 164, 66, 55, 52, 13, 8, 7, 7, 2, 2, 0). The final database was written
at 21:20.

Sign-off (``signoff run --record`` inside the run, with an empty
``signoff/pending``) gave::

    PASS  electrical   19 of 19 items passed, 597 s
    PASS  clocks       21 of 21 items passed, 835 s
    figures: ... power_mw=44.63 period_ns=0.8 setup_slack_ns=0.015613 hold_slack_ns=0.005371 ... logic_power_mw=16.414
    SIGNOFF PASS host_lookup: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The worst data slew is now 292.1 ps at SS (``_47099_/D``) and 299.0 ps at
FF, against 320 ps. Setup at SS reads +15.6 ps (rel-1.2-c: +16.2 ps), hold
+5.37 ps at FF, and power outside the macros 16.414 mW in the full-rate
window. The static drop is 1.00% on VDD and on VSS. ``lock`` was not
applicable because the clone lay outside the project's folder, and
``record`` because a recording run writes ``runs/signoff.csv``, which is
committed from this run.

The project's checks that ``make signoff`` runs after sign-off, on the same
database, all passed, and the run ended at 22:28 with ``make signoff: every
check passed``:

* ``make insertion-delay``: latest sink 330.7 ps at SS, mean 288.6 ps,
  macro lead 52.9 to 69.5 ps (``INSERTION-DELAY PASS``);
* ``make slvt-share``: 17.39% of the cells;
* ``make reset-sim``: both TAP cases on the RTL and the synthesis netlist;
* ``make scan-sim``: 16 chains and 8 macros over 1,210 shift cycles;
* ``make chain-lengths``, ``make check-floorplan`` and ``make
  check-test-pins`` (``doc/test_pins.rst matches build/flow/final.odb``);
* ``make check-model``, ``make mutant-proofs`` (4 mutants equivalent in
  operation) and ``make power-window``;
* ``make latency-match``: ``core_clk`` +3.3, +0.4 and -1.8 ps from release
  1.0's mean at SS, TT and FF, ``tck`` -0.9, -2.4 and -4.0 ps (15 figures
  within 5 ps);
* ``make spare-cells`` and ``make spare-fixes``: every check in func,
  mbist and shift.

Pictures of the final database: ``runs/release_1_2_units.png`` (cells by
unit) and ``runs/release_1_2_clock.png`` (the clock network by level).

Run rel-1.2-e: the release run
------------------------------

``make signoff NUM_CORES=8`` from a clean checkout of 6295497 (the records
of rel-1.2-d, whose design is that of d61cf48) with an empty ``build/``,
started at 23:14. Synthesis ended at 23:15, the clock tree at 23:30, the
detailed route at 00:20 and the ECO at 01:58, and sign-off began at 02:04
after the GDS and the hand-off views.

The run repeated rel-1.2-d exactly. The synthesis netlist, the database of
every stage, the ECO's change lists (slew, func, shift, buffers and the last
slew session, DRT-1231 restarts included) and the final database, DEF,
netlist, abstract and timing models are byte for byte those of rel-1.2-d.
The SPEF and SDC files differ only in their date lines, and the GDS only in
the dates of its library and structure records. The one other difference is
in ``9_eco_slew.trims``, whose input hashes include the dated SPEF.

Sign-off (``signoff run --record`` inside the run) gave::

    PASS  slack        54 of 54 items passed, 515 s
    PASS  electrical   19 of 19 items passed, 514 s
    PASS  clocks       21 of 21 items passed, 709 s
    PASS  gatesim      24 of 24 items passed, 1044 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... power_mw=44.63 period_ns=0.8 setup_slack_ns=0.015613 hold_slack_ns=0.005371 ... logic_power_mw=16.414
    SIGNOFF PASS host_lookup: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every figure of its ``report.json`` equals rel-1.2-d's except the RTL
simulation's run time (7.48 s against 11.46 s), and the ``runs/signoff.csv``
that it wrote is the committed file. The figures and tables in this record
from rel-1.2-d are therefore those of the release database.

The project's checks after sign-off all passed, and the run ended at 02:51
(3 h 37 min) with ``make signoff: every check passed``. Their logs of
``make insertion-delay``, ``make slvt-share``, ``make latency-match``, ``make
spare-cells`` and ``make spare-fixes``, and the tables of ``make
check-model``, are byte for byte those of rel-1.2-d. ``make reset-sim`` (both
TAP cases on the RTL and the synthesis netlist), ``make scan-sim`` (16 chains
and 8 macros over 1,210 shift cycles), ``make chain-lengths``, ``make
check-floorplan``, ``make check-test-pins``, ``make mutant-proofs`` (4
mutants) and ``make power-window`` passed with the same lines.

Release verdict
---------------

``signoff run signoff/host_lookup.toml -j 4 --release --out DIR`` at commit
6295497, in a clone beside the project's folder so that the lock is
compared, with ``build/`` linked to run rel-1.2-e's build folder, started at
02:19 while the run's own checks went on and ended at 02:54 (34 min 43 s)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 834 s
    PASS  slack        54 of 54 items passed, 835 s
    PASS  gatesim      24 of 24 items passed, 1983 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS host_lookup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.2 is therefore commit 6295497 with the database of run rel-1.2-e.

The earlier verdict, at commit d61cf48 on rel-1.2-d's ``build/``:
``signoff run signoff/host_lookup.toml -j 4 --release --out DIR`` at commit
d61cf48 (which holds this run's ``runs/signoff.csv``), in a clone beside the
project's folder so that the lock is compared, on run rel-1.2-d's
``build/``, started at 21:54 and gave::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS host_lookup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The fabric as built
-------------------

``make spare-cells`` on the final database of rel-1.2-e (the same lines as
rel-1.2-d's)::

    spare groups: 65 core and 2 TAP of 65 and 2, logic clusters: 45; 67 groups and 45 clusters complete
    spare cells: 1657, 200.3 um2
    general reach of 34300 standard cells to 67 complete groups
      worst 14.28 um at wire7851, limit 15 um
    dense reach of the engine registers to the gates of 112 complete groups and clusters
      worst 3.62 um at u_engine.stash_write_index[6]$_SDFFE_PN0P_, limit 5 um
    func, SS, engine: worst control setup slack 84.3 ps
    func, SS, decode: worst control setup slack 79.5 ps
    func, SS, result: worst control setup slack 121.8 ps
    func, SS, tap: worst control setup slack 622.3 ps

Of the 1,657 spare cells, 1,075 come from synthesis (67 groups of 16 cells,
and the root gate with its two ties); the flow adds the 45 logic clusters
and the spare tree. The decode, result and TAP registers lie within 3.56,
3.73 and 3.19 um of spare gates, and no control endpoint has less than one
spare stage (54.0 ps) of setup slack at SS, so the list of such endpoints is
empty.

.. figure:: release_1_2_spares.png

   The final database of rel-1.2-e (``make pictures``): the units paled, the
   spare groups in black and the logic clusters in dark red.

Setup at SS
-----------

The setup goal of release 1.2 is at least +10 ps at SS in ``func`` and
``mbist``, with release 1.0's +14.5 ps as the aim. Run rel-1.2-d reads
+15.6 ps on sign-off's extraction. The worst path is still the stash's
drain read, now from ``u_stash.read_select[52]`` to ``u_stash.read_key[20]``,
and the stash's group compare follows at +16.2 to +19.2 ps. Against release
1.1's worst path (record *Spare fabric*, section "Setup margin at SS"):

=============================  ==========  ==========  ==========
part of the worst path         1.0 (ps)    1.1 (ps)    1.2 (ps)
=============================  ==========  ==========  ==========
launch clock                   265.88      279.86      256.9
capture clock                  242.94      230.28      238.0
clock reconvergence pessimism                          13.6
data path                      715.75      715.32      731.1
setup time                                             22.9
slack                          +29.27      +5.02       +15.6
=============================  ==========  ==========  ==========

The capture register's clock now comes 18.9 ps before the launching flop's,
against 49.6 ps in release 1.1, because the drain pointer's branch keeps the
tree builder's cells. The data path is 15.8 ps longer than in 1.1. On the
select bit's net it passes a ``BUFx3`` repair buffer on each side of a
``max_length`` buffer, then an ``OAI22``, three ``OR4`` and an ``OA21``, and
the ECO's swaps stop at their 15 ps target.

Power by class
--------------

Power in the window of ``test=workload`` (10,477.6 to 13,037.6 ns) at TT,
from sign-off's per-instance power table of run rel-1.2-d, against release
1.1's figures as recorded in *Release 1.1*:

.. Generated by scripts/power_classes.py from sign-off's power/instances.tsv of rel-1.1, rel-1.2-d; column rel-1.1 (runs/release_1_1.rst) as recorded.

========================  =======  =========  ======
class                     rel-1.1  rel-1.2-d  change
========================  =======  =========  ======
spare cells               none     0.005
clock buffers             4.316    4.434      +2.7%
clock gates               0.220    0.225      +2.1%
registers                 5.281    5.318      +0.7%
logic                     6.670    6.432      -3.6%
leakage (standard cells)  0.272    0.276      +1.3%
macros                    28.251   28.216     -0.1%
outside the macros        16.487   16.414     -0.4%
========================  =======  =========  ======

The spare cells take 5 uW, because the root gate and the group gates are
shut in operation and their flops and tree see no clock. The clock buffers
take 0.12 mW more than in 1.1 and the logic 0.24 mW less; we did not split
either change by branch or unit. Outside the macros release
1.2 draws 16.414 mW in the window, 0.4% under release 1.1 and 0.75 mW under
the 17.16 mW goal.

Study runs of sign-off's power check on the same database, with the
project's configuration and no window (run rel-1.2-whole) and with
``workload = "test=seed_enable+load+placement"`` and no window (run
rel-1.2-load), against release 1.1's study runs as recorded:

.. Generated by scripts/power_classes.py from sign-off's power/instances.tsv of rel-1.1-whole, rel-1.2-whole; column rel-1.1-whole (runs/release_1_1.rst) as recorded.

========================  =============  =============  ======
class                     rel-1.1-whole  rel-1.2-whole  change
========================  =============  =============  ======
spare cells               none           0.005
clock buffers             3.045          3.119          +2.4%
clock gates               0.193          0.193          +0.0%
registers                 2.435          2.450          +0.6%
logic                     2.931          2.828          -3.5%
leakage (standard cells)  0.272          0.276          +1.5%
macros                    28.055         28.045         -0.0%
outside the macros        8.604          8.594          -0.1%
========================  =============  =============  ======

.. Generated by scripts/power_classes.py from sign-off's power/instances.tsv of rel-1.1-load, rel-1.2-load; column rel-1.1-load (runs/release_1_1.rst) as recorded.

========================  ============  ============  ======
class                     rel-1.1-load  rel-1.2-load  change
========================  ============  ============  ======
spare cells               none          0.005
clock buffers             2.487         2.546         +2.4%
clock gates               0.179         0.179         -0.0%
registers                 1.799         1.810         +0.6%
logic                     2.322         2.258         -2.7%
leakage (standard cells)  0.273         0.277         +1.6%
macros                    28.061        28.050        -0.0%
outside the macros        6.787         6.799         +0.2%
========================  ============  ============  ======

Each study run is ``signoff run -j 2 --only power --out DIR`` with a copy of
``signoff/host_lookup.toml`` that differs only in its ``[power]`` table, in
a clone of dbecc89 on run rel-1.2-d's ``build/``. They give ``power_mw``
36.639 and 34.849 mW. Over the whole run and on the insert-heavy workload
the slice draws what release 1.1 drew outside the macros, within 0.2%.

Every sign-off figure
---------------------

Every figure of sign-off's ``report.json`` of release 1.1 (the table of
*Release 1.1*, six significant digits) and of run rel-1.2-d, with each
check's verdict:

.. Generated by scripts/compare_reports.py from the rel-1.1 column of runs/release_1_1.rst and the report.json of rel-1.2-d.

======================================  ========  =========  ============
figure                                  rel-1.1   rel-1.2-d  change
======================================  ========  =========  ============
``bench_lookup_rate_pct``               96.75     96.75      same
``bench_min_lookup_rate_pct``           96.75     96.75      same
``bench_max_lookup_rate_pct``           96.75     96.75      same
``bench_latency_cycles``                6         6          same
``bench_min_latency_cycles``            5         5          same
``bench_max_latency_cycles``            6         6          same
``bench_r1_lookups_per_100``            61.5      61.5       same
``bench_min_r1_lookups_per_100``        61.5      61.5       same
``bench_max_r1_lookups_per_100``        61.5      61.5       same
``bench_r1_ready_low_max``              3         3          same
``bench_min_r1_ready_low_max``          3         3          same
``bench_max_r1_ready_low_max``          3         3          same
``rtl_simulation_s``                    10.456    11.46      +1.004
``lines_percent``                       99.2366   99.2366    same
``branches_percent``                    98.7952   98.7952    same
``mutants_percent``                     93.3333   93.3333    same
``control_mutants_percent``             90        90         same
``synth_cells``                         29,238    30,207     +969
``logic_cells``                         26,680    27,509     +829
``registers``                           8840      8974       +134
``crossings``                           78        78         same
``die_area_um2``                        22,952    22,952     same
``die_width_um``                        151       151        same
``die_height_um``                       152       152        same
``core_area_um2``                       22261.1   22261.1    same
``core_width_um``                       148.824   148.824    same
``core_height_um``                      149.58    149.58     same
``placed_cells``                        34,550    35,957     +1407
``cell_area_um2``                       6802.72   6998.78    +196.059
``macro_area_um2``                      5617.92   5617.92    same
``utilisation_pct``                     56.3601   57.2408    +0.880739
``wire_length_um``                      634253    618834     -15419.4
``vias``                                637,611   660,044    +22433
``wire_length_M1_um``                   0         0          same
``wire_length_M2_um``                   91828.6   89508.7    -2319.9
``wire_length_M3_um``                   187971    181586     -6385.47
``wire_length_M4_um``                   111517    113448     +1930.89
``wire_length_M5_um``                   88753.7   83978.4    -4775.32
``wire_length_M6_um``                   105788    102019     -3769.34
``wire_length_M7_um``                   48393.7   48294.4    -99.3
``wire_length_M8_um``                   0         0          same
``wire_length_M9_um``                   0         0          same
``wire_length_Pad_um``                  0         0          same
``router_violations``                   0         0          same
``power_mw``                            44.7371   44.6299    -0.107234
``internal_power_mw``                   36.4192   36.3812    -0.0379914
``switching_power_mw``                  7.01479   6.94193    -0.0728638
``leakage_power_mw``                    1.30307   1.30673    +0.00366163
``clock_power_mw``                      4.5358    4.65852    +0.122716
``sequential_power_mw``                 5.28099   5.31872    +0.0377339
``combinational_power_mw``              6.66975   6.43694    -0.232814
``macro_power_mw``                      28.2505   28.2157    -0.0348104
``pad_power_mw``                        0         0          same
``workload_ns``                         2560      2560       same
``workload_energy_nj``                  114.527   114.252    -0.274544
``ir_drop_pct``                         1.00129   1.00071    -0.000575714
``ir_drop_mv``                          7.009     7.005      -0.004
``drc_violations``                      0         0          same
``drc_stock_markers``                   74,736    74,804     +68
``wire_capacitance_SS_pf``              126.581   122.518    -4.06258
``wire_capacitance_TT_pf``              126.581   122.518    -4.06258
``wire_capacitance_FF_pf``              126.581   122.518    -4.06258
``setup_slack_func_SS_ns``              0.005016  0.015613   +0.010597
``hold_slack_func_SS_ns``               0.017826  0.006605   -0.011221
``setup_slack_func_TT_ns``              0.148923  0.184663   +0.03574
``hold_slack_func_TT_ns``               0.014406  0.008965   -0.005441
``setup_slack_func_FF_ns``              0.21439   0.238616   +0.024226
``hold_slack_func_FF_ns``               0.007086  0.005506   -0.00158
``setup_slack_mbist_SS_ns``             0.005016  0.015613   +0.010597
``hold_slack_mbist_SS_ns``              0.017826  0.006605   -0.011221
``setup_slack_mbist_TT_ns``             0.148923  0.184663   +0.03574
``hold_slack_mbist_TT_ns``              0.014406  0.008965   -0.005441
``setup_slack_mbist_FF_ns``             0.21439   0.238616   +0.024226
``hold_slack_mbist_FF_ns``              0.007086  0.005506   -0.00158
``setup_slack_shift_SS_ns``             0.445395  0.396464   -0.048931
``hold_slack_shift_SS_ns``              0.017617  0.006349   -0.011268
``setup_slack_shift_TT_ns``             0.531429  0.495054   -0.036375
``hold_slack_shift_TT_ns``              0.013991  0.00818    -0.005811
``setup_slack_shift_FF_ns``             0.575179  0.547885   -0.027294
``hold_slack_shift_FF_ns``              0.005901  0.005371   -0.00053
``period_ns``                           0.8       0.8        same
``period_core_clk_ns``                  0.8       0.8        same
``period_tck_ns``                       20        20         same
``setup_slack_ns``                      0.005016  0.015613   +0.010597
``hold_slack_ns``                       0.005901  0.005371   -0.00053
``clock_arrival_core_clk_func_SS_ns``   0.267314  0.266583   -0.000730594
``clock_arrival_tck_func_SS_ns``        0.227274  0.226276   -0.000998317
``clock_arrival_core_clk_func_TT_ns``   0.208025  0.207561   -0.000463614
``clock_arrival_tck_func_TT_ns``        0.162099  0.158014   -0.00408538
``clock_arrival_core_clk_func_FF_ns``   0.176368  0.176239   -0.000129178
``clock_arrival_tck_func_FF_ns``        0.127522  0.121031   -0.0064906
``clock_arrival_core_clk_mbist_SS_ns``  0.267314  0.266583   -0.000730594
``clock_arrival_tck_mbist_SS_ns``       0.227274  0.226276   -0.000998317
``clock_arrival_core_clk_mbist_TT_ns``  0.208025  0.207561   -0.000463614
``clock_arrival_tck_mbist_TT_ns``       0.162099  0.158014   -0.00408538
``clock_arrival_core_clk_mbist_FF_ns``  0.176368  0.176239   -0.000129178
``clock_arrival_tck_mbist_FF_ns``       0.127522  0.121031   -0.0064906
``clock_arrival_core_clk_shift_SS_ns``  0.266865  0.266212   -0.000652709
``clock_arrival_core_clk_shift_TT_ns``  0.207354  0.206869   -0.000485056
``clock_arrival_core_clk_shift_FF_ns``  0.175595  0.175371   -0.000223678
``clock_latency_ns``                    0.267314  0.266583   -0.000730594
``clock_skew_ns``                       0.128531  0.13707    +0.008539
``port_skew_ns``                        0.083873  0.0807123  -0.00316071
``clock_slew_ps``                       55.807    44.356     -11.451
``timed_endpoints``                     64,978    65,349     +371
``exceptions``                          9         10         +1
``excepted_endpoints``                  330       348        +18
``max_delays_ns``                       0.8       0.8        same
``all_levels_cells``                    26,680    27,509     +829
``lookup_gpps``                         1.20937   1.20937    same
``die_aspect``                          1.00662   1.00662    same
``logic_power_mw``                      16.4865   16.4142    -0.0723238
======================================  ========  =========  ============

===========  =======  =========
check        rel-1.1  rel-1.2-d
===========  =======  =========
lock         n/a      n/a
design       pass     pass
bench        pass     pass
coverage     pass     pass
mutants      pass     pass
gatesim      pass     pass
size         pass     pass
equiv        pass     pass
rtl          pass     pass
structure    pass     pass
crossings    pass     pass
frozen       n/a      n/a
placement    pass     pass
macros       pass     pass
grid         pass     pass
routing      pass     pass
antenna      n/a      n/a
power        pass     pass
ir           pass     pass
drc          pass     pass
lvs          pass     pass
corners      pass     pass
parasitics   pass     pass
slack        pass     pass
clocks       pass     pass
electrical   pass     pass
sdc          pass     pass
constrained  pass     pass
exceptions   pass     pass
rebuilt      n/a      n/a
levels       n/a      n/a
goals        pass     pass
faults       n/a      n/a
record       n/a      n/a
===========  =======  =========

Where the two differ beyond the setup and power above:

* Synthesis gives 30,207 cells against 29,238. The spare groups and their
  root gate bring 1,075 cells (67 groups of 16 and the root gate with its
  two ties, counted by instance name in the synthesis netlist). The
  function's own cells are 29,132 after synthesis, 106 fewer than in 1.1;
  that difference was not traced. The registers rise by 134, the spare
  flops of 67 groups.
* Placed cells rise by 1,407 and cell area by 196 um2, of which 200.3 um2
  are the spare cells with their clusters (``make spare-cells``).
  Utilization after the scan swap is 52.3% (``make check-floorplan``).
* Hold at SS is +6.35 ps against +17.6 ps (``shift``, from
  ``scan_in[3]``), and at FF +5.37 ps against +5.90 ps (``shift``, from
  ``scan_in[2]``). The aim of +3 ps holds in
  every mode and corner.
* The clock-pin slew at TT is 44.36 ps against 55.81 ps, and the worst data
  slew 299.0 ps at FF against 286.7 ps.
* Release 1.2 times 65,349 endpoints against 64,978 (the spare flops and
  their latches) and has one exception more, the false path from ``trst_n``
  to ``tdo`` and ``tdo_en``.
* The mean register latency of ``core_clk`` at SS is +3.3 ps from release
  1.0's (1.1: +4.0 ps). Release 1.2 aimed at 3 ps and misses that aim by
  0.3 ps in ``func`` and ``mbist`` (+3.1 ps in ``shift``); the bound of
  5 ps holds for all 15 means.

Clock network
-------------

``make insertion-delay`` on sign-off's extraction of run rel-1.2-d:

=============  ======  =====  ===========  =============  ===================  ===============
mode           corner  sinks  latest (ps)  earliest (ps)  register mean (ps)   macro lead (ps)
=============  ======  =====  ===========  =============  ===================  ===============
func, mbist    SS      9,006  330.7        109.0          288.6                52.9 to 69.5
func, mbist    TT      9,006  254.4        85.4           222.8                45.6 to 52.9
func, mbist    FF      9,006  213.9        72.9           187.6                41.8 to 44.9
shift          SS      9,452  330.7        109.0          287.9                52.2 to 68.8
shift          TT      9,452  254.4        85.4           222.0                44.8 to 52.1
shift          FF      9,452  213.9        72.9           186.8                40.9 to 44.0
=============  ======  =====  ===========  =============  ===================  ===============

The latest sink is a stash flop (``u_stash.g_entry[28].next_hop_q[10]``),
19.3 ps under the 350 ps limit (release 1.1: 320.8 ps). The earliest sink
is the clock pin of the spare fabric's root gate (``u_spare_clock.u_gate``). ``tck`` reaches its 180
registers between 227.9 and 236.1 ps at SS.
