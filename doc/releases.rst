====================
Kalemie-SCE releases
====================

Kalemie-SCE is built as one flat level, ``kalemie_sce``, in the ASAP7 PDK
at 1.125 GHz, with about 30,000 synthesized cells and 14 SRAM macros.
Release 1.1 is a functional ECO on the routed layout of release 1.0, and it
also comes as a 1.2 GHz speed grade, laid out afresh from the same RTL and
scripts. Release 1.2 is the power release of the 1.125 GHz block: release
1.1's function with more clock gates, laid out afresh, drawing 33.5 mW at
peak against release 1.1's 38.5 mW. Stepping A1 of the grade is a
metal-only change on the grade's routed layout (stepping A0) that gives
``REVISION`` a speed-grade field, made with two spare cells. All are
pin-compatible with release 1.1. Release 2.0 is release 1.2's logic laid
out afresh in an outline 16% smaller, with the same ports in the same order
on each edge. Release 3.0 is release 2.0 with a candidate queue of 64
entries instead of 32, so that the block takes bursts of about 90
candidates on consecutive cycles, in an outline of its own. Release 3.1 is
release 3.0 with a packet table of 128 entries instead of 64, so that a full
queue of candidates never loses its packets from the table while their
windows are in the ring, in an outline of its own within the frozen one.
"Release 1.2" and "the 1.2 GHz grade" are different builds. The README gives the table of
builds and their figures against the targets.

Release 1.0
===========

Release 1.0 is commit 7e6e45f, signed off by ``make signoff`` on a clean
checkout of that commit (run s08) with SIGNOFF PASS and 31 checks, the
frozen check not applicable. Its RTL, testbench and layout scripts are
unchanged in this tree, and ``make release-1.0`` builds its finished layout and GDS from them, the
start of the ECO. Its sign-off configuration and committed views are those
of commit 7e6e45f. ``make release-1.1``, or ``make final``, builds the
layout of release 1.1 on top of it.

Release 1.1
===========

Release 1.1 adds the read-only ``REVISION`` register at 0x002, which reads
0x0000_0101, so that software can tell the layout it runs on. Each bit is a
tie cell of its own with a tie of the other value beside it. The release
also places 78 groups of spare cells over the standard-cell area and the
macros' pin channels (1.5% of the cell area, every standard cell within
17.4 um of a group), so that a later fix can be made in metal alone. It is
made as an ECO on the finished database of release 1.0. The RTL and test
changes are a patch in ``eco/``, applied to a copy of ``rtl/``, ``model/``
and ``tb/``, and the stage ``flow/eco.tcl`` applies the netlist patches of
``eco/`` to the 1.0 layout. The hand-made netlist patches are proved equal
to the resynthesized RTL of release 1.1 by sign-off's ``equiv`` and ``rtl``
checks.

Release 1.1 is commit 8323577. ``make signoff`` on a clean checkout of
that commit (run s09) gives SIGNOFF PASS with 32 checks, the ``frozen``
check applied, the committed views rebuilt equal, five planted faults
caught and the figures within 2% of the record, and every check of the
project passes. ``signoff run signoff/kalemie_sce.toml --release`` on the
same build also gives SIGNOFF PASS. The frozen check starts from the final
DEF of release 1.0 (SHA-256 prefix 508a516476b4, rebuilt byte for byte)
and holds ports, pins, pin order, outline, clock tree and the place of
every 1.0 cell. Nothing is open, so there is no ``signoff/pending``. The
commits after the release add only the s09 record and the README's account
of it. Its routed layout, drawn by ``make final`` with the macro strips in
grey and without M8 and M9, is ``runs/kalemie_sce.png`` (runs e03 and s09).

===================  =====  ===============================================
Frozen check         Value  Note
===================  =====  ===============================================
cells added          895    989 placed, 94 tie cells without a connection
                            not counted
cells removed        0
cells resized        0
cells moved          0      fill aside, which the ECO removes and puts back
                            around its new cells
nets rerouted        199    147 touched by the ECO and 52 neighbours whose
                            wires crossed a new cell's pins
===================  =====  ===============================================

=======================================  ============  ============
Figure                                   Release 1.0   Release 1.1
=======================================  ============  ============
setup slack, func at SS                  +31.7 ps      +31.6 ps
hold slack, worst                        +8.3 ps       +8.0 ps
power at peak workload                   38.506 mW     38.507 mW
IR drop at peak, VDD / VSS               1.22 / 1.10%  1.22 / 1.10%
=======================================  ============  ============

The 1.2 GHz grade
=================

The grade runs the core clock at 833.3 ps (1.2 GHz) at SS, 0.63 V and 100 C.
Every other limit is release 1.1's, with the port budgets unchanged in ps
and the bound on crossings at one core period. It is built from the sources
of release 1.1 by the same scripts with ``GRADE=1200`` (``make grade-1200``):
synthesis at the grade's clock, then every layout stage afresh in the
frozen outline, with the same pins, grid, bumps and reserved M7 tracks.
Its 78 spare groups and 16 revision tie pairs are placed with the rest of
its cells. It reads ``REVISION`` 0x0000_0101 like release 1.1, and the chip
tells the grades apart. Its picture is ``runs/kalemie_sce_1200.png``.

The routed layout of release 1.1 timed at 833.3 ps missed setup by 24.0 ps
on 17 endpoints, mostly ``res_ready`` into the result counters (run g01).
The grade's own first layout met every bar (run g02), and its whole
sign-off, ``signoff run signoff/kalemie_sce_1200.toml``, gave SIGNOFF PASS
(run g03). The frozen check holds ports, pin shapes, pin order and outline
to the final layout of release 1.1, so the sign-off command itself shows
that the grade is pin-compatible, and a planted pin move is caught.

