The 4:1 die, the event queue change and release 1.0
====================================================

Release 1.0 is the clean build of commit c0ae4c0: ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone beside the working checkout, so
that the lock was compared. It rebuilt the block from synthesis to GDS on a
new outline, with the event queue changed after the RTL freeze, and ended
in SIGNOFF PASS with every own check passing. The working build of the same
commit had given the same routed DEF (equal checksums), so the layout
figures below hold for both.

Outline
-------

The first outline made the core 4:1 and left the die at 3.885:1
(415.368 x 106.92 um). The die is what an integrator places, so the outline
was derived again from the frozen netlist's 22,352.4 um2 of cells and
macros at 53%, with the 4:1 ratio on the die and the same 2.16 um ring:
374 rows of 7,720 sites, a core of 416.88 x 100.98 um and a die of
421.2 x 105.3 um (44,352 um2). The floorplan check now holds the die's
ratio and fails on this floorplan redrawn on the old die::

    pass  floorplan: utilization 53.16% of a 416.88 x 100.98 um core (target 53 +- 0.5%)
    pass  floorplan: die 421.200 x 105.300 um (fixed at RTL freeze: 421.2 x 105.3 um)
    pass  floorplan: die aspect ratio 4.0000, width 0.000 um off 4 x height (target 4.0, within 1.134 um)
    check-floorplan-bad: the check failed on the 415.368 x 106.92 um die, as it must

The utilization is 53.16% against 53.10% for the frozen netlist, because
the changed RTL adds 25.4 um2 of cells after the scan-flop swap.

Frozen RTL on the new die
-------------------------

The frozen RTL was first laid out on the new die to judge the outline
alone. Placement met setup with 52.2 ps in hand (77.6 ps on the old die),
the route stage ended with 7.4 ps of FF hold and 18.6 ps of SS setup, and
the ECO stage found nothing under its margins. Sign-off (timing and layout
groups only) read +17.2 ps of setup and +7.6 ps of hold.

Event queue change
------------------

The fix for finding L6 of the design review adds a displacement rule and a
loss report to each copy's event queue (four flops a copy). Synthesis gave
52,936 cells and 12,715 registers against 52,752 and 12,707. With the
changed netlist the route stage stopped before detailed routing::

    after global route: setup_wns_ss_ps -44.4 ... hold_wns_ff_ps -18.3 ...
    Error: 6_route.tcl, 94 not routed in detail: overflow on 11 gcell edges, setup 24.9 ps, hold -6.4 ps

Setup repair on the global routes had resized 5,338 cells for 34 failing
endpoints, and the hold repair that followed stopped 6.4, 4.2 and 2.9 ps
short on three write data pins of the checker's outer bank, and the router
reported that it found no place in the rows for more hold cells. The rows beside those pins were 0 to 3% full, so the
cause is the repair's placement of its cells, not the floorplan. The route
stage now puts one buffer at each load pin that is still under its 8 ps
margin after the repair and has at least 100 ps of setup slack (117 pins),
inside the same incremental route::

    hold pads: 117 load pins
    after repair on global routes: overflow 4 gcell edges, setup_wns_ss_ps 2.9 ... hold_wns_ff_ps 1.3
    after detailed route: router violations 0, setup_wns_ss_ps 52.3 ... hold_wns_ff_ps 2.3
    ECO margins: hold 7.1 ps, setup 10.0 ps
    ECO: 16 cells added, 758 nets routed again
    after the ECO: router violations 0, setup_wns_ss_ps 49.5 ... hold_wns_ff_ps 7.1

ECO margins
-----------

The ECO stage now aims at sign-off margins of 5 ps of hold and 10 ps of
setup, plus what the flow was measured to read better than sign-off on the
build of commit 77d5d09 (hold at FF 2.1 ps; setup read 9.7 ps worse, which
earns no credit), as the specification's section on sign-off margins
derives. On this build the difference was measured again.

