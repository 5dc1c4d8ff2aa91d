Tegmine-TL1 specification
=========================

Tegmine-TL1 is the texture L1 cache of the GPU. It is a read-only 16 KB
cache of 64 sets and 4 ways with 64-byte lines, and it answers one read per
cycle with 32 bytes, in request order. For ASIL-D the block holds two
identical copies of the cache, main and checker, in delayed lockstep. The
checker sees every input two cycles late, and a comparator holds its outputs
against the main copy's outputs, delayed by the same two cycles. The block
is implemented flat in ASAP7 at 1.0 GHz. Synthesis gives it 52,936 cells,
the 16 SRAM macros included (the release 1.0 build).

What is seen at the ports and registers is specified in the Tegmine-TL1
interface and is not repeated here. This document describes how the block
is built and derives its main sizes and margins. A measured figure names the
run it comes from. Figures called estimates come from the ASAP7 Liberty
files and the platform's RC values, and every figure that rests on the
typical-only SRAM models is an estimate too.

============================ ==========================================================
Item                         Name
============================ ==========================================================
Top module and level         ``tegmine_tl1``, one flat level
Copies                       ``u_main`` and ``u_checker``, module ``tl1_copy``, pin ``is_checker`` tied 0 and 1
Lockstep logic               ``u_lockstep`` (delay stages, comparator, comparator injection),
                             ``u_safety`` (fault reporter), ``u_reset`` (reset synchronizer)
Wrappers                     ``tl1_sram_256x128``, ``tl1_sram_256x32``, ``tl1_rf_64x64``,
                             ``tl1_clock_gate``, ``tl1_sync``
Clock and modes              ``clk``, in modes ``func`` (1.0 ns) and ``scan_shift`` (10.0 ns)
Parameter                    ``MISS_ENTRIES`` = 22 (allowed 8 to 24), with
                             ``QUEUE_DEPTH`` = 2 * ``MISS_ENTRIES``
============================ ==========================================================

Operation
---------

The texture address and filter unit on the north edge sends reads,
configuration writes and status reads, and each request gets one response
in request order. A read that hits is answered seven cycles after its
request transfer. A read that misses allocates a miss entry and sends a miss
request to the L2 fabric stop on the south edge. The L2 returns the line as
two 32-byte fill beats, in any order and in any cycle, and the read is
answered once its half of the line is written. Reads behind a miss wait in
an order queue, which is how hits behind misses still return in request
order. Corrected and uncorrectable errors and lockstep mismatches are
reported to the safety island on the east edge.

One copy
--------

==================== ====================================================================
Unit                 Contents
==================== ====================================================================
``tl1_intake``       port register, request window of eight requests, type decode,
                     configuration and status registers, error event queue
``tl1_tag_lookup``   two ``tl1_rf_64x64``, the tag pipeline used by requests,
                     completions, invalidations and tag scrubs, SEC-DED correction of all
                     four ways, 4-way compare, victim choice, pseudo-LRU state (3 bits a
                     set, in flops)
``tl1_miss_tracker`` ``MISS_ENTRIES`` entries of line address, way, beat mask and state,
                     line match, miss request FIFO
``tl1_order_queue``  ``QUEUE_DEPTH`` entries of set, way, bank, ID, type and the miss
                     entry waited on, in request order, and the ways that they pin
``tl1_data_bank``    two per copy, each two ``tl1_sram_256x128`` for data and one
                     ``tl1_sram_256x32`` for check bits, gated read register, bank
                     arbiter (fill, then read, then scrub)
``tl1_fill``         fill port register, (72,64) SEC-DED encode, write of beat b into
                     bank b
``tl1_scrubber``     initialization after reset, and the walk over every tag set and
                     bank row
``tl1_response``     the one (72,64) corrector of both banks, response FIFO whose head
                     drives the port, credits to the read issue
==================== ====================================================================

A line's two 32-byte halves sit in the same row of bank 0 and bank 1, so
address bit 5 selects the bank and fill beat b writes bank b. A bank row is
addressed by ``{set, way}`` (8 bits) and holds 256 data bits in the two
256x128 macros and 32 check bits in the 256x32 macro, which makes four
(72,64) words. Each 64x64 tag macro holds two ways of a set in one row (ways
0 and 1 in the first, ways 2 and 3 in the second). A way is a 32-bit
codeword of 25 tag bits, a valid bit and 6 check bits.

Hit pipeline
~~~~~~~~~~~~

Edges are counted from the request transfer at edge 0. The table gives what
each edge registers, after the work of the cycle before it.

==== ============ ===========================================================================
Edge Stage        Work
==== ============ ===========================================================================
0    accept       request loaded into the port register, with no logic in front of it
1    index        set captured by both tag register files, from the port register, or from
                  the request window when older requests wait there
2    tag read     both 64-bit tag words registered as read
3    tag correct  all four ways corrected and registered with their error flags, together
                  with the miss tracker's line match and the set's pinned ways
4    compare      hit, merge, victim, allocation and replay decided, and a bypassing hit's
                  bank address captured by its bank macros. The tag write, queue entry,
                  miss entry, pseudo-LRU bits and miss port register are loaded.
5    data read    288 macro output bits in the bank's gated read register. The tag write
                  of edge 4 lands in the register file.
6    correct      four (72,64) corrections in the common corrector, and the response port
                  register (the head of the response FIFO) loaded
==== ============ ===========================================================================

For a read that transfers at edge n, ``resp_valid`` is first sampled high
at edge n + 7. The hit latency is exactly the specification's limit of 7
cycles, with nothing in reserve.

The plan had a separate issue stage between compare and data read. That put
the response register at edge 7, where a testbench sees it at edge n + 8.
We folded the issue into compare. A hit that may bypass the queue drives its
bank address (``{set, way}`` of the hit way) straight from the compare
logic, and the queue head's reads are issued from the same cycle's logic. No
other register can go, because the port register comes first, macro outputs
are registered before any logic, and tag correction needs a stage of its
own. A read issued in the cycle that ends at edge c + 1 is in the response
port register at edge c + 3.

Macro outputs are registered before any logic, because the fakeram models
drive X in a cycle without a read, and because the 218 ps read delay
(240 ps with the 10% derate of a typical-only view) would otherwise be
spent twice in one cycle.

A request bypasses the queue only when the queue is empty, the response
FIFO has a credit and no fill writes the request's bank in that cycle.
Requests other than reads bypass without a bank read. Any other request is
queued, and the queue head is issued when its half line is in the bank, the
response FIFO has a credit and no fill takes its bank.

The read issue is held to the credits of the response FIFO. Reads in the two
stages after the issue and the entries in the FIFO are at most four. At full
rate three are in use (the port register and two reads in flight), which
sustains one response a cycle. With ``resp_ready`` low, at most four
responses are committed. The queue then fills, then the request window, and
then ``req_ready`` falls. A stalled response never holds data in a macro.

Other timings follow from the same registers. A cold miss allocates at
edge 4. When no older miss request waits, the miss port register is loaded
at the same edge and the miss can transfer at edge 5. A fill beat
that transfers at edge f is written into its bank at edge f + 1. A queue
head waiting for that beat can issue in the next cycle, and its response is
loaded at edge f + 4. The line becomes valid through a completion, whose tag
write lands at edge f + 6 at the earliest after a last beat at edge f.

Tag pipeline
------------

Everything that reads or writes a tag set passes one pipeline of index, tag
read, tag correct and compare. That covers requests, completions (the valid
write after both beats of a line), invalidations (after an uncorrectable
data read) and tag scrubs. The index slot goes to a completion first, then
to a waiting invalidation, then to a request, and last to a scrub. A
completion is therefore always taken at once.

Tag words are written only by the operation at compare, and by the
initialization. Two ways share a 64-bit word, so every tag write is a
read-modify-write. It writes the new codeword of its own way and the
corrected codeword of the other way, or that way's raw word if it is
uncorrectable.

Hits, misses and victims
~~~~~~~~~~~~~~~~~~~~~~~~

A way hits when it is valid, has no uncorrectable tag error and holds the
request's tag. If several ways hit, the lowest is taken.

A read that hits no way and no waiting miss entry allocates. It takes the
lowest-numbered free miss entry, chooses a victim, and writes the victim's
tag word with the new tag and the valid bit clear. No later lookup can then
hit the old line while the fill overwrites its rows. The completion write
sets the valid bit.

A read whose line matches a waiting miss entry merges with it and sends no
miss request. Its queue entry waits for beat ``bank`` of that entry, unless
that beat has been written already or is written at the same edge. Every
bank write clears the wait of the queue entries that match it. No queue
entry therefore depends on a miss entry once the entry is reused. A merge whose
half is already in the bank is queued ready and does not bypass.

A way is pinned for a lookup when, in its compare cycle, the queue holds a
read of that set and way, or a miss entry for it is not free (filling,
waiting for its completion, or retiring). A queue entry pushed at the edge
that starts the compare cycle counts, and a head that issued at that edge
does not. The victim is chosen as follows:

1. among the unpinned ways, the lowest-numbered way that is invalid or has
   an uncorrectable tag,
2. otherwise the pseudo-LRU way, if it is unpinned,
3. otherwise the lowest-numbered unpinned way.

If all four ways are pinned, the lookup is replayed.

The pseudo-LRU state is a tree of 3 bits a set, cleared by reset. With bit 0
at 0 the victim comes from ways 0 and 1, and bit 1 at 0 then selects way 0.
With bit 0 at 1 it comes from ways 2 and 3, and bit 2 at 0 selects way 2. A
hit or an allocation of way w sets the bits on w's path to point away from
w. Merges, requests other than reads and internal operations leave the state
as it is.

Replay
~~~~~~

The tag register files write at an edge, and a read of the same row at that
edge returns the old word. A lookup decides at compare, three cycles after
its index, and by then its tag read can be stale. An operation is therefore
stale if a tag write to its set is pending in any cycle from its index cycle
through its compare cycle. This covers a write that lands at its read edge,
and every write after it, including writes that are decided but not yet
made.

A stale request is replayed. It and every request behind it in the pipeline
are discarded and issued again in order from the request window, ahead of
new requests. The order queue is still filled in request order. Internal
operations behind it carry on. A stale completion or invalidation is offered
again by its source. A stale scrub is dropped, and its set is read again.

Nothing waits at compare, and every hold is a replay. A read is replayed
when it is stale, or when it misses, merges with nothing, and either no miss
entry is free or all four ways of its set are pinned. A status read is
replayed when the status snapshot FIFO is full. Configuration writes and
reserved requests are never replayed. A read that waits for a free entry or
an unpinned way re-reads its set about every four cycles.

Room in the order queue is reserved at the index slot. A request enters the
pipeline only if the queue has room for it and for every request ahead of it
in the pipeline. No request can then find the queue full at compare.

The miss tracker's line match is taken in the tag correct stage and does
not see an allocation made in the one or two compare cycles just before. Such
an allocation always writes the victim's tag word in the same set, however,
so every later lookup of that line in the pipeline is stale and replays. Its
second read sees the new entry and merges. For example, reads of both halves
of a cold line in consecutive cycles give one miss request, because the
second read is replayed once and then merges.

Scrub rewrites do not count as tag writes for this rule. A scrub rewrite
stores the corrected form of the word that is already in the macro, which
every lookup already sees after its correction stage, and it happens only in
the copy that found the error. Counting it would replay a lookup in that
copy alone and part the copies over a corrected error.

Miss tracker
~~~~~~~~~~~~

Each miss entry (IDs 0 to ``MISS_ENTRIES`` - 1) is free, filling, done (both
beats written, completion pending) or retiring. Miss requests leave through
a FIFO of ``MISS_ENTRIES`` places in allocation order, which is request
order. The miss port register is loaded straight from an allocation when the
FIFO is empty.

