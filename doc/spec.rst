Host-table lookup slice: specification
======================================

``host_lookup`` is the host-table lookup of one router pipeline. It keeps up
to 2,048 routes in a bucketized cuckoo hash of two tables with four ways
each, one ``fakeram_256x64`` macro per way, and an overflow stash of
``STASH_ENTRIES`` entries (64 by default) in flops. Each cycle it can take
one lookup from the parser on the west edge, read all eight ways and search
the stash at once, and hand one 32-bit result to the action stage on the
east edge. Inserts and deletes come in the same request stream and are
carried out by the insert engine in slots that it borrows from the lookups.

The block is built in ASAP7 for 1.25 GHz at the slow corner (SS, 0.63 V,
100 C). It has about 48,000 cells and eight macros, full scan, a memory BIST
that tests the macros through their functional ports, and a TAP. What is
seen at the pins (formats, statuses, hashing, ordering, reset and the TAP
registers) is specified in *Host-table lookup slice: interface* and is not
repeated here.

Data flow
---------

A request word is accepted at the west edge into S0, which holds a two-entry
skid buffer behind the registered ``req_ready``. In S1 the hash unit turns
the 44-bit key {VRF, address} into one 8-bit bucket index per table. In S2
the port arbiter puts the table 0 index on the address pins of the four
table 0 macros and the table 1 index on the other four, and the key is
copied into one register beside each way and one beside each group of eight
stash entries (sixteen copies with the default stash). In S3 each macro
returns one word and the way compare next to it gives a hit bit and a 16-bit
next hop, while each stash group does the same for its eight entries. In S4
the merge picks one result from the eight ways, the stash groups and the
engine's carry register, and the result register drives ``res_valid`` and
``res_data`` straight from flops.

Two choices keep the wide data local. The key fans out once, at S2, into
copies placed where they are used, and no single net has to drive all the
comparators. And only 17 bits per way (hit and next hop) travel from the
macros to the merge, instead of the 512 bits of read data.

Configuration requests are decoded in S0 and wait in a four-entry queue for
the insert engine. The engine uses the same stages as a lookup. It takes a
slot by holding ``req_ready`` low for one cycle, addresses the macros in S2,
and in S3 captures the eight valid bits and one candidate victim word per
table. Writes go to the macros in later slots through the arbiter's write
leg. An entry that is being displaced sits in the carry register, which
lookups search like a stash entry. A key therefore stays visible while it
moves.

Units
-----

There is one module per file. The macros, clock gates, the TAP clock mux and
the synchronizers are reached only through the wrappers ``sram_256x64``,
``clock_gate``, ``clock_mux``, ``sync_2ff`` and ``reset_sync``.

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - Module
     - Job
     - Placed
   * - ``req_frontend``
     - Intake and skid buffer, request decode, seed and table-enable
       registers, configuration queue
     - West of the band
   * - ``hash_unit``
     - Two seeded 8-bit hashes of the key
     - West of the band
   * - ``port_arbiter``
     - Shares each macro port between the MBIST bus (BIST and post-reset
       clear), engine writes and lookup reads, and holds chip enable off
       while ``scan_en`` is 1
     - Per-macro legs in the macro channels
   * - ``bucket_bank`` (8)
     - One way around ``sram_256x64`` with its key copy, way compare and
       MBIST comparator
     - Macro and its channel
   * - ``way_compare`` (8)
     - Hit and next hop of one way
     - Macro channel
   * - ``stash``
     - ``STASH_ENTRIES`` entries in flops, searched in groups of eight
     - Middle of the band
   * - ``insert_engine``
     - Insert with displacement, delete, update in place, stash drain,
       carry register
     - Middle of the band
   * - ``result_merge``
     - One result or acknowledgement word per slot
     - East of the band
   * - ``mbist_ctrl``
     - Post-reset clear and March C- on all eight macros
     - Middle of the band
   * - ``tap_ctrl``
     - 1149.1 TAP with BYPASS, MBIST_CTRL and MBIST_STAT
     - Middle gap of the south row

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Stage
     - Work
     - Registered at the end
   * - S0
     - Accept the request word
     - Request word and skid buffer
   * - S1
     - Hash
     - Both bucket indices, key, tag and opcode
   * - S2
     - Address the macros and copy the key
     - Macro address (inside the macro), key copies per way and per stash
       group
   * - S3
     - Read and compare
     - Hit and next hop per way and per stash group, and for the engine the
       eight valid bits and one victim word per table
   * - S4
     - Merge
     - Result word on ``res_*``

