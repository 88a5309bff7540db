Host-table lookup slice: integration notes
==========================================

The router carries eight ``host_lookup`` slices, one per packet pipeline.
Each is placed flat in its pipeline's lookup row, between the parser and the
action stage. A slice is a hard block of 151 x 152 um in ASAP7. Requests from
the parser enter on its west edge, results for the action stage leave on its
east edge, and the TAP, scan and clock pins are on the south edge. The slice
has its own power mesh up to M9, which is fed by the chip's bumps directly
above it, so the parent routes nothing over it.

Release 1.2 is commit 6295497 with the database of run rel-1.2-e, one
``make signoff`` from a clean checkout (*Runs*, Release 1.2). Its final
database is byte for byte that of run rel-1.2-d, an earlier run of the same
design, whose reports give the clock, latency, power, drop and model check
figures in these notes, with release 1.1's (run rel-1.1, commit 5bd4e35)
beside them where the parent needs to know what moved. Release 1.2 adds a spare-cell fabric to the base
layers, takes setup at SS back to +15.6 ps (release 1.1: +5.0 ps) and holds
``tdo`` and ``tdo_en`` at 0 while ``trst_n`` is low. The ports, pins,
outline and the M7 to M9 mesh are those of release 1.1. The scan chains are
longer, because the spare flops are on them. The pin positions and straps
were read from the final database of the second full pass (commit 210d729)
and are the same in that of run rel-1.2-d. Each table names its run.

Ports
-----

Pins
~~~~

The pin centres below were read from the final databases of the second pass
(210d729) and of run rel-1.2-d with a database query, and the two agree. They
are given from the slice's lower-left corner in its own orientation (R0), and
every pin sits on the die edge. The M4 pins are 0.084 x 0.024 um and the M5
pins 0.024 x 0.084 um, except ``core_clk``, which is 0.24 um long. The north
edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 9 8 47 36

   * - Edge
     - Layer
     - Ports
     - Pin centres (um)
   * - West
     - M4
     - ``req_valid``, ``req_data[63:0]``, ``req_ready``, ``rst_n``
     - y = 60.92 to 104.22
   * - East
     - M4
     - ``res_valid``, ``res_data[31:0]``
     - y = 67.79 to 84.68
   * - South
     - M5
     - ``core_clk``
     - x = 75.516
   * - South
     - M5
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``, ``trst_n``,
       ``test_mode``, ``scan_en``
     - x = 73.60 to 77.29
   * - South
     - M5
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - x = 29.77 to 47.20
   * - South
     - M5
     - ``scan_in[15:8]``, ``scan_out[15:8]``
     - x = 103.69 to 111.61

The bits of ``req_data`` and ``res_data`` are not in index order along their
edges, so the parent takes each position from the abstract. The south pins are
listed one by one in *Test pins and scan chains*. Every port meets a buffer
first inside the slice, as sign-off's port-buffer check confirmed on the second
pass. Request bits 59 to 52 are reserved and connect to nothing inside.

Budgets
~~~~~~~

A budget is the time that the parent may spend outside the pin. It counts
from the mean arrival of the active clock edge at the slice's registers (see
Balancing the parser and the action stage), so the parent's flops must be
clocked at that latency for the budgets to hold. In every mode and corner the
inputs are timed with a ``BUFx4_ASAP7_75t_R`` driving the pin and the outputs
with 4 fF of load. Setup uncertainty is 25 ps and hold uncertainty 8 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 22 30 18

   * - Ports
     - Timed against
     - Budget outside the pin
     - Min
   * - ``req_valid``, ``req_data``
     - ``core_clk``
     - input delay 320 ps
     - 0
   * - ``req_ready``, ``res_valid``, ``res_data``
     - ``core_clk``
     - output delay 360 ps
     - 0
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - ``core_clk``
     - input delay, 40% of the period (4 ns in shift)
     - 0
   * - ``scan_out``
     - ``core_clk``
     - output delay, 40% of the period (4 ns in shift)
     - 0
   * - ``tms``, ``tdi``
     - rising ``tck``, rising ``core_clk`` in shift
     - input delay, 40% of the period (8 ns, 4 ns in shift)
     - 0
   * - ``tdo``, ``tdo_en``
     - rising ``tck``, rising ``core_clk`` in shift
     - output delay, 40% of the period (8 ns, 4 ns in shift)
     - 0
   * - ``rst_n``, ``trst_n``
     - no clock
     - none, the slice bounds the path from the pin into its first
       synchronizer flop to 800 ps
     - no hold check
   * - ``trst_n`` to ``tdo``, ``tdo_en``
     - no clock
     - none (false path), since the pin's fall clears both outputs and they
       are already 0 at its rise
     - none

A minimum of 0 means that the slice takes inputs that change as early as the
reference edge, and that its outputs hold until 8 ps after that edge. The
receiving flops must cover their own hold time beyond that. ``test_mode`` and
``scan_en`` are held at 0 by case analysis in ``func`` and ``mbist``.

In run rel-1.2-d the result pins and ``req_ready`` leave with at least
+111.1 ps of setup slack at SS (``res_valid``) and +47.2 ps of hold slack at
FF (``res_data[13]``) in ``func``. On the request side, sign-off's endpoint
listing shows ``req_data[63]`` reaching the ``req_ready`` flop with +81.3 ps
at SS, the least margin on a request pin, and ``req_valid`` keeps +121.1 ps.

