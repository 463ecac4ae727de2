set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core clock
set period 689
if {$mode eq "shift"} {
  set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test mode
if {$mode eq "func"} {
  # scan is off in functional operation, so only the data inputs of the scan flops are timed
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # every scan flop takes its scan input while the chains shift
  set_case_analysis 1 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they take twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# port drivers and loads
set inputs [all_inputs]
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc budget_in {outside max ports {min 0}} {
  set_input_delay {*}$outside -max $max $ports
  set_input_delay {*}$outside -min $min $ports
}

proc budget_out {outside max ports} {
  set_output_delay {*}$outside -max $max $ports
  set_output_delay {*}$outside -min 0 $ports
}

# budgets at the partition's edge, in ps after the mean clock arrival
# a tag flop and about 300 um of buffered wire from u_tag's bus edge to the farthest copy. The partition's
# command decode takes the rest of the cycle, which at 490 ps left no room for the hold padding of its registers.
set from_tag 450
# the write buffer register in the west column, with the same reach as the command
set from_write_buffer 490
# the memory-side registers at the east end of the spine, at most about 250 um away
set from_memory_side 450
# register block copies in the north-west corner; they change only between requests
set from_registers 450
# the synchronized core reset, which one flop inside the partition takes
set from_reset 400
# a read beat crosses up to 400 um and the OR of the four buses to the response register
set to_response 540
# the write-back bus goes to the memory-side logic at the east end
set to_memory_side 500
# events go back to u_tag across the spine
set to_tag 500
# the ret_req registers stand beside the pins in the north-west corner
set to_retention 500
# scan ports take the share that the top's limits give every scan port
set scan_share [expr {round(0.4 * $period)}]
# every functional input leaves a flop at the top or in the tag partition. Its clock-to-output at the fast corner
# is 22 ps or more, and that flop may be clocked up to 12 ps before the mean, so an input changes no sooner than
# 10 ps after the mean. The top's own timing checks the sum.
set from_flop_min 10

if {$mode eq "shift"} {
  foreach name {from_tag from_write_buffer from_memory_side from_registers from_reset
                to_response to_memory_side to_tag to_retention} {
    set $name $scan_share
  }
}

# command, wake and sleep from the tag partition
budget_in $outside $from_tag [get_ports {cmd_* wake_* sleep_group*}] $from_flop_min
budget_out $outside $to_tag [get_ports {line_free* line_filled* wreg_drain* err_*}]

# write data from the top
budget_in $outside $from_write_buffer [get_ports {wdata* wstrb*}] $from_flop_min

# fill beats and write-backs with the memory side
budget_in $outside $from_memory_side [get_ports {fill_* wb_grant wb_done}] $from_flop_min
budget_out $outside $to_memory_side [get_ports {wb_req wb_valid wb_line* wb_data* wb_err wb_last}]

# read beats
budget_out $outside $to_response [get_ports {rd_*}]

# retention requests
budget_out $outside $to_retention [get_ports {ret_req*}]

# configuration and reset
budget_in $outside $from_registers [get_ports {cfg_*}] $from_flop_min
budget_in $outside $from_reset [get_ports rst_n] $from_flop_min

# scan
budget_in $outside $scan_share [get_ports {scan_en scan_in*}]
budget_out $outside $scan_share [get_ports {scan_out*}]

# scan_en changes only while the shift clock runs, so its paths have the shift period, not the core period. In the
# flow it is given as many core periods as fit the time that shift timing leaves it after its own input delay
# (6000 ps), nine at 689 ps, so that repair does not build a tree for 689 ps; hold stays on the launch edge.
if {$mode eq "flow"} {
  set shift_period 10000
  set shift_cycles [expr {int(($shift_period - round(0.4 * $shift_period) + $scan_share) / $period)}]
  set_multicycle_path -setup $shift_cycles -from [get_ports scan_en]
  set_multicycle_path -hold [expr {$shift_cycles - 1}] -from [get_ports scan_en]
}
