===========================================
s05: make signoff from a clean checkout
===========================================

A fresh clone of commit e63dd05, with an empty build folder, ran
``make signoff``: every testbench run in the simulator, synthesis, the
flow to GDS, the hand-off views, the whole sign-off run and the project's
own checks. It took 13.5 minutes. ::

  PASS  record       21 of 21 items passed
  SIGNOFF PASS kalemie_sce: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults
  PASS: scan shift: 8 chains of 1147 to 1148 flops, 18368 shifts
  PASS: four-state reset: control outputs known for 1000 core cycles
  PASS: SLVT share: 1383 of 39806 logic cells are SLVT (3.5%, limit 32%)
  PASS: IR map: VDD 17.7 mV (2.52%), VSS 16.0 mV (2.29%); limit 21.0 mV
  PASS: floorplan and scan targets met
  PASS: reserved M7 tracks are free

The record check compared the run's main figures with ``runs/signoff.csv``
from s04 and found them within 2%. The layout is the one of s04.