Fill beats are registered at the port and written in the next cycle into
bank ``fill_beat`` at the row ``{set, way}`` of their entry, ahead of any
read or scrub of that bank. A read of the same bank in that cycle goes one
cycle later and keeps its place in order. A beat is written only if its ID
names an entry that is filling and has not yet written that beat. Every
other beat is accepted and dropped. That covers an ID of ``MISS_ENTRIES`` or
more, a free, done or retiring entry, a second copy of a beat, and every beat
during the initialization.

When both beats are written, the entry offers a completion to the tag
pipeline in the next cycle. The completion acts at compare four edges later,
and its tag write lands one edge after that. The entry then retires, and it
can be allocated again at the edge three cycles after that write lands.

Miss rate
~~~~~~~~~

The miss rate run of the testbench (``test=miss_rate``) sends random misses
to an L2 model that returns the later beat of each line exactly 64 cycles
after the miss request and the other beat at some cycle before it. In the
sign-off bench check of the release 1.0 build, at ``MISS_ENTRIES`` = 22,
it printed ``FIGURE miss_lines_per_cycle 0.2824``, which is one line every
3.5 cycles.
That meets the requirements' one line every four cycles at a 64-cycle round
trip.

With every entry busy, that rate means each entry is held for about 78
cycles. The RTL's own timing gives at least 74. That is one cycle from the
allocation to the miss transfer, 64 to the last beat, six until the
completion's tag write lands and three of retirement. The remaining four
cycles or so have not been broken down. We expect most of them to come from
the replays of a read that waits for an entry, since it re-reads its set
only about every four cycles. The plan allowed about six cycles beyond the
round trip, but the completion alone takes six, because it passes the tag
pipeline as a read-modify-write.

================ ================ ================ ==========
``MISS_ENTRIES`` Lines per cycle  Cycles per line  Source
================ ================ ================ ==========
16               0.205            4.9              estimate
19               0.244            4.1              estimate
20               0.256            3.9              estimate
21               0.269            3.7              estimate
22               0.2824           3.5              measured
24               0.308            3.3              estimate
================ ================ ================ ==========

The estimates divide the setting by the 78-cycle entry lifetime. At least
20 entries are needed for one line every four cycles, not the 16 that the
requirements expected.

Tables and queues
~~~~~~~~~~~~~~~~~

========================= ===================================================================
Table                     Size
========================= ===================================================================
request window            8 requests behind the port register
tag pipeline              3 operation registers, raw (128 bits) and corrected (4 x 34 bits)
                          tag registers, 1 pending tag write
invalidations             1 waiting
pseudo-LRU                64 x 3 flops
miss tracker              ``MISS_ENTRIES`` entries, a miss request FIFO of ``MISS_ENTRIES``
                          places, the miss port register
order queue               ``QUEUE_DEPTH`` = 2 x ``MISS_ENTRIES`` entries
response                  2 stages in flight, FIFO of 4 (the port register and 3 gated
                          entries), 4 credits counted from issue to transfer
status snapshot FIFO      2 entries (interval, mask, reserved count)
event queue               4 (the port register and 3 waiting), and the loss flag
clock gates               in the RTL, 20 a copy, 4 on each bank read register (one a 72-bit
                          word) and 4 on each response FIFO entry (one a 64-bit word), and 8
                          SRAM gates a copy (6 bank macro clocks, 2 tag file write clocks).
                          Synthesis adds one for each register enable of 8 bits or more
                          (see Clock gating for power).
========================= ===================================================================

Outside the initialization, ``req_ready`` is loaded high when the window
has room for the requests it holds, the one in the port register, one that
may transfer at this edge and one that may transfer at the next. A request
offered while ``req_ready`` shows high is therefore always taken.

Every input of a copy goes straight into a flop, and every output comes from
a flop. ``req_valid`` and ``fill_valid`` have no reset and are qualified by
the ready flop beside each, which is reset. ``resp_ready``, ``miss_ready``
and ``event_ready`` feed the load logic of their own port register (and the
response credit count) directly, because the handshake needs it. The payload
outputs (``resp_data``, ``resp_id``, ``miss_addr``, ``miss_id``,
``event_level`` and ``event_syndrome``) are not reset. Their valid bits,
``req_ready``, ``fill_ready``, ``resp_status`` and ``resp_cmp_inject`` are.

Errors and scrubbing
--------------------

The tag correct stage corrects all four ways of each lookup before the
compare. A single-bit tag error therefore changes nothing in the lookup and
is reported at level 1. A way with an uncorrectable tag error never hits and
counts as invalid in the victim choice, which makes it the first victim of
its set. It is reported at level 2.

Raw tags are never compared in parallel with the syndrome. Such a fallback
turns a correctable error on the hit way into a miss, which sends an extra
miss request and, when the flip is in one copy only, parts the copies. The
separate correction stage costs the seventh cycle of latency.

The correct stage corrects all four words of a read. A single-bit data error
is corrected in the response and reported at level 1. A double-bit data
error returns the word as read and is reported at level 2. An invalidation
then clears the valid bit of that set and way if it is set. If a miss entry
is still filling that way, the invalidation marks the entry instead, and its
completion writes the line invalid. The next read of the line misses and
refetches it.

Events
~~~~~~

Each access raises at most one event, for its most severe error. An
uncorrectable error goes before a corrected one, and then the lowest word or
way goes first. In one cycle a copy can raise two events, one from a data
read (a request or a scrub, from the common corrector) and one from a tag
operation at compare. They are registered and queued uncorrectable first,
then data before tag.

The event queue holds the event port register and three waiting places.
Events pass the copy's fault mask before they are queued. A masked event is
counted in the error counters, but it is neither queued nor counted as
lost. The counters count events, one an access, and stop at their largest
value. Each copy sends its events (level and syndrome, with syndrome bit 7
taken from its ``is_checker`` pin) to the fault reporter on a valid/ready
stream of its own. When the port register is empty or being taken, the
oldest waiting level 2 entry moves into it, or else the oldest waiting
entry.

A waiting place is free in a cycle if it was empty at the start of that
cycle, so a place that an entry leaves for the port register is free from
the next cycle on. Each arrival takes a free place if there is one. An
arrival that finds none is handled by its level:

* An uncorrectable event displaces the newest waiting corrected event and
  becomes the newest entry. The displaced event is lost and counted as lost.
* An uncorrectable event that finds only level 2 entries waiting
  (uncorrectable events and loss reports) is lost, counted as lost, and
  sets the copy's loss flag.
* A corrected event is lost and counted as lost.

The safety island never reads the lost count, so the loss flag makes sure
that it still hears of a lost uncorrectable event. While the flag is set,
the copy queues one loss report in the first cycle that has a free place,
ahead of that cycle's arrivals, and clears the flag. A loss in the same
cycle sets it again. The loss report is a level 2 entry whose syndrome has
bit 7 from ``is_checker``, bits 6 to 1 zero and bit 0 one, which no ECC
event has. One loss report stands for every uncorrectable event lost since
the previous one. It is presented like any other level 2 entry and is never
displaced or lost. Reset clears the flag.

Every arrival that finds no free place loses exactly one event, itself or
the corrected event it displaces, so the lost count rises by one for each
such arrival. Because ``event_ready`` arrives late from the fault reporter,
the next state of the waiting places is worked out both with and without
the presented entry leaving, and ``event_ready`` only selects between the
two.

As an example, the safety island holds ``fault_ready`` low while the fault
reporter's own report register holds a report that it has not taken. The
main copy then raises corrected events C1 to C4 and an uncorrectable event
U, one a cycle. C1 moves into the port register and C2 to C4 fill the
waiting places. U finds no free place and displaces C4, which is counted as
lost, so C2, C3 and U wait. Once ``fault_ready`` rises, the island sees the
held report, C1, U, C2 and C3, and the lost count is 1. Had C2 to C4 been
uncorrectable, U would have been lost and set the loss flag. C2 moves into
the port register when C1 is taken, and in the next cycle the loss report
takes the free place behind C3 and C4. The island then sees the held
report, C1, C2, C3, C4 and the loss report. Note that with the report
register empty, C1 moves on into it, and all five events wait without a
loss.

A tag error is reported by every operation that reads its set and acts, that
is, reads that leave compare, completions, invalidations and scrubs that are
not dropped. It is reported again by each such operation until the word is
rewritten, by the scrubber or by any tag write to the same 64-bit word,
which writes back the corrected codeword of the other way. A data error is
reported on every read of its row, by requests and by the scrubber.

Scrubber
~~~~~~~~

The scrubber walks 576 positions and then wraps, and every reset starts it
at position 0. The positions are the 64 tag sets, then the bank rows in the
order row 0 bank 0, row 0 bank 1, row 1 bank 0, and so on up to row 255
bank 1. After each read the scrubber spends three cycles in its read and
check states (its tag state, for a tag set). From the fourth cycle after
the read it counts the cycles in which its next target was free, one cycle
late. When the count reaches the scrub interval less one, it reads the
target in the next cycle in which the target is free. In an idle block a step therefore takes the interval plus three
cycles. At an interval of 1 the scrubber reads every fourth cycle, and 0
stops it. A tag target is free when no other operation takes the index slot.
A bank target is free when no fill writes that bank and no read is issued to
either bank, because both banks share one corrector. At the reset interval
of 256 in an idle block, one walk takes 576 x 259 = 149,184 cycles, about
149 us, and at an interval of 1 it takes 576 x 4 = 2,304 cycles.

A tag scrub is an operation in the tag pipeline. If it is not stale, it
rewrites each 64-bit word that had a corrected way, and the walk moves on.
If it is stale, it is dropped and the set is read again.

A bank scrub that starts in cycle r reads its row at edge r + 1, and the
common corrector holds the row in cycle r + 2. The row is rewritten at
edge r + 3 when any of its words had a non-zero syndrome. A row whose only
errors are uncorrectable is written back as read, which changes nothing. The
rewrite is dropped if a fill wrote that row at edge r + 2. If a fill or a
read takes the bank in the rewrite cycle, the walk does not advance and the
row is read again later.

In release 1.0 the scrubber takes only free slots and cycles and never
delays a request or a fill. Under a request in every cycle its target is
never free, so the walk stops until the traffic pauses, and a word that no
request reads is never checked.

Forced scrub
^^^^^^^^^^^^

The forced scrub bounds the time between two steps of the walk at any load.
A force count counts the cycles in which the scrubber waits for its next
target. It starts four cycles after each read, forced or not, when the
scrubber is back waiting, and is held at 0 while the interval is 0. Its end
counts (507 and 1,019) make the target overdue 512 cycles after the last
read for a tag target and 1,024 cycles after it for a bank target. The
target then stays overdue until the walk steps past it. The count starts
from the scrubber's state rather than from the read itself so that the
bank's free test, which comes late through the read issue, stays off its
path. For the same reason the intake keeps a flag beside the interval
register that is set when the interval is not 0. The idle count and the
interval still act as before, so in a block with spare cycles the walk goes
at the interval's pace and the force count never runs out.

An overdue read is forced only when its target was busy in the previous
cycle, that is, when the scrubber's registered free flag (``idle_seen``) is
low. A forced read takes the index slot ahead of requests, or holds the
banks while it waits to read. After a free cycle the overdue read waits for
the interval instead, as an ordinary scrub read does. Without this
qualifier an idle block at a large interval would reach the force count
before the interval. At an interval of 600, for example, a tag set falls
overdue 512 cycles after its last read, and a lone request that arrives in
the forced read's cycle would lose the index slot and be answered in 8
cycles, one over the specification's limit. Under full load no cycle is
free, so the qualifier changes nothing there beyond a forced read coming at
most one cycle later.

