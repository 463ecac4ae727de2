set top $::env(FLAT_TOP)
set inputs $::env(FLAT_INPUTS)
set corner $::env(FLAT_CORNER)
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set margin [expr {[info exists ::env(FLAT_MARGIN)] ? $::env(FLAT_MARGIN) : 0}]
set library_copies $::env(FLAT_LIBRARIES)
set partitions {slc_data slc_tag}
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner

proc need {path} {
  if {![file readable $path]} {
    puts "flat timing: cannot run, $path is missing"
    exit 2
  }
  return $path
}

suppress_msg 1212

if {[catch {

# cell and macro libraries
# the clock gates' enable conditions are cut from a copy of the sequential libraries, because with them the
# timer passes no edge through a gate whose enable or test enable is held, and leaves its flops untimed
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $library_copies
foreach threshold {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [need [lindex [glob -nocomplain $platform/asap7sc7p5t_${group}_${threshold}_${corner}_nldm_*.lib*] 0]]
  }
  set sequential [need [lindex [glob -nocomplain $platform/asap7sc7p5t_SEQ_${threshold}_${corner}_nldm_*.lib*] 0]]
  set copy $library_copies/[file rootname [file tail $sequential]].lib
  if {![file exists $copy]} {
    set text [exec zcat -f $sequential]
    if {![regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]} {
      error "no clock gate condition found in $sequential"
    }
    set handle [open $copy.part w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $copy.part $copy
  }
  read_liberty $copy
}
foreach macro {fakeram7_128x64 fakeregfile_128x64 fakeram_256x128 fakeram_256x64} {
  read_liberty [need $platform/$macro.lib]
}

# netlists of every level below the top
set levels [list $top]
if {$top eq "slc_top"} {
  set levels [concat $partitions $top]
}
foreach level $levels {
  read_verilog [need $inputs/$level/layout/final.v]
}
link_design $top

# parasitics, each partition copy under its own instance
read_spef [need $inputs/$top/parasitics/$corner.spef]
set copies {}
foreach partition $partitions {
  foreach instance [get_cells -quiet -filter "ref_name == $partition" *] {
    read_spef -path [get_full_name $instance] [need $inputs/$partition/parasitics/$corner.spef]
    lappend copies [get_full_name $instance]
  }
}
if {$top eq "slc_top" && [llength $copies] != 5} {
  puts "flat timing: cannot run, [llength $copies] partition copies found in the top, 5 expected"
  exit 2
}

# constraints as sign-off reads them
# the constraints count port delays from the register nearest the mean clock arrival. Flat, that mean takes in
# every level's registers and the memories, while the level's sign-off left out its partitions and memories, so
# each port delay is moved to the register that the sign-off run's own constraints name for its clock.
set references {}
if {![info exists ::flat_load_only]} {
  set constraints_read [need $inputs/$top/timing/$mode/$corner/effective.sdc]
  set handle [open $constraints_read]
  while {[gets $handle line] >= 0} {
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} \
           $line -> clock pin]} {
      dict set references $clock $pin 1
    }
  }
  close $handle
  if {![dict size $references]} {
    error "no reference register in $constraints_read"
  }
  dict for {clock pins} $references {
    if {[dict size $pins] != 1} {
      error "sign-off took [dict size $pins] reference registers for $clock"
    }
    set pin [lindex [dict keys $pins] 0]
    if {[llength [get_pins -quiet $pin]] != 1} {
      error "the reference register $pin of $clock is not in the design"
    }
    dict set references $clock $pin
  }
  set handle [open [need $inputs/$top/report.json]]
  set signoff_report [read $handle]
  close $handle
}

set moved {}
proc signoff_reference {words} {
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    return $words
  }
  set clock [get_name [get_clocks [lindex $words [lsearch -exact $words -clock]+1]]]
  if {![dict exists $::references $clock]} {
    error "sign-off named no reference register for $clock"
  }
  dict set ::moved $clock [get_full_name [lindex $words $at+1]]
  lset words $at+1 [get_pins [dict get $::references $clock]]
  return $words
}

set ::clock_tree_built 1
if {[dict size $references]} {
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ::flat_$command
    proc ::$command {args} "uplevel 1 \[list ::flat_$command {*}\[signoff_reference \$args\]\]"
  }
}
source constraints/$top.sdc
if {[dict size $references]} {
  foreach command {set_input_delay set_output_delay} {
    rename ::$command {}
    rename ::flat_$command ::$command
  }
  foreach clock [dict keys $references] {
    if {![dict exists $moved $clock]} {
      error "the constraints gave no port of $clock a reference register"
    }
  }
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# a parasitics file read under the wrong instance leaves its nets unannotated without an error
with_output_to_variable annotation { report_parasitic_annotation }
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no parasitic annotation report"
}
set cells [llength [get_cells -hierarchical *]]
if {50 * $unannotated > $cells} {
  error "$unannotated of about $cells drivers have no parasitics"
}

} message]} {
  puts "flat timing: cannot run, $message"
  exit 2
}

# the clock tree check reads the same design and stops here
if {[info exists ::flat_load_only]} {
  return
}

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
foreach delay {max min} {
  report_checks -path_delay $delay -from [all_inputs] -format full_clock_expanded
  report_checks -path_delay $delay -to [all_outputs] -format full_clock_expanded
}

