Tegmine-TL1 interface
=====================

Tegmine-TL1 is a read-only 16 KB texture L1 cache with 64-byte lines. It
takes read requests from the texture address and filter unit on the north
edge, returns 32 bytes per read, and fetches missing lines from the L2 fabric
stop on the south edge. Two copies of the cache run two cycles apart and a
comparator checks them; faults go to the safety island on the east edge.
Everything in this document is seen at the ports of ``tegmine_tl1``. It is
written so that a testbench can be built from it without reading the RTL.

All ports are synchronous to the rising edge of ``clk``. Every functional
port is registered at the block edge: inputs go straight into flops and
outputs come straight from flops. The ready inputs (``resp_ready``,
``miss_ready``, ``fault_ready``) also steer the load of their own port's
output register, as a registered valid/ready sender must.

Ports
-----

========================== ===== ===== ===== =================================================
Port                       Dir   Width Edge  Description
========================== ===== ===== ===== =================================================
``clk``                    in    1     north clock, 1.0 GHz (10 ns in scan shift)
``rst_n``                  in    1     north reset, active low, asynchronous to ``clk``
``req_valid``              in    1     north request valid
``req_ready``              out   1     north request ready
``req_addr``               in    37    north byte address, or register number and value
``req_id``                 in    6     north tag returned with the response
``req_type``               in    2     north 0 read, 1 configuration write, 2 status read, 3 reserved
``resp_valid``             out   1     north response valid
``resp_ready``             in    1     north response ready
``resp_data``              out   256   north response data
``resp_id``                out   6     north ``req_id`` of the request answered
``miss_valid``             out   1     south miss request valid
``miss_ready``             in    1     south miss request ready
``miss_addr``              out   31    south line address (byte address bits 36 to 6)
``miss_id``                out   5     south miss entry, returned with the fill beats
``fill_valid``             in    1     south fill beat valid
``fill_ready``             out   1     south fill beat ready
``fill_data``              in    256   south fill beat data
``fill_id``                in    5     south ``miss_id`` of the miss that the beat answers
``fill_beat``              in    1     south beat number
``fault_valid``            out   1     east  fault report valid
``fault_ready``            in    1     east  fault report ready
``fault_level``            out   2     east  1 corrected, 2 uncorrectable, 3 lockstep mismatch
``fault_syndrome``         out   8     east  details of the report
``scan_en``                in    1     east  scan shift enable
``scan_in``                in    16    east  scan chain inputs
``scan_out``               out   16    east  scan chain outputs
========================== ===== ===== ===== =================================================

Handshakes
----------

Every interface is valid/ready. A transfer happens at a rising edge where
both ``valid`` and ``ready`` are high. Once a sender raises ``valid`` it
holds ``valid`` and the payload until the transfer, with two exceptions:
a reset withdraws every output ``valid`` of the block, and a pending fault
report can be raised to level 3 (see Fault reports). ``ready`` may change in
any cycle and may depend on nothing but the block's own state. The block
never waits for its own ``valid`` to be accepted before raising ``ready``
on another port.

``req_ready`` comes from a flop. The intake holds up to eight requests
behind its port register, so ``req_ready`` falls one cycle after the block
runs out of room, and a request offered in that cycle is still taken. At full rate the block takes
one request per cycle.

``fill_ready`` is high in every cycle in which the block is out of reset,
including the initialization after reset. A fill beat is written in
whatever cycle it arrives.

Requests
--------

============ =================== ======================================================
``req_type`` Name                Effect and response
============ =================== ======================================================
0            read                returns the 32 bytes at ``req_addr[36:5]``; bits 4 to 0 are ignored
1            configuration write writes register ``req_addr[36:32]`` with ``req_addr[31:0]``; zero data
2            status read         returns the status word below
3            reserved            no effect other than a count; zero data
============ =================== ======================================================

