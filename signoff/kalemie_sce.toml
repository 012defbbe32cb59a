include = ["signoff/kalemie_sce.limits.toml", "signoff/kalemie_sce.design.toml"]
design = "design.json"

# Release 1.1: the ECO on the finished layout of release 1.0, against its own synthesized RTL
[files]
synth = "build/eco/synth/kalemie_sce.synth.v"
def = "build/eco/pnr/kalemie_sce.final.def"
gds = "build/eco/pnr/kalemie_sce.final.gds"

[frozen]
start = "build/pnr/kalemie_sce.final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_*_flop"]
reason = "spare flops are added with their clock pins tied low, off the clock tree and the scan chains"

[[rebuilt]]
committed = "views/kalemie_sce.lef"
built = "build/views/kalemie_sce.lef"

[[rebuilt]]
committed = "views/kalemie_sce_*.lib"
built = "build/views/kalemie_sce_*.lib"

[[mode]]
name = "func"
sdc = ["constraints/kalemie_sce.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kalemie_sce.sdc"]

# Both overwrite checks off: the backpressure and directed runs get results from overwritten windows.
[[fault]]
patch = "tests/faults/overwrite_checks_off.patch"
build = "make eco-src"
fails = "bench"

# Bank address a cycle behind its enable: every run sees beats written to the wrong row.
[[fault]]
patch = "tests/faults/bank_address_late.patch"
build = "make eco-src"
fails = "bench"

# Reset synchronizer without its plain flops: every run sees the ready signals rise too early after reset.
[[fault]]
patch = "tests/faults/reset_sync_plain_stages.patch"
build = "make eco-src"
fails = "bench"

# REVISION's tie cells in reverse bit order in the sources of release 1.1: the rules and resets runs read 0x0000_8080.
[[fault]]
name = "revision_bits_reversed"
build = "patch -d build/eco/src -p1 -s < tests/cases/revision_bits_reversed.patch"
fails = "bench"

# A VDD strap on M7 moved onto the reserved track beside it: the free-track check finds it in the final DEF.
[[fault]]
name = "m7_strap_on_reserved_track"
build = "python3 tests/faults/m7_strap_on_reserved_track.py build/eco/pnr/kalemie_sce.final.def"
command = "make m7-check"
says = "shapes on reserved M7 tracks"
