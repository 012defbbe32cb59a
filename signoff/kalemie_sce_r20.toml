include = ["signoff/kalemie_sce.limits.toml", "signoff/kalemie_sce.design.toml"]
design = "design_r20.json"

# Release 2.0: the logic of release 1.2 laid out afresh in a smaller outline of the same shape, with
# the same ports on the same edges in the same order
[vars]
layout = "build/release_2_0/pnr"
synth = "build/release_2_0/synth"
# make stage-power takes the activity of an earlier stage with -D final=STAGE
final = "kalemie_sce.final"

[files]
synth = "$synth/kalemie_sce.synth.v"
def = "$layout/$final.def"
gds = "$layout/kalemie_sce.final.gds"

# Pin-compatible with release 1.2: the same ports, each on the same edge and in the same order as in
# its final layout. The pins' places scale with the edges.
[frozen]
start = "build/release_1_2/pnr/kalemie_sce.final.def"
keep = ["ports", "pin_order"]

[[mode]]
name = "func"
sdc = ["constraints/kalemie_sce.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kalemie_sce.sdc"]

[[rebuilt]]
committed = "views/release_2_0/kalemie_sce.lef"
built = "build/release_2_0/views/kalemie_sce.lef"

[[rebuilt]]
committed = "views/release_2_0/kalemie_sce_*.lib"
built = "build/release_2_0/views/kalemie_sce_*.lib"

# Die area: release 1.2's netlist at 60% starting utilization in the outline's shape, with the core
# margin
[[goal]]
figure = "die_area_um2"
max = 17750

# Power at peak workload, held at release 1.2's goal
[[goal]]
figure = "power_mw"
max = 36.75

# The places of res_valid and res_ready swapped in release 2.0's final DEF: the frozen check finds the
# pin order changed.
[[fault]]
name = "res_pins_swapped"
build = "python3 tests/faults/res_pins_swapped.py build/release_2_0/pnr/kalemie_sce.final.def"
fails = "frozen"

# The descriptor moved out of the north strip into the logic band of release 2.0's final DEF: it
# overlaps the cells there.
[[fault]]
name = "descriptor_in_band"
build = "python3 tests/faults/macro_into_band.py build/release_2_0/pnr/kalemie_sce.final.def u_rule_desc.u_macro"
fails = "macros"

# Each FIFO entry's clock gate opened by the read index instead of the write index: the bench sees
# results from stale entries.
[[fault]]
name = "fifo_gate_on_read_index"
build = "patch -d build/release_2_0/src -p1 -s < tests/cases/fifo_gate_on_read_index.patch"
fails = "bench"

# The counters' clock gates shut during a core reset, so the counters keep their counts: the
# directed, rules and resets runs read them after a reset.
[[fault]]
name = "counter_gate_shut_in_reset"
build = "patch -d build/release_2_0/src -p1 -s < tests/cases/counter_gate_shut_in_reset.patch"
fails = "bench"