=============== ======== ======== ==================
Figure          Flow     Sign-off Flow less sign-off
=============== ======== ======== ==================
hold, FF        +7.1 ps  +5.3 ps  +1.8 ps
setup, SS       +49.5 ps +51.6 ps -2.1 ps
=============== ======== ======== ==================

The flow's hold was again the more optimistic, by 1.8 ps where 2.1 ps was
allowed for, so sign-off kept 5.3 ps against its 5 ps margin. That is only
0.3 ps in hand, which is why the margin stays under watch in the README.
The frozen RTL's layout on the same die read +7.4 ps in the flow and +7.6 ps
at sign-off, so the difference moves by a few tenths of a picosecond either
way from one layout to the next.

Violations by class
-------------------

Each class was judged on the flow's own reports at every stage and on
sign-off's reports of the release build.

================ ================================================= =====================================================
Class            First seen (stage, report line)                   Release 1.0
================ ================================================= =====================================================
setup            global route, before repair: ``setup_wns_ss_ps    +51.6 ps at SS (``setup/func/SS 0.051635 ns``);
                 -44.4``; repaired by resizing on global routes     the flow read +52.3 ps after detailed routing
hold             global route, after repair: ``hold_wns_ff_ps       +5.3 ps at FF; hold pads at the route stage and
                 -6.4`` (route stage stopped)                       16 ECO buffers
slew             none at any stage (the flow's electrical reports   0 pins over; worst ``scan_en_checker_0_228/A``
                 list no violator)                                  289.5 ps against 320 ps at SS
capacitance      none at any stage                                  0 pins over; worst 9.92 fF against 23.04 fF at SS
fanout           not limited by Liberty or the constraints          not limited (sign-off note)
router rules     none: ``router violations 0`` after detailed       ``routing: 0 violations``, 0 opens, 0 shorts
                 routing and after the ECO
DRC              not run before sign-off                            deck clean on 95 of 473 windows (the command's
                                                                    sample); 56,913 markers of 14 stock rules not judged
LVS              not run before sign-off                            0 opens of 62,980 nets, 0 shorts, 662 port labels
IR drop          not run before sign-off                            2.81% VDD, 2.52% VSS (limit 3%, estimate)
clock targets    none: ``make check-clock`` passed at SS and FF     skew 48.9 / 36.9 ps, insertion 297.3 ps (flops) and
                                                                    291.0 ps (SRAM pins) at SS
================ ================================================= =====================================================

Worst paths
-----------

