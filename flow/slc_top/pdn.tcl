# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set core_west [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
  }
}

proc centre_x {inst} {
  set box [$inst getBBox]
  expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2.0}
}

# standard cells of the west column and the spine, with the partitions' pitch on M5 and M6; M7 and M8 carry the
# supply to M9, whose straps are the top's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch 21.6 -offset 5.4 -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 10.8 -starts_with POWER

# a partition draws its current at the midpoint of each of its M6 supply pins, which is its centre line, so a
# pair of wide M9 straps runs down every partition's centre line. The narrow straps between them feed the top's
# own cells and keep the wide-metal spacing of 1.0 um from the centre pairs for every partition position.
add_pdn_stripe -grid core -layer M9 -width 0.96 -spacing 0.5 -pitch 21.6 -offset 21.4 -starts_with POWER
foreach centre [lsort -unique -real [lmap inst $partitions {centre_x $inst}]] {
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -number_of_straps 1 -starts_with POWER \
    -offset [expr {$centre - 1.3 - $core_west}]
}

# the strip between the spine and u_tag ends against the north-west data partition: its upper rows reach no M6
# row, and their east end stood 7 um from the nearest M5 strap, where a clock buffer dropped 2.9% (run r17). A
# strap of each layer from M5 to M8 is added there, placed from the tag partition's outline.
foreach inst $partitions {
  if {[[$inst getMaster] getName] ne "slc_tag"} {
    continue
  }
  set tag_south [ord::dbu_to_microns [[$inst getBBox] yMin]]
  set tag_east [ord::dbu_to_microns [[$inst getBBox] xMax]]
  set core_south [ord::dbu_to_microns [[$block getCoreArea] yMin]]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.0 -number_of_straps 1 -starts_with POWER \
    -offset [expr {$tag_east - 1.0 - $core_west}]
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.0 -number_of_straps 1 -starts_with POWER \
    -offset [expr {$tag_south - 2.0 - $core_south}]
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 1.6 -number_of_straps 2 -starts_with GROUND \
    -offset [expr {$tag_east - 3.0 - $core_west}]
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -number_of_straps 1 -starts_with POWER \
    -offset [expr {$tag_south - 5.3 - $core_south}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the grid's vias between M6 and M7 stand closer than the V6 spacing rule, and those between M8 and M9 break
# the GDS's wire rules, so both are spread to a wider cut pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# over each partition a grid of its own, placed from the partition's pins: four M7 straps at its centre line
# take each supply pin's current up within 0.4 and 1.2 um of the pin's midpoint, and an M8 pair hugs each pair of
# supply pins, 0.5 um off the gap between them, so that the current rises from M6 to M9 nearly straight up.
# Straps 21.6 um apart let the pins' current run up to 10.8 um along the 0.288 um pins, for 9.6% of drop (run r13).
foreach inst $partitions {
  set name [$inst getName]
  set box [$inst getBBox]
  set south [ord::dbu_to_microns [$box yMin]]
  set north [ord::dbu_to_microns [$box yMax]]

  # the lowest supply pin of each net, in the die's coordinates
  set lowest {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M6" || [$shape xMax] - [$shape xMin] < [$box getDX] / 2} {
          continue
        }
        switch [$inst getOrient] {
          R0 {
            set bottom [expr {$south + [ord::dbu_to_microns [$shape yMin]]}]
            set top [expr {$south + [ord::dbu_to_microns [$shape yMax]]}]
          }
          MX {
            set bottom [expr {$north - [ord::dbu_to_microns [$shape yMax]]}]
            set top [expr {$north - [ord::dbu_to_microns [$shape yMin]]}]
          }
          default {
            utl::error FLW 951 "power grid: partition $name stands in orientation [$inst getOrient]"
          }
        }
        lappend lowest [list [$net getSigType] $bottom $top]
      }
    }
  }
  set lowest [lsort -real -index 1 $lowest]
  if {[llength $lowest] < 2} {
    utl::error FLW 952 "power grid: partition $name has [llength $lowest] M6 supply pins across its width"
  }
  lassign [lindex $lowest 0] lower_net lower_bottom lower_top
  lassign [lindex $lowest 1] upper_net upper_bottom upper_top
  if {$lower_net eq $upper_net} {
    utl::error FLW 953 "power grid: the two lowest M6 pins of $name are both $lower_net"
  }
  set gap [expr {($lower_top + $upper_bottom) / 2.0}]
  set row_offset [expr {$gap - 0.5 - 0.8 - $south}]
  set row_offset [expr {$row_offset - floor($row_offset / 10.8) * 10.8}]
  utl::info FLW 954 "power grid: $name pins from [format %.3f $lower_bottom] ($lower_net first), M8 pairs at offset [format %.3f $row_offset]"

  set west [ord::dbu_to_microns [$box xMin]]
  define_pdn_grid -name over_$name -macro -instances $name -voltage_domains CORE -halo {0 0 0 0}
  add_pdn_stripe -grid over_$name -layer M7 -width 0.544 -spacing 0.256 -pitch 1.6 -number_of_straps 2 \
    -starts_with GROUND -offset [expr {[centre_x $inst] - 1.2 - $west}]
  add_pdn_stripe -grid over_$name -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset $row_offset \
    -starts_with $lower_net
  add_pdn_connect -grid over_$name -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid over_$name -layers {M7 M8}
  add_pdn_connect -grid over_$name -layers {M8 M9} -cut_pitch 0.114
}
