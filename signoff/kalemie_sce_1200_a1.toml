include = ["signoff/kalemie_sce_1200.limits.toml", "signoff/kalemie_sce.design.toml"]
design = "design_1200_a1.json"

# Stepping A1 of the 1.2 GHz grade: the speed-grade field of REVISION, made in metal alone on the
# routed layout of stepping A0 with spare cells
[vars]
layout = "build/grade_1200_a1/pnr"
synth = "build/grade_1200_a1/synth"

[files]
synth = "$synth/kalemie_sce.synth.v"
def = "$layout/kalemie_sce.final.def"
gds = "$layout/kalemie_sce.final.gds"

# A metal-only change: the cells, fill, clock tree, ports, pin shapes, pin order and outline of
# stepping A0's final layout
[frozen]
start = "build/grade_1200/pnr/kalemie_sce.final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/kalemie_sce.sdc"]
vars = { GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/kalemie_sce.sdc"]
vars = { GRADE = "1200" }

[[rebuilt]]
committed = "views/grade_1200_a1/kalemie_sce.lef"
built = "build/grade_1200_a1/views/kalemie_sce.lef"

[[rebuilt]]
committed = "views/grade_1200_a1/kalemie_sce_*.lib"
built = "build/grade_1200_a1/views/kalemie_sce_*.lib"

# The NOR2 that the change list puts to use, one site east of its place: the frozen check finds it.
[[fault]]
name = "spare_moved_one_site"
build = "python3 tests/faults/spare_moved_one_site.py build/grade_1200_a1/pnr/kalemie_sce.final.def spare_10_nor2_0"
fails = "frozen"

# The speed-grade field answering at 0x003 instead of at REVISION: the bench reads both addresses.
[[fault]]
name = "grade_field_on_next_address"
build = "patch -d build/grade_1200_a1/src -p1 -s < tests/cases/grade_field_on_next_address.patch"
fails = "bench"

# A write to REVISION acknowledged with the speed-grade field: the bench does not read the data of a
# write acknowledge, and the rtl check finds the layout unequal to this RTL.
[[fault]]
name = "grade_field_on_write"
build = "patch -d build/grade_1200_a1/src -p1 -s < tests/cases/grade_field_on_write.patch"
fails = "rtl"
