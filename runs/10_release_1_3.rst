Spare cells and a metal-only ECO for release 1.3
================================================

Release 1.3 is release 1.2's RTL, bench and constraints built again with
spare cells in the base layers (configuration ``tegmine_tl1``, the base),
and the scrub force periods halved on that base's final database by metal
and via edits alone (``tegmine_tl1_metal_eco``, the ECO). This record
covers the spare stage and what it did to the placement and clock tree,
the edit, how its nets were routed with every other wire held, and the
sign-off of both layouts.

Spare cells
-----------

The stage ``flow/2_4_spares.tcl`` runs after the grid and taps, on the
region groups of the macro stage, and before the first placement. It puts
a cluster of 13 LVT cells (two INVx1, NAND2x1 and NOR2x1, AOI22x1,
OAI22x1, XOR2x1, BUFx2, BUFx4f, TIEHIx1, TIELOx1) on a 20 um grid over
each copy and the band, adds a cluster wherever a stretch of row is left
more than 15 um from one, and stands four more buffers along each
check-bit macro's pin edge. Each spare is fixed, dont-touch and in its
region's group, with its inputs on its cluster's TIELO. The base holds 76
clusters and 16 strip buffers:

============== ======== ===== ========= ==================
Region         Clusters Cells Area um2  Power uW (TT)
============== ======== ===== ========= ==================
main           28       364   33.07     0.318
main_bank0     5        69    6.28      0.065
main_bank1     5        69    6.28      0.065
band           5        65    5.91      0.057
checker        27       351   31.89     0.307
checker_bank0  3        43    3.92      0.042
checker_bank1  3        43    3.92      0.042
total          76       1,004 91.27     0.896
============== ======== ===== ========= ==================

By type: 152 INV, 152 NAND2, 152 NOR2, 76 each of AOI22, OAI22, XOR2,
TIEHI and TIELO, and 168 buffers (power 0.079, 0.057, 0.158, 0.058, 0.058,
0.153, 0, 0 and 0.332 uW). The power is the leakage that the sign-off power
check gives these instances (``make power-tables`` with the ``spares``
table); tied off, they do not switch. The floorplan check: 52.39% of
utilization from which the outline was fixed (52.17% without the spares),
every register within 15.54 um of a cluster of its own region.

The grid and the placement
--------------------------

The first base with spares, on a grid centred in each copy, placed with
-137.2 ps of setup slack (release 1.2's build of 4c42d33 on this machine:
+58.6 ps at the same point), all of it in the checker, where the bank 1
write data's ECC cone ran across the copy::

    Startpoint: u_checker.g_bank[1].u_bank.loaded$_DFF_P_
    Endpoint: u_checker.g_bank[1].u_bank.u_data_low.u_macro (wd_in[7])
      _057172_/Y (XNOR2x2)  34.7 fF  slew 195.9  83.5 ps
                            -137.2   slack (VIOLATED)

The clusters take 0.22 points of utilization, too little to crowd the
checker; the same path has +104.9 ps in release 1.2's placement. Two more
grids, each run to placement, showed the cause to be the timing-driven
placement's spread with small changes of the fixed cells, not the spares'
place:

======================================== ================ ===================
Grid                                     Setup at place   Then
======================================== ================ ===================
centred in each copy and the band        -137.2 ps        -75.3 ps at global
                                                          route, not routed
from each region's west edge             -266.3 ps        -195.6 ps at global
                                                          route, not routed
centred, moved 2 um east and north       +63.3 ps         +5.3 ps at global
                                                          route, routed
======================================== ================ ===================

The third stays. Its coverage pass adds no cluster, and it leaves the main
copy five clusters more than the checker.

Clock tree
----------

On that placement the SRAM branches came out as in release 1.2's tree but
for one: the checker's bank 1 low data macro ended 26.8 ps past its aim on
the placement's wires and 307.3 ps from the clock port at SS after routing,
over release 1.2's 301.9 ps. Each SRAM branch is chosen with the branches
after it still missing, and branches from one trunk buffer load it
together. A second pass now builds a branch again when its pin is more
than 10 ps off its aim with all the others in place. Taking the best of
the three nearest early trunk buffers in that pass moved branches onto
buffers that also feed registers, and slowed those by about 20 ps (flop
insertion 335.0 ps, SRAM 317.7 ps). From the same trunk buffer:

===================================== ============ ============ ============
Own clock check at SS                 Release 1.2  First pass   Second pass
===================================== ============ ============ ============
skew at the flops                     71.4 ps      62.6 ps      60.3 ps
insertion to the flops                313.7 ps     313.2 ps     313.4 ps
insertion to the SRAM clock pins      301.9 ps     307.3 ps     279.9 ps
===================================== ============ ============ ============

Scan enable
-----------

