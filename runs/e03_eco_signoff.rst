================================================
e03: release 1.1 signs off with the frozen check
================================================

Run e03 is the whole sign-off of release 1.1 on the tree of commit 30e9376,
after ``make final handoff`` and ``make update-views``. It started from the
finished database of release 1.0, rebuilt from the repository (final DEF
with the SHA-256 prefix 508a516476b4, as in run s08). The spare grid was
15.12 um and the groups moved into the pin channels. The run gave::

  PASS  frozen       7 of 7 items passed, 204 s
          note: clock_tree: frozen.except allows 78 changes
  PASS  faults       5 of 5 items passed, 137 s
  SIGNOFF PASS kalemie_sce: 31 passed; not applicable: antenna, levels, record

It was run with ``--record``, so ``runs/signoff.csv`` now holds the
figures of release 1.1. ``make checks`` passed on the same build, with the
IR map read from this run, and so did the read-back of every hand-off
view.

The ECO
=======

The netlist patch added 37 cells and touched 69 nets, and the stage added
78 spare groups and 16 revision ties of the other value, 989 cells in all.
Every new cell moved at most 3.24 um from its target while legalized, and
each of the 16 revision ties of the other value stands 0.16 to 0.83 um
from the tie cell of its bit.
Repair found nothing to do (``No setup violations found``, ``No hold
violations found``), and the router finished with no violation.

==========================  =====  =========================================
Frozen check                Value  Note
==========================  =====  =========================================
cells added                 895    989 placed, less the 94 tie cells that
                                   have no connection (78 group TIEHI and 16
                                   revision ties of the other value)
cells removed               0
cells resized               0
cells moved                 0      fill aside
nets rerouted               199    see below
ports, pins, pin order      0      changes
outline, clock tree         0      changes, 78 spare flops excepted
placement                   0      changes
==========================  =====  =========================================

Of the 199 nets rerouted, 147 are the ones that the ECO touched: 69 of the
patch and the 78 tie nets of the spare groups. The other 52 are neighbours
that crossed a new cell's pins. The router kept 1,525 of their segments,
replaced 125 with 221 new ones, and one of them is a clock leaf net
(``clknet_leaf_1__09776_``). We tried twice to keep them as they were. With
every untouched net held as fixed metal, four pins of spare cells had no
access point and the router stopped. With only the nets over new cells
left free, a short against that clock leaf net remained. The tool's lines
are in ``tools/logs/e03_held_nets.txt``. Placing the new cells only on
sites under no foreign M1 or M2 wire left 85 of the 989 cells still covered
after eight rounds of legalization. The stage therefore lets the router
make room, and the frozen clock tree check, the clock tree figures and
timing show no change from it.

Spare cells
===========

``make spare-report`` on the final DEF::

  spare cells 952 in 78 groups, 16 outside groups
  spare area 98.5 um2, 1.51% of the other standard cells (6531.2 um2, 39918 cells)
  distance from a standard cell to the nearest group: median 7.4 um, 95% 12.8 um, largest 17.4 um

The first grid (12.96 um, groups 3 um from the macros, run e02) left the
macros' pin channels empty. A standard cell lay up to 62.4 um from a group
there, for 1.39% of the area. The picture shows the groups in green and
the ECO's own cells in red, beside the register port's flops.

.. image:: e03_spares.png
   :width: 250
   :alt: Spare groups and the ECO's cells of release 1.1

Before and after
================

=======================================  ============  ============
Figure                                   Release 1.0   Release 1.1
=======================================  ============  ============
setup slack, func at SS                  +31.7 ps      +31.6 ps
hold slack, worst (shift at FF)          +8.3 ps       +8.0 ps
power at peak workload                   38.506 mW     38.507 mW
IR drop at peak, VDD / VSS               1.22 / 1.10%  1.22 / 1.10%
IR map at 1.25 times peak, VDD / VSS     1.53 / 1.37%  1.53 / 1.37%
clock skew, worst / clock slew, worst    22.6 / 46.0   22.6 / 46.0
standard cells placed, without fill      39,881        40,870
standard-cell area                       6,528.6 um²   6,629.7 um²
signal wire                              293,860 um    294,657 um
vias                                     412,649       415,978
=======================================  ============  ============

Release 1.0 is run s08. The worst setup path (``res_ready`` into
``u_result.taken[4]``) and the worst hold path (``scan_in[6]`` into
``u_comparator.u_content_fifo.entry[3][116]``) are the same in both. The
0.3 ps of hold follows from the wires around them, none of which the ECO
touched. The spares draw no switching power, since none of them toggles.

Paths through the change
========================

The ECO stage's report of the paths through its gates, on its own
extracted wires:

==================================================  ======  ==========
Path                                                Corner  Slack
==================================================  ======  ==========
``crossing_rdata[14]`` to ``reg_rdata[14]``,        SS      +599.0 ps
crossing bound of one core period
``reg_addr[11]`` to ``reg_rdata[1]``, ``reg_clk``   SS      +2,200.7 ps
``reg_rdata[15]`` to itself, hold                   FF      +69.0 ps
==================================================  ======  ==========

The AO21 adds about 56 ps at SS to the read data of the crossing, against
a bound of 888.9 ps, so the register port keeps most of its margin.

Not checked
===========

No metal-only change was tried on this layout, so the claim that a
revision bit can change in metal alone rests on the placement of the tie
pairs, not on a run. The spares' outputs are open, so no simulation
exercises them. The DRC deck ran on 46 of the die's 228 windows, as in
every run.
