Correlation: hold between the ECO and sign-off
==============================================

Every port budget in our SDC counts from a register's clock pin. The
constraints source sign-off's SDC procedure, and its ``at_mean_arrival`` picks,
at the moment the SDC is read, the register whose clock arrival lies nearest
the mean of all registers (see ``signoff help timing``). Sign-off reads the
SPEF first and the SDC after it, one corner per session. The post-route ECO
read the SDC first and the SPEF after it, so the register was picked on pin
loads alone, with no wire in the clock tree. Once the parasitics came in,
that register sat on the far side of the mean from sign-off's, and every
input on ``core_clk`` was launched 8 ps later at FF than in sign-off.

Release 1.0 (run rel-1.0, commit cf04719) shows it on its worst hold path,
``scan_in[2]`` into the SI pin of ``u_frontend.back_word[48]`` in shift at
FF. The ECO read +8.2 ps there and saw nothing to repair, while sign-off
read +0.126 ps. The endpoint sits behind the front end's clock gate, but the
gate plays no part, since the capture clock arrives at 188.73 ps in both
tools.

The path in both tools
----------------------

The flow's side is an openroad session set up like the shift session of the
ECO on the rel-1.0 ``final.odb``, with ``9_eco.spef`` at both corners and the
SDC read first (step A below). Sign-off's side is its own ``hold.rpt`` of
shift at FF from run rel-1.0. Times are in ps.

==================================  ====================================  ==================================
point                               ECO session (step A)                  sign-off, rel-1.0
==================================  ====================================  ==================================
reference register (clock pin)      ``u_stash.g_entry[57].key_q[10]``     ``u_hash.s1_index1[3]``
input delay (-min)                  0 from that pin, 172.41               0 from that pin, 164.4
``scan_in[2]``, slew and arrival    6.5 slew, 172.94                      6.5 slew, 164.9
``scan_in_buffer_2/Y``              +18.07 (BUFx4, LVT)                   +18.1 (BUFx4, LVT)
SI pin, slew and data arrival       55.5 slew, 206.73                     55.5 slew, 198.7
clock at the capture CLK pin        188.73                                188.7
uncertainty                         8.00                                  8.0
library hold time                   1.82                                  1.8
slack                               +8.18                                 +0.13
==================================  ====================================  ==================================

Everything after the input delay agrees to the last digit of sign-off's
report. The 8.05 ps lie in the early clock arrival at the reference
register alone.

The trace
---------

Each step changes one thing from the one before it and reads the same path
in a fresh session on the rel-1.0 ``final.odb`` (run hold-corr-trace, with
the constraints and ``flow/kit.tcl`` of commit 07157e6, which are those of
rel-1.0). Sign-off's reference
register is ``u_hash.s1_index1[3]`` at FF and ``u_stash.g_entry[29].key_q[41]``
at SS in shift.

====  =======================================================  ====================================  ==========  ==========
step  session                                                  reference register                    FF (ps)     SS (ps)
====  =======================================================  ====================================  ==========  ==========
A     as the ECO: SDC, then ``9_eco.spef`` at both corners     ``u_stash.g_entry[57].key_q[10]``     +8.176      +22.215
B     sign-off's SPEF in place of ``9_eco.spef``               ``u_stash.g_entry[57].key_q[10]``     +8.176      +22.215
C     as B, fast corner only                                   ``u_stash.g_entry[57].key_q[10]``     +8.176      (none)
D     as B, SPEF read before the SDC                           ``u_stash.g_entry[83].key_q[10]``     +0.300      +11.027
E     as D, fast corner only                                   ``u_hash.s1_index1[3]``               +0.126      (none)
F     as D, slow corner only                                   ``u_stash.g_entry[29].key_q[41]``     (none)      +10.625
====  =======================================================  ====================================  ==========  ==========

Sign-off read +0.126 ps at FF and +10.6 ps at SS on this path. Steps E and F
give exactly that, and their SDC as written back by ``write_sdc`` is sign-off's
``effective.sdc`` line for line once ps are turned into ns. Step A differs
from it only in the reference pin of the 276 port delays, and in the SRAM
derate, which is written once for each corner's library.

What was compared and found equal in A and sign-off:

* input delay 0 ps (-min) and 4000 ps (-max) on ``scan_in[2]``, with
  ``BUFx4_ASAP7_75t_R`` as driving cell and no input transition
* 4 fF on every output, 8 ps hold uncertainty, propagated clocks, 5% early
  and late derates and 10% on the SRAM
* parasitics: the flow's ``9_eco.spef`` and sign-off's SPEF give the same
  figures on this path to 1 fs (steps A and B)
* corners: with both loaded, the capture clock and every delay at FF are the
  same as with FF alone (steps B and C), so on this path no delay is mixed
  between corners

