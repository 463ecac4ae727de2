# scan chains by location; at the top the fabric clock's flops form a chain of their own
set block [ord::get_db_block]
set db [ord::get_db]
set ring [ord::microns_to_dbu 10.0]

proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set next "NULL"
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# chains leave the scan pins and come back to them: the flops are cut by bearing from the pins into two wedges a
# chain, walked outwards in rings through the first wedge and back inwards through the second
proc bearing_order {insts center ring} {
  lassign $center cx cy
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set dx [expr {$x - $cx}]
    set dy [expr {$y - $cy}]
    lappend keyed [list [expr {atan2($dy, $dx)}] [expr {int(hypot($dx, $dy) / $ring)}] $inst]
  }
  return [lsort -real -index 0 $keyed]
}

proc ring_walk {keyed outwards} {
  set order [lsort -integer -index 1 -increasing [lsort -real -index 0 $keyed]]
  set rings {}
  foreach item $order {
    dict lappend rings [lindex $item 1] [lindex $item 2]
  }
  set walked {}
  set keys [lsort -integer [dict keys $rings]]
  if {!$outwards} {
    set keys [lreverse $keys]
  }
  set index 0
  foreach key $keys {
    set members [dict get $rings $key]
    if {$index % 2} {
      set members [lreverse $members]
    }
    lappend walked {*}$members
    incr index
  }
  return $walked
}

proc pin_center {block names} {
  set xs {}
  set ys {}
  foreach name $names {
    set bterm [$block findBTerm $name]
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  set count [llength $xs]
  return [list [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}]]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# the RTL ties each scan output low; the last flop of a chain drives it through a buffer in place of the tie
proc drive_port {block db name last} {
  set net [port_net $block $name]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
      continue
    }
    if {[string match TIELO* $master]} {
      odb::dbInst_destroy $driver
    }
    break
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] [string map {[ _ ] _} $name]_driver]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [output_net $block $last]
  [$buffer findITerm Y] connect $net
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set groups {}
if {$::env(SCAN_FABRIC_CHAIN) ne ""} {
  set fabric {}
  set core {}
  foreach inst $flops {
    if {[clock_port [[$inst findITerm CLK] getNet]] eq "hclk"} {
      lappend fabric $inst
    } else {
      lappend core $inst
    }
  }
  lappend groups [list $core [lsearch -all -inline -not -exact $::env(SCAN_CHAINS) $::env(SCAN_FABRIC_CHAIN)]]
  lappend groups [list $fabric $::env(SCAN_FABRIC_CHAIN)]
} else {
  lappend groups [list $flops $::env(SCAN_CHAINS)]
}

foreach group $groups {
  lassign $group insts chains
  set center [pin_center $block [concat {*}[lmap chain $chains {list "scan_in\[$chain\]" "scan_out\[$chain\]"}]]]
  set ordered [bearing_order $insts $center $ring]
  set count [llength $chains]
  set wedge [expr {([llength $ordered] + 2 * $count - 1) / (2 * $count)}]
  foreach chain $chains {
    set outwards [lrange $ordered 0 [expr {$wedge - 1}]]
    set inwards [lrange $ordered $wedge [expr {2 * $wedge - 1}]]
    set ordered [lrange $ordered [expr {2 * $wedge}] end]
    set members [concat [ring_walk $outwards 1] [ring_walk $inwards 0]]
    if {[llength $members] == 0} {
      utl::warn FLW 903 "scan: chain $chain has no flops"
      continue
    }
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [output_net $block $inst]
    }
    drive_port $block $db "scan_out\[$chain\]" [lindex $members end]
    lassign [[lindex $members 0] getLocation] first_x first_y
    lassign [[lindex $members end] getLocation] last_x last_y
    utl::info FLW 902 [format "scan: chain %s has %d flops, first %.1f um and last %.1f um from the scan pins" $chain \
      [llength $members] [ord::dbu_to_microns [expr {int(hypot($first_x - [lindex $center 0], $first_y - [lindex $center 1]))}]] \
      [ord::dbu_to_microns [expr {int(hypot($last_x - [lindex $center 0], $last_y - [lindex $center 1]))}]]]
  }
}

# the scan output drivers are new since the grid was connected
global_connect
