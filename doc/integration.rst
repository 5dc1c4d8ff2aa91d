Tegmine-TL1 integration notes
=============================

Tegmine-TL1 is handed to the chip as a hard block of 421.2 x 105.3 um (4:1),
flat in ASAP7, with one clock (``clk``, 1.0 GHz) and a single supply pair.
These notes are for whoever places it, routes to it and times it. What the
block does at its ports is in the interface document, and how it is built
is in the specification.

Release 1.4 is the delivered block. It is release 1.3's RTL with two
repairs, laid out anew from synthesis with the spare cells in its base
layers, on release 1.3's outline and pins.

Release 1.3 is release 1.2's block with spare cells in its base layers,
and with the scrub force periods halved by a metal-only ECO on that base.

Release 1.2 is built in a clean clone of 4c42d33 (``make release``, tag
``v1.2`` on the commit that records the run), a new build from RTL on
release 1.1's outline, macro places and pins, with the SRAM clocks and the
quiet registers behind clock gates. It ended in SIGNOFF PASS with the
release bars, and every own check passed on its layout. Every figure below
comes from release 1.2's build unless it names release 1.4, as the clock
figures, the constraints' reference pin, the hand-off constraints' worst
slacks and the model arcs do.

Release 1.1 is commit ea30a92 (tag ``v1.1``): release 1.0 (commit
c0ae4c0) with the forced scrub added as an ECO on release 1.0's routed
layout. Both stay buildable from their commits.

Changes from release 1.3 to 1.4
-------------------------------

The ports, outline and pins are release 1.3's. Two things differ at the
ports.

* A lone request is answered in 7 cycles at every scrub interval. Only a
  scrub read that started forced holds the banks in its rewrite cycle, so
  the 8-cycle case of release 1.3 at bank intervals above 1,020 is gone.
  Hits behind another can still take 8 cycles or more once a target is
  overdue before its interval runs out, at a large interval or after a
  burst (interface, Requests that wait for the scrubber).
* A real mismatch that the comparator finds while the report of a
  comparator injection waits for ``fault_ready`` is kept and reported at
  level 3 right after that report is accepted (interface, Fault reports).
  Release 1.3 dropped it. The safety island must therefore treat a level 3
  report that no injection of its own caused as a real fault, even right
  after an injected one.

The cost of the forced scrub under full load, its bounds and the walk are
those of release 1.3. The netlist, SPEF, timing models, hand-off SDCs, GDS
and scan chains come from the new layout, so the clock latency, the
constraints' reference pin and the chain lengths are those of release
1.4's own build.

Changes from release 1.2 to 1.3
-------------------------------

Nothing changes at the ports or in the abstract. The base's LEF and pin
order file are release 1.2's, byte for byte, and the ECO's are the base's,
because a metal-only change keeps the pins, the outline and every cell.

The forced scrub comes twice as often, as the interface document describes
under Requests that wait for the scrubber. A forced read now comes 512
cycles after the last one for a tag set and 1,024 cycles for a bank row,
so under full load it costs one request cycle in 512 (release 1.2: one in
1,024), and the sustained hit rate is about 31.94 bytes per cycle. An
overdue read is forced only after a busy cycle of its target, so a lone
request is no longer delayed by a forced read at a large scrub interval
(release 1.2: above 1,020 for a tag set and 2,044 for a bank row).
Two cases can still take 8 cycles in an idle block at a large interval:
a lone hit whose bank read falls in the rewrite cycle of an overdue bank
row (intervals above 1,020), and hits behind another once a target is
overdue.

The base layers hold spare cells in clusters over both copies and the
lockstep band, named ``spare_*``, with every input tied low and every
output open. They are in the netlist and the GDS, and a parent's
connectivity check may list their open outputs, which are intended. They
hold no flop, so the scan chains are those of the base's build and the ECO
does not change them.

The netlist, SPEF, timing models, hand-off SDCs and GDS now come from the
ECO's layout. The ECO keeps the base's cells, clock tree and upper layers,
and the base is a new build, so the clock latency, the constraints'
reference pin and the chain lengths are those of release 1.3's base, not
release 1.2's.

Changes from release 1.1 to 1.2
-------------------------------

Nothing changes at the ports: the same pins, layers, budgets and behaviour.
The release 1.2 LEF and pin order file are equal to release 1.1's (and so
to release 1.0's), byte for byte. The forced scrub behaves as in release
1.1, since its RTL is folded into the build.