The grade's first layout is now called stepping A0. Stepping A1, below,
replaces it for new chips. The grade's release commit is 7616deb. ``make
signoff`` on a clean checkout of that commit (run s10) signed off both configurations, release 1.1 with
32 checks and the grade with 32, every check of the project passed for
both, and ``signoff run ... --release`` on the same build passed for both.
The clean build gave release 1.0, release 1.1 and the grade their final
DEFs byte for byte (508a516476b4, e14393e9549d and d94c3f636c85). Both
grades are closed. Nothing is open for either, so there is neither a
``tb/pending`` nor a ``signoff/pending``. Run g04 compares the grades
figure by figure.

=====================================  ==============  ==============
Figure                                 Release 1.1     1.2 GHz grade
=====================================  ==============  ==============
core period                            888.9 ps        833.3 ps
setup slack, worst at SS               +31.6 ps        +33.3 ps
hold slack, worst                      +8.0 ps         +9.6 ps
power at peak workload, TT             38.51 mW        39.64 mW
SLVT share of logic cells              4.0%            5.6%
placed standard cells                  40,870          41,234
cell area                              6,629.7 um²     6,677.8 um²
IR drop at peak, VDD / VSS             1.22 / 1.10%    1.58 / 1.13%
clock skew, worst corner               22.6 ps         28.2 ps
=====================================  ==============  ==============

Stepping A1 of the 1.2 GHz grade
================================

Stepping A1 is the 1.2 GHz grade with one change made in metal alone on
the routed layout of stepping A0, so that software can read the grade from
the block. ``REVISION`` gains a speed-grade field in bits 23:16, which reads
1, so A1 reads 0x0001_0101, and every other build keeps its value. The RTL
and test change is a patch on top of release 1.1's sources
(``eco/grade_1200_a1.patch``), which changes the expected ``REVISION``
value in the reference model and in the bench's first read and nothing
else in ``tb/``. On the layout only bit 16 changes. A change list
(``eco/grade_1200_a1_changes.txt``) ORs the existing decode of a local read
of ``REVISION`` into the bit's read data with a NOR2 and an inverter of
the spare group nearest the logic, group 10 at 3.6 um on A0's mended layout
(runs m01 and u02), and the stage
``flow/metal_eco.tcl`` applies it to A0's finished database and reroutes
the nets that changed (run m02). ``make grade-1200-a1`` builds it, with
``GRADE=1200 STEPPING=A1`` for any other target and its build in
``build/grade_1200_a1/``. The next metal fix is a new list for the same
stage. Its picture of spare cells, with the two used ones in blue, is
``runs/kalemie_sce_1200_a1_spares.png``.

Its whole sign-off, ``signoff run signoff/kalemie_sce_1200_a1.toml``, gave
SIGNOFF PASS with 32 checks (run m04), with the grade's locked limits, a
frozen check of ``base_layers``, ``clock_tree``, ``ports``, ``pins``,
``pin_order`` and ``outline`` against A0's final DEF (d94c3f636c85),
``equiv`` against the resynthesized patched RTL and ``rtl`` against the
patched RTL, and three planted faults caught: a used spare moved by one
site (frozen), the field answering at 0x003 (bench) and a write to
``REVISION`` acknowledged with the field (rtl). Every check of the project
passed. Stepping A1's release commit is 7503222. ``make signoff`` on a
clean checkout of that commit (run s12) signed off release 1.1, both
steppings of the grade and release 1.2, each with 32 checks, every check
of the project passed for all four, and ``signoff run
signoff/kalemie_sce_1200_a1.toml --release`` on the same build passed. The
clean build gave every final DEF byte for byte, stepping A1's being
eac9a505da73. Stepping A1 is closed. Nothing is open for it, so there is
neither a ``tb/pending`` nor a ``signoff/pending``. The commits after it
add only the s12 record and the README's account of it.

===================  =====  ==========================================
Frozen check         Value  Note
===================  =====  ==========================================
cells added          0
cells removed        0
cells resized        0
cells moved          0      fill stays as it was
nets rerouted        5      the five nets of the change list, on M1 to
                            M4, and no other net (run m02)
===================  =====  ==========================================

=====================================  ==============  ==============
Figure (run m05)                       Stepping A0     Stepping A1
=====================================  ==============  ==============
``REVISION``                           0x0000_0101     0x0001_0101
setup slack, worst at SS               +33.3 ps        +31.2 ps
hold slack, worst                      +9.6 ps         +9.6 ps
power at peak workload, TT             39.639 mW       39.639 mW
IR drop at peak, VDD / VSS             1.58 / 1.13%    1.58 / 1.13%
wire length                            293,418 um      293,434 um
=====================================  ==============  ==============

The worst setup path is the same in both, with equal data delays. Sign-off
counts port budgets from the register clocked nearest the mean arrival,
and femtoseconds of extracted clock delay tipped that choice to a register
clocked 2.1 ps later (run m05). Spares left by region are in run m03: the
change used one NOR2 and one inverter of the 936 grouped spares.

Release 1.2
===========

