Host-table lookup slice: specification
======================================

``host_lookup`` is the host-table lookup of one router pipeline. It keeps up
to 2,048 routes in a bucketized cuckoo hash of two tables with four ways
each, one ``fakeram_256x64`` macro per way, and up to 96 more in an overflow
stash of flops. Each cycle it can take one lookup from the parser on the
west edge, read all eight ways and search the stash at once, and hand one
32-bit result to the action stage on the east edge. Inserts and deletes come
in the same request stream and are carried out by the insert engine in slots
that it borrows from the lookups.

The block is built in ASAP7 for 1.25 GHz at the slow corner (SS, 0.63 V,
100 C). It has full scan, a memory BIST that tests the macros through their
functional ports, and a TAP. The frozen RTL synthesizes to about 29,000
standard cells besides the eight macros. The plan's first estimate of 48,000
is corrected to about 30,000 cells, since the first synthesis gave 30,107 at
96 stash entries, the top of the allowed range (*Stash sizing from the first
synthesis*), and the limit on cells is a ceiling of 60,000, twice the plan. What is seen at the pins
(formats, statuses, hashing, ordering, reset and the TAP registers) is
specified in *Host-table lookup slice: interface* and is not repeated here.

Data flow
---------

A request word is accepted at the west edge into S0, which holds a two-entry
skid buffer behind the registered ``req_ready``. In S1 the hash unit turns
the 44-bit key {VRF, address} into one 8-bit bucket index per table. In S2
the port arbiter puts the table 0 index on the address pins of the four
table 0 macros and the table 1 index on the other four, and the key is
copied into a register beside each way, one for each group of eight stash
entries and one beside the carry register (21 copies). In S3 each
macro returns one word and the way compare next to it gives a hit bit and a
16-bit next hop, while each stash group does the same for its eight entries.
In S4 the merge picks one result from the eight ways, the twelve stash
groups and the carry register, and the result register drives ``res_valid``
and ``res_data`` straight from flops.

Two choices keep the wide data local. The key fans out once, at S2, into
copies placed where they are used, and no single net has to drive all the
comparators. And only 17 bits per way (hit and next hop) travel from the
macros to the merge, instead of the 512 bits of read data.

Configuration requests are decoded in S0 and wait in a four-entry queue for
the insert engine. The engine uses the same stages as a lookup. It takes a
slot by holding the lookup at the head of the skid buffer for one cycle,
addresses the macros in S2, and in S3 captures the eight valid bits and one
candidate victim word per table. Writes go to the macros in later slots
through the write leg of the arbiter. An entry that is being displaced sits
in the carry register, which lookups search like a stash entry, and a key
therefore stays visible while it moves.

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
     - Intake and skid buffer, request decode, insert beat register,
       configuration queue
     - West of the band
   * - ``hash_unit``
     - Two seeded 8-bit hashes of the key, and the share of each seed in
       the bucket index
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
     - Hit, next hop and valid bit of one way
     - Macro channel
   * - ``stash``
     - 96 entries in flops, searched in twelve groups of eight, the drain
       read pointer and the free-entry search
     - Middle of the band
   * - ``insert_engine``
     - Insert with displacement, delete, update in place, stash drain,
       carry register, table enables and entry count
     - Middle of the band
   * - ``result_merge``
     - Slot flags and tags of S2 and S3, one result or acknowledgement
       word per slot
     - East of the band
   * - ``mbist_ctrl``
     - Post-reset clear and March C- on all eight macros
     - Middle of the band
   * - ``tap_ctrl``
     - 1149.1 TAP with BYPASS, MBIST_CTRL and MBIST_STAT
     - Middle gap of the south row
   * - ``spare_group`` (67)
     - Two spare scan flops behind a clock gate of their own, and spare
       gates (see Spare cells)
     - Over all rows, two beside the TAP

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
     - Macro address (inside the macro), key copies per way, per stash
       group and for the carry register
   * - S3
     - Read and compare
     - Hit and next hop per way, per stash group and for the carry
       register, and for the engine the eight valid bits, the stash hit
       vector and one victim word per table
   * - S4
     - Merge
     - Result word on ``res_*``

A lookup accepted at edge 0 is in the result flops after edge 4 and is
sampled by the action stage at edge 5. That is a latency of 5 cycles against
the specification's bound of 8. The spare cycles leave room for one more
stage if a path cannot close. Lookups never stall after S0, because the
result port has no backpressure.

While a lookup waits, the engine takes at most one slot in 32, and lookups
keep the other 31. At 1.25 GHz that is 1.25 x 31/32 = 1.21 G lookups/s,
against 1.19 G packets/s for minimum-size frames at 800 Gb/s (84 bytes on
the wire per frame, 800 / (84 x 8) = 1.19). The testbench measures the rate
on its ``+test=workload`` run, which offers a lookup in every cycle while
the stash is full, the drain is active and an insert arrives every 800
cycles. The limit is met when at least 95.2 lookups are accepted per 100
cycles (1.19 x 0.8 x 100). The measured rate is recorded in the runs table.

Insert engine and stash
-----------------------

The stash holds 96 entries (``STASH_ENTRIES`` in ``host_lookup_pkg``) in
twelve groups of eight. An entry is a valid bit, a 44-bit key and a 16-bit
next hop, 61 flops behind a clock gate of its own, and the engine writes one
entry per cycle through a single write port. Each group has its S2 key copy
and an S3 register that holds the hit of the group, its next hop and its eight
match bits. The 96 match bits form the hit vector with which the engine finds
the entry of a key that it deletes or updates. The stash also registers
whether it has a free entry, the index of the first free one (the lowest
entry of the lowest group that has one) and whether any entry is valid.

The engine executes one queued request at a time. A request that needs the
tables starts with a probe, which takes a slot and runs through S1 to S3
like a lookup. In S3 the engine sees the way hits, the valid bits of both
buckets, the stash hit vector and one victim word per table. It then updates
the entry in place, writes a free way, stores the key in the stash, starts a
displacement or refuses the insert. Each macro write takes one more slot, and the
acknowledgement leaves in the slot of the last write, or in a slot of its
own when there is no write. Changes to the
carry register, the stash, the seeds, the enables and the entry count are
applied at the edge after the engine slot. A lookup granted in the next
slot compares against them one cycle later and sees the same state in the
flops as in the macros.

The victim ways and the first table are registered from the LFSR at the
probe's slot, before the read, and the LFSR steps at the same edge
(*Host-table lookup slice: interface*, Hashing and placement, gives the
rule). A drain probe that finds no room takes no further slot, but it has
still moved the draw on for the next insert.

When both buckets of a new key are full, both tables are enabled and the
stash has a free entry, the key is written over the victim of one table and
the victim moves to the carry register. The key in the carry register is
then probed and written into a free way of its other table, or over the
victim there, for up to 16 moves. The victim of the 16th move is probed like
the others and goes to the stash only if its other bucket is full. With one table enabled a full bucket sends the key
straight to the stash. A 12-bit entry count decides whether a seed or enable
write is refused with NOT_EMPTY. The table enables are kept in the engine,
and the seeds only as their share of the bucket index in the hash unit (the
hash is linear, and that share is a constant for a given seed).

While a lookup waits at the head of the skid buffer, a 5-bit counter keeps
engine slots at least 32 cycles apart. While none waits, the engine takes
every slot.

