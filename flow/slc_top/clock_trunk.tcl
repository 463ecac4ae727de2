# trunk to the partitions' clock pins
set block [ord::get_db_block]
set db [ord::get_db]
set trunk_master [$db findMaster $::env(TRUNK_BUFFER)]
set pad_master [$db findMaster $::env(PAD_BUFFER)]
set step [ord::microns_to_dbu $::env(TRUNK_STEP)]

# insertion inside each partition, from the max_clock_tree_path of its view's clock pin
proc view_insertion {liberty} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  set arc [string first {max_clock_tree_path} $text $start]
  if {$start < 0 || $arc < 0} {
    error "no clock tree path on the clock pin of $liberty"
  }
  set table [string range $text $arc [expr {$arc + 2000}]]
  regexp {values\(\"([^\"]*)\"\)} $table -> values
  set values [split [string map {" " ""} $values] ,]
  if {![regexp {index_1\(\"([^\"]*)\"\)} $table -> slews]} {
    regexp {cell_rise\((\w+)\)} $table -> template
    set start [string first "lu_table_template($template)" $text]
    if {$start < 0 || ![regexp {index_1\(\"([^\"]*)\"\)} [string range $text $start [expr {$start + 500}]] -> slews]} {
      return [lindex $values 0]
    }
  }

  # the value at the input slew nearest the trunk's
  set best 0
  set index 0
  foreach slew [split [string map {" " ""} $slews] ,] {
    if {abs($slew - $::env(TRUNK_SLEW)) < abs([lindex [split [string map {" " ""} $slews] ,] $best] - $::env(TRUNK_SLEW))} {
      set best $index
    }
    incr index
  }
  return [lindex $values $best]
}

# each corner's view, since wires take the same time at both corners and cells do not
set insertion [dict create]
foreach {corner variable} {slow PARTITION_LIBERTY fast PARTITION_FAST_LIBERTY typical PARTITION_TYPICAL_LIBERTY} {
  foreach liberty $::env($variable) {
    set master [join [lrange [split [file tail $liberty] _] 0 1] _]
    dict set insertion $corner $master [view_insertion $liberty]
  }
}

# spine between the south and north rows of data partitions
set south_top ""
set north_bottom ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "slc_data"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set south_top [expr {$south_top eq "" ? [$box yMax] : max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {$north_bottom eq "" ? [$box yMin] : min($north_bottom, [$box yMin])}]
  }
}
set spine [expr {($south_top + $north_bottom) / 2}]

set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
lassign [$clock_port getFirstPinLocation] found port_x port_y

proc new_buffer {block master name input x y} {
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# branch points: each partition pin projected onto the spine line, by its distance along the trunk
set branches {}
set reach 0
foreach pin $::partition_clock_pins {
  set name [lindex $pin 0]
  set inst [$block findInst $name]
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set along [expr {abs($spine - $port_y) + abs($pin_x - $port_x)}]
  lappend branches [list $along $name $pin_x $pin_y]
  set reach [expr {max($reach, $along)}]
}
set branches [lsort -integer -index 0 $branches]

# trunk buffers every step up the west column to the middle of the spine and along it; the first stands at
# the pin
set trunk {}
set net $port_net
set index 0
for {set along 0} {$along <= $reach} {incr along $step} {
  if {$along <= abs($spine - $port_y)} {
    set x $port_x
    set y [expr {$port_y + ($spine > $port_y ? $along : -$along)}]
  } else {
    set x [expr {$port_x + $along - abs($spine - $port_y)}]
    set y $spine
  }
  set net [new_buffer $block $trunk_master clkbuf_trunk_$index $net $x $y]
  lappend trunk [list $along $net]
  incr index
}

# each branch leaves the last trunk buffer before its point
set branch_nets [dict create]
foreach branch $branches {
  lassign $branch along name pin_x pin_y
  set source [lindex $trunk 0 1]
  foreach item $trunk {
    if {[lindex $item 0] <= $along} {
      set source [lindex $item 1]
    }
  }
  set net [new_buffer $block $trunk_master clkbuf_branch_$name $source $pin_x $spine]
  [[$block findInst $name] findITerm clk] connect $net
  dict set branch_nets $name [list $pin_x $spine]
}

# pads go in front of a branch or of the tree's root, one buffer at a time, so that a strong buffer still drives
# the partition's pin
set pads 0
proc pad {block master iterm x y} {
  upvar pads pads
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master clkbuf_pad_$pads]
  set output [odb::dbNet_create $block clknet_pad_$pads]
  $output setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr pads
}

# arrivals midway between early and late at each corner, as the port budgets take them
proc corner_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late
  return [expr {($early + $late) / 2}]
}

proc top_means {} {
  set means {}
  dict for {corner pins} [::clock_arrival::sinks clk] {
    dict set means $corner [::clock_arrival::mean $pins]
  }
  return $means
}

proc partition_late {block insertion name corner} {
  set master [[[$block findInst $name] getMaster] getName]
  return [expr {[corner_arrival [get_pins $name/clk] $corner] + [dict get $insertion $corner $master]}]
}

# a branch is balanced on the mean of its gaps at the two corners, which differ by up to 40 ps because the top's
# tree has long wires and the partitions' trees do not
proc gap {block insertion means name} {
  set sum 0.0
  dict for {corner mean} $means {
    set sum [expr {$sum + $mean - [partition_late $block $insertion $name $corner]}]
  }
  return [expr {$sum / [dict size $means]}]
}

# the top's tree waits for the latest partition, then each branch is padded to the top's mean; the SDC brings
# the means at each corner
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_root ""
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {![string match clkbuf_trunk_* [$inst getName]] && [$iterm isInputSignal]} {
    set core_root $iterm
  }
}
lassign [$clock_port getFirstPinLocation] found root_x root_y
set means [top_means]

# the root is padded one buffer at a time, since a pad in front of the root buffer takes longer than its nominal
# delay and a count worked out in one step left the partitions 25 ps early at both corners
if {$core_root ne ""} {
  for {set count 0} {$count < 60} {incr count} {
    set early [tcl::mathfunc::min {*}[lmap pin $::partition_clock_pins {gap $block $insertion $means [lindex $pin 0]}]]
    if {$early >= -$::env(PAD_DELAY) / 2.0} {
      break
    }
    pad $block $pad_master $core_root [expr {$root_x + [ord::microns_to_dbu 3.0]}] [expr {$root_y + [ord::microns_to_dbu 3.0]}]
    estimate_parasitics -placement
    set means [top_means]
  }
}
foreach pin $::partition_clock_pins {
  set name [lindex $pin 0]
  set iterm [[$block findInst clkbuf_branch_$name] findITerm A]
  lassign [dict get $branch_nets $name] x y
  # no branch reaches its pin later than the top's share of the insertion and what the partition leaves of its
  # own, less what routing adds to the estimate
  set master [[[$block findInst $name] getMaster] getName]
  set unused [expr {max(0.0, $::env(PARTITION_SHARE) - [dict get $insertion slow $master])}]
  set limit [expr {$::env(TOP_SHARE) + $unused - $::env(TRUNK_ROUTING_MARGIN) - $::env(PAD_DELAY)}]
  for {set round 0} {$round < 40} {incr round} {
    if {[gap $block $insertion $means $name] < $::env(PAD_DELAY) / 2.0
        || [corner_arrival [get_pins $name/clk] slow] > $limit} {
      break
    }
    pad $block $pad_master $iterm $x $y
    estimate_parasitics -placement
  }
  set report {}
  dict for {corner mean} $means {
    lappend report [format "%s pin %.1f ps, registers %.1f ps, top mean %.1f ps" $corner \
      [corner_arrival [get_pins $name/clk] $corner] [partition_late $block $insertion $name $corner] $mean]
  }
  utl::info FLW 932 "clock: $name: [join $report {; }]"
}
utl::info FLW 933 "clock: trunk of [llength $trunk] buffers, $pads pads"

# repair leaves the trunk as it is
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_(trunk|branch|pad)_} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

source [file join [file dirname [info script]] .. cts_post.tcl]
