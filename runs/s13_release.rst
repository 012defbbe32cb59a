=======================================================================
s13: release 1.1, both steppings of the grade, 1.2 and 2.0 from ad41e4b
=======================================================================

A fresh clone of commit ad41e4b, with an empty build folder, ran ``make
signoff``: for release 1.1, stepping A0 of the 1.2 GHz grade, stepping A1,
release 1.2 and release 2.0 in turn, every testbench run, synthesis and
layout (the ECO for release 1.1, the metal-only ECO for stepping A1), every
hand-off view with its read-back, the IR map, the whole sign-off and the
project's checks. All five passed, in 186 minutes in all, while CI and the
release run of release 2.0 on the working build shared the machine for
its first 35 minutes::

  SIGNOFF PASS kalemie_sce: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS kalemie_sce_1200: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS kalemie_sce_1200_a1: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS kalemie_sce_r12: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS kalemie_sce_r20: 32 passed; not applicable: antenna, levels

The clean build reproduced every final DEF byte for byte: release 1.0
(508a516476b4), release 1.1 (e14393e9549d), stepping A0 of the grade
(d94c3f636c85), stepping A1 (eac9a505da73), release 1.2 (b1683d514caf) and
release 2.0 (c4462a269f86, the layout of runs d05 and d06), and with them
the committed LEF abstracts and timing models of all five. The record check
found each configuration's 21 figures within 2% of ``runs/signoff.csv``.

Every check of the project passed for all five: scan shift through every
chain of the hand-off netlist, four-state reset, SLVT share, the IR map,
clock skew and slew, the floorplan and scan targets on the placed and final
DEFs (release 2.0's with ``--compact``), free M7 tracks, the GDS and the
timing models' port check.

``signoff run signoff/kalemie_sce_r20.toml --release`` on the working build
of the same commit, with the same final DEF, applied the release bars to
release 2.0, with nothing open::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS kalemie_sce_r20: 32 passed; not applicable: antenna, levels

CI (``.ci/run`` on a clean clone of commit ad41e4b beside the lock, with
an empty home) passed in 13.1 minutes, beside the start of the run above.
It now runs release 2.0's bench, synthesis and layout through placement
with both netlists proved equal to the RTL, its early sign-off and the
floorplan and M7 checks, beside those of release 1.2 and stepping A1 and
the proof of release 1.2 against release 1.1.

The commits after ad41e4b change only the documents, the run records, the
tools' README and a comment in the Makefile.
