Closure: setup at SS
====================

The second full pass (commit 210d729) missed setup at SS in func and mbist
by 26.8 ps at 31 endpoints (TNS -0.337 ns). Every one of them started at the
stash's drain pointer ``u_stash.read_select`` and ended in the engine's
request or probe key (13 into ``engine_key``, 16 into ``request_key``, 2 into
``request_next_hop``). The cause was the 96:1 drain read mux, a fan-out of
61 per select bit and five levels of OR4x1 across the stash, which took the
whole period on its own (record *RTL change after freeze: drain read
register*). The next group, the stash compare into ``g_group.next_hop_q``,
had +9.3 ps.

Fixes
-----

* The drain read mux ends in a register (commit 2c92cde, design review P5).
  It costs a drain cycle and no lookup slot.
* Repair at global route aims at 10 ps of setup margin, because extraction
  read 13 ps below that stage's derated estimate in the second pass.
* A post-route ECO stage (``make eco``, ``flow/eco.tcl``) swaps cells on the
  failing paths between the L, R and SL flavours on the extracted routed
  database, down to 5 ps. The flavours share their footprint and pins, and
  the swap is made on the database directly, so every wire stays. Through
  the resizer the global router had dropped the wires of the swapped cells
  (75 opens in the second pass). Swaps that cost hold are taken back, and
  SLVT stays under 20% of the cells.
* The detailed-route gate is -15 ps on the derated estimate (design review
  P4), from the 13 ps gap and the 32 ps that the ECO recovered on the second
  pass's database.

ECO on the second pass's database
---------------------------------

Run as a trial on the routed database of the second pass, the stage took
setup from -26.8 to +5.4 ps in two rounds of 100 and 9 swaps, and a fresh
session on its output read the same figure. Its log::

    func before: setup -26.8 ps (TNS -336.8 ps), hold -0.4 ps
    func setup round 1, 100 swaps: setup -1.2 ps (TNS -1.2 ps), hold -0.4 ps
    func setup round 2, 9 swaps: setup 5.4 ps (TNS 0.0 ps), hold -0.4 ps
    func hold round 1, 4 swaps: setup 5.4 ps (TNS 0.0 ps), hold 1.8 ps
    func hold round 2, 1 swaps: setup 5.4 ps (TNS 0.0 ps), hold 2.3 ps

Three faults of the first version were found on that database: incremental
timing after a swap once read -387.6 ps where a fresh session read +5.4 ps
(every query now follows ``sta::delays_invalid``), OpenSTA crashed on a
swap made while path ends were held (candidates are now collected first),
and the database written after extraction had lost the router's patches
(extraction now runs in a session of its own that writes only the SPEF).

Third pass
----------

The third pass (flow of commit a92531a, RTL 2c92cde) stopped once at the
first gate of -10 ps, at -11.1 ps on the derated estimate after repair, and
then routed clean with the gate at -15 ps. Its extraction read +8.6 ps of
setup before any swap, 20 ps above the estimate, so the ECO had no setup to
do. A scratch sign-off of its database (without the hold buffer, see
*Closure: hold at FF*) passed setup in every mode and corner (+8.6 ps at SS
in func and mbist). The worst path had moved to the stash compare
(``u_stash.g_entry[75].key_q[0]`` to ``u_stash.g_group[9].next_hop_q[10]``).

Fourth pass
-----------

The fourth pass (flow of commit d977b10) cut long wires at placement for
the slew (record *Closure: data slew*). Those wire buffers sit on some
stash compare nets, and the estimate after repair at global route read
-15.6 ps, past the -15 ps gate. The gate was derived again from both gaps
now measured (-13 ps and +20 ps) and set at -19 ps. Extraction then read
-2.1 ps, and the ECO's first round of 10 swaps took it to +8.5 ps::

    func before: setup -2.1 ps (TNS -2.1 ps), hold -6.0 ps
    func setup round 1, 10 swaps: setup 8.5 ps (TNS 0.0 ps), hold -6.0 ps

Sign-off (``make signoff``, database of commit d977b10) passed setup in
every mode and corner.

