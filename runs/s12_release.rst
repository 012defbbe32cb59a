==================================================================
s12: release 1.1, both steppings of the grade and 1.2 from 7503222
==================================================================

A fresh clone of commit 7503222, with an empty build folder, ran ``make
signoff``: for release 1.1, stepping A0 of the 1.2 GHz grade, stepping A1
and release 1.2 in turn, every testbench run, synthesis and layout (the ECO
for release 1.1, the metal-only ECO for stepping A1), every hand-off view
with its read-back, the IR map, the whole sign-off and the project's checks.
All four passed, in 144 minutes in all, while a trial of the release bars
on the working build and then the release run below shared the machine::

  SIGNOFF PASS kalemie_sce: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS kalemie_sce_1200: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS kalemie_sce_1200_a1: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS kalemie_sce_r12: 32 passed; not applicable: antenna, levels

Once stepping A1's part had finished, ``signoff run
signoff/kalemie_sce_1200_a1.toml --release`` on the same build applied the
release bars to stepping A1, with nothing open, in 20 minutes beside
release 1.2's part::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS kalemie_sce_1200_a1: 32 passed; not applicable: antenna, levels

The clean build reproduced every final DEF byte for byte: release 1.0
(508a516476b4), release 1.1 (e14393e9549d), stepping A0 of the grade
(d94c3f636c85), stepping A1 (eac9a505da73, the layout of runs m02 and m04)
and release 1.2 (b1683d514caf), and with them the committed LEF abstracts
and timing models of all four. The figures of each configuration lay
within 2% of ``runs/signoff.csv``.

=====================================  ==============  ==============  ==============  ==============
Figure                                 Release 1.1     Grade A0        Grade A1        Release 1.2
=====================================  ==============  ==============  ==============  ==============
``REVISION``                           0x0000_0101     0x0000_0101     0x0001_0101     0x0000_0102
power at peak, TT                      38.51 mW        39.64 mW        39.64 mW        33.52 mW
setup slack at SS                      +31.6 ps        +33.3 ps        +31.2 ps        +37.1 ps
hold slack, worst                      +8.0 ps         +9.6 ps         +9.6 ps         +8.2 ps
IR map at 1.25 times peak, VDD / VSS   1.53 / 1.37%    1.97 / 1.42%    1.97 / 1.42%    1.52 / 1.38%
clock skew, own check                  22.6 ps         28.2 ps         28.2 ps         29.4 ps
clock slew at SS, own check            46.0 ps         51.1 ps         51.1 ps         66.4 ps
=====================================  ==============  ==============  ==============  ==============

Every check of the project passed for all four: scan shift through every
chain of the hand-off netlist, four-state reset, SLVT share, the IR map,
clock skew and slew, the floorplan and scan targets on the placed and final
DEFs, free M7 tracks, the GDS and the timing models' port check.

CI (``.ci/run`` on a clean clone beside the lock, with an empty home)
passed on commit 7503222 in 15.4 minutes, alone on the machine. It now
includes the proof of release 1.2 against release 1.1 (``make
equiv-releases``), which runs beside the checks of release 1.2 and of
stepping A1.
