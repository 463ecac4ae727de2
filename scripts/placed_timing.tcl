set database $::env(DATABASE)

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $database
read_sdc $::env(CONSTRAINTS)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3

puts "wns [format %.1f [sta::worst_slack -max]] ps"
puts "tns [format %.1f [sta::total_negative_slack -max]] ps"

# cell counts, flops, scan flops and threshold mix
set block [ord::get_db_block]
set cells 0
set flops 0
set scan 0
array set threshold {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set name [$master getName]
  if {[string match DFF* $name] || [string match SDF* $name]} {
    incr flops
  }
  if {[string match SDF* $name]} {
    incr scan
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    incr threshold($vt)
  }
}
puts "cells $cells"
puts "flops $flops"
puts "scan $scan"
puts "vt RVT $threshold(R) LVT $threshold(L) SLVT $threshold(SL) ([format %.1f [expr {100.0 * $threshold(SL) / max($cells, 1)}]]% SLVT)"
