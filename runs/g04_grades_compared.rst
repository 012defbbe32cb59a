=============================================
g04: the two grades side by side
=============================================

Both columns come from whole sign-off runs of the same RTL (release 1.1):
the 1.125 GHz block from the clean build of run s10, the 1.2 GHz grade
from run g03, whose layout the clean build reproduced (see s10). Power is
sign-off's, at TT on the saturated phase of each grade's own workload run,
and the macros count at the specification's figures, so they add the same
20.9 mW to both. Clock figures are the project's clock check at SS (mean,
spread and worst slew over every tree pin), with sign-off's mean arrival
and skew beside them.

=====================================  ==========================  ==========================
Figure                                 Release 1.1, 888.9 ps       1.2 GHz grade, 833.3 ps
=====================================  ==========================  ==========================
setup slack, worst                     +31.6 ps, ``res_ready`` to  +33.3 ps, ``scan_in[4]`` to
                                       ``u_result.taken[4]``       ``u_mbist.state[2]``
                                       (func, SS)                  (func, SS, bounded at one
                                                                   period)
setup slack, worst clocked path        as above                    +39.6 ps, ``cand_valid`` to
                                                                   ``u_cand_queue``
                                                                   ``.entry_data[22]``
hold slack, worst                      +8.0 ps, ``scan_in[6]`` to  +9.6 ps,
                                       ``u_comparator``            ``u_packet_table``
                                       ``.u_content_fifo``         ``.g_entry[22].start[13]`` to
                                       (shift, FF)                 ``g_entry[27]`` (FF)
power at peak, total                   38.51 mW                    39.64 mW
internal                               11.46 mW                    12.14 mW
switching                              6.49 mW                     6.94 mW
leakage                                0.052 mW                    0.061 mW
clock network                          4.58 mW                     4.69 mW
SLVT share of logic cells              4.0% (1,624)                5.6% (2,316)
LVT share of logic cells               4.7% (1,912)                5.5% (2,260)
synthesized cells                      34,675                      34,730
placed logic cells, spares included    40,870                      41,234
cell area, taps and fill apart         6,629.7 um²                 6,677.8 um²
IR drop at peak, VDD / VSS             1.22 / 1.10%                1.58 / 1.13%
IR map at 1.25 times peak, VDD / VSS   1.53 / 1.37%                1.97 / 1.42%
``clk`` insertion at SS, registers     208.0 to 227.2 ps, mean     229.7 to 254.3 ps, mean
                                       216.5 ps                    240.4 ps
``clk`` insertion at SS, SRAMs         222.1 to 230.6 ps           247.0 to 258.0 ps
clock skew, own check / sign-off       22.6 / 19.1 ps              28.2 / 22.4 ps
worst clock slew at SS, own check      46.0 ps                     51.1 ps
wire length, signals                   294,657 um                  293,418 um
vias                                   415,978                     414,225
=====================================  ==========================  ==========================

The grade's power rises by 2.9%, all of it in the logic. Internal and
switching power together rise by 6.3%, a little less than the ratio of the
clocks (6.7%). Leakage rises by 17% with the extra SLVT and LVT cells, but
it stays near 0.15% of the total at TT. The SRAMs are a fixed 20.9 mW in
both, so the grade's peak power is far less sensitive to the clock than its
logic is.

The grade's netlist has 55 more cells than release 1.1's at synthesis and
364 more once placed and repaired, with 692 more SLVT cells. Its wire
length is within 0.5% of release 1.1's.

The grade's clock tree is about 24 ps deeper at SS than release 1.1's, with
the same buffer, target slew and skew aim. Its spread across the registers
grew from 19.2 to 24.6 ps, and the SRAMs arrive up to 3.7 ps after the last
register, so the skew of 28.2 ps is the grade's closest figure to its bar
(30 ps). The VDD drop rose by 0.36 points at one clock leaf buffer in the
pin channel at the west end of the south strip (run g03), while the average
drop rose with the power, by 5%.
