========================================
e01 and e02: first sign-off of the ECO
========================================

These were the first whole sign-off runs on release 1.1, the ECO on the
finished database of release 1.0 (final DEF with the SHA-256 prefix
508a516476b4, as in run s08). Both ran on the working tree between commit
0427042 and the ECO commits 8abe487 to be66739, with the RTL patch, the
netlist patch and the ECO stage as committed there, except for the fixes
below. The ECO stage itself routed without a violation each time, and its
own report gave setup +29.4 ps and hold +7.4 ps against +29.3 ps and
+7.3 ps for release 1.0.

e01
===

Run e01 failed nine checks. Two faults of the ECO stage caused most of
them. The new cells and nets were created with plain brackets in their
flat names (``u_regs.u_port.eco_revision_rdata[0]``), where the netlist
reader stores the hierarchy's brackets escaped. The DEF and the netlist
then read them as bus bits, and a net named like a cell stopped the
netlist reader::

  ERROR: Cannot add cell `\u_regs.u_port.eco_revision_address_high' because a
  signal with the same name was already created
  fail SS: 49 of 41404 loaded nets have no or partial parasitics (unrouted or open?)
  error run: the parasitics do not fit the layout (net u_regs.u_port.eco_revision_rdata\[0\] not found)

This failed ``structure``, ``crossings``, ``parasitics``, ``power`` and
``ir``. The stage now escapes the brackets of every name it creates, and
the nets of the patch are named apart from its cells.

The spare flops' clock pins were left open, because the stage tied only
pins of the SIGNAL type and a clock pin has the CLOCK type::

  fail undriven: 72 undriven nets and pins not listed under [[allow]] what = "undriven": spare_0_flop.CLK, ...
  fail clock/func: 72 register clock pins have no clock: spare_0_flop/CLK, ...
  fail clock_tree: 72 changes: spare_0_flop (added), ...

The clock pins are now tied low with the other inputs of the group. The
sign-off configuration lists the 72 flops under ``frozen.except`` for the
clock tree, since the check counts every added flop, and drops
``FILLER_*``, which matched no change.

``bench``, ``coverage``, ``gatesim`` and ``mutants`` failed only because the
run still used the testbench of release 1.0, which expects 0x002 to read
zero as an unmapped address. The testbench of release 1.1 reads
0x0000_0101 there. ``equiv`` and ``rtl`` passed, so the netlist patch
equals the resynthesized RTL of release 1.1 from the first run.

e02
===

With both fixes and the new testbench, every check that ran passed except
three. ``rebuilt`` compared the committed views of release 1.0 with views
just built from e01's ECO, which is expected until the views are updated.
``lvs`` and ``drc`` read a GDS older than the DEF::

  fail gds/wires: 1099 wires, vias or pins of the database are missing from the GDS
  fail opens: 72 of 41630 nets open: spare_0_low (spare_0_flop/CLK on M1 ... does not reach spare_0_inv_0/A), ...

make had rerun the ECO stage but not streamed the GDS again. The DEF is a
side product of the stage with no recipe of its own, and make did not look
at its date again. Both layouts' DEF, netlist and SPEF rules now have an
empty recipe, and each GDS has an explicit rule. The run was stopped before
``faults`` and ``record``.

==============  ==========  ==========  ==========
Check           e01         e02         next
==============  ==========  ==========  ==========
structure       FAIL        PASS
crossings       ERROR       PASS
parasitics      FAIL        PASS
constrained     FAIL        PASS
frozen          FAIL        PASS
bench           FAIL        PASS
power, ir       ERROR       PASS
lvs, drc        PASS        FAIL        GDS again
rebuilt         PASS        FAIL        new views
equiv, rtl      PASS        PASS
==============  ==========  ==========  ==========

Not checked in these runs: the planted faults and the record of figures.