Release 1.2 spends the 1.125 GHz block's timing margin on power and keeps
release 1.1's function, ports, pin shapes, pin order and outline. It reads
``REVISION`` 0x0000_0102. Its patch (``eco/release_1_2.patch``, on top of
release 1.1's sources as 1.1's is on 1.0's) gives 2,898 registers that load
rarely a clock gate per entry or per word: the comparator's and filter's
FIFO entries, the event counters, the bank read registers, the gather
words and the comparator's candidate slots. Each enable is the load
condition that the registers had before, and each gate goes through the
``clock_gate`` wrapper with its test enable on ``scan_en``. The clock tree
sizes its buffers by load instead of using ``BUFx12`` alone. It is laid out
afresh by the same scripts with ``RELEASE=1.2`` (``make release-1.2``), in
the frozen outline with the same grid, bumps, pins and reserved M7
tracks, and its spare groups and revision tie pairs are placed with the
rest of its cells. Its picture is ``runs/kalemie_sce_r12.png``.

Run p01 split release 1.1's 17.60 mW of logic power: 7.68 mW at register
clock pins and 4.51 mW in the clock tree, with most registers taking every
edge and changing in a few cycles out of a hundred. The gates alone took
4.01 mW off (run p02), and the tree sized by load 0.84 mW more (run p03).
Sized alone on release 1.1's logic the tree gained nothing. Release 1.2's
whole sign-off, ``signoff run signoff/kalemie_sce_r12.toml``, gave SIGNOFF
PASS with 31 checks (run p04, on the layout of commit 000b706), with
``power_mw`` at 33.516 mW against the goal of 36.75 mW, and every check of
the project passed. The logic's share is 12.59 mW, 71.5% of release 1.1's.
Run p05 compares the two releases figure by figure. The idle block, from
our own simulation, draws 6.6 mW of cells against release 1.1's 12.1 mW.
Release 1.2's release commit is c9b4f5b. ``make signoff`` on a clean
checkout of that commit (run s11) signed off release 1.1, the grade and
release 1.2, each with 32 checks, every check of the project passed for
all three, and ``signoff run signoff/kalemie_sce_r12.toml --release`` on
the same build passed. The clean build gave every final DEF byte for byte,
release 1.2's being b1683d514caf. Release 1.2 is closed. Nothing is open
for it, so there is neither a ``tb/pending`` nor a ``signoff/pending``.

=====================================  ==============  ==============
Figure                                 Release 1.1     Release 1.2
=====================================  ==============  ==============
power at peak workload, TT             38.51 mW        33.52 mW
of it the logic                        17.60 mW        12.59 mW
setup slack, worst at SS               +31.6 ps        +37.1 ps
hold slack, worst                      +8.0 ps         +8.2 ps
clock gates, gated registers           160, 3,472      210, 6,370
clock tree buffers                     614             1,012
clock skew, worst corner               22.6 ps         29.4 ps
SLVT / LVT share of logic cells        4.0 / 4.7%      4.8 / 4.4%
placed standard cells                  40,870          37,002
cell area                              6,629.7 um²     6,250.9 um²
IR map at 1.25 times peak, VDD / VSS   1.53 / 1.37%    1.52 / 1.38%
wire length                            294,657 um      281,989 um
=====================================  ==============  ==============

Release 2.0
===========

Release 2.0 is the same block in less area, for a chip that places four
engines. Its logic is release 1.2's, and its patch on top of release 1.2's
sources (``eco/release_2_0.patch``) only sets ``REVISION`` to 0x0000_0200,
in the RTL and in the bench's first read. It is laid out afresh by the same
scripts with ``RELEASE=2.0`` (``make release-2.0``), in an outline that
the floorplan stage sizes for 60% starting utilization: 105.192 x 168.210
um, 17,694 um² against the frozen outline's 21,119 um², 1.60 times as tall
as wide. Its picture is ``runs/kalemie_sce_r20.png``.

We planned the floorplan from a survey of release 1.2's routed layout
(run d01, ``make floorplan-survey``): the band between the macro strips
loses all of the 15.7 um of lost height, the pin channels' band ends
were the tightest places already, and the bank arbiter's paths keep over
460 ps of slack. Three floorplans were judged at global route (runs d02,
d04 and d05). All keep release 1.2's strips, macro order and mirroring.
The kept one gives the 7.56 um that release 1.2 leaves behind the rule
descriptor to the channel of banks 2 and 3, puts the register and scan
pins at 0.096 um beside bank 7's pin channel instead of in it, and keeps
the first placement out of the last 6 um of each channel at the band. Its
global route ended with no overflow and a tightest place of 96%, where the
first two had 98 and 99%. The macros' clock pins now stay on the clock
nets for the tree builder, which puts every macro inside the registers'
spread, so the clock skew is 14.1 ps against release 1.2's 29.4 ps (run
d03). An independent review of the plan and the first layout found six
faults (design review, rows D19 to D24), which the kept floorplan and the
documents carry.

Its whole sign-off, ``signoff run signoff/kalemie_sce_r20.toml``, gave
SIGNOFF PASS with 31 checks (run d06, commit ad41e4b, final DEF
c4462a269f86), with the release 1.2 limits as locked, a frozen check of
``ports`` and ``pin_order`` against release 1.2's final DEF, goals of at
most 17,750 um² of die (17,694) and 36.75 mW at peak (33.79), and three
planted faults caught (two pins swapped, and two clock gate faults in the
bench). Every check of the project passed on the same build, and
``signoff run signoff/kalemie_sce_r20.toml --release`` on it passed with 32
checks. Release 2.0's release commit is ad41e4b. ``make signoff`` on a
clean checkout of that commit (run s13) signed off release 1.1, both
steppings of the grade, release 1.2 and release 2.0, each with 32 checks,
and every check of the project passed for all five. The clean build gave
every final DEF byte for byte, release 2.0's being c4462a269f86. Release
2.0 is closed. Nothing is open for it, so there is neither a
``tb/pending`` nor a ``signoff/pending``. The commits after it change only
documents, run records, the tools' README and a comment in the Makefile.
The pins keep release 1.2's pitch on the west and east edges and move with
the band. The integration notes give their offsets.

=====================================  ==============  ==============
Figure                                 Release 1.2     Release 2.0
=====================================  ==============  ==============
die                                    114.9 x 183.9   105.2 x 168.2
                                       um              um
die area                               21,118.9 um²    17,694.3 um²
starting utilization                   50.05%          60.05%
setup slack, worst at SS               +37.1 ps        +35.3 ps
hold slack, worst                      +8.2 ps         +9.4 ps
power at peak workload, TT             33.52 mW        33.79 mW
IR map at 1.25 times peak, VDD / VSS   1.52 / 1.38%    1.77 / 1.40%
clock skew, worst corner               29.4 ps         14.1 ps
wire length                            281,989 um      296,937 um
=====================================  ==============  ==============

Release 3.0
===========

