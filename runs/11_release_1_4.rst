Two repairs and a new layout for release 1.4
============================================

Release 1.4 is release 1.3's RTL with two repairs, laid out anew from
synthesis. The repairs need registers, and the base layers hold no spare
flop, so no metal-only change could make them. This record covers the
repairs and their bench cases, the skew at the flops measured with the
derates in, the clock tree change that this measure needed, and the
sign-off of the layout.

Repairs
-------

Both are in ``patches/rtl.patch``, which holds release 1.3's scrub change
as well, and which make applies to copies of the locked release 1.2 RTL
under ``build/src``.

* Fault reporter (``tl1_safety``). A real mismatch that the comparator
  found while the report of a comparator injection waited was dropped,
  because the flag was clear from the injected report until its
  acceptance. The reporter now ORs every such mismatch into a 7-bit
  register and presents it as the next level 3 report once the injected
  one is accepted. The report that the injection pushed aside comes after
  it. A second injection's own mismatch in that window is still dropped,
  and with it any real mismatch of the same cycle, which the specification
  lists.
* Scrubber (``tl1_scrubber``). The rewrite-cycle hold followed the overdue
  flag, so an overdue row whose read waited for the interval still held
  both banks in its rewrite cycle, and a lone hit there took 8 cycles. A
  register set as the read starts (``read_forced``) now carries whether it
  started forced, and only such a read holds the rewrite cycle.

Synthesis of the repaired RTL gives 12,750 flops (release 1.3: 12,741).

Bench cases
-----------

The bench patch (``patches/tb.patch``) adds the cases to existing runs, so
the bench keeps its twelve runs. Each case was run on release 1.3's RTL
(``eco/rtl.patch`` in place of the repairs) and failed there:

========================= ============================================ ==========================================
Run                       Case                                         On release 1.3's RTL
========================= ============================================ ==========================================
``test=lockstep``         a main-copy double-bit error read one edge   ``mismatch behind an injection on group
                          after an injection write, every group with   0: reports (level/syndrome) 3/01 2/38,
                          ``fault_ready`` high; held low for 200       expected 3/01 3/08 2/38``, and every other
                          cycles with a second injection, and with a   section failed the same way
                          displaced level 1 report
``test=latency``          lone hits 1,998 to 2,006 cycles after an     ``lone hit 2002 cycles into the wait for a
                          interval write of 2,000, each from its own   bank row at interval 2000: latency 8
                          reset                                        cycles, expected 7``
``test=latency``          at interval 256, 15 bursts of 820 hits that  ``lone hit -8 cycles from the report of an
                          leave the next row overdue, each followed by ordinary read of an overdue row: latency
                          one lone hit aimed at an edge from 12 before 8, expected 7``
                          to 2 after the report of that row's
                          ordinary read
========================= ============================================ ==========================================

The burst case aims each hit from the distance between two reports that a
first repetition measures. A hit later than 8 cycles before the report
counts as a busy cycle for the next row, and the aim allows for it; the
hits meant for 12 and 10 cycles before the report make the read start
forced a cycle early, so the offsets reached are 11 before (three
times), 9 to 1 before, the report's own edge, and 1 and 2 after. Only the hit 8 cycles before
the report meets the rewrite cycle. The latency run grows from 128,708 to
149,008 cycles.

On the repaired RTL all twelve runs pass, with the same figures as
release 1.3's ECO bench: 31.936 bytes a cycle on the sustained hit
workload, hit latency 7, mismatch flag 2 cycles, walk steps of 1,024
(bank rows) and 516 (tag sets) cycles.

Skew with the derates in
------------------------

The clock check took each flop's arrival midway between its early and
late edge, and reported the spread of those midpoints as the skew, which
leaves out exactly the on-chip variation. It now takes, for every pair of
flops, the late arrival of one less the early arrival of the other, less
the late-early spread at the last pin their clock paths share, and reports
the largest. The walk goes up from each flop through the drivers of its
clock nets, each driver keyed with the edge that it passes, and finds the
largest pair below each driver from its children's latest and earliest
arrivals.

On the first layout of the repaired RTL, built with release 1.3's flow,
the measure read 88.4 ps at SS and 61.3 ps at FF, against the midpoint
spread of 56.8 and 42.5 ps. The two flops that set it, a checker bank word
register (310.3 ps late) and a checker intake register (214.3 ps early),
part at the root buffer, whose spread takes off 7.6 ps.

