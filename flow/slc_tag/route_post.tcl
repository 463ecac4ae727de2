# router faults left at the register file's west pins: its read data pins lie level with its M4 rails, and with
# the read data logic placed south of it the router left an M4 short to VDD and end-of-line faults at
# rdata_out[56] and rdata_out[58] after six rounds (run r20). Each detailed route of the routed repair is
# therefore followed by up to three reroutes of the nets named in the remaining violations, and of the nets
# beside them, before the parasitics are extracted.
rename detailed_route detailed_route_once

proc route_fault_nets {report} {
  set nets {}
  set areas {}
  if {![file exists $report]} {
    return [list $nets $areas]
  }
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        if {$name ni {VDD VSS} && $name ni $nets} {
          lappend nets $name
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend areas [list $x0 $y0 $x1 $y1]
    }
  }
  close $stream
  return [list $nets $areas]
}

# signal nets with a pin within 2 um of a fault
proc nets_near {block areas} {
  set found {}
  set reach [ord::microns_to_dbu 2.0]
  foreach area $areas {
    lassign [lmap value $area {ord::microns_to_dbu $value}] x0 y0 x1 y1
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] < $x0 - $reach || [$box xMin] > $x1 + $reach || [$box yMax] < $y0 - $reach || [$box yMin] > $y1 + $reach} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        set pin [$iterm getBBox]
        if {[$pin xMax] < $x0 - $reach || [$pin xMin] > $x1 + $reach || [$pin yMax] < $y0 - $reach || [$pin yMin] > $y1 + $reach} {
          continue
        }
        if {[$net getName] ni $found} {
          lappend found [$net getName]
        }
      }
    }
  }
  return $found
}

proc detailed_route {args} {
  detailed_route_once {*}$args
  set report $::env(REPORTS_DIR)/5_route_drc.rpt
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    lassign [route_fault_nets $report] nets areas
    if {![llength $areas]} {
      return
    }
    set nets [lsort -unique [concat $nets [nets_near $block $areas]]]
    utl::info FLW 941 "route: [llength $areas] violations left, [llength $nets] nets near them routed again ($attempt)"
    global_route -start_incremental
    foreach name $nets {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    detailed_route_once {*}$args
  }
}

source [file join [file dirname [info script]] .. route_repair.tcl]