Release 3.0 is release 2.0 with the candidate queue in the kit's
``fakeregfile_64x64`` register file, 64 entries deep, for a prefilter that
reports the candidates of a packet back to back. Its patch on top of
release 2.0's sources (``eco/release_3_0.patch``) adds the wrapper
``regfile_64x64_wrap`` with a clock gate on each macro clock, sets the depth
and the widths that follow from it and sets ``REVISION`` to 0x0000_0300. In
the bench it adds the project's own model of the macro, moves the macro
checks to its pins, checks the ready rule and the queue's level at the
macro's pins in every run, and adds the ``burst`` run and cases for a
reset, a parity error and BIST at the new depth (run q04). From an idle
block it accepts 93 candidates on consecutive cycles with ``cand_ready``
high, against 49 for release 2.0 measured the same way (``make RELEASE=2.0
burst-compare``). It is laid out afresh with ``RELEASE=3.0`` (``make
release-3.0``) in an outline that the floorplan stage sizes for 60%
starting utilization of its own netlist: 105.894 x 169.290 um, 17,927 um²,
against a goal of at most 18,100. Its picture is
``runs/kalemie_sce_r30.png``.

The plan, in the specification's Release 3.0 section, was read
independently before any RTL (design review, rows D25 to D33). The reading
found two high faults. The ready rule was stated so that a 65th entry could
be written, and the queue macro's clock pins on the free clock would have
drawn 6.2 mW, which the specification now avoids with the clock gates. The
floorplan was planned from a survey of release 2.0's layout (run q01). The
new queue is 2.28 um wider and the core only 0.7 um wider, so the south
strip is rearranged: the queue's pins face a channel of its own, banks 4
to 7 pair up with their pin edges facing, and the south pins sit between
two macro backs. The first layout routed clean but left the queue's channel
too narrow for a spare group (run q02). The second one, kept, routed with
no overflow and a tightest area of 91%, and puts the spares back at release
2.0's share and distance (run q03).

Its first whole sign-off (run q03, commit fb7973e with the bench fix of
commit 9fefc61, final DEF d904c27d6ea8) gave SIGNOFF OPEN with 28 checks
passed, the frozen check of ports and pin order against release 2.0's final
DEF and three planted faults caught among them. Power, ir and the power
goal were open, because the block's locked limits booked 1.0 mW for
``fakeregfile_32x46``, the queue macro of the earlier releases, and the
command rightly refuses a figure for a macro that the layout doesn't have.
The fault was in the limits, not in the command, although
``signoff/pending`` gave the three rows a reason that started with
``tool:``. Until then the project's own power sum and grid solve stood in,
and they gave the figures that the command now gives (run q05).

Release 3.0 now has locked limits of its own, the block's with the queue
macro booked at 3.2 mW (design review, row D26), and its configuration
includes them in place of the block's. On the same layout its whole
sign-off gave SIGNOFF PASS with 32 checks (run q05, commit 1fa6528), with
35.78 mW at peak against the goal of 36.75 mW, a worst drop of 0.96% on
VDD and 0.92% on VSS at peak, and 1.20% and 1.15% in the IR map at 1.25
times peak. ``signoff run signoff/kalemie_sce_r30.toml --release`` passed
on the same build, and every check of the project passed. ``make signoff``
on a clean checkout of commit 1fa6528 (run s15) signed it off again with
the other five builds and rebuilt its final DEF byte for byte. Release 3.0
is closed. Nothing is open for it, so there is neither a ``tb/pending``
nor a ``signoff/pending``.

Release 3.0's worst drop is lower than release 2.0's although it draws 2.0
mW more. Over most of the block its drop is the higher one. Release 2.0's
worst VDD pins are two clock leaf buffers on one rail at the end of a short
row, 3.5 um from the strap that feeds them, and half of their 9.91 mV lies
in M1 and M2. Release 3.0 has no leaf buffer that far along a loaded rail,
so its worst pins lie at the south edge, where the grid's own drop is
largest (run q05). Its IR map is ``runs/q05_ir_map_r30.png``.

=====================================  ==============  ==============
Figure                                 Release 2.0     Release 3.0
=====================================  ==============  ==============
die                                    105.2 x 168.2   105.9 x 169.3
                                       um              um
die area                               17,694.3 um²    17,926.8 um²
queue                                  32 entries      64 entries
candidates accepted back to back       49              93
setup slack, worst at SS               +35.3 ps        +39.8 ps
hold slack, worst                      +9.4 ps         +7.5 ps
power at peak workload, TT             33.79 mW        35.78 mW
IR map at 1.25 times peak, VDD / VSS   1.77 / 1.40%    1.20 / 1.15%
clock skew, worst corner               14.1 ps         14.2 ps
wire length                            296,937 um      296,466 um
=====================================  ==============  ==============

Release 3.1
===========

Release 3.1 is release 3.0 with a packet table of 128 entries, so that a
full queue of candidates no longer outwaits the table (design review, row
D28). Its patch on top of release 3.0's sources (``eco/release_3_1.patch``)
sets the depth and the 7-bit indices that follow from it, gates every
register of the entries, and sets ``REVISION`` to 0x0000_0301. The ports,
the macros and every other unit are release 3.0's. The plan compared the
deeper table with holding ``cand_ready`` low on table pressure, which is
smaller but cannot keep the packet of a candidate that is already queued,
and took the deeper table (run t01). An independent reading of the plan
found nine faults, among them the missing power estimate and a bound that
left out the table's clear after a reset or BIST (rows D34 to D42).

Its bench fills the 64-entry queue with candidates for 64-byte rules in
64-, 80- and 94-byte packets at line rate and counts the candidates that
the reference model marks as lost from the table. Release 3.1 loses none.
The same run on release 3.0's RTL (``make RELEASE=3.1 table-compare``)
loses 55 in 64-byte packets, 24 in 80-byte packets and none in 94-byte
packets, 79 in all. The bench also closes three carried weaknesses: the
burst run's closing case reaches a full lap, every write acknowledge must
return zero read data, and the register side's first acknowledge after
``reg_rst_n`` rises must come at the fifth edge, which catches the
register reset synchronizer's first stage stuck at 1 (run t03).

