# scan chains as the database has them: from each scan input through the scan flops' SI pins to its scan output,
# one line a flop (chain, position, flop, cell)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set out [open $::env(SCAN_ORDER) w]

# the scan input that a net reaches, through buffers and inverters
proc next_stage {net} {
  set found {}
  set frontier [list $net]
  set seen {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB[0-9]|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chains 0
set total 0
set inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[?([0-9]*)\]?$} [$bterm getName] -> chain]} {
    dict set inputs $chain $bterm
  }
}
foreach chain [lsort -integer [dict keys $inputs]] {
  set net [[dict get $inputs $chain] getNet]
  set position 0
  while 1 {
    set next [next_stage $net]
    if {[llength $next] != 1} {
      utl::error FLW 961 "scan order: chain $chain has [llength $next] next stages after position $position"
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      break
    }
    incr position
    puts $out [join [list $chain $position [$object getName] [[$object getMaster] getName]] \t]
    set net [[$object findITerm QN] getNet]
  }
  utl::info FLW 962 "scan order: chain $chain has $position flops and ends at $object"
  incr chains
  incr total $position
}
close $out
utl::info FLW 963 "scan order: $chains chains, $total flops"
