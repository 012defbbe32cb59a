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

``make handoff`` builds every view from a clean checkout, those of the
1.125 GHz block into ``build/views/``, those of the 1.2 GHz grade into
``build/grade_1200/views/`` for stepping A0 and ``build/grade_1200_a1/views/``
for stepping A1, those of release 1.2 into ``build/release_1_2/views/``,
those of release 2.0 into ``build/release_2_0/views/``, those of release
3.0 into ``build/release_3_0/views/`` and those of release 3.1 into
``build/release_3_1/views/``.
Each view is read back by a tool other than the one that
wrote it, and a view that is missing or can't be read fails the target.

.. list-table::
   :header-rows: 1
   :widths: 15 25 25 35

   * - View
     - File
     - Written by
     - Read back by
   * - GDS
     - ``kalemie_sce.gds``
     - KLayout, merging the routed DEF with the kit's cell layouts
     - the project's GDS reader: one top cell, every placed cell defined,
       every pin of the abstract labelled
   * - LEF abstract
     - ``kalemie_sce.lef``
     - the layout tool
     - OpenROAD, and the check of the reserved M7 tracks
   * - Liberty timing models
     - ``kalemie_sce_ss.lib``, ``kalemie_sce_tt.lib``,
       ``kalemie_sce_ff.lib``, and from release 3.1 on also
       ``kalemie_sce_shift_ss.lib``, ``kalemie_sce_shift_tt.lib``,
       ``kalemie_sce_shift_ff.lib``
     - the layout tool, one session per mode and corner
     - OpenSTA, port by port against the flat block
   * - netlist
     - ``kalemie_sce.v``
     - the layout tool
     - OpenSTA with the SPEF, and the simulator in the scan shift check
   * - chain order
     - ``kalemie_sce.chains.txt``
     - the scan stitching
     - the scan shift simulation of ``kalemie_sce.v``
   * - SPEF
     - ``kalemie_sce.spef``
     - OpenROAD, as sign-off extracts
     - OpenSTA, which must find every loaded net annotated, and the layout
       tool, which writes the timing models from it
   * - SDC
     - ``kalemie_sce.func.sdc``, ``kalemie_sce.shift.sdc``
     - OpenSTA on the netlist and SPEF views
     - OpenSTA on the netlist and SPEF, against the block's own constraints
   * - top constraints
     - ``kalemie_sce.top.sdc``
     - kept by hand in ``views/``
     - OpenSTA, in the check of the timing models
   * - IR map
     - ``ir/VDD.csv``, ``ir/VSS.csv``, ``ir/ir_map.png``
     - the project's IR map script, from the voltages of a sign-off run of
       power and IR on the finished layout
     - a Tcl reader that parses every bin of both tables and the picture's
       header

The GDS holds the 14 SRAM cells empty, because the PDK has only abstract
views of the ``fakeram7_256x34`` and ``fakeregfile_32x46`` macros. The top
merges the macro layouts when it streams out the chip.

The LEF abstract contains the outline, the signal pins, obstructions on M1
to M9 with the reserved M7 tracks left open, and the VDD and VSS pins on M9
under each bump pad, which are the only supply pins. The abstract and the
timing models (three, and six from release 3.1 on) are also committed in
``views/``, and sign-off holds the
committed files equal to the ones just built. After a new layout,
``make update-views`` rebuilds the views and copies them there, and the
copies are committed with the layout.

The func models describe ``func`` with ``scan_en`` and ``test_mode`` held
low, one corner each. Their delays carry no OCV derate, so the top's 5%
derate must reach the instance. A func model has no arc at ``scan_out``,
because the block's constraints make those paths false in ``func``, and the
arcs of ``rst_n``, ``reg_rst_n`` and ``scan_in`` count no clock latency,
because the block bounds them by a core period without it. The section on
constraints below gives what the top adds for them. Timing through the SRAM
macros rests on their typical Liberty with a 10% derate and is an estimate.

From release 3.1 on, a shift model stands beside each func model. It
describes ``shift`` with ``scan_en`` and ``test_mode`` held high and the
tester's 10 ns clock on both ``clk`` and ``reg_clk``. In ``shift`` every
port is timed on the tester's clock, the reset pins and the scan ports
included, so the shift model has arcs at ``scan_out`` and counts the clock
latency in every arc like the block does. The cell is ``kalemie_sce`` in
both models, and a top reads the models of the mode that it times. Neither
model has arcs at ``scan_en`` or ``test_mode``, because both are held
constant, so the top must hold them at the mode's level. Releases before
3.1 have no shift model, and a top that times their shift reads the
netlist, the SPEF and the shift SDC.