``tdo`` and ``tdo_en`` change on the falling edge of ``tck``, about 0.4 ns
after it at SS, and the next device takes them on the
rising edge. Their 8 ns budget is therefore counted back from the rising
edge, which leaves the slice half a period less the budget (2 ns in
``func``, 1 ns in ``shift``).

Clocks
------

``core_clk`` runs at 1.25 GHz in ``func`` and ``mbist`` and at most 100 MHz in
``shift``. One tree serves every mode. Its root is at the die centre, fed from
the pin in the middle of the south edge through one ``BUFx24`` beside the pin.
The ECO's latency trim picks that buffer to bring the mean register latency
close to release 1.0's, and in release 1.1 it had picked a ``BUFx16f`` with a
``BUFx6f`` pad instead. The insertion delay and sign-off's timing both take
the SDC's ``BUFx4`` driver on that pin (19 ps of slew at SS in the second
pass), and a slower edge from the parent adds to the delay.

``tck`` (at most 50 MHz, asynchronous to ``core_clk``) has a small tree of its
own at the TAP. In ``shift`` the TAP's 180 registers and the clock gates of
its two spare groups move to ``core_clk`` through the TAP clock mux.
``scan_en`` also opens the spare fabric's clock gates, which keep 264 sinks
still in ``func`` and ``mbist``. The shift rows therefore count 446 more
sinks.

Insertion delay
~~~~~~~~~~~~~~~

The specification limits ``core_clk`` to 350 ps at every sink at SS, macro
clock pins included. ``make insertion-delay`` measures each sink on the routed
layout with sign-off's extraction and without OCV derates, and takes the later
of the rising and the falling edge. The table gives its result for run
rel-1.2-d.

.. list-table::
   :header-rows: 1
   :widths: 14 9 10 13 13 15 26

   * - Mode
     - Corner
     - Sinks
     - Latest (ps)
     - Earliest (ps)
     - Register mean (ps)
     - Macro lead (ps)
   * - func, mbist
     - SS
     - 9,006
     - 330.7
     - 109.0
     - 288.6
     - 52.9 to 69.5
   * - func, mbist
     - TT
     - 9,006
     - 254.4
     - 85.4
     - 222.8
     - 45.6 to 52.9
   * - func, mbist
     - FF
     - 9,006
     - 213.9
     - 72.9
     - 187.6
     - 41.8 to 44.9
   * - shift
     - SS
     - 9,452
     - 330.7
     - 109.0
     - 287.9
     - 52.2 to 68.8
   * - shift
     - TT
     - 9,452
     - 254.4
     - 85.4
     - 222.0
     - 44.8 to 52.1
   * - shift
     - FF
     - 9,452
     - 213.9
     - 72.9
     - 186.8
     - 40.9 to 44.0

The latest sinks are a stash flop and a lockup latch, 19.3 ps under the limit
at SS (release 1.1: 320.8 ps, mean 289.3 ps). The earliest is the root clock
gate of the spare fabric. The tree's buffers and clock gates are SLVT, apart
from three LVT pads on SRAM branches. Release 1.1 sized the tree for power,
which made the latest sink 10.7 ps later than in release 1.0. The second pass,
with LVT buffers, had reached 357.0 ps.

Macro lead
~~~~~~~~~~

The eight SRAM clock pins hang on branches without a clock gate, which the
clock-tree script pads until they arrive at least about 50 ps ahead of the
register mean at SS. The lead gives the macro read the
time that it takes from the address path, and at FF it covers part of the
macro's 50 ps hold time. It is wholly inside the slice and changes nothing at
the ports. In run rel-1.2-d it was 52.9 to 69.5 ps at SS and 41.8 to
44.9 ps at FF in ``func`` and ``mbist`` (release 1.1: 52.5 to 61.5 and 39.7
to 45.8 ps).

Balancing the parser and the action stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from sign-off's mean latency of the active edge at the
slice's registers. That mean is lower than the one in the insertion-delay
table, which takes the later edge at each sink. The parser's ``req_*``
launch flops and ``req_ready`` capture flops, and the action stage's result
capture flops, must be balanced to this figure, measured from the edge at the
slice's ``core_clk`` pin. A parent flop that is clocked later or earlier takes
the difference out of the port budgets, from setup on one side and from hold
on the other.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Mean register latency (ps)
     - Corner
     - 1.2 (rel-1.2-d)
     - 1.1 (rel-1.1)
     - 1.0 (rel-1.0)
   * - ``core_clk`` in ``func`` and ``mbist``
     - SS
     - 266.6
     - 267.3
     - 263.3
   * -
     - TT
     - 207.6
     - 208.0
     - 207.2
   * -
     - FF
     - 176.2
     - 176.4
     - 178.0
   * - ``core_clk`` in ``shift``
     - SS
     - 266.2
     - 266.9
     - 263.1
   * -
     - TT
     - 206.9
     - 207.4
     - 206.6
   * -
     - FF
     - 175.4
     - 175.6
     - 177.3
   * - ``tck`` in ``func`` and ``mbist``
     - SS
     - 226.3
     - 227.3
     - 227.2
   * -
     - TT
     - 158.0
     - 162.1
     - 160.4
   * -
     - FF
     - 121.0
     - 127.5
     - 125.1