The first routed layout drew 37.80 mW at peak, 1.05 mW over the goal,
because the new entries' flags and gates sat on the free clock. With every
register of the entries gated it draws 36.09 mW (run t02). It is laid out
afresh with ``RELEASE=3.1`` (``make release-3.1``) in an outline sized for
60% starting utilization of its own netlist, 113.994 x 182.520 um,
20,806 um², within the frozen outline's 21,119 um². Holding the table in
the west of the band in the first placement raised the wire length by 70%
and congested the global route, so the placer keeps its free choice.
Release 3.1's timing models cover ``shift`` as well as ``func``.

=====================================  ==============  ==============
Figure                                 Release 3.0     Release 3.1
=====================================  ==============  ==============
die                                    105.9 x 169.3   114.0 x 182.5
                                       um              um
die area                               17,926.8 um²    20,806.2 um²
packet table                           64 entries      128 entries
synthesized cells                      30,467          40,674
placed instances                       37,001          50,671
candidates lost from the table         79              0
candidates accepted back to back       93              93
setup slack, worst at SS               +39.8 ps        +53.5 ps
hold slack, worst                      +7.5 ps         +7.7 ps
power at peak workload, TT             35.78 mW        36.09 mW
IR drop at peak, VDD / VSS             0.96 / 0.92%    1.25 / 1.05%
clock skew, worst corner               14.2 ps         17.8 ps
tightest area of the last global       91%             95%
route
spare groups, share, farthest cell     78, 1.60%,      108, 1.63%,
                                       14.8 um         14.2 um
wire length                            296,466 um      390,056 um
=====================================  ==============  ==============

reg_ack in a register reset
===========================

Every build from release 1.1 on drops ``reg_ack`` from the third
``reg_clk`` edge after ``reg_rst_n`` falls, as the interface specification
gives, where it could before still be high at that edge. ``reg_port``
holds the acknowledge in ``ack_held`` and drives the port with ``ack_held``
AND the domain reset, because the flop's synchronous clear acts one edge
after the domain enters reset. The change is ``eco/reg_ack_reset.patch``,
applied to release 1.1's sources after release 1.1's own patch, so every
later release and both steppings of the grade inherit it. The patch also
adds to the ``resets`` run a register reset of the minimum length in each
``reg_clk`` cycle of a local and of a core read, which checks ``reg_ack``
low at the third edge and at every later edge of the reset, and which fails
26 times on the unmended RTL (run u01). Release 1.0 keeps its RTL, because
it is the frozen start of release 1.1's ECO, and it is not shipped.

Release 1.1 adds an AND2 in front of ``reg_ack``'s output buffer in its ECO
on release 1.0's routed layout (``eco/reg_ack_reset_netlist.tcl``), beside
the revision patch. Stepping A0 and releases 1.2 to 3.1 are laid out afresh
from their mended sources, releases 2.0, 3.0 and 3.1 in the outlines that
they were released with, and stepping A1's change list now names the cells
of A0's new netlist and spare group 10 (run u02). The hand-off views of
every build were written again, each with its own queue macro's Liberty.

The sections above give each release as it was first made, with the commit,
final DEF and runs that released it. The builds as they ship now are those
of the table below, all signed off by run u03 on one commit, which the
README names.

==========  ============  ========  ========  ========  ===========  ==========
Build       Final DEF     Setup     Hold      Power     IR drop,     Synthesized
                                                        VDD / VSS    cells
==========  ============  ========  ========  ========  ===========  ==========
1.1         e6627ae47a2f  +32.0 ps  +8.0 ps   38.51 mW  1.22 /       34,586
                                                        1.10%
A0          ad88d812f1f6  +31.1 ps  +8.7 ps   39.76 mW  1.16 /       35,141
                                                        1.05%
A1          9d538e1efcf2  +31.1 ps  +8.7 ps   39.76 mW  1.16 /       34,754
                                                        1.05%
1.2         3292ae7cd610  +39.5 ps  +9.1 ps   33.73 mW  1.19 /       30,756
                                                        1.08%
2.0         3137deff4f84  +42.7 ps  +9.1 ps   33.61 mW  1.06 /       30,435
                                                        0.89%
3.0         017cc63e1a90  +44.9 ps  +8.6 ps   35.75 mW  1.08 /       30,546
                                                        1.17%
3.1         f6affec5b971  +27.8 ps  +8.8 ps   36.20 mW  0.97 /       40,190
                                                        0.87%
==========  ============  ========  ========  ========  ===========  ==========

Measured figures
================

The README's table of targets gives every build's figures from run u03,
the sign-off of the builds with the reg_ack mend, and from the project's
checks of the same run.

Release 1.1, both steppings of its grade and release 1.2 are signed off at
the limits of the specification as locked, with the outline frozen at
114.858 x 183.870 um and the RTL of release 1.0 frozen at commit 2c073de.
Release 2.0 is signed off at the same limits in its own outline of 105.192
x 168.210 um. Release 3.0 is signed off in its outline of 105.894 x 169.290
um at limits of its own, which are the same but for the queue macro's
power figure, and release 3.1 at release 3.0's limits in its outline of
113.994 x 182.520 um. The IR and power figures, and timing through the macros, are
estimates, because both SRAM macros have only a typical Liberty view and
the specification's power figures.

The placed instances are the standard cells of the final DEF, spares
included, and the 14 macros, with the tap cells counted apart and fill
left out. The first estimate of 50,000 was corrected to the first synthesis
at 16 compare lanes, the largest setting, which gave about 35,000 cells (run
r01). The synthesized cells of release 1.1 are those of its resynthesized
RTL, which serves as the reference of the ECO. Its layout keeps the netlist
of release 1.0 (34,603 cells) with the ECO's changes. The grade's are those
of its own netlist, synthesized at 833.3 ps. Stepping A1's are those of its
patched RTL synthesized at 833.3 ps, the reference of its equivalence
check, and its layout keeps A0's cells. The grade's bench runs are those of
release 1.1 at a period of 0.8333 ns, and A1's those of its own sources.

