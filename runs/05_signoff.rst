Sign-off of the routed block
============================

The whole sign-off ran once on the routed layout of ``MISS_ENTRIES`` 22,
with the GDS merged from the final DEF:
``signoff run -j 4 signoff/tegmine_tl1.toml``. It took 66 minutes, 13 of
them in DRC, and ended ``SIGNOFF FAIL``. The layout checks held: placement,
macros, grid, routing (no router violation), IR drop (2.80% against 3%),
DRC (no marker beyond a stock block's) and LVS. Timing held in both modes
at SS, TT and FF, with 18.1 ps of setup and 2.4 ps of hold to spare, and the
clock check passed with 64.9 ps of skew, 43.5 ps of port skew and 44.8 ps of
clock slew. Four checks failed::

    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 3 pins over; worst scan_en_main_2_0/A 0.4088 ns (at most 0.32)
    FAIL  gatesim      0 of 22 items passed
          synth/test=workload: BENCH FAIL cycle 2 (workload): response ID 5 with no request outstanding
          final/test=workload: BENCH FAIL cycle 404 (workload): unexpected fault report at cycle 3
    ERROR mutants      run: test=backpressure does not pass on the RTL as Yosys reads it
    ERROR record       runs/signoff.csv has no row for tegmine_tl1

Scan enable slew
----------------

The electrical failure was ours. The scan enable tree has its three roots on
the port's own net, up to 300 um from the pin, and case analysis holds
scan_en in both modes, so no repair had looked at that net. The clock tree
stage now puts a BUFx12 repeater beside the pin and beside each root. A run
of the timing, layout, logic and deck groups on that layout failed only on
the next level down::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 12 pins over; worst scan_en_checker_0_230/A 0.3346 ns (at most 0.32)

The tree's inner levels drive 24 buffers each across a region from a
BUFx4f, and they are now BUFx12. On that layout the same four groups passed
every check (``SIGNOFF PARTIAL``, 21 passed, in 61 minutes)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    figures: cell_area_um2=9595.9 power_mw=121.31 setup_slack_ns=0.040802 hold_slack_ns=0.00821

Not ours
--------

Gate-level simulation fails the same way on the synthesized netlist as on
the final one, from random start states and from all ones (a response and a
fault report in the first cycles after reset), so it lies in the RTL or the
bench, not in the layout. The mutant run stops because the bench's
back-pressure test fails on the RTL as Yosys reads it. The record check
needs a first ``--record`` run, which is left until sign-off passes.

================== ========= ========= ======== ======== ======= ===== ================
Layout             setup, ps hold, ps  skew, ps IR drop  scan_en DRC   verdict
================== ========= ========= ======== ======== ======= ===== ================
full run           18.1      2.4       64.9     2.80%    3 pins  clean FAIL (4 checks)
repeaters          19.6      4.8       71.2     2.80%    12 pins clean FAIL (electrical)
inner levels x12   40.8      8.2       56.6     2.80%    none    clean PARTIAL, all pass
================== ========= ========= ======== ======== ======= ===== ================

Setup is the worst at SS and hold the worst at FF, both in functional mode.
Only the full run covered the bench, gate-level simulation, mutants,
coverage, goals and the record. The later runs covered the timing, layout
(power and IR drop included), logic and deck groups, so the final layout has
not been through gate-level simulation, and the gate-level, mutant and
record failures above still stand for it.
