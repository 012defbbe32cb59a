=============================
p04: sign-off of release 1.2
=============================

Release 1.2's configuration, ``signoff/kalemie_sce_r12.toml``, holds the
locked limits of the 1.125 GHz block, a goal of 36.75 mW on ``power_mw``,
the frozen check of ports, pins, pin order and outline against release
1.1's final DEF, the rebuilt LEF and timing models, and three planted faults.
It took four whole runs. The first three failed, each on a fault that the
earlier layouts had not shown.

Run 1 (layout a2 of run p03, DEF 5ca6c6147b1e)
==============================================

::

    ERROR rtl   error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
    ERROR record   runs/signoff.csv has no row for kalemie_sce_r12

Every other check passed, ``power_mw`` at 33.375 mW. The rtl check reads
the RTL into a gate netlist, and an array whose elements each loaded on a
clock of their own (one gate per FIFO entry, counter, gather word and
comparator slot) became a memory that its reader does not map. Each gated
register is now a register of its own generate block, assigned into the
array that the rest of the unit reads. The gates and enables are unchanged,
and all eleven bench runs and both planted gate faults gave the same
verdicts. The record check needs its rows once, so the next run wrote them
with ``--record``.

The views' port check also failed on a2: its slow timing model read
``cand_ready`` and ``s_axis_tready`` 2.3 ps better than the block, over the
2 ps allowed (``tools/logs/timing_model.txt``). The model writer was
3 ps short of its own timer on that path, which runs from the core reset
synchronizer through nets with 101 and 116 ps edges. The top's lines now
give release 1.2's instance 1% more late derate.

Run 2 (DEF 840a89f267ed)
========================

::

    FAIL  electrical   fail slew/func/SS: 11 pins over; worst rebuffer147/A 0.3599 ns (at most 0.32)

The rtl check passed (16 of 28,320 compare points, the pass FIFO's
entries, rest on 20,000 random cycles rather than a proof). The 11 pins are
the loads of one INVx1 in the ``scan_en`` tree. Both modes hold ``scan_en``
constant, so repair never sees that tree, and the layout tool's timer gives
it no slew at all. Placement had built it with an INVx4, and the later
repairs sized it down. Our own clock check also found the macros' clock
buffers at 71 ps against the 70 ps limit: each was a copy of the nearest
leaf, and release 1.2's leaves are mostly ``BUFx4f``.

Release 1.2 now repairs the ``scan_en`` tree after placement with the port
free and holds its 463 buffers and inverters. The macro clock buffers are
``BUFx12`` in every build. The older layouts' leaves are ``BUFx12``, and
their final DEFs were rebuilt unchanged (508a516476b4, e14393e9549d,
d94c3f636c85).

Run 3, the last of the trials (DEF b1683d514caf)
=================================================

``electrical`` and ``slack`` alone passed. The whole run with
``--record`` then gave::

    SIGNOFF PASS kalemie_sce_r12: 31 passed; not applicable: antenna, levels, record

The rows that it wrote into ``runs/signoff.csv`` are the record that later
runs are held to.

=====================================  ====================================================
Figure                                 Run 3 (DEF b1683d514caf, commit 000b706)
=====================================  ====================================================
power_mw at peak, TT                   33.516 mW (goal at most 36.75)
of it macros                           20.929 mW
setup, func SS                         +37.1 ps, ``res_ready`` to ``u_result.taken[4]``
output setup, func SS                  +172.4 ps, ``u_core_reset.delay[1]`` to
                                       ``s_axis_tready``
hold, worst                            +8.2 ps, shift FF, ``scan_in[5]`` to
                                       ``u_rule_port.desc_wdata[8]`` SI
hold, func                             +9.0 ps at FF, ``u_comparator.u_chunk_fifo``
                                       entry to ``write_index[1]`` SI
IR drop at peak, VDD / VSS             1.21 / 1.10%, at ``clkbuf_macro_2`` (17.0, 181.2)
frozen ports, pins, pin order,         0 changes each
outline
bench                                  100.6 Gb/s, 250 per kcycle, 0 back-pressure,
                                       17 cycles
coverage, lines / branches             99.7 / 99.4%
mutants, all / control                 30 of 30 / 18 of 20
planted faults                         3 of 3 caught (pin moved, FIFO gate on the
                                       read index, counter gate shut in reset)
placed cells, cell area                37,002, 6,250.9 um²
router violations, DRC, LVS            0, pass, pass
=====================================  ====================================================

The project's checks all passed on the same build: scan shift through every
chain, four-state reset, SLVT 4.8% (1,782 of 37,002), the IR map at 1.25
times peak (VDD 1.52%, VSS 1.38%), clock skew at most 29.4 ps and clock
slew at most 66.4 ps at SS, floorplan (50.05% starting utilization in the
frozen outline) and free M7 tracks in the placed and final DEFs and the LEF
abstract.

What stays weak
===============

* The clock skew of 29.4 ps is 0.6 ps inside its bound. The registers
  spread over 20.5 ps at SS, and the macros arrive up to 9 ps after the
  latest register, because each hangs on a ``BUFx12`` of its own behind the
  leaf's feed.
* A second control mutant survives: ``u_regs_reset.capture[0]`` stuck at 1,
  which releases the register-side reset one ``reg_clk`` cycle early. The
  locked testbench can't see it, and this job does not change it beyond
  ``REVISION``. ``finish_free`` stays the other survivor.
* The bank read registers' gates stuck open would change no output (design
  review D15), so no run covers them.
* The rtl check rests on random cycles for the pass FIFO's 16 entry bits.