Every request gets exactly one response, and responses leave in request
order, whatever their type and whether a read hits or misses. A read
returns the bytes of the line as the L2 holds it: byte ``i`` of
``resp_data`` (bits ``8i+7`` to ``8i``) is the byte at address
``{req_addr[36:5], 5'b0} + i``.

IDs are not checked for uniqueness; the block returns ``req_id`` unchanged
with the response.

Address split
-------------

============ ========= ==================================
Field        Bits      Use
============ ========= ==================================
tag          36 to 12  25 bits, compared in the tag lookup
set          11 to 6   64 sets of 4 ways
bank         5         which half of the line (bank 0 or 1)
offset       4 to 0    ignored
============ ========= ==================================

Timing of a hit
---------------

A read that hits, with no other request in the block, no fill beat or tag
write in the cycles before it and ``resp_ready`` high, is answered with ``resp_valid`` high seven cycles after its request
transfer: if the request transfers at rising edge ``n``, ``resp_valid`` is
first sampled high at edge ``n + 7``. This is the hit latency (the
specification's limit is 7 cycles), and it holds at every scrub interval.
With a request in every
cycle and ``resp_ready`` held high, hits are answered one per cycle, which
is 32 bytes per cycle, less the cycles that forced scrub reads take.

Misses
------

A read whose line is neither present nor already being fetched allocates a
miss entry and sends one miss request with the line address and the entry
number. A read to a line that is already being fetched merges with that
miss and sends no request. The block sends at most one miss request for a
line while that line is being fetched, and never a second one while the
first is outstanding. Miss requests leave in the order in which the misses
were found, which is request order.

The L2 answers each miss request with exactly two fill beats, ``fill_beat``
0 (bytes 0 to 31 of the line) and 1 (bytes 32 to 63), each carrying the
``fill_id`` of the miss. The beats of one miss, and the beats of different
misses, may arrive in any order and in any cycle after the miss request's
transfer, with any gaps. A read waiting on a miss is answered as soon as
the beat that holds its half of the line is written, which can be before
the other beat arrives. The line becomes valid for later lookups when both
beats are written.
A miss entry is free for reuse only after both of its beats have arrived,
so the L2 never sees an ID reused while it still owes beats for it.

The block has ``MISS_ENTRIES`` miss entries (IDs 0 to ``MISS_ENTRIES`` - 1)
and an order queue of ``2 * MISS_ENTRIES`` entries. When they are full,
``req_ready`` falls until room is made.

A fill beat whose ID names no waiting miss entry is accepted and dropped.

Responses and back-pressure
---------------------------

``resp_ready`` may be held low for any number of cycles. The block then
stops taking requests once its response FIFO, order queue and pipeline are
full, and loses nothing. From an empty block with ``resp_ready`` held low,
2 x ``MISS_ENTRIES`` + 12 hits are taken before ``req_ready`` falls (56 at
22 entries, 28 at 8). ``miss_ready`` may also be held low for any number
of cycles; the miss request waits, later misses wait behind it, and hits
keep flowing until a response behind a waiting miss blocks the queue.
``fault_ready`` may be held low for any number of cycles; see Fault reports.

Configuration registers
-----------------------

A configuration write takes effect before any request accepted after it is
looked up, and is answered in order with zero data. A write to a register
number not listed here has no effect. Registers are cleared to their reset
values by every reset.

==== ====================== ======= =====================================================
Num  Name                   Reset   Fields
==== ====================== ======= =====================================================
0    scrub interval         256     [15:0] free cycles per scrub read; 0 stops the scrubber
1    fault mask             0       [0] masks level 1 reports, [1] masks level 2 reports
2    data error injection   0       see below
3    tag error injection    0       see below
4    comparator injection   --      see below; the write itself is the action
==== ====================== ======= =====================================================

The fault mask removes events of the masked levels before they are
queued, and the status counters still count them. The mask acts on
arriving events only, so a loss report is never masked. A lockstep mismatch
cannot be masked.

Error injection (registers 2 and 3) arms an XOR mask that is applied once,
to the codeword of the next write of that kind, in the copies that the
write selects. Writing the register again replaces the armed mask; writing
it with bit 31 clear disarms it.

========= ==========================================================================
Bits      Data error injection (register 2)
========= ==========================================================================
31        arm
29        apply in the checker copy
28        apply in the main copy
25 to 24  which 64-bit word of the fill beat (0 is bits 63 to 0 of ``fill_data``)
15        flip a second bit as well
14 to 8   second bit of the 72-bit word codeword (0 to 63 data, 64 to 71 check bits)
6 to 0    first bit of the 72-bit word codeword
========= ==========================================================================

A bit number above 71 flips nothing. Naming the same bit twice flips it
once, because the masks of the two bit numbers are ORed. The mask is
applied to the next fill beat written into a data bank of the selected
copy. The word written is then wrong in the SRAM and its error
shows on the next read or scrub of that word.

========= ==========================================================================
Bits      Tag error injection (register 3)
========= ==========================================================================
31        arm
29        apply in the checker copy
28        apply in the main copy
15        flip a second bit as well
12 to 8   second bit of the 32-bit way codeword (0 to 24 tag, 25 valid, 26 to 31 check bits)
4 to 0    first bit of the 32-bit way codeword
========= ==========================================================================

A bit number above 31 flips nothing. Naming the same bit twice flips it
once, because the masks of the two bit numbers are ORed. The mask is
applied to the next tag write of the selected copy that is caused by a
request: the allocation write at a miss, or the completion write when the
second beat of a fill lands. Writes by the initialization and by the
scrubber are not affected.

A write whose copy-select bit is clear for a copy disarms that copy's mask,
so an error can be put into one copy alone. A corrected error in one copy changes nothing at the
data ports and is reported at level 1 with that copy named; it is not a
lockstep mismatch. An uncorrectable error in one copy makes the copies
return different data or take different misses, and is reported at level 2
by that copy and then at level 3 by the comparator.

Comparator injection (register 4) tests the comparator. ``req_addr[10:8]``
selects the compared group and ``req_addr[7:0]`` a bit within it (groups as
in the table below; the bit number is taken modulo the group's width). The comparator inverts that bit of the checker's outputs in the first
cycle in which the checker presents the response to this same write, and
the inverted bit counts as a difference in that cycle whether or not the
group's payload is compared then, so a mismatch is seen whatever the
traffic. If a second injection write transfers no later than the edge at
which the first write's response is first sampled with ``resp_valid`` high,
the second target replaces the first. A second write that transfers one
edge later does not. Group 7 inverts nothing.

===== ================= ===== ===================================================
Group Name              Width Compared bits, in order from bit 0
===== ================= ===== ===================================================
0     request ready     1     ``req_ready``
1     response valid    1     ``resp_valid``
2     response ID       8     ``resp_id``, status-read flag, injection-write flag
3     response data     256   ``resp_data`` (bits 255 to 128 of a status read excepted)
4     miss valid        1     ``miss_valid``
5     miss address, ID  36    ``miss_addr``, then ``miss_id``
6     fill ready        1     ``fill_ready``
===== ================= ===== ===================================================

The status-read flag and the injection-write flag mark a response that
answers a status read or a comparator injection write; they are internal to
the block and compared like the port signals. The same write also
re-arms the mismatch flag, as described under Fault reports, so the test
can be repeated without a reset, and a real mismatch during or after the
test is still reported, with the one exception given there.

Status read
-----------

A status read returns one 256-bit word. Counters count from reset and stop
at their largest value. The counters of error events are the main copy's
own and are not compared between the copies, because a corrected error in
one copy is not a lockstep fault; every other field is compared.

========== =============================== =========
Bits       Field                           Compared
========== =============================== =========
15 to 0    scrub interval                  yes
17 to 16   fault mask                      yes
23 to 18   zero                            yes
31 to 24   ``MISS_ENTRIES``                yes
47 to 32   reserved requests (type 3)      yes
127 to 48  zero                            yes
143 to 128 corrected data errors           no
159 to 144 uncorrectable data errors       no
175 to 160 corrected tag errors            no
191 to 176 uncorrectable tag errors        no
199 to 192 lost error events (see below)   no
255 to 200 zero                            no
========== =============================== =========

The counts include every event raised up to some cycle between the status
read's transfer and its response; the exact cycle is free. The lost count
takes every event that the main copy's event queue lost (see Fault
reports), corrected events displaced by uncorrectable ones included. Masked
events and loss reports are not counted. Because the safety island does not
read this count, an uncorrectable event lost from the queue is also
reported by a loss report.

Errors and their handling
-------------------------

Tags are protected by SEC-DED per way (25 tag bits and a valid bit, 6 check
bits). Data is protected by SEC-DED per 64-bit word (8 check bits).

* A single-bit error in a tag is corrected before the compare, so the
  lookup behaves as if there were no error. It is reported at level 1 by
  every operation that reads its set, until the scrubber or another tag
  write to the same register-file word rewrites it.
* A double-bit error in a tag makes that way a miss; it is reported at
  level 2 and the way becomes the next victim of its set.
* A single-bit error in data is corrected in the response and reported at
  level 1.
* A double-bit error in data returns the word as read, is reported at
  level 2, and invalidates the line, so the next read of it misses and
  refetches it. One invalidation can wait at a time. A second one raised
  while it waits is dropped (the error is still reported), and that line
  stays valid. A scrub read that finds an uncorrectable data word reports
  it at level 2 and leaves the line valid, and the next request read of the
  word invalidates the line.
* The scrubber walks every tag set and then every bank row, one word a
  step, and after a reset the walk starts at tag set 0. After each read it
  spends three cycles in its read and check states, and from the fourth
  cycle on it counts the free cycles of its next target. It reads once the
  count reaches the scrub interval, so in an idle block a step takes the
  interval plus three cycles. At an interval of 1 it reads every fourth
  cycle (10 tag sets in 40 cycles, a walk in 2,304 cycles), and at the reset
  interval of 256 a walk takes 576 x 259 = 149,184 cycles. A tag set is
  free when no other tag operation takes the lookup pipeline, and a bank
  row is free when no fill writes that bank and no read goes to either
  bank. It rewrites a row in which it found an error, unless a fill or tag
  write reached it after the scrub read, in which case the rewrite is
  dropped.
* A scrub read that has not come within 512 cycles of the last one (tag
  set) or 1,024 cycles (bank row) is overdue, whatever the interval, as
  long as the interval is not 0. An overdue read is forced only in a cycle
  that follows one in which its target was not free, in the sense of the
  item above. After a free cycle it waits for the interval like any other
  scrub read. Under full load the interval register
  therefore sets nothing: the walk advances one tag set per 512 cycles and
  one bank row per 1,024 cycles, plus any cycles that fills take, and a
  whole walk takes about 557,000 cycles. Under lighter load the interval
  sets the pace, and the forced read comes only when the free cycles run
  short. A forced read delays requests and responses as described under
  Requests that wait for the scrubber.

Fault reports
-------------

================ ======================================================================
``fault_level``  ``fault_syndrome``
================ ======================================================================
1, 2             [7] copy (0 main, 1 checker), [6] source (0 data, 1 tag), [5] data bank
                 or tag macro (ways 0-1 in macro 0, ways 2-3 in macro 1), [4:3] word of the
                 bank row or way of the set, [2:0] zero
2 (loss report)  [7] copy, [6:1] zero, [0] one: that copy lost one or more uncorrectable
                 events since its previous loss report
3                one bit a compared group that differed: [0] request ready, [1] response
                 valid, [2] response ID, [3] response data, [4] miss valid, [5] miss address
                 and ID, [6] fill ready, [7] zero
================ ======================================================================

The copies send their error events to the fault reporter separately. One
access raises at most one event, for its worst error, so the counters count
events rather than bits. Each copy queues up to four events, in its port
register and three waiting places. The oldest waiting level 2 entry goes
first, or else the oldest entry, and an event already in the port register
leaves ahead of a newer, more severe event of the same copy. The events of
one cycle arrive uncorrectable first, then data before tag, and each takes
a free waiting place if there is one. A place is free in a cycle if it was
empty at the start of that cycle. An arrival that finds no free place is
handled as follows:

* An uncorrectable event displaces the newest waiting corrected event,
  which is lost, and becomes the newest entry.
* An uncorrectable event that finds only level 2 entries waiting
  (uncorrectable events and loss reports) is lost and sets the copy's loss
  flag.
* A corrected event is lost.

While its loss flag is set, a copy queues one loss report in the first
cycle in which a waiting place is free, ahead of the events arriving in
that cycle, and clears the flag. A loss in the same cycle sets it again.
The loss report is a level 2 entry, presented like any other and never
lost, and it stands for every uncorrectable event lost since the previous
one. Reset clears the flag. A masked event is neither queued nor counted
as lost.

The reporter presents one report at a time: level 3 first, then level 2,
then level 1, oldest first within a level, and the main copy's event before
the checker's when both arrive in one cycle.
``fault_valid`` is low for at least one cycle between two reports of level
1 or 2, so such reports leave at most one every two cycles.

The comparator checks ``req_ready``, ``resp_valid``, ``miss_valid`` and
``fill_ready`` in every cycle, and the payload of a response or miss request
in every cycle in which the main copy's valid is high. It starts two cycles
after both copies have left reset. The first mismatch is latched; it is
reported once at level 3, two cycles after the checker's output that
differed (the specification allows three). A report that is waiting for
``fault_ready`` when a mismatch is found is raised to level 3 at once, with
the mismatch syndrome; the report it displaced is presented next, ahead of
any other waiting report. Later
mismatches are not reported until a reset or a re-arm by a comparator
injection write.

A comparator injection write re-arms the flag provided no level 3 report is
waiting, and its injected mismatch is then reported. A mismatch that the
comparator finds in the same cycle as the injected bit shows in that
report's syndrome. Say the injected report is first sampled with
``fault_valid`` high at edge i and transfers at edge t. A real mismatch
whose own report would be first sampled at an edge from i + 1 to t + 1 is
kept. The groups of every kept mismatch are ORed into one level 3 report,
which is first sampled at edge t + 1, ahead of any other waiting report (a
report that the injected one displaced comes after it). That report uses
the flag. If nothing was kept, the flag is re-armed at edge t, and the next
mismatch is reported as usual. A second injection's own mismatch while the
injected report waits is dropped, because it meets a waiting level 3
report, and a real mismatch found in that same cycle is dropped with it.

Reset
-----

``rst_n`` is synchronized inside the block by two flops, so it enters and
leaves reset a few cycles after ``rst_n`` changes, and the checker two
cycles after the main copy. ``rst_n`` must be held low for at least four
cycles. Transfers can still happen at the first three rising edges at
which ``rst_n`` is sampled low, and at power-up the outputs have no meaning
until then; from the fourth such edge on, no port takes a transfer. While the block is in reset no port takes a transfer:
``req_ready`` and ``fill_ready`` are low, and ``resp_valid``, ``miss_valid``
and ``fault_valid`` are low. A reset in mid-traffic drops every request,
response and miss in flight; they are not answered.

After reset each copy writes every tag set as invalid and every bank row as
a correctly coded zero word. This takes 256 cycles, during which
``req_ready`` stays low, ``fill_ready`` is high and fill beats are accepted
and dropped. ``req_ready`` rises at most 262 cycles after the rising edge of
``clk`` at which ``rst_n`` is first sampled high, and a request may be
offered in that very cycle.

The L2 must deliver or drop every beat of a miss that was requested before
a reset within 256 cycles of the rising edge at which ``rst_n`` is first
sampled high (during the initialization).
A beat that arrives later, for an ID that the block has issued again, would
fill the new line with the old line's bytes.

Requests that meet
------------------

Where two requests or internal operations meet on one address or resource,
the outcome is as follows.

* A read that hits a line behind a pending miss to another line waits in
  the order queue and is answered after that miss's response.
* A read of a line whose miss is still outstanding (a hit behind a miss to
  the same line, including a request in the very next cycle) merges with
  the miss: no second miss request, and it is answered from the filled line
  after the first read's response.
* When a victim way is chosen, its line stops hitting at once, before any
  later lookup, even though the fill overwrites it later. No way that a
  queued read or miss entry still needs is chosen as a victim; when every
  way of a set is needed, the lookup waits.
* A fill beat and a read of the same bank in one cycle: the fill is written
  first and the read follows; the read's response keeps its place in order.
* A fill or read and a scrub of one bank: the scrub waits, unless it is
  forced. A forced bank scrub waits for a fill but holds every read, as
  described under Requests that wait for the scrubber.
* A scrub rewrite and a fill to the same row: the fill wins and the
  rewrite is dropped.
* A tag write to the set of a lookup at any time from its tag read until it
  leaves the compare stage: the lookup is replayed from the index stage, so
  no lookup acts on a stale tag word. A scrubber rewrite is the exception,
  because it stores the word that every lookup already sees after
  correction; it causes no replay, so a corrected tag error in one copy does
  not make the copies part.
* A configuration write among reads: it takes effect for requests after it
  and not for requests before it.
* Several error events in one cycle: they are queued uncorrectable first,
  then data before tag, by the rule under Fault reports.
* A mismatch while an error report waits: the mismatch is reported first.
* A real mismatch while an injected mismatch report waits: it is kept and
  reported right after the injected report, by the rule under Fault
  reports.

Requests that wait for the scrubber
-----------------------------------

The forced scrub changes only the timing of ``req_ready``, ``resp_valid``
and the response stream, and only when a scrub read is forced. Data, order,
error reports and every other port behave as they would without forced
reads. Nothing waits while the interval is 0, or while the block has spare
cycles for the scrubber at its interval, with the one exception listed
below.

* Forced tag read. In the cycle it takes the index slot, the request at the
  head of the request window (a new request or a replay) is not looked up
  and waits one cycle, as behind a fill completion. If the window is full,
  ``req_ready`` stays low for that cycle. A completion or a waiting
  invalidation in that cycle goes first and the scrub takes the next slot.
  This happens at most once per 512 cycles.
* Forced bank read. No read is issued to either bank in the cycle of the
  scrub read and in its rewrite cycle two cycles later. The response stream
  then has a gap of one cycle for each, and reads queue behind them, so
  ``req_ready`` can fall when the queues fill. A fill beat to the scrubbed
  bank in the read cycle delays the read by a cycle and the hold lasts one
  cycle more. This happens at most twice per 1,024 cycles, plus once more
  for each such fill beat.
* An overdue row that must be read again (a fill or read took the bank in
  its rewrite cycle, or a tag write made the tag scrub stale) stays
  overdue. Its next read is forced after a busy cycle of its target, as
  under full load, and otherwise waits for the interval. That covers an
  ordinary read of an overdue row whose rewrite cycle met a request.

A forced read acts only in a cycle that follows a busy cycle of its
target, and only a read that started forced holds the banks in its
rewrite cycle. An overdue row whose read waited for the interval is read
as an ordinary read. A lone request, with no other traffic in the cycles
before it, is therefore never delayed by the scrubber at any interval, and
is answered in 7 cycles. Hits behind another can meet a forced read:

* Once a target is overdue while its interval has not run out, the first
  hit makes its target busy (at a bank row, a hit in either bank), and
  the forced read acts in the next cycle. A target falls overdue so in an
  idle block above an interval of 508 for a tag set or 1,020 for a bank
  row, and at any interval after a burst of traffic that outlasts the
  force period. A later hit that meets the forced read's index slot, or
  its read or rewrite cycle at a bank row, waits one cycle for each, and
  so do the hits queued right behind it. At a tag set a hit one cycle
  behind the first is answered in 8 cycles, and so is each hit queued
  right behind it. At a bank row a hit one or three cycles behind the
  first is answered in 8 cycles, and hits right behind each other in 8
  and then 9. Each step of the walk has one forced read, anywhere between
  the end of the force period and the interval, and it can delay several
  hits in this way. These latencies are those of a probe of the RTL,
  which the specification gives under Known weaknesses, and the bench
  checks them.

At full load the request stream loses one cycle in 512 on average, so the
sustained hit rate is about 32 x 511 / 512 = 31.94 bytes per cycle.

This document describes release 1.4. What earlier releases do differently
at the ports is listed in the Tegmine-TL1 integration notes.

Scan
----

Every flop is a scan flop on one of 16 chains. With ``scan_en`` high, each
chain shifts one bit per clock from ``scan_in[i]`` to ``scan_out[i]``. The
cells have only an inverting output, so a chain may invert the data between
its ends; the chain's length and polarity are given in the scan report of
each build. In functional mode ``scan_en`` must be low and ``scan_out`` is
of no meaning. Before scan is stitched the RTL drives ``scan_out`` low.
