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
class stays open in the list of pending items after these three attempts.
The remaining pins are on the same kind of net: a far load of a stash
broadcast net, and one scan connection between stash flops. What was not
tried is a repair of the few nets left on the routed database, with new
buffers routed incrementally as the hold buffer was, and a check at global
route that reads slew on the global routes with M2 and M3 resistance.
