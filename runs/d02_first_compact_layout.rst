==============================================
d02: first compact layout, release 1.2's plan
==============================================

The first layout of release 2.0 keeps release 1.2's floorplan in the
smaller outline, as run d01 planned it: ``make RELEASE=2.0 final`` on
commit 40930fe. The floorplan stage sized the core to 607 rows of 1,868
sites (60.05% at the start) and a die of 105.192 x 168.210 um, 17,694 um²,
1.599 times as tall as wide. The macro, pin and grid stages placed
everything by the same rules as in release 1.2, and the spare grid shrank
to 13.446 um for 78 groups.

==========================  ======  =====  ======  ==================================
Stage                       WNS     TNS    Hold    Other
==========================  ======  =====  ======  ==================================
placement (ideal clocks)    -17.8   -71.3  +24.4   release 1.2: +10.9, 0
clock tree, after repair    +33.1   0      +6.1    release 1.2: +29.5, +6.5
global route, after repair  +27.6   0      +10.4   no overflow, tightest area 98%
detailed route                                     0 violations
finished and extracted      +33.2   0      +9.2    release 1.2: +31.5, +5.5
==========================  ======  =====  ======  ==================================

The first routes overflowed on 3,918 gcell edges (1,908 in release 1.2),
and the router cleared them all. Its tightest area, (41.0 132.2) to (43.3
134.5) um, lies in the channel of banks 2 and 3, 8 um above the band, at
98% of what detailed routing can fill (83% in release 1.2, in the channel
of banks 5 and 6). The survey of this layout (``make RELEASE=2.0
floorplan-survey``) agrees: the band end of that channel is the most used
area, with M3 at 58% and M5 at 60% of the free tracks.

==========================  ============  ============
Band end (10 um) usage      Release 1.2   Release 2.0,
(all layers)                              d02
==========================  ============  ============
banks 0 and 1               11.3%         22.9%
banks 2 and 3               22.8%         36.3%
bank 3 and descriptor       12.5%         28.4%
content 0 and 1             9.3%          22.8%
queue and bank 4            22.3%         29.3%
banks 5 and 6               29.3%         27.9%
content 2 and 3             8.3%          20.4%
==========================  ============  ============

The whole sign-off on this layout (DEF da6a16bae236), ``signoff run
signoff/kalemie_sce_r20.toml --record``, gave::

    SIGNOFF PASS kalemie_sce_r20: 31 passed; not applicable: antenna, levels, record

with setup +43.3 ps at SS, hold +9.1 ps (shift, FF), power 34.018 mW at
the peak workload against the goal of 36.75 mW, the die at 17,694 um²
against the goal of 17,750 um², 6,318.4 um² of standard cells and
298,613 um of wire. The frozen check found the ports and their order on
each edge unchanged from release 1.2, and the planted faults were caught.

The review of the plan (design review, rows D19 and D20) then showed that
the north strip had 7.65 um to spare behind the descriptor, and that 39 of
the 99 south pins stood in the pin channel of bank 7, whose pins face the
register and scan gap. Our floorplan check counted the whole gap and
missed it. With ``--compact`` it now also holds the south pins clear of a
facing pin channel, and it fails on this layout::

    FAIL: south pins clear of the pin channels (67.1 to 77.6 um), 39 outside

It also showed that our check of the banks in the west half of each strip
fails here, because bank 7's centre lies 2.5 um east of the die's middle.
The south strip is wider than half the die, and with ``--compact`` the
check holds the banks west of their strip's content macros instead. That
form fails on a copy of this layout with bank 7 and content row 2
swapped::

    FAIL: bank7 in the south strip, west of its content macros
    FAIL: content macros at the east end of the south strip

The layout signed off but was not kept. Run d04 is the next floorplan,
and the figures above are not in ``runs/signoff.csv``.
