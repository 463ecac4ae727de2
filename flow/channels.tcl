# channels between memories, and strips between a memory and the core edge, under 12 um are kept for pin
# escape: soft blockages keep the placer out, while repair may still put a buffer there. Each runs 4 um past
# the memories' ends into the logic, where global routing overflowed at the mouths.
set block [ord::get_db_block]
set core [$block getCoreArea]
set widest [ord::microns_to_dbu 12.0]
set mouth [ord::microns_to_dbu 4.0]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend boxes [$inst getBBox]
  }
}

proc keep_out {block core mouth x1 y1 x2 y2} {
  set low [expr {max([$core yMin], $y1 - $mouth)}]
  set high [expr {min([$core yMax], $y2 + $mouth)}]
  set blockage [odb::dbBlockage_create $block $x1 $low $x2 $high]
  $blockage setSoft
}

set count 0
foreach box $boxes {
  set low [$box yMin]
  set high [$box yMax]

  # nearest memory or core edge to the east
  set east [$core xMax]
  foreach other $boxes {
    if {[$other yMin] < $high && $low < [$other yMax] && [$other xMin] >= [$box xMax] && [$other xMin] < $east} {
      set east [$other xMin]
    }
  }
  set gap [expr {$east - [$box xMax]}]
  if {$gap > [ord::microns_to_dbu 1.0] && $gap < $widest} {
    keep_out $block $core $mouth [$box xMax] $low $east $high
    incr count
  }

  # the core edge to the west, where no memory stands between
  set west [$core xMin]
  foreach other $boxes {
    if {[$other yMin] < $high && $low < [$other yMax] && [$other xMax] <= [$box xMin] && [$other xMax] > $west} {
      set west [$other xMax]
    }
  }
  if {$west == [$core xMin] && [$box xMin] > $west && [$box xMin] - $west < $widest} {
    keep_out $block $core $mouth $west $low [$box xMin] $high
    incr count
  }
}
utl::info FLW 921 "floorplan: $count channels kept for pin escape"
