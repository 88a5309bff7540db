Host-table lookup slice: interface
==================================

``host_lookup`` takes one 64-bit request word per cycle from the parser and
gives one 32-bit result word per lookup to the action stage. Lookups go
through a fixed five-stage pipeline. Configuration requests (insert, delete,
seed and table-enable writes) are queued for the insert engine, which works
in pipeline slots that it borrows from the request stream, and each one is
answered by an acknowledgement word on the same result port.

All request and result ports are synchronous to the rising edge of
``core_clk``. The TAP pins are synchronous to ``tck``.

Ports
-----

=============  ====  =====  =====================================================
Port           Dir   Width  Function
=============  ====  =====  =====================================================
``core_clk``   in    1      Core clock, 1.25 GHz in operation, 100 MHz in scan
                            shift
``rst_n``      in    1      Core reset, active low, asynchronous to every clock
``req_valid``  in    1      A request word is offered
``req_data``   in    64     Request word
``req_ready``  out   1      The slice takes the offered word at this edge;
                            driven from a flop
``res_valid``  out   1      A result word is on ``res_data`` for this cycle
                            only; there is no backpressure
``res_data``   out   32     Result word, valid while ``res_valid`` is 1
``tck``        in    1      TAP clock, at most 50 MHz, asynchronous to
                            ``core_clk``
``tms``        in    1      TAP mode select, sampled on the rising edge of
                            ``tck``
``tdi``        in    1      TAP data in, sampled on the rising edge of ``tck``
``tdo``        out   1      TAP data out, changes on the falling edge of
                            ``tck``; 0 while ``trst_n`` is low
``tdo_en``     out   1      1 while ``tdo`` carries data (Shift-IR, Shift-DR);
                            changes on the falling edge of ``tck``, and goes
                            to 0 when ``trst_n`` falls, without a clock
``trst_n``     in    1      TAP reset, active low, asynchronous
``test_mode``  in    1      0 in operation; 1 for scan, when the TAP is clocked
                            from ``core_clk``
``scan_en``    in    1      Scan shift enable, 0 in operation
``scan_in``    in    16     Scan chain inputs
``scan_out``   out   16     Scan chain outputs
=============  ====  =====  =====================================================

A word is transferred on a rising edge of ``core_clk`` at which ``req_valid``
and ``req_ready`` are both 1. The sender may change ``req_valid`` and
``req_data`` at any time; the slice samples them only at a transfer.
``req_ready`` is never a function of ``req_valid`` in the same cycle.

Request words
-------------

The opcode is in bits 63 to 60. Reserved bits are ignored.

======  ============  ======================================================
Code    Request       Fields
======  ============  ======================================================
0       LOOKUP        tag [51:44], VRF [43:32], address [31:0]
1       INSERT        first beat: tag [51:44], VRF [43:32], address [31:0];
                      second beat: next hop [15:0]
2       DELETE        tag [51:44], VRF [43:32], address [31:0]
3       SET_SEED      tag [51:44], seed 1 [31:16], seed 0 [15:0]
4       SET_ENABLE    tag [51:44], table 1 enable [1], table 0 enable [0]
5       INSERT_DATA   second beat of an insert: next hop [15:0]
6-15    (reserved)    tag [51:44]
======  ============  ======================================================

The key of an entry is the 44-bit value {VRF, address}, that is request bits
43 to 0. An insert is two beats, INSERT and then INSERT_DATA. The word
transferred after an insert's first beat is always its second beat, whatever
its opcode field holds, and only its bits 15 to 0 are read. The sender must
give it opcode 5. The second beat gives no result word of its own.

An INSERT_DATA word that does not follow a first beat is discarded. It gives
no result word and no acknowledgement, and nothing changes. This keeps the
stream in step when a core reset cuts an insert between its beats: the
sender still holds the second beat, and it is discarded when ``req_ready``
rises after the clear.

Result words
------------

A lookup result has bit 31 at 0.

=======  ================================================
Bits     Lookup result
=======  ================================================
31       0
30       hit
29:24    0
23:8     next hop of the matching entry, 0 on a miss
7:0      tag of the lookup
=======  ================================================

Every configuration request, reserved codes included, gives exactly one
acknowledgement, with bit 31 at 1. An insert is acknowledged once, for both
beats.

=======  ================================================
Bits     Acknowledgement
=======  ================================================
31       1
30:28    0
27:24    opcode of the request
23:20    status
19:8     0
7:0      tag of the request
=======  ================================================

