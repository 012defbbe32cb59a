# Metal-only change list of the 1.2 GHz grade, stepping A1, on the routed layout of stepping A0
#
# REVISION gains the speed-grade field in bits 23:16, which reads 1 on this grade. Only bit 16 changes.
# In A0 the next state of u_regs.u_port.reg_rdata[16] is AO32(_11416_, en, en, q, !en), where _11416_ is
# the bit's read data ahead of the hold multiplexer (crossing data, SCRATCH and ID). Net _11330_ is the
# decode of a local read of 0x002 that is not a write, which already selects the revision ties of bits
# 0 to 15. The change ORs _11330_ into _11416_ with a NOR2 and an inverter of one spare group, so that a
# read of REVISION returns 1 in bit 16 and every other access is unchanged.
#
# Spare group 10 stands 3.6 um from the AO32 (Manhattan, cell origins), and its NOR2 3.9 um from the
# AO221 that drives _11416_ and 9.3 um from the decode's AND4. The next groups are group 16, 12.3 um
# north, and group 9, 14.1 um west. The NOR2 and inverter take their inputs off the group's own TIELO
# net, spare_10_low, which keeps its other loads.
#
# Each line is one of
#   net NAME               a new net
#   connect INSTANCE/PIN NET
#                          the pin leaves the net that it is on, if any, and joins NET
#   disconnect INSTANCE/PIN
#                          the pin leaves its net and stays open (outputs only)
# and a comment after # says why.

net u_regs.u_port.speed_grade_read_n
net u_regs.u_port.speed_grade_rdata

connect spare_10_nor2_0/A _11416_                               # old read data of bit 16
connect spare_10_nor2_0/B _11330_                               # local read of REVISION
connect spare_10_nor2_0/Y u_regs.u_port.speed_grade_read_n      # nearest free NOR2
connect spare_10_inv_0/A u_regs.u_port.speed_grade_read_n       # same group as the NOR2
connect spare_10_inv_0/Y u_regs.u_port.speed_grade_rdata        # bit 16 with the grade ORed in
connect _38004_/A1 u_regs.u_port.speed_grade_rdata              # AO32 ahead of reg_rdata[16]
