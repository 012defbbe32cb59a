# Netlist patch of release 1.1 on the release 1.0 netlist: reg_ack low through a register reset
#
# The acknowledge flop clears one edge after the register domain enters reset, so the port takes the
# flop's value ANDed with the domain reset. The AND2 goes in front of the port's output buffer, and the
# flop keeps its other loads. The domain reset is the output of the synchronizer's last inverter,
# which already drives the port's synchronous clears.

set ack_port_net [[$block findBTerm reg_ack] getNet]
set ack_buffers {}
foreach iterm [$ack_port_net getITerms] {
  if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
    lappend ack_buffers [[$iterm getInst] getName]
  }
}
if {[llength $ack_buffers] != 1} {
  error "eco: reg_ack has [llength $ack_buffers] drivers"
}
set ack_buffer [lindex $ack_buffers 0]
set ack_held_net [eco_pin_net $ack_buffer/A]

eco_add_cell u_regs.u_port.eco_reg_ack_gate AND2x2_ASAP7_75t_R
eco_connect $ack_held_net u_regs.u_port.eco_reg_ack_gate/A
eco_connect [eco_pin_net u_regs_reset._07_/Y] u_regs.u_port.eco_reg_ack_gate/B
eco_disconnect $ack_buffer/A
eco_add_net u_regs.u_port.reg_ack_gated
eco_connect u_regs.u_port.reg_ack_gated u_regs.u_port.eco_reg_ack_gate/Y
eco_connect u_regs.u_port.reg_ack_gated $ack_buffer/A
