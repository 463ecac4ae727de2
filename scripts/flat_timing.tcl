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

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_total [sta::total_negative_slack -max]
set hold_total [sta::total_negative_slack -min]
puts [format "flat timing %s %s %s: partitions %s" $top $mode $corner [expr {[llength $copies] ? [join $copies ,] : "none"}]]
puts [format "flat timing %s %s %s: setup worst %.1f ps total %.1f ps, hold worst %.1f ps total %.1f ps, floor %s ps" \
  $top $mode $corner $setup $setup_total $hold $hold_total $margin]

if {$setup < $margin || $hold < $margin} {
  puts "flat timing: FAIL $top $mode $corner"
  exit 1
}
puts "flat timing: PASS $top $mode $corner"
exit 0