The drain runs only while the engine is idle with an empty queue, and queued
work always goes first. The pointer is a one-hot register of 96 bits inside
the stash, stepped together with a 7-bit binary copy that the engine uses as
the entry index. The 96:1 read mux then starts from flops instead of behind
an index decode, and ends in a read register beside the engine, because the
mux alone spans the stash and took the whole period (the second full pass
read -26.8 ps at SS on it). The register is fresh in the cycle after it
loaded with the pointer, the entries and the flush unchanged, and the
pointer steps only on a fresh register, so the engine examines one entry in
every two idle cycles. A drain of all 96 entries then takes 192 idle cycles
instead of 96, and no lookup slot is lost. When the entry under the pointer
is valid and fresh, the engine loads it and probes its two buckets. If an enabled table has a free way there, the
entry is written into it and cleared from the stash at the edge after the
write slot.
Otherwise the engine returns to idle and the pointer moves on.

Timing budgets
--------------

A register-to-register path has one 800 ps cycle at SS. We take the fixed
costs from the Liberty files of the kit:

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

Port budgets count from the mean clock arrival at the registers, and the S0
and S4 registers must sit close to that mean.

The planned figures come from these counts. The hash has at most 25 key bits
in one parity (the densest row of the mask table in the interface), which is
five XOR levels after the skid mux and the key fan-out buffers. The share of
the seed in each index bit is registered when the seed is written, which
keeps the seed out of the S1 path. A way compare is a 45-bit equality (valid
bit and key), about six levels. The stash search adds a one-hot select of
eight next hops to the same compare. The merge ORs 21 hits, selects one of
21 next hops, formats the word and crosses up to about 115 um to the east
edge. S2 is a three-way select in the arbiter followed by the buffered wire
to the far end of a channel, where the north row has its address pins.

Flops, clock buffers and logic are LVT. SLVT is kept for the paths that miss
after placement and stays within 25% of the cells. RVT goes where slack
allows.

At the fast corner the concern is hold at the macro inputs. The macro needs
50 ps of hold and the hold uncertainty is 8 ps, while the macro clock leads
by only 23 ps there. The data must therefore arrive at least
50 + 8 - 23 = 35 ps after the register clock, plus about 3 ps of clock OCV.
A lightly loaded flop at FF (``SDFHx1`` in the SEQ LVT FF Liberty, 0.7 to
1.4 fF) takes 29 to 34 ps, or 27 to 33 ps after the 5% early derate, and one
gate adds 8 to 12 ps. The shortest macro input paths therefore land between
about -11 and +7 ps, and hold repair puts one or two delay cells on them.
Without the lead the requirement would be 61 ps on all 592 macro inputs (74
per macro), and most of them would need several delay cells.

Floorplan
---------

Area and outline
~~~~~~~~~~~~~~~~

The RTL was frozen at commit 8f6b13a, and the outline was fixed then at
151 x 152 um (die 22,952 um2) from the area of the placed design after the
scan swap, which is the database that the floorplan check reads (``make
check-floorplan``). Since the freeze an RTL change needs a reason from a
report, a review or a failing test, recorded in ``runs/``. The table gives
the frozen design. Release 1.0 builds 8,840 flops (run rel-1.0), 2 more from
the second design review (commit 8cf2a78, *RTL change after freeze: second
review*) and 62 from the stash's drain read register (commit 2c92cde, *RTL
change after freeze: drain read register*), which holds the 61 bits of the
entry under the read pointer and a freshness flag. Utilization after the scan
swap reads 51.5% in that run.

.. list-table::
   :header-rows: 1
   :widths: 54 20 26

   * - Part
     - Count
     - Area (um2)
   * - Scan flops (8,772 ``SDFHx1``, 2 ``SDFHx2``, 2 ``SDFLx1``)
     - 8,776
     - 3,198.9
   * - Logic cells
     - 17,526
     - 2,164.9
   * - Buffers, port buffers included
     - 2,244
     - 210.7
   * - Clock gates (``ICGx1``)
     - 166
     - 43.6
   * - Tap cells and tie cells
     - 4,314
     - 125.8
   * - Standard cells
     -
     - 5,743.9
   * - Macros of 16.72 x 42 um (``fakeram_256x64.lef``)
     - 8
     - 5,617.9
   * - Total
     -
     - 11,361.8

At 52% utilization the core needs 11,362 / 0.52 = 21,850 um2, a square of
147.8 um, and with the core 1.08 um (four rows) inside the die on all sides
that is a die of about 150 x 150 um. We took 151 x 152 um (aspect 1.01),
because the bump plan of that time had VSS sites on the lines x = 150 um and
y = 150 um. With the present array (see Bumps) every site is 25 um or more
inside the die. The core snaps to the site and row grid at 148.82 x 149.58 um
(554 rows), which is 22,261 um2, and the design measures 51.0%. The
floorplan check accepts 52 +- 2%. Halos are not counted as used area. The
run that fixed the outline is recorded in *Outline at RTL freeze*.

Utilization is read after the scan swap because the swap grows each flop
from ``DFFHQNx1`` (0.2916 um2) to ``SDFHx1`` (0.3645 um2), which is 2.9
points here. Later stages add repair and hold buffers, the clock tree and
the lockup latches, and the runs table records the area after each stage.

Without the macros and their 1 um halos, 15,672 um2 is left for the
standard cells, a local density of about 37%.

Macro rows
~~~~~~~~~~

Table 0 fills a row along the north edge and table 1 a row along the south
edge, each about 2 um inside the core edge. Each row is two facing pairs. In
a pair the left macro is mirrored (MY) and both pin edges face the 20 um
channel between them, which holds the two ways' key copies, way compares,
MBIST comparators and arbiter legs. Neither row is flipped top to bottom. The
pin edge carries the read data in its lower 18 um, the write data above it,
and the address, write enable, chip enable and clock in the top 4 um. In the
south row those control pins are therefore at the band end of the channel,
and in the north row the read data is. Macro *i* is way *i* mod 4 of table
*i* / 4.

The floorplan script spreads the two pairs and three gaps over the core
width, snaps each macro to the site grid and the rows to the row grid, and
``place_macro`` moves it onto the M4 track grid. For the 151 x 152 um die
that gives these lower-left corners.

=====  ==========  ==================  ===========  ================
Macro  Table, way  Lower left (um)     Orientation  Pins face
=====  ==========  ==================  ===========  ================
0      0, 0        (11.556, 106.416)   MY           east, channel A
1      0, 1        (48.330, 106.416)   R0           west, channel A
2      0, 2        (85.968, 106.416)   MY           east, channel B
3      0, 3        (122.742, 106.416)  R0           west, channel B
4      1, 0        (11.556, 3.264)     MY           east, channel A
5      1, 1        (48.330, 3.264)     R0           west, channel A
6      1, 2        (85.968, 3.264)     MY           east, channel B
7      1, 3        (122.742, 3.264)    R0           west, channel B
=====  ==========  ==================  ===========  ================

