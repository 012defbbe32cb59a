================================================
m05: steppings A0 and A1 of the grade compared
================================================

The figures come from the whole sign-off of each stepping on the same
machine: stepping A0 from ``signoff/kalemie_sce_1200.toml`` on its final
layout (DEF d94c3f636c85), stepping A1 from run m04. Both use the grade's
locked limits and the same workload.

=====================================  ==============  ==============
Figure                                 Stepping A0     Stepping A1
=====================================  ==============  ==============
``REVISION``                           0x0000_0101     0x0001_0101
setup slack, worst, func at SS         +33.3 ps        +31.2 ps
hold slack, worst, func at FF          +9.6 ps         +9.6 ps
hold slack, shift at SS                +27.8 ps        +26.1 ps
power at peak workload, TT             39.639 mW       39.639 mW
IR drop at peak, VDD / VSS             1.58 / 1.13%    1.58 / 1.13%
wire length                            293,418 um      293,434 um
vias                                   414,225         414,241
placed cells                           41,234          41,234
cell area                              6,677.8 um²     6,677.8 um²
clock port skew, ``clk`` at SS         11.08 ps        11.08 ps
=====================================  ==============  ==============

The change adds 16 um of wire and 16 vias on five nets. Power moved by
0.015 uW, because the two spares switch only on reads of the register
port. IR drop, hold at FF and the clock figures are those of A0 to the
digits that sign-off prints.

Worst setup is the same path in both, ``scan_in[4]`` to the scan input of
``u_mbist.state[2]`` under its port bound, and its data delays are equal
to 0.1 ps. Sign-off counts a port budget from the register whose clock
arrival is nearest the mean arrival. A0's reference was
``u_comparator.u_chunk_fifo.entry[0][69]``, clocked at 249.1 ps, and A1's
is ``u_packet_table.g_entry[38].tag[10]``, clocked at 251.2 ps, so the
input delay starts 2.1 ps later and the slack is 2.1 ps less. The clock
tree is unchanged (the frozen check's ``clock_tree``), but the extracted
arrivals moved by femtoseconds, as the port skew figures show (``reg_clk``
at SS 0.60539 against 0.60608 ps, ``clk`` 11.077 against 11.078 ps), most
likely through the coupling of the rerouted nets to the ``reg_clk``
leaves beside them. That was enough to tip the choice between two
registers on either side of the mean. The same choice moves the worst
hold in ``shift`` at SS by 1.6 ps onto another scan input. Neither path
is near the change.
