# timing of the paths that the change touched, at one corner, on extracted wires: paths into the changed
# endpoints, out of the new flops and through the nets that took new loads
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
source $::env(CHANGES)

# extracted here, or a sign-off run's parasitics of the same database (EXTRACT=0)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(EXTRACT)} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(SPEF)
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
source $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]

proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc existing {command names} {
  set found {}
  foreach name $names {
    set object [$command -quiet $name]
    if {[llength $object]} {
      lappend found $object
    }
  }
  return $found
}

set groups [list \
  endpoints [list -to [existing get_pins $eco_endpoints]] \
  "new flops" [list -from [existing get_pins $eco_startpoints]] \
  "loaded nets" [list -through [existing get_nets $eco_loaded_nets]]]
puts [format "corner %s, design: setup %.1f ps, hold %.1f ps" $::env(CORNER) [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max
report_checks -path_delay min
foreach {name arguments} $groups {
  if {[llength [lindex $arguments 1]] == 0} {
    puts "corner $::env(CORNER), $name: none in this database"
    continue
  }
  set setup [worst max {*}$arguments]
  set hold [worst min {*}$arguments]
  puts [format "corner %s, %s (%d): setup %s ps, hold %s ps" $::env(CORNER) $name [llength [lindex $arguments 1]] \
    [expr {$setup eq "" ? "none" : [format %.1f $setup]}] [expr {$hold eq "" ? "none" : [format %.1f $hold]}]]
  report_checks -path_delay max -group_path_count 2 {*}$arguments
  report_checks -path_delay min -group_path_count 2 {*}$arguments
}
