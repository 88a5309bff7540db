Closure: data slew
==================

The second full pass read data slew over the 320 ps limit at 29 pins at SS
(worst 348.8 ps at ``u_stash.g_entry[30].u_gate.u_icg/ENA``), 26 at TT and
80 at FF (worst 341.6 ps at stash key-flop SE pins). Those nets, the stash
clock-gate enables and the ``scan_en`` tree, had been repaired at global
route to the limit itself, and extraction read them up to 9% higher.

First fix (third pass)
----------------------

``repair_design`` at global route aims 20% below the limit (``-slew_margin
20 -cap_margin 10``, commit bfd00ee). The clock-gate enables and the SE pins
dropped out of the list, but sign-off of the third pass's database found 33
other pins at SS, 19 at TT and 19 at FF, far over the limit::

    fail slew/func/SS: 33 pins over; worst _37147_/B2 0.396 ns (at most 0.32), _43993_/B2 0.3889 ns (at most 0.32)

They are the far loads of the broadcast nets across the stash: the drain
select (``net5059``, a BUFx5 driving 17 OAI22 inputs over 34 x 44 um) and
the write data (``net3991``, a BUFx10 driving 24 loads over 44 x 55 um,
wire 41.5 fF). Placement estimated 150 ps at ``_37147_/B2`` and extraction
396 ps. Routed low on M2 and M3 at about 40 ohm/um, the wire of such a net
adds some 200 ps of slew beyond the driver's 114 ps, which no margin on an
estimate that assumes a middle layer can cover. The ECO's flavour swaps on
the drivers (12 of them) do not help, as the wire sets the slew.

Second fix (fourth pass)
------------------------

``repair_design`` at placement cuts wires at 60 um (``flow/repair.tcl``). A
cut at 40 um put 5,045 buffers on 3,315 nets and cost 17 ps of setup at
placement (+18.5 ps against +35.7 ps), so it was taken back; 60 um put 2,131
buffers on 1,720 nets and read +38.9 ps. The same cut at global route ran
for more than 25 minutes without ending and was stopped.

Fourth pass
-----------

Sign-off of the fourth pass (flow of commit d977b10) is much closer but
still over at SS and FF::

    fail slew/func/SS: 4 pins over; worst _43786_/B1 0.3932 ns (at most 0.32), u_stash.g_entry[87].key_q[12]$_DFF_P_/SI 0.3536 ns (at most 0.32)
    pass slew/func/TT: 0 pins over; worst u_stash.g_entry[0].next_hop_q[13]$_DFF_P_/D 0.3185 ns (at most 0.32)
    fail slew/func/FF: 8 pins over; worst u_stash.g_entry[0].next_hop_q[13]$_DFF_P_/D 0.336 ns (at most 0.32), u_stash.g_entry[7].next_hop_q[13]$_DFF_P_/D 0.3359 ns (at most 0.32)

mbist and shift read the same. The ECO swapped 9 drivers to a faster
flavour first (5 of them stash key flops driving SI pins), which did not
bring these pins under.

=================  ==============  ==============  ==============
pins over 320 ps   second pass     third pass      fourth pass
=================  ==============  ==============  ==============
SS                 29 (348.8 ps)   33 (396.0 ps)   4 (393.2 ps)
TT                 26              19 (385.8 ps)   0 (318.5 ps)
FF                 80 (341.6 ps)   19 (388.7 ps)   8 (336.0 ps)
=================  ==============  ==============  ==============

The third pass's figures are from a scratch sign-off of its database. The
remaining pins are on the same kind of net: a far load of a stash broadcast
net, and one scan connection between stash flops.

Fourth fix (release run)
------------------------

The nets left over are now chosen on the routed database itself. The ECO
starts with an extraction of ``9_route.odb``, and a session of its own
(``flow/eco_slew.tcl``) reads the slew of every pin at SS and FF from those
parasitics. A net with a pin over 300 ps is repaired. When the driver's own
output is over 250 ps, its loads more than 5 um away get one buffer beside
the driver. Otherwise the loads over 285 ps are grouped within 12 um, and
each group gets a buffer at its centre, or half way from the driver when the
centre is more than 25 um away. The buffer is a BUFx4, BUFx6f or BUFx10 by the
size of the group, and a group whose loads have less than 30 ps of setup
slack is left alone. The new cells are legalised with every other cell
locked, their nets and the nets of the cells within 3 um of them lose their
wires, and global and detailed routing run incrementally
(``flow/eco_route.tcl``, shared with the hold buffers). The flavour swaps
and hold buffers follow on a second extraction.

On the fourth pass's routed database a trial of this session stopped in
detailed routing on a pin that had lost its access point::

    [ERROR DRT-1231] Pin u_stash.g_entry\[55\].key_q\[7\]$_DFF_P_/SI does not have access point

The router names the pin only in its messages, so the ECO captures the
router's output, clears the wires around that pin's cell and routes again,
up to four times.

In the release run (commit cf04719, run rel-1.0 in the runs table) the
session repaired four nets with 10 buffers, among them the ``scan_en`` branch
that feeds the SE pins of the stash's key copies (``net8344``, 70 loads, a
BUFx10 for 54 of them) and a drain-select net (``net5404``, seven BUFx4 for
groups of one to six loads)::

    net net8344 driver load_slew8344/Y BUFx24_ASAP7_75t_R slew 54.8 ps, 70 loads, worst 350.6 ps
      eco_slew_buffer_29212 BUFx10_ASAP7_75t_R at 86.2 100.5 drives 54 loads, setup 1000000000.0 ps
    ECO slew: 10 buffers added, detailed route 0 violations

(The setup figure of 10^9 ps marks loads with no timed path, here SE pins.)
Incremental detailed routing started from 19,385 violations and ended with
none. The same flow without the session (run rel-noslew, commit 890424f,
the same routed database) read 20 pins over at SS, 21 at TT and 34 at FF,
all on that ``scan_en`` branch, so that database moved the problem from the
drain-select and write-data nets of the fourth pass to the SE pins.

=================  ==============  ==============  ==============  ==============  ==============
pins over 320 ps   second pass     third pass      fourth pass     rel-noslew      rel-1.0
=================  ==============  ==============  ==============  ==============  ==============
SS                 29 (348.8 ps)   33 (396.0 ps)   4 (393.2 ps)    20 (325.3 ps)   0 (293.5 ps)
TT                 26              19 (385.8 ps)   0 (318.5 ps)    21 (330.0 ps)   0 (286.5 ps)
FF                 80 (341.6 ps)   19 (388.7 ps)   8 (336.0 ps)    34 (349.2 ps)   0 (297.2 ps)
=================  ==============  ==============  ==============  ==============  ==============

The session cost 1.3 ps of setup at SS (+15.8 ps without it, +14.5 ps with
it) and took the worst hold slack at FF in shift from +0.64 ps to +0.13 ps,
on ``scan_in[2]`` to ``u_frontend.back_word[48]$_SDFF_PN0_/SI``. The row for
data slew was taken out of the list of pending items.