Only a read that started forced holds the banks in its rewrite cycle. The
scrubber loads ``read_forced`` with ``pressed`` in its waiting state, and
the hold in the check state takes that register rather than the overdue
flag. An overdue row whose read waited for the interval is therefore read
as an ordinary read, and a lone request never meets its rewrite cycle. The
overdue flag stays set until the walk steps, so in the check state it
cannot tell a forced read from an ordinary one, and a register has to
remember how the read started.

A forced tag read takes the index slot ahead of requests, replays included,
but after fill completions and a waiting invalidation. If one of those takes
the slot, the scrub tries again in the next cycle. The request it displaces
stays in the request window, as behind a completion.

A forced bank read takes the bank port itself in its read cycle r and in
its rewrite cycle r + 2. No read is issued to either bank in those two
cycles, whatever the order queue holds, because the credit to the order
queue is withheld. An intake bubble alone would not do, because after a miss
the order queue holds a backlog that issues a read in every cycle. Fills keep
their priority. A fill beat that takes the target bank in cycle r moves the
read to the next cycle, and the reads stay held.

The walk's steps depend only on state that both copies share. A bank row is
passed only when its rewrite cycle found the bank free of fills and reads,
whether or not the row needed a rewrite. Otherwise it is read again. An
overdue row stays overdue, so its next read is forced after a busy cycle of
its target, as it is at once under full load, and otherwise comes at the
interval. That includes an ordinary read of an overdue row whose rewrite
cycle met a request. A tag scrub made stale by a tag write to its set is
read again in the same way. In release 1.0 the
walk moved on after a clean read even when the bank was taken, so a
single-bit error in one copy could split the walks. With forced reads that
would put the copies' holds in different cycles and raise a level 3
mismatch for a corrected error.

The periods above are those of release 1.3's ECO and of release 1.4.
Releases 1.1 and 1.2 force a tag set 1,024 cycles and a bank row 2,048
cycles after the last read (end counts 1,019 and 2,043), with no qualifier.
Release 1.3's base layers are built from release 1.2's RTL and keep those
periods until the metal-only ECO (see Release 1.3). Without the qualifier,
an idle block of those builds meets the 8-cycle case above at intervals over
1,020 for a tag set and over 2,044 for a bank row.

Cost and bound
^^^^^^^^^^^^^^

At full load a forced tag read costs the request stream one index slot per
512 cycles, and a forced bank read two issue cycles per 1,024 cycles. Both
are one cycle in 512, so the sustained hit workload returns about
32 x 511 / 512 = 31.94 bytes per cycle, short of the requirements' 32
bytes per cycle, which is a listed miss (releases 1.1 and 1.2: one cycle in
1,024, 31.97 bytes per cycle). The workload run's
window of 5,974 cycles measures 31.936 on the RTL of release 1.3's ECO and of release 1.4. Because a forced
read acts only after a busy cycle, and only a read that started forced
holds the rewrite cycle, the scrubber never delays a lone hit, and the hit
latency is 7 cycles at any interval. Hits behind another can still meet
a forced read (see Known weaknesses).

Under a request in every cycle the time between two steps of the walk is
made up as follows. A step comes a fixed number of cycles after its read,
so the time between two steps is the time between their reads.

====================================== ================== ==================
Part                                   Tag set (cycles)   Bank row (cycles)
====================================== ================== ==================
forced read, after the last read       512                1,024
slots or bank cycles taken by others   51                 52
qualifier                              1                  1
sign-off goal                          564                1,077
====================================== ================== ==================

Completions and fill beats come only from misses in flight, at most
``MISS_ENTRIES`` = 22 lines with two beats each, so they add at most about
45 cycles. A tag set can also lose a slot to a waiting invalidation, and a
fill beat that takes a bank in a rewrite cycle costs a bank row one more
read. Release 1.1 allowed 51 cycles for all of these in a tag set and 52 in
a bank row, and release 1.3 keeps those allowances. Without the qualifier
the bound is therefore 512 + 51 = 563 cycles for a tag set and
1,024 + 52 = 1,076 cycles for a bank row. The qualifier can hold a forced
read for one cycle more, when a free cycle comes just before it, which gives
the goals of 564 and 1,077 cycles in the sign-off configurations of
release 1.3's ECO and of release 1.4. Release 1.3's base keeps release
1.2's goals of 1,075 and 2,100 cycles. The rewrite-cycle register changes
nothing under full load, where every read starts forced.

A whole walk under full load takes 64 x 512 + 512 x 1,024 = 557,056 cycles,
about 0.56 ms at 1 GHz, when no fill gets in the way. In releases 1.1 and
1.2 it takes 64 x 1,024 + 512 x 2,048 = 1,114,112 cycles, about 1.11 ms.
The testbench run ``test=scrub_force`` measures the longest time between
two steps in each of its three phases, and sign-off holds each figure to
its goal.

Known weaknesses
~~~~~~~~~~~~~~~~

The RTL as built has these weaknesses.

* Release 1.0's scrubber halts under a request in every cycle. A tag target
  never gets the index slot, and because the walk goes strictly in order,
  the whole walk waits until the traffic pauses. Release 1.1 removes this
  with the forced scrub, at the cost of one request cycle in 1,024, and
  release 1.3 halves the periods at the cost of one cycle in 512.
* The force periods are fixed. Under full load a whole walk takes about
  0.56 ms whatever the interval (1.11 ms in releases 1.1 and 1.2 and in
  release 1.3's base layers), and a word can hold an upset that long before
  the scrubber checks it.
* The qualifier moves the case of the design review's finding M3 to hits
  behind another. Once a target is overdue before its interval runs out
  (in an idle block at a large interval, or at any interval after a burst
  that outlasts the force period), the first hit makes its target busy (at
  a bank row, a hit in either bank), and the forced read acts in the
  next cycle. A later hit that meets the forced read's index slot, or its
  read or rewrite cycle at a bank row, waits one cycle for each, and so do
  the hits queued right behind it: at a tag set a hit one cycle behind the
  first is answered in 8 cycles, and so is each hit queued right behind
  it; at a bank row a hit one or three cycles behind the first is answered
  in 8 cycles, and hits right behind each other in 8 and then 9. This is
  contention, and the 7-cycle limit holds for a hit without it. Each step
  of the walk has one forced read, anywhere between the end of the force
  period and the interval, and it can delay several hits in this way,
  where release 1.2 delayed only a hit in the forced cycle itself.

  The latencies are those of a probe of release 1.4's RTL (run record
  "Hits behind a forced scrub read"): a copy of the testbench with one
  task added, seeds 1 to 3, all alike. Bank rows at interval 2,000, after
  an approach at 40, the first hit 1,200 to 1,450 cycles after the main
  copy's report of the last row's read: a hit at n + 1 or n + 3 behind
  the first at n took 8 cycles, one at n + 2, n + 4, n + 5 or n + 6 took
  7; hits at n + 1 and n + 3 took 8 and 8; at n + 2 and n + 3, 7 and 8; at
  n + 3 to n + 5, 8 each; at n + 1 to n + 5, 8 and then 9 each, and the
  same up to n + 8. Tag sets at interval 600, each case from its own
  reset, the first hit 532 cycles after the first ``req_ready``: a hit at
  n + 1 took 8, one at n + 2, n + 3 or n + 4 took 7; hits at n + 1 and
  n + 3 took 8 and 7; at n + 1 to n + 5, 8 each. The first hit took 7
  cycles in every case. A second probe (run record "Hits in either bank
  behind a forced scrub read") sent the first hit, or every hit, of each
  bank row case to the other bank than the due row's, and added hits at
  n + 1 to n + 3 (8, 9 and 9): the latencies were the same in all three
  ways, and the first hit forced the read in each. The bench's
  ``test=scrub_force`` checks twelve bank row cases and four tag set cases
  of these (see Verification).
* A real mismatch that the comparator finds in the very cycle in which a
  second comparator injection inverts its bit, while the first injection's
  report still waits for ``fault_ready``, is dropped with that injection's
  own mismatch. The fault reporter keeps real mismatches only in cycles
  without a re-arm pulse, so that the second injection's mismatch never
  counts as real.
* A tag error that stays in the macro is reported on every lookup of its
  set until the word is rewritten, and every report is counted. One flipped
  tag bit can give many level 1 reports before the scrubber reaches it.
* One access raises at most one event. A second error found by the same
  read or tag operation is neither reported nor counted.
* An event already in a copy's event port register is held there until it is
  taken. A corrected event presented there therefore leaves ahead of a newer
  uncorrectable event of the same copy.
* A loss report names only the copy. How many uncorrectable events were lost,
  and their syndromes, are not reported.
* Only one invalidation can wait. A second uncorrectable data read in that
  time is reported, but its line stays valid until a later read finds the
  error again with no invalidation waiting.

Configuration and status
------------------------

Configuration writes act at their compare edge, in request order. The
lookup of every later request sees the new value.

An error injection write arms its register only when bit 31 is set and the
copy's own select bit is set (bit 28 in the main copy, bit 29 in the
checker, chosen by the ``is_checker`` pin). Any other write to the register
disarms it in that copy. An armed data injection is used by the next fill
beat written into a bank, which is the first of a line's two beats to
arrive. Dropped beats do not use it. An armed tag injection is used by the
next allocation or completion write, and never by an initialization, scrub
or invalidation write. A configuration write in the same cycle as a use
arms the register again. Bit numbers above 71 (data) or 31 (tag) flip
nothing.

A status read takes the compared fields (scrub interval, fault mask,
``MISS_ENTRIES`` and the reserved count) into the status snapshot FIFO at
its compare edge, and the error counters when its response is formed in the
correct stage. Reserved requests are counted at compare. A copy marks the
response to a status read with ``resp_status`` and the response to a write
of register 4 with ``resp_cmp_inject``.

Lockstep, reset and safety
--------------------------

In all, 615 bits cross between the copies. They are the 311 input bits of the
request, ``resp_ready``, ``miss_ready`` and fill ports, and the 304 compared
outputs of the main copy (``req_ready``, the response with ``resp_status``
and ``resp_cmp_inject``, the miss request and ``fill_ready``). Each bit
crosses in two flop stages in the lockstep band, the first on the main side
and the second on the checker side, 1,230 flops in all. The data flops have
no reset, so the streams stay aligned through a reset in mid-traffic. The
valid bits and the comparator enable are reset.

The comparator XORs the checker's outputs with the delayed main outputs and
registers the OR of each group, with the groups of the level 3 syndrome
(Tegmine-TL1 interface, Fault reports). Ready and valid bits are compared in
every cycle, payloads only while the delayed main valid is high. The fault
reporter drives ``fault_valid`` with level 3 from a flop one cycle later.
That is two cycles after the checker's output, within the specification's
limit of three. Comparison starts once both copies have been out of reset
for two cycles. The first mismatch is held and reported once.

ECC events are not compared. A corrected bit error in one copy's SRAM is not
a lockstep fault, and comparing events would report it as one. The status
fields derived from events (``resp_data[255:128]`` of a status read) are
left out of the comparison for the same reason. The comparator masks
``resp_data[255:128]`` while the delayed main ``resp_status`` is high. The
error injection registers carry a copy select (bit 28 main, bit 29
checker), so the testbench can put an error into each copy alone.

The comparator takes the checker's ``resp_cmp_inject`` to invert the
selected bit of the checker's outputs in that cycle, and registers a
re-arm pulse (``rearm``) beside the mismatch vector of the same cycle. The
fault reporter arms its flag for the injected mismatch, provided no level 3
report is waiting, and marks the report as injected (``injected_report``).
While that report waits, it ORs every real mismatch into ``kept``, and
once the report is accepted it presents ``kept`` as the next level 3
report, which uses the flag, or re-arms the flag if nothing was kept. The
test can therefore be repeated without a reset, and a real mismatch during
the test is reported after it. The rules at the ports are in the
Tegmine-TL1 interface under Fault reports.

