# tag memories in two rows along the north edge, in facing pairs around channels, and the decay register file
# at their east end facing the last pair's back across a channel of its own
proc snap {value} {
  expr {ceil($value / 0.108 - 1e-6) * 0.108}
}

# rows are rounded down to the 0.048 um track grid, on which place_macro puts them; rounded to 0.108 um, it
# moved the north row up by 12 nm, past the core edge
proc snap_down {value} {
  expr {floor($value / 0.048 + 1e-6) * 0.048}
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

# the pairs' channels take 11.88 um, which the rounding to the grid keeps under the 12 um limit, since at 6.4
# um global routing overflowed at their mouths, where both rows' pins come down; the register file's channel
# serves one memory and stays at 6.4 um
set width 16.72
set height 21.6
set channel 11.88
set register_channel 6.4
set west 1.5
set band_top [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMax]]

# MY has its pins on the east edge, R0 on the west edge
set tags [memories fakeram7_128x64]
set per_row [expr {([llength $tags] + 1) / 2}]
set row_bottom [expr {$band_top - $height}]
set index 0
foreach name $tags {
  if {$index % $per_row == 0} {
    set x $west
    if {$index > 0} {
      set row_bottom [expr {$row_bottom - $height}]
    }
  }
  set orientation [expr {$index % 2 ? "R0" : "MY"}]
  set x [snap $x]
  place_macro -macro_name $name -location [list $x [snap_down $row_bottom]] -orientation $orientation
  set x [expr {$x + $width + ($orientation eq "MY" ? $channel : 0)}]
  incr index
}

set x [expr {$x + $register_channel}]
foreach name [memories fakeregfile_128x64] {
  place_macro -macro_name $name -location [list [snap $x] [snap_down [expr {$band_top - 33.6}]]] -orientation R0
}

source [file join [file dirname [info script]] .. channels.tcl]
