First full pass to GDS and sign-off
===================================

The first ``make signoff`` that reached GDS ran on RTL 8cf2a78 with the
flow of commit 01b5be1 (8 threads), and then ``signoff run`` with every
check. The stages were built in the repository's build folder from the
committed files (stage keys by content), after the GDS target's output name
was fixed in commit 5c69464.

Routing
-------

Placement at 0.45 target density, a clock tree without a non-default rule,
and a global route that routes the critical fifth of the nets first with
reserves of 0.30, 0.25 and 0.20 on M2 to M4 gave no overflow and -14.3 ps
of setup at SS after repair. Detailed routing then converged in 24.8
minutes, where the previous attempt (0.60 density, flat 0.10 reserve,
double-width clock rule) still had 39,459 violations after 84 minutes::

    [INFO DRT-0199]   Number of violations = 23947.
    [INFO DRT-0199]   Number of violations = 7696.
    [INFO DRT-0199]   Number of violations = 6584.
    [INFO DRT-0199]   Number of violations = 468.
    [INFO DRT-0199]   Number of violations = 43.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 03:03:34, elapsed time = 00:24:48, memory = 10515.54 (MB), peak = 12149.23 (MB)

Sign-off
--------

``SIGNOFF FAIL``. Every layout, deck and function check passed: routing,
antenna, DRC (0 judged markers; 72,863 markers in the 14 rules that stock
blocks also break are not judged), LVS, placement, macros, grid, power, IR,
equivalence, RTL against netlist, gate-level simulation, crossings,
structure, constraints and exceptions. The misses:

=====================  =============================================  ===========
check                  figure                                         limit
=====================  =============================================  ===========
setup, func and mbist  -114.0 ps at SS, 192 of 18,480 endpoints,      0
                       TNS -5.979 ns
hold, all modes        -3.9 ps at FF, 5 endpoints                     0
data slew              420 ps at 229 clock-gate SE pins (SS)          320 ps
clock-pin slew         62.4 ps at 2 stash flops (TT)                  60 ps
insertion delay        356.6 ps at SS (own script)                    350 ps
=====================  =============================================  ===========

Setup at TT and FF, and every corner in ``shift``, passed (+104 ps TT,
+207 ps FF in func; +396 ps SS in shift). Other figures of the run: power
38.1 mW on the workload at TT (macros 29.2 mW with 0.14 mW added to each),
static IR drop 0.67% on VDD and 0.81% on VSS, utilization 54.8%, lookup
rate 1.209 G/s.

The worst setup path starts at a stash read-select flop, an ``SDFHx1``
whose output net the extraction loads with 21.8 fF where the flow's
estimate for the same cell places gives 15.3 fF. Along that path the extracted loads of the long nets
were 12 to 45% above the estimate, and on the same routed database the
estimate reads -12.6 ps where the extraction reads -114.0 ps. The hold
misses are reset-synchronizer and engine paths that the repair had at +3 ps
on estimated parasitics. The SE slew comes from ``scan_en``, which the
repair at global route left alone because case analysis holds it at 0.

What followed (commit 5c69464): repair at global route uses 35% more
signal-wire capacitance, lifts the case on ``scan_en`` for
``repair_design`` and keeps an 8 ps hold margin; the tree splits slow leaf
nets and trims delay buffers ahead of the latest sinks. The macros' Liberty
power turned out to be 3.51 mW each without the addition, so the addition
was dropped (commit b2bf439).

An ECO script on the routed database (repair on extracted parasitics, then
an incremental global and detailed route) was tried once in a scratch
folder and crashed in detailed routing (exit 139) before any result; it is
not part of the flow.

Design review runs
------------------

B3: after the tree all 592 macro input pins had at least +36.2 ps of hold
at FF in every mode (placement parasitics), and no macro pin is among the
worst hold endpoints of sign-off at FF in any mode, so no delay cells were
put on them. The macro clock lead was 54.6 to 65.4 ps at SS and 36.7 to
40.5 ps at FF after the tree, and 51.4 to 74.3 ps at SS and 39.0 to
47.6 ps at FF on the routed layout.

L6: in ``shift`` the TAP's 180 sinks are clocked through ``clock_mux``
from the core tree. After the tree the TAP mean was 303.5 ps against a core
mean of 310.6 ps with no pad buffers needed. Every sink, TAP included, was
under 356.6 ps on the routed layout, and hold in ``shift`` missed only on
the five reset and engine endpoints above, none on a TAP path.
