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

Worst paths
===========

From the sign-off timing reports of s06, which ran on the byte-identical
layout (the full table is in the s06 record)::

  setup func SS  +41.6 ps  u_regs.u_core.counter[5][2] -> counter[5][30]  (counter increment)
  setup func SS  +55.8 ps  u_filter_gather.word_data[4][0] -> u_filter.u_checksum.sum_part[3][3][7]
  setup shift SS +3407.5 ps  rst_n -> res_valid  (reset pin in test_mode, 10 ns clock)
  hold  func FF  +9.9 ps   u_filter.front[1][84] -> u_filter.front[0][85]  (flop to flop)
  hold  func FF  +10.1 ps  u_result.g_slot[11].tag[9] -> u_result.res_data[22]
  hold  shift FF +9.9 ps   the same paths as in func

To widen the margin we would first raise timing repair's setup margin and
allow more SLVT on the counter and checksum paths (3.5% of cells against a
limit of 32%), and raise the hold margin to 15 ps.