The fault reporter takes the two event streams and the comparator's
mismatch. It presents one report at a time and raises a pending report to
level 3 when a mismatch arrives, as the Tegmine-TL1 interface describes
under Fault reports.

``rst_n`` passes the two-flop synchronizer in ``u_reset``. The main copy
takes the synchronized reset, and the checker takes it two cycles later,
like every other input. The main copy therefore enters and leaves reset two
cycles after ``rst_n`` is sampled low or high. Inside the copies the reset is
synchronous and active high, because the ASAP7 scan flops have no
asynchronous reset. There is one clock domain, so a reset always resets the
whole block. No port takes a transfer while the logic behind it is in
reset.

Initialization
~~~~~~~~~~~~~~

The macros power up with contents that differ between the copies, and a
scrub or lookup of such a word would report an error in one copy only. After
reset each copy therefore writes every tag set as invalid and every bank row
as a correctly coded zero word.

Let E be the first edge at which a copy samples its reset low. Row k is
written at edge E + k, for k from 0 to 255, in both banks with zero data and
zero check bits. For k below 64, tag set k is written in both register files
with the all-zero codeword (tag 0, valid 0, check bits 0). ``req_ready`` is
loaded high at edge E + 256, and the first request can transfer at
edge E + 257. ``fill_ready`` is loaded high at edge E and stays high, and
beats are dropped because no entry is filling. While the reset is held,
row 0 is written in every cycle, which is harmless. Clock gate enables are
forced high during reset so that the gated registers see it.

For the main copy, E is two edges after the edge n at which ``rst_n`` is
first sampled high. The block's ``req_ready`` is therefore loaded high at
edge n + 258.

Clocks, scan and test
---------------------

There is one clock, ``clk``, at 1.0 GHz in ``func`` and 10 ns in
``scan_shift``. Case analysis holds ``scan_en`` at 0 in ``func`` and at 1 in
``scan_shift``.

The clock enters at the middle of the north edge, above the lockstep band,
where the root of the tree sits. Three subtrees (main, band, checker) are
balanced from there. The trunk runs on M6 and M7 with a double-width,
double-spacing rule. Clock buffers are LVT, and no path has more than one
clock gate. The estimate below takes the wire RC of the trunk layers (M6
11.9 ohm/um at single width and about 0.2 fF/um, M5 19.3 ohm/um and
0.17 fF/um) rather than the platform's default for clock wires
(51 ohm/um). The far corners are about 295 um of wire from the clock pin.

Insertion delay, estimate at SS with LVT buffers, for a tree of three
regions with twelve branches each, ten leaves a branch and thirty flops a
leaf (10,800 sinks for about 9,000 flops):

============================ =========================================== ====== ======
Level                        Cell and load                               Cell   Wire
============================ =========================================== ====== ======
root, at the clock pin       BUFx16f, three region heads, 151 um, 77 fF  53     16
region head                  BUFx24, twelve branches, 92 fF              70     9
branch                       BUFx8, ten leaves, 31 fF                    65     5
leaf                         BUFx4, thirty flops, 18 fF                  65     1
total                                                                    253    31
============================ =========================================== ====== ======

That gives 284 ps, or 298 ps with the 5% late derate. The tree builder gets
300 ps as its target, 50 ps inside the specification's 350 ps limit. The
same tree with RVT buffers reaches 384 ps, and with the platform's clock
wire RC 404 ps. Both would miss the limit. Synthesis gave 12,715 flops at
``MISS_ENTRIES`` = 22 in the release 1.0 build, about 40% more than this
estimate assumed.

A clock gate stands at the branch level in place of the BUFx8 and drives the
leaves of its own register group. An ICGx4 there takes 70 ps against the
buffer's 65 ps. An ICGx1 driving a full leaf would take about 120 ps, so the
wrapper's cell is sized up or drives a leaf buffer. Release 1.1 gated only
the bank read registers and the response FIFO entries, 20 gates a copy.
Release 1.2 also gates the SRAM clocks and every register enable of eight
bits or more, but never a port register (see Clock gating for power below).
Each gated branch has to be balanced against the free ones.

Skew at flops is the late arrival of one flop less the early arrival of
another, with the derates in and the pessimism of their common path
removed. It is limited to 80 ps at SS and is budgeted as follows.

===================================================================== ===========
Contribution                                                          Budget (ps)
===================================================================== ===========
region heads matched at the root                                      15
leaf arrivals within a region                                         20
gated against free branches                                           10
OCV below the common point of two paths (5% late and 5% early on      30
about 250 ps each, with the slower edges that the derates give)
total                                                                 75
===================================================================== ===========

The two flops that set the skew sit in different regions, so their common
path ends at the root buffer and takes off only about 7 ps. Release 1.4
measures 71.9 ps at SS and 49.3 ps at FF (``make check-clock``), of which
42.9 ps at SS is the spread of the midpoints between early and late
arrival. The SRAM clock branches start from a root buffer of their own,
because branches on the register trunk slowed the registers below them by
up to 40 ps.

Sign-off holds every register on a port path within 5% of the period or
30 ps of the mean clock arrival, and we design to the tighter 30 ps. The
port registers therefore have a window 60 ps wide, narrower than the skew
limit. They include the first flop of each input, the last flop of each
output and the first delay stage. They stay on free branches and hang on
leaves of equal depth. The south port registers sit about 100 um further
from the root than the north ones, which costs about 6 ps of trunk wire.

SRAM clock pins hang on leaf buffers of their own, higher in the tree than
the flop leaves, so that they arrive 50 ps ahead of the flops at SS (about
30 ps at FF, where the buffers run 0.6 times as long). The macro inputs
need 50 ps of hold at all corners. With the offset, an input launched by
an SDFH flop at FF needs 37 ps of data delay (50 ps hold, 8 ps uncertainty,
9 ps of OCV, less the 30 ps offset) against the flop's 31 ps clock to
output, which is at most one HB1xp67 (about 20 ps). The offset costs the
flop-to-macro paths 50 ps of setup time and gives the same to the
macro-to-flop paths (see Timing budgets). The tree builder must not put the
macros on a separate macro tree.

The tree as built departs from this plan in two ways. The tree builder
traces ``clk`` through the clock gates rather than taking a list of gated
nets, and each SRAM clock pin gets a chain of one to four buffers from the
trunk, with an offset that follows that macro's own paths. The run record
Clock tree on the placed block gives the reasons and the measured figures.

At most about 2,900 hold buffers are expected. This is one for each of the
1,584 macro inputs, two for each of about 330 input port bits, and one for
each of the 615 paths that cross between the band and a copy region. That
is about 170 um2, about 2% of the cell area, against the specification's
limit of 10%. The release 1.0 build has 3,226 hold buffers, 267.9 um2 or
2.79% of the cell area, by the cell-share check.

Every flop is a scan flop (ASAP7 ``SDFH``, which has only an inverting
output, so chains invert). Synthesis leaves plain ``DFFHQN`` flops, and the
floorplan stage swaps each for the ``SDFH`` of the same drive and threshold.
Sixteen chains are stitched by location after the first global placement,
seven in each copy and two in the band, and each stays inside one region.
At ``MISS_ENTRIES`` = 22, with about 1,300 of the 12,707 flops in the band,
that is about 800 flops a chain in the copies and 650 in the band
(estimate). Clock gates take their test enable from ``scan_en``. Shift runs
at 10 ns with the ports at 40% of the period, which leaves several
nanoseconds for setup. Shift hold between neighbouring flops is repaired and
checked like functional hold.

Clock gating for power
~~~~~~~~~~~~~~~~~~~~~~

In release 1.1 every macro and almost every flop was clocked in every
cycle, whether it was used or not, and the macro models charge most of their
power to the clock edge (see Power under Floorplan). Release 1.2 therefore
gates the SRAM clocks in the RTL and lets synthesis gate the registers that
load on an enable.

SRAM clock gates
^^^^^^^^^^^^^^^^

Each bank macro's clock and each tag file's write clock pass the ICG of
``tl1_clock_gate`` inside the SRAM wrapper. The tag files' read clocks stay
free, because a lookup reads them in nearly every cycle. Reset holds every
SRAM gate open.

The macro's own chip enable cannot drive its gate. A hit that bypasses the
queue is decided in the compare stage, and its bank read comes out of the
compare logic in the same cycle, so the chip enable settles late in the
cycle. The gate samples its enable one gate delay ahead of the macro's clock
pin, and needs its setup time before that, so it would miss such a read.
Registering the chip enable would cost a cycle of the 7-cycle hit latency.

A bank gate's enable is instead a superset of the bank's accesses, decoded
from register outputs alone, so it settles early in the cycle. The macro's
chip enable stays combinational and exact, so the macro is accessed in the
same cycles as before. The enable is high when any of these terms is high for
that bank.

============== =================================================== ===============================
Term           High when                                           Access covered
============== =================================================== ===============================
initialization the initialization runs                             the zero writes after reset
fill           the fill port register holds a beat for the bank    the beat's write
queue head     the head is a read on the bank and its line is      the head's issue
               present
compare stage  the queue is empty and a read request in the        a hit that bypasses the queue
               compare stage is on the bank
scrubber       the scrubber is due on a row of the bank, or is in  the scrub read, and its rewrite
               its check state on the bank                         whatever the ECC result
============== =================================================== ===============================

A term can be high without its access, for example when a fill or the
response credits hold the queue head, and the gate then opens for nothing.
A tag file's write gate takes the write enable itself
(``init_tags || write_valid``), which comes from registers.

Each SRAM wrapper holds an assertion that stops the simulation when ``ce``
is high in a cycle in which the gate's enable is low, and the tag file's
wrapper does the same for its write enable. The bench needs these
assertions, because an enable that leaves out an access is not caught by ECC
or by the comparator. The macro skips the edge and leaves the previous read
on its outputs, a clean codeword in both copies.

Register clock gates
^^^^^^^^^^^^^^^^^^^^

Synthesis infers one clock gate for each register enable that has at least
eight bits behind it. The lockstep band, the comparator and the port
registers are never gated. The band and the comparator load in every cycle,
and the port registers stay on free branches because the port budgets count
from the mean clock arrival.
The first trial build of release 1.2 had 613 inferred gates, beside the 40
that the RTL places on the bank read registers and response FIFO entries.

Each gate stands in the region of the registers it clocks: its copy, the
bank channel of its bank's registers, or the band for the band's own. It
sits beside them, so that the gated net is short and the gate's delay is
the same wherever its registers are. The floorplan check fails a gate
placed in any other region.

Every gate takes its test enable from ``scan_en``, so scan shift clocks
every flop. The SRAM gates are ICGx4, because each drives a macro clock pin
of about 25 fF, where an ICGx1 takes about 130 ps at SS. The floorplan
stage sizes them.

Clock tree with gates
^^^^^^^^^^^^^^^^^^^^^

The SRAM clock offsets stay as the tree was built in release 1.1. A bank
macro's clock aims at the mean arrival of its own bank's registers, and a
tag file's clocks aim 40 ps ahead of the mean of its copy. A gate's delay
comes out of the branch ahead of the gate, not out of the offset, so a
gated SRAM branch starts from an earlier trunk buffer than a free one.

A gate's enable path runs from its register to the gate and counts the
gate's delay and setup. It must meet the clock-gating setup check at SS with
the 10 ps sign-off margin. Where a bank gate's enable cannot, the fallback
is a later clock on that bank's macros, within the 350 ps insertion limit
and the hold-buffer limit. The gated register branches are balanced against
the free ones within the skew budget above.

Timing budgets
--------------

Budgets are taken at SS (0.63 V, 100 C) with 5% OCV on cells and nets, 10% on
the typical-only macros, and 30 ps of setup uncertainty. The cell figures
below are read from the ASAP7 Liberty files at SS, at a 40 ps clock slew and
a 60 ps data slew. A gate's delay is for a fanout of four (four inputs of
the same gate and 1 fF of wire), at its own output slew, averaged over its
arcs.

