===============================
Kalemie-SCE integration notes
===============================

Kalemie-SCE is delivered as one hard block, placed four times on the chip,
once for each 100G port. Payload and candidates come from the prefilter on
the west edge, results leave on the east edge, and the register port and
scan sit on the south edge. The block is fed only from the package bumps
above it and leaves one M7 track in three free for the top's buses. Ports,
formats and registers are specified in the Kalemie-SCE interface
specification.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - the routed block merged with the standard cells and the SRAM macro
       layouts
   * - LEF abstract
     - outline, signal pins, obstructions on M1 to M9 with the reserved M7
       tracks left open, and the VDD and VSS pins on M9 under each bump pad
       (the only supply pins)
   * - Liberty timing model
     - port timing of the routed block in ``func``, one model each for the
       SS, TT and FF corners
   * - netlist
     - the scan-inserted netlist and the order of the flops on each of the
       eight chains
   * - SPEF
     - parasitics extracted from the routed block
   * - SDC
     - the block constraints for ``func`` and ``shift``
   * - IR map
     - static drop of each rail at 1.25 times peak-workload power

The Makefile builds all of these views from a clean checkout. The SRAM
macros come with typical Liberty only. Timing through them, and so part of
the timing model, carries a 10% derate and is an estimate.

Outline and pins
================

The outline is a rectangle 1.6 times as tall as it is wide. The first
estimate was about 107 x 171 um. The outline was fixed at RTL freeze at
114.858 x 183.870 um. The LEF
abstract gives the exact size and pin positions. The north edge has no
pins.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins in order
   * - west, north to south
     - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tkeep``,
       ``s_axis_tlast``, ``s_axis_tuser``, ``s_axis_tready``,
       ``cand_valid``, ``cand_data``, ``cand_ready``, ``clk``, ``rst_n``
   * - east, north to south
     - ``res_valid``, ``res_ready``, ``res_data``
   * - south, west to east
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``,
       ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

Each bus is placed in bit order, bit 0 first. The west and east pins are on
M4 at a pitch of 0.288 um, centred on the logic band between the macro
strips. The south pins are on M5 at 0.144 um, centred in the widest gap of
the south macro strip. The west-edge order is our reading of the
prefilter's output order and must be confirmed against the prefilter's
pins.

Power and IR drop
=================

The block has no supply ring and no side feeds. Its only feed points are
the package bumps, and we assume the following for the package:

* VDD and VSS bumps alternate like a checkerboard on a 50 um array from
  the block's lower-left corner, with VDD at (0, 0).
* Each bump is a 16 um square pad centred on its array point and clipped
  to the die, so bumps on an edge have half a pad and the corner bump a
  quarter.
* A bump feeds the block through the M9 wires of its own net that lie
  under its pad.

For the first estimate of the outline and for the current one this gives
twelve bumps, six of each net. The table lists them by their centres in
um. At the first estimate the pads in the column at x = 100 were clipped
to about 15 um by the east edge, and at the current outline they are
whole.

=======  ===========  ===========  ===========
y \\ x   0            50           100
=======  ===========  ===========  ===========
150      VSS, half    VDD          VSS
100      VDD, half    VSS          VDD
50       VSS, half    VDD          VSS
0        VDD, corner  VSS, half    VDD, half
=======  ===========  ===========  ===========

The block's share of the IR budget is the whole 3% per rail at 1.25 times
peak-workload power, measured from the bump pads to the cells. Any drop in
the package, the bumps and the chip's own supply network adds to it and
belongs to the chip's budget. The IR map in the hand-off shows where the
drop within the block is largest.

At peak-workload power the block draws 39.7 mW at the typical 0.7 V
supply (run r07 on commit 2cd5c13). Of this, 20.9 mW are the SRAM macros
and 18.8 mW the cells. The current is static, so the same current enters
on VDD and leaves on VSS.

=============================  ===========  ===========
Rail current                   VDD          VSS
=============================  ===========  ===========
at peak power                  56.7 mA      56.7 mA
at 1.25 times peak power       70.9 mA      70.9 mA
=============================  ===========  ===========

The IR map at 1.25 times peak power comes from the same run. The worst
pins of both rails lie near the north edge, which has no bump row above
it, in the pin channels of the north macro strip.

====  =================  =============  ======================
Rail  Worst drop         Limit          Where (um)
====  =================  =============  ======================
VDD   9.4 mV (1.35%)     21.0 mV (3%)   (97.8, 181.2)
VSS   9.2 mV (1.31%)     21.0 mV (3%)   (42.7, 181.4)
====  =================  =============  ======================

``make ir-map`` writes the map from a sign-off run into ``build/views/ir/``
as ``ir_map.png`` and one CSV for each rail (``VDD.csv``, ``VSS.csv``).
Each row of a CSV is a 2 x 2 um bin of the block that holds a cell supply
pin. ``x_um`` and ``y_um`` give the bin's lower-left corner from the
block's origin, and ``drop_mv`` the largest drop of any pin in the bin at
1.25 times peak power, in mV from the rail's nominal voltage. Bins without
a cell pin, such as most of the area over the macros, have no row.