What changes is inside: each bank macro's clock and each tag file's write
clock pass a clock gate, and 687 register clock gates stop the clock of
7,614 flops that do not load. The power on the sustained hit workload falls
from 121.99 mW to 90.31 mW, of which the macros are 62.71 mW, an estimate
that rests on the SRAM models' energy per clock edge. The netlist, SPEF,
timing models, GDS and scan chains are new, so they replace release 1.1's
views as a set: the clock latency, the reference pin of the constraints
and the chain lengths below differ from release 1.1's.

Changes from release 1.0 to 1.1
-------------------------------

The timing of ``req_ready``, ``resp_valid`` and the response stream
changed in release 1.1, and only when a scrub read is forced, as the
interface document describes under Requests that wait for the scrubber.

* A forced tag read holds the request at the head of the request window
  for one cycle. This happens at most once per 1,024 cycles.
* A forced bank read holds every read in its read cycle and in its rewrite
  cycle two cycles later, so the response stream has up to two gaps of one
  cycle. This happens at most once per 2,048 cycles, plus one cycle for each
  fill beat that takes the scrubbed bank meanwhile.
* With the scrub interval at 0, or with spare cycles for the scrubber at its
  interval, nothing waits.

At full load the request stream loses at most one cycle in 1,024 on
average. Data, order, error reports and every other port behave as in
release 1.0.

Views
-----

``make views`` writes every view into ``build/views/`` from the final
database of the routed layout and the files written beside it (DEF,
netlist, SPEF and GDS). The hand-off is done only when the views come from
one clean build (``make signoff`` from a fresh clone), in which ``make
check-views`` holds the abstract to the GDS outline and pins, the timing
models and the pin order to the abstract, and the constraints and the
models' arcs to a plain timer session on the views themselves.

============================== =========================================================
File                           Contents
============================== =========================================================
``tegmine_tl1.gds``            the layout, cells merged, SRAMs as their LEF views only
``tegmine_tl1.lef``            abstract: outline, 660 signal pins, ``VDD`` and ``VSS``
``tegmine_tl1_ss.lib``         timing model at SS (0.63 V, 100 C), with OCV derates
``tegmine_tl1_ff.lib``         timing model at FF, with OCV derates
``tegmine_tl1_pins.csv``       pin order: edge, position along it, port, direction,
                               layer and pin centre
``tegmine_tl1.v``              routed netlist, without fill and tap cells, spare
                               cells included
``tegmine_tl1.spef``           extracted parasitics of the routed netlist
``tegmine_tl1.sdc``            functional constraints, in plain SDC
``tegmine_tl1_scan_shift.sdc`` scan shift constraints, in plain SDC
============================== =========================================================

The SRAMs in the GDS are the platform's abstract views, with no layout
inside. The chip's GDS merge must put the memory layouts in.

Outline and pins
----------------

The block is placed R0, since the fault and scan pins must face the safety
island on the east. Ports sit on three edges, at the pin centres that the
pin order file gives.

===== ========== ===== =========================================================
Edge  Layer      Pins  Ports
===== ========== ===== =========================================================
north M5         313   ``clk``, ``rst_n``, request and response
south M5         302   miss request and fill
east  M4         45    fault report and scan
===== ========== ===== =========================================================

Bus bits are not in index order along an edge, because pin placement
follows the cells behind them. The parent's pins should follow the block's,
and not the other way round.

The abstract blocks every metal layer from M1 to M9 over the whole outline,
so nothing of the parent's crosses the block, and no keep-out beyond the
outline is needed. The block's signals route on M1 to M7. The die holds a
2.16 um ring around the core, so the nearest cell row, macro or strap end
stands that far inside the outline.

Power
-----

``VDD`` and ``VSS`` are the block's M8 and M9 straps, 20 pin shapes each on
M9. The parent feeds them at those M9 shapes, from its bumps or its own
top-metal grid. Static IR drop inside the block was 1.75% on ``VDD`` and
1.56% on ``VSS`` with ideal supplies at the M9 pins, against the 3% limit,
at the workload's power of 90.31 mW with the SRAM powers of the
specification (estimate; release 1.1: 2.81% and 2.52% at 121.99 mW). The drop in the parent's own grid, from its bumps
to the block's M9 pins, comes on top of that.

Clock
-----

The clock tree is inside the block. The arrival at the registers, measured
on the routed layout, is as follows.

