==========================================
s08: release 1.0 from a clean checkout
==========================================

A fresh clone of commit 7e6e45f, the release commit, with an empty build
folder, ran ``make signoff``: every testbench run in the simulator,
synthesis, the flow to GDS, every hand-off view with its read-back, the IR
map from a power and IR run, the whole sign-off and the project's checks.
It took 28 minutes::

  PASS  rebuilt      4 of 4 items passed
  PASS  faults       4 of 4 items passed
  PASS  record       21 of 21 items passed
  SIGNOFF PASS kalemie_sce: 31 passed; not applicable: frozen, antenna, levels

Then ``signoff run signoff/kalemie_sce.toml --release`` on the same build
applied the release bars, with nothing open. It took 10.5 minutes::

  SIGNOFF PASS kalemie_sce: 31 passed; not applicable: frozen, antenna, levels

The sign-off command refuses ``--record`` together with ``--release``, so a
third whole run on the same build wrote ``runs/signoff.csv`` with
``--record``. It gave the figures of s07 to the last digit, and the file is
unchanged. The clean build gave the final DEF and the committed LEF and
timing models of s07 byte for byte.

==================================  ===================  ===================
Figure                              s07                  s08
==================================  ===================  ===================
Final DEF, SHA-256 first 12 digits  508a516476b4         508a516476b4
Setup slack at SS                   +31.7 ps             +31.7 ps
Hold slack, worst mode and corner   +8.3 ps              +8.3 ps
Power at peak, TT                   38.51 mW             38.51 mW
IR drop at peak, VDD / VSS          1.22 / 1.10%         1.22 / 1.10%
Mutants caught, all / control       30 of 30 / 19 of 20  30 of 30 / 19 of 20
Coverage, lines / branches          99.7 / 99.5%         99.7 / 99.5%
==================================  ===================  ===================

The project's checks, run by ``make signoff`` on the same build:

============================  ==========================================================
Check of the project          Result
============================  ==========================================================
scan shift, hand-off netlist  8 chains of 1,147 to 1,148 flops, 18,368 shifts, every bit
                              and flop as expected
four-state reset              control outputs known for 1,000 core cycles after both
                              resets
SLVT share                    1,624 of 39,881 logic cells (4.1%, limit 32%)
IR map at 1.25 times peak     VDD 10.7 mV (1.53%), VSS 9.6 mV (1.37%), limit 21.0 mV
clock trees                   skew at most 22.6 ps (limit 30), slew at most 46.0 ps
                              (limit 70)
floorplan and scan targets    met
free M7 tracks                final DEF and LEF abstract free
hand-off views                every view read back, timing models within 2 ps of the
                              block with the top's lines
============================  ==========================================================

The worst paths are those of s07, since the layout is the same. What was
not checked is as in s07: the DRC deck samples the die, the IR and power
figures rest on the specification's macro power and typical-only macro
views, and the scan shift check runs without delays.
