======================================================
t02: release 3.1's layouts, from the first to the kept
======================================================

Five layouts of release 3.1 were judged at placement and global route, each
with ``make RELEASE=3.1`` on the scripts of its row. The outline is the
floorplan stage's 113.832 x 182.250 um for runs a to d, and 113.994 x
182.520 um (20,806 um²) for run e, whose gated netlist has 487 more cells.

====  ==================================  ======  ======  ======  =======================  ===========
Run   Change                              Place   Tree    Route   Tightest global-route    Power at
                                          WNS     WNS     WNS     area                     peak
====  ==================================  ======  ======  ======  =======================  ===========
a     first floorplan                     stopped at the pins stage
b     south pins between macro backs      +35.0   +30.5   +31.5   93% at (25.1, 3.4)       not run
c     spares by share, content channel    +26.7   +30.6   +33.8   89% at (80.9, 175.6)     37.80 mW
d     c with the table held in a region   -75.9   +31.1   stopped, 149%, 12.5% of the die over 100%
e     c with the table's clocks gated     +31.5   +36.4   +38.5   95% at (79.8, 4.6)       36.09 mW
====  ==================================  ======  ======  ======  =======================  ===========

Slacks are in ps at SS, by the stage's own report after its repair. Power
is the sign-off command's power run on the finished layout (``--only
power,ir``), with the macros booked as in release 3.0's limits.

a: the pins stage put the south pins in the widest gap of the south strip.
The core is 8 um wider than release 3.0's, the queue's channel takes what
the strip leaves and became 14.84 um wide, wider than the 9.74 um gap
between the backs of bank 7 and content macro 2. The pins stage now skips
every gap that a macro's pins face when the queue has its own channel, which
picks the same gap in release 3.0. The floorplan check takes the gap the
same way. On a copy of layout e's placed DEF with the south pins moved 60
um west, into the queue's channel, it fails:

.. code-block:: text

   FAIL: south pins within the strip's gap (76.6 to 86.4 um)
   FAIL: south pins clear of the pin channels (76.6 to 86.4 um), 99 outside

b: routed at global route with no overflow, but the spares stayed at 78
groups, 1.2% of a third more cells, below release 3.0's 1.60%. The spare
grid now shrinks until the groups hold 1.65% of the cell area at placement,
108 groups at a pitch of 12.85 um, and half of the north strip's room goes to
the channel of content macros 0 and 1.

c: finished with 0 routing violations, +38.9 ps and +8.1 ps of hold, and
1.65% of spares at most 14.1 um from any cell. Left free, the placer put the
table in the north half of the band and in the north pin channels, and
pushed the gathers and the comparator south and the result queue west,
away from the east pins. The layout drew 37.80 mW, 1.05 mW over the goal:
the table's registers 0.97 mW (0.50 mW in release 3.0), of which its 384
flags on the free clock 0.52 mW, and the clock tree 4.03 mW (3.03 mW), with
1,653 clock buffers against 849.

d: a placement region held the table in x 9 to 52 um of the band, west of
the filter. The first placement's wire length rose from 309,688 to 527,174
um, because the region kept every other cell out and pushed the ingress and
the filter aside, and global route found 149% at the region's east edge
with 12.5% of the die over 100%. We stopped it there and took the region
out. The table's broadcast nets (the insert fields to 128 entries and the
lookup tag to 128 comparators) want the table spread out, and the placer's
free choice routes best.

e: the RTL gates every register of the entries (specification, Release
3.1, Power of the table): the flags share one gate and the entries' gates
sit behind a gate per group of eight. The table's registers fell to 0.37
mW and the clock tree to 2.88 mW, and the layout draws 36.09 mW, 0.66 mW
under the goal. With the new netlist the placer put the table in the south
half of the band this time, centre (54.7, 60.2), and the filter and the
comparator north of it. It finished with 0 routing violations, +51.2 ps and
+8.9 ps of hold, and spares at 1.63% and at most 14.2 um. This is the
layout that sign-off takes (run t03).

IR of layout e
==============

The power and IR run of layout e gives a worst drop of 8.72 mV (1.25%) on
VDD at ``clkbuf_leaf_119_clk`` (16.308, 179.01) and 7.38 mV (1.05%) on VSS
at the cell beside it (16.173, 178.74), at most 2.4% each. Both sit at the
outer end of the pin channel of banks 0 and 1, at the north edge, in a row
of 5.4 um between the macros' halos. The worst pin is therefore again a
clock leaf buffer in a short pin-channel row, here the ``BUFx8`` whose only
load is the clock pin of bank 1, placed beside that pin at the channel's
outer end. A strap of each net at both ends of every
channel row would take M5 tracks in the channels, which carry the macro
wires, so the grid was left as it is. The drop is about half the limit.
