Own checks seen failing
=======================

Each check that the project writes was run once on a deliberately bad input
and failed. The bad inputs were made by throw-away scripts outside the
repository, from copies of the files named below; the results are quoted
from those runs.

========================  ==========================================  ==============================================
check                     bad input                                   result
========================  ==========================================  ==============================================
SDC read (flow-ci)        a port name that matches nothing            read stopped at that file and line, exit 1
check-place               SDC with only ``core_clk`` defined          "unconstrained endpoints", exit 1
check-place               a macro moved onto its neighbour            not fixed, overlapping, ``check_placement``
                                                                      failed, exit 1
check-place               one cell with VDD disconnected              "not on VDD", exit 1
check-floorplan           both macros of a pair R0, rows in the       orientation, channel, halo and pin-side
                          halo, a pin moved north                     failures, exit 1
check-floorplan           a row in ``signoff/pending`` that no        "lists check_floorplan.utilization, which no
                          longer fails                                longer fails", exit 1
power_sources.py --check  bump sources left from the 164 x 155 um     "does not match the bumps", exit 1
                          outline
chain-lengths             pin map with chain 3 at 544 flops           "the pin map says 544", exit 1
chain-lengths             one SI cut and one lockup latch bypassed    broken chain, missing latch, 243 flops on no
                                                                      chain, exit 1
scan-sim                  netlist with one SI tied to 0               "chain 5 FAIL the 0011 flush never appears",
                                                                      exit 1
scan-sim                  one macro's ``ce_in`` tied to 1             "ce_in not low at 1176 of 1176 clock edges",
                                                                      exit 1
reset-sim (RTL)           stash entry clock-gate enable without       stash valid bits unknown from cycle 1, exit 1
                          ``rst``
reset-sim (netlist)       one stash clock gate's enable tied low      stash, engine and result checks failed, exit 1
insertion-delay           ``LIMIT_PS=300`` on the clock-tree          "core_clk reaches 347.3 ps, over 300 ps",
                          database of a trial tree                    exit 1
slvt-share                every RVT cell swapped to SLVT              "SLVT-SHARE FAIL: 57.94%", exit 2 from make
model check               hand-edited ``load.hex``, ``stuck.hex``     "FAIL ...", exit 1
                          and ``capacity.hex``
testbench                 ``capacity.hex`` one slot short             "BENCH FAIL ... gave INSERTED, expected
                                                                      TABLE_FULL"
========================  ==========================================  ==============================================

``insertion-delay`` also fails on the real clock-tree database of commit
8f6b13a (357.6 ps against 350 ps), which is an open item, not a planted
fault.
