# What both grades of kalemie_sce share: macro views, scan, allowed cases and clock crossings

# The typical views come from make macro-libs and carry no power, so that each macro draws only the
# specification's figure in power.macro_mw.

[[macro]]
name = "fakeram7_256x34"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x34.lib", typical = "build/lib/fakeram7_256x34.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x34.lib" }
model = ["tb/models/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_32x46"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib", typical = "build/lib/fakeregfile_32x46.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["tb/models/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk to reg_clk"

[[allow]]
what = "constant_output"
names = ["res_data[29]", "res_data[30]", "res_data[31]"]
reason = "reserved result bits, zero by the interface specification"

[[allow]]
what = "unread_input"
names = ["cand_data[37]", "cand_data[38]", "cand_data[39]", "cand_data[40]", "cand_data[41]", "cand_data[42]", "cand_data[43]", "cand_data[44]", "cand_data[45]", "cand_data[46]", "cand_data[47]", "cand_data[48]", "cand_data[49]", "cand_data[50]", "cand_data[51]", "cand_data[52]", "cand_data[53]", "cand_data[54]", "cand_data[55]", "cand_data[56]", "cand_data[57]", "cand_data[58]", "cand_data[59]", "cand_data[60]", "cand_data[61]", "cand_data[62]", "cand_data[63]"]
reason = "reserved candidate bits, ignored by the interface specification"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.capture"]
modes = ["func"]
reason = "core reset pin into its synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_regs_reset.capture"]
modes = ["func"]
reason = "register-port reset pin into its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_port.crossing_req", "u_regs.u_core.crossing_ack", "u_regs.u_core.core_idle"]
reason = "request, acknowledge and core-idle levels of the four-phase register crossing"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_port.crossing_addr", "u_regs.u_port.crossing_wdata", "u_regs.u_port.crossing_write"]
reason = "address, data and direction held stable while the synchronized request is up"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.crossing_rdata"]
to = ["u_regs.u_port.reg_rdata"]
reason = "read data held stable while the synchronized acknowledge is up"
