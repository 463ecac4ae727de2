# memory band along the south edge, 84 um tall. The check memories of both banks stand in one column at the
# west end; the data memories follow in back-to-back pairs, so that pins always face pins across a channel.
# Every memory has its pins in the lowest 10 um of one side, so each is turned upside down (MX or R180) to
# bring them to the logic band; upright, 540 nets climbed each channel and global routing overflowed.
# place_macro rounds to a 0.108 um grid, so positions are rounded up to it here and backs do not overlap
proc snap {value} {
  expr {ceil($value / 0.108 - 1e-6) * 0.108}
}

proc memories {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set width 16.72
set channel 6.4
set band_bottom 1.08
set x 1.5

# backs and stacked memories keep a gap, as in the tag partition: 20 nm between backs breaks the M4 spacing of
# the two obstructions, and a pin 48 nm from the next memory's corner has no legal access. The backs' gap is
# rounded up to the grid, so it is 0.1 to 0.2 um, over the 72 nm that wide M4 needs.
set backing 0.1
set stack_gap 0.48

# check column, pins facing east
set y $band_bottom
foreach name [memories fakeram_256x64] {
  place_macro -macro_name $name -location [list [snap $x] $y] -orientation R180
  set y [expr {$y + 42.0 + $stack_gap}]
}
set x [expr {$x + $width + $channel}]

# data pairs: each pair holds one slice of the row in both banks, back to back, so that the OR of the banks' read
# data and the writes into both banks stay local to the slice. A beat is one half of the row (slices 0 and 1, or
# 2 and 3), so bit i of every bus meets slices i / 128 and i / 128 + 2: those two pairs stand side by side, the
# slices 0 and 2 in the west half and 1 and 3 in the east half. With the banks side by side, every row bit crossed
# the middle of the logic band three times, and global routing overflowed 1,583 edges there.
proc slice_order {names} {
  set keyed {}
  foreach name $names {
    if {![regexp {g_bank\\?\[(\d+)\\?\]\.u_bank\.g_data\\?\[(\d+)\\?\]} $name -> bank slice]} {
      utl::error FLW 922 "floorplan: no bank and slice in the memory name $name"
    }
    lappend keyed [list [lsearch -exact {0 2 1 3} $slice] $bank $name]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# MX has its pins on the west edge, R180 on the east edge
set orientation MX
foreach name [slice_order [memories fakeram_256x128]] {
  set x [snap $x]
  place_macro -macro_name $name -location [list $x $band_bottom] -orientation $orientation
  if {$orientation eq "MX"} {
    set x [expr {$x + $width + $backing}]
    set orientation R180
  } else {
    set x [expr {$x + $width + $channel}]
    set orientation MX
  }
}

source [file join [file dirname [info script]] .. channels.tcl]
