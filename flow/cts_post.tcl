# memory clock pins onto the nearest leaf buffer of the register tree
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [string match *clkbuf* [$inst getName]]} {
    lappend leaves $inst
  }
}
foreach pin $::memory_clock_pins {
  lassign $pin name terminal root
  set inst [$block findInst $name]
  set iterm [$inst findITerm $terminal]
  lassign [$iterm getAvgXY] found px py
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $px) + abs($ly - $py)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    $iterm connect [$block findNet $root]
  } else {
    foreach output [$best getITerms] {
      if {[$output isOutputSignal]} {
        $iterm connect [$output getNet]
      }
    }
  }
}

# the tree's buffers and every cell added since the grid need their supply pins
global_connect

# port budgets against the built tree, then repair. The SDC makes its clocks anew, so they are propagated
# again here.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
