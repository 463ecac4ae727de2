read_db $::env(DATABASE)
set block [ord::get_db_block]
set out [open $::env(DUMP) w]

set core [$block getCoreArea]
puts $out [join [list core [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \t]

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    set x 0
    set y 0
  }
  puts $out [join [list port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "" : [$net getName]}] $x $y] \t]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  puts $out [join [list inst [$inst getName] [$master getName] $x $y [$master getWidth] [$master getHeight] \
    [$inst getPlacementStatus]] \t]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $out [join [list pin [$inst getName] [[$iterm getMTerm] getName] [$net getName]] \t]
  }
}
close $out