A lookup accepted at edge 0 is in the result flops after edge 4 and is
sampled by the action stage at edge 5. That is a latency of 5 cycles against
the specification's bound of 8. The spare cycles leave room for one more
stage if a path cannot close. Lookups never stall after S0, because the
result port has no backpressure.

The engine takes at most one slot in 32 while a lookup waits, and lookups
keep the other 31. At 1.25 GHz that is 1.25 x 31/32 = 1.21 G lookups/s,
against 1.19 G packets/s for minimum-size frames at 800 Gb/s (84 bytes on
the wire per frame, 800 / (84 x 8) = 1.19). The testbench measures the rate
on its ``+test=workload`` run, which offers only lookups while the stash is
full and the drain is active. The limit is met when at least 95.2 lookups
are accepted per 100 cycles (1.19 x 0.8 x 100). The measured rate is
recorded in the runs table in ``runs/``.

Timing budgets
--------------

A register-to-register path has one 800 ps cycle at SS. We take the fixed
costs from the kit's Liberty files:

* ``SDFHx1_ASAP7_75t_L`` in ``asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib`` has a
  clock-to-output delay of 73 ps into 2.9 fF and 90 ps into 5.8 fF (20 ps
  clock slew). We use 90 ps. Its setup time is 30 ps at 40 ps data slew.
* ``fakeram_256x64.lib`` has only a typical view (0.7 V, 25 C). It gives
  218 ps from ``clk`` to ``rd_out`` and 50 ps setup and hold on each input.
  The 10% derate on a typical-only view makes the read 240 ps at SS.
  Figures that use it are estimates.
* ``NAND2x1_ASAP7_75t_L`` in ``asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib``
  takes 28 ps at 20 ps input slew into 2.9 fF (a fanout of about three).
  We count logic in steps of 30 ps.
* The setup uncertainty is 25 ps. OCV on the clock costs about 10 ps
  between two registers on different gated branches (5% early and late on
  roughly 100 ps of clock gate and leaf buffer below their common point).
* The macro clock arrives 47 ps ahead of the registers (see Clocking).

The logic budget of a path is what is left of the cycle after the fixed
costs, divided by 1.05 for the 5% late derate on cells and nets.

.. list-table::
   :header-rows: 1
   :widths: 24 40 12 24

   * - Path
     - Budget (ps)
     - Result (ps)
     - Planned use (ps, estimate)
   * - Register to register (S1, S3 stash search, S4)
     - (800 - 25 - 10 - 90 - 30) / 1.05
     - 614
     - Hash 330, stash search 300, merge 350
   * - ``req_*`` to S0
     - (800 - 320 - 25 - 30) / 1.05
     - 405
     - 100
   * - S1 to the macro inputs (S2)
     - (800 - 47 - 25 - 10 - 90 - 50) / 1.05
     - 550
     - 250
   * - Macro read to S3
     - (800 - 25 - 10 - (240 - 47) - 30) / 1.05
     - 516
     - 210
   * - Result flops to ``res_*`` and ``req_ready``
     - (800 - 360 - 25 - 90) / 1.05
     - 310
     - 50

Port budgets count from the mean clock arrival at the registers. The S0 and
S4 registers must therefore sit close to that mean.