ASAP7 has one set of extraction rules, so sign-off extracts the layout once
and times the slow, typical and fast corners on the same parasitics. The
SPEF view is that extraction, with the platform's via resistances, and the
timing models are written from it.

The SDC files hold the block's constraints of each mode as signed off,
resolved to the block's own ports and pins. Each port delay counts from the
clock pin of the register whose latency is nearest the mean (its
``-reference_pin``). In ``shift`` that register is one on the ungated part
of the tree, because OpenSTA does not clock a register through a clock gate
whose test enable is held high. They leave out the input drivers (``BUFx2``) that the
block's own sign-off assumes, because at the top the real drivers take
their place.

Outline and pins
================

The outline is a rectangle 1.6 times as tall as it is wide. The first
estimate was about 107 x 171 um. The outline was fixed at RTL freeze at
114.858 x 183.870 um. The north edge has no pins.

Every pin is a rectangle that touches its edge: 0.084 x 0.024 um on M4 on
the west and east edges, and 0.024 x 0.084 um on M5 on the south edge. The
tables give the pin centres in um from the block's lower-left corner, taken
from the LEF abstract (y on the west and east edges, x on the south edge).
Each bus is placed in bit order, bit 0 first, and each edge's pins follow
each other at one pitch without gaps.

West edge, north to south, 231 pins on M4 at a pitch of 0.288 um:

=======================  ===========  ==========
Pins                     Bit 0 or     Highest
                         single pin   bit
=======================  ===========  ==========
``s_axis_tvalid``        125.052
``s_axis_tdata[127:0]``  124.764      88.188
``s_axis_tkeep[15:0]``   87.900       83.580
``s_axis_tlast``         83.292
``s_axis_tuser[15:0]``   83.004       78.684
``s_axis_tready``        78.396
``cand_valid``           78.108
``cand_data[63:0]``      77.820       59.676
``cand_ready``           59.388
``clk``                  59.100
``rst_n``                58.812
=======================  ===========  ==========

East edge, north to south, 34 pins on M4 at a pitch of 0.288 um:

=======================  ===========  ==========
Pins                     Bit 0 or     Highest
                         single pin   bit
=======================  ===========  ==========
``res_valid``            96.684
``res_ready``            96.396
``res_data[31:0]``       96.108       87.180
=======================  ===========  ==========

South edge, west to east, 99 pins on M5 at a pitch of 0.144 um:

=======================  ===========  ==========
Pins                     Bit 0 or     Highest
                         single pin   bit
=======================  ===========  ==========
``reg_clk``              66.348
``reg_rst_n``            66.492
``reg_req``              66.636
``reg_write``            66.780
``reg_addr[11:0]``       66.924       68.508
``reg_wdata[31:0]``      68.652       73.116
``reg_ack``              73.260
``reg_rdata[31:0]``      73.404       77.868
``test_mode``            78.012
``scan_en``              78.156
``scan_in[7:0]``         78.300       79.308
``scan_out[7:0]``        79.452       80.460
=======================  ===========  ==========

The west and east pins are centred on the logic band between the macro
strips. The south pins are centred in the widest gap of the south macro
strip. The west-edge order is our reading of the prefilter's output order
and must be confirmed against the prefilter's pins.

Release 2.0 is 105.192 x 168.210 um. It has the same pins, each on the
same edge, in the same order and of the same size. Its band is lower, so
every west and east pin lies 7.824 um lower than the tables give, at the
same pitch, and its east edge is at x = 105.192 um. Its south pins stand
at 0.096 um (two M5 tracks) in the same order, from ``reg_clk`` at x =
67.644 um to ``scan_out[7]`` at 77.052 um, because the gap in its south
strip is narrower and bank 7's pin channel takes part of it.

Release 3.0 is 105.894 x 169.290 um, with the same pins on the same edges
in the same order and of the same size. Its band is 0.528 um higher than
release 2.0's, so every west and east pin lies 7.296 um lower than the
tables give, at the same pitch, and its east edge is at x = 105.894 um. Its
south pins stand at 0.096 um in the same order, from ``reg_clk`` at x =
68.268 um to ``scan_out[7]`` at 77.676 um, in the gap between the backs of
bank 7 and content macro 2.

Release 3.1 is 113.994 x 182.520 um, with the same pins on the same edges
in the same order and of the same size. Every west and east pin lies 0.672
um lower than the tables give, at the same pitch, and its east edge is at x
= 113.994 um. Its south pins stand at 0.096 um in the same order, from
``reg_clk`` at x = 76.812 um to ``scan_out[7]`` at 86.220 um, in the gap
between the backs of bank 7 and content macro 2.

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

