Hits in either bank behind a forced scrub read
==============================================

A probe of release 1.4's RTL, to learn whether a hit in the bank that is
not the due row's bank makes an overdue bank row busy. The interface's
exception under Requests that wait for the scrubber, the specification's
Known weaknesses item on hits behind another and the README's Open item
had said that at a bank row the first hit in that row's bank makes the
target busy. The interface's Errors section and the specification's
Scrubber section say instead that a bank row is free only when no fill
writes that bank and no read goes to either bank, because both banks share
one corrector. The RTL does the latter: the scrubber's free test for a bank
target is the data bank's ``scrub_free``, which is low in any cycle with a
read to either bank (``read_any``). The probe confirms it, and the three
documents now say "a hit in either bank". No RTL, bench or layout changed.

How it was run
--------------

The RTL and testbench were those of the run record "Hits behind a forced
scrub read" (``make sources`` at commit b064b10; the RTL is unchanged
since), with the task in ``runs/13_probe_task.sv`` in place of that
record's task: a mode that chooses the bank of each hit, the due row's
bank and each hit's half in the printed line (address bit 5 selects the
bank), and one more case, hits at n + 1 to n + 3. The copy was compiled
with Verilator 5.046 as before (11 minutes) and run with ``+test=probe
+no_tags`` at seeds 1, 2 and 3 in each of three modes, in about 1 s each.
The setup of the bank rows is that record's: interval 40 until the main
copy's report of row 0, bank 0, then 2,000, and the first hit n at 1,200
cycles plus 25 for each earlier case after the report of the last row's
read, when the row is overdue and its interval has not run out. The tag
set cases were not run again.

* mode 0: every hit in the due row's bank, as in the earlier record;
* mode 1: the first hit in the other bank, the later hits in the due
  row's bank;
* mode 2: every hit in the other bank.

Every hit was taken at its planned edge, and the printed halves matched
the mode in every case. Latency is the edge at which ``resp_valid`` was
first sampled high less the transfer edge.

============================== ===================== =====================
Hits after the first at n      latencies, mode 0     latencies, modes 1, 2
============================== ===================== =====================
n + 1                          7, 8                  7, 8
n + 2                          7, 7                  7, 7
n + 3                          7, 8                  7, 8
n + 4                          7, 7                  7, 7
n + 5                          7, 7                  7, 7
n + 6                          7, 7                  7, 7
n + 1, n + 3                   7, 8, 8               7, 8, 8
n + 1 to n + 3                 7, 8, 9, 9            7, 8, 9, 9
n + 1 to n + 5                 7, 8, 9, 9, 9, 9      7, 8, 9, 9, 9, 9
n + 1 to n + 8                 7, 8, then 9 each     7, 8, then 9 each
n + 2, n + 3                   7, 7, 8               7, 7, 8
n + 3 to n + 5                 7, 8, 8, 8            7, 8, 8, 8
============================== ===================== =====================

In all three modes and at every seed the forced read's report came 11
cycles after n, so the first hit forced the read whichever bank it went
to, and the three seeds printed the same lines. Mode 0 repeats the earlier
record's figures.

Reading
-------

A read to either bank is a busy cycle of a bank row, so the first hit in
either bank forces the overdue row's read in the next cycle. The forced
read holds both banks in its read cycle and, having started forced, in its
rewrite cycle, so later hits meet it the same way in either bank. The
latencies are those of the earlier record and stay listed as contention.

Open
----

* The probe's task stands outside the bench; the bench's cases came
  later (Bench case, below).
* Mixed cases, with later hits split between the two banks, were not run
  beyond mode 1's first hit.

Bench case
----------

The bench's ``test=scrub_force`` then gained both probes' cases as checks
(commit fce4664): twelve bank row cases, four of them with hits split
between the banks, each hit's latency, the forced read's report 11 cycles
after the first hit and one report of each copy for each row read checked;
and four tag set cases. In a Verilator build of the patched sources the
run passed at seeds 1 to 3 (58 us of simulated time, 2.3 s). With the
scrubber's busy test narrowed by hand to a read in the target's own bank,
in a copy of the RTL, it failed: a first hit in the other bank left the
forced read reported 15 cycles after n, and the case with hits at n + 1
(due row's bank) and n + 3 (other bank) behind a first hit in the other
bank answered both in 7 cycles where 8 are expected.

On fce4664, ``signoff run --only lock,design,bench,mutants,coverage``
passed (bench 15 of 15 items; lines 100%, branches 99.70%; mutants 29 of
30 and 18 of 20 in control logic, with the three survivors that the README
lists), and ``signoff run --only gatesim`` passed 24 of 24 runs on release
1.4's synthesized and final netlists (layout of 51babef; the RTL is
unchanged since), the new cases in each of them. Excerpt::

    PASS  bench        15 of 15 items passed, 1448 s
    PASS  coverage     3 of 3 items passed, 1454 s
    PASS  mutants      2 of 2 items passed, 1703 s
    PASS  gatesim      24 of 24 items passed, 1261 s
