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
set ::clock_tree_built 1
source constraints/$top.sdc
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

# paths from and to the top's ports are budgeted against the top's own registers, which sign-off judges. Here the
# constraints' reference register is the one nearest the mean of every level's registers, so port paths are
# reported apart and the verdict rests on the paths between registers and memories.
proc internal_worst {delay limit} {
  set worst {}
  set count 0
  foreach path [find_timing_paths -path_delay $delay -group_path_count 200000 -endpoint_path_count 1 \
                  -slack_max $limit -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {[string first / $start] < 0 || [string first / $end] < 0} {
      continue
    }
    set slack [get_property $path slack]
    if {$slack < 0} {
      incr count
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_path "$start to $end"
    }
  }
  if {$worst eq ""} {
    return [list $limit 0 "none within $limit ps"]
  }
  return [list $worst $count $worst_path]
}

proc slack_text {slack limit} {
  if {$slack >= $limit} {
    return [format "above %.1f ps" $limit]
  }
  return [format "%.1f ps" $slack]
}

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_total [sta::total_negative_slack -max]
set hold_total [sta::total_negative_slack -min]
set window [expr {$margin + 50}]
lassign [internal_worst max $window] internal_setup setup_count setup_path
lassign [internal_worst min $window] internal_hold hold_count hold_path
puts [format "flat timing %s %s %s: partitions %s" $top $mode $corner [expr {[llength $copies] ? [join $copies ,] : "none"}]]
puts [format "flat timing %s %s %s: all paths, setup worst %.1f ps total %.1f ps, hold worst %.1f ps total %.1f ps" \
  $top $mode $corner $setup $setup_total $hold $hold_total]
puts [format "flat timing %s %s %s: between registers, setup worst %s (%d below 0, %s), hold worst %s (%d below 0, %s), floor %s ps" \
  $top $mode $corner [slack_text $internal_setup $window] $setup_count $setup_path \
  [slack_text $internal_hold $window] $hold_count $hold_path $margin]

if {$internal_setup < $margin || $internal_hold < $margin} {
  puts "flat timing: FAIL $top $mode $corner"
  exit 1
}
puts "flat timing: PASS $top $mode $corner"
exit 0
