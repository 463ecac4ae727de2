# the base flow's corners and constraints: the router weighs nets by their slack, and without timing it left
# thousands of violations around eleven new buffers
define_corners slow fast typical
foreach corner {slow fast typical} {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(START)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(CHANGES)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(GLOBAL_ROUTE_TCL)
set ::clock_tree_built 1
source $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]

# pins of every signal net with their cells' masters and places, to find the nets that an edit touched
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend names [list port [$bterm getName]]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc find {kind name} {
  set object [[ord::get_db_block] find$kind $name]
  if {$object eq "NULL"} {
    utl::error FLW 941 "eco: no [string tolower $kind] $name in the database"
  }
  return $object
}

proc fillers {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
      incr count
    }
  }
  return $count
}

set before [net_pins $block]
set fillers [fillers $block]
remove_fillers
global_route -start_incremental

# old cones
set emptied {}
foreach name $eco_remove {
  set inst [find Inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend emptied $net
    }
  }
  odb::dbInst_destroy $inst
}

# new nets, cells and connections
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
set added {}
foreach item $eco_cells {
  lassign $item name master_name x y
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 942 "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend added $inst
}
foreach item $eco_connect {
  lassign $item name pin net_name
  set iterm [[find Inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 943 "eco: $name has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend emptied $old
  }
  $iterm connect [find Net $net_name]
}
foreach item $eco_ports {
  lassign $item name net_name
  set bterm [find BTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  lappend emptied $old
  $bterm connect [find Net $net_name]
}

# nets that the edits left without pins
set dropped 0
foreach net [lsort -unique $emptied] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dropped
  }
}
utl::info FLW 944 "eco: [llength $eco_remove] cells removed, [llength $added] added, [llength $eco_connect] pins\
  connected, $dropped nets left empty and removed"

# only new and resized cells move: the others are locked around legalisation and placed again after it
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
foreach inst $added {
  dict unset masters [$inst getName]
}

proc legalise {block masters} {
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && \
        [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

legalise $block $masters
set moved 0
foreach inst $added {
  lassign [$inst getLocation] x y
  set target [lsearch -inline -exact -index 0 $eco_cells [$inst getName]]
  set moved [expr {max($moved, abs($x - [lindex $target 2]) + abs($y - [lindex $target 3]))}]
}
utl::info FLW 945 [format "eco: new cells legalised at most %.1f um from their targets" [ord::dbu_to_microns $moved]]
global_connect

# timing repair on the touched paths: the new cells, the gates that drive the nets they read, the gates from a
# mended pin to its endpoint, and the nets these drive. Every other cell and net is held with dont_touch, so that
# paths the change did not reach stay as signed off.
proc hold_others {block masters loaded path value} {
  set free {}
  foreach name $path {
    dict set free $name 1
  }
  # a register whose output the new cells also read may take a stronger size: ret_req[1] of the r23 base drove its
  # output port 42 ps late once a new gate loaded it
  foreach name $loaded {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set free [[$iterm getInst] getName] 1
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] && ![dict exists $free [$inst getName]]} {
      $inst setDoNotTouch $value
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [lsearch -exact $loaded [$net getName]] >= 0} {
      continue
    }
    set held 1
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {![dict exists $masters $name] || ([$iterm isOutputSignal] && [dict exists $free $name])} {
        set held 0
        break
      }
    }
    if {$held} {
      $net setDoNotTouch $value
    }
  }
}

# the touched endpoints get their margin as extra clock uncertainty at their registers' clock pins, and repair aims
# at zero slack: it works from the worst endpoint, and base endpoints inside a margin, which it may not change,
# stopped it short of one. The clock's own uncertainty is read from the slack that a pin value of zero gives.
proc tighten {endpoints margin} {
  set clocks {}
  foreach name $endpoints {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      continue
    }
    set clock [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    if {[llength $clock] == 0 || [lsearch -exact $clocks [get_full_name $clock]] >= 0} {
      continue
    }
    set before [get_property $pin slack_max]
    set_clock_uncertainty -setup 0 $clock
    set own [expr {[get_property $pin slack_max] - $before}]
    set_clock_uncertainty -setup [expr {$own + $margin}] $clock
    lappend clocks [get_full_name $clock] $own
  }
  return $clocks
}

