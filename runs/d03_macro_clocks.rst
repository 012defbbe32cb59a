=========================================
d03: the macros' clock pins in the tree
=========================================

Release 1.2's clock skew of 29.4 ps at SS was 0.6 ps inside its bound
(run p04). Its registers spread over 20.5 ps (211.5 to 232.0 ps), and the
macros arrived at 231.0 to 241.0 ps, up to 9 ps after the latest register
and 20 ps after the registers' mean. Every build since release 1.0 takes
the macro clock pins off the clock nets before the tree is built, and then
hangs each macro on a ``BUFx12`` of its own at its clock pin, fed from the
net of the leaf buffer nearest to the pin (run r02).

Cause
=====

A macro's clock pin is at the outer end of its pin edge, at the die's
edge, about 40 um up the pin channel from the band. Release 1.2's
extracted clock path to ``u_rule_content[0]`` shows what that costs::

     7   19.1   56.8   40.0  191.5 ^ clkbuf_5_15__f_clk/Y (BUFx4f_ASAP7_75t_SL)
     1   25.2   33.8   47.1  238.7 ^ clkbuf_macro_9/Y (BUFx12_ASAP7_75t_SL)
                25.7    2.3  241.0 ^ u_rule_content[0].u_wrap.u_macro/clk (fakeram7_256x34)

The feed's ``BUFx4f`` drives its leaves and, in parallel, 40 um of wire up
the channel to the macro's buffer. That buffer gets a 57 ps edge and takes
47 ps to drive the macro's pin, where a leaf takes 29 to 40 ps. The macro
therefore arrives one slow stage after the flops beside the feed.

Trials
======

All trials ran the tree stage with release 2.0's settings on release
1.2's placement and read the arrivals on the tree stage's wire estimates,
against the registers' mean arrival of the same trial. The first three
hang the macros after the tree is built, and their registers' mean was
231.1 ps. The second row's figures were read as each macro was chosen,
the others once all hung on the tree.

==========================================================  =======================
How the macros hang on the tree                             Arrival against the
                                                            registers' mean
==========================================================  =======================
as in release 1.2, with a choice of buffer size and of the  -11.8 to +34.8 ps
leaf's feed or the net above it, within 90% of the slew
limit
the same with a ``BUFx12`` at the channel's band end        -4.8 to +14.2 ps
driving the wire up to the macro's buffer as a further
choice
the same, each macro chosen again after all hang on the     -19.9 to +21.8 ps
tree (two rounds)
left on the clock nets, for the tree builder to balance     +0.9 to +8.5 ps
==========================================================  =======================

A single buffer at the channel's band end drove the 40 um wire and the
macro's pin at 81 to 107 ps, over the limit, so a stage at each end was
needed. The hand-made choices interfere, because the macros of one strip
hang on the few nets that reach the strips, and each choice changes the
load of the others' feeds. The tree builder takes the macro pins as sinks
with their wires and balances them with the registers, so we leave the
pins on the clock nets in release 2.0. The earlier builds keep their
trees, and their final DEFs are unchanged.

Result
======

``make RELEASE=2.0 check-clocks`` on the finished layouts of runs d02 and
d05, which keeps the macros on the tree in the same way:

=============================  ====================  ====================  ====================
Figure at SS, func             Release 1.2 (p04)     Release 2.0, d02      Release 2.0, d05
=============================  ====================  ====================  ====================
registers, earliest to latest  211.5 to 232.0 ps     219.1 to 235.0 ps     219.2 to 232.9 ps
macros, earliest to latest     231.0 to 241.0 ps     228.1 to 232.0 ps     222.6 to 230.1 ps
macros after latest register   +9.0 ps               -3.0 ps               -2.8 ps
clock skew, worst corner       29.4 ps               15.9 ps (FF)          14.1 ps (FF)
margin to the 30 ps bound      0.6 ps                14.1 ps               15.9 ps
largest clock slew             66.4 ps               48.4 ps               49.8 ps
=============================  ====================  ====================  ====================

On d02 a macro arrived 1.8 ps after the latest register at FF and 0.2 ps
after it at TT, so there the macros set the skew (15.9 ps against the
registers' own 14.0 ps at FF). On d05 every macro lies inside the
registers' spread at SS, TT and FF, and the skew of 13.7, 13.1 and 14.1 ps
is the registers' own. The largest slew, 49.8 ps, is on ``reg_clk``.

The tree is no larger for the macros. On d05's placement it has 1,053
buffers and 23,826 um of wire with the macros on it, and 1,072 buffers and
23,637 um, with 14 more for the macros, when they hang on it afterwards as
in release 1.2. Release 1.2's tree has 983 buffers and 22,056 um. The
1,394 buffers of run d02's tree came with its placement.
