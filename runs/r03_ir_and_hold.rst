=========================================
r03: IR drop at the queue and port hold
=========================================

Two layout misses of s01 were closed in the flow (commits dd4cbe7 and
9e957e3).

IR drop. Only the candidate queue macro broke the limit (VDD 3.37%,
23.6 mV at its supply pins). Sign-off counted 7.2 mW for the
``fakeregfile_32x46`` at peak on 6 x 17 um, five times the power density of
a ``fakeram7_256x34``, and the macro grid's straps at 2.16 um reached it
through only a few V4 to V7 cuts and thin M7 straps. It sat in the die's lower-left corner,
where its VSS current came from bumps 45 um away. The queue now gets its own
macro grid (M5 at 1.08 um, M6 straps of its own, minimum-width M7 straps on
the free track pairs over it) and sits at the top of the south strip beside
the half VSS bump at (0, 50). The same look at the grid showed that pdngen
also made supply pins wherever an M8 or M9 strap met the die edge, which
fed the grid all along the edges (272 pin shapes a net in s01). Those pins
are removed, so only the 68 shapes a net under the bump pads feed it, as
the plan requires. Where pdngen cut core M7 straps at the queue grid's halo
inside an M8 crossing, the strap end lost the V7 end enclosure; such ends
are lengthened by one M7 width.

Port hold. The port budgets count from the register nearest the mean clock
arrival, and the flow picked that register while the constraints were read
before any wires existed. It had been an SRAM clock pin 15 ps later than
the one that sign-off picks on extracted wires, so input ports met hold in
the flow by 15 ps more than at sign-off. The constraints are now read again
on the routed wire estimates before hold repair, and the margin at global
routing went from 15 to 10 ps.

===================================  ============  ============
Figure (sign-off)                    s01           s02
===================================  ============  ============
IR drop VDD / VSS                    3.37 / 2.46%  2.03 / 1.86%
Worst hold (all modes and corners)   -0.4 ps       +10.5 ps
Worst setup at SS                    +55.9 ps      +43.8 ps
Placed cells                         40,440        39,840
===================================  ============  ============

The IR figures are estimates, because the macros have typical Liberty
views only and the drop is static.

Correction (r07). The 7.2 mW was not the queue's power by the
specification, which is 1.0 mW. Sign-off added that 1.0 mW
(``power.macro_mw``) to the power of the kit's typical view, whose two
clock pins take 1.345 pJ on every edge (6.06 mW at 1.125 GHz) and which
leaks 0.13 mW. Each 256x34 was counted the same way at about 4.7 mW
instead of 1.5 mW, so the macros drew 68.3 mW instead of 20.5 mW in every
sign-off run up to s05. The queue's own grid stays, sized for the larger
figure.