Without parasitics the procedure's mean in shift was 120.5 ps at FF and
187.4 ps at SS, against 177.3 ps and 263.1 ps with them. Once the wires are
in, the register it picked there lies 8.4 ps late of the mean at FF and
12.1 ps late at SS (midway between early and late arrival, as the procedure
measures), while sign-off's registers lie on the mean. Their early arrivals
differ by 8.05 ps at FF and by 11.6 ps at SS. Func behaves the same way.
There the ECO read +8.2 ps at FF where sign-off read +0.998 ps, and with the
SPEF first the session reads +1.001 ps (step D), +0.998 ps at FF alone (E)
and +10.042 ps at SS alone (F), which are sign-off's figures.

With the parasitics first, one session with both corners still shares one
register between them, where sign-off picks one for each corner. That is
what remains between steps D and E or F. On the rel-1.0 database the shared
register read the port paths 0.17 ps better than sign-off at FF in shift,
0.40 ps better at SS in shift, and 0.17 ps worse at SS in func.

The fix
-------

* The ECO sessions (``flow/eco.tcl``, ``flow/eco_buffers.tcl``,
  ``flow/eco_slew.tcl``) and ``flow/finish.tcl`` read the parasitics
  before the SDC. ``flow/finish.tcl`` also reads the SPEF for each corner,
  and writes ``final.sdc`` with the register that sign-off picks.
* The ECO takes hold to 4 ps, 3 ps for sign-off and 1 ps for the shared
  register at both corners (0.4 ps measured). A setup swap now keeps 4 ps of
  hold as well.
* The buffer session buffers every miss that the swaps leave under 4 ps.
  Before, it left every pin above 0 ps alone.

Runs on the 1.0 database
------------------------

Both runs are on a copy of the rel-1.0 build folder with the flow of commit
2bbcec6, each with 4 threads.

* hold-corr-eco: the ECO's hold step alone (the func and shift swap
  sessions and the buffer session) on rel-1.0's own ``9_eco_slew.odb`` and
  ``9_eco.spef``, then ``flow/finish.tcl``.
* hold-corr-full: every command of the ``9_eco.odb`` rule, from the
  extraction of ``9_route.odb`` on, then ``flow/finish.tcl``. Its
  ``9_route.spef`` and ``9_eco.spef`` are rel-1.0's byte for byte apart from
  the date line, so the slew session with its new order placed and routed
  the same ten buffers, and the rest of the run repeated hold-corr-eco.

Sign-off of each is ``signoff run signoff/host_lookup.toml --only timing``
(8 checks: parasitics, electrical, slack, corners, exceptions, clocks,
constrained, sdc), and every check passed. The two runs gave the same
figures to the last digit. The ECO's log of each::

    func before: setup 14.5 ps (TNS 0.0 ps), hold 1.0 ps
    hold scan_in_buffer_2 BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R
    hold scan_in_buffer_3 BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R
    func hold round 1, 2 swaps: setup 14.5 ps (TNS 0.0 ps), hold 4.8 ps
    shift before: setup 451.3 ps (TNS 0.0 ps), hold 4.1 ps
    hold misses left: 0

==================================  ============  =================================
figure                              rel-1.0       hold-corr-eco and hold-corr-full
==================================  ============  =================================
ECO hold, func, before swaps        +8.2 ps       +1.0 ps
ECO hold, shift, last               +8.2 ps       +4.1 ps
ECO swaps / buffers for hold        0 / 0         2 / 0
hold, FF, func and mbist            +0.998 ps     +4.832 ps
hold, FF, shift                     +0.126 ps     +3.960 ps
hold, SS, func and mbist            +10.042 ps    +10.042 ps
hold, SS, shift                     +9.710 ps     +9.710 ps
hold, TT, worst mode                +5.225 ps     +10.130 ps
setup, SS                           +14.505 ps    +14.505 ps
port skew, func, core_clk (SS)      25.6 ps       25.6 ps
==================================  ============  =================================

The figures from ``hold`` down are sign-off's. The port registers stay
inside the 40 ps window in func and mbist at every corner (16.6 to 25.6 ps),
as in rel-1.0, because only data cells changed. In shift the ECO read its
worst path 0.14 ps better than sign-off, within the 1 ps kept for the shared
register. That path, shift at FF, now reads in sign-off::

    0.1644 v input external delay          (u_hash.s1_index1[3]$_SDFF_PN0_/CLK)
    0.1864 v scan_in_buffer_2/Y (BUFx4_ASAP7_75t_R)
    0.2023 v u_frontend.back_word[48]$_SDFF_PN0_/SI
    0.1887 ^ u_frontend.back_word[48]$_SDFF_PN0_/CLK
    0.0040   slack (MET)

Not run or not settled
----------------------

* Only the timing group of sign-off was run on these databases. The swaps
  change the threshold-voltage layer, so the GDS, DRC, LVS, power and the
  remaining checks were not run on them.
* ``flow/route.tcl``, ``flow/hold.tcl`` and ``flow/cts.tcl`` read the SDC
  before any parasitics as well, so hold repair at global route and after
  the tree counts the port budgets from a register picked on pin loads. It
  was not changed, and what it costs there was not measured. It may be part
  of the 20 ps that the ``scan_in`` paths lost between the estimate at
  global route and extraction in the fourth pass (Closure: hold at FF).
* The 1 ps for the shared register is a margin. A new clock tree can put the
  best shared register further from the two means than on rel-1.0.
