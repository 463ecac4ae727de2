# OpenROAD's extraction of a routed DEF, for the top's routed repair (see extract_routed.tcl). The technology LEF
# gives the cuts no resistance, so they take the platform's RC settings, which are in kilohms.
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $settings] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $kilohms}]
    incr cuts
  }
}
close $settings
if {$cuts == 0} {
  error "no cut resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}
puts "extraction: $cuts cut layers given their resistance"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
