=====================================================
q01: the floorplan of release 3.0, planned from 2.0
=====================================================

Release 3.0 is release 2.0 with the candidate queue in the kit's
``fakeregfile_64x64`` (8.36 x 28.0 um) instead of the ``fakeregfile_32x46``
(6.08 x 16.8 um). We surveyed release 2.0's routed layout (final DEF
c4462a269f86) before laying anything out, with ``make RELEASE=2.0
floorplan-survey``, as for run d01, and read the macro places from its
floorplan stage.

The queue's channel in release 2.0
==================================

The queue shares its pin channel with bank 4 (x 8.28 to 15.84 um), and that
channel is the busiest place of the layout. It is the only channel with M7
above 25%, and its band end holds the two busiest 5 um windows of the die.

===========================  =====  =====  =====  =====  =====  =====  =====
Global-route usage (%)       M2     M3     M4     M5     M6     M7     all
===========================  =====  =====  =====  =====  =====  =====  =====
bank 4 and queue channel     5.5    53.7   14.2   56.6   9.2    41.9   30.9
  its last 10 um at the band 4.3    58.7   11.4   60.8   8.3    48.9   32.5
banks 5 and 6 channel        5.8    38.4   11.6   39.6   12.0   20.7   22.6
  its last 10 um at the band 3.4    51.1   6.6    51.0   8.5    33.1   26.8
content 2 and 3 channel      3.6    24.4   11.9   22.0   8.1    10.2   14.4
band                         11.2   26.9   28.1   25.4   22.8   8.0    21.6
===========================  =====  =====  =====  =====  =====  =====  =====

The channel carries 185 signals: 106 of the queue (46 bits of write data
and of read data, ten address bits, two enables and two clocks) and 79 of
bank 4. The candidates enter on the west edge at y 51.3 to 70.3 um, 7 to
26 um above the band's bottom edge (44.2 um). Their intake register and the
head buffer sit at the channel's band end, so the candidate bus and the
queue's read data both turn there.

The south strip of release 2.0
==============================

=================================  ===============  =====
Item, west to east                 x (um)           Width
=================================  ===============  =====
queue, pins east                   2.200 - 8.280    6.08
channel of the queue and bank 4    8.280 - 15.840   7.56
banks 4 and 5, backs 0.21 apart    15.840 - 33.912  18.07
channel of banks 5 and 6           33.912 - 41.472  7.56
banks 6 and 7, backs 0.21 apart    41.472 - 59.544  18.07
bank 7's channel                   59.544 - 67.104  7.56
south pins (99 at 0.096 um)        67.104 - 77.590  10.49
content 2 and 3 with channel       77.590 - 103.010 25.42
left at the core's east edge       103.010 - 103.032 0.02
=================================  ===============  =====

The new macro
=============

Both macros have every pin on one vertical edge, as M4 stubs at a pitch of
0.096 um. The new one has 208 signal pins over 25.7 um of its 28 um edge,
against 152 over 15.5 um. Of them 108 carry signals (46 bits of write data
and of read data, twelve address bits, two enables and two clocks), 82 are
tied (the write mask and the 18 unused write data bits) and 18 read data
outputs stay open. Read data lies at one end of the edge and the enables
and clocks at the other, 25.5 um apart. So the new macro has two more
routed signals than the old one, spread over 1.7 times the edge.

Outline and arrangement
=======================

Synthesis of release 3.0 gives 30,481 cells (release 2.0: 30,373), 4,955
um² of cells and 5,110 um² of macros. At 60% the floorplan stage sizes a
core of 1,881 sites by 611 rows, 101.574 x 164.970 um, and with the 2.16 um
margin a die of 105.894 x 169.290 um, 17,927 um² (goal at most 18,100),
1.599 times as tall as wide. The core is 0.70 um wider than release 2.0's,
and the queue 2.28 um wider, so release 2.0's south strip does not fit:
it would have to take 1.56 um out of the gap of the south pins, which has
0.99 um to spare, or out of a channel.

We therefore rearrange the south strip and keep everything else:

* The queue stays at the west end, at the top of the strip beside the half
  VSS bump at (0, 50), with its pins facing east. Its channel is its own.
* Banks 4 to 7 pair up with their pin edges facing, 4 with 5 and 6 with 7,
  as the north banks do. Bank 4's pins now face east, towards the arbiter.
* Bank 7's back faces the gap of the south pins, so the gap needs no pin
  channel. The stage keeps 10.5 um there, the 99 pins at 0.096 um with
  0.5 um beside each macro back, which release 2.0's layout routed.
* The queue's channel takes the width that is left, 6.05 um. It carries
  the queue's 108 signals alone, 4.2 a micron of its edge against release
  2.0's 185 signals of two macros in 7.56 um.

The north strip is release 2.0's, and its 0.72 um of extra width goes to
the channel of banks 2 and 3, as before (15.86 um). The band grows from
79.8 to 80.9 um. The data still flow west to east, from the candidate
pins through the queue's channel into the band. The queue's own grid is
release 2.0's and covers the larger macro.

===========================  =================  =================
South strip                  Release 2.0        Release 3.0
===========================  =================  =================
queue                        6.08, pins east    8.36, pins east
queue's channel              7.56, with bank 4  6.05, its own
bank pairs facing            5-6                4-5, 6-7
south pin gap                18.05 with bank 7  10.63, between
                             channel            macro backs
===========================  =================  =================

Judged next at placement and global route: overflow, the usage of the
queue's channel and of the new bank 4 and 5 channel at the band, the
congestion map and picture, and the worst paths through the queue.
