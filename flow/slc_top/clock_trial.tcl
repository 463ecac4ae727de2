# trial clock tree at the top: built on a copy of the placement, with the partitions' clock pins as sinks, to
# measure the insertion to each partition against the top's share of the limit
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(CONSTRAINTS)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# the clock is routed on M5 and above
set_wire_rc -clock -layer M5
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -buf_list $::env(CLOCK_BUFFERS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew

# insertion to each partition's clock pin
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getName]
  }
}
foreach inst [lsort -dictionary $partitions] {
  set pin [get_pins $inst/clk]
  lassign [[[$block findInst $inst] findITerm clk] getAvgXY] found x y
  puts [format "insertion %-8s %6.1f ps at (%.1f, %.1f) um" $inst [get_property $pin arrival_max_rise] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
