First synthesis and the miss-entry count
========================================

Synthesis ran flat at the slow corner with the real 1000 ps clock, LVT and
SLVT logic and LVT flops, with every register kept under its RTL name. The
cell count includes the 16 macros. We swept ``MISS_ENTRIES`` to find the
setting nearest the planned 52,000 cells.

The RTL shrank by about 2,600 cells between the first and the second sweep,
when both banks of a copy came to share one data corrector, so only the
later sweeps decide.

============== ============ ============ ============ =========
MISS_ENTRIES   first sweep  second sweep third sweep  registers
============== ============ ============ ============ =========
8              40,151       37,605       --           9,997
16             49,226       46,263       46,244       11,547
19             52,357       49,149       49,181       12,131
20             52,673       50,166       49,833       12,323
21             54,002       50,999       50,916       12,515
22             --           52,279       52,752       12,707
23             --           52,821       53,058       12,899
24             56,616       54,772       --           13,089
============== ============ ============ ============ =========

One step costs about 490 cells a copy, not the 180 of the plan, because each
miss entry also adds two order-queue entries, a request FIFO slot and its
share of the match and pin logic. Counts of one setting moved by up to
500 cells between runs on nearly the same RTL.

We set ``MISS_ENTRIES`` to 22: 52,752 cells in the third sweep, 1.4% over
the plan, against 50,916 (2.1% under) at 21. The miss workload then
measures 0.2824 lines a cycle at a 64-cycle L2 (bench run
``test=miss_rate``), one line every 3.5 cycles, which meets the
requirements' one line every four cycles.

Synthesis estimates 9 ps of setup slack at 22; SLVT cells are 3 to 9% of
the total at every setting, and each copy has 20 clock gates. Flops are
mapped to DFFHQN and swapped for SDFH scan flops after the floorplan.
