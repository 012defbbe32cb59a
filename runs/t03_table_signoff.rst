==============================================
t03: release 3.1's bench and its sign-off
==============================================

Release 3.1's bench is release 3.0's with the table's cases added. It was
written from the specification, apart from the RTL, and is part of
``eco/release_3_1.patch``. Its twelve runs take 11.5 s together in the
sign-off command's simulator, against a bar of 40 s. No check was removed
or loosened.

What the patch changes in the bench, and why:

* The reference model keeps, for each candidate, the packets started by
  its lookup, and marks it as lost from the table when it gets
  ``ST_NOT_IN_BUFFER`` although its packet is neither head-lost nor
  cleared, its window is still in the ring and fewer newer packets than the
  table holds would have kept it. A run fails if a candidate is lost with
  fewer newer packets than the depth that its ``REVISION`` gives (128 for
  0x0301, 64 before), so the same bench runs on release 3.0's RTL.
* The ``burst`` run fills the 64-entry queue with candidates for 64-byte
  rules, each accepted once its packet has closed, in packets of 64, 80 and
  94 bytes at line rate, holds it full for 600 cycles and drains it. It
  prints ``FIGURE table_lost_candidates`` and one figure per length. Only
  this run prints it, because sign-off takes a figure from the workload run
  or else from the first run that prints it.
* The ``directed`` run adds the 129th packet (found with 127 newer packets,
  ``ST_NOT_IN_BUFFER`` with 128, and the newer packet found when it reuses
  the old tag at the wrap), a tag reused in the first cycle after its older
  packet's last result, aging across two laps with a full table, an open
  packet of 24,576 bytes across two lap boundaries, a core reset with a full
  table, the head-lost packet and the packet after it, and two candidates
  holding closed copies while 128 short packets reuse their indices behind
  a stalled result link (design review, rows D34 to D41). It also closes
  packets of complementary lengths in every entry, with rules ending on the
  last byte and one byte past it, so that a stuck bit of a stored length
  changes a result.
* The ``burst`` run's closing case keeps ``res_ready`` low while its result
  is next, until the ring has moved 2,064 words past its window, so its
  result now comes a full lap on (2,072 words, against 2,044 in run q04).
  Its window is 1,304 words old at acceptance, so only the wait takes it
  past the check (row D31).
* Every write acknowledge must carry zero read data (row D18).
* The ``resets`` run holds reads of 0x000, 0x002 and 0x00F high through a
  register reset and requires the acknowledge at the fifth edge after
  ``reg_rst_n`` rises, as the interface specification now states.
* ``REVISION`` is expected as 0x0000_0301.

Faults seen to fail
===================

=====================================================  ======================================================
Fault, on a copy of the sources                        First failing line
=====================================================  ======================================================
register synchronizer's first stage stuck at 1         ``resets``: read of 0x000 held through the register
                                                       reset acknowledged at edge 4 after reg_rst_n rose,
                                                       expected edge 5
table left at 64 entries (``table_depth_64.patch``)    ``burst``: 79 of 514 candidates lost from a table of
                                                       128 entries in packets of 64 bytes or more
filter's open test removed from the close notice       ``directed``: closed copy, index reused by a shorter
                                                       packet: got NOT_IN_BUFFER, expected MATCH
entry 114's stored length, bit 4 stuck at 0            ``directed``: got NOT_IN_BUFFER, expected MATCH@0
                                                       (912-byte packet)
=====================================================  ======================================================

The last one is the mutant that survived the first whole sign-off of
release 3.1, on layout e with the bench before this case. Three other entries and bits of
the close and insert lengths, stuck at 0 and at 1, fail the same way.

Lost candidates
===============

``make RELEASE=3.1 sim`` and ``make RELEASE=3.1 table-compare``, which
runs the same ``burst`` run on release 3.0's RTL:

=============  ==============================  ==============================
Packets        Release 3.0 RTL: candidates,    Release 3.1: candidates,
               lost from the table             lost from the table
=============  ==============================  ==============================
64 bytes       183, 55                         160, 0
80 bytes       171, 24                         160, 0
94 bytes       160, 0                          160, 0
figure         79                              0
=============  ==============================  ==============================

Sign-off
========

The final DEF is 0bf3f1bed2b4, run t02's layout e rebuilt byte for byte
with the final bench. The first whole run with ``--record`` (commit
26e2ca4) wrote release 3.1's rows of
``runs/signoff.csv`` and failed only the die-area goal, which was set at
20,806 um² where the outline measures 20,806.185 um². With the goal at the
outline's area, ``signoff run signoff/kalemie_sce_r31.toml --release`` on
commit 0702895 passed every check, the frozen ports and pin order against
release 3.0's final DEF and both planted faults among them:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 197 s
   PASS  frozen       2 of 2 items passed, 211 s
   PASS  coverage     3 of 3 items passed, 263 s
   PASS  mutants      2 of 2 items passed, 752 s
   PASS  power        4 of 4 items passed, 745 s
   PASS  ir           2 of 2 items passed, 855 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 241 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS kalemie_sce_r31: 32 passed; not applicable: antenna, levels

   power   total: 36.09 mW on the run test=workload, mode func, corner TT
   ir      drop/VDD: 1.2454 % (at most 2.4), 8.72 mV at clkbuf_leaf_119_clk (16.308, 179.01)
           drop/VSS: 1.0536 % (at most 2.4), 7.38 mV at _64416_ (16.173, 178.74)
   goals   die_area_um2: 20806 (at most 21119), 20806 (at most 20806)
           power_mw: 36.088 (at most 36.75)
           bench_burst_candidates: 93 (at least 80)
           bench_table_lost_candidates: 0 (at most 0)
   faults  content_macro_in_band: caught by macros (overlap)
           table_depth_64: caught by bench, run test=directed
   mutants all: 100 %, 30 of 30 caught (1 other proved equivalent)
           control: 95 %, 19 of 20 caught
   frozen  ports: 0 changes, pin_order: 0 changes

Every check of the project passed on the same build (``make RELEASE=3.1
checks``): the scan shift through 8 chains of 1,556 to 1,557 flops, the
four-state reset, 4.9% SLVT cells, the IR map at 1.25 times peak (VDD 10.9
mV, 1.56%, VSS 9.2 mV, 1.32%, both at the outer end of the channel of banks
0 and 1), the clock tree (skew at most 16.3 ps, 14.8 ps at SS, slew at most
45.1 ps), the floorplan and scan targets, and the free M7 tracks. The
views' check passes for the six timing models, ``func`` and ``shift`` at
ss, tt and ff, and the abstract, GDS and scan checks pass.

The check of the timing models was seen to fail once on a bad input: with
the clock-to-output delays of ``scan_out[3]`` made 20 ps smaller by hand in
the slow shift model, it reported ``scan_out[3] setup optimistic model
+15.8 ps`` and ``FAIL: timing models: 1 port checks differ from the block
with the top's constraints applied``.

Two mutants were left in the draw: ``finish_free`` of the comparator stuck
true, which changes no output (row D3), and a stuck bit of the checksum sum
that the command itself finds equivalent.

Not run here: ``make signoff`` from a clean checkout with the other six
builds, which run s16 records.