The planned figures come from these counts. The hash has at most 25 key bits
in one parity (the densest row of the interface's mask table), which is five
XOR levels after the skid mux and the key fan-out buffers. Because parity is
linear, the seed's share of each index bit is a constant for a given seed
and can be registered when the seed is written. That keeps the seed out of
the S1 path. A way compare is a 45-bit equality (valid bit and key), about
six levels. The stash search adds a one-hot select of eight next hops to the
same compare. The merge ORs 17 hits, selects one of 17 next hops, formats
the word and crosses up to 130 um to the east edge. S2 is a three-way select
in the arbiter followed by up to 120 um of buffered wire along a macro row.

Flops, clock buffers and logic are LVT. SLVT is kept for the paths that miss
after placement and stays within 25% of the cells. RVT goes where slack
allows.

At the fast corner the concern is hold at the macro inputs. The macro needs
50 ps of hold and the hold uncertainty is 8 ps, while the macro clock leads
by only 27 ps there. The data must therefore arrive at least
50 + 8 - 27 = 31 ps after the register clock, plus about 3 ps of clock OCV.
A lightly loaded flop at FF (``SDFHx1`` in the SEQ LVT FF Liberty, 0.7 to
1.4 fF) takes 29 to 34 ps, or 27 to 33 ps after the 5% early derate, and one
gate adds 8 to 12 ps. The shortest macro input paths therefore land between
about -7 and +11 ps, and hold repair puts one or two delay cells on the
direct ones. Without the lead the requirement would be 61 ps on all 592
macro inputs (74 per macro), and most of them would need several delay
cells.

Floorplan
---------

Area and outline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 44 40 16

   * - Part
     - Source
     - Area (um2)
   * - 6,000 scan flops at 0.3645 um2
     - ``SDFHx1``, SEQ LVT Liberty
     - 2,187
   * - 40,000 logic cells at about 0.12 um2
     - Mix of NAND2x1 (0.087), XOR2xp5 (0.131) and AO cells, estimate
     - 4,800
   * - About 2,000 buffers, clock gates and lockup latches at about 0.3 um2
     - BUFx12f 0.262, ICGx4 0.306, DLLx1 0.219, estimate
     - 600
   * - Standard cells
     -
     - 7,600
   * - 8 macros of 16.72 x 42 um
     - ``fakeram_256x64.lef``
     - 5,618
   * - Total
     -
     - 13,218

At 52% utilization the core needs 13,218 / 0.52 = 25,420 um2, which is the
164 x 155 um outline (aspect 1.06). The core is the whole outline. Halos are
not counted. Utilization is measured on the placed database after the scan
swap. Because the flops above are already counted as ``SDFHx1``, the same
design reads about 1.7 points lower before the swap (``DFFHQNx1``,
0.2916 um2). The kit's tap cells add about 0.7 points (one 0.029 um2 cell
per 25 um of row and one at each row end). The outline is fixed again from
the measured cell area at RTL freeze.

Without the macros and their 1 um halos, 18,830 um2 is left for 7,600 um2 of
standard cells, a local density of about 40%.

Macro rows
~~~~~~~~~~

Table 0 fills a row along the north edge and table 1 a row along the south
edge, each 2 um inside the core edge. Each row is two facing pairs. In a
pair one macro is mirrored so that both pin edges face a 20 um channel
between them, which holds the two ways' key copies, way compares, MBIST
comparators and arbiter legs. The north row is also flipped top to bottom so
that the address, control and clock pins (the top 4 um of the macro's pin
edge) face the band in both rows. Macro *i* is way *i* mod 4 of table
*i* / 4.

=====  ==========  ================  ===========  ================
Macro  Table, way  Lower left (um)   Orientation  Pins face
=====  ==========  ================  ===========  ================
0      0, 0        (12.00, 111.00)   R180         east, channel A
1      0, 1        (48.72, 111.00)   MX           west, channel A
2      0, 2        (98.56, 111.00)   R180         east, channel B
3      0, 3        (135.28, 111.00)  MX           west, channel B
4      1, 0        (12.00, 2.00)     MY           east, channel A
5      1, 1        (48.72, 2.00)     R0           west, channel A
6      1, 2        (98.56, 2.00)     MY           east, channel B
7      1, 3        (135.28, 2.00)    R0           west, channel B
=====  ==========  ================  ===========  ================

