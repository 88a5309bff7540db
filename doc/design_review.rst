Host-table lookup slice: design review
======================================

The plan in *Host-table lookup slice: specification* was reviewed before
design work by working concrete cases through it: ordinary operation,
limits and mode changes, and the budgets. The plan was corrected for all the
findings below. Each row names the testbench run (by its plusargs) with the
``CHECK`` lines that it prints for the finding, or the make target or
sign-off check that shows the fix. A finding stays open until that run
passes.

The status column gives what has been run. The twelve testbench runs passed
in ``signoff run --only lock,design,bench,coverage,mutants`` on commit
f92dccf, where coverage reached 99.2% of lines and 98.8% of branches and the
mutant checks caught 27 of 30 mutants over all modules and 17 of 20 in the
control logic. The second full ``make signoff`` (commit 210d729, record
*Second pass*) ran every sign-off check and the project's scripts on the
routed layout; ``make scan-sim``, ``make chain-lengths``, ``make reset-sim``
and ``make check-floorplan`` passed there, and sign-off missed only setup,
hold, data slew and the insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 25 27 8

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
     - ``+test=r1_burst``, line ``R1 delete burst``

       Twelve deletes (three times the queue depth), each followed by four
       lookups, with the drain active, once of missing and once of present
       keys. The lookups per 100 cycles and the longest ``req_ready``-low
       run are held to the bounds in the interface.
     - passed
   * - R2
     - A delete of a key held in the stash needs no macro write. Its only
       slot carries the acknowledgement, and the entry is cleared a cycle
       later. A lookup accepted one cycle after the delete still hits, and
       its result follows the acknowledgement.
     - Serious
     - Visibility is defined in result order, and the slot of the
       acknowledgement comes after the last table or stash change.
     - ``+test=r2_stash+stray_second``, lines ``R2 stash delete and update`` and
       ``R2 drain under lookups``

       With both tables disabled, keys in the stash are deleted and updated,
       each time followed by back-to-back lookups of that key. Then
       colliding keys overflow into the stash and are updated, deleted and
       drained under lookups. No result after an acknowledgement shows the
       old entry.
     - passed
   * - R3
     - A new seed moves the bucket of each stored key. Lookups miss,
       deletes report a missing key, a re-insert makes a second copy, and
       restoring the seed brings deleted routes back.
     - Serious
     - Seed and table-enable writes pass through the engine queue in
       order and are accepted only while the slice holds no entry
       (tables, stash and carry register). Otherwise they are refused
       with NOT_EMPTY.
     - ``+test=seed_enable+load``, lines ``R3 and L1 refused`` and
       ``R3 queue order``

       After the table is populated, seed and enable writes are refused
       and each entry still hits. Seed and enable writes queued behind
       inserts and deletes see the tables as those left them.
     - passed
   * - R4
     - S3 kept only hit and next hop. The key of the victim and the valid
       bits that displacement needs were lost after the read cycle.
     - Minor
     - The engine captures the eight valid bits and one victim word per
       table at S3, and the path is budgeted (macro read to S3).
     - ``+test=seed_enable+load``, lines ``R4 load`` and ``R4 delete and re-insert``

       Inserts with displacement to 95% load, every key then hits. One
       key in five is deleted and inserted again. An assertion in the
       engine checks that the carry register equals the victim word read.
     - passed
   * - R5
     - An insert with its tag does not fit one 64-bit request word.
     - Minor
     - Two-beat insert, defined in the interface. Configuration beats
       count in the slot accounting.
     - ``+test=r2_stash+stray_second``, line ``R5 two-beat insert``

       Two-beat inserts with any opcode field in the second beat give one
       acknowledgement each and no result for the second beat.
     - passed
   * - L1
     - Seed or table-enable write while entries exist. This is R3 with the
       table-enable case, in which a disabled table hides its entries.
     - Serious
     - As R3.
     - ``+test=seed_enable+load``, lines ``R3 and L1 refused`` and
       ``L1 table enables``

       Capacity with each of the four enable settings.
     - passed
   * - L2
     - MBIST start taken as the edge of a held level. Because the start bit
       stays 1 after a run, a later ``rst_n`` alone restarts MBIST after
       the clear. An edge that arrives during reset or the clear is lost,
       and the TAP waits for ever.
     - Serious
     - Four-phase handshake. A core reset aborts a run, and a request
       pending across a core reset runs once after the clear.
     - ``+test=mbist_reset``, lines ``L2 reset after a run``,
       ``L2 start during rst_n`` and ``L2 start inside the clear``

       ``+test=reset_min``, line ``resets across the MBIST handshake``

       Also ``+test=core_reset+insert_reset``, ``+test=tap_reset``,
       ``+test=mbist+mbist_between_beats`` and the two
       ``+test=mbist+mbist_reset_done`` runs with ``+stuck``.
     - passed
   * - L3
     - With chip enable held off in the whole shift mode and the macros as
       black boxes, the lookup leg of the arbiter and the way compares are
       neither controlled nor observed.
     - Serious
     - Chip enable is held off only while ``scan_en`` is 1, and capture
       cycles reach the macros. The remaining limit is stated in the
       specification (Scan, coverage limit around the macros).
     - ``make scan-sim``

       Every macro chip enable stays low in all shift cycles.
     - passed on ``7_scan_stitch``
   * - L4
     - ``tdo`` and ``tdo_en`` change on the falling edge of ``tck`` and do
       not fit the rule that all flops become ``SDFHx``. A falling-edge
       flop after a rising-edge flop in a chain shifts one stage short.
     - Serious
     - Those flops become ``SDFLx1`` and stand at the head of chain 0.
     - ``make scan-sim`` and ``make chain-lengths``

       A 0011 pattern is flushed through each chain, and the delay is
       compared with the pin map.

       ``+test=tap_reset``, line ``TAP state machine``

       ``tdo`` and ``tdo_en`` are right in every TAP state.
     - passed on ``7_scan_stitch`` and in the testbench
   * - L5
     - Because no group enable is high during reset, gated flops keep
       random state (stash valid bits, engine state, BIST status).
     - Serious
     - Each clock gate enable is ORed with the synchronous reset of its
       domain. The BIST result flags are left out on purpose (see S3
       below); done is reset.
     - ``make reset-sim``

       Four-state simulation in Icarus from an all-unknown start. Outputs,
       stash valid bits, carry register, engine state and MBIST done are
       known after resets of minimum length.

       ``+test=reset_min``, lines ``rst_n 4 cycles``, ``trst_n 4 cycles``
       and ``both resets at minimum length``

       Sign-off ``gatesim``

       The testbench on the synthesized and the final netlist, from random
       starts and from all ones.
     - ``reset-sim`` passed on RTL and synthesized netlist, testbench
       passed, sign-off ``gatesim`` passed (210d729)
   * - L6
     - In ``shift`` the TAP sinks behind ``clock_mux`` arrive late or
       early against the core tree, and the crossing exceptions would
       remove hold checks that are real in that mode.
     - Minor
     - The core leg of the mux is taken from the core tree and padded.
       The crossing exceptions apply in ``func`` and ``mbist`` only.
     - ``make insertion-delay``

       Latency of the TAP sinks against the register mean in ``shift``.

       Sign-off ``slack``

       Setup and hold in ``shift`` at both corners, with hold on the
       paths between the TAP and the core.
     - shift setup +400 ps at SS, no hold miss on a TAP path; the TAP
       sinks sit inside the tree's spread, but the tree's latest sink is
       357.0 ps (insertion delay open)
   * - B1
     - VDD and VSS alternating on one 50 um grid left four or five bumps
       per rail, and the static drop came to 3.3 to 5.6% at the estimated
       power density.
     - Serious
     - M8 and M9 straps at their 2 um maximum width, alternating VDD and
       VSS every 3.125 um, so that every pad covers three straps of its own
       rail. The specification derives the drop (Static IR drop, estimate).
       The earlier fix, a separate bump lattice for each rail, is withdrawn
       (S2 below).
     - ``make ir``

       IR estimate on the repaired placement of each run.

       Sign-off ``ir``

       Static drop on the final layout at the power of the workload.
     - ``make ir`` on the placed design of the current RTL gives 1.88% on
       VSS and 1.63% on VDD away from the port buffer and tie cell, which
       the final layout does not have (Static IR drop). Sign-off ``ir``
       passed: 0.66% VDD, 0.78% VSS at 37.0 mW (210d729)
   * - B2
     - The trial outline was at 48.6% utilization, not 52%.
     - Minor
     - Utilization is measured on the placed and scan-swapped database,
       halos not counted, and the outline was fixed at RTL freeze from that
       figure (151 x 152 um).
     - ``make check-floorplan``

       Utilization within 52 +- 2%, together with the keep-outs, pin sides,
       macro orientation, chains and routing layers.
     - passed
   * - B3
     - The macro clock lead of about 50 ps at SS shrinks to about 29 ps at
       FF, which leaves the shortest macro input paths at about -9 to +9 ps
       of hold slack.
     - Minor
     - One or two delay cells on those paths, and the lead stated at both
       corners.
     - ``make insertion-delay``

       Lead of the macro clock pins against the register mean in each mode
       at SS and FF.

       Sign-off ``slack``

       Hold at FF in every mode, macro input pins included.
     - passed: macro inputs at least +36 ps at FF after the tree, no
       macro pin among sign-off's hold misses (210d729), no delay cells
       needed

