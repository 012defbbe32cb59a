include = ["signoff/kalemie_sce_r30.limits.toml", "signoff/kalemie_sce.design.toml"]
design = "design_r31.json"

# Release 3.1: release 3.0 with a 128-entry packet table, laid out afresh in an outline sized by
# release 2.0's rule, with the same ports on the same edges in the same order and release 3.0's macros,
# so release 3.0's locked limits
[vars]
layout = "build/release_3_1/pnr"
synth = "build/release_3_1/synth"
# make stage-power takes the activity of an earlier stage with -D final=STAGE
final = "kalemie_sce.final"

[files]
synth = "$synth/kalemie_sce.synth.v"
def = "$layout/$final.def"
gds = "$layout/kalemie_sce.final.gds"

# Pin-compatible with release 3.0: the same ports, each on the same edge and in the same order as in
# its final layout
[frozen]
start = "build/release_3_0/pnr/kalemie_sce.final.def"
keep = ["ports", "pin_order"]

# Release 3.0's queue macro, with its typical view stripped of power as for the other macros
[[macro]]
name = "fakeregfile_64x64"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", typical = "build/lib/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["build/release_3_1/src/tb/models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/kalemie_sce.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kalemie_sce.sdc"]

[[rebuilt]]
committed = "views/release_3_1/kalemie_sce.lef"
built = "build/release_3_1/views/kalemie_sce.lef"

[[rebuilt]]
committed = "views/release_3_1/kalemie_sce_*.lib"
built = "build/release_3_1/views/kalemie_sce_*.lib"

# Die area: release 3.1's netlist at 60% starting utilization in the outline's shape, with the core
# margin, from the synthesis of its gated table (specification, Release 3.1, Outline): 113.994 x
# 182.520 um
[[goal]]
figure = "die_area_um2"
max = 20806.185

# Power at peak workload, held at release 1.2's goal
[[goal]]
figure = "power_mw"
max = 36.75

# Candidates accepted on consecutive cycles from an idle block, with cand_ready high throughout
[[goal]]
figure = "bench_burst_candidates"
min = 80

# Candidates of the burst run's full queues that lose their packet from the table while their windows are
# in the ring
[[goal]]
figure = "bench_table_lost_candidates"
max = 0

# The table left at release 3.0's depth of 64 entries: the burst run loses candidates.
[[fault]]
name = "table_depth_64"
build = "patch -d build/release_3_1/src -p1 -s < tests/cases/table_depth_64.patch"
fails = "bench"

# Content macro 0, which release 3.1 moves west to widen its channel, moved out of the north strip into
# the logic band of the final DEF: it overlaps the cells there.
[[fault]]
name = "content_macro_in_band"
build = "python3 tests/faults/macro_into_band.py build/release_3_1/pnr/kalemie_sce.final.def 'u_rule_content[0].u_wrap.u_macro'"
fails = "macros"