Release 1.2 holds every mean within 5 ps of release 1.0's, so that a parent
balanced to release 1.0 keeps its port budgets within that much. ``make
latency-match`` fails beyond it. The closest to the limit is ``tck`` at FF,
4.0 ps early. Against release 1.1 the ``core_clk`` means moved by less than
1 ps, and ``tck`` arrives 1.0, 4.1 and 6.5 ps earlier at SS, TT and FF. The
figures are sign-off's ``clock_arrival_*`` of each run.

In run rel-1.2-d the 184 ``core_clk`` port registers of the slice sit within
36.3 ps of the ``core_clk`` mean at SS and 24.6 ps at FF, against sign-off's
40 ps limit (release 1.1: 183 registers, 26.1 and 20.6 ps). The farthest is
``u_frontend.back_word[54]``, which is clocked early. The requirement gives
350 ps as the figure that the parser and the action stage balance their trees
to. The port budgets need more than that, namely the parent's port flops at
the mean above, and any difference from it comes out of the budgets.

Resets
------

``rst_n`` (west edge) and ``trst_n`` (south edge) are asynchronous and active
low. Each is synchronized by two flops into its own clock domain and then acts
as a synchronous reset. ``trst_n`` is also synchronized into ``core_clk``, and
while it is low the core ignores the TAP's start request. The parent may drive
either pin from any clock or from none. The SDC bounds each pin to 800 ps into
its first synchronizer flop and checks no hold. In run rel-1.2-d that path
has +460.6 ps of slack at SS for ``rst_n`` and +396.5 ps for ``trst_n`` (in
``shift``).

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Reset
     - Minimum low time
     - Alone, it does this
   * - ``rst_n``
     - 4 cycles of ``core_clk``
     - Discards every request in flight or queued, with no result word.
       Clears the stash and the carry register, sets both seeds to 0 and
       both tables to enabled. After it ends, all eight macros are written
       to zero (256 cycles) and ``req_ready`` stays low until that is done.
       An MBIST run in progress is aborted and the status reads not done,
       while the per-macro fail flags and first failing addresses keep the
       last run's result. The TAP is not affected.
   * - ``trst_n``
     - 4 cycles of ``tck`` (of ``core_clk`` in shift)
     - Puts the TAP in Test-Logic-Reset with BYPASS selected, withdraws a
       pending MBIST start request and clears the TAP's copy of the status.
       A run in progress completes, and no new run starts while the pin is
       low. The core carries on.
   * - both
     - as above
     - Both of the above, and no MBIST run follows the post-reset clear.

``core_clk`` must run while either reset is low. The parser must wait for
``req_ready`` after a core reset and not count cycles, although the clear
takes about 260 cycles. Until the synchronized reset acts, three or four
edges after ``rst_n`` falls, ``req_ready`` can still be 1 and earlier results
can still leave, as the interface's Reset section gives in full. The first
word offered when
``req_ready`` rises is taken in that cycle. The tables are empty after a core
reset, so routes have to be loaded again.

When the TAP is not used, ``trst_n`` must be held low, and ``tck`` may then be
stopped. The TAP's flops can power up to any value, but the core ignores them,
and after ``rst_n`` only the post-reset clear runs. The pin itself holds
``tdo`` and ``tdo_en`` at 0, so a parked slice never drives a shared TDO line. To use the TAP later,
``tck`` must run for the last 4 of its cycles before ``trst_n`` rises. The
effects at the pins are specified in *Host-table lookup slice: interface*,
sections Reset and MBIST from the port's view, and these notes follow them.

Test access
-----------

Scan
~~~~

Every flop is on one of 16 chains, ``scan_in[i]`` to ``scan_out[i]``, with 560
or 561 flops each and 235 lockup latches in all in release 1.2 (552 or 553
flops and 168 latches in releases 1.0 and 1.1), since the spare flops are on
the chains. The latches add no shift cycle. Chain 0 starts with the TAP's two
falling-edge flops.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Chains
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
     - Where
   * - 0 to 7
     - 29.77 to 33.47
     - 43.50 to 47.20
     - South edge, channel between macros 4 and 5
   * - 8 to 15
     - 107.92 to 111.61
     - 103.69 to 107.39
     - South edge, channel between macros 6 and 7

A test runs as follows.

#. ``test_mode`` goes to 1 and stays there for the whole test. The TAP is
   then clocked from ``core_clk``.
#. ``trst_n`` is pulsed, because the TAP clock mux is a plain select and the
   change of ``test_mode`` can give the TAP a short pulse.
#. With ``scan_en`` at 1 every clock gate is open, the macros' chip enables
   are held off, and the chains shift on rising edges of ``core_clk`` at
   100 MHz at most. ``scan_in[i]`` may change only after a falling edge of
   ``core_clk`` and must then be held for a full period. ``scan_out[i]`` is
   strobed before the next rising edge.
#. With ``scan_en`` at 0 the slice runs one normal capture cycle, which can
   write and read the macros.
#. To return to operation, ``test_mode`` goes to 0 and both resets are
   applied.