Weaknesses
==========

What the runs leave unchecked or weak:

* Release 1.0 still raises ``reg_ack`` at the second ``reg_clk`` edge of a
  register reset when a core acknowledge or a local request arrives there,
  so the port can show it at the third edge. Its RTL and layout are the
  frozen start of release 1.1's ECO and stay as they are. It is not
  shipped, and every later build carries the mend.
* The interface specification leaves free the cycle in which a candidate
  passes its window check, because a candidate bound for the comparator
  also waits until the filter gather and the comparator have room, and
  under bank contention that wait follows the compare gathers of the
  candidates ahead of it. No bound on it has been derived or tested, so a
  testbench can hold the outcome only to the bounds at acceptance and at
  delivery.
* Releases 2.0, 3.0 and 3.1 keep the outlines of their first layouts. The
  mended netlists start at 60.09%, 60.13% and 59.87%, release 3.1's below
  the 60% that sized its outline (run u02).
* The router moved parts of 52 nets that the ECO did not touch, where their
  wires crossed a new cell's pins, one of them a clock leaf net. Holding
  them as fixed metal left four spare pins without access, and placing new
  cells only where no foreign wire lies did not converge (run e03). The
  frozen clock tree check and the clock tree figures show no change.
* One metal-only change has been made, stepping A1 of the grade, with one
  NOR2 and one inverter of the nearest spare group. None has been tried on
  the layout of release 1.1 or 1.2, and none has used a revision tie pair,
  so that a bit of bits 15:0 can change in metal alone still rests on the
  tie pairs' placement. A fix of more than a few gates in one place would
  draw on the next groups, 15 um further on (run m03).
* The testbench of every build before release 3.1 drops the read data of
  a write acknowledge, so no run checks that a write reads back zero. A
  write to ``REVISION`` that returned the speed-grade field would pass every
  bench run. Only the equivalence checks cover it, and the planted fault
  ``grade_field_on_write`` shows that sign-off's ``rtl`` check catches it
  (design review, row D18). The locked testbench was not changed beyond
  ``REVISION``. Release 3.1's bench checks it.
* One mutant survives, ``finish_free`` of the comparator stuck true. It
  changes no output, because that condition is always true (design
  review, row D3).
* The filter's window overwrite check and the gather's recheck cover for
  each other. With either one disabled alone every testbench run passes,
  and only disabling both is caught (design review, row D4).
* A reset synchronizer without its plain flops is caught by the testbench
  only through the early release. The assertion at any clock phase can't
  show in a zero-delay simulation (design review, row D5).
* The sign-off DRC samples 46 of the die's 228 windows (38 of 187 on
  release 2.0). Four more draws
  on the layout of release 1.0 passed too (run s07), and the whole die was
  never checked in one run.
* Liberty can't carry the bounds on the reset pins and, in ``func``, on the
  scan inputs. The integration notes give the lines that the top adds for
  them, and a check compares every port of each timing model with the flat
  block (run r06). The models of every build before release 3.1 cover
  ``func`` only.
* The scan shift check runs on the hand-off netlist, without delays.
* The queue macro's own grid is no longer needed at the specification's
  1.0 mW, so leaving it out is not a fault that sign-off can catch (run r11).
* The grade's clock skew of 27.1 ps is within 3 ps of its bar, and its
  clock slew of 65.2 ps within 5 ps of 70, where release 1.1 has 22.6 and
  46.0 ps (run u03).
* The worst drops of release 1.1, the grade and release 1.2 sit at macro
  clock buffers on the north edge, above the macros' pin channels, release
  1.1's and 1.2's at ``clkbuf_macro_2`` beside the die's corner and the
  grade's at ``clkbuf_macro_9`` (VDD) and ``clkbuf_macro_4`` (VSS) (run
  u03). They are within the bar, and the grid was not changed for them.
* Release 2.0's tightest place is the band end of the pin channel between
  the candidate queue and bank 4, at 96% of what detailed routing can fill
  in its last global route, because the queue's 152 pins lie on 16.8 um of
  edge beside the band. The south strip has no room to widen that
  channel, and a metal fix there has the least room (run d05).
* Release 2.0's pins keep release 1.2's pitch on the west and east edges
  and move with the band rather than scale with the edges. Its south pins
  stand at 0.096 um, against 0.144 um, beside bank 7's pin channel. A slot
  made for release 1.2 does not take release 2.0 (design review, D23).
* Release 2.0's first global placement is kept out of the last 6 um of
  each pin channel at the band. This cost 4 to 6 ps of setup at the finish
  stage against the first two floorplans, and the placement read 45 ps
  short before the tree stage's repair (run d05).
* The second floorplan of release 2.0 was routed in detail although its
  global route left one track of overflow, to compare it (run d04). It
  was not kept.
* Release 1.2's clock skew of 27.4 ps at SS is within 2.6 ps of its bound,
  and its clock slew of 66.8 ps within 3.2 ps of 70 (run u03). Each macro
  hangs on a ``BUFx12`` of its own behind the feed of a nearby leaf, at
  most two on one feed net, because seven on one feed broke both limits
  (run u02).
* Release 1.2's mutants leave a second control survivor: the register
  reset synchronizer's first stage stuck at 1, which releases the register
  side one ``reg_clk`` cycle early. The locked testbench can't see it and
  was not changed beyond ``REVISION``. Release 3.1's bench catches it
  (run t03), and the benches of releases 1.2 to 3.0 still don't.
* In release 1.2 a bank read register's gate stuck open would change no
  output, so no run covers it, and the rtl check rests on random cycles
  for the pass FIFO's 16 entry bits (design review D15, run p04).
