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

Release verdict
---------------

``signoff run signoff/host_lookup.toml -j 4 --release --out DIR`` at commit
d61cf48 (which holds this run's ``runs/signoff.csv``), in a clone beside the
project's folder so that the lock is compared, on run rel-1.2-d's
``build/``, started at 21:54 and gave::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS host_lookup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The comparison of release 1.2's reports with release 1.1's and the
README's table of release 1.2 figures have not been written yet.