A chain with an odd number of flops delivers its input inverted. Each chain's
length, polarity, latches and end flops are in *Test pins and scan chains*.
In operation ``test_mode`` and ``scan_en`` must be 0.

TAP and MBIST
~~~~~~~~~~~~~

Each slice has its own 1149.1 TAP with a 4-bit instruction register.
Capture-IR loads ``0001`` and Test-Logic-Reset selects BYPASS. Registers shift
least significant bit first, from ``tdi`` towards ``tdo``, and ``tdo_en`` is 1
while ``tdo`` carries data (Shift-IR and Shift-DR) and 0 while ``trst_n`` is
low.

===========  ==========================  ======  ==========================
Instruction  Code                        Length  Register
===========  ==========================  ======  ==========================
MBIST_CTRL   ``1000``                    1       MBIST start request
MBIST_STAT   ``1001``                    73      MBIST status, read only
BYPASS       ``1111`` and all others     1       bypass flop
===========  ==========================  ======  ==========================

A run starts when a 1 is shifted into MBIST_CTRL. It tests all eight macros
at once, at speed, with March C- through the functional ports, and takes about
2.06 us at 1.25 GHz. While it runs ``req_ready`` is low. The lookups already
accepted and the request that the engine is executing complete normally, and
the requests still queued are acknowledged ABORTED. After the run every word
is zero and the stash is empty, so every lookup misses until the routes are
loaded again. Seeds and enables keep their values.

MBIST_STAT holds the done bit in bit 0, one fail flag per macro in bits 8 to
1 and one 8-bit first failing address per macro in bits 72 to 9. The exact
layout, the rules for starting a run and what a read returns around a reset
are in *Host-table lookup slice: interface*, section TAP. The fail flags and
addresses survive a core reset and are cleared when the next run starts.

Power
-----

Bumps
~~~~~

The slice expects one bump array at a 50 um pitch, with sites at
(25 + 50i, 25 + 50j) um from its lower-left corner. VDD and VSS alternate like
a checkerboard, VDD where i + j is even.

====  ================================================  =====
Rail  Bump centres (um)                                 Count
====  ================================================  =====
VDD   (25, 25), (125, 25), (75, 75), (25, 125),         5
      (125, 125)
VSS   (75, 25), (25, 75), (125, 75), (75, 125)          4
====  ================================================  =====

Each bump lands on the three M9 straps of its own rail under its 16 um pad.
Sign-off fed it at four points on each of those straps, 2 and 6 um on either
side of the bump centre (the sources in the sign-off configuration). The
bump and its connection down to M9 belong to the parent, which must connect
each bump to its own rail's straps only.

Straps
~~~~~~

The slice owns its whole grid, from the M1 and M2 cell rails through the M5
and M6 straps to the M7, M8 and M9 mesh. The upper mesh was counted in the
final databases of the second pass (210d729) and of run rel-1.2-d, which
agree. Release 1.2 places the M6 straps at 10.8 um per rail, twice release
1.1's pitch, to leave global routing more room over the macros.

=====  ==========  ==========  ===================  ===  ===
Layer  Direction   Width (um)  Pitch per rail (um)  VDD  VSS
=====  ==========  ==========  ===================  ===  ===
M7     vertical    0.544       10.8                 14   14
M8     horizontal  2.0         6.25                 24   23
M9     vertical    2.0         6.25                 24   23
=====  ==========  ==========  ===================  ===  ===

On M8 and M9 the VDD straps are centred at 4.688 + 6.25k um from the
lower-left corner (k = 0 to 23), and each VSS strap lies 3.125 um beyond a VDD
strap. The M9 straps run from y = 1.071 to 150.669 um and are the VDD and VSS
pins of the abstract. The parent adds no strap of its own over the slice.

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

Sign-off's power check measures the power at TT (0.7 V) in the full-rate
window of the ``test=workload`` run of the testbench, 10,477.6 to 13,037.6 ns
at 0.8 ns (cycles 200 to 3,400 of its full-rate loop, 2,560 ns), and the
static drop at that power with ideal sources at the bump points. Release 1.0
was judged over the whole run (13,219 ns), which also covers the reset, the
stash fill, 300 inserts and a lookup of every stored route, and of which the
full-rate part is about a fifth (record *Power window*). The table gives both
for releases 1.2 and 1.1. The window figures are each release's sign-off (runs
rel-1.2-d and rel-1.1), and the whole-run figures come from study runs of the
same check on the same databases without the window (runs rel-1.2-whole and
rel-1.1-whole).

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - TT, one slice (mW)
     - 1.2, window
     - 1.2, whole run
     - 1.1, window
     - 1.1, whole run
   * - Macros (estimate, see Estimates)
     - 28.22
     - 28.05
     - 28.25
     - 28.05
   * - Clock network
     - 4.66
     - 3.31
     - 4.54
     - 3.24
   * - Sequential cells
     - 5.32
     - 2.45
     - 5.28
     - 2.43
   * - Combinational cells
     - 6.44
     - 2.83
     - 6.67
     - 2.93
   * - Total
     - 44.630
     - 36.639
     - 44.737
     - 36.658
   * - Outside the macros
     - 16.414
     - 8.594
     - 16.487
     - 8.604
   * - Leakage, included in the rows above
     - 1.31
     - 1.31
     - 1.30
     - 1.30

