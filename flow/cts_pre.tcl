# clock wires are routed on M5 and above, far below the platform's estimate for clock nets
set_wire_rc -clock -layer M5

# the memories' clock pins are taken off the net here and hung on the register tree afterwards, so that the
# tree builder does not put them on a macro tree of their own that runs ahead of the flops. Hardened
# partitions stay on the net, since their clock pins lead to their own trees.
set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set cell [get_lib_cells -quiet */[$master getName]]
  if {$cell eq "" || ![get_property [lindex $cell 0] is_memory]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 911 "clock: [llength $::memory_clock_pins] memory clock pins held back from the tree"
