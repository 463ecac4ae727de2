set level $::env(LEVEL)
set corner $::env(CORNER)
set views $::env(VIEWS)

# one corner per session, since a second corner's libraries would give this view the slow clock-to-output
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# the constraints without their port drivers, which name the slow library and would enter every arc
set port_drivers 0
source $::env(CONSTRAINTS)

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

file mkdir $views
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
