Power recovery for release 1.2
==============================

Release 1.1 draws 121.99 mW on the sustained hit workload, and release 1.2
must bring that under 97.5 mW, with the cells' own power (power less the
macros') under 28.3 mW, and every other target held. This record starts
with where release 1.1's power goes, then covers the first trial layouts of
the new build with SRAM and register clock gates, the eleventh layout, whose
clock gates stand beside their registers, and its record and release runs.

All power figures come from the sign-off command's power check at TT on the
workload run (5,970 cycles at 1 ns) and are tabled by
``scripts/power_table.py``. The macro figures rest on the macro models'
Liberty, which charges every clock edge whatever the enables, plus the
specification's added 31.2 mW, so they are estimates.

Release 1.1
-----------

A clean build of release 1.1 (commit 48193c5, ``make synth final
eco-layout``) with the power check alone gave::

    PASS  power        3 of 3 items passed, 994 s
    figures: power_mw=121.99

================  ======  ======  ===========================================
Group             Cells   mW      Notes
================  ======  ======  ===========================================
macros            16      88.57   57.37 Liberty, 31.20 added estimates
sequential        12,741  16.65   every flop clocked in every cycle
combinational     47,304  11.42
clock             503     5.35    buffers and the 40 RTL clock gates
total                     121.99  internal 73.59, switching 15.01, leakage 2.19
================  ======  ======  ===========================================

The macros are most of it. Each bank macro's Liberty charges 2.70 mW of
internal power for its clock edges, and each tag register file 5.38 mW
for its two clocks, while a bank's chip enable is high only 52.5% (bank 0)
and 51.7% (bank 1) of the time and a tag file's write enable 9.1 to 9.3%.
Every macro clock pin made two transitions a cycle. Per copy, by unit
(Liberty only, without the added estimates):

===============  ======  ======  =====  ===================
Unit (main)      Cells   mW      Flops  Quiet flops (< 2%)
===============  ======  ======  =====  ===================
bank 0           297     9.23    290    0
bank 1           297     9.27    290    0
tag lookup       981     12.19   852    461
order queue      1,131   1.39    1,131  1,107
miss tracker     1,074   1.36    1,074  1,042
intake           675     0.89    674    482
response         1,114   0.83    1,102  807
fill             265     0.53    265    2
scrubber         52      0.07    52     41
===============  ======  ======  =====  ===================

The checker copy is within 0.2 mW of the main copy on every row, and the
lockstep band draws 2.29 mW in 1,252 flops, of which 134 are quiet. Cells
that synthesis names by number go to their copy by the DEF's regions: about
8.3 mW of logic and clock buffers in each copy and 0.9 mW in the band. In
all, 8,041 of the 12,741 flops change in fewer than 2% of the workload's
cycles (release 1.0 had 8,051 of 12,715) and draw 8.47 mW, nearly all of it
at their clock pins.

The specification's power estimate is rewritten from these figures (Power,
in the Floorplan section): the old one, about 58 mW, left out the macro
models' clock energy.

SRAM and register clock gates
-----------------------------

The first trial (commits be462cc to 56edcf1) gates each bank macro's clock
and each tag file's write clock in its wrapper, with an enable that
registers give one cycle ahead of the macro's own, and lets synthesis gate
every register enable of eight bits or more outside the lockstep band and
the port registers (613 gates for 4,658 bits). Its routed layout gave:

==================  ========  =========  ======
Group (mW)          1.1       trial 1    change
==================  ========  =========  ======
macros              88.57     62.63      -25.94
sequential          16.65     11.36      -5.29
combinational       11.42     12.24      +0.82
clock               5.35      5.68       +0.33
total               121.99    91.90      -30.09
cells' own          33.42     29.27      -4.15
==================  ========  =========  ======

The bank macros' clock pins now make 1.05 transitions a cycle (1.03 in bank
1), so each runs in 52.5% (51.7%) of the cycles, the same as its chip
enable: on this workload the registered enable is exact. Their internal
power fell from 2.70 to 1.40 to 1.42 mW each. The tag files' write clocks
make 0.18 to 0.19 transitions a cycle (9.1 to 9.3%), and their internal
power fell from 5.38 to 2.94 mW, the read clock's half. The total meets the
97.5 mW goal; the cells' own power misses 28.3 mW by 1.0 mW. The quiet flops
now draw 3.71 mW (from 8.47), most of it in flops that synthesis left
ungated: the tag lookup's pseudo-LRU rows (three bits each) and the miss
tracker's small per-entry fields.