Channel A runs from x = 28.28 to 48.33 um and channel B from 102.69 to
122.74 um, each 18 um wide inside the halos. Between the pairs is a 20.9 um
middle gap (x = 65.05 to 85.97 um), and about 10.5 um is left between each
row end and the core edge. The south row stands 2.18 um above the core edge
and the north row 2.24 um below it. The band between the rows runs from
y = 45.26 to 106.42 um, 61.2 um tall. It holds the front end and hash at the
west, the engine, stash and MBIST controller in the middle, and the merge and
result registers at the east. The macros have 1 um halos, in which no row is
left.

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
     - Inside the band, y = 47.24 to 104.38 um
   * - East
     - M4
     - ``res_valid``, ``res_data``
     - Inside the band, y = 47.24 to 104.38 um
   * - South
     - M5
     - ``core_clk``
     - Middle of the edge
   * - South
     - M5
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``, ``trst_n``,
       ``test_mode``, ``scan_en``
     - Middle gap, on both sides of ``core_clk``
   * - South
     - M5
     - ``scan_in[i]`` and ``scan_out[i]``
     - Chains 0 to 7 in channel A, 8 to 15 in channel B

The placed test pin positions are listed in *Test pins and scan chains*.
Each port that reaches logic has a ``BUFx4`` buffer within 5 um of its pin.

Routing layers
~~~~~~~~~~~~~~

Signals route on M2 to M7, and clock nets on M4 to M7 at minimum width with
no non-default rule. Double width breaks the kit's M5.W.3 and M6.W.3 rules,
and double spacing on the 820 nets above the leaves overflowed M6 over the
stash (*Routing trials*). M8 and M9 carry only power. The macros block M1 to M4 over
their whole area, and signals cross them on M5 to M7.

Power grid
~~~~~~~~~~

Both rails have straps on each layer in the table. The M1 and M2 rails stop
at the macro halos. Over the macros the M5 straps pick up the M4 supply bars
of the macro. Each crossing of two strap layers of one rail has a via array.

=========  ==========  ==========  ===================  ====================
Layer      Direction   Width (um)  Pitch per rail (um)  Role
=========  ==========  ==========  ===================  ====================
M1 and M2  horizontal  0.018       0.54                 Stacked cell rails
M5         vertical    0.12        2.7                  Straps over cells
M6         horizontal  0.288       10.8                 Straps over cells
M7         vertical    0.544       10.8                 Mesh
M8         horizontal  2.0         6.25                 Mesh
M9         vertical    2.0         6.25                 Mesh and bump pads
=========  ==========  ==========  ===================  ====================

Every bump column and row holds pads of both rails, so on M8 and M9 the
straps alternate VDD and VSS every 3.125 um. The VDD straps are centred
1.562 um below and to the left of each bump centre (23.438 um for the first
site), and each 16 um pad then covers three straps of its own rail on each
layer, about 1.6, 4.7 and 7.8 um from its centre. The straps are 2 um wide,
the most that the technology LEF allows on M8 (``MAXWIDTH``) and the DRC
deck on M9, and the 1.125 um between neighbours clears the deck's 1 um
spacing for long edges. A crossing of M7 and M8 has 182 cuts and one of M8
and M9 has 306, at the cut pitches that keep V6 and V8 clear of the spacing
rules (78 and 114 nm). The straps take 9% of M5, 5% of M6 and 10% of M7
away from signals. M6 had a strap of each rail every 5.4 um until global
routing overflowed over the macro rows, where M6 is the only horizontal
signal layer.

Bumps
~~~~~

The block has one bump array at a 50 um pitch, with sites at (25 + 50i,
25 + 50j) um from its lower-left corner. VDD and VSS alternate like the
squares of a checkerboard, VDD where i + j is even and VSS where it is odd,
so the nearest bump of the same rail is 70.7 um away on the diagonal.

====  ==============================================  =====  =============
Rail  Bump centres (um)                               Count  Source points
====  ==============================================  =====  =============
VDD   (25, 25), (125, 25), (75, 75), (25, 125),       5      60
      (125, 125)
VSS   (75, 25), (25, 75), (125, 75), (75, 125)        4      48
====  ==============================================  =====  =============

A bump is a set of source points on the M9 straps of its rail under a 16 um
pad, four on each of its three straps (2 and 6 um either side of the bump
centre). Every pad lies wholly inside the die. The IR stage stops with an
error if a pad covers fewer than two straps of its rail. The sign-off
sources in ``signoff/host_lookup.toml`` are the same points, written by
``scripts/power_sources.py`` from the IR stage's files, and ``make ir``
fails if they differ.

Power
~~~~~

The power estimate is for the full-rate workload at the typical corner
(0.7 V, 25 C), where sign-off checks the static IR drop. The cell counts are
those of the area table.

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
     - 8,776 flops at about 1.0 fJ per cycle (``SDFHx1`` CLK in the SEQ LVT
       TT Liberty has 0.8 fJ of internal energy per cycle and a 0.49 fF
       pin) give 11.0 mW. About 0.38 fF of tree wire (0.145 fF/um from the
       ``setRC.tcl`` of the platform) and buffer input per sink, 3.4 pF in all,
       gives 2.1 mW, and the buffers' internal energy about 1.5 mW. No
       credit is taken for gating. Estimate.
     - 14.6
   * - Logic
     - 19,770 logic cells and buffers with 0.2 output transitions per cycle
       on average, at 0.8 fJ per transition (0.6 fJ for 2.5 fF switched at
       0.7 V, and the internal energy of the cell, 0.3 fJ per rising output for
       ``NAND2x1`` at TT). Estimate.
     - 4.0
   * - Leakage
     - 0.9 nW for ``NAND2x1`` and 2.6 nW for ``SDFHx1`` at TT, under 0.1 mW
       in all
     - < 0.1
   * - Total
     -
     - 46.5

The activity of the logic is a guess until the workload runs on the final
netlist. The IR derivation below is therefore worked at the higher power
that the IR stage estimates. The measured power is recorded in the runs
table.

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% of the supply on each rail, 18.9 mV at SS (0.63 V). We work
the drop at the power that the IR stage estimates at SS, 66 mW, which over
the 0.02295 mm2 die is 2.9 W/mm2. Each rail then carries 105 mA, or
J = 4.56 uA/um2. Everything in this section is an estimate.

We treat the upper mesh as one sheet per rail. For M8 and M9 we assume
0.4 ohm/sq, the sign-off value (the IR stage gives them 8.4 and 8.9 ohm/um,
which at the 40 nm minimum width is 0.34 and 0.36 ohm/sq). A 2 um strap
every 6.25 um then makes 1.25 ohm/sq in each direction. M7 (0.544 um every
10.8 um, vertical) and M6 (0.288 um every 10.8 um, horizontal) add 8.0 and
14.2 ohm/sq in parallel, from the ``setRC.tcl`` resistances at their 32 nm
minimum width, and the sheet comes to 1.08 ohm/sq along the columns and
1.15 ohm/sq across them, which we take as R = 1.11 ohm/sq.

The checkerboard gives each rail about half the bumps of a 50 um array of
its own (five or four instead of nine), so each bump serves 5,000 um2 and
carries 22.8 mA. A bump
that serves a square cell of pitch p is replaced by a disc of the same area
(radius p/sqrt(pi)) fed from a pad disc of the same area as the 16 um pad
(radius 16/sqrt(pi)). With the load spread evenly, the drop from the pad to
the edge of the cell is::

   V = J p^2 R / (2 pi) * (ln(p / 16) - 1/2 + 128 / p^2)