======  ==============  ===================================================
Status  Name            Meaning
======  ==============  ===================================================
0       DONE            SET_SEED or SET_ENABLE applied
1       INSERTED        INSERT of a new key; the entry is stored
2       UPDATED         INSERT of a key that is present; its next hop is
                        replaced and nothing else changes
3       DELETED         DELETE of a present key; the entry is removed
4       NOT_FOUND       DELETE of a missing key; nothing changes
5       TABLE_FULL      INSERT refused; nothing changes
6       NOT_EMPTY       SET_SEED or SET_ENABLE refused because the slice holds
                        an entry; nothing changes
7       ABORTED         the request was still queued when an MBIST run
                        started; nothing changes
8       BAD_OPCODE      reserved opcode; nothing changes
======  ==============  ===================================================

Hashing and placement
---------------------

Table *t* (0 or 1) is indexed by an 8-bit hash of the key. With seed *s* of
that table, the hashed value is

``x = key ^ {s[11:0], s[15:0], s[15:0]}``

and bit *b* of the bucket index is the parity of ``x & M[t][b]``, with these
44-bit rows:

===  ===================  ===================
b    M[0][b]              M[1][b]
===  ===================  ===================
0    ``0xf5d1d50750f``    ``0x00f2b72e3bb``
1    ``0xdb36486a929``    ``0xdde8fe14ee0``
2    ``0xc22fc34e72c``    ``0x3480000f66a``
3    ``0x9a17e635bf8``    ``0xdea1521ab2a``
4    ``0x469842ac221``    ``0x3b1f99a4911``
5    ``0x50107de3d91``    ``0xfa7b8c41c42``
6    ``0xae4dbb032dd``    ``0x4e4b2f6f30e``
7    ``0x849bdd89f1e``    ``0x4dbe76a23d6``
===  ===================  ===================

Both seeds reset to 0 and both tables reset to enabled.

Note that the hash is linear in the key, so a seed only renames the buckets
of a table. Keys that share both buckets at one seed share them at every
seed, and a seed change cannot break up such a set; the stash absorbs it.

Way *w* of table *t* is held in macro 4\ *t* + *w*, and bucket *b* of a table
is word *b* of each of its four macros, which is the address that MBIST
reports.

Each table has four ways, so a key has eight candidate places, four in bucket
``h0(key)`` of table 0 and four in bucket ``h1(key)`` of table 1. An entry is
held in exactly one place: one way of one of its two buckets, the stash
(``STASH_ENTRIES`` entries, 96 as built), or, for the few cycles of a move,
the engine's carry register.

An insert of a new key is stored in the lowest free way of its bucket in
table 0, or else in the lowest free way of its bucket in table 1, counting
enabled tables only. Otherwise, if the stash has a free entry, the engine
displaces entries between the two tables. A move writes an entry over the
victim of one table, the new key in the first move. Each victim is then
placed in the lowest free way of its bucket in the other table, or written
over the victim there in the next move. A victim of the 16th move whose other
bucket is full goes into the lowest free stash entry. With a full stash the insert is refused with
TABLE_FULL. With only one table enabled an insert with a full bucket goes
straight to the stash, and with none enabled every new key goes to the stash.
A disabled table receives no new entries. Because enables change only while
the slice is empty, a disabled table never holds an entry.

The victims are drawn from an 8-bit LFSR, which a core reset sets to
``0x01``. It steps once at every probe, that is at each insert and delete
that is not ABORTED, each move and each drain step, including those that
change nothing, and at no other time. A step shifts the value up by one bit and sets bit 0 to the
XOR of bits 7, 5, 4 and 3. The value before the step gives the probe its
victim way in table 0 (bits 1:0) and in table 1 (bits 3:2), and bit 4 gives
the table of an insert's first move. For example, the first probe after reset
sees ``0x01``: victim way 1 in table 0, way 0 in table 1, first move into
table 0.

The place of every entry, and so the status and the number of moves of every
insert, therefore follow from the requests since the last core reset and from
the drain steps between them. The drain runs only while the configuration
queue is empty, so when requests are sent back to back and the queue never
empties while the stash holds an entry, the requests alone decide.

When the configuration queue is empty and the stash holds entries, the
engine drains the stash in the background. A drain step takes one stash entry
and, if one of its buckets in an enabled table has a free way, copies the
entry there, choosing the way as for an insert, and then removes it from the
stash. A drain step makes no
displacement and gives no result word.

Ordering and visibility
-----------------------

Lookup results leave in the order in which the lookups were accepted.
Acknowledgements leave in the order in which their requests were accepted. A
lookup accepted after a configuration request can leave before that
request's acknowledgement, because the engine works between lookups.