These power and IR figures are estimates. The SRAM macros have only a
typical Liberty view, and their power is the specification's figure
(1.5 mW for each ``fakeram7_256x34`` and 1.0 mW for the queue macro, all
active in every cycle) rather than a characterized one. The cell power is
at the typical corner and leaves out glitches, and the drop is static.

Reserved M7 tracks
==================

M7 is vertical on the kit's 64 nm track grid. Every third track, starting
with the first, is reserved for the top, at ``x = 0.016 + 0.192 k`` um from
the block's origin. At the frozen outline that is 599 tracks. No shape of
any net, power included, lies on a reserved track. The final DEF keeps
route blockages on them, and they are open in the LEF abstract. The top can
run vertical buses across the block on them. The other M7 tracks, and M8
and M9, which carry the block's power mesh, are not available to the top.

Clocks and resets
=================

``clk`` and ``reg_clk`` are asynchronous to each other, at the periods
given in the Kalemie-SCE specification. In ``shift`` both come from the
tester as one clock in phase. Port budgets count from the mean clock
arrival at the block's registers. The Liberty model gives the clock latency
inside the block, and the top balances its tree to the ``clk`` pin with it.

``rst_n`` and ``reg_rst_n`` are active low and may be driven asynchronously
and independently. Each clock must run while its reset is low. The minimum
low times are given in the interface specification.

The block has eight scan chains from ``scan_in[i]`` to ``scan_out[i]``.
``scan_en`` and ``test_mode`` are held at 1 in ``shift`` and at 0 in normal
operation.

What the neighbours must do
===========================

The prefilter must keep to the rules of the interface specification. In
short, it must not present a candidate before the first beat of its packet,
must not reuse a tag while candidates of the previous packet with that tag
still wait for results, and must keep packets within the maximum length. It
must hold the stream as the AXI4-Stream protocol requires while
``s_axis_tready`` is low during a reset or BIST.

The result consumer should keep ``res_ready`` high. Payload is never held
back, so a long stall lets the ring overwrite waiting windows, and their
candidates come back as "window not in the buffer".

Programming sequences
=====================

All sequences use the register port. Addresses are word addresses.

Bring-up
--------

1. Release both resets, in either order.
2. Read ``ID`` (0x000) and compare it with the value in the register map.
3. Run BIST as below. Besides testing the macros, it leaves all
   descriptors zero, which marks all rules invalid.
4. Load the rules.

The macro contents are unknown at power-up. If BIST is skipped, all 256
descriptors must be written, with zero for the unused ones.

Rule load
---------

For each rule, write its content rows first and its descriptor last, so
that no candidate sees a descriptor pointing at rows not yet written. A
row takes four writes at ``0x800 + 4 * row + m`` for macro ``m`` from 0 to
3. For example, a 32-byte rule 7 in rows 20 and 21 is written at 0x850 to
0x857, and then its descriptor at 0x407 (0x3088_2014 for the rule whose
first bytes are 0x01 to 0x10).

Rule update
-----------

1. Write the new content into free rows, which no valid descriptor points
   to.
2. Write the new descriptor in one access.
3. Write ``DRAIN_FENCE`` (0x014) and wait for the acknowledge.
4. The old rows are free.

For example, to lengthen rule 7 to 48 bytes with the same first 16 bytes,
write rows 100 to 102 at 0x990 to 0x99B, write 0x3088_3064 to 0x407, then
write the fence. Rows 20 and 21 are free once the fence is acknowledged. To
remove a rule, write zero to its descriptor and then the fence.

The fence acknowledge waits for every candidate that read the old
descriptor to deliver its result, and the register port carries nothing
else meanwhile. A fence written while ``res_ready`` is held low waits for
the stall to end.

BIST
----

1. To check the failure path, set ``ERROR_INJECT`` (0x013) bit 4 and the
   macro index in bits ``[11:8]``. Otherwise leave it zero.
2. Write 1 to ``BIST_CONTROL`` (0x011).
3. Poll ``BIST_CONTROL`` until busy (bit 0) is clear and done (bit 1) is
   set.
4. Read fail (bit 2) and, if set, ``BIST_FAIL`` (0x012) for the failing
   macros.
5. Clear ``ERROR_INJECT`` and reload the rules.

Traffic stops while BIST drains and runs, and the first packet after it is
head-lost. BIST therefore belongs in bring-up or a maintenance window.

Parity error injection
----------------------

To check the parity path, set one of bits 0 to 3 of ``ERROR_INJECT``, let
traffic or a rule write touch that memory, and watch ``CNT_PARITY_ERROR``
(0x028) count. Then clear the bit and rewrite what was written in the
meantime. Payload words are rewritten as the ring moves on, and queue
entries as new candidates arrive.
