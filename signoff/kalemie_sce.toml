include = "signoff/kalemie_sce.limits.toml"
design = "design.json"

[files]
synth = "build/synth/kalemie_sce.synth.v"
def = "build/pnr/kalemie_sce.final.def"
gds = "build/pnr/kalemie_sce.final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kalemie_sce.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kalemie_sce.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout after the first global placement"
