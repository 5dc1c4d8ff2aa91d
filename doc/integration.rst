Tegmine-TL1 integration notes
=============================

Tegmine-TL1 is handed to the chip as a hard block of 415.368 x 106.92 um,
flat in ASAP7, with one clock (``clk``, 1.0 GHz) and a single supply pair.
These notes are for whoever places it, routes to it and times it. What the
block does at its ports is in the interface document, and how it is built
is in the specification.

Views
-----

``make views`` writes every view into ``build/views/`` from the routed
layout. The hand-off is done only when the views come from one clean build
(``make signoff`` from a fresh clone), in which ``make check-views`` holds
the abstract to the GDS outline and pins and the timing models to the
abstract.

=========================== =========================================================
File                        Contents
=========================== =========================================================
``tegmine_tl1.gds``         the layout, cells merged, SRAMs as their LEF views only
``tegmine_tl1.lef``         abstract: outline, 660 signal pins, ``VDD`` and ``VSS``
``tegmine_tl1_ss.lib``      timing model at SS (0.63 V, 100 C)
``tegmine_tl1_ff.lib``      timing model at FF
``tegmine_tl1_pins.csv``    pin order: edge, position along it, port, direction,
                            layer and pin centre
``tegmine_tl1.v``           routed netlist, without fill and tap cells
``tegmine_tl1.spef``        extracted parasitics of the routed netlist
``tegmine_tl1.sdc``         the block's functional constraints
=========================== =========================================================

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
so nothing of the parent's crosses the block. The block's signals route on
M1 to M7.

Power
-----

``VDD`` and ``VSS`` are the block's M8 and M9 straps, 19 pin shapes each on
M9. The parent's grid must feed these straps from above. Static IR drop
inside the block was 2.80% on ``VDD`` and 2.52% on ``VSS`` with ideal
supplies at the M9 pins, against the 3% limit, at the workload's power of
120.75 mW with the SRAM powers of the specification (estimate). The drop
in the parent's own grid comes on top of that.

Clock
-----

The clock tree is inside the block. The arrival at the registers, measured
on the routed layout, is as follows.

=========================== =========== ===========
Figure                      SS          FF
=========================== =========== ===========
mean arrival at the flops   226.3 ps    131.1 ps
latest flop                 279.1 ps    171.3 ps
latest SRAM clock pin       274.2 ps    170.2 ps
skew at the flops           45.6 ps     38.0 ps
=========================== =========== ===========

The timing models carry these latencies in their arcs, because they were
written with the tree propagated. The parent's tree should treat ``clk`` as
a leaf with about 226 ps of insertion at SS, so that the block's port
registers see the clock at the same time as their partners outside.

Timing
------

Each model was written in a session with only its own corner loaded, from
the functional constraints without ``set_driving_cell``, so the driver of
``clk`` is not counted into every arc. The models do not include the 5%
on-chip variation that the block's constraints apply. The parent must apply
its own derate to the block's arcs.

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

The handed-over SDC computes the reference for the port budgets with a
helper of the sign-off environment. A parent that reads it without that
helper must replace those lines with its own input and output delays.

Test
----

``scan_en`` high selects shift, at 100 MHz, and also opens every clock gate.
The 16 chains run from ``scan_in[n]`` to ``scan_out[n]``. Every scan flop has
only an inverting output, so a chain of odd length returns its input
inverted. The lengths come from the scan stage's record of the build.

===== ========= ======== =========
Chain Region    Flops    Output
===== ========= ======== =========
0     checker   817      inverted
1-6   checker   816      same
7     band      641      inverted
8     band      640      same
9     main      817      inverted
10-15 main      816      same
===== ========= ======== =========

In functional mode ``scan_out`` is the last flop of each chain and carries
no meaning.
