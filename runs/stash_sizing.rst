Stash sizing from the first synthesis
=====================================

The specification plans about 48,000 cells and lets ``STASH_ENTRIES`` move
from 32 to 96 in steps of 8 after the first synthesis. We synthesized the
full RTL with the project's ORFS settings (``make synth``: CORNER WC, LVT
first, empty adder map, ``-noabc``, clock gates from the ``clock_gate``
wrapper) at 64 and at 96 entries. The flat netlist counts are the figures
that decide; the per-unit columns come from a second, hierarchical
synthesis of the same RTL (``build/flow/1_synth_cells.txt``), which keeps
module boundaries and so counts a few hundred more cells.

=============  ==============  =========================
STASH_ENTRIES  flat netlist    hierarchical (flops)
=============  ==============  =========================
64             23,384 cells    25,336 (6,451 flops)
96             30,107 cells    32,776 (8,680 flops)
=============  ==============  =========================

Each step of 32 entries adds about 6,700 cells, so 48,000 cells is out of
reach inside the allowed range, and 96 comes nearest. ``STASH_ENTRIES`` is
set to 96 in ``rtl/host_lookup_pkg.sv``. Nothing was added to reach the
planned size: the estimate in the plan assumed about 40,000 gates, and the
ASAP7 mapping of this RTL is smaller. Repair buffers, the clock tree and
lockup latches add to the placed count (see the runs table).

Breakdown at 96 entries, from the hierarchical synthesis. Each of the eight
banks (``g_bank[i]``) has the figures shown, and its area includes its
macro's 702 um2.

============  =======  =====  ========
Unit          Cells    Flops  Area um2
============  =======  =====  ========
u_stash       21,903   6,693  3,841.4
u_engine       3,479     540    416.6
u_frontend     1,834     474    250.5
u_hash           907      96    122.3
u_tap            895     177    116.9
u_mbist          467     124     66.0
u_merge          436      68     62.6
u_arbiter        206       0     18.2
g_bank[i]        327      63    731.7
others            33       4      3.3
============  =======  =====  ========

Only the stash and the merge change with the setting (at 64 entries they
had 14,515 and 383 cells). The stash dominates because each entry carries
its own 44-bit comparator and 61 bits of state.
