==============================================
r04: clock tree figures and a transition limit
==============================================

Until this run nothing measured the clock trees themselves. The clock tree
stage printed a skew report, and sign-off judged slew only at register clock
pins at TT. We now measure each tree on the finished layout with its SPEF,
one corner a session (SS, TT, FF) in ``func`` and ``shift``, and hold it to
the specification's skew bound of 30 ps and to a clock transition limit of
70 ps set in the constraints (``make check-clocks``). Both numbers are
derived in the specification, section "Clocks, resets and modes".

The first measurement, on the s05 layout, failed on skew::

  FAIL: clock tree: ss func clk skew 77.6 ps, limit 30 ps
  FAIL: clock tree: tt func clk skew 61.2 ps, limit 30 ps
  FAIL: clock tree: ff func clk skew 52.0 ps, limit 30 ps

The registers alone spread over 18.8 ps at SS. The rest was payload bank 6,
clocked at 147.5 ps against 202.7 to 221.5 ps for the registers. Its buffer
hung on ``clknet_3_1__f_clk``, about 110 ps into the tree, which feeds the
buffers ahead of the clock gates. The search for leaf buffers took a gate's
``CLK`` pin, which has the CLOCK type, for a register, so the bank was
clocked 65 ps ahead of the mean of the flops. Only nets that drive flops
now make a leaf (commit 66bb178). The worst slew on that
layout was 60.3 ps at SS, at ``clkbuf_7_74__f_clk/A``.

With a draft limit of 75 ps in the constraints, a trial of the clock tree
stage showed that the tree builder takes the limit as its aim at the leaves
(57.8 ps), and the leaves came out at 56.5 ps at SS. The stage now passes
the default target slew of 37.5 ps as ``-max_slew`` (commit 7fb4a32, with the
limit of 70 ps). The layout tool's lines for this are kept in
``tools/logs/r04_clock_tree.txt``. We also tried placing each
SRAM's buffer beside its leaf instead of at the SRAM. That put the SRAM's
25 fF clock pin at the end of up to 61 um of wire, and the pin slew reached
114 ps on the estimates, so the buffer stays at the SRAM.

The constraints change reran synthesis (34,617 cells, 34,603 before) and the
whole layout. On estimated wires the tree builder gave ``clk`` a latency of
213.9 to 226.2 ps and 12.3 ps of skew. The stage reports, after repair,
with the worst clock slew at SS against the limit:

==============  ==========  =========  ==================================
Stage           Setup (ps)  Hold (ps)  Worst clock slew
==============  ==========  =========  ==================================
clock tree      +22.9       +8.0       50.1 ps at ``clkbuf_macro_7/A``
global route    +25.8       +10.4      57.6 ps at ``clkbuf_macro_7/A``
finished        +29.3       +7.3       46.0 ps at ``clkbuf_macro_7/A``
==============  ==========  =========  ==================================

The detailed router left no violation, and the final global route had no
overflow. The own check then passed::

  PASS: clock tree: 6 corners and modes, skew at most 22.6 ps (limit 30), slew at most 46.0 ps (limit 70)

The sign-off run ``--only slack,clocks,electrical,sdc,constrained,
exceptions,parasitics,corners`` passed all eight checks, with the new limit
in the effective constraints (``set_max_transition -clock_path 0.070000``)
and no pin over at any corner. The worst setup path is now the input
``res_ready`` into ``u_result.taken[4]``, and the worst hold the scan input
``scan_in[6]`` at FF in ``shift``. The per-corner insertion delays are in
the integration notes, section "Clocks and resets".

========================================  ==================  ==================
Figure                                    s04 / s05 layout    r04
========================================  ==================  ==================
Setup slack at SS (sign-off)              +41.6 ps            +31.7 ps
Hold slack, worst mode and corner         +9.9 ps             +8.3 ps
Clock skew (sign-off)                     19.4 ps             19.1 ps
Clock slew at register pins, TT           30.9 ps             27.3 ps
Clock latency at SS (sign-off)            205 ps              209.5 ps
Skew, own check, SS / TT / FF             77.6 / 61.2 / 52.0  22.6 / 19.3 / 20.6
Worst tree slew, SS / TT / FF             60.3 / 49.8 / 46.6  46.0 / 39.1 / 36.8
``clk`` buffers, tree and SRAM            541 and 14          577 and 14
``reg_clk`` buffers                       13                  23
Standard-cell area                        6,521 um2           6,529 um2
========================================  ==================  ==================

Each failure below was seen once, with the same script and recipe on a
doctored input in a scratch folder. The doctored inputs are not kept.

==================================================  =========================================================
Doctored input                                      Outcome
==================================================  =========================================================
s05 layout (payload bank 6 behind the gate feed)    FAIL, skew 77.6 ps at SS
constraints with a limit of 40 ps                   FAIL, 32 ``clk`` and 2 ``reg_clk`` pins over at SS
skew bound of 20 ps (``CLOCK_SKEW_LIMIT=20``)       FAIL, 22.6 ps at SS and 20.6 ps at FF
leaf ``clkbuf_leaf_100_clk`` swapped for BUFx2      FAIL, 49 pins over (223 ps at SS), skew 92.8 ps
constraints without a clock transition limit        the layout session stops, make fails
one report removed, one report cut short            FAIL, no report / line not understood
==================================================  =========================================================

Equivalence of the new synthesized and placed netlists with the RTL passed,
and so did the scan shift, SLVT (4.1%), floorplan and free M7 track checks.
The whole sign-off has not been run on this layout: IR drop, power, DRC,
LVS, antennas, the testbench checks and the record check are unchecked
here, and ``check-ir`` needs the voltages of such a run. Setup at SS lost
10 ps against s04 on a port path, and hold 1.6 ps. Both are still met.
