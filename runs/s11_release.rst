=========================================================
s11: release 1.1, the grade and release 1.2 from c9b4f5b
=========================================================

A fresh clone of commit c9b4f5b, with an empty build folder, ran ``make
signoff``: for release 1.1, the 1.2 GHz grade and release 1.2 in turn, every
testbench run, synthesis and layout (the ECO for release 1.1), every
hand-off view with its read-back, the IR map, the whole sign-off and the
project's checks. All three passed, in 94 minutes in all::

  SIGNOFF PASS kalemie_sce: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS kalemie_sce_1200: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS kalemie_sce_r12: 32 passed; not applicable: antenna, levels

Then ``signoff run signoff/kalemie_sce_r12.toml --release`` on the same
build applied the release bars to release 1.2, with nothing open, in 14
minutes::

  SIGNOFF PASS kalemie_sce_r12: 32 passed; not applicable: antenna, levels

A first clean run, on commit d3c1287, stopped at once: every build's bench
runs found no sources, because the Makefile set the sources' marker after
the includes whose rules name it. CI had passed on that commit, since it
builds the sources first by name. Commit 37600d3 fixed it.

The clean build reproduced every final DEF byte for byte: release 1.0
(508a516476b4), release 1.1 (e14393e9549d), the grade (d94c3f636c85) and
release 1.2 (b1683d514caf, the layout of run p04), and with them the
committed LEF abstracts and timing models of all three. The figures of each
configuration lay within 2% of ``runs/signoff.csv``.

=====================================  ==============  ==============  ==============
Figure                                 Release 1.1     1.2 GHz grade   Release 1.2
=====================================  ==============  ==============  ==============
power at peak, TT                      38.51 mW        39.64 mW        33.52 mW
setup slack at SS                      +31.6 ps        +33.3 ps        +37.1 ps
hold slack, worst                      +8.0 ps         +9.6 ps         +8.2 ps
mutants caught, all / control          30 / 19 of 20   30 / 19 of 20   30 / 18 of 20
coverage, lines / branches             99.7 / 99.5%    99.7 / 99.5%    99.7 / 99.4%
SLVT share                             4.0%            5.6%            4.8%
IR map at 1.25 times peak, VDD / VSS   1.53 / 1.37%    1.97 / 1.42%    1.52 / 1.38%
clock skew, own check                  22.6 ps         28.2 ps         29.4 ps
clock slew at SS, own check            46.0 ps         51.1 ps         66.4 ps
=====================================  ==============  ==============  ==============

Every check of the project passed for all three: scan shift through every
chain of the hand-off netlist, four-state reset, SLVT share, the IR map,
clock skew and slew, the floorplan and scan targets on the placed and final
DEFs, free M7 tracks, the GDS and the timing models' port check.

CI (``.ci/run`` on a clean clone beside the lock, with an empty home) passed
on commit c9b4f5b in 11.1 minutes, while this run shared the machine.
