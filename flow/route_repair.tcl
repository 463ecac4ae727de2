# timing after routing: each corner reads the extracted wires, and the port budgets are set again against the
# routed tree
set block [ord::get_db_block]

proc read_routed_parasitics {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  source $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay min -from [all_inputs -no_clocks] -corner fast
}

# cells and connections of every signal net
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
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# only the wires of nets whose cells or connections changed are routed again
proc route_again {block before round} {
  set touched 0
  dict for {name pins} [net_pins $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  utl::info FLW 931 "route: $touched nets routed again after $round"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$round.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
}

# hold padding from global routing was sized on estimated wires and cost port paths up to 150 ps at the slow
# corner, so it is taken out and the design routed again before repair
set before [net_pins $block]
global_route -start_incremental
set padding {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend padding [$inst getName]
  }
}
utl::info FLW 932 "route: [llength $padding] hold buffers of global routing taken out"
if {[llength $padding]} {
  remove_buffers {*}$padding
}
route_again $block $before unpadded

# limits, setup, then hold where setup leaves room, on the extracted wires of the round before. A second round
# catches what the first round's routing moved, since after one round the data partition still missed hold by
# 14 ps at the slow corner on port paths (run r10). A last round repairs setup alone: the second round's routing
# left weak drivers on long wires to the memories' pins up to 15 ps short, with hold 11 ps clear.
proc repair_round {block spef round hold} {
  read_routed_parasitics $spef
  set before [net_pins $block]
  global_route -start_incremental
  repair_design -verbose
  repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN) -repair_tns 100 -verbose
  if {$hold} {
    repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -max_buffer_percent $::env(ROUTED_HOLD_BUFFER_PERCENT) \
      -verbose
  }
  detailed_placement
  check_placement -verbose
  route_again $block $before $round
}

repair_round $block $::env(RESULTS_DIR)/5_2_route_unpadded.spef repaired 1
repair_round $block $::env(RESULTS_DIR)/5_2_route_repaired.spef settled 1
repair_round $block $::env(RESULTS_DIR)/5_2_route_settled.spef closed 0