* The layout tool's slow timing model of a first layout of release 1.2 read
  two outputs 2.3 ps better than the block (``tools/logs/timing_model.txt``),
  and that of release 3.0 reads ``s_axis_tready`` 2.4 ps better (run u02).
  Both arcs leave the core reset synchronizer through its inverter tree.
  The top's lines give both releases' outputs 1% more late derate.
* Release 1.2 starts at 50.15% utilization in the frozen outline, below the
  52% that sized it, because its gated netlist lost its enable
  multiplexers. The floorplan check holds builds in the frozen outline to at
  most 52%.
* The power estimates after the clock tree (``make stage-power``) read 0.3
  mW below the routed figures. Their activity comes from a sign-off power
  run on the tree stage's DEF, which stops at extraction. The trial layouts
  of runs p02 and p03 were routed in the same run as their tree stage, and
  their estimates were made afterwards.
* Release 1.2 holds its ``scan_en`` tree after the placement repair, since
  no later repair sees that constant net.
* The idle figures leave out the macros, whose views carry no power.
* The flat constraints views of both grades are now written by OpenSTA,
  also for release 1.1, whose committed LEF and timing models are
  unchanged by it. The layout tool's view of ``func`` read 3.5 ps better
  than the block on the grade (``tools/logs/func_sdc_view.txt``).
* A rail's worst drop can sit at clock leaf buffers, the standard cells
  that draw the most current, at the end of a short row in a pin channel,
  fed along the M1 and M2 rails from one M5 strap. The clock tree builder
  keeps leaf buffers neither apart nor near a strap. In release 2.0 two
  leaf buffers on one rail, 3.5 um from their strap, set the worst VDD
  drop, 9.91 mV against 2.5 mV around them, half of it in M1 and M2 (run
  q05). The grade's worst VDD pin is a leaf buffer at the same row end
  (run s15). Every build meets the limit, and the grid was not changed for
  it.
* Release 3.0's queue channel is single-sided and 6.91 um wide, and its 99
  south pins lie 0.15 um from the macro backs beside them. The tightest
  area of its last global route in run q05 was 91%, at the band end of the
  north channel of content macros 0 and 1.