The floorplan script snaps these positions to the placement grid. Channel A
runs from x = 28.72 to 48.72 um and channel B from 115.28 to 135.28 um, each
18 um wide inside the halos. Between the pairs is a 33 um middle gap
(x = 65.44 to 98.56 um), and a 12 um margin is left at the west and east
ends of each row. The band between the rows runs from y = 44 to 111 um,
67 um tall. It holds the front end and hash at the west, the engine, stash
and MBIST controller in the middle, and the merge and result registers at
the east. The macros have 1 um halos.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 10 45 35

   * - Edge
     - Layer
     - Pins
     - Position
   * - West
     - M4
     - ``rst_n``, ``req_valid``, ``req_data``, ``req_ready``
     - Inside the band, y = 45 to 110 um
   * - East
     - M4
     - ``res_valid``, ``res_data``
     - Inside the band
   * - South
     - M5
     - ``core_clk``
     - x = 82 um, centre of the middle gap
   * - South
     - M5
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``, ``trst_n``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - Middle gap on both sides of ``core_clk``, with the TAP pins next to
       the TAP

Each port has a buffer next to its pin.

Routing layers
~~~~~~~~~~~~~~

Signals route on M2 to M7. Clock nets use M5 and M6 with double width and
double spacing. M8 and M9 carry only power. The macros block M1 to M4 over
their whole area, and signals cross them on M5 to M7.

Power grid
~~~~~~~~~~

Both rails have straps on each layer in the table. The M1 and M2 rails stop
at the macro halos. Over the macros the M5 and M6 straps pick up the macro's
M4 supply stripes.

=========  ==========  ==========  ===================  ====================
Layer      Direction   Width (um)  Pitch per rail (um)  Role
=========  ==========  ==========  ===================  ====================
M1 and M2  horizontal  0.018       0.54                 Stacked cell rails
M5         vertical    0.12        2.16                 Straps over cells
M6         horizontal  0.288       4.32                 Straps over cells
M7         vertical    0.544       10.8                 Mesh
M8         horizontal  2.0         6.0                  Mesh
M9         vertical    2.0         6.0                  Mesh and bump pads
=========  ==========  ==========  ===================  ====================

M8 and M9 straps alternate between the rails with 1 um spacing, which is the
kit's minimum for 2 um wide metal, and each rail covers one third of those
layers. The straps take 11% of M5, 13% of M6 and 10% of M7 away from
signals.

Bumps
~~~~~

Each rail has a separate bump grid at a 50 um pitch, VDD at (25 + 50i,
25 + 50j) and VSS at (50 + 50i, 50 + 50j) um from the block's lower-left
corner. All sites whose centre lies inside the outline are used.

====  ============================  =====
Rail  Bump centres, x and y (um)    Count
====  ============================  =====
VDD   each of 25, 75 and 125        9
VSS   each of 50, 100 and 150       9
====  ============================  =====

Each bump is a set of source points on the M9 straps of its rail under a
16 um pad. The top row of VSS pads (y = 150 um) reaches 3 um past the north
edge. Only the strap points inside the outline are used there.

Power
~~~~~

The power estimate is for the full-rate workload at the typical corner
(0.7 V, 25 C), where the static IR drop is checked.

