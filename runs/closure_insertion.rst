Closure: insertion delay
========================

The second full pass (commit 210d729) reached 357.0 ps at SS at its latest
``core_clk`` sink (``u_stash.g_group[1].match_q``) on the routed layout,
against the 350 ps limit, with a register mean of 319.5 ps (``make
insertion-delay``). The tree's tail trim had stopped on placement parasitics
at 362.3 ps with the 5% derate, because the latest sink had no delay buffer
left ahead of it::

    latest sink u_stash.g_entry[11].key_q[24]$_DFF_P_/CLK at 362.3 ps has no delay buffer ahead of it
    delay buffers removed: 2

So the tree itself was too slow, not only its estimate. Two things were
changed in ``flow/cts.tcl`` (commit bfd00ee):

* The tree's buffers, the SRAM branch buffers, the clock input buffer and
  the 166 clock gates are SLVT instead of LVT. The SRAM and TAP pad buffers,
  which are there for delay, stay LVT.
* Clock wires are estimated with M4's figures. On the routed tree of the
  second pass, the M4 and M5 average read 8.5 ps under extraction at the
  mean and at the latest sink (309.0 and 348.6 ps against 317.5 and
  357.0 ps at SS), and M4 alone 4 ps under. The trim then works on figures
  close to what routing gives.

The trunk was left on the layers that routing chooses (M4 to M7, no
non-default rule), since the speed came from the cells. The clock-tree stage
then read a register mean of 280.8 ps against 306.3 ps before, and the trim
had nothing to remove.

==========================  ==============  ==============  ==============
figure (core_clk)           second pass     third pass      fourth pass
==========================  ==============  ==============  ==============
latest sink, SS             357.0 ps        316.0 ps        318.6 ps
register mean, SS           319.5 ps        290.5 ps        292.0 ps
earliest sink, SS           169.7 ps        143.1 ps        145.7 ps
latest sink, FF             226.6 ps        213.8 ps        216.7 ps
macro lead, SS              47.6 to 67.2    52.0 to 68.0    49.8 to 72.9
macro lead, FF              37.2 to 42.5    46.2 to 48.8    44.1 to 53.1
clock-pin slew, TT (max)    met             49.6 ps         57.6 ps
==========================  ==============  ==============  ==============

All figures are ``make insertion-delay`` on the routed layout with
sign-off's extraction (the third pass with the script's own extraction),
without derates, in func; mbist is the same and shift within 1 ps. The
fourth pass (commit d977b10) is 31 ps under the limit in every mode, which
meets the aim of about 340 ps with room. The macro lead is set at the clock
tree to 50 ps ahead of the register mean at SS, as planned, and routing
spreads it to 49.8 to 72.9 ps. The clock-pin slew at TT came closer to its
60 ps limit (57.6 ps at a stash next-hop flop) than with LVT buffers, and
it passed.

The SLVT share rose with the tree (18.6% of the cells in the fourth pass, 12.8% in the second), well inside the 25% limit.
