==========================================
p03: second attempt, a tree sized by load
==========================================

In release 1.1 the clock tree is built from ``BUFx12_ASAP7_75t_SL`` alone,
with the leaves aimed at 37.5 ps. The leaves drive about 13 registers each,
the buffers' internal power is 40% of the tree's, and with the gates of
run p02 every branch to a gate also got a ``BUFx12``. For release 1.2 the
flow settings give the tree builder ``BUFx4f``, ``BUFx6f``, ``BUFx8`` and
``BUFx12`` (all SLVT) and let it size each buffer by its load, with the
leaves aimed at 45 ps. The own bound on clock slew is 70 ps at SS, so
25 ps stay for routing and the levels above the leaves. Releases 1.0 and
1.1 and the 1.2 GHz grade keep their settings, and their final DEFs were
rebuilt byte for byte after the change (508a516476b4, e14393e9549d and
d94c3f636c85).

We measured the change alone, on release 1.1's netlist from the placement
of layout a0 (layout c0), and with the gates, on the placement of layout
a1 (layout a2). Again each was routed with its tree stage and measured
after the tree and routed. Each estimate uses the activity of that
layout's own tree netlist. The one for a2 is ``make stage-power`` on the
release 1.2 build, which rebuilt a2 from scratch with the same final DEF.

=================================  ============  ============  ============  ============
Figure                             a0            c0, sizing    a1, gates     a2, gates
                                                 alone                       and sizing
=================================  ============  ============  ============  ============
power_mw after the tree, estimate  37.93         37.90         33.88         33.05
power_mw, routed                   38.227        38.299        34.218        33.375
clock tree buffers (mW)            4.32          4.31          3.76          2.97
clock tree buffers (count)         582           759           837           969
of them BUFx4f / 6f / 8 / 12       0/0/0/582     295/50/231/   0/0/0/837     547/107/76/
                                                 183                         239
tree latency after the tree stage  229-244 ps    204-215 ps    245-259 ps    253-263 ps
tree skew after the tree stage     15.6 ps       10.6 ps       13.7 ps       9.2 ps
largest leaf slew, tree stage      40.1 ps       44.5 ps       37.5 ps       44.8 ps
setup slack at the finish stage    +21.8 ps      +39.8 ps      +20.4 ps      +52.7 ps
hold slack at the finish stage     +0.8 ps       +10.0 ps      +9.7 ps       +10.2 ps
=================================  ============  ============  ============  ============

On release 1.1's netlist the sized tree had 30% more buffers of smaller
size and drew the same, so the change alone gained nothing (+0.07 mW,
within the spread of the layouts). With the gates it gained 0.84 mW, nearly
all in the tree. The branches to the gates carry a gate's clock pin and a
short wire, and the gated subtrees hold from 4 to 171 registers, so most of
them now get ``BUFx4f`` cells. Setup slack rose too, because the smaller
tree left room that repair spent on the data paths.

Layout a2 meets the target of 36.75 mW with 3.4 mW to spare, so the
release went on with both changes, and a third attempt was not needed.
Its DEF (5ca6c6147b1e) is the first that run p04 took to sign-off. The
fixes that sign-off asked for there moved the final figure to 33.516 mW.