Second review
-------------

A second reading of the plan against the requirements, again by working
cases through it without running anything, found the faults below. Each functional case has a directed testbench run
that fails on the design without its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 25 27 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - In the router ``trst_n`` is held low with ``tck`` stopped. The TAP's
       reset is synchronous, so its flops are never cleared, and a start
       request that powers up at 1 runs MBIST after every core reset, with
       a handshake that the stopped TAP can never close.
     - Serious
     - ``trst_n`` also goes through ``u_tap_reset_core`` on ``core_clk``,
       and the MBIST controller takes the start request as 0 while it is
       high. The interface states that ``trst_n`` is held low when the TAP
       is not used.
     - ``+test=tap_cold +verilator+rand+reset+2``, lines ``power-up
       without a TAP`` (random flop values at power-up, three trials with
       ``tck`` stopped in different TAP states)
     - fixed, run passes
   * - S2
     - The plan assumed twice the bumps that a 50 um pitch gives. Each
       rail had a 50 um lattice of its own, so neighbouring bumps were 35 um
       apart, and both the IR estimate and sign-off were fed at bump sites
       that the chip does not have.
     - Serious
     - One 50 um array in which VDD and VSS alternate like a checkerboard
       (five VDD and four VSS bumps), with the M8 and M9 grid derived
       again for it (see B1).
     - ``make ir``

       IR estimate on the placed design, fed at the checkerboard sites.

       Sign-off ``ir``

       Static drop on the full run, fed at the same source points.
     - fixed, sign-off ``ir`` passed at these sources (0.78%, 210d729)
   * - S3
     - A core reset just after a run ends clears done and the BIST result
       flags within a few core cycles. The TAP's synchronizer has already
       seen done, so it copies the cleared flags and reports a finished run
       with reset values.
     - Serious
     - The fail flags and first failing addresses are kept over a core
       reset and cleared only when a run starts. Done is still reset, so
       the TAP either copies the real result or reads done 0.
     - ``+test=mbist+mbist_reset_done`` with each ``+stuck`` setting, line
       ``rst_n just after an MBIST run`` (16 reset offsets, 0 to 90 core
       cycles after the run)
     - fixed, runs pass
   * - S4
     - A core reset between the beats of an insert leaves the sender
       holding the second beat, which the front end then decodes as a new
       request. If its bits look like a first beat, the next lookup is
       stored as a next hop and gets no result. An MBIST start between the
       beats left the same question open.
     - Serious
     - The second beat has its own opcode (5, INSERT_DATA), and one that
       follows no first beat is discarded. An MBIST start acknowledges the
       half-received insert ABORTED and discards its second beat.
     - ``+test=core_reset+insert_reset``, line ``rst_n between the
       beats, second beat held``; ``+test=r2_stash+stray_second``, line
       ``INSERT_DATA with no first beat``; ``+test=mbist+mbist_between_beats``,
       lines ``MBIST between the beats``
     - fixed, runs pass

