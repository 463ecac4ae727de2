set def $::env(DEF)
set image $::env(IMAGE)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $def

# supply wires are dropped in this session only, so that the cells show through the rails, unless the picture
# is of the grid
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] && ![info exists ::env(KEEP_SUPPLY)]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

# microns per pixel
set resolution 0.25
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution $image
