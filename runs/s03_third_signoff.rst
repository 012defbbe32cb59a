==============================
s03: third whole sign-off run
==============================

With every chain ending on a ``clk`` flop (commit 9e957e3), crossings
passed, and one new item failed::

  PASS  crossings    7 of 7 items passed
  FAIL  constrained  18 of 19 items passed
        fail crossings/func: clk to reg_clk: no bound on the paths to
        u_regs.u_port.scratch[23]$_SDFFE_PP0P_/SI

The ``reg_clk`` flops now start chain 0, so ``scan_in[0]``, which the
constraints time against ``clk`` in func, reaches a ``reg_clk`` flop. In
func the scan inputs had a false path, which leaves a crossing unbounded.
They now get the crossings' bound instead (a maximum delay of one core
period without clock latency, and no hold). Scan data is unused in func,
which the layout's equivalence check with ``scan_en`` held low proves.

The path reports of this run were not kept, and its layout was replaced by
the next run's. The lines above are all that remains of its paths.