# clock arrival midway between early and late, as sign-off takes it
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc register_clock {pin} {
  foreach other [get_pins -of_objects [$pin instance]] {
    if {[get_property $other is_register_clock]} {
      return $other
    }
  }
  return {}
}

# the pins that name a path, taken while its path object lasts: start, end, launch clock pin, capture clock pin
proc path_pins {path} {
  set start [get_property $path startpoint]
  set launch {}
  if {![$start is_top_level_port]} {
    set launch [register_clock $start]
  } elseif {[dict exists $::references [get_name [get_property $path startpoint_clock]]]} {
    set launch [get_pins [dict get $::references [get_name [get_property $path startpoint_clock]]]]
  }
  return [list $start [get_property $path endpoint] $launch [get_property $path endpoint_clock_pin]]
}

proc path_text {pins} {
  lassign $pins start end launch capture
  set text "[get_full_name $start] to [get_full_name $end]"
  if {$launch ne ""} {
    append text [format ", launch clock %.1f ps at %s" [latency $launch] [get_full_name $launch]]
  }
  if {$capture ne ""} {
    append text [format ", capture clock %.1f ps at %s" [latency $capture] [get_full_name $capture]]
  }
  return $text
}

# worst slack, paths under the floor and worst path of one class, one path for each endpoint. Where no path lies
# under the limit, one endpoint more than there are outputs in each group reaches the worst register endpoint.
proc worst_paths {delay limit floor skip_ports args} {
  set worst {}
  set count 0
  set found {}
  set beyond [expr {[llength [all_outputs]] + 1}]
  foreach range [list [list -group_path_count 200000 -slack_max $limit] [list -group_path_count $beyond]] {
    foreach path [find_timing_paths -path_delay $delay -endpoint_path_count 1 -sort_by_slack {*}$range {*}$args] {
      if {$skip_ports && [[get_property $path endpoint] is_top_level_port]} {
        continue
      }
      set slack [get_property $path slack]
      if {$slack < $floor} {
        incr count
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set found [path_pins $path]
      }
    }
    if {$worst ne ""} {
      break
    }
  }
  return [list $worst $count $found]
}

proc class_text {class} {
  lassign $class worst count path
  if {$worst eq ""} {
    return "none found"
  }
  return [format "%.1f ps (%d below the floor, %s)" $worst $count [path_text $path]]
}

if {[catch {

set window [expr {$margin + 50}]
set summary {}
foreach delay {max min} {
  set all [sta::worst_slack -$delay]
  if {$all > 1e6} {
    error "no timed path"
  }
  set registers [worst_paths $delay $window $margin 1 -from [all_registers -clock_pins]]
  set from_inputs [worst_paths $delay $window $margin 1 -from [all_inputs]]
  set to_outputs [worst_paths $delay $window $margin 0 -to [all_outputs]]
  set ports $to_outputs
  if {[lindex $from_inputs 0] ne "" && ([lindex $to_outputs 0] eq "" || [lindex $from_inputs 0] < [lindex $to_outputs 0])} {
    set ports $from_inputs
  }
  lset ports 1 [expr {[lindex $from_inputs 1] + [lindex $to_outputs 1]}]

  # every path starts at an input or a register, so the two classes hold the worst of all paths
  set classes [lsearch -all -inline -not [list [lindex $registers 0] [lindex $ports 0]] {}]
  if {![llength $classes] || abs([tcl::mathfunc::min {*}$classes] - $all) > 0.05} {
    error [format "the worst %s path, %.1f ps, is neither between registers nor at a port" $delay $all]
  }
  dict set summary $delay [list $all [sta::total_negative_slack -$delay] $registers $ports]
}

puts [format "flat timing %s %s %s: partitions %s" $top $mode $corner [expr {[llength $copies] ? [join $copies ,] : "none"}]]
dict for {clock pin} $references {
  if {[regexp "\"clock_arrival_${clock}_${mode}_${corner}_ns\": (\[-0-9.eE+\]+)" $signoff_report -> mean]} {
    set mean [format "mean %.1f ps at sign-off" [expr {$mean * 1000}]]
  } else {
    set mean "no mean recorded at sign-off"
  }
  set flat_pin [get_pins [dict get $moved $clock]]
  puts [format "flat timing %s %s %s: ports of %s count from %s at %.1f ps (sign-off's, %s), not from %s at %.1f ps" \
    $top $mode $corner $clock $pin [latency [get_pins $pin]] $mean [get_full_name $flat_pin] [latency $flat_pin]]
}
lassign [dict get $summary max] setup setup_total setup_registers setup_ports
lassign [dict get $summary min] hold hold_total hold_registers hold_ports
puts [format "flat timing %s %s %s: all paths, setup worst %.1f ps total %.1f ps, hold worst %.1f ps total %.1f ps, floor %s ps" \
  $top $mode $corner $setup $setup_total $hold $hold_total $margin]
puts "flat timing $top $mode $corner: between registers, setup worst [class_text $setup_registers]"
puts "flat timing $top $mode $corner: between registers, hold worst [class_text $hold_registers]"
puts "flat timing $top $mode $corner: port paths, setup worst [class_text $setup_ports]"
puts "flat timing $top $mode $corner: port paths, hold worst [class_text $hold_ports]"

} message]} {
  puts "flat timing: cannot run, $message"
  exit 2
}

if {$setup < $margin || $hold < $margin} {
  puts "flat timing: FAIL $top $mode $corner"
  exit 1
}
puts "flat timing: PASS $top $mode $corner"
exit 0
