=========================================================
q05: release 3.0 signed off on its own locked limits
=========================================================

Release 3.0's sign-off in run q03 left power, ir and the power goal open.
The block's locked limits booked ``power.macro_mw.fakeregfile_32x46``, the
queue macro of releases 1.0 to 2.0, and the sign-off command rightly
refuses a figure for a macro that the layout doesn't have. The fault was in
the limits, not in the command. Release 3.0 now has locked limits of its
own, ``signoff/kalemie_sce_r30.limits.toml``: the block's limits with the
queue booked as ``macro_mw.fakeregfile_64x64 = 3.2`` (design review, row
D26). Its configuration includes them in place of the block's limits and
no longer books the macro itself. ``signoff lock`` passes, and no other
configuration changed.

With the command judging power and IR, the project's stand-ins were removed:
``make check-power``, ``make check-ir-own``, the ``ir-own`` path of the IR
map, the ``OWN_POWER`` switch and ``scripts/check_peak_power.py``. Release
3.0's IR map in the hand-off now comes from the command's power and ir run,
as every other build's does. ``make ir-layers`` stays as the diagnosis of
run r05 and takes the macro figures of the files that a configuration
includes. It is not part of ``make signoff`` and judges nothing.

No input of the flow changed. ``make RELEASE=3.0 signoff-grade`` on the
build of run q03 rebuilt release 2.0's layout, the start of the frozen
check, to c4462a269f86 and kept release 3.0's final DEF d904c27d6ea8.

Sign-off
========

The first whole run, on the configuration and scripts that commit 1fa6528
holds, with the old ``runs/signoff.csv``:

.. code-block:: text

   PASS  power        4 of 4 items passed, 692 s
   PASS  ir           2 of 2 items passed, 796 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       3 of 3 items passed, 248 s
   FAIL  record       23 of 24 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw
   SIGNOFF FAIL kalemie_sce_r30 (not signed off): 31 passed; failed: record; not applicable: antenna, levels

The record had no ``power_mw`` row for release 3.0, since run q03's power
check never finished. ``signoff run signoff/kalemie_sce_r30.toml
--record`` wrote it and renewed the other rows, which did not change:

.. code-block:: text

   PASS  faults       3 of 3 items passed, 255 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kalemie_sce_r30: 31 passed; not applicable: antenna, levels, record

and ``signoff run signoff/kalemie_sce_r30.toml --release`` on the same
build then gave:

.. code-block:: text

   PASS  faults       3 of 3 items passed, 296 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS kalemie_sce_r30: 32 passed; not applicable: antenna, levels

The lines of the report for power, ir and the goals:

.. code-block:: text

   PASS  power   total: 35.78 mW on the run test=workload, mode func, corner TT
   PASS  ir      drop/VDD: 0.96014 % (at most 2.4), 6.72 mV at _46488_ (53.325, 2.97)
                 drop/VSS: 0.92143 % (at most 2.4), 6.45 mV at clkbuf_leaf_66_clk (28.026, 3.78)
   PASS  goals   die_area_um2: 17927 (at most 18100)
                 power_mw: 35.783 (at most 36.75)
                 bench_burst_candidates: 93 (at least 80)

The figures of the project's own sum and solve in run q03 equal the
command's:

=====================================  ===============  ===============
Figure                                 q03, own sum     q05, sign-off
                                       and solve        command
=====================================  ===============  ===============
power at peak                          35.783 mW        35.783 mW
of it the macros                       22.700 mW        23.139 mW
IR drop at peak, VDD                   6.72 mV, 0.96%   6.72 mV, 0.96%
IR drop at peak, VSS                   6.45 mV, 0.92%   6.45 mV, 0.92%
IR map at 1.25 x peak, VDD             8.4 mV, 1.20%    8.4 mV, 1.20%
IR map at 1.25 x peak, VSS             8.1 mV, 1.15%    8.1 mV, 1.15%
=====================================  ===============  ===============

The macro shares differ only in where the wires that the macros drive are
counted. The own sum put them with the cells, and the command puts them
with the macros. The totals agree.

The project's checks on the same build passed: scan shift through the
eight chains, the four-state reset check, SLVT 4.6%, the IR map (now from
the command's run), the clock trees (skew at most 14.2 ps, slew at most
55.5 ps), the floorplan and scan targets on the placed and final DEFs and
the free M7 tracks.

