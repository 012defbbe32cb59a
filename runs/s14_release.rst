====================================================================
s14: every build from a clean checkout, with release 3.0 added
====================================================================

A fresh clone of commit d061ada, with an empty build folder, ran ``make
signoff``, now with six builds: the source copies first, the layouts three
at a time, then each build's bench runs, hand-off views, IR view, whole
sign-off and the project's checks, two builds at a time. A first clean run
on commit 8830120 ran three builds' sign-off at once and the kernel's
out-of-memory killer stopped all three (release 1.1 and both steppings of
the grade), after every layout had been rebuilt. Commit d061ada runs two at
a time, which peaked at 33 of the machine's 47 GB. It took 88 minutes:

.. code-block:: text

   SIGNOFF PASS kalemie_sce: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS kalemie_sce_1200: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS kalemie_sce_1200_a1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS kalemie_sce_r12: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS kalemie_sce_r20: 32 passed; not applicable: antenna, levels

The clean build reproduced every final DEF byte for byte: release 1.0
(508a516476b4), release 1.1 (e14393e9549d), stepping A0 of the grade
(d94c3f636c85), stepping A1 (eac9a505da73), release 1.2 (b1683d514caf) and
release 2.0 (c4462a269f86), and release 3.0's layout of run q03
(d904c27d6ea8). Every check of the project passed for the five signed-off
builds.

Release 3.0 failed in that run before its sign-off, at its IR view: the
committed patch still held the two loops of the burst run that the
sign-off bench's compiler rejects (the fix had been left out of fb7973e),
so the power run built no bench and wrote no instance table for the
project's own solve. Commit 9fefc61 commits the fix, and the same clean
checkout, updated to commit 4ab8b7c, ran ``make RELEASE=3.0
signoff-grade``:

.. code-block:: text

   SIGNOFF OPEN kalemie_sce_r30 (not signed off): 29 passed; open: power, ir, goals; not applicable: antenna, levels
   PASS: peak power 35.783 mW, goal at most 36.75 mW
   PASS: IR map: worst drop at 1.25 times the run's power: VDD 8.4 mV (1.20%) ..., VSS 8.1 mV (1.15%) ...; limit 3% of 0.7 V is 21.0 mV

It took 41 minutes, with the synthesis and layout redone because the
patch had changed, to the same final DEF d904c27d6ea8. The record check
found its 24 figures within 2% of ``runs/signoff.csv``. The open items are
the three rows of ``signoff/pending``, and the project's own power sum and
grid solve stand in for them. Those rows came from the block's locked
limits, which booked the queue macro of the earlier releases, and not from
a fault of the sign-off command, as their ``tool:`` reason said (run q05). Every other check of the project passed: scan
shift, four-state reset, SLVT 4.6%, clock skew 14.2 ps and slew 55.5 ps,
the floorplan and scan targets on the placed and final DEFs, and the free
M7 tracks.

CI (``.ci/run`` on a clean clone of commit 9fefc61 beside the lock, with
an empty home) passed in 17.8 minutes. It now runs release 3.0's bench,
synthesis, layout through placement with both netlists proved equal to the
RTL, early sign-off and floorplan and M7 checks beside the others.

The commits after 4ab8b7c change only this record and the README.
