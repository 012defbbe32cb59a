=====================================
d06: release 2.0 signed off
=====================================

The third floorplan (run d05, commit ad41e4b, final DEF c4462a269f86) went
through the whole sign-off with ``signoff run signoff/kalemie_sce_r20.toml
--record``::

    SIGNOFF PASS kalemie_sce_r20: 31 passed; not applicable: antenna, levels, record

The frozen check held the ports and their order on each edge to release
1.2's final DEF (b1683d514caf) with 0 changes, and the three planted
faults were caught: ``res_valid`` and ``res_ready`` swapped (frozen,
``pin_order``), a FIFO entry's gate opened by the read index (bench,
``workload``) and the counters' gates shut in reset (bench, ``resets``).
The goals passed: the die at 17,694 um² against at most 17,750 um², and
33.794 mW at the peak workload against at most 36.75 mW. The rows that
the run wrote into ``runs/signoff.csv`` are the record that later runs are
held to. ``make RELEASE=2.0 checks`` passed every project check on the
same build, and ``signoff run signoff/kalemie_sce_r20.toml --release``
then gave SIGNOFF PASS with 32 checks, the record's 21 figures among
them.

=====================================  ====================  ====================
Figure                                 Release 1.2 (p04)     Release 2.0 (d06)
=====================================  ====================  ====================
die                                    114.858 x 183.870 um  105.192 x 168.210 um
die area                               21,118.9 um²          17,694.3 um²
starting utilization                   50.05%                60.05%
final utilization of the core          57.2%                 68.6%
setup, func SS                         +37.1 ps              +35.3 ps,
                                                             ``cand_valid`` to
                                                             ``u_result.in_flight[5]``
hold, worst                            +8.2 ps (shift FF)    +9.4 ps (func FF)
power at peak, TT                      33.516 mW             33.794 mW
of it macros                           20.929 mW             20.919 mW
clock tree power                       not recorded          3.432 mW
IR drop at peak, VDD / VSS             1.21 / 1.10%          1.42 / 1.12%
IR map at 1.25 times peak, VDD / VSS   1.52 / 1.38%          1.77 / 1.40%
clock skew, worst corner (own check)   29.4 ps               14.1 ps
clock slew, worst (own check)          66.4 ps               49.8 ps
placed standard cells                  37,002                37,137
cell area                              6,250.9 um²           6,260.7 um²
wire length                            281,989 um            296,937 um
SLVT share of logic cells              4.8%                  5.1%
spare groups, share of cell area       78, 1.60%             78, 1.60%
largest distance to a spare group      17.8 um               15.3 um
router violations, DRC, LVS            0, pass, pass         0, pass, pass
=====================================  ====================  ====================

The layout costs 0.28 mW more than release 1.2, mostly in the longer wire
(+5.3%) of the smaller band. The VDD drop rises by 0.2 points: the same
current enters through the same twelve bumps, and the column at x = 100 um
now has pads 13.2 um wide, cut by the east edge. The worst VDD pin is a
clock leaf buffer at (9.9 28.4) um, in the queue's channel, 30 um from
the VDD quarter pad in the corner and 43 um from the VDD bump at (50, 50).
The bank arbiter's worst path into a bank has +497.0 ps at SS (bank 4,
``addr_in[7]``, 79 um), against +461.5 ps in release 1.2
(``make RELEASE=2.0 floorplan-survey``).

The sign-off command's own clock figures are 14.6 ps of skew and 31.6 ps
of slew. Our check reads every clock pin of both trees at each corner.

What stays weak
===============

* The queue's pin channel is the tightest place of the layout, at 96%
  of what detailed routing can fill in the last global route. A metal fix
  there has the least room.
* Power and IR are estimates, as for every build: the macros have only a
  typical view and the specification's figures.
* The mutants leave the same two control survivors as release 1.2
  (``finish_free`` and ``u_regs_reset.capture[0]``), because the RTL and
  the locked testbench are release 1.2's.
* The rtl check rests on random cycles for the pass FIFO's 16 entry bits.
