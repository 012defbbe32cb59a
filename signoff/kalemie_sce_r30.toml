include = ["signoff/kalemie_sce_r30.limits.toml", "signoff/kalemie_sce.design.toml"]
design = "design_r30.json"

# Release 3.0: release 2.0 with a 64-entry candidate queue in the kit's 64x64 register file, laid out
# afresh in an outline sized by release 2.0's rule, with the same ports on the same edges in the same
# order
[vars]
layout = "build/release_3_0/pnr"
synth = "build/release_3_0/synth"
# make stage-power takes the activity of an earlier stage with -D final=STAGE
final = "kalemie_sce.final"

[files]
synth = "$synth/kalemie_sce.synth.v"
def = "$layout/$final.def"
gds = "$layout/kalemie_sce.final.gds"

# Pin-compatible with release 2.0: the same ports, each on the same edge and in the same order as in
# its final layout
[frozen]
start = "build/release_2_0/pnr/kalemie_sce.final.def"
keep = ["ports", "pin_order"]

# The new queue macro, with its typical view stripped of power as for the other macros
[[macro]]
name = "fakeregfile_64x64"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", typical = "build/lib/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["build/release_3_0/src/tb/models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/kalemie_sce.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kalemie_sce.sdc"]

[[rebuilt]]
committed = "views/release_3_0/kalemie_sce.lef"
built = "build/release_3_0/views/kalemie_sce.lef"

[[rebuilt]]
committed = "views/release_3_0/kalemie_sce_*.lib"
built = "build/release_3_0/views/kalemie_sce_*.lib"

# Die area: release 3.0's netlist at 60% starting utilization in the outline's shape, with the core
# margin
[[goal]]
figure = "die_area_um2"
max = 18100

# Power at peak workload, held at release 1.2's goal
[[goal]]
figure = "power_mw"
max = 36.75

# Candidates accepted on consecutive cycles from an idle block, with cand_ready high throughout
[[goal]]
figure = "bench_burst_candidates"
min = 80

# The queue's ready rule left at release 2.0's depth, so cand_ready falls at 31 entries: the bench's
# check of the ready rule at the queue macro's pins fails it.
[[fault]]
name = "queue_ready_at_old_depth"
build = "patch -d build/release_3_0/src -p1 -s < tests/cases/queue_ready_at_old_depth.patch"
fails = "bench"

# The queue macro moved out of the south strip into the logic band of release 3.0's final DEF: it
# overlaps the cells there.
[[fault]]
name = "queue_macro_in_band"
build = "python3 tests/faults/macro_into_band.py build/release_3_0/pnr/kalemie_sce.final.def u_cand_queue.u_wrap.u_macro"
fails = "macros"

# The places of res_valid and res_ready swapped in release 3.0's final DEF: the frozen check finds the
# pin order changed.
[[fault]]
name = "res_pins_swapped"
build = "python3 tests/faults/res_pins_swapped.py build/release_3_0/pnr/kalemie_sce.final.def"
fails = "frozen"