Review of the first full pass
-----------------------------

A reading of the landed design after the first two full passes, by working
the constraints and the records through against the specification, found
the faults below. Each has a run or a report that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 25 27 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - ``tdo`` and ``tdo_en`` were constrained with ``-clock_fall``. They
       leave on the falling edge of ``tck`` and the next device takes them
       on the rising edge, so the path was given a full period instead of
       half a period.
     - Serious
     - The 40% budget is set against the rising edge (commit bfd00ee), so
       the slice has half a period less the budget, 2 ns in ``func`` and
       1 ns in ``shift``.
     - Sign-off ``slack``, the ``tdo`` path in ``func`` and ``shift``
       (record *Closure: setup at SS*)
     - fixed
   * - P2
     - The worst ``shift`` setup path (+400 ps at SS on a 10 ns period)
       was not named in any record.
     - Minor
     - It is ``trst_n`` into ``u_tap_reset.u_sync.meta`` under the 0.8 ns
       bound of the reset pins, not a shift path. Named in the record.
     - Sign-off ``slack``, ``shift`` at SS (record *Closure: setup at SS*)
     - fixed
   * - P3
     - With every flop at a random value at power-up
       (``+verilator+rand+reset+2``), the carry check in the insert engine
       can fire at the first or second clock edge. The check was already
       held off while ``rst`` is high, but ``rst`` itself comes from the
       two synchronizer flops, so it can read 0 before ``rst_n`` has
       reached the engine, and the engine state is then random.
     - Minor
     - The check starts at the first reset the engine sees (``reset_seen``,
       set by ``rst`` and read by nothing but the check). A concurrent
       assertion with ``disable iff (rst)`` was not taken. It cannot help,
       since ``rst`` reads 0 when the check fires: in a small Verilator
       model of the synchronizer and the check, both forms fired on 3 of 200
       seeds. Icarus (``make reset-sim``) also rejects concurrent
       assertions.
     - ``+test=tap_cold +verilator+rand+reset+2`` with ``+verilator+seed+1``
       to ``+verilator+seed+60``, stopped after 20 cycles

       The twelve runs of the bench, with their output compared line by line
       against the bench before the change.
     - fixed: fired on 2 of 60 seeds before (seeds 15 and 18), on none
       after; the twelve runs print the same lines as before
   * - P4
     - Detailed routing was let start at -40 ps of setup on the derated
       estimate, a gate with no reason behind it.
     - Minor
     - The gate is -15 ps, derived in ``flow/route.tcl`` from the 13 ps
       that extraction read below the estimate in the second pass and the
       32 ps that the post-route ECO won back on that database.
     - ``flow/route.tcl``, record *Closure: setup at SS*
     - fixed
   * - P5
     - The 96:1 drain read mux of the stash took the whole period at SS
       (-26.8 ps, all 31 setup misses of the second pass). A register on
       its output would make the engine read a stale copy of an entry that
       a write, a flush or a pointer step had just changed.
     - Serious
     - The mux ends in a read register with a freshness flag, and the
       pointer steps only on a fresh register (commit 2c92cde). A drain
       step takes two idle cycles, and no lookup slot is lost. An
       assertion in ``stash`` checks that a fresh register holds the entry
       under the pointer.
     - Every bench run (the assertion). It failed in
       ``+test=r2_stash+stray_second`` on a scratch copy with the write
       guard taken out of the freshness flag.
     - fixed, bench passes unchanged