The macros hold 1.03 mW of the leakage in every column. Eight slices take
357.0 mW at full rate in release 1.2 (357.9 mW in 1.1), which is about 64 mA
on each rail of one slice at 0.7 V. The insert-heavy run of the testbench
(``test=seed_enable+load+placement``, run rel-1.2-load) takes 34.85 mW, of
which 6.80 mW is outside the macros (release 1.1: 6.79 mW, run rel-1.1-load).
The figures come from the figures ``power_mw``, ``macro_power_mw``,
``clock_power_mw``, ``sequential_power_mw``, ``combinational_power_mw`` and
``leakage_power_mw`` of each run's ``report.json``, and the macros' leakage
from its per-instance table. In the fourth pass (d977b10) the SLVT clock tree
had put 1.5 mW more into the clock network than the second pass's tree, and
release 1.1's power-sized tree took 3.7 mW out of it in the window. Release
1.2's clock network takes 0.12 mW more than release 1.1's in the window.

====  ==========  ========  =========  ==================================
Rail  Worst drop  Of 0.7 V  Of the 3%  Where (um)
====  ==========  ========  =========  ==================================
VDD   7.00 mV     1.00%     33%        clock gate at (84.3, 7.3)
VSS   6.97 mV     1.00%     33%        SRAM macro at (19.9, 127.2)
====  ==========  ========  =========  ==================================

The table gives the static drop of run rel-1.2-d in the window. Release 1.1
read 6.77 mV (0.97%) on VDD and 7.01 mV (1.00%) on VSS in the same window
(run rel-1.1). The worst VDD node is the clock gate of bank 4's compare
stage, and the worst VSS node is bank 0's SRAM macro. The drop over the
whole run was not computed for release 1.2.

The specification limits the static drop to 3% per rail. In a hierarchy that
limit is divided between the levels, because their drops add. The drop in the
package, the bumps and the parent's connection down to M9 comes on top of the
figures above, so if the chip holds the whole path to 3%, the parent has 2.0
points left on each rail. The specification also states the limit as 18.9 mV
at SS (0.63 V), and against that each rail's drop uses 37%. Power and drop
both rest on the macro estimate below.

Placement
---------

Routing layers
~~~~~~~~~~~~~~

Signals use M2 to M7 and nothing above M7. Sign-off measured this wire length
per layer in run rel-1.2-d.

======  ====  =====  =====  ====  =====  ====
Layer   M2    M3     M4     M5    M6     M7
======  ====  =====  =====  ====  =====  ====
mm      89.5  181.6  113.4  84.0  102.0  48.3
======  ====  =====  =====  ====  =====  ====

The clock nets (2,059 drivers in run rel-1.2-d) are part of these figures.
In the second pass (210d729) they were routed at minimum width with no
non-default rule, almost all on M6 and M7 (about 64 of their 77 mm, from a
database query); their layers were not measured again on release 1.2. Supply shapes are on M1 to M9. The macros
block M1 to M4 over their area, and signals cross them on M5 to M7.

The parent must not route over the slice on any layer from M1 to M9. M1 to
M7 carry the slice's signals and grid, and M8 and M9 are its mesh and the
bump landing. There are no feedthroughs, so nets between pipelines pass
between the slices. The abstract obstructs M1 to M9 up to y = 150.683 um,
where the slice's shapes end, which leaves a 1.3 um strip inside the north
edge open. The parent should keep that strip clear as well. The pins are
reached from outside the outline, on M4 from the west and east and on M5
from the south.

Orientation
~~~~~~~~~~~

A mirror keeps the layer directions, so the M4 pins stay on edges that M4
reaches and the M5 pins on edges that M5 reaches. A rotation by 90 degrees
would turn the M4 pins and the M8 and M9 straps across the chip's preferred
directions and is not allowed.

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 18 36

   * - Orientation
     - Requests and ``rst_n``
     - Results
     - TAP, test, clock
     - Fits
   * - R0
     - west
     - east
     - south
     - a pipeline that flows eastward
   * - MX
     - west
     - east
     - north
     - the same, with test and clock from the north
   * - MY
     - east
     - west
     - south
     - a pipeline that flows westward
   * - R180
     - east
     - west
     - north
     - the same, with test and clock from the north

So R0 and MX keep requests on the west and results on the east. MY and R180
swap those two sides and suit only a pipeline whose parser is to the east of
its action stage. MX reverses the order of the west and east pins in y and
moves the south pins to the north edge. MY reverses the order of the south
pins in x, which puts chains 8 to 15 on the west side. Timing does not depend
on the orientation.

A mirror also moves the bump sites. In every orientation the slice's site at
(25, 25) in its own frame, a VDD site, must land on a VDD bump of the chip,
and then every other site lands on a bump of its own rail. Because the slice
is 151 x 152 um and not a multiple of 50 um, that site is 126 um from the
lower-left corner in x after MY and 127 um in y after MX, so a mirrored slice
sits 1 or 2 um off the grid that an R0 slice uses.

Eight slices in a row
~~~~~~~~~~~~~~~~~~~~~