In the interior p = 70.7 um, which gives 4.0 mV. No current crosses the
edges of the die, and near an edge a bump acts together with its mirror
images. The die corners are the worst places for VSS. The VSS bumps nearest
to the lower-left corner are at (25, 75) and (75, 25), 79 um away, and with
their images they form a ring of radius a = 79 um around the corner with no
VSS bump inside. An evenly loaded disc held at the bump voltage on its rim
drops J R a^2 / 4 at its centre, here 7.9 mV. For VDD the worst places are
the middles of the die edges, 56 um from two corner bumps, and the same
formula gives 3.9 mV. With the straps of the previous grid (1.6 um every
10 um per rail, R = 1.9 ohm/sq) the VSS corner would drop 13.5 mV in the
sheet alone.

Below the sheet the current passes through the via stacks, the M5 straps,
the cell rails and the parts of M6 and M7 between crossings. We take the
wire resistances from ``setRC.tcl`` at the strap widths and the via
resistances from the same file, times the cut counts of the grid.

============================================  =================  =========
Segment                                       Current            Drop (mV)
============================================  =================  =========
M1 and M2 rails between M5 straps             2.5 uA/um          0.06
V2 to V4, three, two and two cuts (20 ohm)    6.6 uA per stack   0.13
M5 strap between M6 straps                    12.3 uA/um         0.68
V5, two cuts                                  132 uA             0.78
M6 strap between M7 straps                    49.2 uA/um         0.94
V6, 28 cuts                                   532 uA             0.16
M7 strap between M8 straps                    49.2 uA/um         0.18
V7, 182 cuts                                  308 uA             0.01
V8, 306 cuts                                  178 uA             < 0.01
Total                                                            2.9
============================================  =================  =========

The estimate is therefore 7.9 + 2.9 = 10.8 mV (1.7%) on VSS and
3.9 + 2.9 = 6.8 mV (1.1%) on VDD. Two things are not in the model. Each
macro draws 5.6 mA over 702 um2 (7.9 uA/um2), 1.7 times the average, and
macros 0, 3, 4 and 7 sit in the four VSS corners. And a bump feeds its pad
through four points on each of three straps, not over the whole pad.

The drop is estimated on the repaired placement of each run (``make ir``,
at SS with a vectorless activity) and checked by sign-off on the final
layout at the power of the workload. Two hot spots in the estimate belong
to the database before the clock tree and the scan stitching, and neither
is in the final layout. The ``core_clk`` port buffer (``input1``, in the
middle of the south edge) still drives every clock pin. The tie cell
``scan_tie_low`` holds the scan enable of every flop low from the die
centre, and the vectorless activity gives its net 0.31 mW of switching
power. The estimate on the placed design of the current RTL (65.9 mW) reads:

.. list-table::
   :header-rows: 1
   :widths: 10 30 25 35

   * - Rail
     - Worst node (``7_ir.log``)
     - At ``scan_tie_low``
     - Worst elsewhere
   * - VDD
     - 21.8 mV (3.46%) at ``input1``
     - 16.1 mV (2.55%)
     - 10.3 mV (1.63%) at the west end of the band, (24.5, 72.6)
   * - VSS
     - 19.1 mV (3.03%) at ``input1``
     - 18.3 mV (2.90%)
     - 11.8 mV (1.88%) at macro 4, in the south-west corner

Away from the hot spots the estimate lies 2.7 mV above the hand figure on
VSS, at a corner macro, and 5 mV above on VDD, under the front end and hash
at the west end of the band. Both leave more than 1 point of margin.

That table was made with M6 straps every 5.4 um. On the clock-tree database
of trial fab-t6 (vectorless, 121 mW at SS) the wider M6 pitch took the
estimate's worst node from 16.1 to 20.1 mV on VDD and from 17.2 to 22.4 mV
on VSS (3.2% and 3.6% at that power, against 44.74 mW in release 1.1's
full-rate window at TT). Release 1.1 signed off at 0.97%
and 1.00% in the full-rate window.

Clocking
--------

core_clk tree
~~~~~~~~~~~~~

``core_clk`` has one tree for all three modes, and the insertion delay is
the same in each. The pin is in the middle of the south edge, and the trunk
runs 76 um north to the root at the centre of the die. From there a balanced
tree feeds the clock gates and, through them, the leaf buffers and flops.
The macro clock pins hang on separate branches that have no clock gate.

The insertion delay must be at most 350 ps at each sink at SS, macro pins
included, because the parser and the action stage balance their trees to the
same figure. The estimate below was made for LVT stages with
``BUFx12f_ASAP7_75t_L`` (29 to 44 ps for 20 to 40 ps input slew into 23 to
46 fF in the INVBUF LVT SS Liberty), the port buffer ``BUFx4_ASAP7_75t_L``
and the clock gate ``ICGx1_ASAP7_75t_L``. Built that way the routed tree
reached 357 ps, so the tree's buffers and the clock gates are now SLVT
(*Closure: insertion delay*).

======================================  ===========  ===================
Stage                                   Cell         Delay at SS (ps,
                                                     estimate)
======================================  ===========  ===================
Port buffer at the pin, into the trunk  BUFx4        38
Trunk repeater halfway to the centre    BUFx12f      35
Root at the centre                      BUFx12f      35
Two branch levels                       BUFx12f      70
Clock gate, into about 6.5 fF           ICGx1        47
Leaf buffer                             BUFx8        40
To a register                                        265
To a macro (no clock gate)                           218
======================================  ===========  ===================

That leaves 85 ps of the 350 ps for the balancing buffers and extra levels
that clock tree synthesis adds. The measured insertion delay is recorded in
the runs table (``make insertion-delay`` measures all clock sinks in each
mode at SS, TT and FF).

Macro branch lead
~~~~~~~~~~~~~~~~~

Because the macro branches skip the clock gate level, they arrive about one
gate delay ahead of the registers. That is 47 ps at SS and 23 ps at FF (the
same ``ICGx1`` stage in the SEQ LVT FF Liberty). The lead takes that time
from the S2 address path and gives it to the S3 read, which has the tighter
budget. At FF it covers part of the macro hold time (see Timing budgets).
The clock tree script keeps the macro clock pins out of the balancing and
builds their branches to this lead instead of balancing them to the
registers. The lead is measured on the clock tree database at both corners.

Clock gates
~~~~~~~~~~~

Each register group with a common enable of eight bits or more is clocked
through a ``clock_gate``, which becomes an ``ICGx1`` at synthesis. That
covers the stash entries, groups and read pointer, the pipeline stages, the
key copies, the seed shares, the engine registers and the BIST status, 166
gates at the freeze and 167 since the drain read register took a gate of its
own. The enable of each gate is ORed with the synchronous reset of
its domain, which lets the reset clear the gated flops. The eight BIST
result gates are the exception: the fail flags and first failing addresses
are kept over a core reset and cleared when a run starts. ``scan_en`` drives
the test enable of the gates, which holds all gates open during scan shift.

TAP clock
~~~~~~~~~

``tck`` enters on the south edge next to the TAP and has a separate small
tree, with a port buffer, ``clock_mux`` and two or three leaf buffers for
the TAP's flops. ``clock_mux`` passes ``tck`` while ``test_mode`` is 0 and
``core_clk`` while it is 1. In scan the TAP therefore runs on the core tree.
The core leg of the mux is taken from the core tree near the root and
padded with buffers, so that the TAP's sinks arrive at the register mean and
within the insertion limit. Without the padding they would arrive early, and
each chain and handshake path between the TAP and the core would need hold
repair in ``shift``.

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
     - ``reset_sync`` on the TAP clock, and a second one on ``core_clk``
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
stash valid bits and read pointer, the seed shares and enables, the MBIST
controller state and done bit, and the core side of the MBIST handshake. It
does not touch the macros, nor the per-macro fail flags and first failing
addresses. Those are cleared when a run starts, so a core reset that falls
just after a run ends cannot turn the result that the TAP copies into reset
values. When the synchronized reset ends, the MBIST
controller writes zero to all 256 words of each macro over the BIST bus (the
first March C- element, 256 cycles), and only then is ``req_ready`` raised.
A first request can be taken about 260 cycles after ``rst_n`` rises (two or
three in the synchronizer, 256 for the clear and one to register
``req_ready``). The testbench waits for ``req_ready`` and does not count on
this figure.

