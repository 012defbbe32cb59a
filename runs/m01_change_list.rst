=====================================================
m01: change list of stepping A1 of the 1.2 GHz grade
=====================================================

Stepping A1 gives ``REVISION`` a speed-grade field in bits 23:16, which
reads 1 on the 1.2 GHz grade, so that software can tell the grade from
release 1.1. In the RTL it is one line of ``rtl/reg_port.sv`` and a
constant in the package (``eco/grade_1200_a1.patch``, on top of release
1.1's sources). On the routed layout of stepping A0 (DEF d94c3f636c85) only
bit 16 changes, and it has no tie cell, so it needs logic from the spares.

We read the cone of ``u_regs.u_port.reg_rdata[16]`` in A0's final netlist.
Its next state is an AO32 (``_37805_``) that takes the bit's read data
(``_11613_``) when the register port loads its read data and holds the
flop otherwise. ``_11613_`` is an AO221 of the crossing data of a read, of
``SCRATCH`` under its read decode and of the ``ID`` decode (``ID`` bit 16
is 1). The same cone for bits 0 to 15 takes each revision tie under
``_11527_``, an AND4 that decodes a local read of 0x002 that is not a
write, ``reg_addr[11:4]`` zero included. ORing ``_11527_`` into ``_11613_``
therefore gives exactly the patched RTL's bit 16, because a local read and
a crossing read never load in the same cycle.

==========================  ==============================================  ================================
Pin                         Net after (before)                              Why this spare
==========================  ==============================================  ================================
``spare_23_nor2_0/A``       ``_11613_`` (``spare_23_low``)                  nearest free NOR2, 6.3 um from
                                                                            the AO221
``spare_23_nor2_0/B``       ``_11527_`` (``spare_23_low``)                  6.1 um from the AND4
``spare_23_nor2_0/Y``       ``speed_grade_read_n`` (open)                   new net
``spare_23_inv_0/A``        ``speed_grade_read_n`` (``spare_23_low``)       same group, 1.4 um from the NOR2
``spare_23_inv_0/Y``        ``speed_grade_rdata`` (open)                    new net
``_37805_/A1``              ``speed_grade_rdata`` (``_11613_``)             the AO32 ahead of the flop
==========================  ==============================================  ================================

Both new nets are in ``u_regs.u_port``. Group 23 stands 5.8 um from the
AO32. The next groups are 30 (13.7 um north) and 24 (16.3 um east), and
two gates from one group keep the new wire short. Neither the tie pairs
of bits 0 to 15 nor any other group serves, and the list moves no pin of
an existing cell except the AO32's input, which goes onto a net that the
list makes. The list is ``eco/grade_1200_a1_changes.txt``, and
``flow/metal_eco.tcl`` reads it (run m02). A later metal fix is a new
list for the same stage.

An OR made of a NAND2 and two inverters would take three cells for what
the NOR2 and one inverter do.
