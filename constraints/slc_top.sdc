set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core and fabric clocks
set period 689
set fabric_period 2500
if {$mode eq "shift"} {
  set period 10000
  set fabric_period 10000
}
create_clock -name clk -period $period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 20 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# register crossings
# the handshake holds the data stable until the synchronized toggle is seen, so the data needs a bound of one
# core period against the toggle and no hold check
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $period
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $period
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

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

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

proc budget_in {outside max ports} {
  set_input_delay {*}$outside -max $max $ports
  set_input_delay {*}$outside -min 0 $ports
}

proc budget_out {outside max ports} {
  set_output_delay {*}$outside -max $max $ports
  set_output_delay {*}$outside -min 0 $ports
}

# budgets at the pins, in ps after the mean clock arrival
set requester 275
set memory_side 345
set retention 375
set fabric_budget 1100
set scan_share [expr {round(0.4 * $period)}]
set fabric_scan_share [expr {round(0.4 * $fabric_period)}]
if {$mode eq "shift"} {
  set requester $scan_share
  set memory_side $scan_share
  set retention $scan_share
  set fabric_budget $fabric_scan_share
}

# requests, responses and acknowledges
budget_in $core $requester [get_ports {req_valid req_op* req_addr* req_id* req_wdata* req_wstrb* rsp_ready ack_ready}]
budget_out $core $requester [get_ports {req_ready rsp_valid rsp_id* rsp_data* rsp_last rsp_err
                                        ack_valid ack_id* ack_hit ack_dirty ack_err}]

# fill requests, fills and write-backs
budget_in $core $memory_side [get_ports {mem_rd_ready mem_fill_valid mem_fill_id* mem_fill_data* mem_fill_err
                                         mem_fill_last mem_wb_ready}]
budget_out $core $memory_side [get_ports {mem_rd_valid mem_rd_addr* mem_rd_id* mem_fill_ready mem_wb_valid
                                          mem_wb_addr* mem_wb_data* mem_wb_err mem_wb_last}]

# retention requests
budget_out $core $retention [get_ports {ret_req*}]

# registers
budget_in $fabric $fabric_budget [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
budget_out $fabric $fabric_budget [get_ports {hrdata* hreadyout hresp}]

# resets
# each reset pin is asynchronous to its clock and enters a two-flop synchronizer, so it is bounded by one
# period and has no hold check. Each pin gets a zero delay against its own clock, since a port without one
# starts no path and leaves its synchronizer's first stage unconstrained.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$fabric 0 [get_ports hresetn]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period
set_max_delay -ignore_clock_latency -from [get_ports hresetn] $fabric_period
set_false_path -hold -from [get_ports {rst_n hresetn}]

# scan, chain 3 in the fabric domain and the others in the core domain
set core_chains {0 1 2 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23}
budget_in $core $scan_share [get_ports [lmap chain $core_chains {string cat scan_in\[$chain\]}]]
budget_out $core $scan_share [get_ports [lmap chain $core_chains {string cat scan_out\[$chain\]}]]
budget_in $fabric $fabric_scan_share [get_ports {scan_in[3]}]
budget_out $fabric $fabric_scan_share [get_ports {scan_out[3]}]
# scan_en is timed against the core clock alone. A second delay against hclk would start a fabric path into
# every core flop and partition, which the crossing bound of one core period cannot meet, and the fabric flops
# are reached by that bound from the core delay.
set_input_delay {*}$core -max $scan_share [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# with scan_en held at 0 no scan flop takes its scan input and the scan outputs carry no functional data, so in
# functional operation the scan ports have no paths; the shift mode times them. The partitions reach theirs within
# one period, but the top's chains cross the die.
if {$mode eq "func"} {
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
}

# scan_en changes only while the shift clock runs, so its paths have the shift period, not the core period. In the
# flow it is given as many core periods as fit the time that shift timing leaves it after its own input delay
# (6000 ps), nine at 689 ps, so that repair does not build a tree for 689 ps; hold stays on the launch edge.
if {$mode eq "flow"} {
  set shift_period 10000
  set shift_cycles [expr {int(($shift_period - round(0.4 * $shift_period) + $scan_share) / $period)}]
  set_multicycle_path -setup $shift_cycles -from [get_ports scan_en]
  set_multicycle_path -hold [expr {$shift_cycles - 1}] -from [get_ports scan_en]
  # the fabric flops are reached through the crossing bound, which a multicycle path leaves as it is
  set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks hclk] [expr {$shift_cycles * $period}]

  # the core chains' ports carry data only while the chains shift, so they get the cycles of scan_en. At one core
  # period the south-west scan pins could not reach the far partitions, 500 um away, and repair would buffer them.
  set core_scan_in [get_ports [lmap chain $core_chains {string cat scan_in\[$chain\]}]]
  set core_scan_out [get_ports [lmap chain $core_chains {string cat scan_out\[$chain\]}]]
  set_multicycle_path -setup $shift_cycles -from $core_scan_in
  set_multicycle_path -hold [expr {$shift_cycles - 1}] -from $core_scan_in
  set_multicycle_path -setup $shift_cycles -to $core_scan_out
  set_multicycle_path -hold [expr {$shift_cycles - 1}] -to $core_scan_out
}
