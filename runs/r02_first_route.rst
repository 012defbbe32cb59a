=====================================
r02: first pass to GDS
=====================================

The clock tree, global and detailed routing, fill and the GDS merge were
added and run on the placement of r01 (`make route final`, 1 min 43 s at
four threads).

The SRAM clock pins were taken off the tree builder, because it puts macros
on a tree of their own that arrives well before the flops. Each macro hangs
instead on a copy of its nearest leaf buffer. The tree is built on M5 wire
estimates with BUFx12 and a skew bound of 20 ps, and the constraints are
read again once the tree exists, so that port budgets follow it.

==============================  ========  ===  =========  ============
Stage                           WNS (ps)  TNS  Hold (ps)  Other
==============================  ========  ===  =========  ============
placement (ideal clocks)        +19.0     0    +29.9
clock tree, after repair        +29.8     0    +5.6       58.6% used
global route, after repair      +45.8     0    +15.0      no overflow
detailed route                                            0 violations
finished and extracted          +50.7     0    +11.5      rows filled
==============================  ========  ===  =========  ============

Hold at global routing is repaired to a 15 ps margin. A first trial with
5 ps left one shift-mode path at FF 0.46 ps short in the sign-off timing,
because the flow reads hold on input ports about 8 ps more optimistically
than the sign-off command (see s01). The reserved M7 tracks stayed free on
the routed DEF.