============================================== ============ ============
Figure (ps)                                    LVT          RVT
============================================== ============ ============
DFFHQNx1 clock to QN, 3 fF / setup             77 / 13      103 / 21
SDFHx1 clock to QN, 3 fF / setup of D          78 / 28      106 / 37
NAND2xp5, fanout of four                       42           57
AOI21xp5, fanout of four                       47           64
XOR2xp5, fanout of four                        65           89
one gate level (mean of the three)             52           70
============================================== ============ ============

The fakeram and fakeregfile macros have a typical view only. Their clock to
output is 218 ps, which we count as 240 ps with the 10% derate, and their
setup and hold are 50 ps on all inputs, with the setup counted as 55 ps.
The scan flop costs 16 ps a stage over the plain flop in LVT, about a third
of a gate level. In each path below, 30 ps of uncertainty and 15 ps of clock
OCV come off first. Clock to output is counted with the 5% derate, and what is
left is divided by 1.05 for the derate on the logic.

============================ ============================================ ========= ===========
Path                         Fixed costs (ps)                             Left (ps) Gate levels
============================ ============================================ ========= ===========
flop to flop, LVT            82 clock to output, 28 setup                 805       15.6
flop to flop, RVT            112 clock to output, 37 setup                768       11.0
flop to macro input          82 clock to output, 55 setup, 50 offset      731       14.2
macro output to flop         240 read, 28 setup, 50 offset gained back    702       13.6
============================ ============================================ ========= ===========

================ ====================== ============================================= ====================
Stage            Path                   Logic (estimate)                              Levels of those left
================ ====================== ============================================= ====================
index            flop to macro          select of the port register, request
                                        window, replay, completion, invalidation,
                                        scrub and initialization, 100 um of wire      5 of 14.2
tag read         macro to flop          wire only                                     1 of 13.6
tag correct      flop to flop           (32,26) syndrome, decode and correction of
                                        four ways, with the miss tracker match and
                                        the pins beside it                            9 of 15.6
compare          flop to flop           four 26-bit compares, hit or victim with
                                        pins, allocation, replay fanout               11 to 13 of 15.6
compare to bank  flop to macro          the compare, then the hit way into the
                                        bank address through the bank arbiter         measured, see below
data read        macro to flop          wire only                                     1 of 13.6
correct          flop to flop           bank select, (72,64) syndrome, decode and
                                        correction, response register, 90 um of wire  13 of 15.6
fill write       flop to macro          (72,64) encode, injection, bank arbiter       9 of 14.2
tag write        flop to macro          initialization select only, because the
                                        write word is registered                      1 of 14.2
================ ====================== ============================================= ====================

The correct and compare stages need LVT, since RVT leaves only 11 levels.
Folding the issue into compare leaves the path from the compare to the bank
address pins without a per-level budget. An early estimate of one copy at SS
with ideal wires put the copy's worst endpoint there. Placement in the
release 1.0 build met setup at SS, with a worst slack of +70.1 ps. We use no SLVT in these
estimates, which leaves the specification's 35% of SLVT cells for repair.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers. Inside the
block a port path has what is left of the 1000 ps period after the outside
budget, the 30 ps port-register window, 30 ps of uncertainty and 15 ps of
clock OCV. An input path also loses the SDFHx1 setup time (28 ps), and an
output path the derated clock to output (82 ps).

====== ======================================== ============= ================ =================
Edge   Ports                                    Outside (ps)  Input left (ps)  Output left (ps)
====== ======================================== ============= ================ =================
north  request and response                     350           547              493
south  miss request and fill                    550           347              293
east   fault and scan                           500           397              343
====== ======================================== ============= ================ =================

The south output path is the tightest, with 279 ps of cell delay after the
logic derate for a port buffer and the wire from a register beside the pin.
The fault output registers sit in the band, about 200 um from the east
pins. Four repeaters on M6 take about 150 ps of the 343 ps. With the minimum
delays at 0, an input needs at least 44 ps from pin to register at FF
(30 ps window, 8 ps hold uncertainty, 6 ps hold time), which two hold buffers
give.

Sign-off margins
~~~~~~~~~~~~~~~~

The block must leave sign-off with at least 5 ps of hold slack at FF and
10 ps of setup slack at SS, in both modes. The flow cannot read sign-off's
slack while it builds the layout, because its own extraction differs, so
the routed-database ECO stage aims at the sign-off margin plus what the
flow's reading was measured to be more optimistic than sign-off's. On the
clean build of commit 77d5d09 the flow read 4.1 ps of FF hold where
sign-off read 2.0 ps on the same path, because sign-off's extraction clocks
the capturing flop 2 ps later, and it read 22.0 ps of SS setup where
sign-off read 31.7 ps. Where the flow reads worse, no credit is taken.

========= ============== ======================== ==================
Check     Sign-off       Flow less sign-off       ECO stage aims at
========= ============== ======================== ==================
hold, FF  5 ps           +2.1 ps                  7.1 ps
setup, SS 10 ps          -9.7 ps (no credit)      10 ps
========= ============== ======================== ==================

Hold has a margin at all because the difference was measured on one build,
and because a parent that times the block flat, from the netlist and SPEF of
the hand-off views, can read hold inside it a few picoseconds worse than
the block alone. Repair on global routes keeps 8 ps of hold in hand, so
that detailed routing leaves the ECO stage only a few ends to mend.

Floorplan
---------

The die is 4:1 and was fixed at RTL freeze from 53% utilization, counting
standard cells after the scan-flop swap and macros over the core. The
figures come from the synthesized netlist of the frozen RTL, as the
floorplan run reads it. The aspect ratio applies to the die, which is the
outline that an integrator places (the abstract's size), so the core inside
a ring of m on each side is (4h + 6m) wide for a core height h. The
floorplan script holds the resulting rows and sites as constants, and the
floorplan check holds the placed design to 53% within half a point and the
die to 4:1 within one row and one site.

========================== ================================================= ==============
Item                       Derivation                                        Value
========================== ================================================= ==============
standard cells             after the scan-flop swap                          8,775.8 um2
macros                     LEF outlines of the 16 macros                     13,576.6 um2
core area                  22,352.4 um2 / 0.53                               42,174 um2
ring                       8 rows, and 45 M4 pitches                         2.16 um
core height h              root of h (4h + 12.96) = 42,174, 101.07 um,
                           374 rows                                          100.98 um
core width                 4h + 6 x 2.16, 7,720 sites                        416.88 um
utilization reached        22,352.4 / (416.88 x 100.98)                      53.10%
die                        core and the ring on each side                    421.2 x 105.3 um
die aspect ratio           421.2 / 105.3                                     4.000
die area                                                                     44,352 um2
north band                 100.98 - 84 (tallest macro) - 2 (halo)            14.98 um
========================== ================================================= ==============

The ring is a multiple of both the row height and the M4 pitch, so the
macro pins on the south edge of the core sit on M4 tracks. Rounding to 375
rows would give 52.82% and 44,580 um2, so 374 rows come nearer 53%. The
first outline, 415.368 x 106.92 um, made the core 4:1 and left the die at
3.885:1, and was replaced for that reason.

Along x the core holds the main region in the west, the lockstep band, and
the checker region in the east. The band holds the delay stages, comparator,
fault reporter and reset. Their 670 um2 of cells at 60% over the core
height need 10.9 um. The copies must stand at least 10 um apart, and the
band is 14.04 um wide (260 sites). Each copy region is then 201.42 um wide.
Each copy's cells and
macros are placed in an inclusive region for that copy, and buffers that the
flow adds on a copy's nets join that copy's region. The checker is the
mirror image of the main copy, so both control channels face the band and
the delay stages span only the band.

The macros are 84 um (256x128), 42 um (256x32) and 28 um (64x64) tall. They
stand against the south edge and leave the north band for the request and
response logic. The floorplan script stops if the band falls below 10 um,
which happens when the core is under 96 um high. The response registers
must then move into the control channel. The columns of one copy, from its
outer edge, are as follows.

=========================================== ==========
Column                                      Width (um)
=========================================== ==========
data macro, outer bank                      16.72
bank channel, with the check-bit macro      22.41
data macro, outer bank                      16.72
halos of two macros back to back            4
data macro, inner bank                      16.72
bank channel, with the check-bit macro      22.41
data macro, inner bank                      16.72
halos of two macros back to back            4
tag macros, one above the other             8.36
halo                                        2
control channel                             71.36
one copy                                    201.42
=========================================== ==========

Each bank's two data macros face the bank channel between them, which holds
the read registers and write data, and the check-bit macro stands in that
channel against the south edge. The channel is at least the check-bit
macro's 8.36 um, four halos, and 3 um of wiring room on either side where
the data macros' pins come out, which is 22.36 um, or 22.41 um on the site
grid. It is widened when the bank's cells need more room at 50% density,
which they did not in the release 1.0 build. The tag macros stand nearest the
control channel, which holds the intake, tag pipeline, miss tracker, order
queue and response logic.

The macro pins are on M4 along one edge, so macros are placed R0 or MY only,
with the pin edge facing the logic that drives them. Placement keeps a 2 um
halo around each macro and soft blockages in channels narrower than 10 um.
After placement in the release 1.0 build the utilization was 54.5%, with 16
scan chains.

============ ===================================================== ===== ===============
Edge         Pins                                                  Count Pitch
============ ===================================================== ===== ===============
north        ``clk`` and ``rst_n`` at the middle, request and      313   0.30 um over
             response over the main copy's east half                      about 95 um
south        miss request and fill, below the main copy's east     302   0.31 um
             half
east         fault and scan                                        45    2.2 um
============ ===================================================== ===== ===============

Signals route on M1 to M7. The power grid has M1 and M2 rails, M5 and M6
straps, and an M7, M8 and M9 mesh whose M8 and M9 straps are the block's
supply pins. Macros are joined from their M4 pins to M5.

Spare cells
~~~~~~~~~~~

From release 1.3 the base layers hold spare cells, so that a later change
can be made by metal and via edits alone once the base masks exist. Without
them any change to the logic needs every layer again. The spares stand in
clusters of 13 cells, LVT like the logic around them.

=========== =====
Cell        Count
=========== =====
INVx1       2
NAND2x1     2
NOR2x1      2
AOI22x1     1
OAI22x1     1
XOR2x1      1
BUFx2       1
BUFx4f      1
TIEHIx1     1
TIELOx1     1
=========== =====

The TIELO holds every spare input of its cluster low, and the TIEHI is
there for a pin that a change must hold high.

Clusters stand on a grid of 20 um pitch over each copy's logic area, the
bank channels and the north band included, and over the lockstep band, so
that any register has a cluster within about 15 um. The grid is centred on
each copy and on the band, then moved 2 um east and north: the
timing-driven placement swings by 100 ps and more with small changes of the
fixed cells, and the centred grid left the checker's bank 1 write data
137 ps short where this one met timing. A grid point that falls on a macro
moves to the nearest free row of its region, and is dropped where another
cluster already stands within half a pitch, as over the macro columns. Any
stretch of row that is still more than 15 um from a cluster then gets one
of its own. A cluster's 13 cells abut in one row. The floorplan check counts the spares by
region, and fails a spare outside its region and a register with no cluster
within 20 um.

The check-bit macros' inputs needed hold buffers in the base, so an ECO
that adds a path into one of them may need a hold buffer too. Four more
spare buffers (two BUFx2 and two BUFx4f) therefore stand in the strip along
each check-bit macro's pin edge, spread over its height, with their inputs
on the TIELO of the nearest cluster of their group.

The spare stage (``flow/2_4_spares.tcl``) runs once the power grid and taps
stand and the region groups exist, before the first placement. Each spare is
added to the group of its region, because the macro stage would give any
name outside the two copies to the band. It is placed and fixed there, and
marked dont_touch, so that placement and repair never move, size or remove
it. Every spare input sits on its own cluster's TIELO, and every output
stays open. The names carry the group, ``spare_<group>_c<NN>_<kind>`` for a
cluster's cells (``spare_main_bank0_c03_nand2_0``, for instance) and
``spare_<group>_strip<N>_buf`` for the strip buffers.

There are no spare flops. A spare scan flop with its clock, enable and data
tied off never shifts, so in a chain it breaks the scan shift, and left out
of the chains it breaks full scan. Wiring one in later adds a clock sink,
which a frozen clock tree forbids. A change that needs a new register is
therefore not a metal-only change in this block.

With the spares, a metal-only change can:

* reconnect existing pins, of spares and of the logic,
* invert a signal, or add a few gates of logic in each copy within reach of
  a cluster,
* fix hold or slew with a spare buffer.

It cannot add a register or any other clock sink, change a macro, add a
port, or move or resize a cell. Each copy's change must use spares of its
own region, never the other copy's, to keep the copies apart for the safety
analysis. A gate type that no cluster holds must be composed from those
that it does hold.

We planned about 25 to 30 clusters a copy and a few in the band, 650 to
800 cells. The grid of 20 um needs more, because the points around the
macro columns move into the channels and the north band and stay where
they stand more than half a pitch from the next cluster. The base holds 76
clusters and 16 strip buffers, 1,004 cells (``make check-floorplan`` on the
base of the release 1.3 run record):

============= ======== === ===== ==== ===== ===== ==== === ===== ===== =====
Region        Clusters INV NAND2 NOR2 AOI22 OAI22 XOR2 BUF TIEHI TIELO Cells
============= ======== === ===== ==== ===== ===== ==== === ===== ===== =====
main          28       56  56    56   28    28    28   56  28    28    364
main_bank0    5        10  10    10   5     5     5    14  5     5     69
main_bank1    5        10  10    10   5     5     5    14  5     5     69
band          5        10  10    10   5     5     5    10  5     5     65
checker       27       54  54    54   27    27    27   54  27    27    351
checker_bank0 3        6   6     6    3     3     3    10  3     3     43
checker_bank1 3        6   6     6    3     3     3    10  3     3     43
total         76       152 152   152  76    76    76   168 76    76    1,004
============= ======== === ===== ==== ===== ===== ==== === ===== ===== =====

They are 2.0% of the base's cells and 91.3 um2, and add 0.22 points to the
utilization from which the outline was fixed (52.39% against 52.17%, within
the 53.5% that the floorplan check allows). Every register has a cluster
of its own region within 15.54 um, and six stand more than 15 um from one.
The grid's shift leaves the main copy five clusters more than the checker.

Power
~~~~~

The specification limits static IR drop to 3% per rail at its stated macro
powers of 3.0, 1.0 and 0.8 mW a macro. These are estimates, and sign-off
adds them to each macro's power from its own Liberty model. Sign-off's power
check takes the activity of the sustained hit workload (``test=workload``,
5,970 cycles) at TT (0.7 V). In release 1.1 it gave the figures below, in a
clean build of commit 48193c5 with the power check run alone. The macro
figures rest on the typical-only SRAM models and are estimates, and so is
every total that includes them.

=========================== =========================================== ==========
Group                       Basis                                       mW
=========================== =========================================== ==========
macros, own models          the macro Liberty (estimate)                57.37
macros, added               the specification's 3.0, 1.0 and 0.8 mW     31.20
                            a macro (estimate)
sequential cells            cell Liberty                                16.65
combinational cells         cell Liberty                                11.42
clock buffers and gates     cell Liberty                                5.35
total                       (estimate)                                  121.99
=========================== =========================================== ==========

Without the added macro powers the total is 90.79 mW, which splits as
follows.

=========================== ==========
Kind                        mW
=========================== ==========
internal                    73.59
switching                   15.01
leakage                     2.19
=========================== ==========

The plan's first estimate, about 58 mW, left out the clock energy of the
macro models. Each 256x128 and 256x32 macro's Liberty charges about 2.70 mW
at 1 GHz for its clock edges, whatever its enables do (2.700 mW of internal
power in each of the 12 bank macros), and each 64x64 register file 5.38 mW
for its two clocks. That is 53.9 mW of the macros' own 57.37 mW.

=========================== ===== ================= ================ ==========
Macro                       Count Own model (mW)    Clock edges (mW) Added (mW)
=========================== ===== ================= ================ ==========
256x128 data                8     2.87 to 3.01      2.70             3.0
256x32 check bits           4     2.87 to 3.01      2.70             1.0
64x64 tag register file     4     5.51              5.38             0.8
=========================== ===== ================= ================ ==========

Most of that clock energy is spent on idle macros. On the workload the
macros' enables are high for these shares of the time.

=============================== ==============
Enable                          High
=============================== ==============
bank 0 chip enable              52.5%
bank 1 chip enable              51.7%
tag file write enable           9.1 to 9.3%
tag file read enable            91%
=============================== ==============

The flops are mostly quiet as well. Of the 12,741 flops, 8,041 change in
fewer than 2% of the workload's cycles, yet nearly all of them are clocked
in every cycle. In each copy they are as follows.

=============================== ========= ===========================
Unit                            Flops     Changing in under 2%
=============================== ========= ===========================
order queue                     1,131     1,107
miss tracker                    1,074     1,042
response                        1,102     807
intake                          674       482
tag lookup                      852       about 460
scrubber                        52        41
=============================== ========= ===========================

The lockstep band moves in every cycle, and only 134 of its 1,252 flops are
quiet.

Release 1.2 aims at the figures below, as goals of the build's sign-off
configuration. The cells' own power is ``power_mw`` less
``macro_power_mw``. It is reported beside the total because the macro
savings rest on the macro model.

=============================== =============== ==========================
Figure                          Release 1.1     Release 1.2 aim
=============================== =============== ==========================
``power_mw``                    121.99 mW       at most 97.5 mW (20% less)
cells' own power                33.42 mW        at most 28.3 mW (about 15%
                                                less)