Mutant survivors
----------------

The mutant check of sign-off (``signoff run --only design,mutants``) on
commit e5dd446 caught 27 of the 30 mutants drawn over all modules and 17
of the 20 in the control logic. The six survivors are answered here: two by
new testbench checks and four by a proof that they change nothing at the
ports in operation. The tool draws again when the text of an
expression changes, and after the drain read register (P5) it drew the same
mutations with the last three numbered 96, 104 and 108 instead of 97, 105
and 110, and the stash one on line 64. The numbers below are those of the
current draw. With the changes below, ``signoff run --only
lock,design,bench,coverage,mutants`` on the working tree of the fourth pass
caught 28 of 30 and 17 of 20, mutant 10 by ``+test=mbist_reset``. With
``+test=placement`` added, ``signoff run signoff/host_lookup.toml -j 3 --only
lock,design,bench,coverage,mutants`` on the commit that added it caught 28
of 30 and 18 of 20, mutant 104 by ``+test=seed_enable+load+placement``, and
every bench run passed. That run left 8, 9, 96 and 108, the four proved
below. The sign-off of release 1.0 (run rel-1.0) gave the same counts and
survivors, and ``make mutant-proofs`` passed (four proofs) in that run.

``make mutant-proofs`` runs the proofs (``scripts/mutant_proof.py``, with
the mutants in ``tests/formal/survivors.json``). Each compares the design
with a copy in which only the mutated instance differs, both with
``scan_en`` and ``test_mode`` at 0 (``tests/formal/host_lookup_operation.sv``),
in a miter proved with SymbiYosys. ABC's signal correspondence merges the
registers that both sides share and PDR proves the rest. Where one register
pair may differ for good, the proof is instead by induction with Z3 on the
invariant that every other register pair agrees and that pair agrees while
its valid bit is set. The macros are boxes: their read data is an input
that both sides share and their pins are compared like the ports, so the
proof holds for any macro contents. Where a cut is named, the instances outside it are boxes in the
same way, so the proof holds for any behaviour of the rest of the design.
Every register starts at zero, ``core_clk`` toggles at every step, and every
other input, ``rst`` and ``tck`` included, is free. A lemma that a proof
assumes is proved first on the design alone, by induction with Z3. The four
proofs take about 5.5 minutes with four threads.

