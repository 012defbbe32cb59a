include = ["signoff/kalemie_sce.limits.toml", "signoff/kalemie_sce.design.toml"]
design = "design_r12.json"

# Release 1.2: the sources of release 1.1 with the clock gates of release 1.2, laid out afresh in the
# same outline with the same pins, grid and bumps
[vars]
layout = "build/release_1_2/pnr"
synth = "build/release_1_2/synth"
# make stage-power takes the activity of an earlier stage with -D final=STAGE
final = "kalemie_sce.final"

[files]
synth = "$synth/kalemie_sce.synth.v"
def = "$layout/$final.def"
gds = "$layout/kalemie_sce.final.gds"

# Pin-compatible with release 1.1: the same ports, pin shapes, pin order and outline as its final layout
[frozen]
start = "build/eco/pnr/kalemie_sce.final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/kalemie_sce.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kalemie_sce.sdc"]

[[rebuilt]]
committed = "views/release_1_2/kalemie_sce.lef"
built = "build/release_1_2/views/kalemie_sce.lef"

[[rebuilt]]
committed = "views/release_1_2/kalemie_sce_*.lib"
built = "build/release_1_2/views/kalemie_sce_*.lib"

# Power at peak workload: the logic's share at most 90% of release 1.1's 17.61 mW, with the macros at
# the specification's 20.9 mW
[[goal]]
figure = "power_mw"
max = 36.75

# A pin of release 1.2 one track off its place in release 1.1: the frozen check finds it.
[[fault]]
name = "res_valid_pin_moved"
build = "python3 tests/faults/res_valid_pin_moved.py build/release_1_2/pnr/kalemie_sce.final.def"
fails = "frozen"

# Each FIFO entry's clock gate opened by the read index instead of the write index: the bench sees
# results from stale entries.
[[fault]]
name = "fifo_gate_on_read_index"
build = "patch -d build/release_1_2/src -p1 -s < tests/cases/fifo_gate_on_read_index.patch"
fails = "bench"

# The counters' clock gates shut during a core reset, so the counters keep their counts: the
# directed, rules and resets runs read them after a reset.
[[fault]]
name = "counter_gate_shut_in_reset"
build = "patch -d build/release_1_2/src -p1 -s < tests/cases/counter_gate_shut_in_reset.patch"
fails = "bench"
