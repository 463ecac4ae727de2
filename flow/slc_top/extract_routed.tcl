# The top's routed repair times the parasitics of OpenROAD's extractor, which sign-off runs, in place of the
# router's own. On the router's extraction the repair left the memory-side port path mem_fill_data[40] at +5.1 ps
# where sign-off read -0.3 ps, and paths from the data partitions' outputs up to 11 ps better than sign-off did,
# so that the trim of hold padding and the setup repair, both held to a 5 ps margin, passed them by (run r20).
# On the top laid out so (run r21), the router's timer read the 162 setup endpoints that sign-off puts under 12 ps
# between 5.3 ps worse and 0.2 ps better than sign-off on OpenROAD's extraction (161 of them within 2.5 ps), and
# between 39 ps worse and 11 ps better on its own.
set ::extraction_script [file join [file dirname [file normalize [info script]]] extract_def.tcl]

proc extract_routed {spef} {
  set def [file rootname $spef].def
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set ::env(EXTRACT_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  exec $::env(ROUTED_EXTRACTOR) -no_splash -no_init -threads 1 -exit $::extraction_script >@ stdout 2>@ stderr
  file delete $def
  if {![file exists $spef]} {
    error "extraction wrote no $spef"
  }
}
