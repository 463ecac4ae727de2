set level $::env(LEVEL)
set corner $::env(CORNER)
set views $::env(VIEWS)

# one corner per session, since a second corner's libraries would give this view the slow clock-to-output
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# parasitics ahead of the constraints, as in sign-off; extracted wires reach the timer only through a SPEF file
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# a level whose routed repair extracts with a script of its own (the top) gives its views that extraction too
if {[info exists ::env(EXTRACT)] && $::env(EXTRACT)} {
  if {[info exists ::env(ROUTED_EXTRACTION_TCL)] && $::env(ROUTED_EXTRACTION_TCL) ne ""} {
    source $::env(ROUTED_EXTRACTION_TCL)
    extract_routed $::env(SPEF)
  } else {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $::env(SPEF)
  }
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# the constraints without their port drivers, which name the slow library and would enter every arc. Behind a
# built tree the port budgets count from the registers' mean arrival and the clock is propagated, so that the
# model carries the insertion to the registers.
set port_drivers 0
set tree [expr {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)}]
if {$tree} {
  set ::clock_tree_built 1
}
# the top's constraints have no such switch, so their driver lines are skipped here
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
source $::env(CONSTRAINTS)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
if {$tree} {
  set_propagated_clock [all_clocks]
}

file mkdir $views
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