=============================== =============== ==========================

The expected savings are estimates.

=============================== ================================================ ==========
Saving                          Basis                                            mW
=============================== ================================================ ==========
bank macro clocks               12 x 2.70 mW in the cycles that the gate is      about 13
                                shut, 15.5 for an exact enable (48% of
                                cycles), less for the superset
tag file write clocks           4 x 2.69 x 0.91                                  9.8
register gates                  the cells' aim, 33.42 less 28.3                  about 5
=============================== ================================================ ==========

The macro savings alone give about 99 mW, so the aim needs the register
gates as well. Both macro savings rest on the macro model's energy per
clock edge. A compiled SRAM with its enable low draws far less than the
model charges, so on silicon the saving would be smaller.

At about 122 mW the block draws about 174 mA in each of VDD and VSS. Three
percent of 0.7 V is 21 mV, so the grid may have at most about 0.12 ohm of
effective resistance from the supply pins to the worst cell on each rail.
The macros draw about 73% of the current, all of it in the south columns,
so the joins from their M4 pins to M5 carry most of the block's current.
Sign-off measures the drop with the activity of the sustained hit workload.
In release 1.1 its drop check read 2.81% on VDD and 2.52% on VSS at
121.99 mW, an estimate because the SRAM models are typical-only. Release
1.2's release run read 1.75% on VDD and 1.56% on VSS at 90.31 mW.

Size
----

The requirements estimate about 24,000 cells a copy and about 4,000 for the
delay stages, comparator and configuration, about 52,000 in all.
``MISS_ENTRIES`` is set within the 8 to 24 that they accept, to come nearest
that count, and logic is never added to reach a size. Synthesis of the
current RTL (flat, at SS, with a 1,000 ps clock) gave these counts, which
include the 16 macros.

================ ========= ========= ============ ==============
``MISS_ENTRIES`` Cells     Flops     Area (um2)   Against 52,000
================ ========= ========= ============ ==============
16               46,244    11,547    20,283.8     -11.1%
19               49,181    12,131    20,694.9     -5.4%
20               49,833    12,323    20,825.6     -4.2%
21               50,916    12,515    20,978.8     -2.1%
22               52,752    12,707    21,150.2     +1.4%
23               53,058    12,899    21,267.2     +2.0%
================ ========= ========= ============ ==============

``MISS_ENTRIES`` is therefore 22. One step adds a miss entry, a place in the
miss request FIFO and two order queue entries to each copy. That is 96 flops
a copy, and with their compares and selects about 970 cells in all, or about
490 a copy, where the plan assumed 180. Counts for one setting have moved
by up to about 500 cells between synthesis runs of nearly the same RTL, which
is more than the margin by which 22 comes nearer than 21. The sweep is
repeated at RTL freeze.

Targets and results
-------------------

All results are from the release 1.0 build, ``make signoff`` in a clean
clone of commit c0ae4c0, which ended in SIGNOFF PASS, as the run record "The
4:1 die, the event queue change and release 1.0" describes. The bench
results are from the sign-off command's bench check on the RTL, the clock
and cell figures from the project's clock and cell checks on the routed
database, and the slack and IR drop from the sign-off command on the routed
layout.

========================================= ======================== ============================
Target                                    Limit                    Result
========================================= ======================== ============================
sustained hit bytes per cycle             32                       32 (``test=workload``)
uncontended hit latency                   at most 7 cycles         7 (``test=latency``)
mismatch flagged after checker output     at most 3 cycles         2 (``test=lockstep``)
setup slack at SS, both modes             at least 10 ps           +51.6 ps
hold slack at FF, both modes              at least 5 ps            +5.3 ps
clock insertion to flops and SRAM pins    at most 350 ps           297.3 and 291.0 ps at SS
skew at flops                             at most 80 ps            48.9 ps at SS, 36.9 ps at FF
hold buffers                              under 10% of cell area   2.79%
SLVT cells                                at most 35%              7.81%
static IR drop                            at most 3% per rail      2.81% VDD, 2.52% VSS (estimate)
die                                       4:1, at most 44,600 um2  421.2 x 105.3 um, 44,352 um2
========================================= ======================== ============================

The slack limits are the sign-off margins above, which are tighter than
the requirement of no negative slack.

Release 1.1's build, the ECO on that layout, read setup +28.2 ps at SS and
hold +5.6 ps at FF at sign-off, 306.5 ps of insertion to the flops and
291.5 ps to the SRAM clock pins at SS, 56.4 ps of skew at SS and 41.9 ps at
FF, 2.80% hold buffers and 7.89% SLVT cells, with the die unchanged. The
README's table and the run record "The forced scrub as an ECO, and release
1.1" give the rest.

Release 1.2 keeps every target above and adds two power aims, at most
97.5 mW in all and 28.3 mW for the cells alone on the sustained hit
workload (see Power under Floorplan). Release 1.2's release run read
90.31 mW in all and 27.602 mW for the cells, setup +43.7 ps at SS and hold
+7.5 ps at FF, 313.7 ps of insertion to the flops and 301.9 ps to the SRAM
clock pins at SS, 71.4 ps of skew at SS and 51.1 ps at FF, 4.00% hold
buffers and 9.86% SLVT cells, on the same die. The README's table and the
run record "Power recovery for release 1.2" give the rest.

Release 1.3 keeps every target of release 1.2, and holds its base to
release 1.2's insertion figures. Its full sign-off runs (the run record
"Spare cells and a metal-only ECO for release 1.3") read, for the base and
the ECO alike, setup +58.3 ps at SS and hold +9.0 ps at FF, 90.16 and
90.13 mW in all, 27.40 and 27.38 mW for the cells; the base's own clock
check read 313.4 ps of insertion to the flops and 279.9 ps to the SRAM
clock pins at SS, 60.3 ps of skew at SS and 42.8 ps at FF, with 5.05%
hold buffers and 3.27% SLVT cells. The ECO's walk steps under full load
are 1,024 cycles for a bank row and 516 for a tag set, at 31.936 bytes a
cycle.

