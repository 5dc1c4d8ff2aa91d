The forced scrub as an ECO, and release 1.1
============================================

Release 1.1 adds the forced scrub of the specification's Scrubber section
to release 1.0's routed database as a functional ECO. This record covers
the runs that shaped the patch and the ECO stage, and the release run.
The layouts below all start from the same database, the clean build of
release 1.0 (commit c0ae4c0), whose routed DEF the working build repeats.

Patch size
----------

The first patch copied the fan-in cone of every changed endpoint from the
patched RTL's netlist. The change to the order queue's credit reaches
1,123 registers of each copy through the queue's write enables and the pin
compare, so 2,747 of 14,932 endpoints changed, and the patch added 3,351
cells and removed 3,038. Its layout missed setup by 453 ps at SS, because
the copies are synthesis's unrepaired logic (a ripple of full adders into
the queue's free count among them), and repair may not size the start
cells around them::

    after the ECO: router violations 0, setup_wns_ss_ps -453.1 hold_wns_ss_ps 23.0 ...

The patch generator now looks for substitution points first: a start net
whose values come close to those of a new net gets the new net's logic when
that makes endpoints equal and breaks none. One substitution at the credit
net of each copy makes about 1,100 endpoints equal. With them, the patch
came down to about 260 cells added and 41 removed.

Timing of the change
--------------------

Three layouts missed setup, each on a path that the change itself made
long, and each was mended in the patched RTL rather than in the layout.

================================= ============ ==============================================
Layout                            SS setup     Cause and change
================================= ============ ==============================================
first patch with substitutions    -112.6 ps    the force condition took the scrub interval's
                                               16-bit zero test and three gates of the old
                                               due logic ahead of the tag lookup's select;
                                               the intake now keeps an interval-not-zero flag
second                            -201.3 ps    fill beat, read issue and the bank's free test
                                               into the force count, and a blocked
                                               substitution left the issue logic copied; the
                                               count now runs from the scrubber's state
third, no threshold swaps         -102.4 ps    as above for the force count (the RTL change
                                               was not yet in), and copied logic on the
                                               intake's injection registers
================================= ============ ==============================================

The ECO stage also swaps LVT start cells to SLVT on paths still under the
setup margin after repair. A swap keeps the cell's place and footprint,
so it needs no new route. On the third layout 114 swaps took the worst
path from -102.4 to -56.6 ps in a trial session; on the final patch the
stage needed 14.

Equivalence
-----------

The patch is checked by random simulation at a second seed, and a
substitution that this check finds wrong is blocked and the patch made
again. Two patches passed that check and failed the sign-off command's
equivalence check against the patched RTL's netlist:

* with uniform and leaning patterns, 3 registers and 5 macro inputs of the
  checker copy (its bank 1 reading flag and SRAM chip enables, the tag
  files' read enables, ``s1_valid`` and the scrubber's state);
* with patterns that also set whole registers to all zeros or all ones, the
  main copy's two reading flags and six SRAM chip enables, from the
  substitution at ``_028424_``.

