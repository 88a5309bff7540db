Power recovery
==============

Release 1.0 (run rel-1.0, commit cf04719) reads 38.673 mW at TT over the
whole workload run, 28.055 mW of it in the eight SRAMs, so 10.62 mW is left
in the standard cells. Of that the clock network (buffers, clock gates and
the TAP clock mux) takes 5.255 mW and the registers 2.425 mW, of which
1.333 mW is the internal power of their clock pins (sign-off's
``report.json`` of rel-1.0 for the first figures, the tables below for the
split). Release 1.1 must take 15% of ``power_mw - macro_power_mw`` off in the
full-rate window of ``test=workload``, and this record finds where the clock
power goes. Unless a paragraph says otherwise, power is sign-off's per
instance, ``power/instances.tsv`` of rel-1.0, at TT over the whole run.

Cause
-----

Where the buffers come from
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/cts.tcl`` runs the tree builder with ``-root_buf BUFx24_ASAP7_75t_SL
-buf_list {BUFx4 BUFx8 BUFx12f} -sink_clustering_enable -repair_clock_nets``
and its comment counts on about 300 buffers. The builder found 170 clock
nets, because the output of every clock gate is a clock net of its own, and
it built an H-tree for each of them (``build/flow/8_cts.log`` of rel-1.0)::

    [INFO CTS-0050] Root buffer is BUFx24_ASAP7_75t_SL.
    [INFO CTS-0051] Sink buffer is BUFx8_ASAP7_75t_SL.
    [INFO CTS-0049] Characterization buffer is BUFx12f_ASAP7_75t_SL.
    [INFO CTS-0011]  Clock net "core_clk" for macros has 167 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 137 sinks.
    [INFO CTS-0010]  Clock net "u_stash.g_entry\[0\].entry_clk" has 62 sinks.
    [INFO CTS-0008] TritonCTS found 170 clock nets.
    [INFO CTS-0019]  Total number of sinks after clustering: 42.
    [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.
    [INFO CTS-0036]  inserted 22 delay buffers

The 167 sinks of ``core_clk`` are the clock gates, which the builder treats
like macros and clusters four to a buffer. Every other net is split until a
region holds at most 15 sinks. Each net's tree has its own root, and the
level that drives the sinks is a buffer of the same master as the root,
although BUFx24 is not in ``-buf_list``. Only the intermediate levels use
the characterisation buffer, and only the 42 clusters of clock gates get the
sink buffer. Every register net reports ``Leaf buffers 0``. The help text of
``clock_tree_synthesis`` in this build lists the options and nothing more,
and no CTS documentation or source is installed, so the master of each level
is read from the database. ``-repair_clock_nets`` left no cell (no resizer
message in the log, no cell on the clock network with a resizer's name), and
``-dont_use_dummy_load`` kept ``clkload`` cells out. The flow's own steps added
the port buffer, two leaf splits and the SRAM branch, and no TAP pad
(``TAP leg: 0 pad buffers``). The late-tail trim removed no delay buffer.

The clock network of ``8_cts.odb`` and of ``final.odb`` is the same cell for
cell (1,921 cells, same masters and drivers), so the tables below are taken
on ``final.odb``, whose names match ``instances.tsv``. Only 158 flops changed
size or flavour after the clock-tree stage.

==========================  ======  =======  =======  =====  =====  =====  =====  ========
origin (name)               BUFx24  BUFx16f  BUFx12f  BUFx8  BUFx4  ICGx1  cells  total mW
==========================  ======  =======  =======  =====  =====  =====  =====  ========
CTS: last level             854                                            854    2.272
CTS: branch                                  644                           644    0.583
CTS: root of each net       170                                            170    0.663
clock gates                                                         167    167    0.199
CTS: gate clusters                                    42                   42     0.608
CTS: latency balancing      22                                             22     0.575
flow: SRAM branch                   4                 8      3             15     0.266
flow: leaf split            2                                              2      0.035
tck port buffer                                              1             1      0.000
flow: core_clk port buffer  1                                              1      0.031
CTS: register-net feed      1                                              1      0.022
==========================  ======  =======  =======  =====  =====  =====  =====  ========

The builder's 1,711 buffers are the 170 roots (``clkbuf_0_*``), 854 last-level
buffers (``clkbuf_L_I__f_*``), 644 branch buffers (``clkbuf_L_I_0_*``), 42
cluster buffers (``clkbuf_leaf_*``) and the feed of the register net. That is
1,025 BUFx24, 644 BUFx12f and 42 BUFx8, all SLVT, for 8,840 flops, 168 lockup
latches, 167 gates and 8 SRAMs. Below the gates 1,610 buffers serve 8,691
sinks, and a leaf buffer drives 8.3 of them on average.

The next table counts the ``core_clk`` tree by level, from the port buffer
at level 0. The gates sit at levels 4 to 6, behind four to six cells of the
ungated tree. "Gated" counts the cells behind a gate, and the fanout is that
of the level's buffers and gates.

=====  =======  ====  =======  =====  ======  ===  ===  ===========  ============  ==========
level  buffers  ICGs  ungated  gated  fanout  min  max  internal mW  switching mW  leakage mW
=====  =======  ====  =======  =====  ======  ===  ===  ===========  ============  ==========
0      1        0     1        0      3.0     3    3    0.019        0.012         0.000
1      2        0     2        0      3.5     1    6    0.041        0.020         0.000
2      7        0     7        0      2.0     1    4    0.093        0.061         0.000
3      14       0     14       0      4.1     1    15   0.136        0.145         0.000
4      44       14    58       0      2.9     1    4    0.418        0.318         0.002
5      28       141   155      14     1.2     1    4    0.355        0.138         0.007
6      194      12    17       189    4.0     1    15   0.417        0.247         0.024
7      640      0     4        636    5.0     2    19   1.090        0.464         0.055
8      779      0     8        771    7.8     2    17   0.429        0.209         0.101
9      17       0     17       0      8.0     3    16   0.331        0.098         0.001
=====  =======  ====  =======  =====  ======  ===  ===  ===========  ============  ==========

Only the 137 sinks of ``core_clk_regs``, 136 flops (the reset synchronizer's
output among them) and one latch, hang on the ungated tree. Behind the gates
are 8,525 flops and 166 latches, and the TAP's 179 flops and one latch are
on ``tck``.

Power by class
~~~~~~~~~~~~~~

The leaf buffers drive registers and latches only. The gated branches are
the buffers between a gate and its leaves, the ungated tree above the gates
is the gate-cluster buffers and the delay buffers, and the root and trunk is
the rest of the ungated tree.

============================  =====  ===========  ============  ==========  ========  ==========
class                         cells  internal mW  switching mW  leakage mW  total mW  % of clock
============================  =====  ===========  ============  ==========  ========  ==========
root and trunk                20     0.223        0.184         0.001       0.408     7.8
ungated tree above the gates  64     0.722        0.458         0.003       1.183     22.5
clock gates (ICG)             167    0.161        0.034         0.005       0.199     3.8
gated branches                563    0.429        0.215         0.053       0.698     13.3
leaf buffers, ungated         17     0.331        0.098         0.001       0.431     8.2
leaf buffers, gated           1047   1.361        0.558         0.127       2.046     38.9
SRAM branch                   15     0.101        0.165         0.000       0.266     5.1
TAP tree (tck)                28     0.017        0.006         0.002       0.025     0.5
clock network                 1921   3.345        1.718         0.192       5.255     100.0
register clock pins           9008   1.333                                  1.333
registers, all pins           9008                                          2.425
============================  =====  ===========  ============  ==========  ========  ==========

The clock network's sum is sign-off's ``clock_power_mw`` to the last digit,
and the registers' sum is its ``sequential_power_mw``. The register clock
pins come from our own power run on the same database, parasitics and
activity, once as sign-off annotated it and once with every register pin
but the clock held at zero toggle rate. The first reproduces
``instances.tsv`` for the 9,008 registers and latches within a relative
2e-7. The clock pins count in ``sequential_power_mw``, not in
``clock_power_mw``. The gated leaves and branches take 52% of the clock power,
and the ungated part above the gates 22.5%, of which the 22 BUFx24 delay
buffers take 0.575 mW and the 42 BUFx8 cluster buffers 0.608 mW.

Energy per clock cycle by cell, from each cell's power divided by the clock
rate at its input in sign-off's ``activity/activity.tcl``. Cells whose clock
never toggled are left out, and the load is pins and wire at TT.

==========  =====  =====  ======  =======  ===========  ============
cell        role   cells  fanout  load fF  internal fJ  switching fJ
==========  =====  =====  ======  =======  ===========  ============
BUFx12f_SL  above  420    2.1     12.7     7.4          6.2
BUFx12f_SL  leaf   224    8.3     12.0     7.3          5.9
BUFx16f_SL  above  4      2.5     15.5     9.5          7.6
BUFx24_SL   above  202    4.3     18.0     15.6         8.8
BUFx24_SL   leaf   824    8.4     14.4     15.6         7.1
BUFx4_L     above  4      1.0     2.0      2.1          1.0
BUFx8_SL    above  50     3.3     14.7     5.2          7.2
ICGx1_SL    above  167    1.0     2.8      0.8          0.2
==========  =====  =====  ======  =======  ===========  ============

A BUFx24 leaf spends twice as much inside itself as it takes to charge its
load, and a BUFx8 driving the same load spends a third of that. A register's
clock pin costs 1.17 fJ per cycle (SDFHx1_ASAP7_75t_L, 8,596 of them), a
lockup latch 0.73 fJ, and a clock gate 0.8 fJ per cycle of its input.

Wire and capacitance
~~~~~~~~~~~~~~~~~~~~

Routed length of the nets that each class drives in ``final.odb``, with pin
and wire capacitance from sign-off's ``parasitics/TT.spef``:

============================  =====  =====  =====  =====  =====  =====  =====  ========  ======  =======
driver class                  M1 um  M2 um  M3 um  M4 um  M5 um  M6 um  M7 um  total um  pin fF  wire fF
============================  =====  =====  =====  =====  =====  =====  =====  ========  ======  =======
root and trunk                0      9      13     27     25     374    486    934       126     173
ungated tree above the gates  0      21     59     71     80     650    599    1479      459     289
clock gates (ICG)             0      66     43     92     6      26     8      241       425     47
gated branches                0      116    236    641    672    10896  9190   21751     3663    4625
leaf buffers, ungated         0      12     41     53     44     224    246    619       67      93
leaf buffers, gated           0      759    2047   3153   3780   22231  18781  50752     4272    10238
SRAM branch                   0      8      2      6      1      193    103    314       214     56
TAP tree (tck)                0      21     66     86     49     241    160    623       153     95
clock network                 0      1012   2507   4130   4659   34833  29573  76713     9379    15616
============================  =====  =====  =====  =====  =====  =====  =====  ========  ======  =======

=====================  ====  ======  ======  ======  =========  ======  ======  ======  =======
leaf nets              nets  fanout  min um  10% um  median um  90% um  max um  pin fF  wire fF
=====================  ====  ======  ======  ======  =========  ======  ======  ======  =======
leaf buffers, ungated  17    8.0     10      11      33         70      118     3.9     5.5
leaf buffers, gated    1047  8.3     5       18      45         86      133     4.1     9.8
=====================  ====  ======  ======  ======  =========  ======  ======  ======  =======

The clock network has 76.7 mm of wire, 84% of it on M6 and M7, and the gated
leaf nets alone are 50.8 mm. Wire is 15.6 pF of the 25.0 pF that the clock
drives, and on a leaf net it is 9.8 fF against 4.1 fF of clock pins. Note
that ``flow/cts.tcl`` sizes the tree for M4's resistance and capacitance
(``set_wire_rc -clock -layer M4``), because routing was expected to put
nearly all clock wire on M4 and M5. In rel-1.0 those two layers carry 11% of
it.

Registers clocked without a change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Activity in the throughput window comes from our own Verilator build of the
RTL bench (commit 07157e6, whose RTL, bench and cases are those of cf04719)
with ``scripts/window_dump.sv`` bound in, run as ``+verilator+seed+1
+test=workload +period_ns=0.8``. It printed the window as 10477.6 to
13037.6 ns, 3,200 cycles of ``core_clk``, and the bench passed. A group is
one RTL register with its generate index folded. "Clocked" counts the rising
edges of its gated clock in the window and "changed" the edges after which
its value differs, both averaged over the group's copies.

In the window 48 of the 167 gates are open in at least 95% of the cycles,
against 37% of the whole run for the stash and bank gates (their output rate
in ``activity.tcl``). About 1,780 flops see an edge in an average cycle, and
at a third of those edges the register's value does not change. The largest
always-clocked groups are the 21 copies of the S2 key (924 flops in
``g_group[*].key_copy``, ``g_bank[*].u_bank.key_copy`` and
``carry_key_copy``), which change in 3,190 of 3,192 cycles, so gating cannot
save them. The following groups change seldom although their gate is open.

=============================================  =====  ========================  =======  ===============  ===============================
register group                                 flops  gate enable               clocked  changed          can change only on
=============================================  =====  ========================  =======  ===============  ===============================
``u_stash.g_group[*]`` hit, next hop, match    300    ``compare_load``          3192     131 to 133       ``|match | hit_q``
``g_bank[*]`` way hit, next hop, valid         144    ``compare_load``          3192     319, 1754, 1219  ``match | hit``, or a probe
``u_stash`` drain read register                61     ``occupied``              3200     92, 92, 0        ``!read_fresh``
``u_engine`` carry hit and next hop            17     ``s2_read``               3192     0, 0             a valid carry or ``carry_hit``
``u_hash.s1_ack_info``                         8      ``stage_load``            3196     8                ``slot_take & engine_ack``
``u_merge.s2_ack_info``, ``s3_ack_info``       16     lookup or ack slot        3100     8                ``s1_ack``, ``s2_ack``
=============================================  =====  ========================  =======  ===============  ===============================

Each of these always_ff blocks loads its whole register whenever the gate
is open, and the gate opens on every pipeline slot (``compare_load`` and
``s2_read`` are both ``s2_lookup | s2_probe``). The last column is read from
the RTL and from where each register is used. A next hop is only ever ORed
into the result under its own hit, the way valid bits are read only by the
engine's DECIDE step after a probe, the drain read register reloads the
entry it already holds while ``read_fresh`` is high, and an acknowledgement
field only travels with ``s1_ack``. The stash group's condition is exact but
comes from the 44-bit compare. The last two rows share their gate with
registers that change in every cycle, so they need a gate of their own.

On the ungated tree every flop is clocked in all 3,200 cycles.

==================================================  =====  =======  ===============================================
register group                                      flops  changed  RTL load condition
==================================================  =====  =======  ===============================================
``u_engine.pending`` and its copies                 22     8, 4, 8  every IDLE cycle, and DECIDE
``u_engine.entry_count``                            12     0        commit with ``count_up`` or ``count_down``
``u_engine.job``, ``moving``, ``moves``             8      8, 0, 0  every IDLE cycle, and DECIDE with a carry load
``u_engine.lfsr``, ``drain_index``                  15     96, 92   ``state == PROBE && slot_take``, ``drain_step``
``u_engine.table_enable``, ``carry_table``          3      0, 0     commit with ``enable_write``, DECIDE
``u_stash.free_index``, ``has_free``, ``occupied``  9      0        every cycle, following ``entry_valid``
``g_bank[*].u_bank.cmp_fail``                       8      0        every cycle, nonzero only with ``cmp_en``
``u_mbist`` control                                 15     0        every cycle, changing only around an MBIST run
==================================================  =====  =======  ===============================================

The copies of ``pending`` are the flops that synthesis named
``stash_write_index`` and ``engine_ack_info[3:0]``. ``entry_valid`` changes
only on an entry write or a flush. The MBIST group is the state,
``settle_count``, ``mem_active``, ``flush_entries``, ``status_done``,
``start_ack``, ``run_taken`` and ``hold_requests``. The other 44 flops must
see every edge: the engine's state and ``slot_gap``, the pipeline's valid
flags (``s1_*``, ``s2_*``, ``s3_*``, ``res_valid`` and ``read_fresh``), the
front end's queue pointers, counts and flags, and six synchronizer flops.
None of the groups in either table has a clock gate of its own today.

Leakage
~~~~~~~

Standard-cell leakage is 0.291 mW at TT (sign-off's 1.323 mW less the
SRAMs' 1.032 mW, ``instances.tsv``). SLVT cells have 0.255 mW of it and the
clock network 0.192 mW. Taking all of it away would save 2.7% of the
10.62 mW, against the 1.59 mW (15%) needed, so flavour swaps for leakage
save little. The tree is SLVT for its insertion delay, because with LVT
buffers the latest sink reached 357 ps at SS on the second pass (the comment
in ``flow/cts.tcl``).

What a power-oriented tree should change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures in this part are estimates from the energy table above, not
from a run.

* Leaf buffers: a BUFx8 instead of a BUFx24 at the present 14 fF saves about
  10 fJ per leaf and cycle, about 1.0 mW of the 1.56 mW of internal power of
  the 838 BUFx24 last-level buffers over the whole run, and more in the window.
  We aim at 16 to 20 sinks and 25 to 30 fF per leaf instead of 8.3 sinks
  and 14 fF, which halves the leaf count. BUFx8_SL's rise transition at TT
  is 46.5 to 47.1 ps at 46 fF for 5 to 40 ps of input slew
  (``asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122``), so such leaves stay under
  the 58.35 ps that sign-off reports as ``clock_slew_ps`` today. The
  slow-leaf split in ``flow/cts.tcl`` (55 ps at SS) still bounds the far
  pins.
* Gated branches: every gate drives a BUFx24 root and one or two more levels
  (563 cells, 0.698 mW). Nets of up to about 30 sinks (the 12 stash and 8 bank
  compare nets, the status, stage and index nets) need no more than the gate
  and one to three leaves. The 167 BUFx24 roots alone have 0.39 mW of
  internal power.
* Delay buffers: the 22 BUFx24 on the ungated tree toggle in every cycle
  and cost 0.575 mW. BUFx4-class cells spend 2.1 fJ per cycle against
  15.6 fJ, so the same delay costs a fraction even at twice the cell count.
  Any latency taken out below the gates has to come back on the shared
  trunk, where it is paid once, to keep the mean register latency within
  5 ps of 1.0.
* The root buffer is used for both the root and the last level of every net,
  so ``-root_buf`` decides 1,025 of the tree's cells. A smaller root buffer,
  with the port buffer and the top root sized by the flow as now, would
  change both at once.
* Gates: the compare gates of the stash groups cost about 100 fJ per cycle
  each (three BUFx24 and 26 clock pins) and are open in 3,192 of 3,200
  window cycles for 131 to 133 changes, so an enable of ``|match | hit_q``
  would save about 1.4 mW in the window. The bank compare gates (up to
  0.9 mW), the drain read register (about 0.3 mW), the carry compare
  (0.1 mW) and the ungated control groups (92 flops, at most about
  0.45 mW) follow. A gate costs 0.8 fJ per cycle, far less than the about
  4 fJ per flop and cycle of a leaf share and a clock pin. The match enable
  comes from the 44-bit compare late in the cycle and must meet the gate's
  setup at its early clock.
* Flavour: SLVT stays where the insertion delay needs it. Leakage is not the
  lever (0.19 mW in the whole clock network).

How the tables were made
~~~~~~~~~~~~~~~~~~~~~~~~

Run from the repository root, with ``RUN`` for the release run's build
folder (``build`` of rel-1.0)::

    openroad -no_init -no_splash -python -exit -threads 1 scripts/clock_tree_table.py $RUN/flow/final.odb tree.tsv
    DATABASE=$RUN/flow/final.odb SPEF=$RUN/signoff/host_lookup/parasitics/TT.spef \
      ACTIVITY=$RUN/signoff/host_lookup/activity/activity.tcl TREE=tree.tsv OUTPUT=tt \
      openroad -no_init -no_splash -threads 1 -exit scripts/clock_pin_power.tcl
    scripts/clock_power_table.py tree.tsv $RUN/signoff/host_lookup/power/instances.tsv \
      --nets tt_nets.tsv --registers tt_registers.tsv --activity $RUN/signoff/host_lookup/activity/activity.tcl

    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -Wno-ZERODLY --trace --cc --main --exe --top-module host_lookup_tb -o bench \
      --x-initial unique --x-assign unique --Mdir OBJ -Itb -Irtl RTL_FILES tb/fakeram_256x64.sv \
      tb/host_lookup_tb.sv scripts/window_dump.sv --build -j 4
    OBJ/bench +verilator+seed+1 +test=workload +period_ns=0.8 +dump=window.vcd
    scripts/register_activity.py window.vcd tree.tsv 13037.6 > groups.tsv

``RTL_FILES`` are the RTL files of ``design.json`` in its order. The same
table script takes a per-instance table of the window in place of
``instances.tsv``. Each script stops with an error on missing input. The
table script was run once on an ``instances.tsv`` without the 81 rows of
``clkbuf_3_5__f_*`` and stopped with ``81 cells of the tree have no
power``. The pin-power script stopped with ``9008 register pins have no
activity`` on an activity file without its clock-pin lines, and the
activity script stopped when given a window end before the first
``core_clk`` edge.

Not checked: the register clock-pin split rests on OpenSTA's treatment of
a clock pin toggling with its data pins held (stock TT Liberty, which gives
sign-off's register power exactly). The per-cycle energies assume that power
scales with the clock rate at a cell's input. The window's own power per
instance was not computed, so every power figure above is over the whole
run, and the window enters only through the register groups and the gate
open rates.

Fixes
-----

Judging a tree before routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tried tree is built by ``flow/cts.tcl`` on release 1.0's own
``7_scan_stitch.odb``, so placement, scan and the clock gates are the same,
and judged at the clock-tree stage. Power comes from
``scripts/power_estimate.tcl`` (``make power-estimate``): OpenSTA's power at
TT on the pin activity of sign-off's run rel-1.0-window, with each new tree
buffer given the activity of the gate or root that feeds its branch. On
release 1.0's final database with sign-off's own TT parasitics it reads
19.766 mW outside the macros against sign-off's 20.193 mW in the window
(2.1% low) and 10.502 mW against 10.618 mW over the whole run (1.1% low),
with the clock buffers at 5.056 mW against 5.055 mW. At the clock-tree stage
it reads release 1.0 at 19.319 mW, on placement parasitics, and every tree
below is compared with that figure. The latency and slew figures are
``flow/cts_report.tcl`` at the clock-tree stage, on the placement estimate,
in ``func``. The TT columns need the routed database and sign-off.

What was tried
~~~~~~~~~~~~~~

* t1 sized every tree buffer to the smallest cell whose loads see 35 ps of
  slew at SS (30 ps above the leaves), after the builder had balanced the
  tree with its own cells. It saved the most power of the balanced-looking
  trees, but the builder's balance was lost. At global route setup read
  -95 ps before repair and -9.6 ps after (release 1.0: -76 and -6.4), with
  the stash compare branch 87 ps later than the engine's write branch on the
  worst path. Routed, its latest sink reached 353.4 ps at SS (a timing
  script of this record on its extraction, no derate), over the 350 ps limit, and its mean
  moved 14.4 ps later at SS and 1.4 ps earlier at FF than release 1.0's on
  the same reading. It was stopped there.
* t2 was t1 with tighter slew targets (28 and 24 ps). It kept more large
  cells and saved less.
* t4 let the builder balance a tree of smaller cells itself (root buffer
  BUFx12f, list BUFx4 to BUFx8). It is balanced but saves only 12.5%, and its
  gating-check slack fell to 14.8 ps.
* t5 sized level by level from the leaves, as t1, but refused any size that
  moved a sink below the buffer more than 8 ps later than the builder had it,
  so the builder's balance holds. It saves about as much as t1, and its
  setup after the tree (-64.5 ps) was better than release 1.0's (-69.9 ps).
  Its mean at FF came out 8.2 ps earlier than release 1.0's, outside K3.
* t6 was t5 with the stash entries' branches left as the builder made them.
  They are written a few times in a thousand cycles, so they cost little
  power, but they hold two thirds of the registers, and a sized branch gets
  faster at FF than at SS. The power estimate fell by only 0.1 mW against
  t5, and the means moved towards release 1.0's at both corners.

* t7 padded the root by trying each pad size and taking the best, but
  ``remove_buffers`` on a trial pad removed two or three buffers each time
  (``RSZ-0026 Removed 2 buffers``), the port buffer among them. The run was
  stopped, and ``flow/cts.tcl`` now unhooks a trial pad by hand.
* t8 also kept the branches of the front end's queue entries and the MBIST
  status, and stepped up every tree buffer whose loads saw more than 48 ps
  of slew at SS after legalization (79 steps). The worst clock pin fell
  from 62.2 to 54.5 ps at SS, against release 1.0's 54.2 ps. No pad was
  taken, because the smallest pad overshot the target by more than it
  missed it.
* t9 is ``flow/cts.tcl`` as committed: t8, then the port buffer's and the
  root buffer's sizes tried for the last few ps (BUFx24 and BUFx24 taken).
  Its mean is 0.8 ps under release 1.0's at SS and 4.4 ps under at FF, in
  ``func`` and in ``shift``. Setup after repair at this stage is +1.3 ps
  (release 1.0: +4.0 ps) and hold +5.1 ps (+5.0 ps).

Clock gating in the RTL was tried beside the trees (run rtl-gating-trial,
not on main). It put 186 flops behind eight new gates and narrowed two
enables, each from the register's own load condition: the drain read
register (loads only while ``!read_fresh``), the carry compare, the three
acknowledgement fields, the engine's plan, draw and count registers, the
stash's free-entry search and the MBIST control, 175 gates in all. The
flops see 0 to 194 of the window's 3,200 edges instead of nearly all, about
0.9 mW at the energy per flop and cycle above (an estimate, no power run).
Sign-off's function checks passed (bench 16 of 16, coverage 99.25% of lines
and 98.83% of branches, mutants 27 of 30 and 17 of 20), ``make power-window``
passed, and a per-edge comparison of 1,579 signals against release 1.0's RTL
agreed in all twelve bench runs. But the new netlist placed differently: at
the repair stage the stash compare fell from +47.1 ps of setup at SS to
+2.3 ps, on paths that the change does not touch, and mutants 28 and 110
newly survived. The stash and bank compare groups were left ungated, because
their enable would come from the 44-bit compare late in the cycle at the
gate's early clock. With the tree alone estimated inside the goal, the RTL
change is held back as the next lever.

A root pad of SLVT buffers at the clock pin moves the mean at SS about 1.6
times as much as at FF (three BUFx4_SL pads: +62.8 ps at SS, +39.4 ps at FF
on a trial tree). LVT and RVT pads scale more (1.8 and 2.0), so no pad can
bring a tree that scales less than release 1.0's back at both corners. The
tree itself must keep release 1.0's scaling in the branches that hold most
registers.

Trade table
~~~~~~~~~~~

Clock-tree stage, ``func``, placement estimate. Power is the estimate
outside the macros in the window, against 19.319 mW for release 1.0 at the
same stage. Lead is the SRAMs' lead over the register mean.

=========  =======  ==========  ==========  ==========  =========  =========  ======  =======  ==========
tree       latest   mean SS     mean FF     lead SS     lead FF    pin slew   gating  setup    power (mW)
           SS (ps)  (ps)        (ps)        (ps)        (ps)       SS (ps)    (ps)    tree     
=========  =======  ==========  ==========  ==========  =========  =========  ======  =======  ==========
rel-1.0    306.4    280.3       189.7       52.1-54.5   35.8-43.5  54.2       37.7    -69.9    19.319
t1         333.6    287.3       183.1       41.2-67.5   27.5-37.3  62.7       20.4    -81.5    15.292
t2         324.4    288.3       189.6       61.7-65.2   37.2-45.4  58.9       24.2    -82.3    15.814
t4         320.3    288.9       188.5       40.0-49.6   29.0-31.5  55.5       14.8    -76.7    16.897
t5         323.2    281.5       181.5       59.7-62.4   34.2-42.1  62.2       28.5    -64.5    15.358
t6         306.6    275.1       179.7       53.0-55.5   32.1-39.9  62.2       29.0    -66.7    15.455
t8         306.6    275.0       180.5       52.9-55.4   32.9-40.7  54.5       40.6    -79.5    15.601
t9         311.5    279.5       185.3       53.3-55.7   33.1-40.9  54.5       41.1    -78.8    15.603
=========  =======  ==========  ==========  ==========  =========  =========  ======  =======  ==========

Setup tree is the worst setup slack right after the tree, before repair.
Pin slew is the worst clock pin at SS. K4's limit is 60 ps at TT, which
release 1.0 met with 58.35 ps once routed; the sized trees read up to
62.2 ps at SS on a few stash compare leaves, so ``flow/cts.tcl`` now steps
up any tree buffer whose loads see more than 48 ps at SS after legalization.

Routed trial t5
~~~~~~~~~~~~~~~

t5 (the balanced sizing with every branch sized) was routed at 6 threads
(run t5-drt, 0 violations after 15 detailed-route passes) and given a final
database without the post-route ECO, so setup, hold and data slew below are
before flavour swaps, hold buffers and slew buffers. Sign-off's power,
slack, clocks and electrical checks ran on it (``signoff run --only
power,slack,clocks,electrical,goals``, run t5-signoff)::

    PASS  power        4 of 4 items passed, 479 s
            note: activity is counted from 10477.6 to 13037.6 ns of the run's 13219.2
    PASS  clocks       21 of 21 items passed, 1002 s
    FAIL  slack        52 of 54 items passed, 506 s
            fail setup/func/SS: -0.018384 ns (at least 0), u_stash.read_select[59]$_SDFF_PN0_/QN to u_stash.read_key[23]$_SDFF_PN0_/D; 3 of 18607 endpoints miss, by 0.02474 ns in all
    FAIL  electrical   16 of 19 items passed, 505 s
            fail slew/func/SS: 4 pins over; worst _43854_/B1 0.356 ns (at most 0.32)

In the window, by sign-off's power classes at TT:

=======================  ================  ===============  ========
class (mW)               rel-1.0-window    t5-signoff       change
=======================  ================  ===============  ========
clock network            8.241             4.317            -47.6%
sequential               5.260             5.299            +0.7%
combinational            6.692             6.650            -0.6%
leakage                  1.319             1.215            -7.9%
macros                   28.250            28.252
``logic_power_mw``       20.193            16.266           -19.4%
=======================  ================  ===============  ========

The insert-heavy ``test=seed_enable+load+placement`` run, over its whole
78,554.4 ns, draws 6.618 mW outside the macros on t5 (run t5-load, sign-off's
power check with that workload and no window) against 8.386 mW on release
1.0 (run rel-1.0-load), so the sized tree does not trade full-rate power for
insert power (K2). Its clock network reads 2.496 mW against 4.268 mW.

The goal is 17.16 mW. The clock-tree stage's estimate for t5 had been
15.358 mW against 19.319 mW for release 1.0 (20.5% less); sign-off found
19.4% less, so the estimate reads the saving about one point high.

The clocks and the mean register latency of sign-off (``clock_arrival_*``,
in ps) against release 1.0 (K3, K4):

=============================  ======  ======  ======
figure                         1.0     t5      change
=============================  ======  ======  ======
core_clk func SS               263.3   267.7   +4.4
core_clk func TT               207.2   205.7   -1.5
core_clk func FF               178.0   172.4   -5.6
core_clk shift SS              263.1   267.1   +4.0
core_clk shift TT              206.6   205.0   -1.6
core_clk shift FF              177.3   171.6   -5.7
tck SS                         227.2   208.5   -18.7
tck TT                         160.4   148.6   -11.8
tck FF                         125.1   116.8   -8.3
clock-pin slew TT              58.35   52.41
=============================  ======  ======  ======

With every branch sized, the mean misses K3 at FF by 0.6 ps, as the
clock-tree stage predicted (4.4 ps over at SS and 5.6 ps under at FF once
routed, against +1.2 and -8.2 ps there). Routing moved the sized tree
3.2 ps later at SS and 2.6 ps at FF relative to release 1.0's. The tree of
``flow/cts.tcl`` (t9) leaves the storage branches alone and reads -0.8 and
-4.4 ps at the clock-tree stage, so with the same routing shift it should
land near +2 ps at SS and -2 ps at FF. It has not been routed to the end.

``tck`` is further off, although t5 kept the TAP tree's cells: the TAP clock
mux (an ``AO21x1``) drives the TAP tree's ``BUFx24`` root, and that one net
took 77.0 ps at SS in t5 against 90.9 ps in release 1.0. The clock-tree
stage read the two alike (249.7 and 247.1 ps), so the difference is in how
that net was routed. A weak driver on a large load makes the TAP's mean
latency depend on one route; K3 needs it held, which the flow does not do
yet.

Latency trims on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock-tree stage cannot hold the mean to 5 ps once routed, because
routing moves it by a few ps either way: t5 came out 3.2 ps later at SS than
its clock-tree estimate, the committed tree 3.3 ps earlier (run
rel-1.1-candidate below). So the slew session of the ECO now reads the mean
of ``tck`` and of ``core_clk`` on the routed database's own extraction and
trims both towards release 1.0's sign-off means (``flow/eco_latency.tcl``).
The flow's extraction of the final database gives sign-off's means to
0.02 ps: on rel-1.0's final database 227.19 and 125.07 ps for ``tck`` and
263.32 and 178.04 ps for ``core_clk`` at SS and FF, on t5's 208.54, 116.80,
267.70 and 172.43 ps, each equal to sign-off's ``clock_arrival_*`` figure.

* ``tck``: up to three BUFx2 pads (R, L or SL) between the ``tck`` port buffer
  and the TAP clock mux, and the mux in each flavour (same footprint, so its
  long output keeps its wires). On t5's final database the trim chose one
  BUFx2 (L): from -18.65 and -8.27 ps to -1.15 and +1.53 ps at SS and FF.
  On rel-1.0's it made no change (within 1 ps).
* ``core_clk``: a pad between the clock port and the port buffer (BUFx2 to
  BUFx12f, SLVT) and the port buffer's size (BUFx24 to BUFx8). Every sink of
  ``core_clk`` shares that path, so skew and macro lead stay as they are. A
  flavour swap of the port or root buffer was read first and rejected: it
  moves SS four to five times as much as FF (port buffer LVT: +4.0 ps at SS,
  +0.9 ps at FF), while the routed tree needs more at FF than at SS.
* Pads are timed with their two short nets unextracted; the extracted delay
  of the net that they split is added back to each trial with a pad (1.27 and
  0.79 ps for ``tck``, 0.41 and 0.30 ps for ``core_clk`` at SS and FF on
  rel-1.1-candidate).

Release run of the committed tree (rel-1.1-candidate)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One ``make signoff`` from a clean checkout of 09f7475 (the committed tree
with the ``tck`` trim), an empty ``build/`` and 8 threads. Through scan
stitching its databases are byte for byte release 1.0's, and its clock-tree
stage repeated t9's log line for line.

======================================  ==================  ===================
figure                                  release 1.0         rel-1.1-candidate
======================================  ==================  ===================
clock tree: mean SS / FF (ps)           280.3 / 189.7       279.5 / 185.3
clock tree: latest sink SS (ps)         306.4               311.5
clock tree: worst clock pin SS (ps)     54.2                54.5
clock tree: gating-check slack (ps)     37.7                41.1
clock tree: SRAM lead SS / FF (ps)      52.1-54.5 /         53.3-55.7 /
                                        35.8-43.5           33.1-40.9
global route: setup after repair (ps)   -6.4                -9.5
global route: hold after repair (ps)    n/a                 +3.9
global route: overflow                  0                   0
detailed route: violations              0                   0
routed: core_clk mean SS / FF (ps)      263.32 / 178.04     259.19 / 171.37
routed: tck mean SS / FF (ps)           227.19 / 125.07     211.19 / 117.98
power estimate, routed (mW)             19.766 (final)      16.056
======================================  ==================  ===================

The routed means are the slew session's reading on the flow's extraction of
``9_route.odb``; release 1.0's are sign-off's. The power estimate is
``make power-estimate`` on ``9_route.odb`` with the flow's extraction and the
activity of run rel-1.0-window (release 1.0's figure is on its final database
with sign-off's TT parasitics; the estimate read 2.1% under sign-off there).

The ``tck`` trim chose one BUFx2 (SL) ahead of the mux: -1.64 ps at SS and
+1.67 ps at FF. The mean of ``core_clk`` was 4.1 ps under release 1.0's at SS
and 6.7 ps under at FF, outside K3 at FF, and that session had no trim for
it yet. The run then stopped in the same session: the router lost the access
point of a stash flop's SE pin (DRT-1231) 38 um from the nearest new cell,
the flow's retry in the same session took the wires of every cell within
3 um of that flop and routed again, and 64 iterations left 1,037 markers
spread over the die, some of them on the stash's clock leaf nets (``make
signoff`` exit 2 after 2 h 50 min). Sign-off did not run.

Fixes from that run, both in the ECO's slew session:

* the ``core_clk`` trim above; on the candidate's routed database it chose a
  BUFx6f pad and a BUFx16f port buffer, +2.93 ps at SS and -2.49 ps at FF
  (bb0a098);
* every clock net that no edit touches keeps its wires in the incremental
  route (6b74b6f);
* a pin without access point stops the session, which is started again from
  its input database and first clears that cell's wires, clock nets excepted
  (5e76fca).

Run rel-1.1-trim
~~~~~~~~~~~~~~~~

``make signoff`` at 5e76fca in a copy of rel-1.1-candidate's ``build/``
with 8 threads: the stages up to routing kept their keys and were not run
again, so this is not a clean run. The ECO and everything after it ran.

* Slew session, attempt 1: the trims chose as on the candidate (``tck``:
  one BUFx2 SL pad, -1.64 and +1.67 ps at SS and FF; ``core_clk``: BUFx6f
  pad and BUFx16f port buffer, +2.93 and -2.49 ps), two slew buffers were
  added, and the router stopped on the same pin as in the candidate
  (``u_stash.g_entry[74].key_q[14]`` SE, DRT-1231).
* Attempt 2 started from ``9_route.odb`` again, cleared that flop's wires
  first, made the same choices and routed with 0 violations (2,916 markers
  after the first iteration, 13 after the fifth).
* On the second extraction the means were, against release 1.0's sign-off
  figures: ``tck`` 227.27 ps at SS (+0.08) and 127.52 ps at FF (+2.45);
  ``core_clk`` 267.31 ps at SS (+3.99) and 176.37 ps at FF (-1.67). Routing
  the pads and the new port buffer added about 1 ps at SS and 0.8 ps at FF
  to ``core_clk`` beyond the trim's estimate, which leaves 1 ps of K3's
  5 ps at SS. The trim's allowance for the pads' wires (the split net's
  extracted delay) is that much short.
* Flavour sessions: setup +5.0 ps at SS in ``func`` before and after (the
  ECO's target; release 1.0's ECO read +14.5 ps), hold +2.3 ps before and
  +6.5 ps after two swaps on scan-input port buffers; ``shift`` hold
  +5.6 ps with no swap. No hold buffer was needed.

Sign-off of run rel-1.1-trim
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/host_lookup.toml --record`` inside that ``make
signoff``: 26 checks passed, and ``goals`` failed on one item only, the
pending row of ``logic_power_mw``, which the run made stale by meeting the
goal (16.487 mW against at most 17.16 mW). The row was removed (ab6943e).
``lock`` was N/A because the run's folder lay outside the project's. The
project's checks that ``make signoff`` runs after sign-off all passed on
that database: ``make insertion-delay`` (latest sink 320.8 ps at SS),
``slvt-share`` (19.04%), ``reset-sim`` (RTL and netlist), ``scan-sim`` (16
chains and 8 macros over 1,194 shift cycles on ``final.v``),
``chain-lengths`` (552 to 553 flops, 168 lockup latches),
``check-floorplan``, ``check-test-pins`` (``doc/test_pins.rst`` matches),
``check-model``, ``mutant-proofs`` (4 equivalent), ``power-window`` and
``latency-match`` (15 of 15 within 5 ps). ``make signoff`` ended
``failed: signoff`` for the goals item alone, after 2 h 46 min from the
ECO on.

Power in the window at TT, by class, from sign-off's per-instance table
(rel-1.0-window is release 1.0's database with the same window):

.. Generated by scripts/power_classes.py from sign-off's power/instances.tsv of rel-1.0-window, rel-1.1-trim.

========================  ==============  ============  ======
class                     rel-1.0-window  rel-1.1-trim  change
========================  ==============  ============  ======
clock buffers             7.988           4.316         -46.0%
clock gates               0.252           0.220         -12.6%
registers                 5.260           5.281         +0.4%
logic                     6.692           6.670         -0.3%
leakage (standard cells)  0.288           0.272         -5.7%
macros                    28.250          28.251        +0.0%
outside the macros        20.193          16.487        -18.4%
========================  ==============  ============  ======

The clock buffers class holds every cell that drives a clock net: the tree,
its pads, the port buffers and the TAP clock mux. Sign-off's own classes
read ``clock_power_mw`` 4.536 mW against 8.241 mW, ``sequential_power_mw``
5.281 against 5.260 and ``combinational_power_mw`` 6.670 against 6.692.

======================================  ==================  ==================
figure (sign-off unless named)          release 1.0         rel-1.1-trim
======================================  ==================  ==================
outside the macros, window (mW)         20.193              16.487 (-18.4%)
outside the macros, whole run (mW)      10.618              8.604 (-19.0%)
outside the macros, ``test=load`` (mW)  8.386               6.787 (-19.1%)
clock network, window (mW)              8.241               4.536
static IR drop, window                  1.008%              1.001%
setup at SS, ``func`` and ``mbist``     +14.5 ps            +5.0 ps
hold at FF (``shift``; ``func``)        +0.13; +1.00 ps     +5.90; +7.09 ps
hold at SS (``shift``; ``func``)        +9.71; +10.04 ps    +17.62; +17.83 ps
clock-pin slew at TT                    58.35 ps            55.81 ps
latest sink at SS (insertion delay)     310.1 ps            320.8 ps
SRAM lead at SS; FF                     49.5-59.7;          52.5-61.5;
                                        40.2-45.2 ps        39.7-45.8 ps
clock-gate enable slack at SS (K1)      61.3 ps             82.2 ps
SLVT share                              18.75%              19.04%
placed cells                            34,531              34,550
DRC, LVS, router violations             0, pass, 0          0, pass, 0
======================================  ==================  ==================

The whole-run and ``test=load`` figures are study runs of sign-off's power
check on the same database (runs rel-1.1-trim-whole and rel-1.1-trim-load:
the project's configuration with no window, and with ``workload =
"test=seed_enable+load+placement"``), against runs rel-1.0-whole and
rel-1.0-load. The insertion delay and SRAM lead are ``make
insertion-delay`` on sign-off's extraction; the gating slack is this
record's own timing of every clock gate's enable on sign-off's SS extraction, with the
project's SDC in ``func`` (``mbist`` reads the same), for both databases.

The mean register latency (``make latency-match`` on sign-off's
``clock_arrival_*`` figures, K3):

==========================  ======  ======  ======
mean (ps)                   1.0     1.1     change
==========================  ======  ======  ======
core_clk func SS            263.3   267.3   +4.0
core_clk func TT            207.2   208.0   +0.8
core_clk func FF            178.0   176.4   -1.7
core_clk shift SS           263.1   266.9   +3.7
core_clk shift TT           206.6   207.4   +0.7
core_clk shift FF           177.3   175.6   -1.7
tck SS                      227.2   227.3   +0.1
tck TT                      160.4   162.1   +1.7
tck FF                      125.1   127.5   +2.5
==========================  ======  ======  ======

``mbist`` reads as ``func``. Every mean is inside 5 ps, but ``core_clk`` at
SS keeps only 1.0 ps of it. Setup at SS kept 0.02 ps over the flow's 5 ps
target: the worst path runs from ``u_stash.read_select[73]`` to the drain
read register ``u_stash.read_key[16]``, whose clock arrives 49.6 ps before
the launching flop's (this record's own timing of the flow's final
extraction). In
release 1.0 the worst setup slack was +14.5 ps.

Pictures of this database (``make pictures``, ``flow/pictures.py``) are
``runs/release_1_1_units.png`` and ``runs/release_1_1_clock.png``: the
release run rel-1.1 built the same ``final.odb`` byte for byte and gave the
same pictures, so they are kept once under the release's name (record
*Release 1.1*, which says what the colours mean).

Not run or left open
~~~~~~~~~~~~~~~~~~~~

* Run rel-1.1-trim is not a clean run: it started from rel-1.1-candidate's
  routed database. The clean run of the same flow is the release run
  rel-1.1 (record *Release 1.1*), which built the same final database.
* The margins that the power-sized tree leaves are thinner than release
  1.0's: setup +5.0 ps at SS against +14.5 ps, and the mean of ``core_clk``
  at SS 4.0 ps from release 1.0's against K3's 5 ps. The trim's allowance
  for the pads' wires was about 1 ps short at SS.
* The RTL clock gating is held back (see above); its setup loss on the stash
  compare was not traced beyond the placement of group 0's input logic.
