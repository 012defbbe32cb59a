=============================================
d05: third floorplan, the channels' band ends
=============================================

In runs d02 and d04 the router's tightest area lay at the band end of a
pin channel, 98 and 99% full, and the survey showed every channel most
used in its last 10 um before the band. The first global placement packs
the buffers of the macro pins and the logic that reads the macros there,
on top of the macro wires that turn into the band. The third floorplan is
run d04's with soft placement blockages over the last 6 um of each pin
channel at the band, eight in all, which the first global placement
honours and which are removed right after it. Repair, the tree and
legalization may still place cells there, and the final DEF has no
blockage. The build ran it with ``make RELEASE=2.0 final``.

==========================  ======  =====  ======  ===================================
Stage                       WNS     TNS    Hold    Other
==========================  ======  =====  ======  ===================================
placement (ideal clocks)    -45.2   -65.4  +33.4
clock tree, after repair    +28.2   0      +7.2    1,053 tree buffers
global route, after repair  +19.6   0      +11.3   no overflow, tightest area 96%
detailed route                                     0 violations
finished and extracted      +29.0   0      +9.9
==========================  ======  =====  ======  ===================================

The first routes overflowed on 3,008 gcell edges and the router cleared
them in its first rounds. The tightest area is still the band end of the
channel between the queue and bank 4, now at 96%. The channels' band ends
eased in five of seven channels, and the band's rows took the cells that
left them (61.7% against 60.3% in d04).

==========================  ========  ========  ========
Band end (10 um) usage      d02       d04       d05
==========================  ========  ========  ========
banks 0 and 1               22.9%     21.8%     19.4%
banks 2 and 3               36.3%     31.5%     25.3%
bank 3 and descriptor       28.4%     19.0%     11.7%
content 0 and 1             22.8%     21.4%     20.0%
queue and bank 4            29.3%     33.6%     32.5%
banks 5 and 6               27.9%     21.9%     26.8%
content 2 and 3             20.4%     23.4%     16.2%
==========================  ========  ========  ========

The placement read 45 ps short with ideal clocks, because some macro pins'
buffers sit further from their pins, and the tree stage's repair took it
back. Setup at the finish stage is 4 to 6 ps below d02 and d04, and hold
1 ps better.

We kept this floorplan. It is the only one of the three whose global
route ended with no overflow and below 98%, and the one whose channels
have the most room left for a later metal fix. The queue's channel stays
the tightest, because the queue's 152 pins lie on 16.8 um of edge beside
the band. The south strip has no room to widen it: content row 3 ends
0.022 um from the core's edge.

Run d06 signs this layout off.