For the first estimate of the outline, for the frozen one and for releases
2.0 and 3.0 this gives twelve bumps, six of each net. The table lists them
by their centres in um. At the first estimate the pads in the column at x =
100 were clipped to about 15 um by the east edge, at the frozen outline
they are whole, on release 2.0 they are 13.2 um wide and on release 3.0
13.9 um.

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

At peak-workload power release 1.1 draws 38.5 mW at the typical 0.7 V
supply (run s07 on commit cd0d1f7, and run e03 on release 1.1, whose
spare cells never switch). Of this, 20.9 mW are the SRAM macros
and 17.6 mW the cells. The current is static, so the same current enters
on VDD and leaves on VSS. The figures below are release 1.1's. Each
release and grade draws at peak:

=========================  ==========  ===========  ==========  ============  ======
Build                      Core clock  Peak power   Of it       IR drop at    Run
                                                    cells       1.25 x peak
=========================  ==========  ===========  ==========  ============  ======
release 1.1                1.125 GHz   38.51 mW     17.60 mW    1.53 / 1.37%  s10
1.2 GHz grade of 1.1, A0   1.2 GHz     39.64 mW     18.7 mW     1.97 / 1.42%  s10
1.2 GHz grade of 1.1, A1   1.2 GHz     39.64 mW     18.7 mW     1.97 / 1.42%  m04
release 1.2                1.125 GHz   33.52 mW     12.59 mW    1.52 / 1.38%  p04
release 2.0                1.125 GHz   33.79 mW     12.87 mW    1.77 / 1.40%  d06
release 3.0                1.125 GHz   35.78 mW     12.64 mW    1.20 / 1.15%  q05
=========================  ==========  ===========  ==========  ============  ======

For a 1.125 GHz slot of the frozen outline take release 1.2, and for a
chip that plans the smaller outline take release 2.0, or release 3.0 where
the prefilter sends long bursts of candidates. Release 3.0 books 3.2 mW
for its queue macro instead of 1.0 mW. Release 1.2 has release 1.1's
function, ports, pins and outline, draws 5.0 mW less in each engine at
peak, and about half at idle (6.6 against 12.1 mW of cells in our own idle
simulation, run p05). Take release 1.1 only where software must read
0x0000_0101 from ``REVISION``. The 1.2 GHz grade is release 1.1's logic
and the only build for a 1.2 GHz slot. Take its stepping A1, whose
``REVISION`` tells software the grade, and A0 only for chips already
built with it. There is no power release of the grade.

The worst drop of a rail sits where the grid's own drop is largest, or at
clock leaf buffers, the standard cells that draw the most current, at the
end of a short row fed along its rails from one strap. It therefore moves
with the clock tree from build to build. Release 3.0 draws 2.0 mW more than
release 2.0 and has the higher drop over most of the block, yet the lower
worst drop, because release 2.0's worst VDD pins are two leaf buffers on
one rail 3.5 um from their strap (run q05).

=============================  ===========  ===========
Rail current                   VDD          VSS
=============================  ===========  ===========
at peak power                  55.0 mA      55.0 mA
at 1.25 times peak power       68.8 mA      68.8 mA
=============================  ===========  ===========

The IR map at 1.25 times peak power comes from the same run. The worst
pins of both rails lie near the north edge, which has no bump row above
it, in the pin channels of the north macro strip.

====  =================  =============  ======================
Rail  Worst drop         Limit          Where (um)
====  =================  =============  ======================
VDD   10.7 mV (1.53%)    21.0 mV (3%)   (17.0, 181.2)
VSS   9.6 mV (1.37%)     21.0 mV (3%)   (17.0, 181.4)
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
the block's origin. At the frozen outline that is 599 tracks, on
release 2.0 548 and on release 3.0 552. No shape of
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

The tables below give the insertion delay of each tree, measured on the
finished layout of run r04 (commit 7fb4a32), which run s07 signed off
unchanged, with its extracted parasitics, one corner at a time. The ECO of
release 1.1 left the trees as they were, and run e03 measured the same
figures. The delay runs from the clock pin, driven as the constraints
drive every input, to each register and SRAM clock pin, without the OCV
derates. The skew is the spread over all of these pins, and the slew is the
worst at any pin of the tree. Both stay within the specification's bounds.
The figures are the same in ``func`` and ``shift``, because the mode
changes no cell of the trees. The last column gives the minimum and maximum
clock tree path of the committed Liberty model of the same corner at a
20 ps edge on the clock pin. They lie between 15 ps below and 3 ps above
the measured figures, mostly below, because the model starts from that
edge at the pin, while the measurement drives the pin through the input
driver of the constraints.
All times are in ps.

