=====================================================
q03: release 3.0's second floorplan and its sign-off
=====================================================

The second floorplan is run q02's with 9.6 um kept for the south pins
instead of 10.5 um. The 99 pins at 0.096 um span 9.41 um, so they now lie
0.15 um from the backs of bank 7 and content macro 2. Their wires run up on
M5, which the macros leave free (they block M1 to M4 only). The queue's
channel takes the 0.9 um and is 6.91 um wide, enough for a spare group of
4.64 um between the 1.08 um halos. Commit fb7973e, built with ``make
RELEASE=3.0 final``, final DEF d904c27d6ea8. The sign-off runs below used
the patch of commit 9fefc61, whose two loops of the burst run Verilator
takes. Without it the first run's bench did not build (that patch was left
out of fb7973e), and the layout is the same with either.

==========================  ======  =====  ======  ===================================
Stage                       WNS     TNS    Hold    Other
==========================  ======  =====  ======  ===================================
placement (ideal clocks)    -5.7    -14.5  +26.3   78 spare groups at 13.5 um
clock tree, after repair    +24.9   0      +6.6    849 clock buffers
global route, after repair  +26.3   0      +10.2   no overflow, tightest area 91%
detailed route                                     0 violations
finished and extracted      +30.8   0      +8.1
sign-off, SS and FF         +39.8   0      +7.5
==========================  ======  =====  ======  ===================================

The tightest area is now the band end of the channel of content macros 0
and 1 in the north strip (91%). The spares are back at release 2.0's share
and distance.

====================================  ===============  ===============
Spares (``make spare-report``)        Release 2.0 d06  Release 3.0 q03
====================================  ===============  ===============
groups                                78               78
share of the other cells' area        1.60%            1.60%
largest distance to a group           15.3 um          14.8 um
====================================  ===============  ===============

Sign-off
========

``signoff run signoff/kalemie_sce_r30.toml`` on this layout, with
``--record`` once to write release 3.0's rows of ``runs/signoff.csv``:

.. code-block:: text

   OPEN  power        0 of 1 items passed, 701 s
   OPEN  ir           0 of 1 items passed, 701 s
   OPEN  goals        7 of 8 items passed, 0 s
   PASS  faults       3 of 3 items passed, 241 s
   SIGNOFF OPEN kalemie_sce_r30 (not signed off): 28 passed; open: power, ir, goals; not applicable: antenna, levels, record

Every other check passed: bench (16 items, the burst run included),
coverage, mutants, netlist simulation, equivalence, timing at every corner
and mode, clocks, DRC, LVS, routing, the frozen ports and pin order against
release 2.0's final DEF, and the three planted faults (the ready rule left
at the old depth, caught by the bench, the queue macro moved into the band,
caught by ``macros``, and two result pins swapped, caught by ``frozen``).
The goals met are the die area (17,927 um², at most 18,100), the burst
figure (93, at least 80) and release 2.0's bench figures.

The power and ir checks stop because the locked limits give
``power.macro_mw`` for ``fakeregfile_32x46``, which release 3.0 no longer
has, and the command takes a key for a macro that is not in the layout as
an error. ``signoff/pending`` lists them and the power goal with a reason
that starts with ``tool:``. The power check's run had written the power of
every instance before it stopped, and the project's own checks stand in on
that table, with the configuration's macro figures (13 x 1.5 mW and 3.2 mW
for the queue macro).

* ``make RELEASE=3.0 check-power`` sums it: 13.083 mW of cells and of the
  wires that the macros drive, and 22.700 mW of macros, 35.783 mW at peak
  against the goal of 36.75 mW. On release 2.0's sign-off run the same sum
  gives 33.794 mW, the command's own figure.
* ``make RELEASE=3.0 check-ir-own`` solves both rails with the solve of
  ``make ir-layers`` on that power and draws the IR map. At peak the worst
  drop is 6.72 mV on VDD and 6.45 mV on VSS (0.96% and 0.92%, against
  2.4%), and 8.4 and 8.1 mV at 1.25 times peak (1.20% and 1.15%, against
  3%). On release 2.0's layout and sign-off power the same solve gives
  9.914 mV on VDD, the command's own ``ir_drop_mv`` to the last digit, and
  7.865 mV on VSS (1.12%).

Release 3.0's worst drop is lower than release 2.0's although its macros
draw 2.2 mW more. Its worst pins lie at the south edge (VDD at (53.2, 3.0)
um, VSS at (28.0, 3.8) um), where release 2.0's worst VDD pin sat at a
clock leaf in the band. We did not look further into the cause.

The checks of the project on the same build passed: scan shift through
the eight chains, the four-state reset check, SLVT 4.6%, the clock trees
(skew at most 14.2 ps and slew at most 55.5 ps at SS, every macro clock
pin inside the registers' spread at SS, TT and FF), the floorplan and scan
targets on the placed and the final layout, and the free M7 tracks in the
DEF and the LEF abstract.

==========================  ===============  ===============
Figure                      Release 2.0 d06  Release 3.0 q03
==========================  ===============  ===============
die                         105.192 x        105.894 x
                            168.210 um       169.290 um
die area                    17,694 um²       17,927 um²
setup slack, SS             +35.3 ps         +39.8 ps
hold slack                  +9.4 ps          +7.5 ps
peak power                  33.79 mW         35.78 mW (own)
IR at peak, VDD / VSS       1.42 / 1.12%     0.96 / 0.92% (own)
clock skew, project check   14.1 ps          14.2 ps
clock slew at SS            49.8 ps          55.5 ps
SLVT share                  5.1%             4.6%
wire length                 296,937 um       296,466 um
burst candidates            49 (q04)         93
==========================  ===============  ===============

The open rows of this run came from the block's locked limits naming
``fakeregfile_32x46``, the queue macro of the earlier releases, not from a
fault of the sign-off command, and run q05 followed on release 3.0's own
locked limits.
