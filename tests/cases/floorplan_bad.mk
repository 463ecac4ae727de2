# settings of a broken data partition for the floorplan check: top routing layer too high and two chains
# missing, beside the faults drawn into floorplan_bad.def
export CORE_AREA = 1.08 1.08 182.92 158.92
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SCAN_CHAINS = 0 1