``clk``, 9,068 registers and 15 SRAM clock pins (the queue macro has
separate read and write clocks):

======  =====================  =====================  ====  =====  =============
Corner  Registers              SRAM clock pins        Skew  Slew   Liberty model
        min / mean / max       min / mean / max                    min / max
======  =====================  =====================  ====  =====  =============
SS      207.9 / 216.5 / 227.2  222.1 / 226.9 / 230.6  22.6  46.0   193.4 / 224.6
TT      158.4 / 165.2 / 175.3  169.7 / 174.8 / 177.7  19.3  39.1   147.8 / 176.3
FF      128.3 / 136.8 / 146.7  140.8 / 146.1 / 148.9  20.6  36.8   121.5 / 149.7
======  =====================  =====================  ====  =====  =============

``reg_clk``, 120 registers:

======  =====================  ====  =====  =============
Corner  Registers              Skew  Slew   Liberty model
        min / mean / max                    min / max
======  =====================  ====  =====  =============
SS      120.4 / 125.8 / 126.8   6.3  44.5   111.9 / 120.9
TT       94.1 /  98.0 /  99.0   4.9  39.2    89.4 /  96.3
FF       79.8 /  82.9 /  84.0   4.2  37.8    77.0 /  82.8
======  =====================  ====  =====  =============

In ``shift`` the ``reg_clk`` registers see the tester's edge about 90 ps
before the ``clk`` registers at SS. The scan chains cross between the two
domains only behind lockup latches, and those paths are timed in
``shift``.

The block has eight scan chains from ``scan_in[i]`` to ``scan_out[i]``.
``scan_en`` and ``test_mode`` are held at 1 in ``shift`` and at 0 in normal
operation.

Resets
======

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are
active low and may be driven asynchronously and independently of each
other and of either clock. Inside the block each goes through a
synchronizer of four flops, so a domain enters reset two cycles of its own
clock after the pin falls and leaves it four or five cycles after the pin
rises. Each clock must run while its reset is low.

=============  ============================  ===================================
Reset          Minimum low time              Clears
=============  ============================  ===================================
``rst_n``      16 ``clk`` cycles (14.2 ns)   candidate queue, pipeline, result
                                             queue, packet table, write pointer,
                                             counters, BIST state, error
                                             injection, drain fence
``reg_rst_n``  8 ``reg_clk`` cycles (40 ns)  register port, ``SCRATCH``
=============  ============================  ===================================

The resets may be released in either order, and one may be pulsed while the
other stays high. At bring-up we release ``rst_n`` first and ``reg_rst_n``
after it, so that the first register access to a core register is served at
once. The other order works too, but such an access then waits unanswered
until the core leaves reset. ``s_axis_tready`` and ``cand_ready`` rise one
``clk`` cycle after the core leaves reset, and a transfer offered in that
cycle is taken. Neither reset touches the macro contents, so loaded rules
survive a core reset, and the first packet after it is head-lost up to its
TLAST. In ``shift`` the synchronizers are bypassed by ``test_mode`` and the
reset pins are timed like any other input of the tester.

Register port
=============

The register port runs on ``reg_clk`` at 200 MHz with 2.0 ns of input and
output budget. It uses a four-phase handshake. The requester raises
``reg_req`` with ``reg_addr``, ``reg_write`` and ``reg_wdata`` stable, the
block raises ``reg_ack`` with ``reg_rdata`` valid, the requester drops
``reg_req``, and the block drops ``reg_ack``. Addresses 0x000 to 0x00F are
acknowledged at the first ``reg_clk`` edge that samples ``reg_req`` high
while the port is idle. Every other address
crosses to the core and back, so its access time is not fixed. The drain
fence, and rule accesses during BIST, can hold the acknowledge for a long
time. The register map is in the interface specification.

``REVISION`` (0x002) gives the layout release in its low 16 bits, major
number above minor, and the speed grade in bits 23:16, 0 for 1.125 GHz and
1 for 1.2 GHz. Release 1.0 reads zero there. A driver that runs on every
build reads it once, also during a core reset, and takes the grade from
bits 23:16 and the release from bits 15:0. The interface specification
gives the value of each build.

Releases and late changes
=========================

Release 1.1 is release 1.0 with one functional ECO on its routed database.
Ports, pins, pin order, outline, clock tree and the place of every 1.0 cell
are unchanged, and sign-off checks that against the 1.0 database. The
change adds ``REVISION`` and the spare cells below. Its figures are in the
README.

