source [file join [file dirname [info script]] .. route_repair.tcl]

# the scan chains' hold takes the whole of the repair's usual buffer allowance, about 8,900 buffers, and the
# input ports whose ready selects a queue head were left up to 21 ps short at the fast corner, so hold is
# repaired once more on the routed wires with a larger allowance
read_routed_parasitics $::env(RESULTS_DIR)/5_2_route_repaired.spef
set before [net_pins $block]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -max_buffer_percent 40 -verbose
detailed_placement
check_placement -verbose
route_again $block $before held