Sign-off timing on that layout (``--only slack,clocks,electrical``): setup
+22.3 ps at SS and hold +6.3 ps at FF in both modes, so every gate enable,
SRAM gates included, met its clock-gating check. The clocks check failed::

    FAIL  clocks       8 of 10 items passed, 1918 s
            fail slew/func/TT: 115.03 ps (at most 60), u_checker.u_intake.data_second_bit[1]$_DFFE_PP_/CLK; 221 of 12741 pins over

and the project's clock check gave 117.8 ps of skew at SS (limit 80) and
385.0 ps of insertion to the flops (limit 350). The late and slow pins sat
behind small register gates. Placement had pulled each gate towards the
logic of its enable, up to 80 um from its flops, and the tree builder hung
the gate on a leaf, as it would a flop, with a buffer behind it even for
eight flops::

    234.7 ^ clkbuf_leaf_8_clk/Y (BUFx8_ASAP7_75t_L)
    323.6 ^ clockgate$_579/GCLK (ICGx1_ASAP7_75t_L)     slew 152.6
    384.3 ^ clkbuf_0__014784_/Y (BUFx12_ASAP7_75t_L)
    384.6 ^ u_main.u_scrubber.init_row[0]$_DFFE_PP_/CLK

Clock tree trials
-----------------

Each trial below changed the clock tree stage alone, but for the third,
which also made the tag lookup's pending write load only with a write
(commit 86bff8d, 134 more gated flops a copy). Figures are from the
project's clock check on the routed and extracted layout at SS, and the
clock slew at TT from the same parasitics.

============================================  ========  =========  ========  ===========
Trial                                         Skew      Insertion  Slew TT   Note
============================================  ========  =========  ========  ===========
1 gates where placement left them             117.8     385.0      115.0     221 pins over 60
2 every late gate one level up                                               setup -325 ps
3 gates moved beside their flops              122.0     398.7      117.5     207 over 55
4 small gates drive their flops (ICGx3)       86.7      351.9      61.1      52 over 55
7 as 4, wide ones ICGx5                       82.3      343.2      59.4      33 over 55
8 as 7, a buffer ahead of 58 early gates      84.3      345.3      58.2      32 over 55
9 as 7, pins of release 1.1                   85.6      328.2      61.2      56 over 55
10 as 9, ICGx5 over 12 um of wire             90.3      327.8      58.9      32 over 55
11 as 9, gates in their registers' region     71.4      313.7      43.5      sign-off's
============================================  ========  =========  ========  ===========

The second trial moved 661 of 687 gates to the net above their leaf, which
loaded the upper tree with gate pins and made the flops behind them later,
not earlier (setup -324.9 ps after repair at the clock tree stage); it was
dropped. In the third, the moved gates still fed a buffer each, and the new
134-flop write data group had the slowest pins. In the fourth, a gate of up
to 16 flops loses the builder's buffer and drives its flops as an ICGx3
(605 gates), and a larger one becomes an ICGx4 ahead of its tree (40).
That brought the gated flops' mean to 268.0 ps against the free flops'
272.4 ps; the latest flops (327.5 ps) sit behind a few gates whose own
leaf is late, such as ``clockgate$_647`` (clock pin at 309.0 ps).

The fourth layout's power (power check alone, commit 0a5eaf4) meets both
goals:

==================  ========  =========  =========  ======
Group (mW)          1.1       trial 1    trial 4    goal
==================  ========  =========  =========  ======
macros              88.57     62.63      62.67
sequential          16.65     11.36      11.04
combinational       11.42     12.24      11.85
clock               5.35      5.68       5.23
total               121.99    91.90      90.79      97.5
cells' own          33.42     29.27      28.11      28.3
==================  ========  =========  =========  ======