.. list-table::
   :header-rows: 1
   :widths: 6 26 34 22 12

   * - Mutant
     - Change
     - Answer
     - Covered by
     - Status
   * - 8
     - Bit 27 of the reset value of ``key_copy`` in ``g_bank[7]`` set
       (``rtl/bucket_bank.sv`` line 49).
     - Cannot change anything at the ports. The way compare loads only in
       the cycle after the key copy was loaded, and a reset clears the
       stage flags that time it, so the reset value is never compared.
       With ``scan_en`` at 1 every clock gate is open and the value would
       reach ``res_data`` while ``res_valid`` is 0, which is outside
       operation.
     - ``make mutant-proofs``, ``bank7_key_copy_reset``, cut
       ``g_bank[7].u_bank`` and ``u_merge``
     - proved equivalent
   * - 9
     - Bit 6 of the reset value of ``s1_tag`` set (``rtl/hash_unit.sv``
       line 84).
     - Cannot change anything at the ports. The S2 tag loads only behind an
       S1 lookup or acknowledgement flag, which is set at the same edge that
       loads ``s1_tag``. As for mutant 8, ``scan_en`` at 1 would show it in
       ``res_data`` while ``res_valid`` is 0.
     - ``make mutant-proofs``, ``s1_tag_reset``, whole design
     - proved equivalent
   * - 10
     - The write enable of macro 2 stuck at 1 while MBIST owns the macro
       bus (``rtl/port_arbiter.sv`` line 30), so every March read of that
       macro is also a write.
     - Each such read writes back the word that it expects, and the macro
       returns the old word in a write cycle, so the status and every later
       read stay as they were. A new check counts the writes of each macro
       model during a run on an idle slice: March C- writes every word five
       times (1,280 writes per macro), and its reads must be read cycles,
       since a write there would also overwrite the cell under test.
     - ``+test=mbist_reset``, line ``start while pending`` (first run);
       ``+test=mbist+mbist_reset_done`` with each ``+stuck``, line ``MBIST
       stuck cell``
     - check added, runs pass; the mutant run fails on it (macro 2
       written 2,560 times)
   * - 96
     - ``rst || flush`` stuck at 0 for ``key_q`` of stash entry 24
       (``rtl/stash.sv`` line 64), so that key is not cleared.
     - Cannot change anything at the ports. The entry's valid bit is still
       cleared, the search qualifies every key with its valid bit, and the
       engine takes the drain key only when the entry under the one-hot
       read pointer is valid (through the drain read register since P5).
       The proof is by induction over four steps, on the lemma that the
       read pointer has at most one bit set. Since P5 the drain read
       register's key is masked by its valid copy in the same way as the
       entry's key (first run without it: no verdict, induction failed).
       It passes in 159 s.
     - ``make mutant-proofs``, ``stash24_key_clear``, cut ``u_stash`` and
       ``u_engine``
     - proved equivalent
   * - 104
     - ``state == PROBE`` inverted for ``first_table``
       (``rtl/insert_engine.sv`` line 505), so the table that a cuckoo
       insert displaces into first is drawn at another time.
     - The register then loads at write and acknowledgement slots. Such a
       slot sees the LFSR value that the next probe sees, except after a
       drain probe that finds no room, so only an insert that displaces
       right after such a probe gets another first table. The interface
       now specifies the free way, the victims and the LFSR (Hashing and
       placement), and the model follows it. The new test sends 2,176
       random keys back to back from reset with one pause, in which the
       drain examines its single stash entry once, before an insert whose
       first table that step changes. It checks the status of every insert
       and, from the acknowledgement times, its number of moves. A copy of
       the RTL with the mutation fails at insert 2,096 (INSERTED where the
       model gives TABLE_FULL), and one with the whole condition inverted
       fails at insert 2,093.
     - ``+test=seed_enable+load+placement``, line ``victim choice``
     - check added, runs pass; caught in the run that added it and in run rel-1.0
   * - 108
     - Bit 4 of the reset value of ``slot_gap`` inverted, 15 instead of 31
       (``rtl/insert_engine.sv`` line 153).
     - Cannot change anything at the ports. The count only matters when the
       engine asks for a slot, and after a reset the engine stays idle
       through the post-reset clear (256 cycles with ``req_ready`` low and
       the queue and stash empty), while the count reaches 31 within 16
       cycles. With the usual signal correspondence, PDR did not finish
       within the 10 to 35 minutes that it was given. With induction over 40 steps (20 cycles) in the signal
       correspondence, the proof closes at once.
     - ``make mutant-proofs``, ``slot_gap_reset``, cut ``u_engine``,
       ``u_frontend`` and ``u_mbist``
     - proved equivalent