Release 1.4 keeps every target of release 1.3 but the sustained hit
workload's 32 bytes a cycle, which the forced scrub keeps at 31.936 (a
listed miss). Its full sign-off run (the run record "Two repairs and a new
layout for release 1.4") read setup +39.7 ps at SS and hold +9.1 ps at FF,
90.93 mW in all and 28.25 mW for the cells; its own clock check read
286.7 ps of insertion to the flops and 273.5 ps to the SRAM clock pins at
SS, and a skew with the derates in of 71.9 ps at SS and 49.3 ps at FF, with
4.88% hold buffers and 10.08% SLVT cells. The walk steps under full load
are those of release 1.3's ECO.

Verification
------------

The self-checking testbench compares every response with the L2 image and a
transaction-level reference model, and fails on any fault report it does not
expect. Its runs are the following.

========================= ==========================================================================
Run                       Cases
========================= ==========================================================================
``test=workload``         sustained hits, then mixed traffic, ``FIGURE hit_bytes_per_cycle``
``test=latency``          an uncontended hit, ``FIGURE hit_latency_cycles``, then configuration
                          writes, status reads and reserved requests among reads
``test=miss_rate``        random misses at a 64-cycle L2, beats in any order,
                          ``FIGURE miss_lines_per_cycle``
``test=random``           random traffic over five lines a set with back-pressure everywhere,
                          run with seeds 1 and 2
``test=backpressure``     back-pressure on the response, miss and fault ports, a victim hit
                          behind a nearly full queue, and the order of waiting reports
``test=reset``            each reset alone, during the initialization and in mid-traffic, each
                          followed by an access in its first cycle
``test=ecc_data``         data error injection in each copy and in both, masks, the scrubber
``test=ecc_tag``          tag error injection in each copy and in both, the tag scrub, two
                          uncorrectable events lined up
``test=lockstep``         comparator injection on every group but the miss payload, without a
                          reset in between, re-arm, a mismatch over a waiting report,
                          ``FIGURE mismatch_flag_cycles``
``test=directed``         the cases of findings O1, O3, O4 and R2 of the Tegmine-TL1 design review
``test=event_loss``       the event queue of each copy alone with ``fault_ready`` held low, the
                          case of finding L6 of the Tegmine-TL1 design review, a loss report,
                          normal reporting afterwards, masked events, a random burst, the lost
                          count's saturation and two uncorrectable arrivals in one cycle
``test=scrub_force``      errors planted just ahead of the walk, then a request in every cycle,
                          in three phases (bank rows in both copies after a miss,
                          bank rows in one copy at a time, tag sets behind a replay burst with
                          every miss entry busy), each with the longest time between two steps
                          of the walk (``FIGURE scrub_bank_step_cycles``,
                          ``scrub_copy_step_cycles``, ``scrub_tag_step_cycles``)
========================= ==========================================================================

Release 1.1 added ``test=scrub_force`` to release 1.0's bench as a patch
(see Release 1.1 below), and release 1.2 folded that patch into the bench.
The bench holds the sign-off command's limit of twelve runs by running the
two random seeds in one run (``test=random +seed=1 +seeds=2``), one after
the other with a reset between, which checks everything the two runs
checked. The ECO of release 1.3 has a bench of its own, a patch on this
one (``eco/tb.patch``) with the same twelve runs. Its new cases join
existing runs:

========================= ==========================================================================
Run                       Cases added for release 1.3
========================= ==========================================================================
``test=latency``          a lone hit in an idle block, each from a reset of its own, swept over 13
                          arrivals around the cycle in which an overdue read would act, for a tag
                          set at interval 600 and a bank row at interval 2,000; each answers in 7
                          cycles
``test=directed``         all 22 miss entries filled with the L2 held, one retired, the other
                          lines read again: exactly 22 miss requests (the miss tracker's
                          ``ENTRY_FILL`` compare)
``test=scrub_force``      the reference model's force periods of 512 and 1,024 cycles and one
                          qualifier cycle a step, and two phases at interval 0 (a tag set after
                          reset, a bank row after a walk at interval 1): 2,600 hits back to back
                          lose no cycle, and once the interval is written to 0xFFFF the first gap
                          comes exactly 519 or 1,028 cycles later
========================= ==========================================================================

Each new case failed on a bad copy of the RTL: without the force count's
hold at interval 0 (the gap came at 11 and 9 cycles), with the old periods
(step bounds of 1,042 and 530 cycles over 1,033 and 521), without the
qualifier (8 cycles at three arrivals), and with the ``ENTRY_FILL`` mutant
planted by hand.

Release 1.4's bench (``patches/tb.patch``) keeps those cases and adds
three more to existing runs, each of which fails on release 1.3's RTL:

========================= ==========================================================================
Run                       Cases added for release 1.4
========================= ==========================================================================
``test=lockstep``         a main-copy double-bit error read one edge after a comparator injection
                          write, for every group with ``fault_ready`` high, and with
                          ``fault_ready`` held low for 200 cycles, once with a second injection
                          and once with a level 1 report that the injection displaces; the real
                          mismatch must come as the next level 3 report, and the flag is used
                          after it
``test=latency``          lone hits 1,998 to 2,006 cycles after an interval write of 2,000, each
                          from its own reset; and at the reset interval of 256, rows with
                          corrected errors whose level 1 reports mark the scrub reads, bursts of
                          820 hits that leave the next row overdue, and one lone hit per burst
                          at each edge from 12 cycles before to 2 cycles after the report of that
                          row's ordinary read; every hit answers in 7 cycles
========================= ==========================================================================

On release 1.3's RTL the lockstep run reports ``3/01 2/38`` where it
expects ``3/01 3/08 2/38``, and the latency run answers the hit taken
2,002 cycles after the interval write, and the burst case's hit 8 cycles
before the report, in 8 cycles.

The bench now also checks, at the end of ``test=scrub_force``, the hits
behind a forced scrub read that Known weaknesses lists. At bank rows (rows
0 to 7 with a corrected error in both halves, interval 40 until the main
copy's report of row 0, bank 0, then 2,000) twelve cases put a first hit
1,200 to 1,475 cycles after the last report and one to five hits behind
it, each in the due row's bank or in the other bank; every hit's latency
(7, 8 or 9 cycles), the forced read's report 11 cycles after the first
hit, and one report of each copy for each row read are checked. At tag
sets four cases, each from its own reset at interval 600, check every
hit's latency. With the scrubber's busy test narrowed by hand to a read in
the target's own bank, the run fails: the forced read is reported 15
cycles after a first hit in the other bank, and two hits answer in 7
cycles where 8 are expected. Those cases came after release 1.4's record.
With them (commit fce4664), the sign-off command's bench, coverage and
mutants items passed with the record's figures (lines 100%, branches
99.70%, mutants 29 of 30 and 18 of 20 in control logic, the same three
survivors), and its gate-level runs passed 24 of 24 on release 1.4's
synthesized and final netlists.

Mutation testing by the sign-off command in the release 1.0 build caught
29 of 30 mutants over all modules (97%, against a required 85%, with two
more proved equivalent) and 18 of 20 in the control logic (90%, against a
required 70%). Coverage was 100% of lines and 99.05% of branches. Three
mutants survive: the chip enable of the main copy's first low data SRAM
held at 1, bit 13 of the checker's corrected data error counter held at 0,
and the reset condition of the miss tracker's poisoned flags held at 0. By
reasoning, none of them can be seen at the ports. The first only adds SRAM
reads whose data is never taken, the second is in the checker copy, whose
counters the status word does not carry, and the third lets the flags
change while the reset is held, when no miss can be allocated or poisoned.
No proof of that was run, so they stay listed as surviving. The draws of
releases 1.1 and 1.2 left four survivors, which the README lists: the chip
enable of one data SRAM held at 1, bit 13 of the checker's corrected data
error counter held at 0, a constant bit of the miss tracker's compare with
``ENTRY_FILL``, and the order queue's term of a bank gate's enable held
at 1. On the ECO's patched RTL the bench catches 29 of 30 and 18 of 20,
with coverage of 100% of lines and 99.39% of branches (the ECO's sign-off
run of the release 1.3 run record). The ``ENTRY_FILL`` mutant is now
caught. Three survive, none visible at any port: the data SRAM's chip
enable held at 1 only adds reads that the read register never loads (the
wrapper's assertion flags it in RTL simulation, but the mutant runs read
the RTL without assertions), the bank gate's term held at 1 only opens the
gate more often, and the checker's counter bit reaches only the half of
the checker's status word that the comparator masks. The two branches not
covered are the walk's wrap to position 0: one cannot be reached, since
position 575 is a bank row, and the other needs a whole walk.

Model checking
--------------

Two Murphi models are in model/. One holds the messages between the cache
and the L2, and the other follows the lookup, queue, miss tracker, fill and
tag-write pipeline cycle by cycle. ``make model`` runs them outside CI.
Both are cut to the smallest size at which requests meet on one set, one
way and one miss entry, and ``make model`` runs fourteen configurations in
about five minutes (the run of 20 December, on a loaded machine).

============================== ========= ============ ==============================
Configuration                  States    Checker (s)  Outcome
============================== ========= ============ ==============================
messages, no reset             85,502    3            pass, progress checked
messages, one reset            171,042   7            pass
L2 without its drain duty      63-2,575  0            fails (three runs)
pipeline, revised rules        237,135   48           pass, progress checked
pipeline, two sets             1,684,184 59           pass, safety only
original plan's rules          64,200    6            wrong data at the port
correct stage, two-write check 25,201    1            wrong data at the port
partner word from allocation   45,703    3            wrong data at the port
merge waits on landed beats    5,738     0            deadlock
============================== ========= ============ ==============================

The messages model is one set of 3 ways, 4 lines, 2 miss entries, an order
queue of 4 and 6 reads; the pipeline model is one set of 2 ways (the two
ways of one tag word), 3 lines, 2 miss entries, a queue of 4 and 5 reads.
They leave out ECC, the scrubber, configuration and status requests, request
IDs, the lockstep copies, the pseudo-LRU order (the victim is a free choice)
and, in the pipeline model, reset.

What they found and what had to be decided:

* The tag register file has no usable write mask, so every tag write
  rewrites both ways of its word. The completion write must take the other
  way's word from a read that has seen every later write to the set. The RTL
  does this by sending completions through the lookup pipeline with a
  checked read of their own; taking the word from the allocation's read
  returns another line's data.
* A read that merges with a miss must wait only for beats the miss still
  owes, or the order queue deadlocks.
* The stale window must count from the tag read edge itself. A window that
  counts back a fixed number of cycles from the compare fails as soon as
  the correct stage is added, with no hold at all.
* The original plan's rule (replay only after a hold longer than the
  two-cycle check) returns another line's data after a hold of one or two
  cycles behind a full queue, which is the second review's case.
* Without the L2's duty to deliver or drop pre-reset beats during the
  initialization, a reused miss ID takes an old beat and a read returns half
  of another line with clean ECC.

The pipeline model checks the replay-instead-of-waiting rule of the RTL, but
not its reservation of queue room at the index or its completion through the
pipeline; those rest on the bench.

RTL freeze
----------

The RTL is frozen at commit 25f83f4, with ``MISS_ENTRIES`` = 22. The
outline above was fixed from that netlist, and its die area of 44,352 um2
is now a goal of the block (at most 44,600 um2). A later change to the RTL needs a reason from
a report, a review or a failing test, and is recorded with it in
``runs/``.

