Placement, clock tree and routing trials after the unfinished route
===================================================================

These trials ran on the netlist of the frozen RTL (8f6b13a) in a build
folder of their own, with 6 or 8 threads. The last full attempt placed the cells at a target density of 0.60, routed
globally with a flat 10% layer reserve and left 72,614 markers after the
first detailed pass. On that database the standard cells fill 41.5% of the
free rows, but the placer had packed the band between the macro rows to 57%
(stash 61%, the merge and result logic east of it 71%, single 10 um bins up
to 86%) and left the strips along the die edges nearly empty. Global routing
then filled M2 to M4 to 84 to 87% of their allowed capacity over the stash,
and the detailed-route markers sat in the same place (x 50 to 90 um and
x 120 um, y 50 to 100 um). The density and usage maps were taken with scratch scripts and are not kept.

Placement
---------

A target density of 0.45 spreads the cells over the whole core. The band is
then at 48% and the stash at 45%, and no 10 um bin is over 73%. The placed
slack is nearly unchanged (+61.4 ps against +62.2 ps), but the wire grows: the
legalised HPWL is 442 mm against 358 mm at 0.60 (392 mm at 0.52).

Routability-driven placement changed nothing at 0.45 (no inflation), and two
sites of padding with one site kept after legalisation (trial T4) cut the
first detailed pass by 5% only, while it cost 40 ps of placed slack and
16 ps of clock insertion delay. It was not kept.

Global route
------------

The capacity that global routing counts is already net of the supply grid.
Stripping the grid from the placed database gives these shares of each
layer's capacity outside the macros:

=====  =====  =====  =====  =====  =====
M2     M3     M4     M5     M6     M7
=====  =====  =====  =====  =====  =====
14.5%  7.7%   3.7%   12.3%  12.3%  11.0%
=====  =====  =====  =====  =====  =====

A reserve of 0.45, 0.35, 0.25 and 0.15 on M2, M3, M4 and above overflowed
(217 gcells after ten rounds, M4 85 and M6 109), and with the clock spacing
rule the router dropped the rule net by net. 0.30, 0.25, 0.20 and 0.10
converge with no overflow in ten rounds. Without the rule on the clock nets
M2 to M4 still reach 89 to 91% of that capacity over the stash, so the stash
wiring itself, not the cell density, now sets the demand there.

Setup on the first global route was -75.8 ps. Routing the most critical 20%
of the nets first with resistance-aware layer choice
(``-critical_nets_percentage 20 -resistance_aware``) gives -11.5 ps on the
same placement, and after repair and a fresh route -2.6 ps (T3) and
+2.2 ps (T4).

Clock tree
----------

* Lockup latches are moved beside the flop that feeds them before the
  builder runs. Their clock-pin slew at TT fell from 73.4 ps to 51.9 ps.
* The clock non-default rule is gone (see above), and clock wires are
  estimated with the M4 and M5 values, where global routing puts them.
* The reset synchronizer's output flop is clocked about 100 ps ahead of the
  register mean from the nearest tap of the ungated tree (217 ps against
  314 ps at SS). Its paths to the 166 clock-gate enables were the worst
  setup paths of the last route. At global route in T3 and T4 the three
  worst ``core_clk`` paths start elsewhere (``u_mbist.flush_entries``,
  ``u_stash.read_select``, ``u_engine.state``), and two of them still end
  at clock-gate enables.
* The insertion-delay check counts the later of the two clock edges. Behind
  the builder's chains of delay buffers the falling edge comes up to 36 ps
  after the rising one, which gave 353.3 ps at SS. The tree script now removes
  the delay buffer nearest to the latest sink until that sink is within
  328 ps (13 buffers on the 0.45 placement), and splits the eight leaf nets
  whose far pins had over 55 ps of slew at SS.

``make insertion-delay`` on the 0.45 placement, placement parasitics::

    func   SS  core_clk    8937    328.4    169.0     303.8    42.7 to 50.9
    INSERTION-DELAY PASS: core_clk at most 350 ps at SS in every mode

The highest clock-pin slew at TT is then 57.0 ps (limit 60 ps).

Trials
------

Timing is at SS and FF in ``func`` as the stage scripts report it. Detailed
route ran with 6 threads in T3 and T4 and with 8 in T5.

======  ==============================  ======  ===========  =========  ==================  ========  ============
trial   change                          placed  after tree   insertion  global route        overflow  first pass
                                        WNS ps  WNS / hold   SS ps      WNS / TNS / hold    gcells    markers
======  ==============================  ======  ===========  =========  ==================  ========  ============
last    density 0.60, reserve 0.10      +62.2   +0.8 / +5.2  357.6      -18.5 / -35 / +2.1  0         72,614 (45 min)
T3      density 0.45, reserve 0.30 to   +61.4   +1.1 / +5.2  353.3      -2.6 / -4.8 / -3.8  0         24,333 (11 min)
        0.10, critical nets first,
        latches, reset, no rule
T4      T3 with two sites of padding,   +21.6   +3.8 / +5.0  369.9      +2.2 / 0 / +2.4     0         23,189 (8 min)
        tail trim and leaf split
T5      T3 placement with the T4 tree   +61.4   +1.6 / +5.1  328.4      -5.8 / -9.9 / +6.1  0         24,537 (7 min)
        (the flow files as they are)
======  ==============================  ======  ===========  =========  ==================  ========  ============

Each trial's first pass stayed above 15,000 markers, and each was stopped
there. The first full pass on the new RTL (*First full pass to GDS and
sign-off*) used the T3 recipe, was let run on from 23,947 markers after its
first pass, and reached 0 in 24.8 minutes, so a first pass of this size
does converge here. Most markers are still end-of-line keep-out, shorts and spacing on M2 to
M4 (T3: 3,759 M2 keep-out, 2,229 M3 spacing, 1,852 M4 keep-out, 1,661 M2
shorts), with 804 shorts on M6. Their places were not written out, because
the router writes its marker file only at the end of a run.
