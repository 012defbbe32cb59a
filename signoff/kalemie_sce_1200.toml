include = "signoff/kalemie_sce_1200.limits.toml"
design = "design_1200.json"

# The 1.2 GHz grade: the RTL of release 1.1, laid out afresh in the same outline with the same pins
[vars]
layout = "build/grade_1200/pnr"
synth = "build/grade_1200/synth"

[files]
synth = "$synth/kalemie_sce.synth.v"
def = "$layout/kalemie_sce.final.def"
gds = "$layout/kalemie_sce.final.gds"

# Pin-compatible with release 1.1: the same ports, pin shapes, pin order and outline as its final layout
[frozen]
start = "build/eco/pnr/kalemie_sce.final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/kalemie_sce.sdc"]
vars = { GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/kalemie_sce.sdc"]
vars = { GRADE = "1200" }

[[macro]]
name = "fakeram7_256x34"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x34.lib", typical = "build/lib/fakeram7_256x34.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x34.lib" }
model = ["tb/models/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_32x46"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib", typical = "build/lib/fakeregfile_32x46.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["tb/models/fakeregfile_32x46.v"]
