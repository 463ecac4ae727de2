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