``trst_n`` alone puts the TAP state machine in Test-Logic-Reset with BYPASS
selected, drops the start request and clears the TAP's status copy and its
synchronizers. The core carries on. A run in progress completes, and the
core drops its acknowledgement when it sees the request low.

``trst_n`` also passes through ``u_tap_reset_core``, a ``reset_sync`` on
``core_clk``. While its output is high the MBIST controller takes the
synchronized start request as 0, so it starts no run, forgets a request it
has taken and drops its acknowledgement. This matters in operation without
a TAP, where ``trst_n`` is held low and ``tck`` is stopped. The TAP's flops
then power up to any value and are never cleared, since their reset is
synchronous, and a start request of 1 would otherwise run MBIST after every
core reset and leave a handshake that the stopped TAP can never close. The
TAP's outputs are held at 0 by the pin, as described in the TAP section. The
gate sits behind the request's synchronizer, not in front of it.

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
request or the synchronized acknowledgement is high, so a second run can
follow as soon as the first handshake has closed.

On entry the front end lowers ``req_ready``. The MBIST controller waits
three cycles for the last accepted word to enter the pipeline, and then for
the lookups in flight and the current request of the engine to complete.
Requests still queued are acknowledged ABORTED. The stash and carry register
are flushed, the arbiter switches all macros to the BIST bus, and March C-
runs on all eight macros at once. On exit the bus is released, done is set
and ``req_ready`` rises again. A core reset during the run aborts it.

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
from falling-edge flops. Their reset is synchronous and needs ``tck``, so
the ``trst_n`` pin also gates both outputs to 0 directly. When the pin rises
the flops are already clear, because ``tck`` must run for 4 cycles before
that, so the gate never changes an output on the rising edge. The status copy is loaded once, when the TAP first
sees the synchronized done. A read through MBIST_STAT therefore does not
catch a word that is still changing.

Spare cells
-----------

From release 1.2 the base layers carry spare cells, so that a functional fix
found after tape-out can be made in the metal layers alone. There are two
kinds. A spare group comes in through the RTL and holds two scan flops behind
a clock gate of their own and a set of logic gates. A logic cluster holds the
same gates without flops or gate, and the flow adds clusters beside the
control registers, where most fixes land. Both are placed and fixed before the
design's own cells are placed, and no later stage moves them.

Groups and clusters
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - Cell
     - Group
     - Cluster
     - Typical use in a fix
   * - ``SDFHx1``
     - 2
     - 0
     - A new register, or one that needs another load enable
   * - ``ICGx1`` (SLVT, through ``clock_gate``)
     - 1
     - 0
     - Clock of the group's two flops
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - 2 each
     - Terms, reset terms
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - 1 each
     - Two-level terms, or a NOR2 or NAND2 with two inputs tied
   * - ``AO22x1``
     - 1
     - 1
     - The hold mux (the kit has no MUX2), or an OR2 or AND2 with two
       inputs tied
   * - ``XOR2x1``
     - 1
     - 1
     - Compares, parity
   * - ``INVx1``
     - 2
     - 2
     - Polarity, mostly after a QN
   * - ``BUFx2``
     - 1
     - 1
     - A longer wire
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - 1 each
     - Tied inputs of the spares
   * - Cells
     - 16
     - 13
     -
   * - Rows of 0.27 um
     - three of 2.7 um
     - 2.106 and 2.322 um
     -
   * - Area (um2)
     - 2.187
     - 1.196
     -

All cells are LVT except the gate, which is the SLVT ``ICGx1`` that the
``clock_gate`` wrapper gives every gate in the design. The gate opens for
``scan_en`` alone. In operation the flops therefore hold and take no clock,
in shift they move with their chain, and a capture cycle leaves them as they
are. The gate's two enable pins are used the other way round from the
design's own gates: ``scan_en`` is on ENA and the tie-low cell on SE. The
cell ORs the two pins, so this is the gate that a functional enable tied low
would give. Timing analysis, however, takes a gate whose ENA is constant as
shut whatever SE does, and with the tie on ENA the spare flops would have no
clock even in shift, where their scan paths must be timed. Sign-off's check
of unconstrained endpoints failed on exactly that (the scan input after a
spare flop was timed in no mode), and passed with the pins this way round.
The flops' D, the gate's SE and every logic input are on the group's own
tie-low cell, and a cluster has its own tie-low cell in the same way.
Outputs are open, except each flop's QN, which drives the next scan input.
Repair does not size or remove the spare logic and ties (they are
``dont_touch``). The flops and gates cannot be ``dont_touch``, because the
tree builder and scan stitching connect their pins, so each resizing step of
the flow holds them for its run only.

The groups are instances of ``spare_group`` in ``host_lookup``,
``SPARE_GROUPS`` (65) of them in ``g_spare`` on ``core_clk`` and
``SPARE_TAP_GROUPS`` (2) in ``g_spare_tap`` on the TAP clock. The core
groups take their clock from one root gate, ``u_spare_clock``
(``spare_clock``), which is connected like a group's gate (``scan_en`` on
ENA, its own tie-low cell on SE) and has a tie-high cell beside it. In
operation it is shut, so the clock tree below it is still and the spare
fabric takes no clock power. Its synthesis view is built from kit cells in
the same way as the group's. Synthesis
reads a view of the module built from kit cells and keeps every cell. The
groups come in through the RTL, not the layout, because an equivalence check
cannot decide a held flop that only the layout has. The flops keep the names
that synthesis gives the RTL's ``spare_q``, so both equivalence checks pair
them. Because the count is fixed in the RTL before placement shows where the
control logic lands, every group carries two flops.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Spare
     - Instance names in the netlist
   * - Group flops
     - ``g_spare[i].u_group.spare_q[k]$_DFF_P_`` with *k* 0 or 1, and
       ``g_spare_tap[i]`` in the same form
   * - Group gate
     - ``g_spare[i].u_group.u_gate.u_icg``
   * - Root gate of the core groups
     - ``u_spare_clock.u_gate.u_icg``, with ``u_spare_clock.u_tie_low`` on
       its SE and ``u_spare_clock.u_tie_high`` beside it
   * - Group logic
     - ``u_nand_0``, ``u_nand_1``, ``u_nor_0``, ``u_nor_1``, ``u_aoi22``,
       ``u_oai22``, ``u_ao22``, ``u_xor``, ``u_inv_0``, ``u_inv_1``,
       ``u_buf``, ``u_tie_low`` and ``u_tie_high`` under
       ``g_spare[i].u_group``
   * - Cluster *n*
     - ``spare_logic_n_CELL_j``, for example ``spare_logic_7_nand2_0`` and
       ``spare_logic_7_tiehi_5``, with *j* counting the cluster's cells from
       0 to 12, and the tie-low net ``spare_logic_n_low``

Reach and count
~~~~~~~~~~~~~~~

