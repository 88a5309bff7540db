Final-netlist test simulations
==============================

The hand-back asks for two simulations on the final netlist. Both ran on the
``final.v`` of the fourth pass (database of commit d977b10), and again in
the release run rel-1.0 (commit cf04719), with the same results and log
lines.

Scan shift through every chain is ``make scan-sim`` (``scripts/scan_sim.py``
with the ASAP7 cell models), part of ``make signoff``::

    macro PASS  scan_shift_tb.dut.g_bank[7].u_bank.u_sram.u_ram: ce_in low at all 1194 clock edges with scan_en 1
    SCAN-SIM PASS: 16 chains and 8 macros over 1194 shift cycles
    build 38 s, run 0 s, netlist build/flow/final.v

The MBIST run started through the TAP is sign-off's gate-level check
(``gatesim``), which runs the testbench's MBIST runs on the final netlist
(``build/signoff/host_lookup/layout/final.v``, the same file as
``build/flow/final.v``) with the project's SRAM model, from three random
starts and from all ones. Every one of them passed (24 of 24 items). The
start and every status read go through the TAP. The log lines, from
``build/signoff/host_lookup/gatesim/final/``::

    run.test=mbist+mbist_between_beats.seed1.log:
    CHECK MBIST status: done, eight macros pass, first failing addresses 0, request dropped
    run.test=mbist+mbist_reset_done,stuck=5_9c_37_1.seed1.log:
    CHECK MBIST stuck cell: cell 9c of macro 5 stuck, that macro alone failed, first failing address 9c
    run.test=mbist+mbist_reset_done,stuck=2_3_0_0.seed1.log:
    CHECK MBIST stuck cell: cell 03 of macro 2 stuck, that macro alone failed, first failing address 03

So the first case reports pass for each of the eight macros through
MBIST_STAT, and the two planted faults (a stuck-at-1 cell at 9c in macro 5
and a stuck-at-0 cell at 03 in macro 2) report that macro alone with the
first failing address that March C- reaches first (the r0 of its first
element for stuck-at-1, the r1 of its second for stuck-at-0). No script of
the project's own was added, since sign-off already runs these on the final
netlist in every ``make signoff``.