The layout holds 78 groups of spare cells on a 15.12 um grid over the
standard-cell area and the macros' pin channels. Each group has two NAND2, two NOR2, two inverters, an
AOI22, an OAI22, a buffer, a scan flop and a tie cell of each value, all of
the kit's x1 or x2 drive, with every input tied low and every output open.
A later release can therefore fix logic in metal alone, within 17.4 um of
Manhattan wire of any standard cell. Beside each of the 16 tie cells of ``REVISION`` stands
one of the other value, so the revision number itself can also change in
metal alone. Stepping A1 of the 1.2 GHz grade is such a fix, made on the
grade's routed layout with two spare cells of the nearest group: a new
``REVISION`` bit in metal alone, with no cell added, moved or resized and
only the five nets of the change rerouted (runs m01 to m04). A fix needs
spares of the right kinds near its logic, and a group has two of each
gate, so a change of more than a few gates in one place takes spares from
the next groups, 15 um further on.

Release 1.2
-----------

Release 1.2 is the power release of the 1.125 GHz block. Its logic is
release 1.1's with more registers behind clock gates, and its clock tree
sizes its buffers by load. It behaves at the ports and registers exactly
as release 1.1 does, except that ``REVISION`` reads 0x0000_0102. It is laid
out afresh by the same scripts with ``RELEASE=1.2``, in the same outline
and with the same pins, grid, bumps and reserved M7 tracks. Sign-off holds
its ports, pin shapes, pin order and outline to the final layout of release
1.1, so it fits the same slot. Its 78 spare groups and 16 revision tie pairs
are placed with the rest of its cells, as in the grade.

Its netlist, placement, clock tree and chain order are its own, so take all
its views together from ``build/release_1_2/views/`` (the LEF abstract and
timing models also in ``views/release_1_2/``). A top that takes release 1.2
sets ``kalemie_sce_release`` to 1.2 before it reads
``views/kalemie_sce.top.sdc``.

Release 2.0
-----------

Release 2.0 is release 1.2's logic in a smaller outline, for a chip that
places four engines in less area. It behaves at the ports and registers
exactly as release 1.2 does, except that ``REVISION`` reads 0x0000_0200.
Its die is 105.192 x 168.210 um, 17,694 um² against 21,119 um², with the
same ports on the same edges in the same order, as sign-off holds against
release 1.2's final layout. The pins lie at the offsets given under
Outline and pins, so a slot made for release 1.2 does not take it, and
the chip's floorplan must place it on its own outline. The bumps follow
the same 50 um array from its lower-left corner, and its 548 reserved M7
tracks follow the same rule. Take all its views together from
``build/release_2_0/views/`` (the LEF abstract and timing models also in
``views/release_2_0/``). A top that takes release 2.0 sets
``kalemie_sce_release`` to 2.0 before it reads
``views/kalemie_sce.top.sdc``.

Release 3.0
-----------

Release 3.0 is release 2.0 with a candidate queue of 64 entries, for a
prefilter that reports the candidates of a packet back to back. From an
idle block it accepts 93 candidates on consecutive cycles with
``cand_ready`` high, against 49 for release 2.0 (the bench's ``burst``
run). It behaves at the ports and registers as release 2.0 does, except
that ``cand_ready`` falls at 63 queued entries instead of 31 and
``REVISION`` reads 0x0000_0300. A deeper queue lets a candidate wait
longer, so the prefilter must keep candidates closer behind their payload
for a guaranteed window. At a full queue a window more than about 1,180
words old at acceptance can be lost (about 1,530 with 32 entries), and a
full queue of 64-byte rules in packets of 64 to 94 bytes can lose the
oldest packets from the packet table. Both give ``ST_NOT_IN_BUFFER``, as
the specification describes. Its die is 105.894 x 169.290 um, 17,927 um²,
with the pin offsets given under Outline and pins, so the chip's
floorplan must place it on its own outline. Take all its views together
from ``build/release_3_0/views/`` (the LEF abstract and timing models also
in ``views/release_3_0/``). A top that takes release 3.0 sets
``kalemie_sce_release`` to 3.0 before it reads
``views/kalemie_sce.top.sdc``.

Release 3.1
-----------