Review of the plan for release 1.1
----------------------------------

The plan for release 1.1, a recovery of clock-network power that keeps every
result of release 1.0, was read against those results. The five faults below
are each covered by a table or run of the record *Power recovery*.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 25 27 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - K1
     - A clock gate moved up the tree gets its clock earlier by the delay
       of the buffers that it then drives, and that much comes off its
       gating check. The stash gates' enable is a stash-wide broadcast
       whose setup is already tight (+14.5 ps at SS in release 1.0).
     - Serious
     - A gate moves up only as far as its own gating-check slack at SS in
       ``func`` and ``mbist`` allows on extraction. No gate was moved in
       the trees tried so far.
     - Worst gating-check slack in the trade table of each tried tree
       (record *Power recovery*). No gate was moved in the committed tree.
       On sign-off's SS extraction the worst clock-gate enable keeps
       82.2 ps in run rel-1.1-trim against 61.3 ps in release 1.0 (the
       record's own timing, ``func`` and ``mbist``). Release run rel-1.1
       built the same database (record *Release 1.1*).
     - closed by release 1.1 (run rel-1.1)
   * - K2
     - Sign-off's power averages the whole workload run, of which the
       full-rate part is about a fifth. Gating tuned on that activity can
       lower the figure without lowering full-rate power, and the static
       drop is judged on the full-rate workload.
     - Serious
     - The power check and the drop use the throughput window of
       ``test=workload`` (10,477.6 to 13,037.6 ns), which ``make
       power-window`` holds to the bench. Release 1.0 reads 20.193 mW
       outside the macros there against 10.618 mW over the whole run, and
       the goal is 17.16 mW. Clock-gate enables come from load conditions
       in the RTL.
     - Record *Power window* (runs rel-1.0-window, rel-1.0-whole,
       rel-1.0-load). Routed trial t5 reads 16.266 mW in the window and
       6.618 mW on ``test=load`` against 8.386 mW for 1.0 (record *Power
       recovery*, runs t5-signoff and t5-load). Run rel-1.1-trim reads
       16.487 mW in the window, 8.604 mW over the whole run and 6.787 mW on
       ``test=load``, with 1.001% of static drop in the window against
       1.008% for 1.0. Release run rel-1.1 and its study runs rel-1.1-whole
       and rel-1.1-load read the same (record *Release 1.1*).
     - closed by release 1.1 (run rel-1.1)
   * - K3
     - The parent balances its port flops to the slice's mean register
       latency. A tree of other cells moves that mean while the slice's own
       sign-off still passes.
     - Serious
     - The mean of ``core_clk`` in ``func`` and ``shift`` and of ``tck``
       stays within 5 ps of release 1.0's at SS, TT and FF. The tree is
       padded at the clock pin towards release 1.0's mean, and the ECO's
       slew session trims both means on the routed database's own
       extraction (``flow/eco_latency.tcl``). ``make latency-match`` fails
       when a mean of sign-off's report is more than 5 ps off.
     - Trade table (mean at SS and FF at the clock-tree stage) and the
       release's ``clock_arrival_*`` figures. Routed trial t5, with every
       branch sized, missed by 0.6 ps at FF and by up to 18.7 ps on ``tck``,
       whose mean rides on the route of the TAP clock mux's output. Run
       rel-1.1-candidate read ``core_clk`` -4.1 ps at SS and -6.7 ps at FF
       and ``tck`` -16.0 ps at SS once routed; its trims chose +2.93 and
       -2.49 ps, and -1.64 and +1.67 ps (record *Power recovery*).
       ``make latency-match`` fails on t5's report (9 of 15 figures). In run
       rel-1.1-trim every mean is inside 5 ps; the closest is ``core_clk``
       at SS, +4.0 ps. Release run rel-1.1 read the same, and its ``make
       latency-match`` passed.
     - closed by release 1.1 (run rel-1.1)
   * - K4
     - Smaller leaves meet the 60 ps clock-pin slew limit first (58.35 ps
       at TT in release 1.0), and a tree of other cells below the SRAM
       branch changes the macro lead between SS and FF.
     - Serious
     - The tree is sized to a slew target at SS and keeps the leaf-net
       split. Slew and macro lead are read on routed extraction.
     - Trade table (clock-pin slew, macro lead at SS and FF). Routed trial
       t5 read 52.41 ps of clock-pin slew at TT against 58.35 ps for 1.0.
       Runs rel-1.1-trim and rel-1.1 (release 1.1): 55.81 ps at TT, SRAM
       lead 52.5 to 61.5 ps at SS and 39.7 to 45.8 ps at FF (1.0: 49.5 to
       59.7 and 40.2 to 45.2 ps).
     - closed by release 1.1 (run rel-1.1)
   * - K5
     - The worst hold path of release 1.0 (``scan_in[2]`` to
       ``u_frontend.back_word[48]`` SI at FF in ``shift``) read +8.2 ps in
       the ECO and +0.126 ps at sign-off, and it ends on a gated branch.
     - Serious
     - The ECO sessions read the parasitics before the SDC, so that the
       port budgets count from the register that sign-off picks, and hold
       is taken to 4 ps. Aim: +3 ps of hold at SS and FF in every mode.
     - Record *Hold correlation*: on copies of release 1.0's database the
       fixed ECO gave sign-off hold +3.96 ps at FF in ``shift``, +4.83 ps
       in ``func`` and ``mbist`` and +9.71 ps at SS (runs hold-corr-eco and
       hold-corr-full). The clock-tree and global-route stages read the SDC
       after their parasitics too (commit of the power-sized tree). Run
       rel-1.1-trim and release run rel-1.1: hold +5.90 ps at FF in
       ``shift``, +7.09 ps in ``func``, +17.6 ps at SS.
     - closed by release 1.1 (run rel-1.1)

Review of the plan for release 1.2
----------------------------------

The plan for release 1.2 puts a spare-cell fabric into the base layers, so
that a functional fix found after tape-out can be made in the metal layers
alone, and takes back setup margin at SS. It was read against release 1.1's
results, the kit and the flow before the fabric was built. The five faults
below were fixed in the plan. Each row names the check or run that covers
it. The trial runs fab-t1 to fab-t3 and the first release run, rel-1.2-a,
which stopped at global route, are in the record *Spare fabric*. The release
run will have a record of its own.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 25 27 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - The setup floor leaves no room for a fix where it lands. On the worst
       path (``u_stash.read_select[73]`` to ``u_stash.read_key[16]``) a
       spare ``NAND2xp33`` driving 15 um of M2, about 3.1 fF, costs about
       60 ps at SS, and merely hooking a spare input onto a net costs 30 to
       47 ps, against +5.0 ps of setup in release 1.1.
     - Serious
     - The +10 ps that release 1.2 aims for at SS stays as margin and is not
       spent on fixes. The control regions (engine, decode, result, TAP) get
       a dense fabric of x1 gates within 5 um of every control register, and
       every control endpoint keeps one spare stage of setup slack at SS.
       The specification derives both (Spare cells).
     - ``make spare-cells`` on the final database: dense reach per region
       and the list of control endpoints with less than one spare stage of
       slack, which must be empty. Record *Spare fabric*:
       in run fab-t1 sign-off read +14.9 ps of setup at SS in ``func``
       and ``mbist``, and ``make spare-cells`` on the final database with
       sign-off's SS parasitics listed no control endpoint (worst 58.0 ps,
       in the result stage). In release run rel-1.2-e sign-off read
       +15.6 ps at SS in ``func`` and ``mbist``, and ``make spare-cells``
       listed no control endpoint (worst 79.5 ps in the decode, against one
       spare stage of 54.0 ps)
     - shown in release 1.2 (run rel-1.2-e)
   * - E2
     - With every spare flop on ``core_clk``, a fix in the TAP that needs a
       register would make an unsynchronized crossing from ``core_clk`` to
       ``tck``.
     - Serious
     - Two spare groups on the TAP's branch after the TAP clock mux
       (``tap_clk``), placed beside the TAP's control registers and
       stitched right behind the TAP's branch, so that a TAP fix makes no
       crossing.
     - The chain report of the stitch stage (the TAP groups behind the TAP's
       branch), ``make chain-lengths`` and ``make scan-sim``.
       ``make spare-cells`` (reach of the tap region, TAP group flops behind
       their gates). Record *Spare fabric*:
       in run fab-t1 the stitch stage read ``spare branches behind tap_clk: g_spare_tap[0] ... g_spare_tap[1]``, and the TAP groups sit beside the TAP's registers at (30.9, 7.6) um. Run
       rel-1.2-e's stitch read the same two branches, and ``make
       spare-cells`` put every TAP control register within 3.19 um of spare
       gates
     - shown in release 1.2 (run rel-1.2-e)
   * - E3
     - The kit has no MUX2, so a hold mux had no spare to go in. And one
       spare clock gate per region would couple every fix that uses a flop
       of that region to the same enable.
     - Minor
     - ``AO22x1`` serves as the mux. Every group has a gate of its own and
       two flops behind it. Four worked fixes (a result bit, an engine
       next-state term, a front-end decode and a changed load enable) show
       that the mix suffices.
     - The specification (Spare cells, Worked fixes). ``make spare-cells``
       (every group complete).
     - fixes worked against the RTL and its synthesized netlist; in run
       rel-1.2-e ``make spare-cells`` passed and ``make spare-fixes``
       applied and timed all four fixes on the routed database
   * - E4
     - The plan counted 90 to 120 groups, while the general reach of 15 um
       needs about 70.
     - Minor
     - The count follows from the reach. A lattice of pitch 15 um with a
       point where i + j is even gives 53 places in the rows, 12 more fill
       the rows beside the macros and edges (65 core groups), and the TAP
       has 2. The utilization after the scan swap stays within
       52 +- 2%.
     - The specification (Spare cells, Reach and count, and Area and
       utilization). The placement log of the run (spots on the lattice and
       in all), ``make spare-cells`` (general reach) and ``make
       check-floorplan``. Record *Spare fabric*:
       run fab-t1 placed ``65 spots (53 on the lattice)``, with a worst general reach of 14.31 um on the clock-tree database, and 52.5% after the scan swap.
       Run rel-1.2-e placed the same 65 spots, with a worst general reach
       of 14.28 um on the final database, and 52.3% after the scan swap
     - shown in release 1.2 (run rel-1.2-e)
   * - E5
     - Spare flops with SI and SE tied break the chains and fail CI's
       floorplan check, which wants every scan flop's SE on ``scan_en``. And
       spares that come in as ``DFFHQNx1`` are made again by the scan swap,
       which loses their FIXED status.
     - Minor
     - The spare flops have SE on ``scan_en`` and SI as every other flop
       after the swap, tied low until the chains are stitched. They are
       placed as ``SDFHx1`` and fixed, and no stage after placement remakes
       or moves them.
     - CI's floorplan check (``make check-floorplan`` on
       ``5_scan_swap.odb``), ``make chain-lengths`` and ``make scan-sim``.
       ``make spare-cells`` (every spare flop on a chain behind its gate,
       reach on the final database). Record *Spare fabric*:
       in run fab-t1 ``FLOORPLAN CHECK PASS`` on ``5_scan_swap.odb`` (8,974 scan flops) and 16 chains of 560 or 561 flops with 235 lockup latches after stitching. In run rel-1.2-e the same
       checks passed with the same counts, and ``make spare-cells`` found
       every spare cell FIXED on the final database
     - shown in release 1.2 (run rel-1.2-e)

