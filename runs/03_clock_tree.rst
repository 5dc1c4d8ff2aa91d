Clock tree on the placed block
==============================

The first trees were built on the placed database of ``MISS_ENTRIES`` 16
(52,517 cells, 12,131 flops), the last on that of 22 (58,843 cells after
routing, 12,707 flops). Figures are late arrivals at SS with the 5% derate,
from the timer on placed wires, unless a line says otherwise.

Gated nets and regions
----------------------

We first named ``clk`` and the 40 gated nets in ``-clk_nets``, as the plan
asks. The builder then built each gated net as a tree of its own below a leaf
of the register tree, so the gated flops came 90 to 120 ps after the free
ones::

    latency 260.00 .. 517.81, skew 257.81   (report_clock_latency, SS)

The same run put the root buffer at (40.4, 88.8) um, in the channel of the
main copy's second bank, 165 um from the clk pin. The builder files each new
buffer under the group of one of its sinks, and the inclusive regions cover
every row, so legalization pulled the root into that bank's region. With the
groups lifted from the regions while the tree is built, and every clock cell
filed under the region it stands in afterwards, the root stands at
(205.9, 99.1) um over the lockstep band.

Left to trace ``clk`` through the gates itself, the builder builds a tree on
every gated net and balances it with the free branches. ``5_cts.tcl`` checks
that every gated net drives only tree buffers.

=============================== ========== ============ =========
Tree                            root x, um flops, ps    skew, ps
=============================== ========== ============ =========
gated nets listed, regions kept 40.4       260 to 518   258
gated nets listed, lifted       204.7      175 to 352   178
traced through gates, kept      40.4       293 to 469   177
traced through gates, lifted    205.9      208 to 259   51
=============================== ========== ============ =========

SRAM clock leaves
-----------------

The 20 SRAM clock pins come off the net before the tree is built and get a
branch each afterwards. Hung as single leaves on the lower levels of the
register tree, they missed their aim by up to 35 ps, since those levels stand
40 to 60 ps apart. Worse, two or three leaves with 40 to 110 um of wire on
one tree buffer slowed everything below it: on the global routes the bank
register ``u_checker.g_bank[1].u_bank.loaded`` was clocked at 317 ps against
a mean of about 245 ps, and its paths into the check-bit macro ended at
-24.4 ps. Each SRAM now gets a chain of one to four buffers from the nearest
trunk buffer that is early enough, with the stage count and last size chosen
on the timer, which leaves the register tree as it was built.

The offset follows the macros' own paths. Every read path ends in a register
with over 600 ps to spare. The tag register files' inputs have over 100 ps
of setup, so they are clocked 40 ps early and their 50 ps hold needs few
buffers. The bank macros' address, enable and write data have 20 to 40 ps on
the global routes, and the bank registers that launch them stand 20 to 50 ps
after the block's mean, so the bank macros aim at their own bank's mean.

============================ ====================== ==========================
SRAM branches                aim met within         note
============================ ====================== ==========================
leaves on lower levels       52 ps late to 27 early tree below them slowed
chains from the trunk        0 to 22 ps late        register tree untouched
============================ ====================== ==========================

Routed figures
--------------

``make check-clock`` on the final DEF with the router's extracted SPEF, and
``make check-cells``. The second column is the layout of the full sign-off
run, the third the final one, after the scan enable repair (see the
sign-off record), whose placement gave a tree some 30 ps later.

================================== ================ ================ ============
Figure                             full run SS / FF final SS / FF    limit
================================== ================ ================ ============
skew at the flops                  65.3 / 43.8 ps   58.4 / 33.0 ps   80 ps
insertion to the flops             284.2 / 167.9 ps 308.0 / 172.6 ps 350 ps (300)
insertion to the SRAM clock pins   278.6 / 168.3 ps 300.1 / 172.0 ps 350 ps (300)
flop mean less SRAM arrival, SS    -41.2 to 43.5 ps -42.2 to 41.1 ps
hold buffers, share of cell area   2.17%            3.58%            under 10%
SLVT cells, share of all cells     2.35%            2.61%            35%
================================== ================ ================ ============

Skew is measured between arrivals midway between their early and late edge,
so the tree's own derates do not count as skew. On the final layout the
insertion to the flops is 8 ps over the 300 ps budget and within the
specification's 350 ps. Sign-off's own clock check passed on both layouts,
with 64.9 and 56.6 ps of clock skew, 43.5 and 28.7 ps of port skew and 44.8
and 44.7 ps of clock slew.
