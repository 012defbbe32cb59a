==========================================================
p02: first attempt, clock gates on rarely loaded registers
==========================================================

Run p01 showed that the logic's power is mostly clock, and that 2,898
registers which take every edge load in a few cycles out of a hundred.
Release 1.2's patch (``eco/release_1_2.patch``, on top of release 1.1's
sources) gives each group a clock gate per entry or per word through the
``clock_gate`` wrapper, with the enable that the register's load had in
release 1.1: the five flop FIFOs (per entry), the nine event counters
(core reset or the event), the eight bank read registers, the nine gather
words and the four comparator slots. It also sets ``REVISION`` to
0x0000_0102. Synthesis then drops the enable multiplexers, so the netlist
shrank from 34,620 to 30,445 cells.

To measure the gates alone we first laid out release 1.1's own sources
afresh with the new flow's frame (``RELEASE=1.2`` with a patch that changed
only ``REVISION``, layout a0). That is the same netlist as release 1.1, with
its spares placed with the rest of the cells rather than by ECO. Then the
gated sources were laid out with the same scripts (a1). Both layouts were
routed in the same run as their clock tree stage, because routing takes
under two minutes here. Their estimates after the clock tree
(``make stage-power``: the workload's activity on the tree stage's
netlist, wires estimated from placement, typical corner) were made
afterwards from the same databases, and the routed figures below are
sign-off's ``power`` check on each final DEF.

All eleven bench runs passed on the gated RTL, and both planted gate
faults (``tests/cases/fifo_gate_on_read_index.patch`` and
``counter_gate_shut_in_reset.patch``) fail the bench.

==================================  ============  ============  ============
Figure                              Release 1.1   a0            a1, gates
                                    (e03)         (1.1 afresh)
==================================  ============  ============  ============
power_mw after the tree, estimate   n/a           37.93         33.88
power_mw, routed                    38.507        38.227        34.218
logic's share, routed               17.60         17.33         13.28
clock tree buffers (p01's split)    4.51          4.32          3.76
register clock pins                 7.68          7.67          4.20
register data and internal          0.68          0.70          1.14
combinational logic                 3.51          3.51          3.17
clock gates                         160           160           210
clock tree buffers (count)          614           582           837
setup slack at the finish stage     n/a           +21.8 ps      +20.4 ps
hold slack at the finish stage      n/a           +0.8 ps       +9.7 ps
cells in the final netlist          40,870        40,800        36,960
==================================  ============  ============  ============

The gates took 3.47 mW off the register clock pins and 0.34 mW off the
logic, since each gated register lost its enable multiplexer. The
register data part rose by 0.44 mW, because a gated register's clock pin
now switches only in the cycles in which it loads, and the clock part
that p01 subtracts is that of a register clocked every cycle. The estimate
after the tree was 0.30 and 0.34 mW below the routed figures, about the
power of the wires that routing adds. The fresh layout alone saved 0.28 mW against
release 1.1, mostly in the tree.

With the gates the tree builder put a ``BUFx12`` on every branch to a
gate, and the tree grew from 582 to 837 buffers. Its power fell less than
the registers', and the tree was now the largest part after the
registers. Run p03 takes that on.