The latest flops were the bank word registers, behind the RTL's bank gates
and a two-level tree below each gate. The tree's second level nets, which
drive the leaves of each bank channel, also carried the SRAM clock
branches, seven on the checker's and six on the main copy's. Their load
put 122 ps of slew on the far leaf buffers' inputs and slowed every
register below them, while the region with no branch on its trunk net
held the earliest flops. A first trial took the buffer under each large
gate out, so that the gate drove its leaf buffers itself. It gained
nothing on the gated registers and, with the branches moved by the second
pass, read 110.8 ps at SS, so it was dropped. The kept change hangs every
SRAM branch from a root buffer of its own on the clock port's net, beside
the register tree's root (``flow/5_cts.tcl``, SRAM root):

===================================== ============ ============ ============
Own clock check                       First layout Gates        SRAM root
                                                   unbuffered
===================================== ============ ============ ============
skew at the flops, SS                 88.4 ps      110.8 ps     70.1 ps
skew at the flops, FF                 61.3 ps      77.4 ps      47.8 ps
midpoint spread, SS                   56.8 ps      78.4 ps      41.9 ps
insertion to the flops, SS            310.3 ps     333.7 ps     288.8 ps
insertion to the SRAM clock pins, SS  297.3 ps     287.0 ps     283.1 ps
===================================== ============ ============ ============

On that layout the skew was set by a main copy response word register
(288.8 ps late) and a checker order queue register (210.6 ps early). The bank macros of
the first bank of each copy end 13 to 18 ps later than their aim, since
four stages from the SRAM root do not quite reach them on time, and their
inputs take the difference as hold slack.

Pin strips
----------

The floorplan check of the first layouts failed one item: two of the
checker's bank read registers stood 45.5 um from the nearest spare
cluster, in the pin strip between the checker's bank 1 check-bit macro and
its high data macro. The strip lies under a soft blockage, which keeps the
global placement out but not the legalizer after timing repair, and holds
only spare buffers. The placement stage now moves a register found under a
soft blockage just past the blockage's nearest edge that is inside the core
and clear of macros (``flow/4_place.tcl``), and legalizes it there. It
moved those two, and every register is now within 15.46 um of a cluster of
its own region. The move changed the placement, so the clock figures above
for the final layout read 71.9 ps at SS and 49.3 ps at FF, with 286.7 ps
of insertion to the flops and 273.5 ps to the SRAM clock pins.

Sign-off
--------

