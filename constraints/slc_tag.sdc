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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]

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
# the request pins' own 275 ps and up to 100 um of top wire from the west edge
set from_request_pins 380
# req_ready leaves through one AND gate at the top and keeps the pins' 275 ps
set to_request_pins 380
# write buffer and queue registers of the west column, beside u_tag
set from_west_column 450
set to_west_column 450
# the fill-request queue at the east end of the spine, about 350 um away
set to_memory_side 520
# a tag flop and about 300 um of buffered wire to the farthest data partition
set to_data 520
# a data partition flop and the same wire back
set from_data 490
# register block copies in the north-west corner; they change only between requests
set from_registers 450
# the synchronized core reset, which leaves room for its tree inside the partition
set from_reset 400
# scan ports take the share that the top's limits give every scan port
set scan_share [expr {round(0.4 * $period)}]
# every input but the requests leaves a flop at the top or in a data partition. Its clock-to-output at the fast
# corner is 22 ps or more, and that flop may be clocked up to 12 ps before the mean, so such an input changes no
# sooner than 10 ps after the mean. The requests come straight from the top's pins.
set from_flop_min 10

if {$mode eq "shift"} {
  foreach name {from_request_pins to_request_pins from_west_column to_west_column to_memory_side
                to_data from_data from_registers from_reset} {
    set $name $scan_share
  }
}

# requests, straight from the top's pins
budget_in $outside $from_request_pins [get_ports {req_valid req_op* req_addr* req_id*}]
budget_out $outside $to_request_pins [get_ports req_ready]

# write buffer slots, credits and acknowledges with the west column
budget_in $outside $from_west_column [get_ports {req_wbuf* rsp_credit ack_credit}] $from_flop_min
budget_out $outside $to_west_column [get_ports {wbuf_* ack_valid ack_id* ack_hit ack_dirty ack_err err_* inject_done
  init_done}]

# fill requests
budget_out $outside $to_memory_side [get_ports {fill_req_*}]

# commands, wakes and sleeps to the data partitions, and their events back
budget_out $outside $to_data [get_ports {cmd_* wake_* sleep_group*}]
budget_in $outside $from_data [get_ports {line_free* line_filled* wreg_drain*}] $from_flop_min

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
