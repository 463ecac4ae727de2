include = "signoff/slc_data.limits.toml"
design = "designs/slc_data.json"

[files]
synth = "build/slc_data/synth.v"
def = "build/slc_data/final.def"
gds = "build/slc_data/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/slc_data.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_data.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
