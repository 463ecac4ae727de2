# bus pins on the north edge, which faces the spine in this R0 copy; the top places the north copies MX.
# From west to east: the tag partition and the west column, write data, read beats, then the memory side.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

set die [[ord::get_db_block] getDieArea]
set top_edge [ord::dbu_to_microns [$die yMax]]

# clock near the west end of the spine edge
place_pin -pin_name clk -layer M5 -location [list 20.0 $top_edge] -force_to_die_boundary

set_io_pin_constraint -region top:2-38 -pin_names [port_names {cmd_* wake_* sleep_group* line_free* line_filled*
  wreg_drain* err_* cfg_* rst_n scan_*}]
set_io_pin_constraint -region top:38-85 -pin_names [port_names {wdata* wstrb*}]
set_io_pin_constraint -region top:85-120 -pin_names [port_names {rd_*}]
set_io_pin_constraint -region top:120-182 -pin_names [port_names {fill_* wb_* ret_req*}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
