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
# serves one memory. It takes 6.832 um, one step of the register file's 0.432 um placement grid over the memories'
# 6.4 um, since at 6.4 the router left three spacing faults beside the register file's west pins.
set width 16.72
set height 21.6
set channel 11.88
set register_channel 6.832
set west 1.5

# backs and rows keep a gap: backs 20 nm apart broke the M4 spacing of the two obstructions, and the upper row's
# lowest pin, 48 nm over the seam, could be reached only within the spacing of the lower row's corner. The backs'
# gap is rounded up to the grid, so it is 0.1 to 0.2 um, over the 72 nm that wide M4 needs.
set backing 0.1
set row_gap 0.48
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
      set row_bottom [expr {$row_bottom - $height - $row_gap}]
    }
  }
  set orientation [expr {$index % 2 ? "R0" : "MY"}]
  set x [snap $x]
  place_macro -macro_name $name -location [list $x [snap_down $row_bottom]] -orientation $orientation
  set x [expr {$x + $width + ($orientation eq "MY" ? $channel : $backing)}]
  incr index
}

# the register file's pins lie level with its M4 supply rails, 24 nm from the rails' ends. With an M5 track over
# the pins the router took every pin by a via that broke the rails' end-of-line rules (108 violations); with the
# pins three quarters of a track off it took them along M4. The origin therefore stays 0.216 um past a multiple
# of 0.432 um, on the 0.108 um grid.
set x [expr {$x + $register_channel}]
set x [expr {ceil(($x - 0.216) / 0.432 - 1e-6) * 0.432 + 0.216}]
foreach name [memories fakeregfile_128x64] {
  place_macro -macro_name $name -location [list $x [snap_down [expr {$band_top - 33.6}]]] -orientation R0
}

source [file join [file dirname [info script]] .. channels.tcl]