Release 3.1 is release 3.0 with a packet table of 128 entries. A full
queue of candidates for 64-byte rules in packets of 64 bytes or more no
longer loses their packets from the table, so only packets of 48 bytes or
less can still push a packet out of the table while its window is in the
ring. It behaves at the ports and registers as release 3.0 does, except for
those results and ``REVISION``, which reads 0x0000_0301. Its die is
113.994 x 182.520 um, 20,806 um², which fits within the frozen outline's
114.858 x 183.870 um, with the pin offsets given under Outline and pins,
and it draws 36.09 mW at peak. Its timing models
cover ``shift`` as well as ``func``. Take all its views together from
``build/release_3_1/views/`` (the LEF abstract and the six timing models
also in ``views/release_3_1/``). A top that takes release 3.1 sets
``kalemie_sce_release`` to 3.1 before it reads
``views/kalemie_sce.top.sdc``, and ``kalemie_sce_mode`` to shift for a run
in shift.

Speed grades
============

The block comes in two speed grades of the same release 1.1 logic: the
1.125 GHz block and a 1.2 GHz grade, which is laid out again for a core
period of 833.3 ps. The two are pin-compatible. They have the same outline,
the same pins with the same shapes, sides and order, the same reserved M7
tracks, the same M8 and M9 grid and the same bumps, and the port budgets are
the same in ps. Sign-off of the grade holds its ports, pin shapes, pin order
and outline to the final layout of release 1.1. The cell name is
``kalemie_sce`` in both.

The chip chooses a grade when it is built, by taking one grade's views for
every instance: GDS, LEF abstract, timing models, netlist with its chain
order, SPEF and IR map. Those of the 1.125 GHz block are in
``build/views/`` (the LEF abstract and timing models also in ``views/``),
those of the grade in ``build/grade_1200/views/`` (and
``views/grade_1200/``). The netlist, placement and clock tree of the grade
are its own, so its chain order, timing figures and power differ. Never mix
views of the two grades. A top that takes the 1.2 GHz grade sets
``kalemie_sce_period`` to 833.3 before it reads
``views/kalemie_sce.top.sdc``.

The grade comes in two steppings of one layout. Stepping A0 is the first,
and stepping A1 is A0 with a metal-only change that sets ``REVISION`` bit
16, so that it reads 0x0001_0101 and its speed-grade field reads 1. A1 has
A0's cells, places, clock tree, pins and timing to within the picoseconds
of run m05, and only five nets are routed differently. Its views are in
``build/grade_1200_a1/views/`` (and ``views/grade_1200_a1/``). Its LEF
abstract is A0's byte for byte, its GDS, netlist and SPEF carry the
change, and its timing models are written afresh from them. Take A1 for
new chips. A driver reads
``REVISION`` and takes the grade from bits 23:16. On A0 that field reads 0
like release 1.1, so a chip that carries A0 must tell software its grade
by its own means.

Scan
====

Every flop except those of the two reset synchronizers is on one of eight
scan chains, from ``scan_in[i]`` to ``scan_out[i]``. The chains are shifted
at 100 MHz: in ``shift`` the tester drives ``clk`` and ``reg_clk`` in phase
at 10 ns, and ``scan_in`` and ``scan_out`` have 3.0 ns budgets both ways.

==========  =============  ===========  ================================================
Mode        ``test_mode``  ``scan_en``  Operation
==========  =============  ===========  ================================================
``func``    0              0            normal operation, resets through the
                                        synchronizers, ``scan_out`` not timed
``shift``   1              1            one bit per rising edge on every chain, resets
                                        straight from the pins
==========  =============  ===========  ================================================

Only these two modes are timed. A capture cycle (``test_mode`` at 1,
``scan_en`` at 0) is not timed as a mode of its own.

=====  =====  ==============  =================================  ==============
Chain  Flops  Lockup latches  Clocks in shift order              ``scan_out``
=====  =====  ==============  =================================  ==============
0      1,147  1               115 on ``reg_clk``, 1,032 on       inverted
                              ``clk``
1      1,147  0               ``clk``                            inverted
2      1,148  0               ``clk``                            as shifted in
3      1,147  0               ``clk``                            inverted
4      1,147  0               ``clk``                            inverted
5      1,148  0               ``clk``                            as shifted in
6      1,147  0               ``clk``                            inverted
7      1,148  0               ``clk``                            as shifted in
=====  =====  ==============  =================================  ==============

The 9,179 flops are cut into chains of nearly equal length, and every chain ends in
the ``clk`` domain. Chain 0 passes from ``reg_clk`` to ``clk`` through one
lockup latch, which adds no shift cycle. The kit's scan flop has only an
inverting output, so flop ``p`` of a chain holds the bit shifted in ``p``
edges ago, inverted when ``p`` is odd, and a chain of an odd length delivers
the complement at ``scan_out``. For example, the first bit shifted into
chain 1 appears inverted at ``scan_out[1]`` after 1,147 rising edges.

