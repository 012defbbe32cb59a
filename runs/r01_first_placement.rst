=========================================
r01: first placement of the full design
=========================================

The first synthesis of the full RTL at 16 compare lanes gave 34,593 cells
(14 macros and about 9,150 registers among them), 10,166 um2 with the macros,
and an SLVT share of 2.3%. The lanes barely move the size: on an earlier
state of the same RTL, trial syntheses gave 32,914 cells at 16 lanes and
33,204 at 8, where the comparator needs its half-beat control. So 16 lanes,
the setting nearest the planned 50,000 cells and the only one that meets
250 candidates per 1,000 cycles, is kept.

The floorplan stage sized the die to 114.8 x 183.6 um (1.60:1) at 52.0%
starting utilization. Scan swap, global placement, stitching of eight chains
by location and detailed placement followed. After placement the utilization
was 57.3%.

=================================  ========
Figure at the slow corner, func    r01
=================================  ========
Worst setup slack                  +19.0 ps
Total negative slack               0
Worst hold slack (ideal clocks)    +29.9 ps
Cell area (no fill, taps, macros)  6,217 um2
=================================  ========

Setup was met at placement (+19.0 ps) without RTL changes, and no path was
reworked at this stage. The
floorplan and scan check and the free-M7-track check passed on the placed
DEF, and each had been seen to fail on a doctored copy (a candidate pin moved
east, an unmirrored bank, a cut chain link, a power strap moved onto a
reserved track).
