==================================
s01: first whole sign-off run
==================================

The sign-off command ran whole on the layout of r02 (commit 3134ef2, with
testbench changes that were committed afterwards). It took
8.5 minutes. Most checks passed at the first attempt: design, bench,
coverage, equivalence, rtl, placement, macros, grid, routing, drc, lvs,
power, clocks, electrical, sdc, constrained and exceptions.

Excerpt of the verdict::

  FAIL  structure    3 of 6 items passed
  FAIL  crossings    1 of 2 items passed
  FAIL  slack        44 of 45 items passed
        fail hold/shift/SS: -0.000432 ns (at least 0), scan_in[2] to
        u_packet_table.g_entry[24].length[8]$_DFF_P_/SI
  FAIL  gatesim      0 of 22 items passed
  FAIL  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 3.374 % (at most 2.4), 23.6 mV at u_cand_queue.u_wrap.u_macro
        fail drop/VSS: 2.4626 % (at most 2.4), 17.2 mV at u_cand_queue.u_wrap.u_macro
  figures: setup_slack_ns=0.055911 hold_slack_ns=-0.000432 power_mw=85.902
           bench_payload_gbps=100.6 bench_candidates_per_kcycle=250
           bench_backpressure_cycles=0 bench_idle_latency_cycles=17

Causes and fixes:

* Structure listed the scan lockup latch, the three reserved result bits
  (constant zero) and the 27 reserved candidate bits (unread). Each is
  intended and is now allowed with its reason.
* Crossings found the raw reset pins reaching 1,073 control flops. The
  reset bypass mux of the synchronizer had been mapped to an OA222 with a
  consensus term, so case analysis on ``test_mode`` no longer blocked the
  pin. The pin now passes a kept AND cell held by ``test_mode``. The
  register crossing's request, acknowledge and core-idle levels are listed
  as synchronizers, and its address, data and read data as qualified.
* Gate-level simulation failed every run from the all-ones start: the
  result monitor judged ``res_valid`` in cycle 2, before the reset had
  reached the logic through the four-flop synchronizer. The testbench must
  not judge outputs before the synchronized reset has acted.
* Five of thirty mutants survived (83.3% against 85%). They need better
  tests (BIST on the queue macro with an injected fault, parity of words
  past the packet end, a result stall of more than seven ring laps).
* The IR drop exceeded the limit only at the candidate queue macro at the
  die's lower-left corner; the rest of the die stays well below 2.4%. The
  fix belongs to the macro's supply connection (next run).
* The hold miss is a shift-mode scan input path that the flow reads about
  8 ps more optimistically than the sign-off command.

The path reports of this run were not kept, and its layout was replaced by
the next run's. The lines above are all that remains of its paths.