The chain order file gives, for each chain, a header line with its ports,
flop and latch counts and the polarity at ``scan_out``, and then every flop
and lockup latch in shift order, position 1 next to ``scan_in``. A latch is
listed ahead of the flop that it feeds. The scan shift check simulates the
hand-off netlist through every chain and compares each flop and latch with
its listed position. The order comes from the scan stitching after the first
placement, so a new layout brings a new order: always take the chain file
and the netlist of the same build.

Constraints the top must add
============================

The timing models carry most of the block's exceptions by what they leave
out: where the block checks no hold, the model has no hold arc, and the
false paths to ``scan_out`` leave that pin without arcs. Two bounds can't be
written in Liberty. The reset pins must reach their synchronizers, and the
scan inputs in ``func`` their first flops, within one core period without
clock latency. The top applies these bounds at the pins of every instance,
with the OCV derate that the models leave out. Release 1.2's outputs take
1% more late derate. On a first layout of release 1.2 the layout tool's
slow model read the clock to ``cand_ready`` and ``s_axis_tready`` 2.3 ps
earlier than the block did, on paths with slow edges inside the block. The
final layout's model reads at most 1.2 ps early, and the margin stays,
because that error depends on the layout. Release 3.0's outputs take the
same 1%, because its slow model reads ``s_axis_tready`` 2.4 ps early. That
arc, like those of release 1.2, leaves the core reset synchronizer through
its inverter tree, and the model's tables interpolate its delay between
clock edges of 0 and 40 ps at the pin. A top sets ``kalemie_sce_release``
to 1.2 or 3.0 when it takes that release.

In ``shift`` the top adds derates only. The tester's clock reaches every
pin, ``test_mode`` passes the reset pins straight to the logic, and the
scan ports have their 3.0 ns budgets, so the shift model times every port
with the clock latency as the block does and no pin needs a bound of its
own. The reset pins there drive long reset trees with slow edges, on which
release 3.1's slow shift model read up to 5.3 ps early, so in ``shift`` the
instance takes 1% more late derate on its delays and on its checks. The
top drives ``clk`` and ``reg_clk`` of each instance from the
one tester clock, in phase. A top that times ``shift`` on the shift models
sets ``kalemie_sce_mode`` to ``shift`` before it reads the lines, and the
default is ``func``. The lines are those of ``views/kalemie_sce.top.sdc``:

.. code-block:: tcl

   # Constraints that a top adds for every kalemie_sce instance, beside its own derates

   # Mode of the top's run. A top that times scan shift on the shift models sets it to shift first.
   if {![info exists ::kalemie_sce_mode]} {
     set ::kalemie_sce_mode func
   }
   if {$::kalemie_sce_mode ni {func shift}} {
     error "kalemie_sce_mode is '$::kalemie_sce_mode', expected func or shift"
   }

   # One core period of the grade in the slot. A top that takes the 1.2 GHz grade sets it to 833.3 first.
   if {![info exists ::kalemie_sce_period]} {
     set ::kalemie_sce_period 888.9
   }

   # Release in the slot. A top that takes release 1.2 or 3.0 sets it to that number first.
   if {![info exists ::kalemie_sce_release]} {
     set ::kalemie_sce_release 1.1
   }

   # On a first layout of release 1.2 the slow timing model read the clock to two outputs 2.3 ps early,
   # against arcs of about 550 ps. The error follows slow edges inside the block, so release 1.2's
   # outputs take 1% more late derate.
   # In shift the reset pins reach the logic through the bypass of their synchronizers and through reset
   # trees with edges of up to 136 ps. On the first layouts of release 3.1 the slow shift models read the
   # paths from rst_n to outputs up to 3.7 ps early and the check at reg_rst_n up to 5.3 ps early, so in
   # shift the delays and the checks of the instance take 1% more late derate.
   # The slow timing model of release 3.0 reads s_axis_tready 2.4 ps early, against an arc of about
   # 560 ps that leaves the core reset synchronizer through its inverter tree, and on a layout in a larger
   # outline it read res_valid 2.2 ps early on a path of the same kind. Release 3.0's outputs therefore
   # take 1% more late derate too.
   set kalemie_sce_late_derate [expr {$::kalemie_sce_release in {1.2 3.0} || $::kalemie_sce_mode eq "shift" ? 1.06 : 1.05}]

   foreach sce [get_cells -hierarchical -filter "ref_name == kalemie_sce" *] {
     set name [get_full_name $sce]

     # The timing model holds delays without OCV derate
     set_timing_derate -cell_delay -early 0.95 $sce
     set_timing_derate -cell_delay -late $kalemie_sce_late_derate $sce
     if {$::kalemie_sce_mode eq "shift"} {
       set_timing_derate -cell_check -late 1.01 $sce
     }

     # In shift the reset and scan pins are timed on the tester's clock like every other pin, and the
     # shift model carries their arcs with the clock tree. The bounds below belong to func alone.
     if {$::kalemie_sce_mode eq "func"} {
       # Reset pins reach their synchronizers within one core period, with no hold check
       set reset_pins [get_pins [list $name/rst_n $name/reg_rst_n]]
       set_max_delay -ignore_clock_latency $::kalemie_sce_period -to $reset_pins
       set_false_path -hold -to $reset_pins

       # Scan inputs are idle in func and bounded like a crossing
       set scan_pins [get_pins $name/scan_in*]
       set_max_delay -ignore_clock_latency $::kalemie_sce_period -to $scan_pins
       set_false_path -hold -to $scan_pins
     }
   }