``make worst-paths`` timed the sign-off run's layout and parasitics again
in OpenROAD with input pins shown, which splits wire from cell delay, and
its slacks equal the sign-off report's. Launch and capture are the clock
arrivals at the two ends (for an input, at the budgets' reference pin).

Five worst setup paths at SS (functional mode; the ``rst_n`` bound,
+99.6 ps, is in a group of its own):

======= ====== ======= ===== ====== ======= =======================================================================
Slack   Levels Data    Wire  Launch Capture Start to end
======= ====== ======= ===== ====== ======= =======================================================================
51.6 ps 9      319 ps  1.3%  255 ps 218 ps  ``miss_ready`` to ``u_main.u_miss_tracker.request_count[4]``
55.9 ps 8      304 ps  1.4%  255 ps 218 ps  ``miss_ready`` to ``u_main.u_miss_tracker.request_count[3]``
58.5 ps 21     845 ps  6.5%  295 ps 250 ps  ``u_checker.g_bank[1].u_bank.loaded`` to ``g_bank[0]`` data_low SRAM
63.6 ps 23     840 ps  7.3%  295 ps 250 ps  the same start and SRAM, another write data pin
64.4 ps 22     832 ps  4.2%  275 ps 216 ps  ``u_main.g_bank[1].u_bank.loaded`` to ``u_main.u_tag_lookup.invalidate_pending``
======= ====== ======= ===== ====== ======= =======================================================================

Five worst hold paths at FF:

====== ====== ====== ===== ====== ======= ============================================================================
Slack  Levels Data   Wire  Launch Capture Start to end
====== ====== ====== ===== ====== ======= ============================================================================
5.3 ps 1      40 ps  0.7%  129 ps 151 ps  ``u_lockstep.main_resp_data_d1[159]`` to ``main_resp_data_d2[159]``
5.3 ps 1      46 ps  0.3%  130 ps 162 ps  ``u_main.u_response`` word 62 of entry 1 to ``resp_data[127]`` (SI)
5.5 ps 1      45 ps  0.2%  131 ps 162 ps  ``u_main.u_response`` word 63 of entry 0 to ``resp_data[57]`` (SI)
5.7 ps 1      45 ps  0.3%  132 ps 162 ps  ``u_main.u_response`` word 29 of entry 2 to ``resp_data[93]`` (SI)
5.8 ps 1      45 ps  0.4%  131 ps 162 ps  ``u_main.u_response`` word 57 of entry 2 to ``resp_data[83]`` (SI)
====== ====== ====== ===== ====== ======= ============================================================================

Levels count the cells after the start, the hold buffers included, and
wire is the share of the data path's delay spent on nets.

What limits them, and what would be tried next:

* The two ``miss_ready`` paths spend 550 ps outside the block by the south
  edge's budget, and then run the miss tracker's request counter, a ripple
  of four full adders (FAx1, LVT). The capturing flop is clocked 37 ps
  before the budgets' reference pin, so the tree costs them as much as the
  wire (1.3%). Next: map the counter's carry chain to SLVT or a faster
  adder, or clock the counter's flops from a later leaf.
* The scrub rewrite paths start at the bank's ``loaded`` flag, which steers
  the common (72,64) corrector, and end at the other bank's SRAM write data
  through three hold buffers that the SRAM's 50 ps hold time needs. The
  SRAM clock arrives 45 ps before the launching flop's. Next: clock the
  bank SRAMs later, which would also free the hold buffers, or register the
  corrected row one more cycle before the rewrite.
* The path to ``invalidate_pending`` is the same corrector feeding the
  invalidation of a line with an uncorrectable word, 22 levels, and loses
  60 ps to the clock. Next: the same useful skew on its capturing flop.
* Every hold path is a flop-to-flop move with no logic: the lockstep delay
  stage, and the response entries' words into the response register's scan
  inputs. Each capturing flop is clocked 22 to 32 ps after its launcher,
  and one or two hold buffers make up the rest. Next: put launcher and
  capturer on one leaf buffer where they sit close, or raise the ECO's hold
  target by the 1.8 ps just measured.

Sign-off report
---------------

Summary lines of the sign-off run (``build/signoff/tegmine_tl1``)::

    PASS  bench        15 of 15 items passed, 1250 s
    PASS  coverage     3 of 3 items passed, 1250 s
    PASS  slack        36 of 36 items passed, 1613 s
    PASS  ir           2 of 2 items passed, 2738 s
    PASS  clocks       10 of 10 items passed, 2876 s
    PASS  gatesim      24 of 24 items passed, 2930 s
    PASS  drc          3 of 3 items passed, 3765 s
            note: the deck ran on 95 of the die's 473 windows; --seed draws others
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=52920 die_area_um2=44352 core_area_um2=42097 cell_area_um2=9590.5
      wire_length_um=7.8957e+05 power_mw=121.85 period_ns=1 setup_slack_ns=0.051635 hold_slack_ns=0.00531 ...
    SIGNOFF PASS tegmine_tl1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff: the sign-off command and every own check passed

The whole ``make signoff`` took 87 minutes on a machine shared with other
runs. Left unchecked: the DRC deck's other 378 windows, the 14 stock rules
that the command does not judge, antenna rules (the kit has none), and the
SRAMs' layouts, which are LEF views only in the GDS.

.. image:: 07_final.png
   :width: 700

The routed layout (``make final-pictures``), drawn from the working build
of the same commit, whose DEF equals the release build's.