.. list-table::
   :header-rows: 1
   :widths: 12 76 12

   * - Part
     - Derivation
     - mW
   * - Macros
     - ``fakeram_256x64.lib`` gives 1.345 pJ of internal energy on each edge
       of ``clk`` and 128.9 uW of leakage. The eight macros draw
       8 x (2 x 1.345 pJ x 1.25 GHz + 0.129 mW). Typical-only model, estimate.
     - 27.9
   * - Clock
     - 6,000 flops at about 1.0 fJ per cycle (``SDFHx1`` CLK in the SEQ LVT
       TT Liberty has 0.8 fJ of internal energy per cycle and a 0.49 fF
       pin) give 7.5 mW. About 2.3 pF of tree wire (0.145 fF/um from the
       platform's ``setRC.tcl``) and buffer inputs give 1.4 mW, and the
       buffers' internal energy about 1 mW. No credit is taken for
       gating. Estimate.
     - 10
   * - Logic
     - 40,000 cells with 0.2 output transitions per cycle on average, at
       0.8 fJ per transition (0.6 fJ for 2.5 fF switched at 0.7 V, and
       the cell's internal energy, 0.3 fJ per rising output for
       ``NAND2x1`` at TT). Estimate.
     - 8
   * - Leakage
     - 0.9 nW for ``NAND2x1`` and 2.6 nW for ``SDFHx1`` at TT, under 0.1 mW
       in all
     - < 0.1
   * - Total
     -
     - 46

Because the activity of the logic is a guess until the workload runs, the IR
estimate below allows 60 mW for logic and clock, more than three times the
derived 18 mW, and 88 mW in all. The measured power is recorded in the runs
table.

Static IR drop
~~~~~~~~~~~~~~

At 88 mW and 0.7 V each rail carries 126 mA, or J = 4.95 uA/um2 over the
25,420 um2 core (3.5 W/mm2). The limit is 3% of 0.7 V, 21 mV per rail.

We treat M8 and M9 as one sheet. The kit's extraction rules
(``rcx_patterns.rules``) give 8.9 ohm/um for a 40 nm M9 wire, about
0.36 ohm/sq, and we assume 0.4 ohm/sq for both layers. With one third of
each layer on a rail, the sheet is R = 1.2 ohm/sq in both directions. A bump
that serves a square cell of pitch p is replaced by a disc of the same area
(radius p/sqrt(pi)) fed from a pad disc of the same area as the 16 um pad
(radius 16/sqrt(pi)). With the load spread evenly, the drop from the pad to
the edge of the cell is::

   V = J p^2 R / (2 pi) * (ln(p / 16) - 1/2 + 128 / p^2)

In the interior p = 50 um, which gives 12.4 mA per bump and 1.6 mV. No
current crosses the edges of the outline, which means that near an edge a
bump acts together with its mirror image. At the lower-left corner the
nearest VSS bump is at (50, 50) and its mirrors put the corner at the centre
of a 100 um cell. With p = 100 um that bump carries 49.5 mA and drops
12.7 mV, the worst case of either rail. The worst VDD corner is the
north-east one, 39 and 30 um from the bump at (125, 125), which acts as a
78 x 60 um cell (p = 68 um) and drops 4.3 mV.

Below M8 the current passes through the M7 mesh, the M6 and M5 straps, the
via stacks and the cell rails. We take the wire resistances from the
extraction rules and the via resistances from ``setRC.tcl``, scaled to the
widths and cut counts of the grid.

==================================  =================  =========
Segment                             Current            Drop (mV)
==================================  =================  =========
M1 and M2 rails between M5 straps   2.7 uA/um          0.02
V2 to V4, one cut each (46 ohm)     5.8 uA per stack   0.27
M5 strap between M6 straps          10.7 uA/um         0.10
V5, two cuts                        46 uA              0.27
M6 strap between M7 straps          21.4 uA/um         0.41
V6, four cuts                       231 uA             0.47
M7 strap between M8 straps          53.4 uA/um         0.18
V7, eight cuts                      320 uA             0.33
V8, sixteen cuts                    178 uA             0.07
Total                                                  2.1
==================================  =================  =========

The estimate is therefore 12.7 + 2.1 = 14.8 mV (2.1%) on VSS and
4.3 + 2.1 = 6.4 mV (0.9%) on VDD, both within 21 mV. At the derived 46 mW
the VSS figure would be about 1.1%. The macros draw 7.1 uA/um2 over their
area, more than the average, and macro 4 sits in the south-west VSS corner,
which is one more reason to keep the 60 mW allowance. The drop is estimated
on the placed design of each trial run (``make ir``) and checked by sign-off
on the final layout, and both results are recorded in the runs table.

Clocking
--------

core_clk tree
~~~~~~~~~~~~~

``core_clk`` has one tree for all three modes, and the insertion delay is
the same in each. The pin is in the middle of the south edge, and the trunk
runs 77.5 um north to the root at the centre of the die. From there a
balanced tree feeds the clock gates and, through them, the leaf buffers and
flops. The macro clock pins hang on a separate branch that has no clock
gate.

The insertion delay must be at most 350 ps at each sink at SS, macro pins
included, because the parser and the action stage balance their trees to the
same figure. The stages below use ``BUFx12f_ASAP7_75t_L`` (29 to 44 ps for
20 to 40 ps input slew into 23 to 46 fF in the INVBUF LVT SS Liberty) and
``ICGx4_ASAP7_75t_L`` (47 ps into 23 fF in the SEQ LVT SS Liberty). Wire
delay on the double-width clock layers is a few picoseconds per stage.

======================================  ===========  ===================
Stage                                   Cell         Delay at SS (ps,
                                                     estimate)
======================================  ===========  ===================
Port buffer at the pin                  BUFx12f      35
Trunk repeater halfway to the centre    BUFx12f      35
Root at the centre                      BUFx12f      35
Two branch levels                       BUFx12f      70
Clock gate                              ICGx4        47
Leaf buffer                             BUFx8        40
To a register                                        262
To a macro (no clock gate)                           215
======================================  ===========  ===================

That leaves 88 ps of the 350 ps for the balancing buffers and extra levels
that clock tree synthesis adds. The measured insertion delay is recorded in
the runs table.

Macro branch lead
~~~~~~~~~~~~~~~~~

Because the macro branch skips the clock gate level, it arrives one gate
delay ahead of the registers. That is 47 ps at SS and 27 ps at FF (the same
``ICGx4`` load in the SEQ LVT FF Liberty). The lead takes that time from the
S2 address path and gives it to the S3 read, which has the tighter budget.
At FF it covers about half of the macro hold time (see Timing budgets). The
clock tree script builds the macro branch with one stage fewer instead of
balancing it to the registers, and the lead is checked on the post-CTS
database at both corners.

Clock gates
~~~~~~~~~~~

Each register group with a common enable of eight bits or more is clocked
through a ``clock_gate`` (an ``ICGx*`` cell after synthesis). That covers
the stash entries, the pipeline stages, the seeds, the engine state and the
BIST status, about 90 gates in all. Each gate's enable is ORed with its
domain's synchronous reset, which lets the reset clear the gated flops.
``scan_en`` drives the gate's test enable, which holds all gates open during
scan shift.

TAP clock
~~~~~~~~~

``tck`` enters on the south edge next to the TAP and has a separate small
tree, with a port buffer, ``clock_mux`` and two or three leaf buffers for
the TAP's flops. ``clock_mux`` passes ``tck`` while ``test_mode`` is 0 and
``core_clk`` while it is 1. In scan the TAP therefore runs on the core tree.
The core leg of the mux is taken from the trunk right after the port buffer
(about 35 ps) and padded with delay cells, about 150 ps at SS, so that the
TAP's sinks arrive near the register mean and within the insertion limit.
Without the padding they would arrive some 150 ps early, and each chain and
handshake path between the TAP and the core would need hold repair in
``shift``.

The mux is a plain select, and a change of ``test_mode`` can give the TAP a
short clock pulse. ``test_mode`` is therefore set before a test and held,
and ``trst_n`` is pulsed after each change.

Modes and crossings
~~~~~~~~~~~~~~~~~~~

=====  ============  ==============  =============  =========================
Mode   ``core_clk``  TAP clock       ``test_mode``  ``scan_en``
=====  ============  ==============  =============  =========================
func   800 ps        ``tck``, 20 ns  0              0
mbist  800 ps        ``tck``, 20 ns  0              0
shift  10 ns         ``core_clk``    1              1 in shift, 0 in capture
=====  ============  ==============  =============  =========================

``mbist`` uses the same constraints as ``func``. The BIST bus is an ordinary
leg of the arbiter, and its paths are timed at speed in both.

.. list-table::
   :header-rows: 1
   :widths: 22 24 30 24

   * - Crossing
     - Structure
     - func and mbist
     - shift
   * - MBIST start request, TAP to core
     - ``sync_2ff`` on ``core_clk``
     - ``set_max_delay`` of 800 ps with ``-ignore_clock_latency``, and
       ``set_false_path -hold``
     - Timed as a core_clk path, setup and hold
   * - Acknowledgement and done, core to TAP
     - ``sync_2ff`` on the TAP clock
     - As above
     - Timed as a core_clk path
   * - Status word, core to TAP
     - Loaded only after the synchronized done is seen
     - As above
     - Timed as a core_clk path
   * - ``rst_n``
     - ``reset_sync`` on ``core_clk``
     - 800 ps maximum delay from the pin, no hold check
     - As in func
   * - ``trst_n``
     - ``reset_sync`` on the TAP clock
     - 800 ps maximum delay from the pin, no hold check
     - As in func

In ``shift`` both sides of the handshake run on ``core_clk``. No exception
is needed there, and the paths are repaired for hold like any other.

Resets
------

``rst_n`` and ``trst_n`` each pass through a ``reset_sync`` (two flops) in
their clock domain and then act as synchronous resets. The interface's Reset
section gives the effect at the pins. Inside the block they do the
following.

``rst_n`` alone clears all pipeline valid bits (S0 to S4 and the skid
buffer), the configuration queue, the engine state and carry register, the
stash valid bits, the seeds and enables, the MBIST controller state and
results, and the core side of the MBIST handshake. It does not touch the
macros. When the synchronized reset ends, the MBIST controller writes zero
to all 256 words of each macro over the BIST bus (the first March C-
element, 256 cycles), and only then is ``req_ready`` raised. A first request
can be taken about 260 cycles after ``rst_n`` rises (two or three in the
synchronizer, 256 for the clear and one to register ``req_ready``). The
testbench waits for ``req_ready`` and does not count on this figure.

``trst_n`` alone puts the TAP state machine in Test-Logic-Reset with BYPASS
selected, drops the start request and clears the TAP's status copy and its
synchronizers. The core carries on. A run in progress completes, and the
core drops its acknowledgement when it sees the request low.

With both low, both of the above happen. Since no request is left pending
when they end, only the post-reset clear runs.

Each reset must be low for at least 4 cycles of its domain's clock, as the
interface states. The count is built up as follows.

* One cycle, because the pin is asynchronous and may fall just after an
  edge.
* Two cycles through the synchronizer flops.
* One cycle of synchronous reset. All registers that must be cleared are
  cleared in that cycle, and the five-stage pipeline does not have to
  drain. Gated groups see that edge because their gate enables include the
  reset.

The handshake needs no extra cycle. ``rst_n`` clears only the core side, and
a request still held by the TAP is seen again after the clear and runs once.
The MBIST controller remembers, in a flop that ``rst_n`` does not clear,
that it has already taken the request that is still held, and an aborted run
is therefore not started again. That flop clears itself as soon as the
request is low. ``trst_n`` clears only the TAP side. In ``shift`` the TAP
runs on ``core_clk``, and ``trst_n`` then needs 4 cycles of ``core_clk``.

Mode changes
------------

MBIST run
~~~~~~~~~

A run is started by shifting a 1 into MBIST_CTRL. The handshake between the
TAP and the core has four phases.

1. The TAP raises the start request at Update-DR.
2. The core sees the request through ``sync_2ff``, runs once, and raises
   its acknowledgement when the run has ended.
3. The TAP sees the acknowledgement through a second ``sync_2ff``, loads its
   copy of the status and drops the request.
4. The core sees the request low and drops the acknowledgement.

The done bit of the status is separate from the acknowledgement. It is
cleared when a run starts and set when it ends, and stays set until the next
run starts or the next core reset. The TAP raises no new request while its
own request or the synchronized acknowledgement is high, so a second run can
follow as soon as the first handshake has closed.

On entry the front end lowers ``req_ready``. The MBIST controller waits
three cycles for the last accepted word to enter the pipeline, and then for
the lookups in flight and the engine's current request to complete. Requests
still queued are acknowledged ABORTED. The stash and carry register are
flushed, the arbiter switches all macros to the BIST bus, and March C- runs
on all eight macros at once. On exit the bus is released, done is set and
``req_ready`` rises again. A core reset during the run aborts it.

Scan shift and capture
~~~~~~~~~~~~~~~~~~~~~~

``test_mode`` goes to 1 first, and ``trst_n`` is then pulsed to restart the
TAP on ``core_clk``. While ``scan_en`` is 1, all clock gates are open, the
arbiter holds the chip enables of all macros off, and the chains shift at
100 MHz. When ``scan_en`` is 0 for a capture cycle the design runs one
normal cycle, and the macros can be written and read. To return to
operation, ``test_mode`` goes to 0 and both resets are applied.

Memory BIST
-----------

The BIST reaches the macros through the port arbiter, on the same pins and
wires as lookups and engine writes. This follows the thesis abstract *Memory
BIST through a shared multi-memory bus* (section 1.3), in which the
functional paths to the memories are grouped into a bus that the BIST engine
drives, instead of a wrapper on each memory. Section 1.4 of the same work
notes that one common bus usually means testing one memory after another.
Here each macro has a separate leg in the arbiter, which lets all eight be
tested at once. No test logic sits on the macro pins, and the macro input
paths are the same in all modes.

The controller follows the structure in section 2.2 of *Faults detection in
SOC using TCRMCN based MBIST with optimization based BISR*, a state machine
that steps through march elements, each a direction of address travel and a
list of read and write operations on all-zero or all-one words. We run
March C-.

=======  =========  ==========  ================
Element  Direction  Operations  Cycles (N = 256)
=======  =========  ==========  ================
M0       up         w0          256
M1       up         r0, w1      512
M2       up         r1, w0      512
M3       down       r0, w1      512
M4       down       r1, w0      512
M5       up         r0          256
Total                           2,560 (10N)
=======  =========  ==========  ================

"0" and "1" are the all-zero and all-one 64-bit words. One operation is
issued per cycle. The read data is compared next to the macro in the
following cycle, and the fail flag reaches the controller a cycle after
that. The address for the failure record therefore travels two stages
behind. A run takes 2,560 cycles of operations plus a few to start and to
drain the compare, about 2.06 us at 1.25 GHz. M4 leaves all words zero,
which M5 checks. M0 alone is the post-reset clear.

Because the backgrounds are solid, coupling between bits of one word is not
targeted. Faults between words, stuck bits and address decoder faults are.

Each macro has a fail flag and a first failing address, which is the address
of its first read in March C- order that did not match. The TAP reads them
through MBIST_STAT.

TAP
---

``tap_ctrl`` follows the 1149.1 state machine with a 4-bit instruction
register. The instructions, codes, register lengths and the MBIST_STAT
layout are in the interface's TAP section. The state machine and registers
run on the rising edge of the TAP clock, and ``tdo`` and ``tdo_en`` come
from falling-edge flops. The status copy is loaded once, when the TAP first
sees the synchronized done. A read through MBIST_STAT therefore does not
catch a word that is still changing.

Scan
----

Chains
~~~~~~

All flops, the TAP's included, are replaced after placement by their scan
equivalents (the flow swaps masters, because ``scan_replace`` does not work
on ASAP7). Rising-edge flops become ``SDFHx*`` of the same drive. The TAP's
``tdo`` and ``tdo_en`` flops become ``SDFLx*`` and stand at the head of
their chain, next to ``scan_in``. A falling-edge flop placed after a
rising-edge one would take the bit that the rising-edge flop has just
loaded, and the chain would shift one stage short.

There are 16 chains, ``scan_in[i]`` to ``scan_out[i]``, of about
6,000 / 16 = 375 flops each. Their lengths must be within 2% of each other,
which for 375 flops is a difference of at most 7. The scan shift simulation
flushes a 0011 pattern through each chain of the final netlist and compares
the delay with the pin map.

Lockup latches and grouping
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A chain that passes from one clock gate's branch, or from the TAP's branch,
to another gets a ``DLLx1`` lockup latch at that point. The latch is
transparent while the clock is low and holds the bit through the high phase,
and a flop on a later branch cannot take the new bit at the same edge. To
keep the number of latches low, each chain is built from whole branches
first and then ordered by placement inside each branch. With about 90 gated
branches and 16 chains that gives on the order of 100 latches, where pure
placement order would cross branches at most links.

Coverage limit around the macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros have no scan wrapper, and a scan test sees them as black boxes.
Because their chip enable is held off only while ``scan_en`` is 1, capture
cycles still read and write them. Two parts of the design are observed by
scan only through such capture cycles.

* The arbiter legs and wires that drive the macro inputs (address, write
  data, write enable and chip enable, 74 pins per macro). A fault there
  shows only when one capture writes a macro and a later capture reads it
  back.
* The way compares and the victim capture, whose read-data inputs come from
  the macros. They can be set only by a capture that reads a word written
  earlier.

This is about 2,600 cells, some 5% of the design (estimate). Single-capture
patterns do not cover them. They need patterns that pass through the
memories, and the BIST covers the nets after the arbiter's select and the
macros themselves. Fault coverage is not measured here, because no ATPG tool
is part of this flow.
