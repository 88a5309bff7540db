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

Run fab-t1
----------

<<run figures>>
