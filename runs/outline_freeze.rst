Outline at RTL freeze
=====================

The placed, scan-swapped cell area at 96 stash entries is 5,744 um2, and the
eight macros take 5,618 um2. At 52% the core needs 21,850 um2. We chose a
die of 151 x 152 um (core 1.08 um inside the die, 22,261 um2) because it is
the smallest near-square outline that still holds every bump site of both
rails: VSS at (50 + 50i, 50 + 50j) needs x = 150 and y = 150 inside the die,
and VDD at (25 + 50i, 25 + 50j) needs x and y = 125. A height of 151 um
would also hold them; we kept one micron more of height so that the top row
of VSS pads keeps its strap points 2 um inside the core edge.

The first run on this outline (RTL of commit 48ff049) placed at 52% with the
stash read path at +7.0 ps. Registering the drain read pointer inside the
stash (commit 8f6b13a) moved that path to +97.6 ps; the worst path is then
``req_data[63]`` to ``req_ready`` at +62.2 ps.

=============================  ===========  ===========
figure (SS, ideal clocks)      48ff049      8f6b13a
=============================  ===========  ===========
WNS func / mbist (ps)          +7.0         +62.2
hold func (ps)                 +47.0        +46.9
hold shift (ps)                +47.0        +21.4
utilization after scan swap    52%          51.0%
=============================  ===========  ===========

``make check-floorplan`` on 8f6b13a::

    utilization 51.0% (cells 5744 um2, macros 5618 um2, core 22261 um2)
    8776 scan flops
    FLOORPLAN CHECK PASS

The IR estimate on this placement (same method as the trial run, before the
clock tree) reads 3.15% on VDD and 4.33% on VSS. The worst nodes are again
the ``core_clk`` input buffer and the tap cell beside it at the middle of the
south edge, which carry the whole unbuilt clock net. The worst node away from
the port buffers is bank 4's macro at 18.5 mV on VSS (2.94%), in the south-west
corner, about 40 um from the VSS bump at (50, 50). This leaves little margin
against the 3% limit, and sign-off ``ir`` with the routed design and the
workload's activity is the figure that counts.
