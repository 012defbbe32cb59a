=====================================================================
s16: every build from a clean checkout, release 3.1 signed off
=====================================================================

A fresh clone of commit 3cd6f57, release 3.1's release commit, with an
empty build folder, ran ``make signoff``: the source copies first, the
seven layouts three at a time, then each build's bench runs, hand-off
views, IR view, whole sign-off and the project's checks, two builds at a
time. It took 156 minutes (9,385 s) and ended with exit status 0:

.. code-block:: text

   SIGNOFF PASS kalemie_sce: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS kalemie_sce_1200: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS kalemie_sce_r12: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS kalemie_sce_1200_a1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS kalemie_sce_r20: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS kalemie_sce_r30: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS kalemie_sce_r31: 32 passed; not applicable: antenna, levels

The clone sat where the sign-off command finds no lock beside it until
the first two builds had been signed off, so their lock check was not
applicable. A link to the lock was then put beside the clone, and the lock
check passed for the other five builds and, run alone afterwards
(``--only lock``), for the first two:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s    (kalemie_sce)
   PASS  lock         3 of 3 items passed, 0 s    (kalemie_sce_1200)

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
release 3.1              0bf3f1bed2b4
=======================  ============

Every check of the project passed for all seven builds, 91 lines of PASS
and 0 of FAIL: scan shift through every chain, the four-state reset check,
the SLVT share, the IR map at 1.25 times peak from the sign-off command's
run, clock skew and slew, the floorplan and scan targets on the placed and
the final DEF, and the free M7 tracks.

CI (``.ci/run`` on a clean clone of commit 586efe1 with an empty home)
passed in 16.2 minutes while the hand-off views of release 3.1 were being
rebuilt beside it. The commits after 586efe1 up to 3cd6f57 change release
3.1's committed views, its record row and die-area goal, and documents,
none of which CI's checks cover.

Peak memory was not measured in this run. The commits after 3cd6f57
change only documents and run records.