The reach of a spare is measured from a cell's centre to the nearest cell of
a group along the axes (x distance plus y distance). Every standard cell must
be within 15 um of a group. Placement aims at 14.4 um on points of the rows
0.5 um apart on every other row, which leaves room for the cell centres
between those points. Fifteen um of M2 is about
2.8 fF (0.185 fF/um in the platform's ``setRC.tcl``), and a spare driving it
costs 30 to 60 ps at SS. Most paths can afford that, but the control logic,
where fixes land most often, cannot. The control regions below therefore get
a dense reach of 5 um (aim 3.5 um) from logic clusters.

The general reach comes from a lattice of pitch *p* = 15 um with a point
wherever *i* + *j* is even. The diamonds of points within *p* of each lattice
point (along the axes) tile the plane, so no point is further than *p* from
the lattice, and each lattice point serves 2 *p*\ :sup:`2` = 450 um2. The
rows cover about 15,600 um2 of the core (15,672 um2 without the macros and
their halos, see Area and outline), which would need
15,600 / 450 = 35 groups if every diamond fell wholly on rows. The macros
break the pattern. We lay the lattice centred over the whole core, which
gives 11 x 11 points and 61 with *i* + *j* even. Of these, 53 find room for a
group within 3 um and 8 lie on macros. The rows beside the macros and along
the core edges are then still out of reach in places, and 12 more groups
fill them, each placed where it serves the most uncovered row.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Count
   * - Area served by one lattice point
     - 2 x 15 x 15 = 450 um2
   * - Rows, for comparison
     - about 15,600 um2, or 35 points
   * - Lattice points over the core with *i* + *j* even
     - 61
   * - Lattice points with room for a group
     - 53
   * - Groups filling the rows beside the macros and edges
     - 12
   * - Core groups (``SPARE_GROUPS``)
     - 65
   * - TAP groups (``SPARE_TAP_GROUPS``)
     - 2
   * - Groups, flops and spare gates in all
     - 67, 134 and 67

The dense reach is checked on the control registers of four regions. The
wide data words are left out. They hold most of the flops, and a fix is far
more likely in the control than in one bit of a word.

.. list-table::
   :header-rows: 1
   :widths: 12 50 18 20

   * - Region
     - Control registers
     - Reach, limit and aim (um)
     - Clusters
   * - engine
     - ``u_engine`` registers except the key, word and next-hop data
     - 5 and 3.5
     - 22
   * - decode
     - ``u_frontend`` registers except the words (head, back and insert
       beat) and the configuration queue
     - 5 and 3.5
     - 5
   * - result
     - ``u_merge`` registers
     - 5 and 3.5
     - 9
   * - tap
     - ``u_tap`` registers except the data shift register and the address
       copy
     - 5 and 3.5
     - 9

The control registers are taken at their places in a trial placement. Each
5 um tile of the core that holds a control register beyond the dense aim of
every group gets a cluster in its middle, and a register that is still beyond
it after that gets a cluster beside it. The two TAP groups are placed beside
the TAP's control registers, nearest to their centroid.

Area and utilization
~~~~~~~~~~~~~~~~~~~~

The floorplan check reads the utilization after the scan swap and accepts
52 +- 2%. The spare flops are placed as ``SDFHx1`` from the start, so the
swap adds nothing to them, and the spares count in full.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Part
     - Area (um2)
     - Utilization (%)
   * - Release 1.1 after the scan swap (cells 5,840, macros 5,618, core
       22,261)
     - 11,458
     - 51.5
   * - 67 groups of 2.187 um2
     - 146.5
     - +0.66
   * - 45 clusters of 1.196 um2 (run fab-t1)
     - 53.8
     - +0.24
   * - Root gate of the core groups and its two tie cells
     - 0.35
     - +0.00
   * - Release 1.2 after the scan swap, run fab-t1 (no root gate)
     - 11,691 (cells 6,073)
     - 52.5
   * - Release 1.2 after the scan swap, trial fab-t3 (37 clusters, root gate)
     - 11,668 (cells 6,050)
     - 52.4

The clock-tree stage adds the spare tree's 21 buffers later (4.0 um2 in
trial fab-t3). With the groups alone the design would read 11,604.5 / 22,261
= 52.1%. The
upper bound of 54% is 12,021 um2, which leaves 416 um2, or room for 348
clusters.

Placement and map
~~~~~~~~~~~~~~~~~

Placement runs twice. A trial global placement shows where the control
registers land. The spares are then placed and fixed, first the core groups
on the lattice and the fills, then the TAP groups and the clusters. A group
is a block of three rows with its flops in the bottom row, and a cluster a
block of two rows. An incremental global placement then places the design's
cells around them. No later stage moves a spare. The scan swap does not
remake the spare flops, which are scan flops already, and only ties their
scan inputs low like those of every other flop until the chains are
stitched. Legalization, repair and the ECO see every spare as fixed.

The lattice groups cover the rows evenly, and the fills sit where the
lattice leaves rows out of reach, beside the macros and along the core edges.
The clusters follow the control registers of their regions wherever the
trial placement put them, and the two TAP groups sit beside the TAP's
control registers. The record *Spare fabric* has a picture of the spares on
run fab-t1's final database, and their counts by area of the die
(``runs/fab_t1_spares.png``): 22 clusters over the engine's control
registers in the north-west of the band, 5 over the front end's decode at
the west edge, 9 over the result stage, and 9 with the two TAP groups in the
south-west.

Clock and scan
~~~~~~~~~~~~~~

The core groups' 65 gates hang on a tree of their own below the root gate,
which is one more gated branch of ``core_clk`` beside the design's 167 gates.
The clock-tree stage builds that tree itself: a driver beside the root gate,
four quadrant buffers and sixteen leaf buffers of about four gates each, each
buffer in the middle of its loads. It then hangs the root gate on the tap of
the ungated tree near it that brings the spare flops' mean arrival nearest
the register mean, so the spare branch is balanced like any other gated
branch. The tree builder is kept off this branch, because given the root
gate it delayed the branch by a chain of 15 delay buffers and put two levels
of ``BUFx24`` behind every group gate. The root gate sits in the middle of
the core groups. The
two TAP groups' gates hang on the TAP clock after the TAP clock mux, on the
clock net of the nearest TAP register. In shift, where ``scan_en`` opens the
root gate and the group gates, the spare flops are clocked with every other
flop. In shift the TAP clock
is ``core_clk`` (see TAP clock), so the TAP groups shift with everything else.

The spare flops are on the 16 chains in placement order. A chain that enters
or leaves a group's branch does so through a lockup latch, as between any
two branches (see Scan, Lockup latches and grouping). The TAP groups are
stitched right behind the TAP's own branch, so a chain enters and leaves them
on the TAP's clock. With 134 more flops the chains read
560 or 561 flops each, with 235 lockup latches in all (168 in release 1.1).

Slack for a fix
~~~~~~~~~~~~~~~

A fix adds at least one spare stage to a path, that is a spare gate and its
wire, or at the least the pin and wire of a spare input hooked onto an
existing net (30 to 47 ps at SS for 15 um). Every control endpoint must keep
one spare stage of setup slack at SS. ``make spare-cells`` derives that stage
for each region and lists the control endpoints with less slack, and the list
must be empty. The setup aim of release 1.2 at SS (+10 ps) is margin for the
design and is not spent on fixes. Paths outside the control regions, the
stash's drain read among them, have no such reserve, and a fix there must
find its slack on the path.