Of the 1.16 mW that the cells gained from the first trial, the tag lookup's
pending write, which now loads only with a write, gave 0.14 mW a copy in its
flops (1.157 to 1.014 mW), and the tag files' write pins no longer move
between writes; the clock lost 0.45 mW with the 605 buffers behind small
gates, and the combinational logic 0.39 mW.

A sixth trial moved the 19 gates whose latest flop came over 30 ps after
the free flops' mean (by the flow's own estimate) up a level. The route
stage refused it: hold missed by 79.7 ps at global route, on scan paths
into flops whose gate now hung two levels higher than meant, 100 ps before
their neighbours::

    Error: 6_route.tcl, 95 not routed in detail: overflow on 7 gcell edges, setup 4.2 ps, hold -79.7 ps

so gates stay on the leaf that the builder chose.

The slow pins of the fourth layout sat behind ICGx3 gates whose eight
flops spread over more than 25 um of wire. In the seventh, such a gate is
an ICGx5: the clock slew at TT came down to 59.4 ps and insertion to
343.2 ps, and skew to 82.3 ps, between an early gated group of the checker's
intake (236.7 ps) and the scrubber's force count (319.1 ps).

The eighth trial put a buffer ahead of the 58 gates whose flops all came
over 20 ps before the free flops' mean by the flow's estimate. On the
extracted layout the earliest flop then sat behind another gate that the
estimate had not counted as early (the checker's order queue, 236.8 ps),
and skew rose to 84.3 ps, so it was not kept. The flow's placement
estimate (clock wires at M5's resistance) puts the free flops' mean at
301.7 ps where extraction gives 265 to 272 ps, which makes rules that pick
gates by their arrival at the clock tree stage unreliable at this scale.

Pins
----

Up to the seventh layout, the pin placer set every pin by the new
netlist's own placement, as it had for release 1.0, so 656 of the 660
signal pins moved, and the views of the seventh layout came with a LEF and
a pin order file that differ from release 1.1's. Release 1.2 must drop into
release 1.1's slot, so the pin stage now places every port from
``flow/pins.csv``, release 1.0's pin order written by
``scripts/pin_order.py`` from its routed DEF (release 1.1 kept it). On the
ninth layout (commit c6b4bb6) ``make views`` gave a LEF and a pin order file
equal to release 1.1's, byte for byte. The clock moved with the pins: the
flops' mean arrival fell from 265.3 to 248.1 ps at SS and insertion to
328.2 ps, while skew (85.6 ps) and slew (61.2 ps at TT) stayed just over
their limits. The tenth trial made every small gate whose flops span
more than 12 um an ICGx5: the slew came inside the limit (58.9 ps), but
those gates' flops came earlier, down to 214.7 ps, and skew rose to
90.3 ps, so it was not kept. Slew and skew now pull against each other at
the small gates, and the next step is to balance each gate's group against
the free flops from extracted arrivals rather than the placement estimate.

Pictures of the first layouts: up to commit 3cf5405 ``09_placement.png``
showed the seventh layout by region with its 703 clock gates in red, in a
column on each side of the band, and ``09_final.png`` its routed layout.
Both now show the eleventh layout (below).

Full sign-off run of the seventh layout
---------------------------------------

``make signoff`` in a clean clone of e6ccbc3 beside a checkout rebuilt the
seventh layout (its DEF equal to the working build's) and ran the sign-off
command without the release bars::

    FAIL  clocks       8 of 10 items passed, 3935 s
            fail slew/func/TT: 61.974 ps (at most 60), u_main.u_tag_lookup.write_data[61]$_DFFE_PP_/CLK; 22 of 12741 pins over
    FAIL  goals        8 of 9 items passed, 0 s
            fail cell_power_mw: 28.387 (at most 28.3)
    FAIL  record       14 of 20 items passed, 0 s
    figures: ... power_mw=91.053 period_ns=1 setup_slack_ns=0.028725 hold_slack_ns=0.002494 ... cell_power_mw=28.387
    SIGNOFF FAIL tegmine_tl1 (not signed off): 26 passed; failed: clocks, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed: lock, size (45,892 cells), structure, design,
crossings, equivalence and the RTL match (both with ``scan_en`` at 0), grid,
LVS, placement, power, the bench (twelve runs, with the scrub figures
2,048, 2,048 and 1,028 cycles, 31.968 bytes a cycle, latency 7, mismatch 2),
parasitics, electrical, slack in both modes at SS, TT and FF, corners,
macros, IR drop, coverage, routing, exceptions, constraints, SDC,
gate-level simulation (24 of 24) and DRC on the command's sample. The
record check fails because ``runs/signoff.csv`` still holds the figures of
releases 1.0 and 1.1.

The mutants check passed (the thresholds were met) with four survivors. Two
are release 1.0's (a data macro's chip enable held at 1, bit 13 of the
checker's corrected data count) and one release 1.1's (a constant bit of
the miss tracker's ENTRY_FILL compare). The fourth is new and of the kind
the plan expected: ``head_entry.bank == b[0]`` held at 1 in the order
queue's term of the bank clock enable, which only opens a bank's gate more
often, so nothing at the ports can show it. The bench is locked, so its
test waits for the next functional release.

The power was 91.053 mW, under the 97.5 mW goal, with the cells' own at
28.387 mW, 0.09 mW over its goal: the ICGx5 gates of the seventh layout
cost about 0.28 mW against the fourth layout's 28.11 mW. Setup had
+28.7 ps at SS, and hold +2.5 ps at FF, which is inside the command's
limit but under the specification's 5 ps sign-off margin.

The worst paths of that run, timed again with its parasitics
(``make worst-paths``)::

    worst paths, func SS:
    slack_ps,levels,data_ps,wire_pct,launch_clock_ps,capture_clock_ps,start,end
    28.7,28,930.6,1.2,281.0,266.6,u_checker.u_tag_lookup.s3_op[22]$_DFF_P_,u_checker.u_tag_lookup.write_data[91]$_DFFE_PP_
    35.2,10,303.9,1.0,290.5,231.3,miss_ready,u_main.u_miss_tracker.request_count[4]$_DFF_P_
    worst paths, func FF:
    2.5,2,120.9,25.4,139.3,203.4,u_checker.u_scrubber.position[6]$_DFFE_PP_,u_checker.g_bank[1].u_bank.u_data_low.u_macro
    2.7,3,124.8,10.9,136.2,204.1,u_checker.g_bank[0].u_bank.g_word[3].word[24]$_DFF_P_,u_checker.g_bank[1].u_bank.u_data_high.u_macro

At SS the worst setup path runs from the compare stage into the tag
lookup's pending write data, which now loads only with a write, so its
enable is the compare's whole decision. At FF every hold path under 5 ps
ends at a checker bank macro's input: by the clock check at FF the
checker's four data macros come 29 to 32 ps after their bank's mean, where
the main copy's come up to 16 ps ahead of theirs. Their branches were
aimed at SS alone, so the next step is to aim them at both corners, or to
pad those inputs for hold.

After the run, one DRC seed alone on the same GDS (``--only drc --seed
31``, 35 minutes) passed, with the 14 rules that stock blocks also break
left unjudged; with the run's own sample that covers 156 of the die's 473
windows (``scripts/drc_windows.py``). The four seeds that a release needs were not
reached.

The project's own checks in the same call: the floorplan check passed,
the clock check failed at SS on skew (82.3 ps) and passed at FF (48.2 ps),
the cell shares passed (hold buffers 5.67% of cell area, SLVT 10.49% of
cells), the scan shift passed on all 16 chains, the four-state simulations
of the RTL and the routed netlist passed, and the views passed their
checks, each bad case failing as it must. The LEF of that layout was not
release 1.1's: its pins were placed anew, which the ninth layout mends.

Clock gates in their registers' region
---------------------------------------

Every trial up to the tenth had the same fault, found on the ninth layout
by tabling each register gate's distance from its flops (a script on the
routed layout at SS, not kept): 645 of the 647 gates that drive flops stood
50 to 75 um from the middle of their flops, and those were the late ones
and the ones with the slow pins::

    gate             cell   flops  clock pin  flops       slew   distance
    clockgate$_588   ICGx3  8      216.7      275.7-276.0 84.3   65.7 um
    clockgate$_237   ICGx3  5      260.2      305.2-305.3 54.6   52.9 um
    clockgate$_5     ICGx3  5      192.6      219.7       19.9    0.1 um

The floorplan stage groups cells by the unit in their name and sends a cell
of no unit to the lockstep band. Synthesis names its clock gates
``clockgate$_N``, so all 613 inferred gates joined the band's group. The
clock tree stage moved each gate to the middle of its flops, and
legalisation put it back at the band's nearest edge (x = 203.5 um for the
main copy), up to 190 um from its flops. The whole gated net then ran from
the band, and a gate's delay grew with its flops' distance from the band,
which no choice of gate size could balance. It also broke the plan's rule
that each gate stands in one copy's region.

Since commit e269134 these gates join the group of the cells they clock, by
connection, as synthesis's unnamed cells always did. The floorplan check
now fails a clock gate outside the region of the registers it clocks (it
found 645 on the ninth layout, and its bad case moves one SRAM gate into
the band's group). On the eleventh layout every gate stands within 2.3 um
of its flops' middle. The project's clock check on the routed layout:

=============================  ==========  ==========  =============
Figure (ps)                    9th, SS     11th, SS    11th, FF
=============================  ==========  ==========  =============
skew at the flops (limit 80)   85.6        71.4        51.1
insertion to flops             328.2       313.7       196.4
insertion to SRAM clock pins   287.5       301.9       184.0
gated flops, mean arrival      247.5       246.3
free flops, mean arrival       249.1       250.3
free flops, skew               31.1        43.0        26.9
worst slew at a gated flop     84.3        40.9
=============================  ==========  ==========  =============

The earliest flop is now the checker intake's window identifier (220.1 ps)
and the latest a checker bank 1 word register (291.5 ps), behind one of
the RTL's response and bank gates. Insertion to the flops (313.7 ps) and
to the SRAM clock pins (301.9 ps) is inside the 350 ps limit and over the
specification's 300 ps budget, as release 1.1's 306.5 ps was.

The same commit's neighbour (f259a6d) raises the ECO's hold aim by the gap
that the full run of e6ccbc3 measured between the flow and sign-off at FF
(4.6 ps, was 2.1 ps from release 1.0). The flow then read, at its last
stage, setup +39.6 ps at SS and hold +9.4 ps at FF, with 0 router
violations and 9,306.4 um2 of cells (9,511.0 on the seventh layout).

``make record`` on that layout (``--record`` with the checks that give the
recorded figures) wrote release 1.2's figures into ``runs/signoff.csv``::

    PASS  power        3 of 3 items passed, 1357 s
    PASS  slack        ...
            hold/func/FF: 0.007476 ns, u_checker.u_response.g_entry[1].g_word[2].word[62]$_DFF_P_/QN to u_checker.u_response.g_entry[0].g_word[1].word[28]$_DFF_P_/SI
            slew/func/TT: 43.49 ps (at most 60), u_checker.u_response.g_entry[1].g_word[2].word[58]$_DFF_P_/CLK; 0 of 12741 pins over
            port_skew/func/SS/clk: 0.042543 ns (at most 0.05), u_checker.g_bank[1].u_bank.g_word[0].word[3]$_DFF_P_/CLK at 0.2912, mean 0.2487
    figures: ... power_mw=90.31 period_ns=1 setup_slack_ns=0.043658 hold_slack_ns=0.007476 ...

Its clocks and record checks failed only on the pending rows for the clock
slew and the record, which had nothing left to hold, and the rows were
removed (commit daa9587). Power by group on the workload, from that run:

==================  ========  =========  =========  ==========  ======
Group (mW)          1.1       trial 1    trial 4    11th        goal
==================  ========  =========  =========  ==========  ======
macros              88.57     62.63      62.67      62.71
sequential          16.65     11.36      11.04      11.14
combinational       11.42     12.24      11.85      11.28
clock               5.35      5.68       5.23       5.19
total               121.99    91.90      90.79      90.31       97.5
cells' own          33.42     29.27      28.11      27.60       28.3
==================  ========  =========  =========  ==========  ======

Against release 1.1 the total falls by 31.68 mW (26.0%) and the cells' own
power by 5.82 mW (17.4%). Internal power is 43.56 mW, switching 13.35 mW
and leakage 2.20 mW. By unit (Liberty only, without the added macro
estimates; main copy, the checker within 0.1 mW on every row but the
response, 0.07 mW more):

===============  ======  ======  =====  ===================  ==========
Unit (main)      1.1 mW  1.2 mW  Flops  Quiet flops (< 2%)   Quiet, mW
===============  ======  ======  =====  ===================  ==========
bank 0           9.23    5.24    290    0                    -
bank 1           9.27    5.20    290    0                    -
tag lookup       12.19   7.15    852    490                  0.520
order queue      1.39    0.33    1,131  1,107                0.283
miss tracker     1.36    0.54    1,074  1,042                0.496
intake           0.89    0.29    674    482                  0.164
response         0.83    0.82    1,102  807                  0.202
fill             0.53    0.56    265    2                    0.003
scrubber         0.07    0.06    52     41                   0.044
===============  ======  ======  =====  ===================  ==========

The lockstep band draws 2.32 mW in its 1,252 ungated flops. In all 8,102 of
the 12,741 flops change in under 2% of the cycles and draw 3.63 mW (8.47 mW
in release 1.1). The bank macros' clock pins make 1.05 and 1.03
transitions a cycle, their chip enables' duty (52.5% and 51.7%), and the
tag files' write clocks 0.18 to 0.19. The figures come from
``make power-tables`` on the record run.

Pictures: ``09_placement.png`` shows the eleventh layout by region (main
blue, checker green, band yellow, macros grey) with its 703 clock gates in
red, each inside its copy, and ``09_final.png`` the routed layout.

Release runs
------------

The first ``make release``, in a clean clone of daa9587 beside a
checkout, rebuilt the eleventh layout (its DEF equal to the working
build's, byte for byte) and ended::

    FAIL  record       22 of 23 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): cell_power_mw
    SIGNOFF FAIL tegmine_tl1 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

``make record`` had left out the goals check, which gives the cells' own
power, so the record lacked that figure. Every other check passed, and so
did every own check. ``RECORD_CHECKS`` now holds the goals check, and a
second ``make record`` on the same layout wrote the figure (commit
4c42d33). The second ``make release``, in a clean clone of
4c42d33, ended::

    SIGNOFF PASS tegmine_tl1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both runs gave the same figures. From the release run:

* power 90.31 mW (macros 62.71, an estimate; cells' own 27.602), the bench's
  twelve runs with 31.968 bytes a cycle, latency 7, mismatch flagged in 2
  cycles, 0.2828 lines a cycle at the 64-cycle L2, and the scrub steps
  2,048, 2,048 and 1,028 cycles, all inside their goals;
* setup +43.7 ps at SS and hold +7.5 ps at FF in both modes, over the
  specification's 10 and 5 ps sign-off margins; clock slew 43.5 ps at TT,
  port skew 42.5 ps at SS (limit 50);
* static IR drop 1.75% on VDD and 1.56% on VSS (release 1.1: 2.81% and
  2.52%), an estimate on the SRAM models;
* gate-level simulation 24 of 24, equivalence of both netlists with the RTL
  (clock gates included, with ``scan_en`` at 0), coverage 100% of lines and
  99.39% of branches, mutants 29 of 30 and 17 of 20 (control), LVS, and DRC
  on the command's sample of 95 of the die's 473 windows;
* own checks: floorplan (utilization 52.17%, copies 14.04 um apart, 703 of
  703 clock gates in their registers' region), clock (skew 71.4 ps at SS
  and 51.1 ps at FF), cell shares (hold buffers 4.00% of cell area, SLVT
  9.86% of cells), scan shift on all 16 chains, four-state simulation of
  the RTL and the routed netlist, and the views, whose LEF and pin order
  file equal release 1.1's byte for byte; each bad case failed as it must.

The mutants that survive are the three of earlier draws (a data macro's
chip enable held at 1, bit 13 of the checker's corrected data count, a
constant bit of the miss tracker's ENTRY_FILL compare) and
``head_entry.bank == b[0]`` held at 1 in the order queue's term of the bank
clock enable, which only opens a bank's gate more often and is invisible at
the ports. Its test waits for the next functional release, since the bench
is locked.

The worst paths of the release run, timed again with its parasitics
(``make worst-paths``)::

    worst paths, func SS:
    slack_ps,levels,data_ps,wire_pct,launch_clock_ps,capture_clock_ps,start,end
    43.7,10,307.7,1.9,267.1,219.9,miss_ready,u_main.u_miss_tracker.request_count[4]$_DFF_P_
    87.6,26,822.9,1.7,266.9,216.1,u_checker.u_tag_lookup.s3_op[21]$_DFF_P_,u_checker.u_tag_lookup.write_data[91]$_DFFE_PP_
    worst paths, func FF:
    7.5,2,53.1,0.3,137.1,170.3,u_checker.u_response.g_entry[1].g_word[2].word[62]$_DFF_P_,u_checker.u_response.g_entry[0].g_word[1].word[28]$_DFF_P_
    7.7,0,34.1,0.2,142.1,157.7,u_main.u_tag_lookup.lru[63][1]$_DFFE_PP_,u_main.u_tag_lookup.write_data[97]$_DFFE_PP_

At SS the worst path is now the miss port's ready input into the miss
tracker's request count, a port budget path; the compare stage's path into
the pending write data has 87.6 ps. At FF the worst hold paths are scan
shifts between response FIFO words and from the pseudo-LRU rows into the
pending write data, and no hold path into a bank macro is under 7.5 ps.

DRC seeds
---------

The release run's DRC ran the deck on the command's sample of 95 of the
die's 473 windows and passed, with the 14 rules that stock blocks also
break left unjudged. Seeds drawn one at a time after the release run, on
its GDS, are listed here with the windows that all runs cover together
(``scripts/drc_windows.py``). A release needs four. Seeds 1 to 8 ran one
after another on the release GDS of 4c42d33 (the clean clone's build), with
no other run on the machine::

    signoff run -j 4 signoff/tegmine_tl1.toml --only drc --seed N --out build/signoff/drc_seedN

    seed 1  PASS  drc  3 of 3 items passed, 1771 s  (58887 markers in the 14 unjudged rules)
    seed 2  PASS  drc  3 of 3 items passed, 1500 s  (57141)
    seed 3  PASS  drc  3 of 3 items passed, 1576 s  (58668)
    seed 4  PASS  drc  3 of 3 items passed, 1676 s  (57631)
    seed 5  PASS  drc  3 of 3 items passed, 1694 s  (61461)
    seed 6  PASS  drc  3 of 3 items passed, 1774 s  (57443)
    seed 7  PASS  drc  3 of 3 items passed, 1908 s  (57546)
    seed 8  PASS  drc  3 of 3 items passed, 1717 s  (57039)

Each run noted "the deck ran on 95 of the die's 473 windows; --seed draws
others". The windows that the runs cover together::

    build/signoff/tegmine_tl1: 95 windows, 95 not seen before
    build/signoff/drc_seed1: 95 windows, 64 not seen before
    build/signoff/drc_seed2: 95 windows, 40 not seen before
    build/signoff/drc_seed3: 95 windows, 27 not seen before
    build/signoff/drc_seed4: 95 windows, 14 not seen before
    build/signoff/drc_seed5: 95 windows, 10 not seen before
    build/signoff/drc_seed6: 95 windows, 13 not seen before
    build/signoff/drc_seed7: 95 windows, 13 not seen before
    build/signoff/drc_seed8: 95 windows, 11 not seen before
    windows covered: 287

Every seed passed. With the release run's sample, the first four seeds
cover 240 of the 473 windows and all eight cover 287. The draws overlap
more with each seed (64 new windows with seed 1, 10 to 14 with seeds 4 to
8), so each further seed adds little; the other 186 windows have not been
checked by the deck.

Open
----

Release 1.2 is signed off by the second release run, and eight DRC seeds
on its GDS passed (287 of 473 windows covered). Left open: DRC on the
186 windows that no draw reached; insertion delay over the
specification's 300 ps budget (313.7 ps to the flops, 301.9 ps to the SRAM
clock pins at SS, inside the 350 ps limit); the bank gate mutant that the
locked bench cannot see, with the three survivors of earlier draws; and
the weaknesses that the specification lists. The SRAM figures rest on
typical-only models and are estimates.
