===================================================
s10: both grades from a clean checkout of 7616deb
===================================================

A fresh clone of commit 7616deb, with an empty build folder, ran ``make
signoff``. For release 1.1 that is every testbench run, synthesis and the
flow of release 1.0, the ECO of release 1.1, the resynthesis of release
1.1, every hand-off view with its read-back, the IR map, the whole sign-off
and the project's checks. Then the same for the 1.2 GHz grade: its bench
runs at 0.8333 ns, its synthesis and whole layout, its views, IR map, whole
sign-off and checks. Both passed, in 58 minutes in all::

  SIGNOFF PASS kalemie_sce: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS kalemie_sce_1200: 32 passed; not applicable: antenna, levels

Then ``signoff run ... --release`` on the same build applied the release
bars to each configuration, with nothing open, in 11 minutes each::

  SIGNOFF PASS kalemie_sce: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS kalemie_sce_1200: 32 passed; not applicable: antenna, levels

The clean build reproduced every final DEF byte for byte: release 1.0
(SHA-256 prefix 508a516476b4), release 1.1 (e14393e9549d) and the grade
(d94c3f636c85, the layout of runs g02 and g03), and with them the committed
LEF abstracts and timing models of both grades. The figures of both
configurations lay within 2% of ``runs/signoff.csv``.

Release 1.1 took 30 minutes of it and the grade 28. The frozen checks gave
the figures of earlier runs: for release 1.1 those of e03 and s09 (895
cells added, none removed, resized or moved, 199 nets rerouted), and for
the grade no change to ports, pin shapes, pin order or outline against the
final layout of release 1.1. Its planted pin move was caught by
``frozen:pins``.

=====================================  ==================  ==================
Figure                                 Release 1.1         1.2 GHz grade
=====================================  ==================  ==================
final DEF, SHA-256 first 12 digits     e14393e9549d        d94c3f636c85
core period                            888.9 ps            833.3 ps
setup slack at SS                      +31.6 ps            +33.3 ps
hold slack, worst mode and corner      +8.0 ps             +9.6 ps
power at peak, TT                      38.51 mW            39.64 mW
IR drop at peak, VDD / VSS             1.22 / 1.10%        1.58 / 1.13%
mutants caught, all / control          30 of 30 / 19 of    30 of 30 / 19 of
                                       20                  20
coverage, lines / branches             99.7 / 99.5%        99.7 / 99.5%
=====================================  ==================  ==================

The project's checks, run by ``make signoff`` on the same build for each
grade:

============================  =================================  =================================
Check of the project          Release 1.1                        1.2 GHz grade
============================  =================================  =================================
scan shift, hand-off netlist  8 chains, 18,368 shifts, every     8 chains, 18,368 shifts, every
                              bit and flop as expected           bit and flop as expected
four-state reset              control outputs known for 1,000    control outputs known for 1,000
                              core cycles after both resets      core cycles after both resets
SLVT share                    4.0% (limit 32%)                   5.6% (limit 32%)
IR map at 1.25 times peak     VDD 1.53%, VSS 1.37% (limit 3%)    VDD 1.97%, VSS 1.42% (limit 3%)
clock trees                   skew 22.6 ps, slew 46.0 ps         skew 28.2 ps, slew 51.1 ps
                              (limits 30, 70)                    (limits 30, 70)
floorplan, scan, M7 tracks    met, free                          met, free
hand-off views read back      every view                         every view
============================  =================================  =================================

Nothing was left unchecked by these runs beyond what the README lists: the
DRC deck still samples 46 of the die's 228 windows in each configuration,
and the IR, power and SRAM timing figures rest on typical-only macro views
and the specification's macro power.