Visibility is defined in result order, the only order the action stage sees:

* A change made by a configuration request is seen by every lookup whose
  result leaves after the request's acknowledgement.
* A lookup of the request's own key whose result leaves before the
  acknowledgement can return either the old or the new state.
* A key that is not the subject of a pending request always hits with its
  current next hop, including while the engine moves it between ways, the
  carry register and the stash.

Where requests meet on one key or resource the outcome is as follows.

=================================  =====================================================
Case                               Outcome
=================================  =====================================================
Lookup against an insert, delete   Decided by result order, as above.
or update of the same key
INSERT of a present key            UPDATED; the next hop is replaced in place.
DELETE of a missing key            NOT_FOUND; nothing changes.
Two requests on one key            Executed in acceptance order; the second sees the
                                   first's effect.
Full stash                         An insert of a new key whose two buckets are full is
                                   refused with TABLE_FULL, even if displacement might
                                   have found room. An insert with a free way still
                                   succeeds.
Full tables and stash              TABLE_FULL; UPDATED and DELETE still work.
SET_SEED or SET_ENABLE while an    NOT_EMPTY; seeds and enables keep their values and
entry exists                       every entry still hits.
SET_SEED or SET_ENABLE queued      Executed in queue order: they see the tables as the
behind an insert or delete         earlier requests left them.
Full configuration queue           A configuration word at the head of the stream waits
                                   and ``req_ready`` stays low; lookups behind it wait
                                   too. While the stream is held this way the engine
                                   takes every slot.
MBIST run started during traffic   See "MBIST from the port's view" below.
Core reset during a two-beat       The half-received insert is dropped with no result
insert                             word. The second beat, offered again after the
                                   clear, is discarded as an INSERT_DATA word without a
                                   first beat, and the word after it is a new request.
MBIST run started during a         The insert is acknowledged ABORTED with its first
two-beat insert                    beat's tag when the run starts. Its second beat,
                                   transferred after the run, is discarded with no
                                   result word. Nothing is stored.
=================================  =====================================================

The configuration queue holds four requests besides the one that the engine
executes. One more configuration word can wait at the head of the stream, and
an MBIST start acknowledges it ABORTED with the queued ones. An insert takes
one queue place once both its beats are in.

Throughput and latency
----------------------

A lookup accepted at edge *n* with no slot taken by the engine has its result
on ``res_*`` after edge *n* + 4, so the receiver samples it at edge *n* + 5.
This is the latency that the testbench reports, and it is 5 cycles when no
engine slot intervenes. It is never more than 8.

The engine takes a slot when it needs one by holding a lookup at the head of
the stream for one cycle. While a lookup waits, the engine takes at most one
slot in any 32 consecutive cycles, so lookups keep at least 31/32 of the
slots (96.9 lookups per 100 cycles, 1.21 G lookups/s at 0.8 ns). While no
lookup waits at the head (the stream is idle, or held by a configuration word
in front of a full queue) the engine takes every slot. Queued configuration
work goes before a new drain step.

While the engine takes every slot and its queue does not run empty, the
acknowledgements of two inserts in a row are 7 cycles apart, plus 6 cycles
for each move of the second.

A burst of DELETE requests, each followed by four lookups, with the drain
active, keeps at least 30 lookups per 100 cycles, and ``req_ready`` is never
low for more than 16 consecutive cycles during it.

Reset
-----

``rst_n`` and ``trst_n`` are each synchronized by two flops into their own
clock domain and then act as synchronous resets. ``trst_n`` is also
synchronized into ``core_clk``, and while it is low the core ignores the
TAP's start request. ``core_clk`` must run while either reset is low.

In operation without a TAP, ``trst_n`` is held low and ``tck`` may be
stopped. The TAP's flops can then hold any value, a start request included,
but the core ignores them: after ``rst_n`` the post-reset clear runs,
``req_ready`` rises and no MBIST run follows. ``tdo`` and ``tdo_en`` stay 0. To use the TAP, ``tck`` must
run for the last 4 of its cycles before ``trst_n`` rises, so that the TAP is
reset before the core listens to it again. The TAP follows ``tms`` from the
third or fourth rising edge of ``tck`` after ``trst_n`` rises, so ``tms`` must
be 1 at the first three.

