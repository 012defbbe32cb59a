include = ["signoff/kalemie_sce_1200.limits.toml", "signoff/kalemie_sce.design.toml"]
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

[[rebuilt]]
committed = "views/grade_1200/kalemie_sce.lef"
built = "build/grade_1200/views/kalemie_sce.lef"

[[rebuilt]]
committed = "views/grade_1200/kalemie_sce_*.lib"
built = "build/grade_1200/views/kalemie_sce_*.lib"

# A pin of the grade one track off its place in release 1.1: the frozen check finds it.
[[fault]]
name = "res_valid_pin_moved"
build = "python3 tests/faults/res_valid_pin_moved.py build/grade_1200/pnr/kalemie_sce.final.def"
fails = "frozen"
