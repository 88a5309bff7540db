Power window
============

Sign-off's power check runs ``test=workload`` on the final netlist and by
default averages its activity over the whole run, 13,219.2 ns at 0.8 ns. The
first 10,317.6 ns of that run are reset, the inserts that fill the table and
one lookup of every stored key. Only then does the full-rate loop start. For
3,600 cycles it keeps three lookups waiting at the request port, with an
insert every 800 cycles. Release 1.1 is judged on the full-rate part alone,
so ``[power]`` in the sign-off configuration now counts activity from
``from_ns = 10477.6`` to ``to_ns = 13037.6``. These are cycles 200 to 3400 of
the loop, the same 3,200 cycles over which the testbench measures throughput
(``FIGURE lookup_rate_pct``).

Finding the times
-----------------

The times come from a Verilator build of the RTL testbench with a small probe
module bound into it (``scripts/power_window.sv``). The probe waits for the
testbench's ``slot_check`` flag to rise, which happens once, at the first
cycle of the loop, and then counts falling edges of ``core_clk``, where the
loop advances. The bench was run from the root of the checkout with
``+test=workload +verilator+seed+1 +period_ns=0.8``, the plusargs of sign-off's
own activity run:

==========================  =========  ==============
event                       time (ns)  cycle of loop
==========================  =========  ==============
``slot_check`` rises        10317.6    0
``from_ns``                 10477.6    200
``to_ns``                   13037.6    3400
loop ends                   13197.6    3600
end of the run              13219.2
==========================  =========  ==============

The times are fixed numbers, so they hold only while the design answers at
its ports cycle for cycle as release 1.0 does. The testbench waits on
``req_ready`` and on results, so one cycle more or less anywhere before the
loop moves the window. Sign-off's activity run on the final netlist of
release 1.0 printed the same bench lines as the RTL run (96.75 lookups per
100 cycles, 3906 lookups and 409 configuration requests) and ended at the
same 13,219.2 ns.

The check
---------

``make power-window`` repeats the measurement on the current sources. It
builds the testbench and the RTL that ``design.json`` lists, plus the probe,
with the options of a plain Verilator build of the bench (``--binary
--timing``, unique X initialization, 4 build jobs) under
``build/checks/power_window``. It runs the bench as above and fails unless
the run ends with ``BENCH PASS``, prints all four ``WINDOW`` lines, and gives
exactly the configuration's ``from_ns`` and ``to_ns`` to the picosecond. It
also fails when ``[power] workload`` names another run, or when the
configuration cannot be read. ``POWER_CONFIG`` selects another configuration
file. On commit 2bc0ad5 it passed::

                     bench ns  config ns
    loop_start_ns   10317.600
    from_ns         10477.600  10477.600
    to_ns           13037.600  13037.600
    loop_end_ns     13197.600
    POWER-WINDOW PASS: [power] from_ns 10477.6 and to_ns 13037.6 are cycles 200 and 3400 of the full-rate loop of test=workload

It was seen to fail on a copy of the configuration whose ``from_ns`` was one
cycle late (10478.4 ns), given as ``POWER_CONFIG``::

                     bench ns  config ns
    loop_start_ns   10317.600
    from_ns         10477.600  10478.400
    to_ns           13037.600  13037.600
    loop_end_ns     13197.600
    POWER-WINDOW FAIL: [power] from_ns is 10478.4 ns and the bench gives 10477.600 ns
    make: *** [flow/checks.mk:35: power-window] Error 1

From an empty folder the build took 14 minutes with 4 jobs, beside a
sign-off run. When the build is current the check takes about a second.

Release 1.0 in the window
-------------------------

Sign-off's power and IR checks were run again on the rel-1.0 database
(commit cf04719) with ``signoff run signoff/host_lookup.toml -j 4 --only
power,ir``. Run rel-1.0-window used the configuration of commit 2bc0ad5,
which holds the window. Run rel-1.0-whole used that of commit 07157e6, with
no window, and repeats rel-1.0's own figures to the last digit. Both are at
TT in ``func``, with 100% of 132,080 pins annotated.

==========================  ==================  ==================
figure                      rel-1.0-window      rel-1.0-whole
==========================  ==================  ==================
counted time (ns)           2,560.0             13,219.2
power_mw                    48.443              38.673
macro_power_mw              28.250              28.055
logic (power - macro)       20.193              10.618
clock_power_mw              8.241               5.255
sequential_power_mw         5.260               2.425
combinational_power_mw      6.692               2.938
leakage_power_mw            1.319               1.323
internal_power_mw           39.889              33.688
switching_power_mw          7.234               3.662
IR drop VDD                 1.005% (7.04 mV)    0.651% (4.56 mV)
IR drop VSS                 1.008% (7.05 mV)    0.832% (5.82 mV)
==========================  ==================  ==================

The window almost doubles the logic power, and clock power is 41% of it
there (8.241 of 20.193 mW). The power check applied the window (``note:
activity is counted from 10477.6 to 13037.6 ns of the run's 13219.2``), and
the IR check followed it, taking its currents from the windowed power. The
worst drop moved from two clock leaf buffers (``clkbuf_leaf_37_core_clk``
and ``clkbuf_leaf_40_core_clk``) to the clock buffers of bank 3's compare
stage.

The release 1.1 bar is 85% of the window's logic power, 17.16 mW (0.85 x
20.193 = 17.164, rounded down). It stands in the sign-off configuration as
the goal ``logic_power_mw = power_mw - macro_power_mw``, at most 17.16.
On the rel-1.0 database with the goal in place, ``signoff run --only
power,goals`` (run rel-1.0-goal) computed the new figure and failed it, as
it must before any saving::

    fail logic_power_mw: 20.193 (at most 17.16)

The other four goals of that run could not be judged, because their figures
come from checks that ``--only`` left out.

Insert-heavy load
-----------------

For comparison, run rel-1.0-load took its activity from the whole run of
``test=seed_enable+load+placement`` (78,554.4 ns, 9126 lookups and 6785
configuration requests), on the same database. Its configuration was that
of commit 07157e6 with ``workload = "test=seed_enable+load+placement"`` added
to ``[power]`` and no window.

==========================  ===============
figure                      rel-1.0-load
==========================  ===============
power_mw                    36.447
macro_power_mw              28.061
logic (power - macro)       8.386
clock_power_mw              4.268
sequential_power_mw         1.792
combinational_power_mw      2.325
leakage_power_mw            1.326
IR drop VDD, VSS            0.619%, 0.812%
==========================  ===============

Clock power is a larger share of logic power in this run (51%) than in the
window (41%).

Not run
-------

No whole sign-off run has the window yet. Its record check will see
``power_mw`` at 48.443 mW against the recorded 38.673 mW, and will fail
until the figures are recorded again. ``make power-window`` is not among the
scripts that ``make signoff`` runs. The window was not checked on the final
netlist beyond the matching bench lines above. The per-instance power of
the runs was not compared.