One spare stage was measured in OpenSTA on the kit's SS Liberty, with the
parts that the control registers have on release 1.1: an ``SDFHx1`` LVT
register, fed by the most common driver of their data pins, a
``NOR2x1`` RVT. The fix hooks a spare input onto that net 5 um away and
drives 5 um of M2 (231 ohm and 0.92 fF in the flow's wire figures) into the
register. The slowest gate of the mix, the ``XOR2x1``, then costs 54.0 ps
with the 1.05 late derate, against 33.3 ps for an ``INVx1``. About 16 ps of
it is the driver's slower edge under the added load, 35 ps the gate, and the
rest the wires and the register's setup at the new slew. The dense reach,
the driver and the register are the same in every control region, so one
figure serves all four. The post-route ECO takes the control data pins to
58 ps, 4 ps above it, before it takes the rest of the design to its setup
target.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Region
     - One spare stage at SS (ps)
     - Control endpoints with less slack
   * - engine
     - 54.0
     - none in run fab-t1 (worst 137.0 ps)
   * - decode
     - 54.0
     - none in run fab-t1 (worst 69.9 ps)
   * - result
     - 54.0
     - none in run fab-t1 (worst 58.0 ps)
   * - tap
     - 54.0
     - none in run fab-t1 (worst 633.4 ps)

``make spare-cells`` reads the final database and checks the fabric as
built, before any fix. It fails unless these hold.

* Every standard cell is within the general reach of a group, and every
  control register within the dense reach of spare gates of its region.
* Every group is complete.
* Every spare input is on a tie cell.
* No spare output has a load other than the scan path.
* Every spare flop is on a chain and behind its own gate, which opens for
  ``scan_en`` alone.

It also lists the control endpoints with less than one spare stage of setup
slack at SS, and that list must be empty.

Making a fix in metal
~~~~~~~~~~~~~~~~~~~~~

A fix takes its spares by class.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fix
     - Spares
   * - Logic in the engine, decode or result region
     - A cluster of that region, within 5 um of its registers
   * - Logic elsewhere in the core
     - The gates of the nearest core group, within 15 um
   * - A new core register, or one that needs another load enable
     - A flop of the nearest core group, with its gate
   * - Logic or a register in the TAP
     - A TAP cluster and the TAP groups, whose flops are on the TAP clock,
       so that the fix makes no crossing

A group's gate has ``scan_en`` on ENA and its SE on the tie-low cell. Timing
analysis (OpenSTA, in the flow and in sign-off) passes no clock through an
``ICGx1`` whose ENA is constant or whose SE is held at 1, so a fix opens a
gate with wires and never with a tie. A fix that uses a core group's flop
first opens the root gate ``u_spare_clock`` once for all core groups: the
input of the spare tree's driver (``spare_clock_driver``, beside the root
gate) moves from the root gate's output to the root gate's clock net, which
bypasses the gate. From then on the spare tree is clocked in operation, and
the spare flops arrive about one gate delay earlier (23 ps at SS on trial
fab-t3's placement estimate). A new port register made from a spare flop
must then be checked against the port-skew limit of 40 ps, since on that
estimate it lands near 30 ps before the register mean.

The fix then connects the group's gate in one of two ways. ENA takes the
enable net of an existing gate and ``scan_en`` moves to SE, so that the
flops load together with that gate's registers (reset term included), as
every other gate in the design is connected. Or, for a flop that must take
every clock edge, the flop's clock pin moves from the gate's output to the
gate's clock net. Both flops share the gate, so with the first way the
second flop is clocked as well. It keeps loading 0 from its tie and can serve
a later fix only with the same enable. With the second way the chain link
between the group's two flops crosses from one clock net to another with no
lockup latch, and the hold of that link in shift must be timed again. The
TAP groups have no root gate, and their gates are opened in the same two
ways.

The spare flop has only QN, which gives the complement of what it stores.
Either the logic ahead of D stores the complement, or a spare ``INVx1``
restores the polarity at QN, and the fixes below use both. A load enable that
the gate cannot give is a hold mux ahead of D, an ``AO22x1`` with the select
and the new value on A1 and A2 and the select's complement and the present
value on B1 and B2. The
reset is synchronous as in the RTL. A ``NOR2x1`` or ``NAND2x1`` with the
domain's synchronized reset (``u_core_reset`` or ``u_tap_reset``) forces D,
and a gate on a real enable net already opens in reset. When the new enable
lies within an existing flop's branch enable, the hold mux can go ahead of
that flop itself, which stays on its branch, and no spare flop is needed.
Unused inputs of a spare stay on its ties, A2 and B2 on the tie-high cell for
an ``AO22x1`` used as an OR2, and B1 and B2 on the tie-low cell for one used
as an AND2.

The used flop stays on its chain. Its SI, SE and the scan load on QN are left
as they are, so the chains and the test pin map do not change. The scan
patterns are made again, because the flop now captures logic. Only wires and
vias change in a fix. The cells and their places, the base layers, the
abstract and the pins stay as they are, and the timing models keep their
ports.

Worked fixes
~~~~~~~~~~~~

The four fixes below are examples, each against the present RTL and the
names in its netlist. They show what a fix of each kind takes from the
fabric. The flops of the design are QN-only, so every source below is a QN,
the complement of its register. Internal nets are named by function, because
their netlist names change with every synthesis.

**(a) A new acknowledgement bit in the result stage.** Suppose an
acknowledgement must report in bit 29, 0 today, whether the entry is present
after the request, that is status INSERTED or UPDATED (1 or 2). In
``result_merge`` the bit loads with the rest of ``res_data``, from
``s3_ack && s3_ack_info[3:2] == 0 && s3_ack_info[1] != s3_ack_info[0]``. In
the netlist ``res_data[29]`` is driven by a ``BUFx2`` from a tie-low cell. We
store the complement, so that QN gives the bit.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Spare
     - Function
     - From
   * - ``XOR2x1``
     - x, the XOR of the QNs of ``u_merge.s3_ack_info[1]`` and ``[0]``
     - Result cluster
   * - ``NAND2x1``
     - p, the NAND of the QNs of ``s3_ack_info[3]`` and ``[2]``, 1 when
       either bit is set
     - Result cluster
   * - ``NOR2x1``
     - u, the NOR of the QN of ``u_merge.s3_ack`` and the reset, 1 for an
       acknowledgement outside reset
     - Result cluster
   * - ``AOI22x1``
     - k, the complement of u AND x, B1 and B2 tied low
     - Result cluster
   * - ``AO22x1``
     - D = p OR k, A2 and B2 tied high
     - Result cluster
   * - ``SDFHx1``
     - The new bit at QN, 0 after a reset
     - Core group nearest to the buffer of ``res_data[29]``
   * - ``ICGx1``
     - ENA moved to the net on the enable pin of
       ``u_merge.u_result_gate`` and ``scan_en`` to SE, so the flop loads
       with ``res_data`` (the root gate opened first, as above)
     - Same group

The buffer's input then moves from the tie net to the flop's QN. The new path
from the S3 registers has three spare stages and the cycle to itself, and the
flop is at most 15 um from the buffer. The fix takes 5 of the cluster's 11
gates and one flop of a group.

**(b) A changed next-state term of the insert engine.** Suppose the
displacement limit comes down from 16 moves to 15. In ``insert_engine`` a
moving insert in DECIDE goes on displacing while ``moves != 5'(MAX_MOVES)``,
and the term becomes ``moves != 15``. It chooses the next state (WRITE with a
carry load, or ACK with the carry going to the stash) and the plan that comes
with it. In the synthesized netlist the term is a ``NAND2`` of ``moves[4]``
and ``moves[3:0] == 0``. Synthesis may also build its complement from the
same two nets, and in run fab-t6 it did, an ``AND2`` with two of the five
loads beside the ``NAND2`` with three. We build
``moves[4] || moves[3:0] != 15`` and, where the netlist has the complement,
its complement too, and move the loads of each old net onto the new one.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Spare
     - Function
     - From
   * - ``NOR2x1``
     - The NOR of the QNs of ``u_engine.moves[3]`` and ``[2]``, 1 when both
       bits are set
     - Engine cluster
   * - ``NOR2x1``
     - The same for ``moves[1]`` and ``[0]``
     - Engine cluster
   * - ``NAND2x1``
     - z, the NAND of the two, 1 unless ``moves[3:0] == 15``
     - Engine cluster
   * - ``AO22x1``
     - ``moves[4]`` (the netlist's inverter on its QN) OR z, A2 and B2 tied
       high
     - Engine cluster
   * - ``AOI22x1``
     - The complement, the NOR of the same two, A2 and B2 tied high, only
       where the netlist has the complement
     - Engine cluster

The counter is not touched. It now stops at 15 because the plan no longer
asks for a move there. Three spare stages from the ``moves`` flops replace the
two gates of the old term, so the loads see one stage more. The fix takes 4
or 5 of the cluster's 11 gates.

**(c) A changed decode in the front end.** Suppose the reserved opcodes 6 to
15 must be dropped at S0, like an INSERT_DATA word that follows no first
beat, instead of being queued and acknowledged BAD_OPCODE. In
``req_frontend`` the change is one term,
``incoming_second = expect_second || incoming_opcode == OP_INSERT_DATA ||
incoming_opcode >= 6``. A word marked as a second beat with no first beat
pending is dropped at the head, and the word after a first beat stays its
second beat whatever its opcode. In the netlist the complement of
``incoming_second`` is one net with two loads, in the D logic of
``u_frontend.back_second`` and of ``u_frontend.head_second`` (behind the skid
buffer's select). We AND that net with "opcode below 6" and move both loads
onto the result.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Spare
     - Function
     - From
   * - ``AOI22x1``
     - The complement of ``req_data[62] && req_data[61] || req_data[63]``,
       that is opcode below 6, B2 tied high, from the pins' buffers
     - Decode cluster
   * - ``AO22x1``
     - The old net AND that, B1 and B2 tied low
     - Decode cluster

The ``AOI22x1`` runs beside the existing decode, so the flags' paths from the
request pins carry one spare stage. Such a word still counts as needing a
queue place while it waits, and ``req_ready`` is as cautious for it as it is
today. The fix takes 2 of the cluster's 11 gates.

**(d) A changed load enable.** Suppose ``u_engine.carry_hit`` must be cleared
by the flush of an MBIST run as well as by a core reset, while
``carry_next_hop``, behind the same gate (``u_carry_compare_gate``, enable
``s2_read | rst``), keeps its load. The flush is not in that gate's enable, so
the bit moves to a spare flop that takes every edge, with a hold mux and a
clear term,
``carry_hit <= (rst || flush_entries) ? 0 : (s2_read ? match : carry_hit)``.
The old flop's D net gives ``match`` (already 0 in reset), and the gate's
enable net gives the select. We store the complement, so QN gives the new
``carry_hit`` straight into the hold mux.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Spare
     - Function
     - From
   * - ``SDFHx1``
     - The new ``carry_hit`` at QN
     - Core group nearest to ``u_engine.carry_hit``
   * - Clock pin
     - Moved from the group gate's output to its clock net, so the flop
       takes every edge (the root gate opened first, as above)
     - Same group
   * - ``INVx1``
     - Complement of the select, the net on the enable pin of
       ``u_engine.u_carry_compare_gate`` (shared with the way compares'
       gates)
     - Same group
   * - ``AO22x1``
     - The mux, select AND the old D net, OR its complement AND QN
     - Same group
   * - ``XOR2x1``
     - ``flush_entries``, from the QN of ``u_mbist.flush_entries``, B tied
       high
     - Same group
   * - ``NOR2x1``
     - y, the NOR of the reset and ``flush_entries``
     - Same group
   * - ``NAND2x1``
     - D = NAND of the mux and y
     - Same group
   * - ``INVx1``
     - Complement of QN, which the old flop's loads expect
     - Same group

The loads of the old flop's QN move to the second inverter. The old flop
stays on its branch and its chain with no functional load. This takes one
flop and 6 gates of a group, which leaves a ``NAND2x1``, a
``NOR2x1``, the ``AOI22x1``, ``OAI22x1`` and ``BUFx2`` and the
second flop, still behind the group's gate, which stays shut. Note that the compare
path into ``carry_hit`` then carries two spare stages and the wire to the
group, up to 15 um, which is more than the one stage that the check keeps in
reserve. The fix holds only where that path has the slack at SS
(at least 137.0 ps, the engine region's worst control slack in run fab-t1).

Scan
----

Chains
~~~~~~

All flops, the TAP's included, are replaced after placement by their scan
equivalents. The flow swaps masters (``DFFHQN`` to ``SDFH``, ``DFFLQN`` to
``SDFL``) and ties all scan inputs low until the chains are stitched after
repair. The plain ``DFFHQx4`` and ``DFFLQx4`` have no scan twin and are kept
out of synthesis. The TAP's ``tdo`` and ``tdo_en`` flops become ``SDFLx1``
and stand at the head of chain 0, next to ``scan_in[0]``. A falling-edge
flop placed after a rising-edge one would take the bit that the rising-edge
flop has just loaded, and the chain would shift one stage short.

There are 16 chains, ``scan_in[i]`` to ``scan_out[i]``, which hold the 8,840
flops at 552 or 553 each. The longest and the shortest chain may differ by
at most 2% of the longest, and both ``make chain-lengths`` and the floorplan
check hold them to that. *Test pins and scan chains* gives each chain's
length, polarity, latches and end flops. ``make scan-sim`` flushes a 0011
pattern through each chain of the stitched netlist (the final one once the
flow has a final stage), compares the delay with the pin map and fails if a
macro chip enable is high in any shift cycle.

Lockup latches and grouping
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A chain that passes from one clock gate's branch, or from the TAP's branch,
to another gets a ``DLLx1`` lockup latch at that point. The latch is
transparent while the clock is low and holds the bit through the high phase,
and a flop on a later branch cannot take the new bit at the same edge. To
keep the number of latches low, each chain is built from whole branches
first and then ordered by placement inside each branch. Chains 0 to 7 take
the branches whose flops lie mostly in the west half and chains 8 to 15 those
in the east half, next to their pins. The 8,840 flops sit on 169 branches,
and the chains need 168 latches, where pure placement order would cross
branches at most links. The two flops of a synchronizer stay next to each
other, and no chain ends on a first stage.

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

This is about 2,600 cells, some 9% of the placed cells other than tap cells
(estimate).
Single-capture patterns do not cover them. They need patterns that pass
through the memories, and the BIST covers the nets after the arbiter's
select and the macros themselves. Fault coverage is not measured here,
because no ATPG tool is part of this flow.
