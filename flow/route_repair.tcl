# timing after routing: each corner reads the extracted wires, and the port budgets are set again against the
# routed tree
set block [ord::get_db_block]

# A level may name a script in ROUTED_EXTRACTION_TCL whose procedure extract_routed writes the SPEF file in place
# of the router's own extraction.
proc read_routed_parasitics {spef} {
  if {[info exists ::env(ROUTED_EXTRACTION_TCL)]} {
    source $::env(ROUTED_EXTRACTION_TCL)
    extract_routed $spef
  } else {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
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
# paths through that input slow down. At the top, mem_wb_ready reached the write-back queue's output registers up
# to 15 ps short of hold at the fast corner with about 100 ps of setup slack on their own branches (run r15).
# Each cell's delays are the library's at a 10 ps input slew and 0.72 fF: fast, then slow, in ps. Where the cell
# that covers the miss costs more setup than the branch has, the largest cell that fits goes in, and the next
# round takes the rest.
proc pad_hold_branches {margin} {
  set cells {HB1xp67_ASAP7_75t_R 14.8 28.3 HB2xp67_ASAP7_75t_R 21.7 42.2 HB3xp67_ASAP7_75t_R 29.4 57.8
    HB4xp67_ASAP7_75t_R 37.8 74.8}
  set padded {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    set need [expr {$margin - [get_property $end slack]}]
    foreach point [lreverse [get_property $end points]] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} {
        continue
      }
      set name [get_full_name $pin]
      if {$name in $padded} {
        break
      }
      # a fifth over the library's slow delay for the wire and load the cell brings
      set room [expr {[get_property $pin slack_max] - $::env(ROUTED_SETUP_MARGIN)}]
      set chosen ""
      foreach {cell fast slow} $cells {
        if {1.2 * $slow > $room} {
          break
        }
        set chosen $cell
        if {$fast >= $need} {
          break
        }
      }
      if {$chosen ne ""} {
        insert_buffer -buffer_cell $chosen -load_pins [list $pin] -buffer_name hold_branch
        lappend padded $name
        break
      }
    }
  }
  utl::info FLW 935 "route: [llength $padded] delay cells in front of inputs on paths that miss hold"
}

# a port path whose window between setup at the slow corner and hold at the fast one is too narrow for any delay
# cell: the top's mem_rd_ready reached a fill request pointer 1.4 ps short of hold with 10.7 ps of setup slack, both
# through the same gates (run r16). The gates on the endpoint's worst setup path take their SLVT flavour, which
# is faster at the slow corner by more than at the fast one, and the next round pads the branch.
proc widen_hold_windows {margin} {
  set swapped 0
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    set endpoint [get_property $end endpoint]
    if {[get_property $endpoint slack_max] - $::env(ROUTED_SETUP_MARGIN) >= 1.2 * 28.3} {
      continue
    }
    foreach path [find_timing_paths -path_delay max -to $endpoint -group_path_count 1 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property [get_lib_cells -of_objects $cell] name]
        if {![regexp {^(.*)_ASAP7_75t_[LR]$} $master -> stem] || [regexp {^(DFF|SDF|ICG|DHL|DLL)|xp} $stem]} {
          continue
        }
        # the top's input buffers are kept as placed
        if {[[[ord::get_db_block] findInst [get_full_name $cell]] isDoNotTouch]} {
          continue
        }
        replace_cell [get_full_name $cell] ${stem}_ASAP7_75t_SL
        incr swapped
      }
    }
  }
  utl::info FLW 936 "route: $swapped gates on the setup side of narrow hold windows take the SLVT flavour"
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
    widen_hold_windows $::env(ROUTED_HOLD_MARGIN)
  }
  detailed_placement
  check_placement -verbose
  route_again $block $before $round
}

repair_round $block $::env(RESULTS_DIR)/5_2_route_unpadded.spef repaired 1 0 0
repair_round $block $::env(RESULTS_DIR)/5_2_route_repaired.spef settled 1 0 0
repair_round $block $::env(RESULTS_DIR)/5_2_route_settled.spef trimmed 0 1 1
repair_round $block $::env(RESULTS_DIR)/5_2_route_trimmed.spef closed 0 0 1

# the last round's routing can leave a port path just short again: the top's mem_rd_ready missed hold by 1.0 ps
# at the fast corner after four rounds (run r16), so up to two rounds with padding alone follow while any hold is
# missed
foreach round {padded repadded} {
  read_routed_parasitics $::env(RESULTS_DIR)/5_2_route_$round.spef
  if {[sta::worst_slack -min] >= 0} {
    break
  }
  repair_round $block $::env(RESULTS_DIR)/5_2_route_$round.spef $round 0 0 1
}
