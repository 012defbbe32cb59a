=======================================================
t01: release 3.1's table, planned from release 3.0
=======================================================

Release 3.1 fixes the loss of row D28 of the design review, where a full
64-entry queue of candidates for 64-byte rules outwaits a 64-entry packet
table. We synthesized two fixes on release 3.0's sources and surveyed
release 3.0's routed layout (final DEF d904c27d6ea8) before any layout of
release 3.1.

Trial synthesis
===============

Fix A is the patch of release 3.1 with the table at 128 entries (``make
RELEASE=3.1 synth``). Fix B is a trial on release 3.0's sources, kept out of
the build, that stamps each queue entry with a 7-bit count of packet starts
and holds ``cand_ready`` low while the oldest entry's count plus the level
reaches 48. Both went through the project's synthesis script with release
3.0's constraints.

=====================  ======  =========  =========  ======================
Netlist                Cells   Registers  Area um²   Latest path, estimate
=====================  ======  =========  =========  ======================
release 3.0            30,481  9,190      9,935.4    counter carry, +1 ps
A, 128 entries         40,201  12,461     11,565.5   queue head to table
                                                     hit, +3 ps
B, ready on pressure   32,402  9,645      10,206.3   met
=====================  ======  =========  =========  ======================

A costs 9,720 cells and 1,630 um² of cells. The floorplan stage sizes its
outline at 113.832 x 182.250 um (20,746 um², 659 rows of 2,028 sites, 60.02%
at the start), within the frozen outline's 21,119 um². B costs a fifth of
that, but it cannot hold a packet for a candidate that is already queued
(specification, Release 3.1, Choice of the fix), so A was chosen. The
latest path of A runs from the queue's head buffer through the 128 tag
comparators into the registered hit vector, which the estimate meets with
3 ps to spare before any layout repair.

Release 3.0's table in its layout
=================================

``scripts/module_map.py`` on release 3.0's final DEF gives where each unit's
cells lie:

.. code-block:: text

   u_packet_table.: 3363 cells, 1212.7 um2, centre (26.2 77.6), 10-90% box (7.9 47.7) (42.6 113.5)
   u_filter.: 937 cells, 341.2 um2, centre (67.5 90.4), 10-90% box (49.1 47.9) (92.6 127.0)
   u_ingress.: 191 cells, 69.8 um2, centre (25.7 91.4), 10-90% box (3.1 73.0) (48.8 112.2)
   densest 10.8 um windows (cell area over row area, fill, decap and taps left out)
     (21.6 75.6) 74.6%
     (64.8 21.6) 71.6%
     (21.6 64.8) 70.6%

The table fills the west third of the band, between the ingress at the
west pins and the filter in the band's middle, so the data flows west to
east. Its cells are the band's densest place, 74.6% of the row area in the
10.8 um window at (21.6, 75.6), against 61.6% for the whole band. The last
global route of release 3.0 (run q03) reports its tightest area at (88.9,
131.1) to (91.2, 133.4), 91% of what detailed routing can fill. That is the
band end of the north channel of content macros 0 and 1, where the 136-bit
content bus turns into the band.

What the plan takes from this
=============================

Doubling the table adds about 1,200 um² of cells where the band is already
densest, so the outline grows by the rule of release 2.0, and we aimed to
keep the table between the ingress and the filter. The north strip's room beyond
its channels is split between the channel of banks 2 and 3, as in release
3.0, and the channel of content macros 0 and 1, the tightest place of run
q03. In the south strip the queue's channel takes the room, and the south
pins stay between the backs of bank 7 and content macro 2. Run t02 lays it
out.