The event queue rule under Events was changed after the freeze, for finding
L6 of the Tegmine-TL1 design review. Before the change, an uncorrectable
event that found the waiting places full was lost and only counted, like a
corrected one, and the safety island did not hear of it. The change adds
four flops and their logic to each copy, and the outline stays as frozen. A
synthesis run of the changed RTL with the project's synthesis script gave
52,936 cells, 12,715 of them registers, and 21,175.0 um2, against 52,752,
12,707 and 21,150.2 um2 for the frozen RTL, and synthesis's estimate of
the layout met the clock with 26 ps to spare (9 ps for the frozen RTL).
Release 1.0 was built from the changed RTL (run record "The 4:1 die, the
event queue change and release 1.0"). With the outline as frozen, the
changed netlist's 8,801.1 um2 of cells after the scan-flop swap fill the
core to 53.16% at the floorplan, against 53.10% for the frozen netlist.

Release 1.1
-----------

Release 1.1 added the forced scrub (see Scrubber) to the block that
release 1.0 handed over, as a functional ECO on release 1.0's routed
database, with the periods of 1,024 and 2,048 cycles. Release 1.0's RTL,
bench, constraints and flow stayed as they were, so that ``make`` still
built its routed database. The RTL and bench changes were patches in
``eco/`` that make applied to copies under ``build/eco/src``. Release 1.2
folded them into ``rtl/`` and ``tb/``, and the scripts named below stand at
release 1.1's commit (ea30a92).

The ECO is made in three steps.

1. The patched RTL is synthesized with release 1.0's script.
2. ``flow/eco_patch.py`` compares that netlist with release 1.0's routed
   netlist. Registers keep their names, gates and nets do not, so the two
   are simulated with the same random values on every register output,
   port and macro output, and an endpoint (a register's D, a macro input,
   an output port) whose values differ is changed. Where the change enters
   the logic, a start net whose values come close to those of a new net is
   given the new net's logic when that makes endpoints equal and breaks
   none (a substitution point). The change to the order queue's credit, for
   instance, reaches 1,123 registers of each copy through the queue's write
   enables, and one substitution of a few gates at the credit net makes
   them all equal. The cones of the endpoints still changed are copied,
   gates left without loads are removed, and the result is checked again
   on other random values. A substitution that this check finds wrong is
   blocked and the patch is made again. The sign-off command's equivalence
   check then proves the final netlist against the patched RTL.
3. ``flow/eco_scrub.tcl`` applies the edits to release 1.0's routed
   database. New cells are placed at the mean place of the cells they
   connect to and legalized around the locked start cells. The 26 new flops
   join the chain of the nearest start flop of their copy. The nets whose
   pins changed are routed again, and timing is repaired on the extracted
   wires with the start cells untouchable: repair may size new cells and
   add buffers, and start cells on paths still under the setup margin
   change from LVT to SLVT, which keeps their place and footprint. The
   finishing stage of release 1.0 then fills the rows and writes the final
   database, DEF and GDS.

The size of the ECO is bounded as follows, and the bounds are goals of the
ECO's sign-off configuration.

===================== ======= ==============================================
Figure                Bound   Basis
===================== ======= ==============================================
cells added           500     the patch's cells (376 with 26 new flops) and
                              repair's buffers (about 20)
cells removed         100     the patch's removed gates (79), each listed as
                              an exception of the frozen placement
cells moved           0       every start cell is locked
cells resized         50      threshold swaps only (6 in the ECO stage)
nets routed again     2,000   about four nets for each added cell
===================== ======= ==============================================

Release 1.3
-----------

Release 1.3 is the block as it would go to a tape-out that expects
metal-only fixes. It has two sign-off configurations.

========================= ==================================================
Configuration             Build
========================= ==================================================
``tegmine_tl1``           the base: release 1.2's RTL, bench and
                          constraints, unchanged, built from RTL with spare
                          cells in the base layers
``tegmine_tl1_metal_eco`` the ECO: the halved scrub force periods, made on
                          the base's final database by metal and via edits
                          alone
========================= ==================================================

The ECO is release 1.3's delivered block.

Base
~~~~

The base is release 1.2's build with one stage added, the spare cells (see
Spare cells under Floorplan), between the power grid and the first
placement. Its outline, macro places and pins are release 1.2's, so its LEF
and pin order file are release 1.2's, and release 1.1's, byte for byte. It
holds every target of release 1.2: both power goals, the setup and hold
margins of 10 and 5 ps, skew within 80 ps, insertion within 350 ps and no
worse than release 1.2's 313.7 ps to the flops and 301.9 ps to the SRAM
clock pins, the hold-buffer and SLVT shares, IR drop and the 4:1 die.
Release 1.2's miss of the 300 ps insertion budget stays open.

Change
~~~~~~

The change is in the scrubber alone (``eco/rtl.patch``). The end counts of
the force count become 507 and 1,019, and the qualifier
``pressed = forced && !idle_seen`` takes the place of ``forced`` for the
index slot and for the hold in the waiting state, while the hold in the
rewrite cycle stays on ``forced`` (release 1.4 moves it to a register, see
Release 1.4). No register is added.
The 11-bit force count holds the new end counts, and ``idle_seen`` is
already a register.

The edit to the compare is small because the end counts differ in two
bits only. The old ones are 2,043 and 1,019 (111 1111 1011 and
011 1111 1011 in binary), and the new ones 1,019 and 507 (011 1111 1011
and 001 1111 1011). Bit 10 was compared with 1 for a bank target and 0
for a tag target, and is now compared with 0. Bit 9 was compared with 1,
and now follows the target as bit 10 did. The other nine bits are
unchanged.

The bench's patch (``eco/tb.patch``) changes the reference model and the
scrub bounds, and takes up what the locked bench left to the next
functional release. The bench may have at most twelve runs and cannot reach
inside the design, so new cases join existing runs, and a surviving mutant
that no port can show gets an assertion in the RTL patch, where the mutant
runs keep RTL assertions, or stays listed with its reason. make applies
both patches to copies under ``build/eco/src``, as in release 1.1.

Metal-only ECO
~~~~~~~~~~~~~~

Two flat syntheses of nearly the same RTL match only by register name, and
release 1.1's patch generator copied the fan-in cones of changed endpoints
as new cells, which a metal-only change forbids. The edit is therefore
worked out by hand on the base's final netlist, on the cones of the
scrubber's force count (``force_count``), its overdue flag (``overdue``)
and its free flag (``idle_seen``) in each copy, and written down as a list
of connections (``eco/scrub_edit.txt``) with the reasoning for each copy.
The flat synthesis built the two copies' cones differently, so the lists
differ. Each line of the list is checked against the base before anything
changes, so an edit made for one base is never applied to another.

In both copies the compare is an AND of the count's bits against the end
count, with bit 10 compared against the target's kind. The edit moves
three pins (four in the checker, where one gate reads bit 10 twice): the
gate that compared bit 10 with the kind now reads bit 9, and the gate that
read bit 9 now reads bit 10 inverted (the flop's QN), so that bit 10 must
be 0. The qualifier needs spare gates. The forced term of each copy also
feeds the force count's clock gate and the rewrite-cycle hold, which must
keep it, so ``idle_seen`` is ORed in beside it instead, into the term that
names the target's kind:

============ ========================================= ========================
Copy         Term                                      Spares
============ ========================================= ========================
both         forced tag read: !tag becomes             NAND2 of tag and
             !tag | idle_seen                          idle_seen's QN
main         waiting-state bank hold: its second tag   INV of idle_seen's QN
             input becomes idle_seen
main         due: !overdue becomes !overdue |          INV of overdue's QN and
             idle_seen                                 a NAND2
checker      waiting-state bank hold: tag becomes      NAND2 of !tag and
             tag | idle_seen                           idle_seen's QN
checker      due: overdue becomes overdue & !idle_seen INV of idle_seen's QN
                                                       and a NOR2
============ ========================================= ========================

Each copy uses four spares of its own region (main: two NAND2 and two INV
from clusters ``spare_main_c13`` and ``spare_main_c08``; checker: two NAND2,
an INV and a NOR2 from ``spare_checker_c18`` and ``spare_checker_c17``).
Each spare is the nearest unused one of its kind to the cells on its path
with the least slack: placed by the mean of all the cells it joins, a
checker NAND2 stood 50 um from its load and the ECO missed setup by 34 ps.
In all, 26 pins move and 29 nets are routed again, among them the four
clusters' tie nets, whose used inputs leave them.

The ECO stage applies the list to the base's final database (``6_final``,
with its fill and the base's hold buffers), which is also the start of the
frozen table. It reconnects pins of spare and existing cells and does
nothing else. No cell is added, removed, moved or resized, fill and ties
included, and no filler placement, repair or detailed placement runs.

The wires of the nets that the edit touches are removed, and those nets are
routed alone, with every other wire held as it is. We do not use the
router's incremental mode, because it also moves neighbouring wires and
clock trunks, which the frozen clock tree item does not see. A few
picoseconds moved on a trunk, or on the input net of a checker bank macro,
would take FF hold (+7.5 ps in release 1.2, against the 5 ps margin) or
skew (71.4 ps of 80 ps at SS) past its limit. Instead every other net is
written as a special net whose wires are fixed shapes
(``flow/eco_wires.py``), the router routes the touched nets in that
layout, and their routes are spliced back into the edited one. They route
on M1 to M4: with M2 to M4 alone the router left seven spacing violations
at a checker spare, whose pins stand between its neighbours' tied pins.
Two touched nets, the copies' tag terms, ran partly on M5 in the base and
lose those pieces.

The ECO's sign-off configuration has a ``[frozen]`` table whose start is
the base's final DEF. It keeps the ports, pins, pin order, outline,
placement, base layers and clock tree, and the wires and vias of M5 to M9,
with the two tag-term nets as the only exception. Its goals hold cells
added, removed, resized and moved at 0 and the nets routed again at 40 at
most. The configuration's synthesis netlist is the patched RTL's. The
sign-off command's equivalence check leaves twelve points of the ECC cones
undecided between that netlist and the edited one, whose cones the base's
synthesis mapped differently, so ``make eco-equiv`` proves the ECO's
netlist against the patched RTL with the project's own equivalence run
(see the README for how that stands in). ``make eco-clock-compare``
compares each clock sink's arrival, skew, insertion and hold slack on the
ECO's layout with the base's, both extracted from their DEFs.

The ECO must give SIGNOFF PASS with every ``[frozen]`` item passing, the
scrub bounds of 564 and 1,077 cycles as goals (see Cost and bound), every
other goal and margin of the base, and a LEF equal to the base's.

Release 1.4
-----------

Release 1.4 is the block as now built and delivered: release 1.3's RTL
with two repairs, laid out anew from synthesis with the spare cells in its
base layers. The rewrite-cycle repair needs a new register in each copy's
scrubber, and the base holds no spare flop (see Spare cells under
Floorplan), so it cannot be made by metal and via edits. The outline, macro
places and pins stay as in release 1.3, and the block has one sign-off
configuration, ``tegmine_tl1``.

``rtl/`` and ``tb/`` stay locked at release 1.2. ``patches/rtl.patch``
holds release 1.3's scrub change and the two repairs, ``patches/tb.patch``
the bench's changes, and make applies both to copies under ``build/src``,
which synthesis and the bench read. The repairs are these.

* Mismatch behind an injected report (``tl1_safety``). A real mismatch
  that the comparator finds while the report of an injected mismatch waits
  is kept and reported right after that report is accepted (see Lockstep,
  reset and safety). The design review's entry is L7.
* Rewrite cycle (``tl1_scrubber``). Only a read that started forced holds
  the banks in its rewrite cycle (see Forced scrub), so a lone request is
  answered in 7 cycles at any interval. The entry is M6.

The configuration holds every target of the specification, the two power
goals of release 1.2, and the scrub bounds of 564 and 1,077 cycles (see
Cost and bound) as goals.
