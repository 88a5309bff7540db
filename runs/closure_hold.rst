Closure: hold at FF
===================

The second full pass missed hold at FF by 0.4 ps at two endpoints (stash
entry to group next hop) in every mode. Repair at global route had aimed at
8 ps, read 6.5 ps after the second global route, and sign-off read -0.4 ps,
so 8.4 ps were lost between the repair's target and extraction.

Fixes
-----

* The hold margin at global route is 16 ps, twice the measured loss (commit
  bfd00ee).
* The post-route ECO moves cells on failing hold paths one flavour slower
  (SL to L to R) while setup through them keeps 20 ps, in func and then in
  shift. Cells that func setup needs are not slowed in shift.
* What the swaps leave is handed to a buffer session
  (``flow/eco_buffers.tcl``), which puts RVT buffers at the endpoint, moves
  only them in legalisation and routes the changed nets again.

Third pass
----------

The third pass (flow of commit a92531a) read +13.8 ps of hold after repair
at global route, and -3.9 ps at FF once extracted. The flavour swaps took
func to -0.3 ps (one swap, ``scan_in_buffer_15`` from LVT to RVT) and left
shift at -1.6 ps, both at one endpoint, the scan path from ``scan_in[15]``
into ``u_stash.g_entry[33].next_hop_q[7]/SI``. It has no cell between the
port buffer and the pin to slow down. The buffer session then stopped in
the detailed router on a pin elsewhere::

    [ERROR DRT-1231] Pin u_stash.g_entry\[54\].key_q\[2\]$_DFF_P_/SE does not have access point

A scratch sign-off of the database before the buffer session read -0.66 ps
in func and mbist and -1.1 ps in shift at FF, at that endpoint alone.

Two causes were fixed. The SI paths had no hold margin after the clock-tree
stage (5 ps on placement parasitics), because repair at global route held
``scan_en`` at 0, so that repair now lifts the case (commit c062ef3).
And the buffer session now also takes away the wires of every
net on a cell within 3 um of a new buffer, and retries the router up to
three times on a pin without access, with that pin's net unrouted.

Fourth pass
-----------

The fourth pass (flow of commit d977b10) put 410 hold buffers on SI paths
at global route. Extraction still read -6.0 ps at FF, on the same kind of
path from ``scan_in[15]``, so the port's own path keeps losing between the
estimate and extraction. The ECO's log::

    func before: setup -2.1 ps (TNS -2.1 ps), hold -6.0 ps
    func hold round 1, 1 swaps: setup 8.5 ps (TNS 0.0 ps), hold -2.4 ps
    shift before: setup 435.4 ps (TNS 0.0 ps), hold -2.8 ps
    # hold misses left: 1
    buffered u_stash.g_entry[33].next_hop_q[7]$_DFF_P_/SI hold -2.78 setup 304.18 buffers 1
    # 1 buffers added, detailed route 0 violations

The buffer was routed in with no router marker, and sign-off passed hold in
every mode and corner.

==========================  ============  ============  ============
figure                      second pass   third pass    fourth pass
==========================  ============  ============  ============
global route, estimate      +6.5 ps       +13.8 ps      +11.5 ps
extracted, FF, before ECO   -0.4 ps       -3.9 ps       -6.0 ps
ECO hold swaps / buffers    (not run)     1 / failed    1 / 1
sign-off hold, FF           -0.4 ps       -1.1 ps       +8.05 ps
sign-off hold, SS           +18.4 ps      +12.0 ps      +17.9 ps
==========================  ============  ============  ============

The third pass's sign-off figures are from the scratch run without the
buffer. Worst hold paths of the fourth pass at FF, from its sign-off::

    hold/func/FF   0.00805 ns, u_stash.g_entry[2].next_hop_q[3]$_DFF_P_/QN to u_stash.g_group[0].next_hop_q[3]$_SDFF_PN0_/D
    hold/mbist/FF  0.00805 ns, u_stash.g_entry[2].next_hop_q[3]$_DFF_P_/QN to u_stash.g_group[0].next_hop_q[3]$_SDFF_PN0_/D
    hold/shift/FF  0.00805 ns, u_stash.g_entry[2].next_hop_q[3]$_DFF_P_/QN to u_stash.g_group[0].next_hop_q[3]$_SDFF_PN0_/D
    hold/func/SS   0.01906 ns, scan_in[13] to u_stash.g_group[1].next_hop_q[14]$_SDFF_PN0_/SI
    hold/shift/SS  0.017868 ns, scan_in[13] to u_stash.g_group[1].next_hop_q[14]$_SDFF_PN0_/SI

Not settled: why the ``scan_in`` paths lose 20 ps between the estimate at
global route and extraction was not traced. The DRT-1231 stop was not seen
again after the wider unrouting, but the retry has not been seen to work,
since the router's message reaches the log only when it is flushed.
