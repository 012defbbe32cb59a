==================================
p05: release 1.1 and release 1.2
==================================

Release 1.1's figures are those of its sign-off (run e03, repeated in s09
and s10), release 1.2's those of run p04 (final DEF b1683d514caf). The
power splits come from ``scripts/power_split.py`` on each sign-off power
run, as in run p01.

Power at the peak workload
==========================

====================================  ============  ============  ========
Figure (mW, TT)                       Release 1.1   Release 1.2   Change
====================================  ============  ============  ========
``power_mw``                          38.507        33.516        -4.99
macros (20.5 fixed and their pins)    20.903        20.929        +0.03
logic's share                         17.604        12.587        -5.02
internal                              11.463        7.669         -3.79
switching                             6.491         5.300         -1.19
leakage                               0.052         0.046         -0.01
====================================  ============  ============  ========

The logic's share is 71.5% of release 1.1's, against a bar of 90%.

By class, the gain is mostly clock:

==================================  ============  ============  ========
Class (mW)                          Release 1.1   Release 1.2   Change
==================================  ============  ============  ========
register clock pins                 7.677         4.181         -3.50
clock tree buffers                  4.514         3.067         -1.45
combinational logic                 3.512         3.156         -0.36
long-net, repair and hold buffers   1.068         0.837         -0.23
register data and internal          0.676         1.154         +0.48
clock gates                         0.063         0.104         +0.04
port buffers                        0.095         0.087         -0.01
==================================  ============  ============  ========

The register data part rises because a gated register's clock pin now
switches only in the cycles in which it loads, and the clock part counted
for it assumes a clock in each cycle. Hold repair placed 1,947 buffers in
release 1.1 (0.313 mW) and 2,339 in release 1.2 (0.319 mW).

By unit:

==================  ===========  ===========  ========
Unit (mW)           Release 1.1  Release 1.2  Change
==================  ===========  ===========  ========
clock tree          4.514        3.067        -1.45
u_comparator        4.260        1.855        -2.41
u_filter            1.946        1.839        -0.11
u_bank_arbiter      1.850        1.523        -0.33
u_filter_gather     0.854        0.640        -0.21
u_compare_gather    0.774        0.639        -0.14
u_ingress           0.745        0.709        -0.04
u_packet_table      0.637        0.634        0.00
u_regs              0.521        0.141        -0.38
the rest            1.503        1.540        +0.04
==================  ===========  ===========  ========

By lever, each measured alone where it could be (runs p02 and p03):

===========================================  ========  ====================
Step                                         mW        Measured as
===========================================  ========  ====================
fresh layout of release 1.1's logic          -0.28     e03 to a0
clock gates in the RTL                       -4.01     a0 to a1
tree sized by load, with the gates           -0.84     a1 to a2
reading fix, ``scan_en`` tree, macro         +0.14     a2 to p04's run 3
clock buffers
total                                        -4.99
===========================================  ========  ====================

Sized alone on release 1.1's logic (c0), the tree gained nothing (+0.07 mW).

Clock network
=============

=====================================  ====================  =========================
Figure                                 Release 1.1           Release 1.2
=====================================  ====================  =========================
clock gates                            160                   210
registers behind a gate                3,472 of 9,179        6,370 of 9,179
power of the gated registers           0.181 mW              1.135 mW
tree buffers of ``clk``                614 ``BUFx12``        1,012: 665 ``BUFx4f``,
                                                             69 ``BUFx6f``, 38 ``BUFx8``,
                                                             240 ``BUFx12``
insertion at SS, tree stage            214-226 ps            218-229 ps
leaf slew aim                          37.5 ps               45 ps
clock skew, own check, worst           22.6 ps               29.4 ps
clock slew at SS, own check, worst     46.0 ps               66.4 ps
=====================================  ====================  =========================

The new gates' enables at peak are 5.6% (comparator slots, window and
check FIFOs), 7.1% (chunk FIFO), 12.7% (content FIFO), 22 to 28% (gather
words), 27 to 29% (bank read registers) and 0 to 22.4% (counters).

Timing, cells, IR and wires
===========================

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup, worst
     - +31.6 ps, ``res_ready`` to ``u_result.taken[4]``
     - +37.1 ps, ``res_ready`` to ``u_result.taken[4]``
   * - hold, worst
     - +8.0 ps, shift FF, ``scan_in[6]`` to a content FIFO SI
     - +8.2 ps, shift FF, ``scan_in[5]`` to ``u_rule_port.desc_wdata[8]`` SI
   * - SLVT share of logic cells
     - 4.0%
     - 4.8%
   * - placed standard cells
     - 40,870
     - 37,002
   * - synthesized cells
     - 34,675
     - 30,431
   * - cell area
     - 6,629.7 um²
     - 6,250.9 um²
   * - starting utilization
     - 51.96%
     - 50.05%
   * - IR drop at peak, VDD / VSS
     - 1.22 / 1.10%
     - 1.21 / 1.10%
   * - IR map at 1.25 times peak, VDD / VSS
     - 1.53 / 1.37%
     - 1.52 / 1.38%
   * - wire length
     - 294,657 um
     - 281,989 um

The IR drop hardly moves, because the worst pins sit in the north strip's
pin channel near (17.0, 181.2), where the macros' fixed 1.5 mW each draw
most of the current. The LVT share is 4.7% in release 1.1 (1,912 cells) and
4.4% in release 1.2 (1,618 cells).

Idle block
==========

``make idle-power`` runs the finished netlist in the simulator from a
random register state, releases both resets, and dumps 2,000 idle cycles
of ``clk`` with no traffic (``tests/idle/idle_tb.sv``). OpenSTA then reads
the dump and the extracted parasitics at TT (``scripts/idle_power.tcl``).
This is our own bench and not the locked one.

=========================  ============  ============
Idle figure (mW, TT)       Release 1.1   Release 1.2
=========================  ============  ============
registers                  7.508         3.705
clock network              4.568         2.842
combinational (leakage)    0.017         0.013
total without macros       12.093        6.560
=========================  ============  ============

Run on the final layouts of both releases (release 1.1's DEF
e14393e9549d). Nothing but the clock toggles in the window, so release 1.2
draws 54% of release 1.1's idle power. The macros' views carry no
power of their own, and the specification's figures hold for a macro
accessed in every cycle, so the table leaves them out. The kit's typical
views give 0.129 mW of leakage for each macro, 1.8 mW for all 14, an
estimate from a typical-only view.
