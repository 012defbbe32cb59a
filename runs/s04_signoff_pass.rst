===================================
s04: whole sign-off run that passes
===================================

On commit 0780dd1 the whole sign-off run passed every check (8.5 minutes,
run with ``--record``, which wrote ``runs/signoff.csv``)::

  SIGNOFF PASS kalemie_sce: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record
  PASS  ir           drop/VDD 2.0191 % (at most 2.4), 14.1 mV at clkbuf_macro_9
                     drop/VSS 1.8339 % (at most 2.4), 12.8 mV at clkbuf_macro_4
  PASS  coverage     lines 99.736 %, branches 99.459 %
  PASS  mutants      28 of 30 caught (93.3 %), control 19 of 20 (95 %)
  figures: setup_slack_ns=0.041596 hold_slack_ns=0.009872 power_mw=87.082
           bench_payload_gbps=100.6 bench_candidates_per_kcycle=250
           bench_backpressure_cycles=0 bench_idle_latency_cycles=17

The project's own checks passed on the same layout:

* scan shift: 8 chains of 1,147 to 1,148 flops, every bit and flop as expected
* four-state reset: control outputs known for 1,000 cycles after both resets
* SLVT share: 1,383 of 39,806 logic cells (3.5%)
* IR map at 1.25 times peak: VDD 17.7 mV (2.52%), VSS 16.0 mV (2.29%),
  limit 3% of the 0.7 V typical supply at which the drop is computed
  (``s04_ir_map.png``; the worst spots are the pin channels of the north
  strip, on the clock buffers that feed the macros)
* floorplan and scan targets, free M7 tracks on the final DEF and on the
  LEF abstract

Three mutants survive. Each changes nothing at an output: bank 2's chip
enable stuck on and the queue macro's read enable stuck on add reads whose
data nothing captures, and ``finish_free`` is always true because a
candidate's pass mask never arrives after its compare ends.

The IR and power figures are estimates, since both macros have only a
typical Liberty view and the specification's power figures. Timing through
the macros carries the 10% derate of a typical-only view.

The outline was then frozen (commit ba9e2f0). The flow rebuilt
from the frozen floorplan gives a byte-identical final DEF.

Worst paths
===========

From the sign-off timing reports of s06, which ran on the byte-identical
layout (the full table is in the s06 record)::

  setup func SS  +41.6 ps  u_regs.u_core.counter[5][2] -> counter[5][30]  (counter increment)
  setup func SS  +55.8 ps  u_filter_gather.word_data[4][0] -> u_filter.u_checksum.sum_part[3][3][7]
  setup shift SS +3407.5 ps  rst_n -> res_valid  (reset pin in test_mode, 10 ns clock)
  hold  func FF  +9.9 ps   u_filter.front[1][84] -> u_filter.front[0][85]  (flop to flop)
  hold  func FF  +10.1 ps  u_result.g_slot[11].tag[9] -> u_result.res_data[22]
  hold  shift FF +9.9 ps   the same paths as in func

To widen the margin we would first raise timing repair's setup margin and
allow more SLVT on the counter and checksum paths (3.5% of cells against a
limit of 32%), and raise the hold margin to 15 ps.
