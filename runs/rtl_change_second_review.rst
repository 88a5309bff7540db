RTL change after freeze: second review
======================================

The RTL was frozen at commit 8f6b13a. A second review of the plan found
three functional faults (design review S1, S3 and S4), and commit 8cf2a78
changes the RTL for them. Each has a directed testbench run that fails on the
frozen RTL and passes on the new one.

* S1. ``trst_n`` low with ``tck`` stopped never clears the TAP, whose reset
  is synchronous, so a start request that powers up at 1 ran MBIST after
  every core reset. ``trst_n`` now also passes through ``u_tap_reset_core``
  on ``core_clk``, and ``mbist_ctrl`` takes the request as 0 while it is
  high.
* S3. A core reset just after a run cleared the fail flags while the TAP
  was copying them on the synchronized done. The flags and first failing
  addresses now have no reset and are cleared when a run starts.
* S4. A core reset between the beats of an insert let the held second beat
  be decoded as a request. Opcode 5 (INSERT_DATA) now marks the second beat,
  and one that follows no first beat is discarded.

Synthesis (ORFS, same settings) before and after:

=========================  =========  =========
figure                     8f6b13a    8cf2a78
=========================  =========  =========
cells                      29,057     29,088
cell area (um2)            10,463.5   10,479.0
utilization after swap     51.0%      51.1%
placed WNS, SS (ps)        +62.2      +57.5
=========================  =========  =========

The outline stays at 151 x 152 um. ``make check-floorplan`` on the new
placement::

    utilization 51.1% (cells 5754 um2, macros 5618 um2, core 22261 um2)
    8778 scan flops
    FLOORPLAN CHECK PASS

The four-state reset simulation checked the fail flags for 0 after reset.
With S3 they have no defined value until the first run, so ``make
reset-sim`` now checks done only; it passes on the RTL and on the
synthesized netlist of 8cf2a78.

The testbench gained the directed runs named in the review table (S1, S3,
S4); within the sign-off command's limit of twelve runs they share runs with
earlier tests (``+test=A+B`` runs test A, a 4-cycle ``rst_n`` pulse, then
test B). On the frozen RTL ``tap_cold``, ``mbist_reset_done``,
``insert_reset`` and ``stray_second`` fail, for example::

    BENCH FAIL req_ready low for 2570 cycles with no MBIST start requested
    BENCH FAIL ... done 1, macro 5 fail flag 0 with the stuck cell in macro 5
    BENCH FAIL acknowledgement 8580006e with no configuration request pending

``mbist_between_beats`` passes there, as that behaviour was already built;
it fails on a scratch copy of the RTL with the abort removed. On 8cf2a78
with the new testbench, ``signoff run --only lock,design,bench,coverage,mutants``
passes: bench 16 of 16 items, 99.2% of lines and 98.8% of branches,
mutants 27 of 30 and 17 of 20 (the same six survivors as before).