If the chip's bumps form one continuous 50 um array, slices cannot abut. Two
slices in the same orientation must be a multiple of 100 um apart, because a
step of an odd number of bump pitches would put VSS bumps over VDD sites. In a
row that means 200 um from slice to slice, with a 49 um channel between
neighbours, and slices stacked in y are 200 um apart with a 48 um channel.
Neighbours in different orientations follow from the same rule. An MY slice
to the east of an R0 slice, for example, needs a 48 um channel, and one to
the west of it 50 um. The channels carry the nets that pass between the
slices, under the parent's own grid.

Estimates
---------

Two sets of figures rest on the SRAM macro's own view, which is an estimate
rather than kit data.

* The SRAM macro ``fakeram_256x64`` has a typical view only (0.7 V, 25 C),
  with 218 ps from clock to read data and 50 ps of setup and hold. At SS and
  FF the same view is used with a 10% derate, twice the 5% of the kit's cells.
  Every path to or from a macro, the macro hold margin at FF and the timing
  models built from the layout therefore rest on that view.
* Each macro is counted at what its view gives on the workload, 3.51 to
  3.55 mW in the window of run rel-1.2-d (as in rel-1.1) and 3.50 to
  3.51 mW over the whole run (rel-1.2-whole), most of it the 1.345 pJ of
  internal energy on each clock edge. That is at least the 3.5 mW per macro
  that the requirements count, so nothing is added. The macros make 28.22 of
  the 44.630 mW in the window, and the static drop rests on the same
  figure.

The activity for power comes from a simulation without cell delays, so
glitch power is not included.

Hand-off views
--------------

``make handoff`` writes the views of ``host_lookup`` into ``build/flow`` from
the final database, and none of them is committed. The figures in this
section were measured on the final database of the second full pass (commit
210d729), except the models' clock tree paths, the table of the model check
and the parent's latencies in it, which come from run rel-1.2-d.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - View
     - File
     - Made by
   * - Layout
     - ``final.gds``
     - KLayout from ``final.def`` (``flow/gds.py``)
   * - Abstract
     - ``host_lookup.lef``
     - ``write_abstract_lef`` in ``flow/views.tcl``, with the supply straps
       made pins
   * - Netlist
     - ``final.v``
     - The final stage, without tap and filler cells
   * - Parasitics
     - ``host_lookup_slow.spef``, ``host_lookup_fast.spef``
     - Copies of ``final.spef`` with a header line
   * - Timing models
     - ``host_lookup_slow.lib``, ``host_lookup_fast.lib``
     - ``write_timing_model`` in ``flow/views.tcl``, func mode, one
       corner per session
   * - Constraints
     - ``host_lookup_func.sdc``, ``host_lookup_mbist.sdc``,
       ``host_lookup_shift.sdc``
     - ``write_sdc`` after ``read_sdc constraints/MODE.sdc``, one session
       per mode
   * - Test pin map
     - ``test_pins.rst``
     - ``scripts/scan_pinmap.py`` on ``final.odb``

Abstract
~~~~~~~~

The 141 signal pins sit where the floorplan puts them, the request side on
the west edge and the result side on the east edge (both M4), and the clocks,
TAP and test pins on the south edge (M5). The parent connects its bumps to
the M8 and M9 straps, so those straps are the supply pins, 24 per layer for
``VDD`` and 23 for ``VSS``. The obstructions cover the block on M1 to M7
only. OpenROAD's writer gives the supplies their M9 straps alone and blankets
M1 to M9 and the Vt layers, so ``flow/views.tcl`` rewrites both parts.

``scripts/check_abstract.tcl`` reads the LEF beside the final database and
fails unless every port has a pin on its edge and layer, the supply pins are
exactly the database's M8 and M9 straps, and the obstructions lie on M1 to
M7. The abstract is moved into place only when it passes. The check failed on
the abstract that the flow wrote before (12 problems, among them no M8 pins
and obstructions on M8, M9 and the Vt layers) and on a copy with
``res_valid`` moved to the west edge.

Parasitics
~~~~~~~~~~

ASAP7 in this flow has one extraction deck (``rcx_patterns.rules`` with a
single density model). The sign-off command's SS, TT and FF parasitics are
one identical file, and ``final.spef`` differs from it only in the date
line. Both hand-off files are therefore the same extraction with no scaling,
and a header line says so. Note that hold at FF is then timed with the same
wire RC as setup at SS. Read with ``final.v`` instead of the database, the
slow file gave the same port slacks as the flat run below, to 0.01 ps.

Timing models
~~~~~~~~~~~~~

The models cover func mode (``test_mode`` and ``scan_en`` low), so the scan
ports have no arcs. Each corner is written in an OpenROAD session of its own,
which stops if more than one corner is loaded. Its log lists the Liberty
libraries that were read, all SS or all FF besides the macro's typical view.
The port driving cells are left out, because ``write_timing_model`` would
count them into every arc and the parent has its own. The session fails if
it finds none to leave out.

The models hold nominal delays. ``write_timing_model`` ignores
``set_timing_derate``, and a model written with the 5% derates is identical
to one written without them. The clock pins carry the insertion delay as
``min_clock_tree_path`` and ``max_clock_tree_path`` (``core_clk`` rising
172 to 303 ps at SS, 119 to 201 ps at FF in run rel-1.2-d).

Constraints
~~~~~~~~~~~

