Global and detailed route
=========================

The route stage runs global routing, repairs setup and hold on its wires,
and routes in detail only when the global route fits and setup misses by
no more than 3% of the period. The first runs used the placed database of
``MISS_ENTRIES`` 16, the last that of 22.

Congestion
----------

With the platform's flat 25% kept back on M2 to M7, global routing ended
with 459 tracks of overflow on 436 gcell edges, 250 of them on M6 over the
bank channels, and the rest on M4 and M2 where the data macros' 266 pins
leave their edge. M6 carries no pin access there, so we keep 10% of M6 and
M7 back and 15% of M2 to M5. Zero reserve in the 2 um halos along the pin
edges made it worse, as the router then crowded the halos.

========================================= =============================
Reserve                                   overflow after first route
========================================= =============================
25% on M2 to M7                           459 tracks on 436 edges
20% on M2 to M5, 10% on M6 and M7         19 edges
15% on M2 to M5, 10% on M6 and M7         3 to 5 edges
as above, none in the pin-side halos      62 edges
========================================= =============================

A few edges over the reserve stay at the macros' pin edges, all with free
tracks by the router's own count. A second global route with no reserve at
all, meant to show whether the tracks themselves sufficed there, left more
edges over (six against five) and was dropped. The stage lets at most 20 such edges
pass, and the detailed router's violations are what decides.

Macro pins off the tracks
-------------------------

The first detailed route stopped before it began: 416 pins of the upper tag
register files (``u_ways23``, both copies) had no access point. The tag stack
places them 32 um above the lower ones, which leaves their M4 pins 32 nm off
the 48 nm track pitch. ``5_cts.tcl`` now moves any macro whose pins miss the
tracks up to the next one (16 nm here). Their 96 nm supply bars still hold
the 46 nm vias from the M5 straps, and the grid checks and LVS passed. The
floorplan should place the stack on the pitch, after which this step moves
nothing.

Timing on the global routes
---------------------------

While the SRAM leaves hung freely on the tree's lower levels, setup at
global route ended at -24 to -27 ps after repair, on paths from the late
bank register ``u_checker.g_bank[1].u_bank.loaded`` into the bank macros
(see the clock tree record). Two leaves at most on a tree buffer, weighed by
how much they slowed it, closed it at +3.7 ps, and the trunk branches of the
final flow at +15.9 to +38.0 ps.

======================== ======== ======== ======== ======== ===========
Run (SS setup, FF hold)  WNS, ps  TNS, ps  hold, ps overflow router viol.
======================== ======== ======== ======== ======== ===========
16, leaves on tree       -24.4    -60.2    8.2      17       not routed
16, no-reserve check     -24.8    -146.8   8.1      5        not routed
16, macros on tracks     3.7      0.0      1.0      8        0
22, trunk branches       23.5     0.0      5.2      2        0
22, scan enable repeated 15.9     0.0      7.3      2        0
22, scan tree upsized    38.0     0.0      8.9      28       not routed
22, guides made afresh   30.9     0.0      9.0      5        0
======================== ======== ======== ======== ======== ===========

With the scan enable tree's inner levels upsized, the incremental routes of
the repairs left 28 edges over the reserve, around the checker's first bank
channel, where the first full route had left two. The incremental updates
reroute only the nets that the repairs touched, where the new cells went.
The stage now makes the guides afresh after the repairs, which left five.

Detailed routing of the final layout took under three minutes on four
threads and left no violation. Nets route on M2 to M7; the clock trunk on
M6 and M7 at twice the width and spacing.
