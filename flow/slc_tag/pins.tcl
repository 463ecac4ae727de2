# bus pins on the south edge, which faces the request registers and the spine. From west to east: the west
# column, the data partitions, then the memory side, the register block and test.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

# clock near the south-west corner, where the top's clock comes up the west column
place_pin -pin_name clk -layer M5 -location {10.0 0.0} -force_to_die_boundary

set_io_pin_constraint -region bottom:2-40 -pin_names [port_names {req_* wbuf_* ack_* rsp_credit}]
set_io_pin_constraint -region bottom:40-80 -pin_names [port_names {cmd_* wake_* sleep_group* line_free* line_filled*
  wreg_drain*}]
set_io_pin_constraint -region bottom:80-110 -pin_names [port_names {fill_req_* err_* cfg_* inject_done init_done
  rst_n scan_*}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
