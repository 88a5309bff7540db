Release 1.0
===========

Release 1.0 is the database of one ``make signoff`` from a clean checkout of
commit cf04719 with an empty ``build/`` and 8 threads (run rel-1.0 in the
runs table). It started at 14:07 and ended at about 18:15. Beside it, at the
same thread count, a second clean checkout ran the same flow without the
post-route slew session (commit 890424f, run rel-noslew) as a fallback.

Two earlier clean runs of the same kind (commits ee3c6b6 and 67ec42b) were
stopped by hand in detailed routing, when a kill meant for one of them
reached both. Their ``6_repair.odb`` and ``8_cts.odb`` were byte for byte the
same, and so were the rel-1.0 and rel-noslew databases through routing, so
the flow repeats exactly at 8 threads on this machine. It did not repeat the
fourth pass, which ran on another machine: synthesis gave 29,238 cells
against 29,304, and placement, chains and the slew pins differ from there on.

Verdict of the run
------------------

``signoff run signoff/host_lookup.toml --record`` in that run gave::

    FAIL  electrical   19 of 20 items passed, 775 s
            fail pending/*: nothing fails under the pending row host_lookup:electrical: remove the row
    SIGNOFF FAIL host_lookup (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every slew, capacitance and timing item passed. The only failing item was
the row for data slew in ``signoff/pending``, which the commit still held
and which the new slew session had made stale. Of the project's scripts,
``make chain-lengths`` and ``make check-test-pins`` failed, because the
committed test pin map was still the fourth pass's::

    chain  0 FAIL  553 flops, 5 lockup latches, scan_out inverted
        latches is 5, the pin map says 6
    CHAIN-LENGTHS FAIL: 13 problems in build/flow/final.odb
    CHECK-TEST-PINS FAIL: doc/test_pins.rst differs from the final database; run make test-pins

The other scripts passed: insertion delay (310.1 ps at SS), SLVT share
(18.75%), four-state reset simulation on RTL and netlist, scan shift
simulation, floorplan, timing model and the four mutant proofs
(``MUTANT-PROOF PASS: 4 mutants equivalent to the design in operation``).
The run ended with ``make signoff: failed: signoff chain-lengths
check-test-pins``.

The fallback run rel-noslew gave ``SIGNOFF OPEN``, open on data slew alone
(20 pins over at SS, 34 at FF, worst 349.2 ps), with setup +15.8 ps and hold
+0.64 ps. It is kept only as the comparison in the table below.

The two final-netlist simulations of the hand-back passed in this run. Scan
shift (``make scan-sim``) gave ``SCAN-SIM PASS: 16 chains and 8 macros over
1194 shift cycles``, and sign-off's gate-level check passed all 24 runs, the
MBIST runs through the TAP among them::

    CHECK MBIST status: done, eight macros pass, first failing addresses 0, request dropped
    CHECK MBIST stuck cell: cell 9c of macro 5 stuck, that macro alone failed, first failing address 9c
    CHECK MBIST stuck cell: cell 03 of macro 2 stuck, that macro alone failed, first failing address 03

The timing model check (``make check-model``) agreed with flat timing to
within the tolerance of every port group at SS and FF, the largest gap being
+15.26 ps on ``res_data[8]`` hold at SS (tolerance 25 ps)::

    slow    result    hold       71.28      85.96      +15.26  res_data[8]      25.0  ok
    CHECK-MODEL PASS: build/checks/model

Fix and release verdict
-----------------------

The pin map was written again from the release database by its generator
(commit 844818e) and the pending row was removed (commit 38da467). Neither
commit touches an input of a flow stage, so ``make signoff`` at 38da467
rebuilds the same database. The full rebuild was later run at 07157e6 (see
Not run or left open). On the rel-1.0 database, at commit 38da467 (tag
``v1.0``):

* ``signoff run signoff/host_lookup.toml --release`` gave ``SIGNOFF PASS
  host_lookup: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults`` (electrical 19 of 19 items, slack 54 of 54, gatesim 24 of 24);
* ``make chain-lengths`` and ``make check-test-pins`` gave ``CHAIN-LENGTHS
  PASS`` (16 chains of 552 to 553 flops, 8,840 of 8,840 scan flops) and
  ``CHECK-TEST-PINS PASS``.

Figures
-------

==========================  ==============  ==============  ==============
figure                      fourth pass     rel-noslew      rel-1.0
==========================  ==============  ==============  ==============
setup, func SS (ps)         +8.3            +15.8           +14.5
hold, worst (ps)            +8.05 (FF)      +0.64 (FF)      +0.13 (FF)
data slew, pins over        4 SS, 8 FF      20 SS, 34 FF    0
insertion delay SS (ps)     318.6           308.5           310.1
SLVT share                  18.59%          18.76%          18.75%
IR drop VDD / VSS           0.72% / 0.80%   0.65% / 0.83%   0.65% / 0.83%
power at TT (mW)            38.7            38.67           38.67
==========================  ==============  ==============  ==============

The worst hold path of both runs is a scan input, ``scan_in[2]`` or
``scan_in[3]`` into a stash or front-end SI pin in shift and func at FF. Its
margin is small: the ECO's own timing read +8.2 ps there on the parasitics
that it extracted, and sign-off, with its own extraction and the 5% derate,
+0.13 ps. Why the two differ by 8 ps on this one path was not traced.

CI
--

``.ci/run`` on a clean clone of cf04719, with an empty ``HOME`` and a bare
environment, passed in 1,332 s (22.2 minutes), while the two release runs
routed beside it. The later commits change nothing that CI's checks judge,
but CI was not run again on them.

Not run or left open
--------------------

* ``make signoff`` in full at 38da467 itself. The full run was made at
  07157e6, which adds only documents and run records to 38da467, from a clean
  checkout with an empty ``build/`` and 8 threads on a second machine of the
  same kind. It took 2 h 10 min, gave ``SIGNOFF PASS`` and ended with
  ``make signoff: every check passed``, with the figures of rel-1.0 to the
  last digit (setup +14.505 ps, hold +0.126 ps, 38.673 mW and 29,238 cells
  after synthesis). Release 1.0 therefore rebuilds from its commit.
* The integration notes kept the fourth pass's figures for insertion delay,
  power, drop and the model check until commit e2c2d72, which gives this
  run's.
