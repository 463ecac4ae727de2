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

# hold buffers on paths that miss setup, taken out where the hold slack beyond them covers their delay and the
# margin. Padding sized in an earlier round, against another reference register of the port budgets, stayed in
# place: a fill data input of the top carried 154 ps of padding at the slow corner and missed setup by 3.9 ps
# with hold 32 ps clear (run r12).
proc trim_hold_buffers {margin} {
  set removed {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    foreach point [lreverse [get_property $end points]] {
      set pin [get_property $point pin]
      set name [get_full_name [get_property $pin instance]]
      if {![regexp {^hold[0-9]+$} $name] || [get_property $pin direction] ne "output" || $name in $removed} {
        continue
      }
      set delay [expr {[get_property $pin arrival_min] - [get_property [get_pins $name/A] arrival_min]}]
      if {[get_property $pin slack_min] - $delay >= $::env(ROUTED_HOLD_MARGIN)} {
        lappend removed $name
        break
      }
    }
  }
  utl::info FLW 934 "route: [llength $removed] hold buffers taken off paths that miss setup"
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
}

# hold misses that the repair leaves, where the endpoint's own input has no setup slack to give: a delay cell goes
# in front of the last input on the short path whose setup slack covers the cell's slow-corner delay, so that only
# paths through that input slow down. At the top, mem_wb_ready reached a write pointer of the
# write-back queue 12.9 ps short of hold with 65 ps of setup slack on its own branch (run r12).
proc pad_hold_branches {margin} {
  set cells {12 HB1xp67_ASAP7_75t_R 20 HB2xp67_ASAP7_75t_R 35 HB3xp67_ASAP7_75t_R 50 HB4xp67_ASAP7_75t_R}
  set padded {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    set need [expr {$margin - [get_property $end slack]}]
    foreach {reach cell} $cells {
      if {$need <= $reach} {
        break
      }
    }
    # each cell gives up to its reach at the fast corner and costs up to three times that at the slow corner
    set cost [expr {3 * $reach + $::env(ROUTED_SETUP_MARGIN)}]
    foreach point [lreverse [get_property $end points]] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} {
        continue
      }
      set name [get_full_name $pin]
      if {$name in $padded} {
        break
      }
      if {[get_property $pin slack_max] >= $cost} {
        insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name hold_branch
        lappend padded $name
        break
      }
    }
  }
  utl::info FLW 935 "route: [llength $padded] delay cells in front of inputs on paths that miss hold"
}

# limits, setup, then hold where setup leaves room, on the extracted wires of the round before. A second round
# catches what the first round's routing moved, since after one round the data partition still missed hold by
# 14 ps at the slow corner on port paths (run r10). The last rounds trim hold padding off paths that miss setup,
# repair setup alone and pad the hold misses that are left on their own branches: the second round's routing left
# weak drivers on long wires to the memories' pins up to 15 ps short, with hold 11 ps clear.
proc repair_round {block spef round hold trim pad} {
  read_routed_parasitics $spef
  set before [net_pins $block]
  global_route -start_incremental
  if {$trim} {
    trim_hold_buffers $::env(ROUTED_SETUP_MARGIN)
  }
  repair_design -verbose
  repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN) -repair_tns 100 -verbose
  if {$hold} {
    repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -max_buffer_percent $::env(ROUTED_HOLD_BUFFER_PERCENT) \
      -verbose
  }
  if {$pad} {
    pad_hold_branches $::env(ROUTED_HOLD_MARGIN)
  }
  detailed_placement
  check_placement -verbose
  route_again $block $before $round
}

repair_round $block $::env(RESULTS_DIR)/5_2_route_unpadded.spef repaired 1 0 0
repair_round $block $::env(RESULTS_DIR)/5_2_route_repaired.spef settled 1 0 0
repair_round $block $::env(RESULTS_DIR)/5_2_route_settled.spef trimmed 0 1 1
repair_round $block $::env(RESULTS_DIR)/5_2_route_trimmed.spef closed 0 0 1
