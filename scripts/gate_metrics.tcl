foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set stage place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
if {$stage ne "place"} {
  set ::clock_tree_built 1
}

# slow corner, estimated before routing and extracted after it. Extracted wires reach the timer only through a SPEF
# file, and the constraints come after the parasitics, as in sign-off.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# A level whose routed repair extracts with a script of its own (ROUTED_EXTRACTION_TCL, the top) is timed here on
# that script's extraction too, so that the gate reads the wires that its repair and sign-off read.
if {$stage in {route final}} {
  if {[info exists ::env(ROUTED_EXTRACTION_TCL)] && $::env(ROUTED_EXTRACTION_TCL) ne ""} {
    source $::env(ROUTED_EXTRACTION_TCL)
    extract_routed $::env(SPEF)
  } else {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $::env(SPEF)
  }
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# constraints, with the reader's warnings kept to count what matched nothing
sta::redirect_string_begin
read_sdc $::env(CONSTRAINTS)
check_setup -unconstrained_endpoints
set messages [sta::redirect_string_end]
puts $messages
set unmatched {}
set unconstrained 0
foreach line [split $messages \n] {
  if {[regexp {not found|does nothing|is left out} $line]} {
    lappend unmatched [string trim $line]
  }
  regexp {There are (\d+) unconstrained endpoints} $line -> unconstrained
}

if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]

# macros: placed, inside the core, on the manufacturing grid and clear of each other
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad_macros {}
foreach inst $macros {
  set box [$inst getBBox]
  set faults {}
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} {
    lappend faults unplaced
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
      || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax]
        && [$them yMin] < [$box yMax]} {
      lappend faults "overlaps [$other getName]"
    }
  }
  if {[llength $faults]} {
    lappend bad_macros "[$inst getName]: [join $faults {, }]"
  }
}

# instances with a supply pin on no net
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating [$inst getName]
      break
    }
  }
}

# json by hand, since the session has no tcllib
proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc strings {items} {
  return "\[[join [lmap item [lrange $items 0 19] {quoted $item}] {, }]\]"
}

set fields [list \
  level [quoted $::env(LEVEL)] \
  stage [quoted $stage] \
  corner [quoted slow] \
  wns_ps [format %.1f $wns] \
  tns_ps [format %.1f $tns] \
  unconstrained_endpoints $unconstrained \
  unmatched_constraints [llength $unmatched] \
  unmatched_messages [strings $unmatched] \
  macros [llength $macros] \
  illegal_macros [llength $bad_macros] \
  illegal_macro_list [strings $bad_macros] \
  unconnected_supplies [llength $floating] \
  unconnected_supply_instances [strings $floating]]

# global routing overflow and the router's violations, from the stage logs, once the stage has run
foreach {key variable} {overflow OVERFLOW drc_violations DRC_VIOLATIONS} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend fields $key $::env($variable)
  }
}
set lines {}
foreach {key value} $fields {
  lappend lines "  [quoted $key]: $value"
}
set file [open $::env(GATE) w]
puts $file "\{\n[join $lines ",\n"]\n\}"
close $file
