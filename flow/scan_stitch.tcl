# scan chains by location
# flops are taken in rows of about 10 um, west to east and back again, and the row order is cut into chains
# of equal length. At the top the fabric clock's flops form a chain of their own.
set block [ord::get_db_block]
set db [ord::get_db]
set row_height [ord::microns_to_dbu 10.0]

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

proc serpentine {insts row_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $row_height}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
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
  set ordered [serpentine $insts $row_height]
  set count [llength $chains]
  set length [expr {([llength $ordered] + $count - 1) / $count}]
  foreach chain $chains {
    set members [lrange $ordered 0 [expr {$length - 1}]]
    set ordered [lrange $ordered $length end]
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
    utl::info FLW 902 "scan: chain $chain has [llength $members] flops"
  }
}
