=============================================
g03: whole sign-off of the 1.2 GHz grade
=============================================

On the layout of run g02 (commit 37973fe, with the grade's views committed)
the whole sign-off of ``signoff/kalemie_sce_1200.toml`` ran with
``--record``, which wrote the grade's 19 figures to ``runs/signoff.csv``
beside those of release 1.1. It passed in 14.5 minutes::

  PASS  frozen       4 of 4 items passed, 196 s
  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  faults       1 of 1 items passed, 185 s
  PASS  power        4 of 4 items passed, 581 s
  PASS  ir           2 of 2 items passed, 681 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS kalemie_sce_1200: 31 passed; not applicable: antenna, levels, record

The bench ran every run of release 1.1 at 0.8333 ns and met the same goals
(100.6 Gb/s, 250 candidates per kcycle, no back-pressure, 17 cycles of
latency), with coverage of 99.7% of lines and 99.5% of branches, 30 of 30
mutants caught and 19 of 20 control mutants, as at 1.125 GHz. The planted
fault moved ``res_valid`` one M4 track south, and the frozen check caught
it. Setup and hold are those of run g02 (+33.3 and +9.6 ps). Power at the
peak workload is 39.64 mW at TT, against 38.51 mW for release 1.1.

The static drop on VDD rose more than the power, from 1.22% to 1.58% (11.0
mV), while the average drop rose by 5% (2.17 to 2.27 mV). The worst point
moved from the north-west pin channel to ``clkbuf_leaf_22_clk`` at (9.9,
28.4) um, a clock leaf buffer in the pin channel at the west end of the
south strip, between the VDD bump at the die's corner, of which the die
holds only a quarter, and the next one at (50, 50) um. It is one cell's
drop in a narrow channel and stays within the bar::

  drop/VDD  1.5754 % (at most 2.4), 11 mV at clkbuf_leaf_22_clk (9.936, 28.35)
  drop/VSS  1.1337 % (at most 2.4), 7.94 mV at clkbuf_macro_2 (17.01, 181.44)

The IR map at 1.25 times the grade's peak power, drawn by the project's
check, is ``g03_ir_map.png``. The project's checks, ``make GRADE=1200
checks`` on the same build, all passed:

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
floorplan and scan targets    met, on the placed and on the finished layout
reserved M7 tracks            free, in the final DEF and the LEF abstract
spare cells                   78 groups and 16 revision ties of the other value, 1.50%
                              of the other cells' area, every cell within 17.3 um of a
                              group
============================  ==========================================================

The first build of the grade's hand-off views failed its own read-back.
The layout tool's flat constraints of ``func`` counted the port delays from
``u_packet_table.g_entry[43].length[0]``, where OpenSTA, reading the same
netlist and SPEF views with the block's constraints, picks
``g_entry[51].length[1]``, and the view read 3.5 ps of setup better than the
block, against the 2 ps that the check allows::

  FAIL: sdc view: build/grade_1200/views/kalemie_sce.func.sdc gives 0 unconstrained endpoints and slacks 49.72433595869276 and 27.7730756170303 ps, the block's constraints 0, 46.17939382689975 and 27.7730756170303 ps

OpenSTA now writes the views of both modes, as it already wrote ``shift``,
and the read-back passed for both grades (worst setup 46.2 ps in ``func``
for the grade, as the block's constraints give). The committed LEF and
timing models of release 1.1 rebuilt byte for byte after the change. The
grade's timing models, with the lines that the top adds, read no port more
than 2 ps better than the flat block at SS, TT and FF, and its IR map view
(1.25 times its own peak) passed its reader.

The clock skew of 28.2 ps is the closest to its bar. It is set at SS by
the SRAMs, whose clock pins arrive at 247.0 to 258.0 ps against 229.7 to
254.3 ps for the registers, and it was 22.6 ps on release 1.1. We left it,
because it passes and every change to the tree would move the whole layout
again. The equivalence check proved the synthesized and the placed netlists
of the grade equal to the RTL of release 1.1 (``make GRADE=1200 equiv
equiv-layout``).
