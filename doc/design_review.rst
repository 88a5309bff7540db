Host-table lookup slice: design review
======================================

The plan in *Host-table lookup slice: specification* was reviewed before
design work by working concrete cases through it: ordinary operation,
limits and mode changes, and the budgets. The plan was corrected for all the
findings below. Each row names the bench run (by its plusarg) or the flow
run that shows the fix. The status is filled in from real runs, and a
finding stays open until its run passes. A later change to the architecture
is reviewed in the same way and added here.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 23 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With the configuration queue full, ``req_ready`` is low and a lookup
       waits at the head, yet the engine still gets only one slot in 32.
       About 30 of 32 slots go unused for each queued request.
     - Serious
     - The engine takes all slots while no lookup waits at the head,
       which includes a stream held by a full queue or by a configuration
       word. Queued work goes before a new drain step.
     - ``+test=delete_burst``

       A burst of deletes longer than twice the queue depth, each followed
       by four lookups, with the drain active. Lookups per 100 cycles and
       the longest ``req_ready``-low run are checked against the
       interface's bounds.
     - open
   * - R2
     - A delete of a key held in the stash needs no macro write. Its only
       slot carries the acknowledgement, and the entry is cleared a cycle
       later. A lookup accepted one cycle after the delete still hits, and
       its result follows the acknowledgement.
     - Serious
     - Visibility is defined in result order, and the acknowledgement's
       slot comes after the last table or stash change.
     - ``+test=stash_visibility``

       A key forced into the stash is deleted and updated, each time
       followed by back-to-back lookups of that key. All results after the
       acknowledgement miss or carry the new next hop.
     - open
   * - R3
     - A new seed moves the bucket of each stored key. Lookups miss,
       deletes report a missing key, a re-insert makes a second copy, and
       restoring the seed brings deleted routes back.
     - Serious
     - Seed and table-enable writes pass through the engine queue in
       order and are accepted only while the slice holds no entry
       (tables, stash and carry register). Otherwise they are refused
       with NOT_EMPTY.
     - ``+test=seed_enable``

       After the table is populated, a seed write is refused and each
       entry still hits. The same is checked for each table enable. A
       seed write queued behind an insert takes effect and is
       acknowledged in order.
     - open
   * - R4
     - S3 kept only hit and next hop. The victim's key and the valid bits
       that displacement needs were lost after the read cycle.
     - Minor
     - The engine captures the eight valid bits and one victim word per
       table at S3, and the path is budgeted (macro read to S3).
     - ``+test=displace``

       Inserts with displacement up to 95% load. Each acknowledged key
       still hits, and an assertion checks that the carry register equals
       the victim word read.
     - open
   * - R5
     - An insert with its tag does not fit one 64-bit request word.
     - Minor
     - Two-beat insert, defined in the interface. Configuration beats
       count in the slot accounting.
     - ``+test=two_beat_insert``

       A two-beat insert followed at once by a lookup gives one
       acknowledgement, no result for the second beat and a correct lookup
       result.
     - open
   * - L1
     - Seed or table-enable write while entries exist. This is R3 with the
       table-enable case, in which a disabled table hides its entries.
     - Serious
     - As R3.
     - ``+test=seed_enable``
     - open
   * - L2
     - MBIST start taken as the edge of a held level. Because the start bit
       stays 1 after a run, a later ``rst_n`` alone restarts MBIST after
       the clear. An edge that arrives during reset or the clear is lost,
       and the TAP waits for ever.
     - Serious
     - Four-phase handshake. A core reset aborts a run, and a request
       pending across a core reset runs once after the clear.
     - ``+test=mbist_reset``

       After a run and a status read, ``rst_n`` is pulsed alone at its
       minimum length, and ``req_ready`` must rise after the clear with no
       further macro write. A start loaded with ``rst_n`` low, and at each
       cycle offset inside the clear, gives one run and a reported done.

       Also ``+test=reset_core``, ``+test=reset_tap``,
       ``+test=reset_both``, ``+test=mbist_pass`` and
       ``+test=mbist_stuck``.
     - open
   * - L3
     - With chip enable held off in the whole shift mode and the macros as
       black boxes, the lookup leg of the arbiter and the way compares are
       neither controlled nor observed.
     - Serious
     - Chip enable is held off only while ``scan_en`` is 1, and capture
       cycles reach the macros. The remaining limit is stated in the
       specification (Scan, coverage limit around the macros).
     - ``make scan-sim``

       Chip enable stays low in all shift cycles.
     - open
   * - L4
     - ``tdo`` and ``tdo_en`` change on the falling edge of ``tck`` and do
       not fit the rule that all flops become ``SDFHx``. A falling-edge
       flop after a rising-edge flop in a chain shifts one stage short.
     - Serious
     - Those flops become ``SDFLx`` and stand at the head of their chain.
     - ``make scan-sim``

       A 0011 pattern is flushed through each chain of the final netlist,
       and the delay is compared with the pin map.

       ``+test=tap``

       ``tdo`` changes only on the falling edge.
     - open
   * - L5
     - Because no group enable is high during reset, gated flops keep
       random state (stash valid bits, engine state, BIST status).
     - Serious
     - Each clock gate's enable is ORed with its domain's synchronous
       reset.
     - Sign-off ``gatesim``

       From random and all-ones starts the stash is empty, no word leaves
       on ``res_*`` before the first request, and the first insert is
       normal.

       ``make reset-sim``

       The four-state reset simulation in Icarus includes the stash valid
       bits and the engine state.
     - open
   * - L6
     - In ``shift`` the TAP's sinks behind ``clock_mux`` arrive late or
       early against the core tree, and the crossing exceptions would
       remove hold checks that are real in that mode.
     - Minor
     - The core leg of the mux comes from the trunk and is padded. The
       crossing exceptions apply in ``func`` and ``mbist`` only.
     - Sign-off ``slack``

       Setup and hold in ``shift`` at both corners, with the latency at the
       TAP's clock pins and hold on the TAP-to-core paths.
     - open
   * - B1
     - VDD and VSS alternating on one 50 um grid left four or five bumps
       per rail, and the static drop came to 3.3 to 5.6% at the estimated
       power density.
     - Serious
     - Each rail has a separate 50 um bump grid, offset by 25 um, with wide
       M8 and M9 straps and dense M5 and M6 straps. The specification
       derives the drop (2.1% on VSS, estimate).
     - ``make ir``

       IR estimate on each trial floorplan after placement.

       Sign-off ``ir``

       Static drop on each full run, at the activity of
       ``+test=workload``.
     - open
   * - B2
     - The trial outline was at 48.6% utilization, not 52%.
     - Minor
     - 164 x 155 um from 13,218 um2 of cells and macros, halos not
       counted, utilization measured after the scan swap.
     - ``make check-floorplan``

       Utilization is read from the placed and swapped database.
     - open
   * - B3
     - The macro clock lead of about 50 ps at SS shrinks to about 29 ps at
       FF, which leaves the shortest macro input paths at about -9 to +9 ps
       of hold slack.
     - Minor
     - One or two delay cells on those paths, and the lead stated at both
       corners.
     - ``make cts-hold``

       Hold report at FF in all modes on the post-CTS database, listing
       each endpoint on a macro pin.
     - open
