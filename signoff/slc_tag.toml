include = "signoff/slc_tag.limits.toml"
design = "designs/slc_tag.json"

[files]
synth = "build/slc_tag/synth.v"
def = "build/slc_tag/final.def"
gds = "build/slc_tag/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/slc_tag.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_tag.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
