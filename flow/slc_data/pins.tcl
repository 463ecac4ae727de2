# bus pins on the north edge, which faces the spine in this R0 copy; the top places the north copies MX.
# From west to east: the tag partition and the west column, then over the west half the read beats and the low
# half of the write data (bits 0 to 127, which meet slices 0 and 2), and over the east half the fills,
# write-backs, retention and the high half of the write data. The top takes read beats west and fills and
# write-backs east, so those stay on the side they leave by, while the write data come from a stage in the spine
# and enter by the half of their slices. Each pin goes near its own logic within its half. With every bus spread
# by bit, the partition overflowed 11 edges but the top 7,540, since the west copies' memory-side buses then
# crossed the middle of the spine; with every bus on the side it leaves by, the partition overflowed 794.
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

proc bus_half {buses low high} {
  set names {}
  foreach bus $buses {
    foreach port [get_ports $bus\[*\]] {
      regexp {\[(\d+)\]$} [get_name $port] -> bit
      if {$bit >= $low && $bit <= $high} {
        lappend names [get_name $port]
      }
    }
  }
  return $names
}

set_io_pin_constraint -region top:2-22 -pin_names [port_names {cmd_* wake_* sleep_group* line_free* line_filled*
  wreg_drain* err_* cfg_* rst_n scan_*}]
set_io_pin_constraint -region top:22-92 -pin_names [concat [port_names rd_*] [bus_half wdata 0 127] \
  [bus_half wstrb 0 15]]
set_io_pin_constraint -region top:92-182 -pin_names [concat [port_names {fill_* wb_* ret_req*}] \
  [bus_half wdata 128 255] [bus_half wstrb 16 31]]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
