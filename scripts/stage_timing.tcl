foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# the extracted wires reach the timer only through a SPEF file. The constraints come after the parasitics, as in
# sign-off, so that the port budgets count from the arrivals on the wires.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(EXTRACT)] && $::env(EXTRACT)} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(SPEF)
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
source $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}
set scan [get_ports -quiet {scan_en scan_in*}]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  -from [lmap port [all_inputs] {expr {[string match scan_* [get_name $port]] ? [continue] : $port}}]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -from [all_registers -clock_pins]
report_checks -path_delay min -group_path_count 5
report_clock_skew

puts [format "setup wns %.1f ps tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts [format "hold wns %.1f ps tns %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]

# clock arrival at every register and memory clock pin of the core clock
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      lappend values $arrival
    }
  }
  return $values
}

proc spread {name values mean} {
  if {[llength $values] == 0} {
    puts "$name none"
    return
  }
  set sorted [lsort -real $values]
  puts [format "%s %d pins, arrival %.1f to %.1f ps, from the mean %+.1f to %+.1f ps" $name [llength $sorted] \
    [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted 0] - $mean}] [expr {[lindex $sorted end] - $mean}]]
}

# hardened partitions count apart: their pins lead to trees of their own
set clock_pins {}
set partition_pins {}
foreach pin [get_pins -quiet [all_registers -clock clk -clock_pins]] {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[[$inst getMaster] isBlock] && ![get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
    lappend partition_pins $pin
  } else {
    lappend clock_pins $pin
  }
}
foreach pin $partition_pins {
  puts [format "partition clock pin %s %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
set all [arrivals $clock_pins]
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
puts [format "clock mean arrival %.1f ps" $mean]
spread "registers" $all $mean

# registers on port paths, scan aside, which reaches every flop
set inputs [lmap port [all_inputs -no_clocks] {expr {[string match scan_* [get_name $port]] ? [continue] : $port}}]
set outputs [lmap port [all_outputs] {expr {[string match scan_* [get_name $port]] ? [continue] : $port}}]
set from_inputs [get_fanout -from $inputs -endpoints_only -only_cells]
set to_outputs [get_fanin -to $outputs -startpoints_only -only_cells]
set registers [get_cells -quiet [all_registers -clock clk]]
set port_cells [lsort -unique [lmap cell [concat $from_inputs $to_outputs] {get_full_name $cell}]]
set register_names [lsort -unique [lmap cell $registers {get_full_name $cell}]]
set port_pins {}
foreach name $port_cells {
  if {[lsearch -sorted -exact $register_names $name] >= 0} {
    foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "is_clock"] {
      if {[lsearch -exact $partition_pins $pin] < 0} {
        lappend port_pins $pin
      }
    }
  }
}
spread "port registers" [arrivals $port_pins] $mean

# the latest and earliest clock pins
set keyed {}
foreach pin $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF"} {
    lappend keyed [list $arrival [get_full_name $pin]]
  }
}
set keyed [lsort -real -index 0 $keyed]
foreach item [concat [lrange $keyed 0 2] [lrange $keyed end-7 end]] {
  puts [format "clock pin %.1f ps %s" {*}$item]
}

# slew at the clock pins
set worst_slew 0
set worst_pin ""
foreach pin $clock_pins {
  set slew [get_property $pin slew_max_rise]
  if {$slew ne "" && $slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "clock slew worst %.1f ps at %s" $worst_slew $worst_pin]