proc release {clocks} {
  foreach {name own} $clocks {
    set_clock_uncertainty -setup $own [get_pins $name]
  }
}

proc repair {block masters loaded path endpoints} {
  hold_others $block $masters $loaded $path 1
  if {[info exists ::env(ECO_REPAIR_HOOK)] && $::env(ECO_REPAIR_HOOK) ne ""} {
    source $::env(ECO_REPAIR_HOOK)
  }
  set clocks [tighten $endpoints $::env(SETUP_MARGIN)]
  repair_design
  repair_timing -setup -setup_margin 0 -repair_tns 100
  release $clocks
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  hold_others $block $masters $loaded $path 0
}

# the router can stop on a pin without access (DRT-1231) on nets that the edit did not touch; their wires are
# taken out as well and the route run again
proc route {block reports} {
  for {set round 1} {$round <= 3} {incr round} {
    if {![catch {detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1} message]} {
      return
    }
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set nets {}
    foreach word [regexp -all -inline {[^\s'"(),]+} $message] {
      set net [$block findNet $word]
      if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
          set net [[$inst findITerm $pin] getNet]
        }
      }
      if {$net ne "NULL" && $net ne ""} {
        lappend nets $net
      }
    }
    if {[llength $nets] == 0} {
      error "eco: DRT-1231 names no net: $message"
    }
    global_route -start_incremental
    foreach net [lsort -unique $nets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    utl::warn FLW 947 "eco: route round $round stopped on DRT-1231, [llength [lsort -unique $nets]] more nets rerouted"
    global_route -end_incremental
  }
  error "eco: the route stopped on DRT-1231 three times"
}

# the wires of each net whose pins changed or moved are routed again
proc route_again {block before name} {
  set touched 0
  dict for {net pins} [net_pins $block] {
    if {[dict exists $before $net] && [dict get $before $net] eq $pins} {
      continue
    }
    set wire [[$block findNet $net] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  utl::info FLW 946 "eco: $touched nets routed again after $name"
  global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_$name.rpt
  route $block $::env(REPORTS)
  return $touched
}

route_again $block $before edits

# repair again on the extracted wires of the routed change, until it changes nothing
set spef [file dirname $::env(RESULT)]/eco_routed.spef
for {set round 1} {$round <= $::env(ROUTED_ROUNDS)} {incr round} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast typical} {
    read_spef -corner $corner $spef
  }
  report_worst_slack -max
  report_worst_slack -min
  set before [net_pins $block]
  global_route -start_incremental
  repair $block $masters $eco_loaded_nets $eco_path_cells $eco_endpoints
  legalise $block $masters
  global_connect
  if {[route_again $block $before "routed repair $round"] == 0} {
    break
  }
}

# rerouted long nets can break antenna rules again
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $::env(REPORTS)/eco_antennas_$round.log]
  if {$violations == 0} {
    break
  }
  repair_antennas
  route $block $::env(REPORTS)
}

filler_placement $::env(FILL_CELLS)
global_connect
utl::info FLW 948 "eco: $fillers fillers taken out and [fillers $block] put back"

write_db $::env(RESULT)

detailed_route -check_only -output_drc $::env(REPORTS)/eco_route_drc.rpt
set violations [llength [regexp -all -inline {violation type} [read [open $::env(REPORTS)/eco_route_drc.rpt]]]]
set antennas [check_antennas]
utl::info FLW 950 "eco: $violations routing violations and $antennas antenna violations left"
if {$violations || $antennas} {
  utl::error FLW 951 "eco: the route is not clean"
}
