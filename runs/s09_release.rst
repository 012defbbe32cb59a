==========================================
s09: release 1.1 from a clean checkout
==========================================

A fresh clone of commit 8323577, the release commit, with an empty build
folder, ran ``make signoff``: every testbench run on the sources of release
1.1, synthesis and the flow of release 1.0 to its finished layout, the ECO
of release 1.1 on it, the resynthesis of release 1.1, every hand-off view
with its read-back, the IR map from a power and IR run, the whole sign-off
and the project's checks. It took 34 minutes::

  PASS  frozen       7 of 7 items passed
  PASS  rebuilt      4 of 4 items passed
  PASS  faults       5 of 5 items passed
  PASS  record       21 of 21 items passed
  SIGNOFF PASS kalemie_sce: 32 passed; not applicable: antenna, levels

Then ``signoff run signoff/kalemie_sce.toml --release`` on the same build
applied the release bars, with nothing open. It took 13 minutes::

  PASS  frozen       7 of 7 items passed
  PASS  faults       5 of 5 items passed
  SIGNOFF PASS kalemie_sce: 32 passed; not applicable: antenna, levels

The clean build gave the final DEF of release 1.0 with the SHA-256 prefix
508a516476b4, the start of the ECO, and the final DEF of release 1.1 of run
e03 (e14393e9549d) byte for byte, and with it the committed LEF and timing
models. The frozen check gave the figures of e03: 895 cells added, none
removed, resized or moved, 199 nets rerouted.

==================================  ===================  ===================
Figure                              e03                  s09
==================================  ===================  ===================
Final DEF, SHA-256 first 12 digits  e14393e9549d         e14393e9549d
Setup slack at SS                   +31.6 ps             +31.6 ps
Hold slack, worst mode and corner   +8.0 ps              +8.0 ps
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
                              and flop as expected, the 78 spare flops apart
four-state reset              control outputs known for 1,000 core cycles after both
                              resets
SLVT share                    1,624 of 40,870 logic cells (4.0%, limit 32%)
IR map at 1.25 times peak     VDD 10.7 mV (1.53%), VSS 9.6 mV (1.37%), limit 21.0 mV
clock trees                   skew at most 22.6 ps (limit 30), slew at most 46.0 ps
                              (limit 70)
floorplan and scan targets    met on the placed layout of release 1.0 and on the
                              finished layout of release 1.1
free M7 tracks                final DEF and LEF abstract free
hand-off views                every view read back, timing models within 2 ps of the
                              block with the top's lines
============================  ==========================================================

The 16 revision ties of the other value stand 0.16 to 0.83 um from the
tie cell of their bit. What was not checked is as in e03: the 52
neighbouring nets that the router moved, no metal-only change tried, the
spares' outputs unexercised, and the DRC deck sampling the die. The IR and
power figures rest on the specification's macro power and typical-only
macro views.
