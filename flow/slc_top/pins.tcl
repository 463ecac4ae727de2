# requests, responses and acknowledges on the west edge around the spine, the memory side on the east edge
# within the spine, registers and retention on the north edge of the west column, and test and reset on its
# south edge
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set data [[ord::get_db] findMaster slc_data]
set data_width [ord::dbu_to_microns [$data getWidth]]
set data_height [ord::dbu_to_microns [$data getHeight]]
set spine_south [expr {$core_south + $data_height}]
set spine_north [expr {$spine_south + $::env(SPINE)}]
set column_east [expr {$core_east - 2 * $data_width}]

# the clock enters at the south-west corner
place_pin -pin_name clk -layer M5 -location {4.0 0.0} -force_to_die_boundary

set_io_pin_constraint -region [format "left:%.1f-%.1f" [expr {$spine_south - 70}] [expr {$spine_north + 70}]] \
  -pin_names [port_names {req_* rsp_* ack_*}]
set_io_pin_constraint -region [format "right:%.1f-%.1f" [expr {$spine_south + 1}] [expr {$spine_north - 1}]] \
  -pin_names [port_names {mem_*}]
set_io_pin_constraint -region [format "top:2-%.1f" [expr {$column_east - 2}]] \
  -pin_names [port_names {h* ret_*}]
set_io_pin_constraint -region [format "bottom:10-%.1f" [expr {$column_east - 2}]] \
  -pin_names [port_names {scan_* rst_n}]

# the east edge has only the spine's height for about 600 pins, so it takes M4 and M6 at one track apart
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 1 -min_distance_in_tracks