Review of the spare root gate
-----------------------------

The core groups' root gate and the spare tree that the clock-tree stage
builds below it changed the plan's clocking of the spare flops (record
*Spare fabric*, Spare tree). The change was reviewed by reading, and a fix
was applied in memory to trial fab-t3's clock-tree database with the
project's constraints (placement estimates, SS and FF, no routing).

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 25 27 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - The fix procedure opened the root gate, and in worked fix (d) a
       group gate, by tying ENA to the tie-high cell. OpenSTA passes no
       clock through an ``ICGx1`` whose ENA is constant or whose SE is held
       at 1. With worked fix (a) applied that way, none of the 130 core
       spare flops was clocked in shift and the new flop not in func, so
       ``res_data[29]`` had no timed path and 130 endpoints were
       unconstrained.
     - Serious
     - A fix opens a gate with wires: the spare tree's driver moves to the
       root gate's clock net, and a flop that must take every edge moves its
       clock pin to its gate's clock net. Applied that way, all 130 flops
       were clocked in shift and the fix's flops in func. The specification
       says so (Spare cells, Making a fix in metal, and worked fixes (a) and
       (d)).
     - ``make spare-fixes`` applies the four worked fixes to the final
       database in memory and times them at SS in func and shift. On trial
       fab-t6's clock-tree database (placement estimate) the 17 flops of
       the fixes were clocked in both modes, no endpoint became
       unconstrained, the latest insertion delay at them was 278.7 ps and
       every new path met setup and hold. A copy with the root gate's
       clock pin open failed it. Fixes (b) and (d) did not match the
       netlist as first written and were corrected in the specification.
     - closed on the clock-tree estimate; the final database's figure
       waits for a full run
   * - S2
     - ``scripts/power_classes.py`` counted the spare tree's buffers as the
       design's clock buffers, so after a fix that opens the root gate the
       tree's power would show in the wrong class.
     - Minor
     - The spare tree's buffers (``spare_clock_*``) count as spare cells.
     - The power table of the release record.
     - fixed
