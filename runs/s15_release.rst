=====================================================================
s15: every build from a clean checkout, release 3.0 signed off
=====================================================================

A fresh clone of commit 1fa6528, release 3.0's release commit, with an
empty build folder, ran ``make signoff``: the source copies first, the six
layouts three at a time, then each build's bench runs, hand-off views, IR
view, whole sign-off and the project's checks, two builds at a time, as
the Makefile keeps it, because three sign-off runs at once ran the machine
out of memory in run s14. It took 141 minutes (8,472 s) and ended with
exit status 0:

.. code-block:: text

   SIGNOFF PASS kalemie_sce: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS kalemie_sce_1200: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS kalemie_sce_r12: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS kalemie_sce_1200_a1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS kalemie_sce_r20: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS kalemie_sce_r30: 32 passed; not applicable: antenna, levels

The clean build reproduced every final DEF byte for byte:

=======================  ============
Build                    Final DEF
=======================  ============
release 1.0              508a516476b4
release 1.1              e14393e9549d
1.2 GHz grade, A0        d94c3f636c85
1.2 GHz grade, A1        eac9a505da73
release 1.2              b1683d514caf
release 2.0              c4462a269f86
release 3.0              d904c27d6ea8
=======================  ============

Every build's record check found its figures within 2% of
``runs/signoff.csv``, and release 3.0's now holds ``power_mw`` (25 of 25
items). Every check of the project passed for all six builds, 78 lines of
PASS and none of FAIL: scan shift through every chain, the four-state reset
check, the SLVT share, the IR map at 1.25 times peak from the sign-off
command's run, clock skew and slew, the floorplan and scan targets on the
placed and final DEFs and the free M7 tracks. Release 3.0's checks no
longer include an own power sum or grid solve.

=======================  =====================  ==================
Build                    IR map, VDD / VSS      Clock skew, slew
=======================  =====================  ==================
release 1.1              1.53 / 1.37%           22.6, 46.0 ps
1.2 GHz grade, A0        1.97 / 1.42%           28.2, 51.1 ps
1.2 GHz grade, A1        1.97 / 1.42%           28.2, 51.1 ps
release 1.2              1.52 / 1.38%           29.4, 66.4 ps
release 2.0              1.77 / 1.40%           14.1, 49.8 ps
release 3.0              1.20 / 1.15%           14.2, 55.5 ps
=======================  =====================  ==================

The grade's worst VDD pin, like release 2.0's, is a clock leaf buffer at
(9.9, 28.4) um. It sits at the west end of a row beside the queue macro,
3.5 um from the one VDD strap that feeds the row, as run q05 found for
release 2.0.

CI (``.ci/run`` on a clean clone of commit c37d4e0 beside the lock, with
an empty home) passed in 15.9 minutes with nothing else running. An
earlier CI run on commit 1fa6528 passed in 21.7 minutes while release
3.0's ``--release`` run of q05 shared the machine.

Peak memory was not measured in this run. The commits after 1fa6528
change only documents and run records.