The full sign-off run with ``--record`` (``make signoff
SIGNOFF_FLAGS=--record`` at commit 51babef, which built the layout from a
clean ``build/``) ended::

    OPEN  goals        8 of 9 items passed, 0 s
            fail bench_hit_bytes_per_cycle: 31.936 (at least 32) [open: ...]
    SIGNOFF OPEN tegmine_tl1 (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goal of 32 bytes a cycle is the requirements' figure, and the forced
scrub's one request cycle in 512 keeps the workload at 31.936, which
``signoff/pending`` lists as a miss. Every other check passed:

=============================== ============== ==============
Figure                          Release 1.3    Release 1.4
                                ECO
=============================== ============== ==============
setup slack at SS               +58.3 ps       +39.7 ps
hold slack at FF                +9.0 ps        +9.1 ps
power on the workload (est.)    90.13 mW       90.93 mW
cells' own power                27.38 mW       28.25 mW
clock slew at TT                41.4 ps        44.5 ps
port register skew at SS        33.8 ps        16.6 ps
IR drop VDD / VSS (est.)        1.75 / 1.56%   1.75 / 1.57%
cells by the size check         45,850         45,645
cell area                       9,496.4 um2    9,509.4 um2
coverage, lines / branches      100 / 99.39%   100 / 99.70%
mutants, all / control          29/30, 18/20   29/30, 18/20
gate-level bench                24 of 24       24 of 24
DRC (the command's 95 windows)  clean          clean
=============================== ============== ==============

The cells' own power is 0.05 mW inside its goal of 28.3 mW. It rose by
0.87 mW over release 1.3's ECO, with the SRAM branches' longer stems from
their own root and with 10.08% SLVT cells against 3.27%, which the timing
repair chose on this placement. The three mutant survivors are those of
release 1.3: a data SRAM's chip enable held at 1, the order queue's term of
a bank gate's enable, and bit 13 of the checker's corrected data count.

The run's bench held the cases of commit 471c0cc. The burst case at the
reset interval (33e096b) came after it, and ``make ci`` in a clean clone of
that code with an empty HOME passed with it: bench, coverage (100% and
99.70%) and mutants (29 of 30, 18 of 20, the same survivors) included.

Own checks on the same layout: the floorplan check (every register within
15.46 um of a cluster), the clock check (above), the cell share (4.88% hold
buffers, 10.08% SLVT), the scan shift of all 16 chains, the four-state
runs of the RTL and of the routed netlist, each with its bad case, passed.
The views check stopped on the first run, because the rise and fall tables
of ``fault_valid`` share only the pin's own load below 46 fF and the check
took that point; with the check reading the nearest shared load above the
pin's own (7c0c583) it runs, its six bad cases fail as they must, and it
fails one arc::

    views: FAIL the ff model's setup fault_ready fall is 76.21 ps, 4.94 ps from the timer's 71.27 (allowed 2.00)

The other 47 arcs agree within 0.5 ps. The model asks for more setup time
than the timer finds, which is safe for a parent, and the cause has not
been found. A later session of the plain timer, on the same views with
the same constraints, set each data slew of the model's table at
``fault_ready`` in turn, with the clock slew at 40 ps:

=============== ========== ========== ===========
Data slew (ps)  Model (ps) Timer (ps) Difference
=============== ========== ========== ===========
0               68.14      63.20      4.94
10              70.64      65.69      4.95
20              72.78      67.84      4.94
40              76.21      71.27      4.94
80              81.78      76.83      4.95
160             90.37      85.41      4.96
=============== ========== ========== ===========

Every timer figure comes from ``u_safety.fault_syndrome[6]``, data rising
at the flop behind an inverting gate, and the timer finds no path to any
flop with a larger figure (the 40 worst endpoints listed). The rising
input's arc differs by 0.12 to 0.14 ps at the same slews. The difference
is constant, so it does not come from the data slew.

The same session in the router's timer, which writes the models, gave
76.47 ps at a data slew of 40 ps, the model's figure within 0.3 ps. Its
path is the plain timer's, stage by stage within 0.3 ps, but for one
gate: ``_063330_`` (OA332x1), whose inputs A1, B1 and C1 all carry the
net ``_030704_``, takes 30.77 ps for its falling output there against
26.36 ps in the plain timer, whose figure is the largest of the cell's
tables for any single input (26.41 ps with the derate). The router's
timer times inputs that carry one net as switching at once; the plain
timer times each on its own. With each input timed on its own, the
router's timer gave 63.31, 71.64 and 85.81 ps at data slews of 0, 40 and
160 ps, within 0.4 ps of the plain timer. The model is therefore the
pessimistic side, by the simultaneous switching of one gate, and the
check, which holds the model to the plain timer, stays failing; neither
the models nor the check were changed. The LEF and the pin order file are equal, byte for byte, to
release 1.3's, built at a3709c0 in a clean clone.

DRC seed 1 (``signoff run --only drc --seed 1``), run alone after the
sign-off run on the same GDS, passed in 1,732 s; with the run's own sample
it covers 159 of the die's 473 windows (``scripts/drc_windows.py``). Seeds
2 to 6 ran later on the same GDS, two at a time, and each passed:

====== ========= ============================= =================
Seed   Time      Windows not drawn before      Windows covered
====== ========= ============================= =================
run    (sample)  95                            95
1      1,732 s   64                            159
2      1,404 s   40                            199
3      1,320 s   29                            228
4      1,394 s   16                            244
5      1,430 s   9                             253
6      1,380 s   16                            269
====== ========= ============================= =================

Every seed draws 95 windows, but the later ones repeat most of those
already drawn, so 204 windows stay unchecked. Not run: further seeds, and
a release run, which the open goal would fail.

.. image:: 11_final.png
   :width: 600

The routed layout, and below it the clock tree, with the SRAM branches from
their own root running along the trunk layers to the macro columns.

.. image:: 11_clock.png
   :width: 600
