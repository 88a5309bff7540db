Unfinished route and a sign-off run on it
=========================================

Detailed routing of the fresh global route (commit 084732f) stopped after
two passes and 84 minutes at 39,459 router violations (72,614 after the
first pass). Most are end-of-line keep-out, shorts and metal spacing on M2
to M4, clustered over the stash (x 50 to 90 um, y 40 to 100 um) and near
x = 120 um. The 0.10 layer adjustment let global routing pass but moved the
track shortage over the stash to the detailed router. The fix belongs in
placement: lower density or padding over the stash, then a larger reserve
on M2 to M4.

``signoff run`` was run once on that unfinished route, from a scratch copy
of the configuration pointed at the unfinished database (not from the
repository's build). It gave SIGNOFF FAIL:

==============================  ==========================================
item                            result
==============================  ==========================================
setup, func and mbist           -128.6 ps at SS (265 endpoints); +130 ps
                                at TT, +225 ps at FF
hold                            -1.48 ps at FF (4 endpoints)
clocks                          latency 278 ps, skew 119 ps, port skew 50.7 ps
clock-pin slew at TT            73.4 ps at 8 lockup-latch pins, limit 60
DRC                             5,376 judged markers; router check 38,665
LVS                             547 shorts
utilization                     54.35%
==============================  ==========================================

Seven checks (gatesim, equiv, rtl, structure, crossings, power, ir) could not
run because ``insert_buffer`` in ``flow/cts.tcl`` gave a buffer and its net
the same name, which Yosys rejects; the names are fixed in ``flow/cts.tcl``
(this commit) but the tree has not been rebuilt with the fix. The DRC also
shows that a double-width wire breaks M5.W.3 and M6.W.3 in the kit's deck,
so the clock non-default rule needs three times the width, or spacing only.

After the tree and before routing, all 596 SRAM input endpoints had at
least +30.99 ps of hold at FF in every mode, so no delay cells were needed
on them (design review B3). ``routed_unfinished.png`` shows this layout.
