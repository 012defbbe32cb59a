==================================================
r09 and r10: whole sign-off with the macro views
==================================================

After r07 changed the macros' typical views, we ran the whole sign-off on
commit 455d823, on the layout of s04. In r09 every check passed except
the comparison with the recorded figures, since the recorded power was
still that of s04::

  FAIL  record       20 of 21 items passed, 0 s
          fail power_mw: 39.678, recorded as 87.082 (within 1.74)
  SIGNOFF FAIL kalemie_sce (not signed off): 28 passed; failed: record

The drop in power is the intended effect of r07, so r10 ran the same
configuration again with ``--record``, which wrote the new figure to
``runs/signoff.csv``. Every other recorded figure stayed within 2%::

  PASS  power        4 of 4 items passed, 769 s
  PASS  ir           2 of 2 items passed, 994 s
  figures: ... power_mw=39.678 period_ns=0.8889 setup_slack_ns=0.041596 hold_slack_ns=0.009872
  SIGNOFF PASS kalemie_sce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make check-ir`` and ``make ir-map`` on r10 gave the figures of r07
(VDD 9.4 mV, 1.35%, and VSS 9.2 mV, 1.31%, at 1.25 times peak power) and
the same picture.

==========================  ============  ============
Figure                      s04           r10
==========================  ============  ============
Verdict                     PASS          PASS
Power at peak               87.08 mW      39.68 mW
IR drop, VDD                2.02%         1.08%
Setup and hold slack        +41.6, +9.9   +41.6, +9.9
==========================  ============  ============

The scan shift, four-state reset, SLVT, floorplan and M7 checks were not
run again, because the netlist and layout are those of s04. The M7 check
did run on the layout rebuilt from the grid stage in r05.
