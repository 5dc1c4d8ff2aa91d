First placement
===============

The first netlist through floorplan and placement was that of
``MISS_ENTRIES`` 19 (49,181 cells). The outline came from the synthesized
area after the scan-flop swap: 8,278.5 um2 of cells and 13,576.6 um2 of
macros over 53% give a core of 41,236 um2, 376 rows (101.52 um) by
406.188 um. The north band above the 84 um data macros is 15.52 um and the
lockstep band 14.04 um.

Bank logic across its macro
---------------------------

Without fences, the outer bank's registers and ECC logic sat across a data
macro from its pins. Fencing each bank's registers into a 30 um channel
made it worse:

::

    WNS -286 ps, the write-data gates counted with the copy, not the bank

The write gates had been grouped with the copy rather than the bank, and
the wide channels starved the control channel of room. With only the bank's
own gates in its region and the channels narrowed to 22.41 um, WNS came
back to 0.

Cells pulled far by legalization
--------------------------------

Legalization moved some cells up to 210 um. Two causes were found: east
edge pins beside a macro flush with the core edge, and buffers on port
wiring that joined no region. The east pins now keep to the north band's
stretch of the edge, port buffers join the region they stand in, and a
second repair round runs on the legal placement, since repair moves cells
out of their regions and legalization pulls them back.

=============================== ========= ======= ==============
Run                             WNS (ps)  TNS     utilization
=============================== ========= ======= ==============
bank fences 30 um               -286      --      --
bank gates only, 22.41 um       0         0       54.3%
=============================== ========= ======= ==============

The worst endpoints then had 52 to 59 ps of slack, at the checker's bank 1
check-bit macro address from the tag lookup's compare (about 22 logic
levels) and at main bank 0 write data. A scratch global route estimated
WNS -33 ps with no overflow against real capacity.

Not checked at this stage: the main copy's check-bit macros face only one
of their two data macros, so 52 of the 76 cells of main bank 0's check-bit
macro sit behind its pins; the floorplan check holds check-bit macros only
to standing in their channel.