The check of the timing models (``make check-timing-models``) times the
block flat on its netlist and SPEF, and each model in a wrapper with the
same port budgets, first alone and then with these lines, at SS, TT and FF.
With them no port reads better than the block by more than 2 ps, the limit
of the interpolation in the model's tables. Port by port at SS:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Port
     - Block
     - Model alone
     - With the lines above
   * - ``rst_n``, ``reg_rst_n``
     - bounded at 888.9 ps, no hold (741 and 780 ps of slack)
     - untimed
     - 6 to 12 ps tighter than the block
   * - ``scan_in[7:0]``
     - bounded at 888.9 ps, no hold (92 to 197 ps of slack)
     - timed against the first flop's clock, 29 to 34 ps tighter.
       ``scan_in[0]``, whose first flop is on ``reg_clk``, reads as a
       crossing with -616 ps of slack
     - 6 to 11 ps tighter
   * - ``scan_out[7:0]``
     - false
     - no arc
     - no arc
   * - ``s_axis_tuser``, ``s_axis_tvalid``
     - timed
     - up to 10 ps tighter in setup and 22 ps in hold
     - the same
   * - register port inputs, ``res_ready``
     - timed
     - 3 to 6 ps tighter
     - the same
   * - all other ports
     - timed
     - within 2 ps
     - within 2 ps

Without a derate on the instance, the outputs read about 10 ps better than
the block in setup and 25 ps better in hold at SS. The ports where the model
is tighter need nothing, since it errs on the safe side there. The crossings
between ``clk`` and ``reg_clk`` lie inside the block, so no port arc depends
on them.

For release 3.1 the check also times the block flat in ``shift`` and
compares it with the shift models, alone and with the lines above read in
``shift``, at the same three corners. OpenSTA passes no rising edge through
a clock gate whose test enable is held high, so on its own it leaves every
register behind the block's clock gates unclocked in ``shift``. On release
3.0's layout that took the first flops of three chains and the last flops
of six out of the timing. The check therefore times the flat block in ``shift`` on copies of
the register libraries in which the gate's arc from ``CLK`` to ``GCLK`` has
no condition. The layout tool, which writes the models, times these
registers as they are. Port by port at SS in ``shift``:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Port
     - Block
     - Model alone
     - With the lines above
   * - ``scan_in[7:0]``
     - timed, 6.74 to 6.81 ns of setup slack and 25 to 124 ps of hold
     - within 2 ps
     - within 2 ps
   * - ``scan_out[7:0]``
     - timed, 6.58 to 6.75 ns of setup slack and 184 to 331 ps of hold
     - within 2 ps
     - 5 to 7 ps tighter in setup
   * - ``rst_n``, ``reg_rst_n``
     - timed, with hold
     - up to 3.5 ps better in setup
     - ``reg_rst_n`` 2.6 ps tighter, ``rst_n`` within 2 ps
   * - ``res_valid``, ``cand_ready``, ``s_axis_tready``
     - timed, worst path from ``rst_n``
     - up to 3.7 ps better in setup
     - within 2 ps
   * - register port, ``res_data``
     - timed
     - within 2 ps, ``reg_write`` 6 ps tighter
     - 4 to 10 ps tighter in setup
   * - ``s_axis_tuser``, ``cand_valid``
     - timed
     - up to 6 ps tighter in setup and 23 ps in hold
     - the same
   * - all other ports
     - timed
     - within 2 ps
     - within 2 ps

Without the extra 1% the shift models read the paths from the reset pins
up to 3.7 ps better than the block at SS, which the check rejects. The
figures are those of one layout of release 3.1 and move with every new
layout.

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
