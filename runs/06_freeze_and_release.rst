RTL freeze and the first clean build
====================================

The RTL was frozen at commit 25f83f4 and the outline fixed from it (core
411.048 x 102.60 um, die 415.368 x 106.92 um, 44,411 um2). Three changes to
the layout scripts then went into one rebuilt layout, which
``make signoff`` built again from a clean clone of commit 387f25a and
judged whole.

Whole run on the previous layout
--------------------------------

Before the changes, a whole ``signoff run --record`` on the layout of run
record "Sign-off of the routed block" (commit 7e9ad19) passed 28 checks
(bench, gate-level simulation, coverage, mutants, equivalence, timing, IR
drop, DRC and LVS among them). It failed only on the record, because the
pending list still held a row for a check that no longer failed::

    FAIL  record       0 of 1 items passed
          fail pending/*: nothing fails under the pending row tegmine_tl1:record: remove the row
    figures: setup_slack_ns=0.040802 hold_slack_ns=0.00821 power_mw=121.31 die_area_um2=44411

Layout changes
--------------

The stacked tag register file stood 32 nm off the M4 pitch, and the clock
tree stage used to move it up one track. The macro stage now places it on
the track, so the power grid and placement see it where it ends. The scan
enable repeaters and the BUFx12 inner levels of its tree were made in the
clock tree stage, and are now made with the rest of the tree in the scan
stage, so placement places them.

The rebuilt layout came out of detailed routing with 0.0 ps of hold at FF
(functional and shift), against 8.3 ps before. Global routing had left
3.7 ps after the hold repair with its 5 ps margin, and the detailed wires
took the rest. A new stage, ``flow/6_eco.tcl``, reads the routed database
with its extracted wires, repairs every endpoint under 4 ps of hold or 10 ps
of setup, legalizes only the new and resized cells, and routes again the
nets whose pins changed. Here it added 19 hold buffers, resized 254 cells
and rerouted 520 nets in 26 s, with no router violation afterwards.

Figures
-------

Flow figures are the final stage's, on its own extraction; sign-off figures
are the sign-off command's. The clock and cell figures are the project's own
checks (``make check-layout``) on the routed database.

=============================== =============== ===============
Figure                          previous layout rebuilt layout
=============================== =============== ===============
setup, SS, flow                 +37.6 ps        +22.0 ps
hold, FF, flow, before the ECO  +8.3 ps         -0.0 ps
hold, FF, flow, after the ECO   (no ECO stage)  +4.1 ps
setup, SS, sign-off             +40.8 ps        +31.7 ps
hold, FF, sign-off              +8.2 ps         +2.0 ps
cells                           60,388          59,830
cell area                       9,595.9 um2     9,504.4 um2
skew at flops, SS / FF          58.4 / 33.0 ps  45.6 / 38.0 ps
insertion to flops, SS          308.0 ps        279.1 ps
insertion to SRAM clocks, SS    300.1 ps        274.2 ps
hold buffers, share of area     3.58%           2.87%
SLVT cells, share of cells      2.61%           0.98%
IR drop, worst rail             2.80%           2.80%
=============================== =============== ===============

The insertion to the flops is now within its 300 ps budget. The clock check
had counted only 16 of the 20 SRAM clock pins, because the register files'
write clocks time nothing in their Liberty. It now counts all 20, and its
figures on the rebuilt layout did not change.

Clean build
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
387f25a, with a build folder of its own. Synthesis and the flow took about
7 minutes, and the final DEF was equal, byte for byte, to the rebuilt layout
above. The project's own checks passed: floorplan and scan targets, clock,
cell share, the scan shift simulation (16 of 16 chains, 12,707 flops), the
four-state simulation of the RTL and of the routed netlist (no unknown
control output in 3,327 cycles), and the views check (LEF outline and 662
pins against the GDS, SS and FF models of 990 arcs each), each with its bad
case failing. The sign-off run took 61 minutes and passed 27 checks. As on
the previous layout, it failed only on the record, because of the stale
pending row, and wrote the figures that ``runs/signoff.csv`` now holds::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  record       0 of 1 items passed
          fail pending/*: nothing fails under the pending row tegmine_tl1:record: remove the row
    figures: setup_slack_ns=0.031692 hold_slack_ns=0.002046 power_mw=120.75 cell_area_um2=9504.4

Coverage was 99.56% of lines and 98.37% of branches, mutants 29 of 30 (control
18 of 20, the survivors those of the specification), IR drop 2.80% on VDD
and 2.52% on VSS, and clock skew 46.3 ps with 28.7 ps of port skew. The lock
check had nothing to compare in that clone, which lay outside the project's
usual folder, and the DRC deck ran on 93 of the die's 462 windows, as the
command draws them. While the sign-off ran, a make call from the working
checkout rebuilt the clone's flow folder; the final DEF came out with the
same checksum, and the GDS was not rewritten.

Sign-off
--------

With the pending list empty and ``runs/signoff.csv`` committed, ``make
signoff`` ran again in a fresh clone of commit 77d5d09, beside the working
checkout so that the lock was compared. It rebuilt the same layout, every
own check and its bad case passed, and the sign-off command gave::

    PASS  lock         2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS tegmine_tl1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff: the sign-off command and every own check passed

The run took 67 minutes, 7 of them in synthesis and the flow. Its figures
equal those above.

.. image:: 06_final.png
   :width: 600

The routed block, with the supply grid hidden.
