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

The outline was frozen afterwards (commit after 0780dd1); the flow rebuilt
from the frozen floorplan gives a byte-identical final DEF.