Why release 3.0's worst drop is lower than release 2.0's
=========================================================

Release 3.0 draws 2.0 mW more than release 2.0 (35.78 against 33.79 mW).
Its macros draw 2.2 mW more and its cells 0.23 mW less (12.64 against
12.88 mW). Yet its worst drop at peak is 6.72 mV on VDD where release 2.0
has 9.91 mV. We read both builds' sign-off IR runs (release 2.0's from run
s14 on DEF c4462a269f86, release 3.0's from this run), which give the
voltage at every cell's supply pin, and ran ``make ir-layers`` on both.

=====================================  =============  =============
VDD drop at peak, mV                   Release 2.0    Release 3.0
=====================================  =============  =============
worst pin                              9.91           6.72
99.9th percentile of pins              5.39           5.43
99th percentile                        3.60           3.95
90th percentile                        2.83           3.03
median                                 2.10           2.04
queue macro                            3.00           4.08
=====================================  =============  =============

Over most of the block release 3.0's drop is the higher one, as its power
predicts, and its queue macro sees 1.1 mV more. Only the worst pins
differ. In both builds each rail's worst pins sit at the end of a short
row in a pin channel beside a macro, where clock leaf buffers are fed
along the row's M1 and M2 rails from a single M5 strap of their net. The
leaf buffers (``BUFx12``) draw about 22 uW each at peak, the most of any
standard cell, and two of them stacked on adjacent rows share one rail.
What differs is the length of rail between the leaf buffers and the strap.

====================  ==========================  ==============  =====  =======  =============
Build, rail           Leaf buffers at the worst   Row (x, um)     Rail   Worst    Of it in M1
                      pins, position (um)                         to     drop     and M2
                                                                  strap
====================  ==========================  ==============  =====  =======  =============
2.0, VDD              87 and 88, (9.5, 28.1)      9.4 to 14.7     3.5    9.91 mV  5.13 mV (52%)
2.0, VSS              139, (49.8, 161.7)          37.9 to 50.8    4.6    7.87 mV  2.39 mV (30%)
3.0, VDD              69 and 70, (55.2, 2.7)      53.1 to 58.5    0.8    6.72 mV  1.48 mV (22%)
3.0, VSS              66 and 67, (27.6, 3.5)      27.5 to 32.8    1.0    6.45 mV  1.50 mV (23%)
====================  ==========================  ==============  =====  =======  =============

The rail length is measured in um from the middle of the leaf buffers to
the nearest strap of the net that crosses the row, and the other end of each
of these rows has no strap of that net, since it ends at a macro's halo.
The shares of M1 and M2 come from ``make ir-layers`` (the drop's change
with each layer's resistance, as in run r05). The longer the rail, the
more of the drop lies in it. Around the worst pins the drop of
the grid is 2.5 mV in release 2.0's case and 3.6 mV in release 3.0's, at
the south edge, the farthest from the VDD bumps.

Over all leaf buffers, the product of the leaf power on one rail and the
rail length to its strap is largest at release 2.0's VDD pair, 152 uW um,
and next at its VSS leaf, 100 uW um. Release 3.0, with its rearranged
south strip and its own clock tree (594 leaf buffers where release 2.0 has
808), has at most 66 uW um on VDD and 72 uW um on VSS. With no leaf
buffer that far along a loaded rail, its worst pins lie where the grid's
own drop is largest, at the south edge.

We looked for the faults that would lower a drop: every one of the
192,993 instances of release 3.0, the 14 macros among them, has a pin in
the solve of each rail, the queue macro carries its 3.2 mW (23.139 mW for
the 14 macros), the grid check passes its 7 items, and the solve gave a
voltage at every supply pin, so no row of cells is cut from the grid. The
lower worst drop is not a fault. It comes from where the clock tree builder
put its leaf buffers, and the drop of the grid itself is higher in release
3.0. The weakness that this leaves, leaf buffers at the far end of a rail
fed from one side, is listed in Kalemie-SCE releases. The IR maps of both builds at 1.25 times peak are
``q05_ir_map_r20.png`` and ``q05_ir_map_r30.png``.

Not run here
============

The layout was not rebuilt, so this run shows no repeat of release 3.0's
flow. Run s15 rebuilt it from a clean checkout of commit 1fa6528, byte for
byte. The figures of release
2.0 above come from its sign-off run of run s14 on the same final DEF.
