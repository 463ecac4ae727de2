# the floorplan's pins were placed before any cell, so their order within each edge region is arbitrary. A
# first placement without them gives the cells' positions, and the pins are placed again in the same regions,
# each near its own logic.
global_placement -skip_io -density $::env(PLACE_DENSITY)
source $::env(LEVEL_PINS)
