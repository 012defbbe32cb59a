==================================================
m04: sign-off of stepping A1 of the 1.2 GHz grade
==================================================

Stepping A1's configuration, ``signoff/kalemie_sce_1200_a1.toml``, holds
the grade's locked limits, the frozen check of ``base_layers``,
``clock_tree``, ``ports``, ``pins``, ``pin_order`` and ``outline`` against
stepping A0's final DEF (d94c3f636c85), the resynthesized patched RTL for
``equiv``, the patched RTL for ``rtl`` and the bench, the rebuilt LEF and
timing models of ``views/grade_1200_a1/``, and three planted faults. The
layout is that of run m02 (DEF eac9a505da73), on commit ab8d659.

The first whole run passed every check but the record, since
``runs/signoff.csv`` had no rows for the new configuration yet::

  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for kalemie_sce_1200_a1: run once with --record, and commit it
  SIGNOFF FAIL kalemie_sce_1200_a1 (not signed off): 31 passed; failed: record; not applicable: antenna, levels

The second run, with ``--record``, wrote its 19 figures and passed in 19.4
minutes::

  PASS  frozen       6 of 6 items passed, 202 s
  PASS  equiv        6 of 6 items passed, 291 s
  PASS  rtl          7 of 7 items passed, 616 s
  PASS  faults       3 of 3 items passed, 428 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS kalemie_sce_1200_a1: 31 passed; not applicable: antenna, levels, record

The frozen check found no change in any of its six items, and gave these
figures: cells added 0, removed 0, resized 0 and moved 0, nets rerouted 5.
The bench ran every run at 0.8333 ns with A0's results (100.6 Gb/s, 250
candidates per kcycle, no back-pressure, 17 cycles of latency), with
99.7% of lines and 99.5% of branches covered and 100% of mutants and 95%
of control mutants caught, as on A0.

=====================================  ==============================================
Planted fault                          Caught by
=====================================  ==============================================
``spare_moved_one_site``               ``frozen``: the used NOR2 one site east
``grade_field_on_next_address``        ``bench``: ``rules`` and ``resets`` read
                                       0x0000_0101 at ``REVISION``
``grade_field_on_write``               ``rtl``: the layout acknowledges a write to
                                       ``REVISION`` with zero, this RTL with the field
=====================================  ==============================================

Outside sign-off, the second fault's first error was checked in the
simulator: ``REVISION of the 1.2 GHz grade, stepping A1 (0x002) reads
0x00000101, expected 0x00010101`` in ``rules``. With the third fault all
eleven bench runs pass, which is the gap of design review row D18. The
project's checks, ``make GRADE=1200 STEPPING=A1 checks`` on the same build,
all passed with A0's figures:

============================  ==========================================================
Check of the project          Result
============================  ==========================================================
scan shift, hand-off netlist  8 chains of 1,147 to 1,148 flops, 18,368 shifts, every bit
                              and flop as expected
four-state reset              control outputs known for 1,000 core cycles after both
                              resets
SLVT share                    2,316 of 41,234 logic cells (5.6%, limit 32%)
IR map at 1.25 times peak     VDD 13.8 mV (1.97%), VSS 9.9 mV (1.42%), limit 21.0 mV (3%)
clock trees                   skew at most 28.2 ps (limit 30), slew at most 51.1 ps at
                              SS (limit 70)
floorplan and scan targets    met, on the placed layout of A0 and on A1's final layout
reserved M7 tracks            free, in the final DEF and the LEF abstract
============================  ==========================================================

Run m05 compares the figures with those of stepping A0.
