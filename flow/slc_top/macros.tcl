# data partitions two by two around the spine, south row R0 and north row MX so that every bus edge faces the
# spine; u_tag in the west column just north of the spine, its bus edge south and its east edge on the
# partitions' west edge
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_east [ord::dbu_to_microns [$core xMax]]

proc partitions {block master} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {$block findInst $name}]
}

# place_macro puts the pins on the M5 tracks, so the positions are rounded down to them here, working west
# from the core's east edge. The partitions' obstructions reach their edges, so copies side by side stand at
# least the wide-metal spacing of M4 to M6 apart: 32 nm left the router a spacing fault on each layer.
proc snap {value} {
  expr {floor($value / 0.048 + 1e-6) * 0.048}
}
set gap 0.072

lassign [partitions $block slc_data] south_west south_east north_west north_east
set data_width [ord::dbu_to_microns [[$south_west getMaster] getWidth]]
set data_height [ord::dbu_to_microns [[$south_west getMaster] getHeight]]
set spine_south [expr {$core_south + $data_height}]
set spine_north [expr {$spine_south + $::env(SPINE)}]
set data_east [snap [expr {$core_east - $data_width}]]
set data_west [snap [expr {$data_east - $data_width - $gap}]]

place_macro -macro_name [$south_west getName] -location [list $data_west $core_south] -orientation R0
place_macro -macro_name [$south_east getName] -location [list $data_east $core_south] -orientation R0
place_macro -macro_name [$north_west getName] -location [list $data_west $spine_north] -orientation MX
place_macro -macro_name [$north_east getName] -location [list $data_east $spine_north] -orientation MX

set tag [lindex [partitions $block slc_tag] 0]
set tag_width [ord::dbu_to_microns [[$tag getMaster] getWidth]]
place_macro -macro_name [$tag getName] -location [list [snap [expr {$data_west - $tag_width - $gap}]] \
  [expr {$spine_north + $::env(TAG_GAP)}]] -orientation R0

# a band along each row's bus edge is kept for pin escape: soft blockages keep the placer out, while repair may
# still put a buffer there. Global routing overflowed where the write buffer crowded under the north row's pins.
set band 8.0
foreach {low high} [list $spine_south [expr {$spine_south + $band}] [expr {$spine_north - $band}] $spine_north] {
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $data_west] [ord::microns_to_dbu $low] \
    [$core xMax] [ord::microns_to_dbu $high]]
  $blockage setSoft
}
