Second pass: repair on derated wire capacitance, and a threshold-voltage ECO
============================================================================

The second ``make signoff`` ran on RTL 8cf2a78 with the flow of commit
5c69464 (8 threads). It differs from the first pass in the repair at global
route, which counts 35% more capacitance on the signal layers, lifts the
case on ``scan_en`` for ``repair_design`` and keeps 8 ps of hold margin, and
in the clock tree, which splits slow leaf nets and trims delay buffers ahead
of the latest sinks.

=================================  ==============  ==============
figure (func, SS unless stated)    first pass      second pass
=================================  ==============  ==============
global route before repair (ps)    -46.9           -80.1 (derated)
global route after repair (ps)     -14.3           -13.8 (derated)
TNS after repair (ps)              -96.3           -159.9 (derated)
hold after repair (ps)             +3.1            +6.5
detailed route                     24.8 min, 0     25.7 min, 0
first-pass router markers          23,947          22,561
extracted setup, flow's STA (ps)   -114.0          -26.8
extracted TNS (ps)                 -5,979          -336.8
extracted hold at FF (ps)          -3.5            -0.4
=================================  ==============  ==============

The derated repair moved the gap between estimate and extraction from
about 100 ps to about 13 ps on the worst path.

Threshold-voltage ECO
---------------------

A scripted ECO on the routed database was tried as a stage between routing
and the final database: extraction, then ``repair_timing -sequence vt_swap``,
which only swaps cells between the L, R and SL flavours (equal size and
pins in the kit's LEFs). On the second pass it swapped 21 cells and took
setup from -26.8 ps to +0.37 ps on extracted parasitics::

    worst slack max -26.83
    ECO: 0 size changes taken back
    ECO: 21 cells swapped to another flavour
    worst slack max 0.37

Two problems kept it out of the flow. The resizer crashes on the first swap
(``GlobalRouter::addDirtyNet``, signal 11) unless the global router's
incremental mode is opened first, and once it is open every swap removes
the wires of the nets on the swapped cell: sign-off's trace then found 75
open nets, all on swapped cells, for example::

    fail opens: 75 of 32587 nets open: _08443_ (_36617_/B1 on M1 at 71.297 57.942 um does not reach _29792_/A), ...

On the first pass the same swaps (with sizing allowed) reached -3.3 ps from
-114.0 ps, and the size changes among them had to be taken back, which left
-37.7 ps. A first attempt with full repair and an incremental detailed
route crashed in the router (exit 139). The ECO stage therefore needs the
swapped nets routed again, or the swaps applied in a way that keeps the
wires, and is open.

Sign-off
--------

``make signoff`` without the ECO stage (commit 210d729) gave ``SIGNOFF
FAIL``. Every check passed except these, which stand in
``signoff/pending``:

=====================  =============================================  ===========
check                  figure                                         limit
=====================  =============================================  ===========
setup, func and mbist  -26.8 ps at SS, 31 of 18,480 endpoints,        0
                       TNS -0.337 ns
hold, all modes        -0.4 ps at FF, 2 endpoints                     0
data slew              348.8 ps at 29 pins (SS), 341.6 ps at 80       320 ps
                       pins (FF)
insertion delay        357.0 ps at SS (own script)                    350 ps
=====================  =============================================  ===========

The first pass's clock-pin slew misses are gone (every pin at or under
60 ps at TT), and the SE slew fell from 420 ps to 341.6 ps. Power on the
workload at TT is 37.0 mW, of which the macros take 28.1 mW (3.51 mW each
from their Liberty view alone), and the static drop is 0.66% on VDD and
0.78% on VSS. DRC has 0 judged markers (74,168 in the 14 rules that stock
blocks also break; the deck ran on 52 of the die's 256 windows). The
project's scan shift simulation, four-state reset simulation, chain
lengths, SLVT share (12.8%) and floorplan check passed; ``make
insertion-delay`` failed::

    INSERTION func SS core_clk sinks 8938 max 357.0 min 169.7 mean 319.5 lead_min 47.6 lead_max 67.2
    INSERTION-DELAY FAIL: func SS: core_clk reaches 357.0 ps, over 350 ps

The tree was trimmed to 328.4 ps on placement parasitics, so routing added
about 29 ps at the latest sink. The ``mutants`` check of this run could not
read the SRAM model, whose header then imported a package; the model was
changed back to a plain header (commit e60beca) and the check was run
again on its own.