======================  ===================================================
Reset                   Effect
======================  ===================================================
``rst_n`` alone         Discards every request in flight and queued, with no
                        result word; clears the stash, the carry register,
                        seeds (to 0) and enables (to 1). After it ends, the
                        MBIST controller writes zero to every word of all
                        eight macros (256 cycles) and ``req_ready`` stays
                        low until that clear is done. An MBIST run in
                        progress is aborted, and the core's MBIST status
                        reads not done. The per-macro fail flags and first
                        failing addresses keep the last run's result. The
                        TAP is not affected.
``trst_n`` alone        Puts the TAP in Test-Logic-Reset with BYPASS
                        selected, withdraws a pending start request and
                        clears the TAP's copy of the status. A run in
                        progress completes and sets done, but no new run
                        starts while ``trst_n`` is low.
both                    Both of the above. The start request is withdrawn,
                        so no MBIST run follows the post-reset clear.
======================  ===================================================

Minimum lengths: ``rst_n`` low for at least 4 cycles of ``core_clk``, and
``trst_n`` low for at least 4 cycles of ``tck``. That covers the two
synchronizer flops and one cycle of synchronous reset, which clears every
pipeline valid bit and the core side of the MBIST handshake.

Until the synchronized reset acts, at the first three rising edges of
``core_clk`` after ``rst_n`` falls (four if the pin falls close to an edge),
``req_ready`` can still be 1 and result words of earlier requests can still
leave. Those results are correct, and every word transferred after the fall
is discarded with no result word. No result word
leaves between reset and the first accepted request. The first word offered
when ``req_ready`` rises after the clear is taken in that cycle.

MBIST from the port's view
--------------------------

A run is started from the TAP. When it starts, ``req_ready`` goes low, the
lookups already accepted complete with normal results, the request that the
engine is executing completes with its normal acknowledgement, and every
request still in the configuration queue is acknowledged ABORTED. March C-
then runs on all eight macros at once. When it ends every word is zero, the
stash and carry register are empty, so every lookup misses, and
``req_ready`` rises again. Seeds and enables keep their values.

A start request that is pending when ``rst_n`` acts runs exactly once after
the post-reset clear, and ``req_ready`` stays low until that run has ended. A core reset during a run aborts it, and the run is
not repeated.

TAP
---

The TAP follows the IEEE 1149.1 state machine, with a 4-bit instruction
register. Capture-IR loads ``0001``. Test-Logic-Reset selects BYPASS.

===========  ============  ======  =========================================
Instruction  Code          Length  Data register
===========  ============  ======  =========================================
MBIST_CTRL   ``1000``      1       start request
MBIST_STAT   ``1001``      73      MBIST status
BYPASS       ``1111`` and  1       bypass flop, captures 0
             every other
             code
===========  ============  ======  =========================================

Registers shift least significant bit first, from ``tdi`` towards ``tdo``.

MBIST_CTRL captures the current start request. At Update-DR a shifted 1
raises the start request, provided that no request is pending and the
synchronized acknowledgement from the core is low; otherwise it is ignored.
A finished run's done bit does not block a new request. A shifted 0
does nothing. The request drops by itself once the TAP sees the core's
synchronized acknowledgement, which the core gives when the run has ended.

MBIST_STAT is read only:

=========  =========================================================
Bits       Field
=========  =========================================================
0          done: the last run started has completed; 0 during a run,
           after a core reset and before the first run
8:1        fail flags, bit 1 + *i* for macro *i*; 1 means failed
72:9       first failing address, bits 16 + 8\ *i* to 9 + 8\ *i* for
           macro *i*; 0 for a macro that passed
=========  =========================================================

The fail flags and addresses are the TAP's copy, loaded when the TAP first
sees the synchronized done of a run. In the core they are cleared when a run
starts and kept across a core reset, so a copy loaded just before or after a
core reset still holds the real result. A core reset that falls within two
``tck`` cycles of done can keep the TAP from seeing done at all, and
MBIST_STAT then reads done 0 until the next run. Before the first run after
power-up the core's fail flags and addresses have no defined value, and done
is 0. After a TAP reset they read 0 until
done is seen again. If the core's done is still set when the TAP reset
ends, the copy is loaded again within three ``tck`` cycles. Macro *i* is way *i* mod 4 of table *i* / 4.

The first failing address of a macro is the address of its first read, in
March C- order, that did not return the expected word.

Test mode
---------

With ``test_mode`` at 1 the TAP is clocked from ``core_clk``. With
``scan_en`` at 1 every clock gate is open and the macros' chip enables are
held off. ``scan_in[i]`` to ``scan_out[i]`` form chain *i*. In operation
``test_mode`` and ``scan_en`` must be 0.