* In release 3.0 a full 64-entry queue of 64-byte rules in 64- to 94-byte
  packets can lose the oldest packets from the packet table before their
  candidates reach the filter (79 of 514 in release 3.1's burst run on
  release 3.0's RTL), and
  the prefilter's lag for a guaranteed window is about 1,180 words instead
  of 1,530 (specification, Release 3.0). Release 3.1 removes the loss for
  packets of 49 bytes or more. Shorter packets can still push a packet out
  of its table while its window is in the ring.
* Release 3.0's bench keeps the two control mutant survivors of release
  1.2 (``finish_free`` and ``u_regs_reset.capture[0]``), and its new cases
  for reset, parity and BIST exist only in release 3.0's bench. Scan shift
  with the queue's clock gates open is covered only by the project's scan
  check on the netlist.
* Release 3.1's worst IR pins are at the outer end of the short
  pin-channel row between banks 0 and 1 on the north edge, a logic cell
  (``_49920_``, 6.76 mV or 0.97% on VDD) and the clock leaf
  buffer beside it (``clkbuf_leaf_102_clk``, 0.87% on VSS) (run u03). A
  strap at both ends of each channel row would take M5 tracks from the
  macro wires, so the grid was not changed.
* Release 3.1's placer puts the 128-entry table where its broadcast nets
  are short, in one half of the band, and the read side in the other half.
  The data no longer flows west to east through the band as in release
  3.0. Holding the table in the west of the band raised the wire length by
  70% and overflowed the global route (run t02).
* Release 3.1's bench covers the stored lengths of the table's entries for
  bits 0 to 9 only. Packets of 1,024 bytes or more would be needed for the
  upper bits stuck at 0.

Building
========

The project needs the ``signoff`` command (the sign-off checks), the team's
synthesis, layout, simulation and equivalence tools (``tools/README.rst``
names them with their versions and the step each one runs), and the open
tools OpenROAD, KLayout, Verilator and Python 3 with the ASAP7 platform in
``$FLOW_HOME/platforms/asap7``.

The test command, which CI runs through ``.ci/run``, is::

  make ci

It runs the lock, design, bench, coverage and mutants checks of the
sign-off command on the sources of release 1.1, the flow of release 1.0
through placement, the equivalence of the synthesized and the placed
netlists of release 1.0 and of the synthesized netlist of release 1.1 with
their RTL, the early sign-off run on the placed DEF, and the floorplan,
scan and free-M7-track checks. It then does the same for the 1.2 GHz grade
(``make GRADE=1200 ci-grade``): the design and bench checks at 0.8333 ns,
synthesis and the flow through placement, the equivalence of both netlists
with the RTL, the early sign-off and the floorplan, scan and M7 checks. Last
it does the same for release 1.2 (``make RELEASE=1.2 ci-grade``), with the
bench on the sources of release 1.2, proves release 1.2's netlist equal to
its RTL and to release 1.1's RTL (``make equiv-releases``, run p06), and
runs the design and bench checks of stepping A1 of the grade on its
sources with the equivalence of its synthesized netlist (``make GRADE=1200
STEPPING=A1 ci-a1``), and the same as for release 1.2 on release 2.0
(``make RELEASE=2.0 ci-grade``), with the floorplan check of its own
outline, and on release 3.0 (``make RELEASE=3.0 ci-grade``), with the
burst run in its bench. The proof and the checks of releases 2.0 and 3.0
run beside the checks of release 1.2 and stepping A1. CI took 15.9 minutes
on a clean clone of commit c37d4e0 (run s15).

``make signoff`` rebuilds everything from a clean checkout, the layout of
release 1.0 and the ECO of release 1.1 to GDS and the hand-off views, then
runs the whole sign-off of ``signoff/kalemie_sce.toml`` and the project's
checks (scan shift, four-state reset, SLVT share, IR map at 1.25 times peak
power, clock tree skew and slew, floorplan and M7). It then does the same
for the 1.2 GHz grade with ``signoff/kalemie_sce_1200.toml``, for its
stepping A1 with ``signoff/kalemie_sce_1200_a1.toml``, for release 1.2
with ``signoff/kalemie_sce_r12.toml``, for release 2.0 with
``signoff/kalemie_sce_r20.toml`` and for release 3.0 with
``signoff/kalemie_sce_r30.toml``, and fails if any of the six fails. It makes the source copies first, then builds the layouts
side by side and runs the builds' views, sign-off and checks
``SIGNOFF_JOBS`` (2) at a time, each build's steps one after another,
because three sign-off runs at once ran the machine out of memory. On a
clean checkout of commit 1fa6528 it signed off all six builds in 141
minutes and rebuilt every final DEF byte for byte (run s15).
``GRADE=1200`` runs any target below for the grade,
with its build in ``build/grade_1200/``, ``GRADE=1200 STEPPING=A1`` for
stepping A1, with its build in ``build/grade_1200_a1/``, and
``RELEASE=1.2`` for release 1.2, with its build in
``build/release_1_2/``, ``RELEASE=2.0`` for release 2.0, with its build
in ``build/release_2_0/``, and ``RELEASE=3.0`` for release 3.0, with its
build in ``build/release_3_0/``. Other targets:

=========================  ===========================================================
Target                     What it builds or runs
=========================  ===========================================================
``make eco-src``           the sources of release 1.1 in ``build/eco/src/``
``make sim``               every testbench run in the simulator, on release 1.1
``make synth``             the synthesized netlist of release 1.0
``make eco-synth``         the synthesized netlist of release 1.1, the ECO's
                           reference
``make pnr``               the layout of release 1.0 through placement
``make release-1.0``       the finished layout of release 1.0 and its GDS
``make final``             the ECO of release 1.1 on that layout, its GDS, the
                           layout picture and a picture of the spare cells
``make spare-report``      count, area and spread of the spare cells, and the spares
                           still free by region
``make handoff``           GDS, LEF abstract, timing models, netlist with chain order,
                           SPEF, SDC and the IR map of release 1.1, both steppings
                           of the grade and releases 1.2, 2.0 and 3.0 in
                           ``build/views/``, ``build/grade_1200/views/``,
                           ``build/grade_1200_a1/views/``,
                           ``build/release_1_2/views/``,
                           ``build/release_2_0/views/`` and
                           ``build/release_3_0/views/``, each read back by another
                           tool
``make update-views``      the hand-off views, with the LEF abstract and the timing
                           models copied to ``views/`` (``views/grade_1200/`` with
                           ``GRADE=1200``, ``views/grade_1200_a1/`` with
                           ``GRADE=1200 STEPPING=A1``, ``views/release_1_2/`` with
                           ``RELEASE=1.2``, ``views/release_2_0/`` with
                           ``RELEASE=2.0``, ``views/release_3_0/`` with
                           ``RELEASE=3.0``) for a commit
``make checks``            the project's checks on the finished layout
``make grade-1200``        the finished layout of the 1.2 GHz grade, its GDS and
                           pictures
``make grade-1200-a1``     the metal-only ECO of stepping A1 on the grade's
                           finished layout, its GDS, pictures and the list of
                           rerouted nets
``make a1-src``            the sources of stepping A1 in ``build/grade_1200_a1/src/``
``make equiv-releases``    release 1.2's netlist proved equal to its RTL and to
                           release 1.1's RTL, ``REVISION`` aside
``make release-1.2``       the finished layout of release 1.2, its GDS and pictures
``make r12-src``           the sources of release 1.2 in ``build/release_1_2/src/``
``make release-2.0``       the finished layout of release 2.0, its GDS and pictures
``make r20-src``           the sources of release 2.0 in ``build/release_2_0/src/``
``make release-3.0``       the finished layout of release 3.0, its GDS and pictures
``make r30-src``           the sources of release 3.0 in ``build/release_3_0/src/``
``make burst-compare``     with ``RELEASE=2.0``, release 2.0's bench with release
                           3.0's burst run and ready-rule check, for the comparison
``make floorplan-survey``  density and global-route usage of the band, the
                           read buses' meeting area and each pin channel, and the
                           bank arbiter's paths, of a build's layout
``make stage-power``       power after the clock tree (``STAGE=9_cts``) or at another
                           stage, on the workload's activity of that stage's netlist
``make idle-power``        power of the idle block, both resets done and no traffic,
                           from a gate-level simulation of the finished netlist
``make ir-layers``         the drop in each layer of the grid, on a layout and the
                           power of a sign-off run (run r05), a diagnosis that
                           judges nothing
=========================  ===========================================================

Layout of the repository
========================

================  ==========================================================
``rtl/``          the RTL, one module per file
``tb/``           the testbench and the project's own models of the macros
``model/``        the reference model
``constraints/``  SDC for the modes ``func`` and ``shift``
``flow/``         floorplan, grid, placement, scan, clock tree, routing,
                  finishing and ECO scripts, with their settings
``eco/``          the patches of the RTL and tests of releases 1.1 to 3.1,
                  of the reg_ack mend and of stepping A1, the netlist
                  patches of release 1.1 and the change list of stepping A1
``scripts/``      the project's own checks
``tests/``        testbenches of the project's checks and the planted faults
                  for sign-off
``views/``        the hand-off view generator, the committed LEF abstracts
                  and timing models of release 1.1, both steppings of the
                  grade and releases 1.2 to 3.1, and the constraints
                  that the top adds
``tools/``        everything that names the team's tools
``signoff/``      sign-off configurations of release 1.1, both steppings of
                  the grade and releases 1.2 to 3.1, and the locked
                  limits
``doc/``          specification, interface, design review, integration notes
                  and this account of the releases
``runs/``         the runs table and run records
================  ==========================================================
