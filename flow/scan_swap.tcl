# scan flops
# every DFFHQN becomes its SDFH twin with the same drive and threshold; the scan inputs are stitched after
# the first global placement. Synchronizer stages stay plain flops, so that no chain passes through one.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive threshold]} {
    continue
  }
  if {[string match $::env(SCAN_EXCLUDE) [$inst getName]]} {
    incr kept
    continue
  }

  # the twin has two more pins, so the flop is built anew under its own name
  set name [$inst getName]
    set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${threshold}] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 901 "scan: $swapped flops swapped, $kept synchronizer flops kept"
