source [file join [file dirname [info script]] .. cts_pre.tcl]

# the partitions' clock pins are taken off the net, so that the tree holds the top's registers alone; the
# trunk reaches them after the tree is built
set block [ord::get_db_block]
set ::partition_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    lappend ::partition_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 931 "clock: [llength $::partition_clock_pins] partition clock pins held back for the trunk"

# the buffer behind each input pin stays as placed, since a later repair rebuilt the one behind rsp_ready into
# an OR gate at the pin, which leaves the port without a buffer (run r12)
set kept 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[[$inst getMaster] isBlock] || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set_dont_touch [get_cells [$inst getName]]
  incr kept
}
utl::info FLW 936 "clock: $kept input buffers kept as placed"
