Hits behind a forced scrub read
===============================

A probe of release 1.4's RTL, to learn which hits a forced scrub read
delays once its target is overdue while its interval has not run out. The
documents had listed one case, a second hit right behind the first. The
probe shows more, all of them contention, and the interface, the
specification's Known weaknesses, the integration notes, the design
review's M3 entry and the README now state them. No RTL, bench or layout
changed.

How it was run
--------------

``make sources`` at commit b064b10 gave the sources of release 1.4 under
``build/src``. A copy of them, outside the checkout, got the task in
``runs/12_probe_task.sv`` ahead of ``test_latency``, a case ``probe`` in
the test list, and a cycle limit of 200,000 for it. The copy was compiled
with Verilator 5.046 with the RTL and the SRAM models, as the bench is
(11 minutes), and run with ``+test=probe`` at seeds 1, 2 and 3, in under
2 s each. The three seeds printed the same latencies.

Bank rows. After reset, eight lines in sets 8 to 15, and a corrected
error in both halves of the lines of rows 0 to 7 in both copies, so that
each scrub read of those rows is marked by a level 1 report from the main
copy. Interval 40 until the main copy reports row 0, bank 0, then 2,000.
Each case then waits for the report of the next row and puts the first
hit n at 1,200 cycles plus 25 for each earlier case after the last
report, later than the 1,024 cycles at which the row falls overdue and
earlier than the interval. Every hit of a case goes to the bank of the
row that is due, with ``resp_ready`` high.

Tag sets. Each case from its own reset at interval 600: one line fetched,
then the first hit n 532 cycles after the first ``req_ready``, later than
the tag period of 512.

Every hit was taken at its planned edge. Latency is the edge at which
``resp_valid`` was first sampled high less the transfer edge.

============================== ======================= ====================
Hits after the first at n      Bank row, latencies     Tag set, latencies
============================== ======================= ====================
n + 1                          7, 8                    7, 8
n + 2                          7, 7                    7, 7
n + 3                          7, 8                    7, 7
n + 4                          7, 7                    7, 7
n + 5                          7, 7                    not run
n + 6                          7, 7                    not run
n + 1, n + 3                   7, 8, 8                 7, 8, 7
n + 2, n + 3                   7, 7, 8                 not run
n + 3 to n + 5                 7, 8, 8, 8              not run
n + 1 to n + 5                 7, 8, 9, 9, 9, 9        7, 8, 8, 8, 8, 8
n + 1 to n + 8                 7, 8, then 9 each       not run
============================== ======================= ====================

At a bank row the forced read's report came 11 cycles after n in every
case, so each read was forced by the first hit.

Reading
-------

The first hit is a busy cycle of its target, and the forced read acts in
the next cycle. At a tag set it takes the index slot once: a hit one cycle
behind the first waits one cycle, and so does each hit queued behind it.
At a bank row it holds both banks in its read cycle and, having started
forced, in its rewrite cycle two cycles later. A hit one cycle behind the
first meets the read cycle and a hit three behind meets the rewrite
cycle, and each waits one cycle; a hit two behind meets neither alone,
but queued behind one that waited it meets the rewrite cycle and waits
twice. Lone hits stay at 7 cycles (the bench's latency run). The
requirements bound the hit latency at 7 cycles without contention, and
these hits meet the scrubber, so the figures are listed, not repaired.

Open
----

* The bench has no case of these latencies; the probe's task stands
  outside it.
* Tag set cases with hits at n + 5 and later, apart from the row of five,
  were not run.
