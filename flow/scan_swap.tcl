# scan flops
# every DFFHQN becomes its SDFH twin with the same drive and threshold; the scan inputs are stitched after
# the first global placement. Synchronizer stages stay plain flops, so that no chain passes through one.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# a flop behind a clock gate whose enable synthesis tied low is never clocked in operation, and in shift the timer
# passes no edge through a gate held open by its test enable, so the scan input after it in a chain is timed in no
# mode. Such a flop serves no function, so the insertion stops on it and it must be taken out of the RTL.
proc stopped_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isOutputSignal] || ![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set enable [[$gate findITerm ENA] getNet]
    if {$enable eq "NULL"} {
      return 1
    }
    foreach driver [$enable getITerms] {
      if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}

set swapped 0
set kept 0
set stopped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive threshold]} {
    continue
  }
  if {[string match $::env(SCAN_EXCLUDE) [$inst getName]]} {
    incr kept
    continue
  }
  if {[stopped_clock $inst]} {
    lappend stopped [$inst getName]
    continue
  }

  # the twin has two more pins, so the flop is built anew under its own name
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${threshold}] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
if {[llength $stopped]} {
  utl::error FLW 904 "scan: [llength $stopped] flops have a stopped clock (a clock gate tied off, or no clock net):\
    [join [lsort $stopped] {, }]"
}
utl::info FLW 901 "scan: $swapped flops swapped, $kept synchronizer flops kept"