Each mode's file is the SDC of ``constraints/`` written out flat, with
propagated clocks and the port budgets against a ``-reference_pin`` chosen
near the mean register clock arrival at both corners. The mbist file equals
the func file, as ``mbist.sdc`` reads ``func.sdc``. The files follow
``constraints/``, including the TAP output budget against the rising edge.

Test pin map
~~~~~~~~~~~~

The map is written again from ``final.odb`` (16 chains of 560 to 561 flops
with 235 lockup latches in release 1.2, 552 to 553 flops with 168 latches in
releases 1.0 and 1.1), and ``make check-test-pins`` fails if the committed
*Test pins and scan chains* differs from it. It passed in run rel-1.2-d, and
it failed on a copy with one chain length changed.

Timing model against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-model`` (part of ``make signoff``) places the block in a small
parent (``tests/cases/model_parent.v``) that connects every pin to a port of
the same name. ``tests/cases/model_parent.sdc`` has the clocks and
uncertainties of ``constraints/func.sdc``, a ``BUFx4`` driver on each input,
4 fF on each output, and the port budgets of the specification. Requests
arrive 320 ps and results are due 360 ps from the clock, and the TAP pins
have 40% of the ``tck`` period against its rising edge. The parent's
registers are virtual clocks whose latency is the mean register clock
arrival inside the block, measured by the flat run (in run rel-1.2-d
``core_clk`` 266.22 ps at SS and 176.04 ps at FF and ``tck`` 226.05 and
120.92 ps, and in run rel-1.1 267.0, 176.2, 227.0 and 127.4 ps), so the
budgets count from that mean as in the block's own constraints.
Neither run has derates, since the models carry none.

In each corner the flat run reads ``final.odb`` with its SPEF and the model
run reads the LEF and Liberty model, each in its own session. The check
compares the slack of every port, and a group fails when one of its ports
differs by more than the tolerance or has no slack, or when a table cannot
be read. The check also fails when the flat setup slack of the worst request
input at SS is below release 1.1's 73.25 ps, so that no later release leaves
the parser less margin than 1.1 did.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 14 14 18 20

   * - Corner
     - Group
     - Check
     - Flat worst (ps)
     - Model worst (ps)
     - Largest difference (ps)
     - Tolerance (ps)
   * - SS
     - Request
     - setup / hold
     - 131.25 / 76.60
     - 131.53 / 77.63
     - +2.02 / +1.89
     - 5 / 5
   * - SS
     - Result
     - setup / hold
     - 117.72 / 104.34
     - 122.60 / 117.62
     - +5.03 / +13.99
     - 10 / 25
   * - SS
     - TAP inputs
     - setup / hold
     - 11,731.27 / 92.42
     - 11,731.83 / 92.65
     - +0.56 / +0.53
     - 5 / 5
   * - SS
     - TAP outputs
     - setup / hold
     - 1,730.43 / 10,195.18
     - 1,734.88 / 10,205.97
     - +4.45 / +11.10
     - 10 / 25
   * - FF
     - Request
     - setup / hold
     - 268.73 / 41.21
     - 269.01 / 41.44
     - +1.07 / +0.45
     - 5 / 5
   * - FF
     - Result
     - setup / hold
     - 260.93 / 46.04
     - 262.90 / 53.24
     - +2.12 / +7.89
     - 10 / 25
   * - FF
     - TAP inputs
     - setup / hold
     - 11,850.94 / 44.46
     - 11,851.03 / 44.70
     - +0.09 / +0.24
     - 5 / 5
   * - FF
     - TAP outputs
     - setup / hold
     - 1,853.05 / 10,097.71
     - 1,855.07 / 10,103.75
     - +2.02 / +6.05
     - 10 / 25

The table gives run rel-1.2-d (release 1.2). The largest difference is
+13.99 ps, on ``req_ready`` hold at SS against a tolerance of 25 ps::

    slow    result    hold      104.34     117.62      +13.99  req_ready        25.0  ok
    CHECK-MODEL PASS: build/checks/model

In release 1.1 (run rel-1.1) it was +14.86 ps, on ``res_data[8]``. The flat
run read the worst request input (``req_data[63]`` in both releases) with
131.25 ps of setup at SS in release 1.2, against 73.25 ps in release 1.1,
and the request inputs with 268.73 ps at FF, against 243.6 ps. The parent's
request budget is the same in both, so release 1.2 leaves the parser 58.0 ps
more of setup margin at SS on the worst request pin than release 1.1 did.
On the result side the flat setup at SS fell from 186.7 to 117.72 ps (at
``res_valid``) under the same 360 ps budget.

The check had passed before on the databases of the second pass (210d729),
the fourth pass (d977b10) and release 1.1.

A positive difference means the model is optimistic. Inputs agree within
about 2 ps because the model keeps separate setup and hold arcs for them. The
outputs differ for two reasons. The models were written with an ideal slew
at the clock pin, while the parent's ``BUFx4`` gives ``core_clk`` about 19 ps
at SS, which cost 5.8 ps of output setup at SS in the second pass. With an
ideal clock slew in both runs the output setup difference there was 0.3 ps.
And each output has one clock-to-output arc, taken from the late analysis, so
hold reads the late delay of a path whose early delay is shorter, by up to
18.8 ps at SS in the second pass. A wrong output arc moves setup and hold by
the same amount, so the 10 ps setup bound catches it.