The first full sign-off run of the base (all but electrical and record
passed) failed four scan enable pins of the checker's scrubber at 335 ps
of slew at SS, against the library's 320 ps. Their leaf buffer's 24 flops,
clustered on the scan stage's first placement, lie over 100 um apart in the
final one, and case analysis keeps repair off scan_en. Sorting the leaves'
flops again after the final global placement disturbed the clock tree
(skew 91.5 ps, insertion 353.5 ps at SS, the clock check failed), so the
base's timing ECO stage instead lifts the case analysis, finds each leaf
whose pins see over 300 ps and swaps it to BUFx12. Two leaves (340.4 and
315.6 ps on the flow's wires) now give 209 ps at those pins.

The edit
--------

The edit was worked out on the base's final netlist (``eco/scrub_edit.txt``
holds it with the reasoning for each copy, and checks that stop the stage
on another base). The flat synthesis built the two copies' cones
differently, and repair had put an inverter beside one of the checker's
(``rebuffer20215``), so each copy has its own list.

============ ===================================== ===== ===== ============
Copy         Spares                                Pins  Nets  Wire before
                                                   moved       / after
============ ===================================== ===== ===== ============
main         spare_main_c13_nand2_0, _inv0;        12    14
             spare_main_c08_inv1, _nand2_1
checker      spare_checker_c18_nand2_0, _nand2_1;  14    15
             spare_checker_c17_inv0, _nor2_0
total        8 of 1,004                            26    29    231.3 um /
                                                               427.1 um
============ ===================================== ===== ===== ============

The 29 nets are the moved pins' old and new nets, the four new nets out of
the spares and the four clusters' tie nets. In the base, 21 of them existed
with 231.3 um of wire (M2 76.8, M3 75.6, M4 58.6, M5 20.3 um); the ECO
routes all 29 with 427.1 um (M1 13.6, M2 124.3, M3 170.1, M4 119.1 um), the
longest being the checker's ``idle_seen`` to its spares 90 um away.

Two earlier forms of the qualifier were routed and timed before this one,
on the flow's own extraction:

========================================================= ===============
Edit                                                      Setup at SS
========================================================= ===============
base, no edit                                             +35.3 ps
inverter and NAND2 behind the forced term (_049201_),     +13.7 ps
spares placed by the mean of all their cells
idle_seen into the terms beside it, spares placed by the  -34.2 ps
mean of all their cells (a checker NAND2 50 um from its
load)
idle_seen into the terms beside it, spares placed by the  +29.6 ps
cells on the paths with the least slack (kept)
========================================================= ===============

Routing the edited nets alone
-----------------------------

The router's incremental mode also moves neighbouring wires and clock
trunks. So ``flow/eco_wires.py`` writes the edited DEF again with every
other routed net as a special net of fixed rectangles and vias (57,417
nets), the router routes the 29 nets in that layout, and their routes are
spliced into the edited DEF. On M2 to M4 the router ended with seven
spacing violations at a checker NAND2, whose pins stand between its
neighbours' tied pins, after four passes; with M1 open as well it routed
clean in 8 s. The sign-off frozen check then found M5 and its vias changed
on two nets only, the copies' tag terms, whose old M5 pieces the new
routes replace; they are the frozen table's only exception.

The finishing step reads the spliced DEF. Read so, the database holds the
supply pins ahead of the signal pins, and the abstract came out with the
pins in another order than the base's; the step makes the two supply pins
again after the others, and the ECO's LEF and pin order file then equal
the base's byte for byte.

Sign-off
--------

Both configurations were run in full with ``--record`` on the layouts of
d90d451, side by side (the ECO's run in a clone of the same commit, whose
parent holds no lock copy)::

    SIGNOFF PASS tegmine_tl1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN tegmine_tl1_metal_eco (not signed off): 27 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults, record

    PASS  frozen       18 of 18 items passed, 158 s
            note: layer/M5: frozen.except allows 2 changes
            note: layer/V4: frozen.except allows 2 changes
    OPEN  equiv        4 of 6 items passed, 1521 s
            error registers: 1 of 12757 registers' next states are undecided: u_main.u_intake.source_syndrome[0]
            error macros: 11 of 1860 macro inputs are undecided: u_main.g_bank[1].u_bank.u_data_low.u_macro/ce_in, ...

=============================== ============ ============ ============
Figure                          Release 1.2  1.3 base     1.3 ECO
=============================== ============ ============ ============
setup slack at SS               +43.7 ps     +58.3 ps     +58.3 ps
hold slack at FF                +7.5 ps      +9.0 ps      +9.0 ps
clock slew at TT                43.5 ps      41.4 ps      41.4 ps
port register skew at SS        42.5 ps      33.8 ps      33.8 ps
power on the workload           90.31 mW     90.16 mW     90.13 mW
cells' own power                27.60 mW     27.40 mW     27.38 mW
IR drop VDD / VSS               1.75 / 1.56% 1.75 / 1.56% 1.75 / 1.56%
cell area                       9,306.4 um2  9,496.4 um2  9,496.4 um2
walk steps, bank / tag          2,048/1,028  2,048/1,028  1,024/516
hit bandwidth                   31.968 B/c   31.968 B/c   31.936 B/c
mutants, all / control          29/30, 17/20 29/30, 17/20 29/30, 18/20
frozen: added, removed,         -            -            0, 0, 0, 0;
resized, moved; nets rerouted                             29 nets
=============================== ============ ============ ============

