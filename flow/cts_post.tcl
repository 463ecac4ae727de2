# memory clock pins, each on a buffer of its own fed from the input net of the nearest leaf buffer of its own
# clock's register tree. A memory clock pin loads 25 fF, which on a shared leaf net slowed its registers by 60 ps.
# The ungated tree may have no leaf near a memory, so the buffer splits the wire. At either end it came 50 to 60 ps
# after the registers' mean, with a 140 ps slew behind the leaf.
set block [ord::get_db_block]

# the net at the head of a leaf's branch, up through the tree's buffers. Leaves of the gated trees lead up to a
# clock gate, and a memory hung there would be clocked only when that gate is enabled.
proc branch_head {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# a leaf that drives registers. Near the root the tree also has leaves that drive clock gates alone, one buffer
# below the root: four memories hung beside those were clocked 70 to 95 ps ahead of the registers (run r23).
proc drives_registers {leaf} {
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if {$load ne $leaf && [$iterm isInputSignal]
        && ![string match BUF* [[$load getMaster] getName]] && ![string match ICG* [[$load getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [string match clkbuf_leaf_* [$inst getName]]
      && [drives_registers $inst]} {
    dict lappend leaves [branch_head [[$inst findITerm A] getNet]] $inst
  }
}
set memory_buffer [[ord::get_db] findMaster $::env(MEMORY_CLOCK_BUFFER)]
set index 0

# the M5 ground straps, as {x bottom top}. A memory clock buffer draws about 40 uW, and in a channel row 3.7 um
# from the nearest strap it dropped 1.1% along the row's rails (run r12), so each buffer stands under a strap.
set straps {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
}
foreach pin $::memory_clock_pins {
  lassign $pin name terminal root
  set iterm [[$block findInst $name] findITerm $terminal]
  lassign [$iterm getAvgXY] found px py
  set best ""
  set best_distance 1e18
  set own {}
  if {[dict exists $leaves $root]} {
    set own [dict get $leaves $root]
  }
  foreach leaf $own {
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
  # the buffer stands in the channel that the pin faces, a quarter of the way from the pin to the leaf. Placed
  # halfway, one was legalized on the far side of its memory, and its wire crossed the memory with an 85 ps slew.
  lassign [$best getLocation] lx ly
  set box [[$iterm getInst] getBBox]
  set side [expr {$px - [$box xMin] < [$box xMax] - $px ? -1 : 1}]
  set bx [expr {$px + $side * 1500}]
  set by [expr {round($py + 0.25 * ($ly - $py))}]
  set reach_limit 4000
  if {[info exists ::env(MEMORY_BUFFER_STRAP_REACH)]} {
    set reach_limit [ord::microns_to_dbu $::env(MEMORY_BUFFER_STRAP_REACH)]
  }
  set nearest $reach_limit
  foreach strap $straps {
    lassign $strap x bottom top
    set reach [expr {$side * ($x - $px)}]
    if {$by >= $bottom && $by <= $top && $reach >= 500 && abs($x - $bx) < $nearest} {
      set nearest [expr {abs($x - $bx)}]
      set strap_x $x
    }
  }
  if {$nearest < $reach_limit} {
    set bx $strap_x
  }
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  incr index
}

# the tree's buffers and every cell added since the grid need their supply pins
global_connect

# the memories' branches came 30 ps after the registers' mean, so the tree is evened out with them on it, by the
# router's own balancing step, which CTS_BALANCE_HOOK names
if {[llength $::memory_clock_pins]} {
  if {![info exists ::env(CTS_BALANCE_HOOK)] || ![file exists $::env(CTS_BALANCE_HOOK)]} {
    utl::error FLW 912 "clock: CTS_BALANCE_HOOK names no file"
  }
  estimate_parasitics -placement
  source $::env(CTS_BALANCE_HOOK)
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
