include = "signoff/slc_top.limits.toml"
design = "designs/slc_top.json"

[files]
synth = "build/slc_top/synth.v"
def = "build/slc_top/final.def"
gds = "build/slc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/slc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_top.sdc"]

[[macro]]
name = "slc_data"
lef = "build/slc_data/views/slc_data.lef"
gds = "build/slc_data/final.gds"
lib = { slow = "build/slc_data/views/slc_data_slow.lib", typical = "build/slc_data/views/slc_data_typical.lib", fast = "build/slc_data/views/slc_data_fast.lib" }
report = "build/signoff/slc_data/report.json"

[[macro]]
name = "slc_tag"
lef = "build/slc_tag/views/slc_tag.lef"
gds = "build/slc_tag/final.gds"
lib = { slow = "build/slc_tag/views/slc_tag_slow.lib", typical = "build/slc_tag/views/slc_tag_typical.lib", fast = "build/slc_tag/views/slc_tag_fast.lib" }
report = "build/signoff/slc_tag/report.json"

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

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

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every register is a word at a word address, no register field lies above bit 16, and a sequential transfer is taken like a non-sequential one"