The edit leaves the worst paths where they were. At SS the worst is the
checker's miss tracker state into its tag lookup's s1_op (+58.3 ps, 22
levels) in both layouts, and at FF a scan-neighbour pair of window address
registers (+9.0 ps, no cell between). Through the eight spares the least
setup slack at SS is +116.8 ps (the checker's tag-held NAND2) and the least
hold slack at FF +68.8 ps (the main copy's tag-free NAND2), on the
sign-off parasitics.

The equivalence check compares the ECO's final netlist with the patched
RTL's synthesis. Twelve points of the ECC cones stay undecided after its
search limit: the ECO edits the base's synthesis, which mapped those cones
for its own critical path, and the patched synthesis maps them otherwise
(its latest path moved to the checker's fill beat number). Patience 4 left
the same points. The rtl check of the same netlist against the patched RTL
passes (3,738 of 40,412 points on random cycles), and the project's own
equivalence run proves the ECO's netlist equal to the patched RTL::

    Verdict: EQUIVALENT (exit 0): ... registers free (not paired one to one),
    assuming inputs held at constants: scan_en=0

and the same netlist against release 1.2's RTL ends NOT-EQUIVALENT (exit
1), as it must. The two points stand in ``signoff/pending`` as a fault of
the command.

Clock
-----

``make eco-clock-compare`` extracts the base again from its DEF, as the
ECO's finishing step extracts the ECO, and compares every clock sink:

=========================== ================ ================ ==============
Own clock check             SS base / ECO    FF base / ECO    Largest change
=========================== ================ ================ ==============
skew at the flops           61.67 / 61.67    45.01 / 45.01
insertion                   319.61 / 319.61  196.51 / 196.51
worst flop hold slack       32.81 / 32.81    9.99 / 9.99
arrival of any sink                                           0.21 ps SS,
                                                              0.10 ps FF
=========================== ================ ================ ==============

The base's own clock check, on the finishing stage's parasitics from its
database, reads 60.3 / 42.8 ps of skew and 313.4 / 279.9 ps of insertion
to the flops and SRAM clock pins at SS; on parasitics extracted from the
DEF the same layout reads 6 to 9 ps more insertion. The ECO's own clock
check (62.1 ps, 320.0 and 287.0 ps at SS) reads the DEF-extracted
parasitics, so its figures belong beside the second set.

Views
-----

The base's LEF and pin order file equal release 1.2's (a build of 4c42d33
on this machine), byte for byte. The ECO's first abstract listed the same
pins in another order, since its database, read from the spliced DEF, held
the supply pins first; with them made again after the signal pins, the
ECO's LEF and pin order file equal the base's (``make eco-views-equal``).
Model arcs against the timer: 0.34 ps at FF on the base, 0.67 ps at SS and
0.58 ps at FF on the ECO.

Pictures
--------

.. image:: 10_placement.png
   :width: 600

The base's placement by region, with the spares in red.

.. image:: 10_eco_main.png
   :width: 600

.. image:: 10_eco_checker.png
   :width: 600

The ECO's nets over the cells around them, main copy and checker.

Release run
-----------

``make release`` in a clean clone of baa1ef1 built the base and the ECO
equal to the layouts above, DEF for DEF, and ran both configurations with
the release bars beside every own check on both layouts::

    SIGNOFF PASS tegmine_tl1: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL tegmine_tl1_metal_eco (not signed off): 28 passed; failed: equiv; not applicable: lock, antenna, rebuilt, levels, faults
    make signoff: failed: eco:build/eco/flow/reports/scan_chains.rpt eco:scan-shift eco:scan-shift-bad eco:sign-off

The release bars allow nothing open, so the ECO's pending equivalence
points fail there (its record check passed). The ECO's scan shift found no
chain report, because the rule that copies the base's stands among the
build rules, which the own checks' settings leave out; with the report
made by ``make eco-layout`` (ac93d2c) the scan shift passed on the ECO's
netlist in the same clone, 16 of 16 chains, and its bad case failed on
chain 5. The other own checks passed on both layouts: floorplan, clock,
cell share, scan shift (base), four-state, views, each with its bad case,
and the ECO's clock comparison, equivalence run (EQUIVALENT, and
NOT-EQUIVALENT against release 1.2's RTL) and abstract comparison. The
lock check stood not applicable in the clone, which has no lock copy
beside it.

Not done
--------

* DRC on ``--seed`` draws of the ECO's GDS: the sign-off runs' own sample
  of 95 of the die's 473 windows passed on both layouts, and seed 1, run
  alone after the release run on the same GDS, passed in 863 s with 63 new
  windows, 158 of 473 in all. Three more seeds have not run.
* The ECO's equivalence check stays open as above, so the ECO is not
  signed off, and the release bars, which allow nothing open, cannot pass
  for it.
* The release run has not been repeated on ac93d2c.
