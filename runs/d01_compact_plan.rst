====================================================
d01: the floorplan of release 2.0, planned from 1.2
====================================================

Release 2.0 is release 1.2's logic in a smaller outline of the same
shape. We surveyed release 1.2's routed layout (final DEF b1683d514caf)
before laying anything out, with ``make RELEASE=1.2 floorplan-survey``:
the first global route of the routing stage on the tree stage's database,
without repair, the cell density of the band between the macro strips,
and the arbiter's paths into the payload banks at SS on the extracted
wires. Usage is the routed guide length over the free track length of an
area, where the free tracks leave out the stretches beside supply straps
and rails, the reserved M7 tracks and the macros' obstructions. The
router's own capacity is 25% lower again, by its layer adjustment. The
guide length agrees with the router's demand per layer within 1.1%.

What release 1.2 shows
======================

The band is 95.5 um tall (y 44.2 to 139.7 um) and its rows are 52.8% full.
The most used areas are the mouths of the pin channels and the middle of
the band, where the aligners (``u_filter_gather`` and
``u_compare_gather``) read the eight banks. The router's tightest area is
the mouth of the channel between banks 5 and 6, at 83% of what detailed
routing can fill.

==========================  =====  =====  =====  =====  =====  =====  =====
Global-route usage (%)      M2     M3     M4     M5     M6     M7     all
==========================  =====  =====  =====  =====  =====  =====  =====
whole die                   7.0    18.9   17.6   16.0   12.0   4.8    13.6
band                        9.7    23.6   24.1   23.2   19.3   6.6    18.9
band, middle third          11.3   24.5   31.0   22.5   28.8   5.2    21.6
where the read buses meet   12.5   27.7   32.3   26.4   28.9   8.8    23.8
pin channels, north         1.4    11.5   5.1    13.9   3.9    3.8    7.2
pin channels, south         3.3    18.9   9.0    21.3   4.3    9.0    11.8
==========================  =====  =====  =====  =====  =====  =====  =====

"Where the read buses meet" is the box of the middle 80% of the aligners'
cells in each axis, (22.8 87.4) to (55.5 136.7) um. Their full box, (17.5
82.8) to (74.9 146.2) um, covers most of the band. The busiest 5 um windows lie on the west
side of the bank 2 and 3 channel's mouth (x 31 to 41 um, y 113 to 138 um),
with M3 at 44% and M5 at 51%.

The arbiter's registered address is not close to binding. The address
pins of a bank sit at the strip's outer end of its pin channel, so the
paths run 76 to 105 um, but the worst path into each bank takes 306 to
349 ps at SS against the 889 ps period, and the worst slack into any bank
is +461.5 ps (bank 3, ``addr_in[2]``). Wire delay is 2 to 5% of each path, and two hold
buffers take 137 ps of the worst one.

Scaling to the new outline
==========================

At 60% starting utilization release 1.2's netlist needs a core of about
16,530 um². In the same shape that is 100.9 x 163.9 um, a die of 105.2 x
168.2 um (17,694 um²). The strips keep their 42 um macros, so all of the
height lost comes out of the band, which drops from 95.5 to 79.8 um, and
its row area from 10,388 to 7,886 um² (-24%). We expected the wires to
shrink with the band's size by about a tenth, and the band's usage to rise
by about a fifth, M4 from 24 to about 29% and M6 from 19 to about 23%,
still far from full. The usage came out so (run d02), but the wire grew by
6% instead, a third of it in the larger clock tree (run d03). The band's cells, if none moved into the strips, would fill
69% of its rows.

The pin channels keep their width and length, so their own capacity stays
the same while more of the band's wiring crosses their mouths. They were
already the tightest areas, and they are what we expect to bind. The
arbiter's paths get shorter, since the band is 16 um lower and the strips
keep their places in x, and they won't bind. Nor will the band's density.

The floorplan
=============

We keep release 1.2's arrangement, because none of the figures calls for
another and every change to it costs channel room that the compact
outline no longer has:

* Macros in two strips, with release 1.2's order and mirroring. Payload
  banks 0 to 3, the descriptor and content 0 and 1 in the north, the
  queue, banks 4 to 7 and content 2 and 3 in the south. Each pair faces a
  common pin channel, and every read pin (``rd_out``) sits at the band end
  of its macro's edge. Mirroring a strip top to bottom would bring the
  clock and address pins to the band instead and move the 34-bit read
  buses 40 um up the channels, where they are the larger load.
* Pin channels of 7.56 um, as before. We took the north strip to be full,
  with 0.3 um left between the descriptor's channel and the content pair.
  That was wrong: the descriptor's pins face west, and its back needs only
  the 0.192 um back gap to content 0's back, so 7.65 um are free. The
  review of this plan found it (design review, row D19), and run d04 gives
  the room to the channel of banks 2 and 3.
* The arbiter and both aligners are left to the placer, as in release
  1.2, which puts them mid-band between the bank halves.
* The grid and bumps are built by the same scripts from the new outline's
  lower-left corner. The bumps land at x 0, 50 and 100 um and y 0, 50, 100
  and 150 um, the same twelve positions as in release 1.2's outline, and
  feed the same power in a die 16% smaller.
* The pins keep their order and pitch and are centred on the band as
  before. The 231 west pins at 0.288 um take 66.5 um of the 79.8 um band,
  and the 34 east pins 9.5 um. The 99 south pins at 0.144 um take 14.3 um
  of the 18 um gap between bank 7 and content 2. Bank 7's pins face that
  gap, though, and its channel leaves only 10.5 um (design review, row
  D20), so run d04 puts the south pins at 0.096 um beside the channel.
* Spare groups keep release 1.2's count of 78. Their pitch shrinks with
  the core's side (15.12 to 13.82 um), and then a site at a time until the
  core holds 78 groups, which it does at 13.45 um.

Run d02 lays this floorplan out, run d03 covers the macros' clock pins,
and runs d04 and d05 are the second and third floorplans.
