lassign $argv design netlist constraints
set sources [lrange $argv 3 end]

set_thread_count $::env(SYNTH_THREADS)

# slow corner, standard cells first since the first library sets the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef -library $lef
}

# cells
# DFFHQx4 has no scan twin, so every register maps to DFFHQN, which the flow swaps for SDFH
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_design_rules -same_polarity

# registers stay as written, so that sign-off can pair them with the source
set_register_policy keep
set_keep_registers

# design
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $design -include $::env(SYNTH_INCLUDE) $sources
read_sdc -read_dir /opt/signoff $constraints

# the inner stages guide the equivalence check and leave the netlist as it is
set stages {}
if {[info exists ::env(SYNTH_STAGES)]} {
  set stages [list -stages $::env(SYNTH_STAGES)]
}
synthesize -effort medium {*}$stages
write_netlist $netlist

# figures
report_cell_usage
report_design_area
report_wns -max
report_tns -max
report_checks -path_count 5 -group_path_count 5