==========================  ============  ============  ============
figure                      second pass   third pass    fourth pass
==========================  ============  ============  ============
global route, estimate      -13.8 ps      -11.1 ps      -15.6 ps
extracted before the ECO    -26.8 ps      +8.6 ps       -2.1 ps
ECO setup swaps             (not run)     0             10
sign-off setup, SS func     -26.8 ps      +8.6 ps       +8.3 ps
sign-off setup, TT func     +149 ps       +162.7 ps     +164.1 ps
sign-off setup, FF func     +218 ps       +227.6 ps     +213.7 ps
sign-off setup, SS shift    +400 ps       +443.2 ps     +436.7 ps
SLVT share                  12.8%         18.3% (ECO)   18.6%
==========================  ============  ============  ============

The third pass's figures are from the scratch sign-off, and mbist reads the
same as func in every pass. The +8.3 ps at SS meets the aim of 5 ps. It
rests on the SRAM's typical-only view only where a path touches a macro,
which the worst paths do not.

Named paths
-----------

Worst setup and hold paths in every mode at SS and FF, from the fourth
pass's sign-off (``build/signoff/host_lookup/report.json``)::

    setup/func/SS   pass  0.008325 ns (at least 0), u_stash.g_group[6].key_copy[9]$_DFF_P_/QN to u_stash.g_group[6].next_hop_q[14]$_SDFF_PN0_/D
    hold/func/SS    pass  0.01906 ns (at least 0), scan_in[13] to u_stash.g_group[1].next_hop_q[14]$_SDFF_PN0_/SI
    setup/func/FF   pass  0.21369 ns (at least 0), scan_lockup_14_5/Q to u_stash.g_group[1].key_copy[24]$_DFF_P_/SI
    hold/func/FF    pass  0.00805 ns (at least 0), u_stash.g_entry[2].next_hop_q[3]$_DFF_P_/QN to u_stash.g_group[0].next_hop_q[3]$_SDFF_PN0_/D
    setup/mbist/SS  pass  0.008325 ns (at least 0), u_stash.g_group[6].key_copy[9]$_DFF_P_/QN to u_stash.g_group[6].next_hop_q[14]$_SDFF_PN0_/D
    hold/mbist/SS   pass  0.01906 ns (at least 0), scan_in[13] to u_stash.g_group[1].next_hop_q[14]$_SDFF_PN0_/SI
    setup/mbist/FF  pass  0.21369 ns (at least 0), scan_lockup_14_5/Q to u_stash.g_group[1].key_copy[24]$_DFF_P_/SI
    hold/mbist/FF   pass  0.00805 ns (at least 0), u_stash.g_entry[2].next_hop_q[3]$_DFF_P_/QN to u_stash.g_group[0].next_hop_q[3]$_SDFF_PN0_/D
    setup/shift/SS  pass  0.43667 ns (at least 0), trst_n to u_tap_reset.u_sync.meta$_DFF_P_/D
    hold/shift/SS   pass  0.017868 ns (at least 0), scan_in[13] to u_stash.g_group[1].next_hop_q[14]$_SDFF_PN0_/SI
    setup/shift/FF  pass  0.56443 ns (at least 0), trst_n to u_tap_reset.u_sync.meta$_DFF_P_/D
    hold/shift/FF   pass  0.00805 ns (at least 0), u_stash.g_entry[2].next_hop_q[3]$_DFF_P_/QN to u_stash.g_group[0].next_hop_q[3]$_SDFF_PN0_/D

The worst ``shift`` path (design review P2) is not a shift path. It is the
``trst_n`` pin into the first flop of its synchronizer under the 0.8 ns
bound that the constraints put on both reset pins, so the shift period of
10 ns plays no part. The second pass read +399.5 ps on the same path.

The ``tdo`` path after the change of design review P1, func at SS: it
leaves on the falling edge at 10 ns and must arrive 8 ns before the next
rising edge, so 2 ns remain for the TAP clock tree and the flop::

    10.0000   10.0000   clock tck (fall edge)
    0.0862   10.3193 v u_tap.tdo$_SDFF_NN0_/QN (SDFLx1_ASAP7_75t_L)
              10.3907 ^ tdo (out)
    20.0000   20.0000   clock tck (rise edge)
    -8.0000   12.2019   output external delay
              1.8111   slack (MET)

In shift the same path has +835.1 ps (half of the 10 ns period less the 4 ns
budget). Both are in ``build/signoff/host_lookup/timing/*/SS/setup.rpt``.

Not checked: the swaps were judged with the func constraints only for
setup (mbist is the same SDC) and with func and shift for hold.
