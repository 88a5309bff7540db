Trial placement on the 164 x 155 um outline
===========================================

The first full-size run (commit 42d12dd, ``STASH_ENTRIES`` 96) went from
synthesis to the repaired placement on the trial outline of 164 x 155 um,
with flops swapped to scan flops and timing read at SS with ideal clocks,
5% derates, the macro's 10% typical-view derate and 25 ps uncertainty.

=====  ========  =======  =========
mode   WNS (ps)  TNS      hold (ps)
=====  ========  =======  =========
func   +24.8     0        +47.4
mbist  +24.8     0        +47.4
shift  +733      0        +39.7
=====  ========  =======  =========

Every one of the worst paths ran from ``u_engine.stash_read_index`` through
the 96:1 stash read mux to ``engine_key``, ``request_key`` and ``state``
(about ten levels, 731 ps). At 64 entries the same path had +57 ps.

The floorplan check failed on utilization::

    utilization 46.4% (cells 5855 um2, macros 5618 um2, core 24732 um2)
    FLOORPLAN CHECK FAIL

The trial outline had been sized for 48,000 cells, and the RTL gives about
30,000. The IR estimate (``make ir``, vectorless logic power with inputs
toggling once in five cycles, 3.5 mW per macro, 63.5 mW in all at SS) read
2.65% on VDD and 3.73% on VSS. Both worst nodes were the ``core_clk`` port
buffer, which drives every clock pin until the tree is built; without the
port buffers the worst nodes read 2.12% (VDD) and 2.59% (VSS, at bank 4 in
the south-west, about 37 um from the nearest VSS bump).

What followed: the outline was fixed at 151 x 152 um (see
*Outline at RTL freeze*), and the stash read pointer was registered.