=========================== =========== ===========
Figure                      SS          FF
=========================== =========== ===========
mean arrival at the flops   245.0 ps    145.4 ps
latest flop                 286.7 ps    174.3 ps
latest SRAM clock pin       273.5 ps    165.5 ps
skew at the flops           71.9 ps     49.3 ps
=========================== =========== ===========

These are the clock check's figures (``make check-clock``) on release 1.4's
routed layout, with the flow's extraction. Arrivals are late ones, and the
skew is the late arrival of one flop less the early arrival of another,
with the derates in and the common path's pessimism removed (limit 80 ps).
7,614 of the 12,750 flops and all 16 SRAM clock pins (with the tag files'
write clocks) sit behind a clock gate. The latest flop at SS is a fill
data register of the checker, and at FF a bank read register of the
checker, behind one of the RTL's bank gates.
Insertion is within the specification's budget of 300 ps.

The timing models carry these latencies in their arcs, because they were
written with the tree propagated. The parent's tree should treat ``clk`` as
a leaf with about 245 ps of insertion at SS (145 ps at FF), so that the block's port
registers see the clock at the same time as their partners outside.

Timing
------

Port budgets count from the mean clock arrival at the block's registers.
An input must arrive within the budget below after that arrival, and an
output is valid that long before the next one.

===== ============ ===============================================
Edge  Budget       Ports
===== ============ ===============================================
north 350 ps       request and response
south 550 ps       miss request and fill
east  500 ps       fault report, ``scan_en``, ``scan_in``, ``scan_out``
===== ============ ===============================================

Every functional port is registered at the edge, and the block's own hold
repair assumes 0 ps of minimum input delay. ``rst_n`` is asynchronous to
``clk``, is caught by a two-flop synchronizer inside the block, and must
reach its first stage within 400 ps.

Constraints
-----------

``tegmine_tl1.sdc`` and ``tegmine_tl1_scan_shift.sdc`` are generated by
``flow/8_sdc.tcl`` from ``constraints/func.sdc`` and
``constraints/scan_shift.sdc`` on the final database, and their first line
says so. They are never edited by hand. Each holds the clock, uncertainty,
derates, drivers, loads, port budgets, case analysis and the bound on
``rst_n`` of its mode, as plain commands with numbers and names. They set
no variable and read no file, so a parent's timer takes them as they are.
Since the tree is built, they also set the clock propagated.

The block's own constraints turn the mean arrival into a
``-reference_pin`` with a helper of the sign-off environment, which picks
the register clock pin nearest the mean at every corner loaded. The
generator runs that pick once, on the extracted final layout with SS and FF
both loaded, and writes the pin by name. The header of each file names the
pin and gives its arrival at both corners beside the registers' mean. In
release 1.4 it is ``u_checker.u_scrubber.idle_count[1]$_DFFE_PP_/CLK`` in
both modes.

====== ============= ============ =====================
Corner Early arrival Late arrival Mean of the registers
====== ============= ============ =====================
SS     226.1 ps      264.2 ps     244.9 ps
FF     134.7 ps      155.4 ps     145.4 ps
====== ============= ============ =====================

Midway between early and late, the pin stands within 0.4 ps of the mean
at both corners.

In the scan shift constraints, the constant on ``scan_en`` is held on the
SE pins of the 12,750 scan flops rather than on the port, and the pins of
the 703 clock gates stay free. The kit's clock gate has conditional clock
arcs whose condition is true once SE is held at 1, and OpenSTA then turns
off the gate's unconditional arc, so that no rising edge passes any gate.
With the constant on the port, ``check_setup`` found 3,321 unconstrained
endpoints on the layout of the previous outline, the reset synchronizer's input among them, since the reference
pin itself lies behind a gate. With the gates free, the clock passes them,
as it does in silicon while ``scan_en`` is high. The functional constraints hold ``scan_en`` at 0
on the port, which leaves the gates' arcs alone.

``make check-views`` reads each file in OpenSTA with nothing but the views'
netlist and SPEF and the kit's and the SRAMs' Liberty at SS. It fails on any
warning or error while the file is read and on anything that
``check_setup`` reports, and it rejects a command that is no constraint,
reads a variable, or sources or opens a file. Both files read clean, with
these worst slacks at SS.

========== ========= ========
Mode       Setup     Hold
========== ========= ========
functional 38.3 ps   26.7 ps
scan shift 89.1 ps   26.7 ps
========== ========= ========

In shift mode the bound on ``rst_n`` is the worst setup path.

