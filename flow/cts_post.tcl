# memory clock pins, each on a buffer of its own beside the nearest leaf buffer of the register tree and fed
# from the same net. A memory clock pin loads 25 fF, which on a shared leaf net slowed its registers by 60 ps.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves $inst
  }
}
set memory_buffer [[ord::get_db] findMaster $::env(MEMORY_CLOCK_BUFFER)]
set index 0
foreach pin $::memory_clock_pins {
  lassign $pin name terminal root
  set iterm [[$block findInst $name] findITerm $terminal]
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
    continue
  }
  set buffer [odb::dbInst_create $block $memory_buffer clkbuf_memory_$index]
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  incr index
}

# the tree's buffers and every cell added since the grid need their supply pins
global_connect

# the memories' branches came 30 ps after the registers' mean, so the tree is evened out with them on it
if {[llength $::memory_clock_pins]} {
  estimate_parasitics -placement
  repair_clock_tree -no_timing
}

# port budgets against the built tree, then repair. The SDC makes its clocks anew, so they are propagated
# again here.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
