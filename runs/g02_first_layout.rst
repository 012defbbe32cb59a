=============================================
g02: first layout of the 1.2 GHz grade
=============================================

The grade is built by the scripts of release 1.0 with ``GRADE=1200``: the
sources of release 1.1 synthesized at 833.3 ps, then every layout stage
afresh in the frozen outline (``make grade-1200``). The only change to the
stages is that the placement stage puts the 78 spare groups and the 16
revision ties of the other value on their grid before its first legal
placement, where release 1.1 added them by ECO. Nothing was tuned for the
grade. Release 1.0 and 1.1 rebuilt from the changed scripts gave the same
final DEFs as before (508a516476b4 and e14393e9549d).

Synthesis at 833.3 ps gave 34,744 cells (area 10,175.8 um²), against 34,689
(10,165.6 um²) for the same RTL at 888.9 ps, and estimated the clock met with
3 ps to spare. The SLVT share of the netlist rose from 3.1% to 3.5%. The
netlist sizes the core to the frozen outline at 52.00% starting utilization,
so the floorplan is the same as release 1.0's.

==============  ==========  =========  =========================================
Stage           Setup (ps)  Hold (ps)  Note
==============  ==========  =========  =========================================
placement       -38.8       +29.3      TNS -48.5 ps, before any timing repair
clock tree      +7.6        +7.1       after repair at both corners
global route    +19.2       +10.9      overflow 9 tracks after the first
                                       routes, 0 after the extra iterations
finished        +33.5       +10.0      0 router and 0 antenna violations
==============  ==========  =========  =========================================

Sign-off on this layout, ``--only slack,clocks,electrical,frozen,sdc,
constrained,exceptions,corners,parasitics`` (run g02, the scripts of
commit c6e75f5 with the grade's configuration as first written, before its
shared entries moved to their own file), passed all nine checks::

  PASS  frozen       4 of 4 items passed, 120 s
  PASS  slack        45 of 45 items passed, 178 s
  PASS  clocks       16 of 16 items passed, 543 s
  figures: period_ns=0.8333 setup_slack_ns=0.033298 hold_slack_ns=0.009593

The frozen check held ports, pin shapes, pin order and outline to the final
layout of release 1.1, so the grade is pin-compatible as built. Its figures
show the rest is new: 39,004 cells moved and 22,371 resized against release
1.1.

The worst setup path at SS in ``func`` is the bounded scan input
``scan_in[4]`` into ``u_mbist.state[2]`` (+33.3 ps). Among clocked paths the
worst is ``cand_valid`` into ``u_cand_queue.entry_data[22]`` (+39.6 ps), and
``res_ready`` into the delivered-result counters has +40.9 ps, where the
routed layout of release 1.1 had -24.0 ps at this period (run g01). The groups of run g01, worst setup slack at SS in ``func``:

=====================================  ===================  ===========
Capture from launch                    Release 1.1 layout   Grade (g02)
=====================================  ===================  ===========
``u_result`` from ``res_ready``        -24.0 ps             +52.9 ps
``u_filter``, every launch             -11.3 ps             +53.7 ps
``u_comparator``, every launch         -10.7 ps             +57.2 ps
``u_regs`` from ``res_ready``          -4.6 ps              +40.9 ps
=====================================  ===================  ===========

The worst hold is +9.6 ps at FF, from ``u_packet_table.g_entry[22].start[13]``
into the scan input of ``g_entry[27].start[13]``. The ``clk`` tree has a
mean latency of 232.5 ps at SS, 22.4 ps of skew and 28.4 ps of slew at the
register pins at TT.

Because the first layout met every timing bar with margin, no further idea
was tried: no useful skew, no change of placement density and no SLVT
beyond what repair chose (2,316 of 41,234 logic cells, 5.6%). The own
checks on this layout passed: floorplan and scan targets, free reserved M7
tracks and the SLVT share. The rest of sign-off follows in run g03.