Timing models
-------------

Each model was written by the router in a session with only its own corner
loaded, because with both loaded the fast model takes the slow corner's
clock-to-output. It was written from the functional constraints without
``set_driving_cell``, so the driver of ``clk`` is not counted into every
arc. Each model holds late and early arcs, the early one in the timing
group with an ``sdf_cond``, and the latency of the clock tree is inside
its arcs.

Both models carry the block's on-chip variation. The model writer applies
the constraints' derates to the checks (setup, hold, minimum pulse width
and minimum period) but not to the clock-to-output delays. A model written
at SS without the derates had the same clock-to-output tables as one with
them, for all 329 outputs, while setup and hold moved by about 17.5 ps on
average and the minimum period from 921.4 to 970.4 ps, on the layout of the
previous outline. After the writer,
``scripts/derate_model.py`` therefore scales the ``cell_rise`` and
``cell_fall`` tables of every clock-to-output arc by the constraints'
global derates, late arcs by 1.05 and early arcs by 0.95, in both models.
It leaves the transition tables alone, because derates do not act on
slews, and the insertion tables (``min_clock_tree_path`` and
``max_clock_tree_path``) stay nominal for the parent's tree builder. No
output is driven through an SRAM, so the SRAMs' own 10% derate acts only
in the checks, where the writer applies it.

The models therefore carry the 5% derate and nothing else. They hold no
clock uncertainty, so the parent applies its own. The parent must not
derate the block's cell a second time, and can set a cell derate of 1.0 on
its instance to avoid that. No port arc of the models passes through an
SRAM, but the minimum period (922.2 ps at SS) also covers the paths into
and out of the SRAMs, whose timing rests on the SRAMs' typical-only
Liberty views. Those paths are estimates, derated by 10% as the
constraints do.

The capacitance of each output in the models is the block's own wire on
that port, and the load index counts it in, as a timer that adds the pin's
capacitance to the net does.

``make check-views`` compares one output and one input of each edge
(``resp_valid``, ``fault_valid``, ``miss_valid``, ``req_valid``,
``fault_ready``, ``fill_valid``) in both models with OpenSTA's figure for
the same path on the views' netlist and SPEF, with the derates of the
functional constraints. Each arc is read at a 40 ps clock slew and at its
tables' own load and data slew points, and the check fails beyond 2 ps or
1%, whichever is larger. The setup and hold figures leave out the clock
uncertainty on both sides. Of the 24 arcs of each model in release 1.4,
the worst differs by 0.44 ps at SS. At FF the setup time of ``fault_ready``
for a falling input is 76.21 ps in the model against the timer's 71.27 ps
(at ``u_safety.fault_syndrome[6]``), 4.94 ps over the allowance, so the
check fails there. On that path one gate (``_063330_``, OA332x1) has
three inputs on one net. The timer that wrote the models counts them as
switching at once, which slows the gate's falling output by 4.4 ps, and
OpenSTA counts each input on its own; timed input by input, the writer's
timer gives 71.64 ps. The model therefore asks for more setup time than
OpenSTA finds, which is safe for the parent, and a parent timer that
counts simultaneous switching agrees with the model. The other 23 arcs
are within 0.5 ps. The models as the writer
leaves them missed every clock-to-output arc in release 1.0, by up to
28.1 ps at SS.

Test
----

``scan_en`` high selects shift, at 100 MHz, and also opens every clock gate.
The 16 chains run from ``scan_in[n]`` to ``scan_out[n]``. Every scan flop has
only an inverting output, so a chain of odd length returns its input
inverted. The lengths come from the scan stage's record of the build.

===== ========= ======== =========
Chain Region    Flops    Output
===== ========= ======== =========
0-1   checker   819      inverted
2     checker   818      same
3     checker   819      inverted
4     checker   818      same
5     checker   819      inverted
6     checker   818      same
7     band      641      inverted
8     band      640      same
9-10  main      819      inverted
11    main      818      same
12    main      819      inverted
13    main      818      same
14    main      819      inverted
15    main      818      same
===== ========= ======== =========

The scan stage stitches the chains by location on every build, so release
1.2's lengths and polarities differ from release 1.1's. The scan shift
simulation of the routed netlist (``make scan-shift``) shifted all 16
chains with no mismatch in SCAN_RESULT, and every clock gate passes the
clock while ``scan_en`` is high.

In functional mode ``scan_out`` is the last flop of each chain and carries
no meaning.