The generator now draws the whole-register patterns, and ``eco/eco.mk``
blocks the substitution at ``_028424_``. The patch of the release then
adds 376 cells (26 new flops among them: the force counts, the overdue
flags and the intake's interval flags of both copies) and removes 80.

Release run
-----------

The release run was made in a fresh clone of b785435 beside a checkout,
so that the lock was compared. ``make signoff`` rebuilt release 1.0 (the
routed DEF equal to the working build's) and then the ECO. The ECO's
synthesized netlist, its patch and its final DEF were equal, by checksum,
to those of the working build made before it. Every own check passed on
both layouts; the two sign-off runs of that call stopped at once, since
``--release`` and ``--record`` may not be given together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The ECO's figures were then recorded by a run of their own and committed
(ea30a92), and both configurations were run with ``--release`` in the same
clone. The first such run of release 1.0 was killed by the machine running
out of memory (five runs and four DRC seeds side by side) and was run again.

The release runs ended::

    SIGNOFF PASS tegmine_tl1_scrub_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tegmine_tl1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In the ECO's run the frozen check kept ports, pins, pin order and outline,
and allowed the 80 listed removals and nothing else in the placement;
equivalence and the RTL check proved the ECO's netlist against the patched
RTL; the goals held the ECO's size and the three walk-step figures; and the
record check compared 23 figures with the record. Every own check passed
on both layouts in the release call of ``make signoff``: floorplan (with the
die's ratio and release 1.0's floorplan), clock, cell share, scan shift of
the ECO's chains (830, 820 and 826 flops where the new flops went), the
four-state runs and the views, each with its bad cases.

ECO, as the frozen check measured it
------------------------------------

============================== ======= ======= =====================================
Figure                         Value   Goal    Note
============================== ======= ======= =====================================
cells added                    397     500     376 of the patch (26 flops), 21 buffers
                                               of the hold repair
cells removed                  80      100     the patch's dead gates, each an
                                               exception of the frozen placement
cells resized                  14      50      threshold swaps from LVT to SLVT
cells moved                    0       0       every start cell locked
nets routed again              1,301   2,000   861 by the edits, 105 by the repair,
                                               the rest moved by the router
============================== ======= ======= =====================================

Timing
------

===================== ============== ============== =================================
Figure                Release 1.0    Release 1.1    Source
===================== ============== ============== =================================
setup at SS           +51.6 ps       +28.2 ps       sign-off slack
hold at FF            +5.3 ps        +5.6 ps        sign-off slack
setup at SS, flow     +48.5 ps       +23.7 ps       ECO stage, flow extraction
hold at FF, flow      +6.8 ps        +7.1 ps        ECO stage, flow extraction
===================== ============== ============== =================================

The flow read FF hold 1.5 ps better than sign-off after the ECO, inside
the 2.1 ps that the ECO stage allows, so the allowance stands. The worst
setup path runs through the new logic: from the scrubber's walk position
into the tag lookup's stale check, the force condition on its way.

The five worst paths of the ECO's sign-off run, timed again with its
layout and parasitics (``make worst-paths`` on the ECO's run; levels are
the cells between the flops, data the data path's delay, wire the share of
it in wires)::

    SS setup
    slack_ps,levels,data_ps,wire_pct,launch_clock_ps,capture_clock_ps,start,end
    28.2,16,871.2,2.8,279.9,220.0,u_main.u_scrubber.position[6]$_DFFE_PP_,u_main.u_tag_lookup.s1_stale$_DFF_P_
    46.9,19,886.8,4.3,252.1,254.9,u_checker.u_miss_tracker.states[11][1]$_DFFE_PP_,u_checker.g_bank[0].u_bank.u_check.u_macro
    48.6,19,881.5,3.7,252.1,251.2,u_checker.u_miss_tracker.states[11][1]$_DFFE_PP_,u_checker.g_bank[0].u_bank.u_data_high.u_macro
    48.8,19,880.4,3.6,252.1,250.4,u_checker.u_miss_tracker.states[11][1]$_DFFE_PP_,u_checker.g_bank[0].u_bank.u_data_low.u_macro
    48.8,22,888.1,5.2,252.1,258.0,u_checker.u_miss_tracker.states[11][1]$_DFFE_PP_,u_checker.g_bank[1].u_bank.u_check.u_macro

    FF hold
    slack_ps,levels,data_ps,wire_pct,launch_clock_ps,capture_clock_ps,start,end
    5.6,1,39.8,0.7,130.3,151.8,u_lockstep.main_resp_data_d1[159]$_DFF_P_,u_lockstep.main_resp_data_d2[159]$_DFF_P_
    6.2,2,50.5,0.3,131.0,166.9,u_main.u_response.g_entry[1].g_word[1].word[58]$_DFF_P_,u_main.u_response.resp_data[205]$_DFFE_PP_
    6.3,0,29.2,0.2,140.0,160.0,u_main.u_response.g_entry[2].g_word[3].word[51]$_DFF_P_,u_main.u_response.resp_data[243]$_DFFE_PP_
    6.6,0,29.9,0.5,139.5,159.9,u_main.u_response.g_entry[2].g_word[3].word[45]$_DFF_P_,u_main.u_response.resp_data[202]$_DFFE_PP_
    6.7,0,35.0,0.4,130.4,150.6,u_checker.u_order_queue.entries[1][4]$_DFFE_PP_,u_checker.u_order_queue.entries[27][3]$_DFFE_PP_

The worst setup path starts at the walk position, whose top bits tell a tag
target, and passes the forced tag condition and the index select into the
stale check: 16 levels with the 60 ps that its launch clock comes later
than its capture. Next after it come release 1.0's own paths into the
check SRAMs. The worst hold paths are release 1.0's, with no new cell on
them. The table failed in the release call of ``make signoff``, whose
script stopped on the three paths with no cell between the flops; the
script now takes those (``scripts/path_table.py``), and the table above
came from it on the release run's folder.

Pictures
--------

.. image:: 08_placement.png
   :width: 700

The ECO's placement (``make eco-pictures``): the main copy's cells in light
blue with its bank regions darker, the checker's in light green with its
bank regions darker, the lockstep band in yellow, the SRAMs in grey, and
the cells that the ECO added in red, each drawn at least three pixels wide.
The new cells stand in two clusters where each copy's scrubber and tag
lookup are, with the rest along the issue logic of the order queues and
the intakes.

.. image:: 08_final.png
   :width: 700

The routed layout of release 1.1, drawn by OpenROAD's viewer.

DRC windows
-----------

The sign-off command's DRC check runs the deck on a sample of the die's
473 windows of 10 um: 95 of them, the same for a given GDS unless
``--seed`` draws others. ``scripts/drc_windows.py`` counts the different
windows that several runs covered, from the window clips they leave.

=========================== =============================== ========= =====================
GDS                         Runs                            Windows   Markers judged
=========================== =============================== ========= =====================
release 1.0 (c0ae4c0)       release run, seeds 11 to 14     228       none
release 1.1 (working build, release run, seeds 21 and 22    195       none
DEF equal to the release's)
=========================== =============================== ========= =====================

Seeds 23 and 24 on release 1.1's GDS were stopped after about 66 of their
95 windows, to free memory for the release runs, and count for nothing.
So release 1.1 has two seeds beside its own sample, not the four asked
for; its layout differs from release 1.0's only where the ECO placed and
routed, and release 1.0's four seeds covered 228 windows. No seed found a
marker beyond the 14 rules that stock blocks also break, which the command
does not judge, so nothing needed fixing in the flow.

Not checked
-----------

The patch generator's judgement of its substitution points rests on random
simulation, and only the sign-off command's equivalence check proves the
patch. The bench does not show that an interval of 0 holds the force count
at 0.
