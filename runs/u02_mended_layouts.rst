=========================================
u02: the layouts with the reg_ack mend
=========================================

Every shipped build was laid out again with the mend of run u01: release
1.1 by its ECO on release 1.0's routed layout, stepping A1 by its metal-only
change on stepping A0's, and the others afresh from their own sources. The
layout stages repeat exactly at four threads, and release 1.0, whose RTL and
scripts did not change, came out byte for byte as before (508a516476b4).

Outlines
========

Laid out afresh, release 3.0's netlist sized its core to 612 rows of 1,882
sites (105.948 x 169.560 um) and release 3.1's to 659 rows of 2,029
(113.886 x 182.250 um), one row and a site or two away from the outlines
that the integration notes give the chip. Synthesis of the mended RTL moved
the cell area by +11.8 um² in release 3.0 and by -27.4 um² in release 3.1,
far more than the one AND2 of the mend, and the sizing rule rounds that to
whole rows and sites. A fix must fit the slot that the chip has already
floorplanned, so each compact release now keeps the core of its first
layout (``compact_core_2_0``, ``_3_0`` and ``_3_1`` in the settings), and
the floorplan check holds the die to it and the start to at most the
target, as for the frozen outline. Given release 3.0's placed DEF as
release 3.1's, the check fails on ``the placed die is the floorplan's`` and
``die is the outline of release 3.1, 113.994 x 182.520 um``.

==========  ==========================  ===================  ===========
Release     Netlist sizes the core to   Kept core            Start
==========  ==========================  ===================  ===========
2.0         607 rows of 1,868 sites     607 rows of 1,868    60.09%
3.0         612 rows of 1,882 sites     611 rows of 1,881    60.13%
3.1         659 rows of 2,029 sites     660 rows of 2,031    59.87%
==========  ==========================  ===================  ===========

Layouts
=======

Slacks from each layout's last stage, at SS for setup and the worst corner
for hold. Every detailed route ended with 0 violations and 0 antenna
violations.

===========  ============  ======================  ======  =====  =========================
Build        Final DEF     Die (um)                Setup   Hold   Note
===========  ============  ======================  ======  =====  =========================
1.0          508a516476b4  114.858 x 183.870       +29.3   +7.3   as before, byte for byte
1.1          e6627ae47a2f  114.858 x 183.870       +29.3   +7.4   ECO: 38 patch cells (the
                                                                  revision's 37 and the
                                                                  AND2), 78 spare groups
A0           ad88d812f1f6  114.858 x 183.870       +25.2   +7.7
A1           9d538e1efcf2  114.858 x 183.870       +25.2   +7.7   5 nets touched, 6 pins
                                                                  moved, no cell changed
1.2          3292ae7cd610  114.858 x 183.870       +33.3   +8.5   tree stage's feed limit,
                                                                  below
2.0          3137deff4f84  105.192 x 168.210       +36.5   +9.4
3.0          017cc63e1a90  105.894 x 169.290       +33.9   +9.0
3.1          f6affec5b971  113.994 x 182.520       +23.0   +9.0
===========  ============  ======================  ======  =====  =========================

Release 1.2's clock tree
========================

The first mended layout of release 1.2 (DEF 7daae944f443) passed the
sign-off command but failed the project's clock tree check: at SS the core
clock's skew was 37.5 ps (limit 30) and 13 pins of the tree were over the
70 ps slew limit, the worst the inputs of the macro clock buffers
``clkbuf_macro_10``, ``_9`` and ``_1`` at 81.4, 81.2 and 81.1 ps. Release
1.2 hangs each macro on a buffer of its own fed from the feed net of the
leaf buffer nearest to its clock pin. In the new placement the nearest
leaves of all seven macros of the north strip hung on one feed net,
``clknet_6_3__f_clk``, which then carried 12 loads across 89 um of the
north edge, so the macros were clocked up to 12.6 ps after the latest
register.

The tree stage now gives a feed net at most two macro buffers in release
1.2, and a macro whose nearest leaf's feed is full takes the nearest leaf
with room. The first try of that rule changed nothing, because
``flow/corners.tcl`` used ``release`` as the name of its loop over the
library versions and so overwrote the release in every stage that sources
it. The loop's variable is now ``version``. The rule then spread the north
strip's seven macro buffers over four feed nets (DEF 3292ae7cd610):

==========================  ================  ================
Release 1.2, at SS          7daae944f443      3292ae7cd610
==========================  ================  ================
clock skew (project check)  37.5 ps           27.4 ps
clock slew, worst pin       81.4 ps           66.8 ps
setup slack, finish stage   +39.0 ps          +33.3 ps
hold slack, finish stage    +9.6 ps           +8.5 ps
==========================  ================  ================

The other builds keep the nearest leaf: release 1.0's layout is frozen,
releases 2.0 to 3.1 leave the macros on the tree, and the grade and
release 1.1 meet both limits with it.

Stepping A1's change list names cells and nets of A0's netlist, which the
new synthesis numbers afresh. In the new A0, ``reg_rdata[16]`` takes its
next state from the AO32 ``_38004_``, whose first input ``_11416_`` is the
bit's read data (an AO221 of the crossing data, ``SCRATCH`` and the ``ID``
decode), and ``_11330_`` is the AND4 that decodes a local read of 0x002
without a write and selects the revision ties of bits 0 to 15. The list
ORs ``_11330_`` into ``_11416_`` with the NOR2 and inverter of spare group
10, the nearest to the AO32 (3.6 um, cell origins). The next groups are 16
(12.3 um) and 9 (14.1 um).

Views
=====

The views were written with each build's own queue macro (run u01). Release
3.0 on the larger outline above read ``res_valid`` 2.2 ps early in its slow
model. On its kept outline it reads ``s_axis_tready`` 2.4 ps and
``res_valid`` 1.1 ps early, both on arcs that leave the core reset
synchronizer through its inverter tree, and with the 1% late derate that
the top's constraints now give release 3.0's outputs the check passes at
SS, TT and FF. Release 1.2's model, which takes the same derate, reads at
most 1.2 ps early (``cand_ready``).