To see the check fail, we gave the ``res_valid`` arc of the second pass's
slow model 10% more delay in a scratch folder:

.. code-block:: sh

   mkdir -p build/checks/wrong_arc
   cp build/flow/host_lookup.lef build/flow/host_lookup_fast.lib build/checks/wrong_arc/
   python3 scripts/scale_liberty_arc.py build/flow/host_lookup_slow.lib res_valid 1.1 \
       build/checks/wrong_arc/host_lookup_slow.lib
   make check-model MODEL_VIEWS=build/checks/wrong_arc MODEL_CHECK=build/checks/wrong_arc/run

The check then failed with the result group at SS off by -48.3 ps in setup
and +64.6 ps in hold at ``res_valid``. A slow model written with the driving
cells left in failed too, but only on result hold at SS (+29.3 ps against
25), because the driver adds about 10 ps to the clock-to-output arcs and
less to the input arcs. A table with an unreadable line or a port without
slack also fails.

What the parent must add
~~~~~~~~~~~~~~~~~~~~~~~~

Because the models are nominal, the parent must apply on-chip variation
itself. A 5% derate on the model's cells reaches its clock-to-output arcs
but not its setup and hold constraints. With the block's derates in the flat
run and 5% on the model, the model read ``req_valid`` 31.4 ps better in
setup and 22.5 ps better in hold at SS (18.2 and 13.4 ps at FF), and the TAP
inputs 21.6 and 17.1 ps better at SS. A parent must keep those margins at the
request and TAP inputs, and up to 19 ps at SS (10 ps at FF) on hold at the
result and TAP outputs. The reset pins are not compared. They are
asynchronous and bounded inside the block by ``set_max_delay``.

Metal-only fixes
~~~~~~~~~~~~~~~~

From release 1.2 the slice carries spare cells in its base layers. As built in
run rel-1.2-d there are 67 groups (65 on ``core_clk`` and 2 on the TAP's
clock) of two scan flops, a clock gate and 11 gates, and 45 clusters of 11
gates beside the control registers. With their tie cells they come to 1,657
cells and 200.3 um2. A root clock gate with a small tree of its own feeds the
65 core groups. ``make spare-cells`` found every standard cell within 14.28 um
of a complete group (the limit is 15 um) and every control register within 5
um of spare gates, the worst of each class at 3.19 to 3.73 um. The root gate
and the group gates are shut in operation, so the spare flops and their tree
take no clock power until a fix opens them. A functional fix found after
tape-out can then be made in the metal layers alone. Such a fix keeps the
abstract, the pins and the interface of the timing models (their ports and
clocks), so the parent's floorplan, routing and bump connections stay as they
are. The models' arcs change with a fix and are delivered again, and the
parent times the slice again with them. A fix that drives an output that is
constant today, such as ``res_data`` bits 29 and 28, adds an arc for it. The
spare flops are on the scan chains, so release 1.2 changes the chain lengths
in *Test pins and scan chains*, but a fix does not. The fabric and the making
of a fix are described in *Host-table lookup slice: specification*, section
Spare cells.

Basis of these notes
--------------------

We read the specification, the interface, the test pin map, the design
review table and the runs records, then the second pass's sign-off report (its
timing, power and IR results), the ``make insertion-delay`` logs of the same
pass, the mode constraints, the floorplan, power-grid and clock-tree scripts,
and the abstract's obstructions and supply pins. Pin positions, strap counts
and clock-net layers were read from the final database of that pass with a
short database query, which is not part of the repository.

The clock, latency, power, drop, model check, scan chain and spare cell
figures of release 1.2 were read from the reports of run rel-1.2-d. These were
the figures and the clock, IR, power, slack and DRC items of its sign-off
report, the per-instance power table of the power check (for the power and
leakage of the macros), the node voltages of the IR check (for the worst
nodes), the ``make insertion-delay``, ``make latency-match`` and ``make
spare-cells`` logs, the tables and log of ``make check-model``, the chain
lengths in the log of ``make signoff``, and the ECO's log of its latency trim.
The pin positions, the M6 to M9 straps and the clock input buffer were read
from the run's final database with a short database query, and the port
slacks and wire lengths from its sign-off report. The whole-run and
insert-heavy power come from two study runs of sign-off's power check alone on
the same database (rel-1.2-whole and rel-1.2-load). Release 1.1's figures
beside them are those recorded for runs rel-1.1, rel-1.1-whole and
rel-1.1-load in *Runs*, Release 1.1, and in these notes as they stood for release 1.1.
Their reports were not read again.

No flow stage and no sign-off were run for these notes. We did not run timing
with the parent's clocks or drivers, and no figure here was measured on a
mirrored slice. The GDS and the parasitics were not opened. The study runs ran
the power check only, so the static drop over the whole run was not computed
for release 1.2. Figures that name the second pass were not measured again on release 1.2. The chip's bump map
and package are not known here, and neither the power of an MBIST run nor that
of an idle slice was measured. Sign-off's DRC ran on 52 of the die's 256
windows in run rel-1.2-d and treated the macros as black boxes with their LEF
pins, and the kit has no LVS deck, so the layout was traced to the cells' pins
only.
