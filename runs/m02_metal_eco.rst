=============================================
m02: the metal-only ECO stage of stepping A1
=============================================

``flow/metal_eco.tcl`` applied the change list of run m01 to the finished
database of stepping A0 (``build/grade_1200/pnr/12_finish.odb``, DEF
d94c3f636c85) in 28 seconds on four threads. It lifted the dont_touch of
the two spares and of ``spare_23_low`` for the edit and put it back, moved
six pins, made two nets and left fill in place. The router then rerouted
the five nets whose pins changed, and found one violation in its first
pass, which its second pass cleared::

  metal eco: 6 pins moved, 2 nets made, 5 nets touched
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.
  metal eco: 0 routing violations, 0 antenna violations
  metal eco: cells added 0, removed 0, changed 0

The stage compares every cell of the database with the start, master,
place, orientation and status, and would have stopped on any difference.
``scripts/rerouted_nets.py`` compares the routes of every net and special
net of the two final DEFs. Only the five nets of the change differ, on M1
to M4, and no other net, power included, was touched::

  touched NETS _11527_ rerouted M1,M2,M3,M4
  touched NETS _11613_ rerouted M1,M2,M3,M4
  touched NETS spare_23_low rerouted M1,M2,M3,M4
  touched NETS u_regs.u_port.speed_grade_rdata new M1,M2,M3,M4
  touched NETS u_regs.u_port.speed_grade_read_n new M1,M2,M3
  rerouted nets: 5, touched by the change list 5, others 0, special nets 0

The spares serve at these distances, from the cell to the farthest pin on
the net that it joins (Manhattan, cell centres):

=======================  ==========================  ========
Spare pin                Net                         Farthest
=======================  ==========================  ========
``spare_23_nor2_0/A``    ``_11613_``                 6.3 um
``spare_23_nor2_0/B``    ``_11527_``                 13.0 um
``spare_23_nor2_0/Y``    ``speed_grade_read_n``      1.4 um
``spare_23_inv_0/Y``     ``speed_grade_rdata``       6.0 um
=======================  ==========================  ========

``_11527_`` reaches 13.0 um because its other loads, the AO gates of the
16 revision bits, spread over the read-data logic. Timing of the changed
endpoint on the extracted wires, from a session of the layout tool on each
final database and SPEF:

=================================================  ============  ============
``reg_rdata[16]`` D pin                            Stepping A0   Stepping A1
=================================================  ============  ============
setup slack, crossing bound (crossing data)        590.6 ps      528.6 ps
setup slack, ``reg_clk`` (address input)           2,287.3 ps    2,240.2 ps
hold slack, worst                                  65.9 ps       66.1 ps
setup and hold through the new decode term         n/a           2,282.7 and
                                                                 96.1 ps
=================================================  ============  ============

The 62 ps that the crossing bound loses is the NOR2 and the inverter, on a
path with over half a nanosecond to spare. The final DEF of stepping A1
comes out byte for byte from two runs (SHA-256 prefix eac9a505da73).
Nothing failed. Each of the stage's own checks was seen to fail once, on
a bad list or, for the cell comparison, on a scratch copy of the stage that
moves one spare before it compares:

=======================================  ==============================================================
Bad input                                Stage's message
=======================================  ==============================================================
an AO221 output moved to a new net       ``_37804_/Y is neither on a spare nor an input moved to a new
                                         net``
a new net with a load and no driver      ``net u_regs.u_port.speed_grade_read_n has 0 drivers and 1
                                         loads``
a spare output put on ``_11527_``        ``net _11527_ has 2 drivers and 16 loads``
a spare input disconnected               ``only an output of a spare or a revision tie may be left open``
``spare_23_buf`` moved to the origin     ``cells added 0, removed 0, changed 1``, then ``metal eco
                                         changed cells``
=======================================  ==============================================================
