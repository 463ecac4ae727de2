include = "signoff/slc_top.limits.toml"
# the patched RTL, with the top's bench in the ECO revision (+revision=eco)
design = "designs/slc_top_eco.json"

# the base top's netlist and routed layout, with the ECO partition merged into its GDS (make slc_top-eco-gds).
# There is no frozen table: the top's netlist and DEF are the base's own files, and the frozen check refuses a
# start that is the final layout itself.
[files]
synth = "build/slc_top/synth.v"
def = "build/slc_top/final.def"
gds = "build/slc_top_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/slc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_top.sdc"]

[[macro]]
name = "slc_data"
lef = "build/slc_data_eco/views/slc_data.lef"
gds = "build/slc_data_eco/final.gds"
lib = { slow = "build/slc_data_eco/views/slc_data_slow.lib", typical = "build/slc_data_eco/views/slc_data_typical.lib", fast = "build/slc_data_eco/views/slc_data_fast.lib" }
report = "build/signoff/slc_data_eco/report.json"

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

[[allow]]
what = "constant_output"
names = ["hresp"]
reason = "every AHB-Lite transfer completes with an OKAY response, so hresp is tied low"

# crossings between the register clock and the core clock, and the reset pins
[[crossing]]
scheme = "synchroniser"
from = ["u_core_config.config_ack", "u_core_config.core_resetting", "u_core_config.status_req", "u_registers.config_req", "u_registers.status_ack", "u_registers.host_resetting", "u_registers.u_sync.q[0]"]
reason = "toggles and levels of the register handshake, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_core_config.status_data"]
reason = "status words, held while the status request toggle crosses and taken in the register clock once its synchronized copy changes"

[[crossing]]
scheme = "qualified"
from = ["u_registers.config_data"]
reason = "configuration words, held while the configuration request toggle crosses and taken in the core clock once its synchronized copy changes"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta", "u_core_reset.rst_n"]
reason = "the core reset pin, into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_host_reset.meta", "u_host_reset.rst_n"]
reason = "the register reset pin, into its reset synchronizer"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in"]
reason = "in functional operation scan_en holds every scan flop on its functional input, so scan_in reaches no flop's output and its paths are false; the shift mode times them"
