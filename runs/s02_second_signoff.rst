===============================
s02: second whole sign-off run
===============================

After the fixes of s01 and r03 (commit dd4cbe7; the grid stage of that
layout may already have run with the M7 end fix that was committed next, in
9e957e3), 27 checks passed and one failed::

  FAIL  crossings    6 of 7 items passed
        fail qualified/u_regs.u_port.crossing_addr: scan_out[7] takes
        u_regs.u_port.crossing_wdata with no select, enable or clock gate that
        follows from a listed synchroniser out of reg_clk
  PASS  ir           2 of 2 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  mutants      2 of 2 items passed   (28 of 30, control 19 of 20)
  figures: setup_slack_ns=0.04383 hold_slack_ns=0.010518 power_mw=85.583

Scan chain 7 ended on a flop of the register crossing, clocked by
``reg_clk``, while the scan outputs are timed against ``clk`` in func. The
stitching put the ``clk`` flops first, so the domain change, and with it the
end of the last chain, fell in the ``reg_clk`` group. The ``reg_clk`` flops
now come first, the lockup latch sits mid-chain, and every chain ends on a
``clk`` flop (run s03).

The path reports of this run were not kept, and its layout was replaced by
the next run's. The lines above are all that remains of its paths.
