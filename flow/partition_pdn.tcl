# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid, with the block's supply pins on M6 for the top to strap
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 straps. Where the memories stand in columns, the pitch is a fifth of the distance between channel centres
# and one pair runs down the middle of each channel, because the rows in a channel reach the grid only along
# their own rails. With no strap inside a 4.4 um channel row, the memory clock buffers there dropped 1.25% (run r10).
# A quarter would put every second pair on the backs of the memory pairs, half over each memory's edge.
set strap_pitch 10.8
set strap_offset 2.7
if {[info exists ::env(PDN_CHANNEL_STRAPS)] && $::env(PDN_CHANNEL_STRAPS)} {
  set block [ord::get_db_block]
  set columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend columns [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    }
  }
  set columns [lsort -real -index 0 [lsort -unique $columns]]
  set centres {}
  set edge [lindex $columns 0 1]
  foreach column [lrange $columns 1 end] {
    lassign $column left right
    if {$left - $edge > 2.0} {
      lappend centres [expr {($left + $edge) / 2}]
    }
    set edge [expr {max($edge, $right)}]
  }
  if {[llength $centres] < 2} {
    utl::error FLW 941 "power grid: [llength $centres] memory channels found, two at least are needed for the strap pitch"
  }
  set strap_pitch [format %.3f [expr {([lindex $centres end] - [lindex $centres 0]) / (5 * ([llength $centres] - 1))}]]
  # the offset places the VDD strap, and the VSS strap follows 0.192 um to its east
  set first [expr {[lindex $centres 0] - 0.096 - [ord::dbu_to_microns [[$block getCoreArea] xMin]]}]
  set strap_offset [format %.3f [expr {$first - floor($first / $strap_pitch) * $strap_pitch}]]
  utl::info FLW 942 "power grid: channels at [lmap centre $centres {format %.2f $centre}], M5 pitch $strap_pitch offset $strap_offset"
}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memories, whose supply stripes run on M4 and are crossed by the M5 stripes. A memory narrower than two strap
# pitches may meet a single M5 pair, which then carries all of its current up to M6: a register file dropped 2.6%
# and the tag memories 2.3% (run r12). Such memories get M5 straps of their own every 3.24 um.
set memories {}
set narrow {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isBlock] || $name in $memories || $name in $narrow} {
    continue
  }
  if {[ord::dbu_to_microns [$master getWidth]] < 2 * $strap_pitch} {
    lappend narrow $name
  } else {
    lappend memories $name
  }
}
if {[llength $memories]} {
  define_pdn_grid -name memories -macro -cells $memories -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
  add_pdn_connect -grid memories -layers {M4 M5}
}
if {[llength $narrow]} {
  define_pdn_grid -name narrow_memories -macro -cells $narrow -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
  add_pdn_stripe -grid narrow_memories -layer M5 -width 0.12 -spacing 0.072 -pitch 3.24 -offset 1.62
  add_pdn_connect -grid narrow_memories -layers {M4 M5}
  add_pdn_connect -grid narrow_memories -layers {M5 M6}
}
