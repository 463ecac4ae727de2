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

# check column, pins facing east
set y $band_bottom
foreach name [memories fakeram_256x64] {
  place_macro -macro_name $name -location [list [snap $x] $y] -orientation R180
  set y [expr {$y + 42.0}]
}
set x [expr {$x + $width + $channel}]

# data pairs: MX has its pins on the west edge, R180 on the east edge
set orientation MX
foreach name [memories fakeram_256x128] {
  set x [snap $x]
  place_macro -macro_name $name -location [list $x $band_bottom] -orientation $orientation
  if {$orientation eq "MX"} {
    set x [expr {$x + $width}]
    set orientation R180
  } else {
    set x [expr {$x + $width + $channel}]
    set orientation MX
  }
}

source [file join [file dirname [info script]] .. channels.tcl]
