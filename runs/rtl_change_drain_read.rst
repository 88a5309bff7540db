RTL change after freeze: drain read register
============================================

All 31 setup misses of the second full pass (commit 210d729) ran from the
stash's one-hot drain pointer ``u_stash.read_select`` through the 96:1 read
mux into the engine's request and probe key registers. Sign-off at SS, func::

    u_engine.engine_key[22]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1034.94 1061.78  -26.83 (VIOLATED)
    u_engine.request_key[22]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1035.32 1061.73  -26.41 (VIOLATED)
    u_engine.request_next_hop[6]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1040.70 1054.93 -14.23 (VIOLATED)

Grouped by start and end unit, the misses were 13 endpoints into
``engine_key``, 16 into ``request_key`` and 2 into ``request_next_hop``,
every one starting at ``read_select``. The worst path spends 200 ps getting
the select bit to the 61 AND gates of its entry (a fan-out of 61 spread over
up to 100 um, with 84 ps in one wire), then 400 ps in five levels of OR4x1
gates that gather the 96 entries, each around 100 ps on its long wire. The
next group, the stash compare into ``g_group.next_hop_q``, had +9.3 ps.

The drain is not on the lookup's latency path, so the mux now ends in a read
register (commit 2c92cde, design review P5). The register is fresh when it
loaded at the last edge and neither the pointer, an entry nor a flush
changed there, and the pointer steps only on a fresh register, so the engine
never takes a copy that a write has overtaken. A drain step now takes two
idle cycles instead of one, 192 idle cycles for all 96 entries. Nothing at
the ports changes, and the testbench passes unchanged (bench 16 of 16 items,
``signoff run --only lock,design,bench`` on 2c92cde). An assertion in
``stash`` checks that a fresh register holds the entry under the pointer.
With the write guard taken out of the freshness flag on a scratch copy, it
fired in ``+test=r2_stash+stray_second``::

    %Error: stash.sv:226: Assertion failed in host_lookup_tb.dut.u_stash: 'assert' failed.

Synthesis (ORFS, same settings) before and after:

=========================  =========  =========
figure                     8cf2a78    2c92cde
=========================  =========  =========
cells                      29,088     29,312
cell area (um2)            10,479.0   10,507.1
=========================  =========  =========

The 61 register bits and one clock gate join the scan chains like any other
flop. The effect on timing is in *Closure: setup at SS*.

A second change after freeze touches only a simulation check (commit
1a1dd15, design review P3). The carry check in ``insert_engine`` now waits for
the first reset through a bit that feeds nothing else, because under random
power-up values ``rst`` itself reads 0 for the first two cycles. Yosys
removes the bit with the check (no ``reset_seen`` wire is left after
``proc; opt_clean`` on the module), so the netlist does not change.
