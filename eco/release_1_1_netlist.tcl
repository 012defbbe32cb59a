# Netlist patch of release 1.1 on the release 1.0 netlist: REVISION at 0x002
#
# A read of 0x002 is a local read (no crossing or acknowledge pending, reg_req up) of address 0x002
# that is not a write. Release 1.0 loads zero into reg_rdata for it, so the new read data is the
# old next state of each reg_rdata flop ORed with the revision bit under that decode. Every bit gets
# the same AO21, so a later release changes a bit by moving one connection to the tie cell beside it.

# Revision bits, 0x0101
set revision_bits {
  0 high  1 low  2 low  3 low  4 low  5 low  6 low  7 low
  8 high  9 low 10 low 11 low 12 low 13 low 14 low 15 low
}
foreach {bit value} $revision_bits {
  set tie u_regs.u_port.g_revision\[$bit\].u_bit.g_$value.u_tie
  if {$value eq "high"} {
    eco_add_cell $tie TIEHIx1_ASAP7_75t_R
    set tie_pin $tie/H
  } else {
    eco_add_cell $tie TIELOx1_ASAP7_75t_R
    set tie_pin $tie/L
  }
  eco_add_net u_regs.u_port.revision\[$bit\]
  eco_connect u_regs.u_port.revision\[$bit\] $tie_pin
}

# Address decode
eco_add_cell u_regs.u_port.eco_revision_address_high OR5x1_ASAP7_75t_R
eco_add_cell u_regs.u_port.eco_revision_address_low OR5x1_ASAP7_75t_R
eco_add_cell u_regs.u_port.eco_revision_other OR4x1_ASAP7_75t_R
eco_add_cell u_regs.u_port.eco_revision_match INVx1_ASAP7_75t_R
eco_add_cell u_regs.u_port.eco_revision_read AND5x1_ASAP7_75t_R

foreach {pin port} {A reg_addr[11] B reg_addr[10] C reg_addr[9] D reg_addr[8] E reg_addr[7]} {
  eco_connect [eco_input_net $port] u_regs.u_port.eco_revision_address_high/$pin
}
foreach {pin port} {A reg_addr[6] B reg_addr[5] C reg_addr[4] D reg_addr[3] E reg_addr[2]} {
  eco_connect [eco_input_net $port] u_regs.u_port.eco_revision_address_low/$pin
}

eco_add_net u_regs.u_port.revision_address_high
eco_connect u_regs.u_port.revision_address_high u_regs.u_port.eco_revision_address_high/Y
eco_connect u_regs.u_port.revision_address_high u_regs.u_port.eco_revision_other/A
eco_add_net u_regs.u_port.revision_address_low
eco_connect u_regs.u_port.revision_address_low u_regs.u_port.eco_revision_address_low/Y
eco_connect u_regs.u_port.revision_address_low u_regs.u_port.eco_revision_other/B
eco_connect [eco_input_net reg_addr[0]] u_regs.u_port.eco_revision_other/C
eco_connect [eco_input_net reg_write] u_regs.u_port.eco_revision_other/D

eco_add_net u_regs.u_port.revision_other
eco_connect u_regs.u_port.revision_other u_regs.u_port.eco_revision_other/Y
eco_connect u_regs.u_port.revision_other u_regs.u_port.eco_revision_match/A
eco_add_net u_regs.u_port.revision_match
eco_connect u_regs.u_port.revision_match u_regs.u_port.eco_revision_match/Y

# Local read of 0x002
# QN of the crossing_req and reg_ack flops gives port_idle's two terms directly.
eco_connect u_regs.u_port.revision_match u_regs.u_port.eco_revision_read/A
eco_connect [eco_input_net reg_addr[1]] u_regs.u_port.eco_revision_read/B
eco_connect [eco_input_net reg_req] u_regs.u_port.eco_revision_read/C
eco_connect [eco_pin_net {u_regs.u_port.crossing_req$_SDFFE_PP0P_/QN}] u_regs.u_port.eco_revision_read/D
eco_connect [eco_pin_net {u_regs.u_port.reg_ack$_SDFFE_PP0P_/QN}] u_regs.u_port.eco_revision_read/E
eco_add_net u_regs.u_port.revision_read
eco_connect u_regs.u_port.revision_read u_regs.u_port.eco_revision_read/Y

# Read data, bits 15 to 0
# The old next state moves from the flop's D pin to the AO21's B input.
for {set bit 0} {$bit < 16} {incr bit} {
  set flop u_regs.u_port.reg_rdata\[$bit\]\$_DFFE_PP_
  set gate u_regs.u_port.eco_revision_rdata\[$bit\]
  eco_add_cell $gate AO21x1_ASAP7_75t_R
  eco_connect u_regs.u_port.revision_read $gate/A1
  eco_connect u_regs.u_port.revision\[$bit\] $gate/A2
  eco_connect [eco_pin_net $flop/D] $gate/B
  eco_disconnect $flop/D
  eco_add_net u_regs.u_port.revision_rdata\[$bit\]
  eco_connect u_regs.u_port.revision_rdata\[$bit\] $gate/Y
  eco_connect u_regs.u_port.revision_rdata\[$bit\] $flop/D
}
